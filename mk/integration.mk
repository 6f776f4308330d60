# FIGURES OF THE INTEGRATION NOTES
# The final database of a revision, the sign-off folder that extracted and timed it, and an output folder. Sign-off's
# ir check may come from another folder of the same layout (INTEGRATION_IR_SIGNOFF).
INTEGRATION_VARIANT ?= postroute
INTEGRATION_ODB ?= $(FLOW_WORK)/results/asap7/papeete_lpm/$(INTEGRATION_VARIANT)/6_final.odb
INTEGRATION_SIGNOFF ?= build/signoff/$(LEVEL)
INTEGRATION_IR_SIGNOFF ?= $(INTEGRATION_SIGNOFF)
INTEGRATION_OUT ?= $(BUILD)/integration/base
INTEGRATION_THREADS ?= 2
INTEGRATION_CORNERS := SS TT FF

.PHONY: integration-figures

# One session per corner, each with sign-off's libraries, parasitics and constraints of that corner. The database
# figures are written once, in the SS session.
integration-figures:
	@mkdir -p $(INTEGRATION_OUT)
	@rm -f $(INTEGRATION_OUT)/*.log $(INTEGRATION_OUT)/figures.txt
	@for corner in $(INTEGRATION_CORNERS); do \
	  INTEGRATION_ODB=$(INTEGRATION_ODB) INTEGRATION_SIGNOFF=$(INTEGRATION_SIGNOFF) INTEGRATION_CORNER=$$corner \
	    INTEGRATION_DATABASE=$$([ $$corner = SS ] && echo 1 || echo 0) \
	    openroad -no_init -no_splash -threads $(INTEGRATION_THREADS) -exit scripts/integration_figures.tcl \
	    > $(INTEGRATION_OUT)/session_$$corner.log 2>&1 \
	    || { grep -h '^Integration: FAIL' $(INTEGRATION_OUT)/session_$$corner.log || \
	           tail -n 20 $(INTEGRATION_OUT)/session_$$corner.log; \
	         echo "integration-figures: the $$corner session failed, see $(INTEGRATION_OUT)/session_$$corner.log"; \
	         exit 1; }; \
	done
	@python3 scripts/integration_figures.py $(INTEGRATION_SIGNOFF)/report.json $(INTEGRATION_IR_SIGNOFF)/report.json \
	  > $(INTEGRATION_OUT)/signoff.log 2>&1 \
	  || { cat $(INTEGRATION_OUT)/signoff.log; echo "integration-figures: reading sign-off's report failed"; exit 1; }
	@{ echo "Integration: database $(INTEGRATION_ODB)"; echo "Integration: sign-off folder $(INTEGRATION_SIGNOFF)"; \
	   grep -h '^Integration:' $(INTEGRATION_CORNERS:%=$(INTEGRATION_OUT)/session_%.log) $(INTEGRATION_OUT)/signoff.log; \
	 } > $(INTEGRATION_OUT)/figures.txt
	@cat $(INTEGRATION_OUT)/figures.txt
