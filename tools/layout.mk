# Team layout tool's own reports on the final layout

# Set and reset nets that the router's repair estimates switching neighbours
# could flip, on the final layout with the metal fill
# A failed report is kept beside the target, so that make runs it again.
CROSSTALK_REPORT := $(R)/reports/reset_crosstalk_slow.rpt

$(CROSSTALK_REPORT): $(R)/final.odb $(R)/reports/final_fill.spef tools/reset_crosstalk.tcl flow/report_design.tcl $(CONFIG) $(FLOW_SDC)
	@mkdir -p $(R)/reports $(R)/logs
	@echo "reset crosstalk: final with fill at the slow corner, log in $(R)/logs/reset_crosstalk_slow.log"
	@rm -f $@.failed
	@FLOW_REPORT_CORNER=slow $(PNR) -exit tools/reset_crosstalk.tcl > $(R)/logs/reset_crosstalk_slow.log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ]; then \
	        tail -30 $(R)/logs/reset_crosstalk_slow.log; \
	        if [ -f $@ ]; then mv $@ $@.failed; fi; \
	        exit 1; \
	    fi
	@tail -1 $@

.PHONY: reset-crosstalk
reset-crosstalk: $(CROSSTALK_REPORT)
