# CLOCK TREE AND ROUTING
# Each continues from the placed database in $(FLOW_WORK).
.PHONY: cts grt route

cts: place $(FLOW_WORK)/cts.key
	$(ORFS) cts

grt: cts $(FLOW_WORK)/route.key
	$(ORFS) grt

route: grt $(FLOW_WORK)/finish.key
	$(ORFS) finish
