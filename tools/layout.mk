# Team layout tool's own reports on the final layout

# Set and reset nets that the router's repair estimates switching neighbours
# could flip, on the final layout with the metal fill
# A failed report is kept beside the target, so that make runs it again.
CROSSTALK_STAGE ?= final
CROSSTALK_REPORT := $(R)/reports/reset_crosstalk_$(CROSSTALK_STAGE)_slow.rpt

$(CROSSTALK_REPORT): $(R)/$(CROSSTALK_STAGE).odb $(R)/reports/$(CROSSTALK_STAGE)_fill.spef tools/reset_crosstalk.tcl flow/report_design.tcl $(CONFIG) $(FLOW_SDC)
	@mkdir -p $(R)/reports $(R)/logs
	@echo "reset crosstalk: $(CROSSTALK_STAGE) with fill at the slow corner, log in $(R)/logs/reset_crosstalk_$(CROSSTALK_STAGE)_slow.log"
	@rm -f $@.failed
	@FLOW_REPORT_STAGE=$(CROSSTALK_STAGE) FLOW_REPORT_CORNER=slow $(PNR) -exit tools/reset_crosstalk.tcl \
	    > $(R)/logs/reset_crosstalk_$(CROSSTALK_STAGE)_slow.log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ]; then \
	        tail -30 $(R)/logs/reset_crosstalk_$(CROSSTALK_STAGE)_slow.log; \
	        if [ -f $@ ]; then mv $@ $@.failed; fi; \
	        exit 1; \
	    fi
	@tail -1 $@

.PHONY: reset-crosstalk
reset-crosstalk: $(CROSSTALK_REPORT)
