# CLOCK TREE AND ROUTING
.PHONY: cts grt route

cts: place $(FLOW_WORK)/cts.key
	$(ORFS) cts

grt: cts $(FLOW_WORK)/route.key
	$(ORFS) grt

route: grt $(FLOW_WORK)/finish.key
	$(ORFS) finish
