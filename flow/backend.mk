# Back end: spare cells, clock trees, routing, fill and the final views

FLOW_SHIFT_SDC ?= constraints/shift.sdc
ROUTE_PICTURE ?= $(R)/final.png
REPORT_CORNERS := slow fast
REPORT_MODES := func shift
export FLOW_SHIFT_SDC

$(R)/5_1_spares.inputs: $(R)/5_place.odb $(CONFIG) flow/spares.tcl $(FLOW_SDC) FORCE
	$(inputs_hash)
$(R)/5_1_spares.odb: $(R)/5_1_spares.inputs
	$(call run_stage,5_1_spares,spares)
	@grep -E '^Planned|^Placed' $(R)/logs/5_1_spares.log

$(R)/6_cts.inputs: $(R)/5_1_spares.odb $(CONFIG) flow/cts.tcl $(FLOW_SDC) $(FLOW_SHIFT_SDC) FORCE
	$(inputs_hash)
$(R)/6_cts.odb: $(R)/6_cts.inputs
	$(call run_stage,6_cts,cts)
	@grep -E '^Output branch|^Spare tree|^Test clock|^Scan enable|^worst slack|^tns|^Design area|CTS-0901|RSZ-0032' \
	    $(R)/logs/6_cts.log

# Global routing stops here on overflow or a setup miss, before any
# detailed route starts.
$(R)/7_1_grt.inputs: $(R)/6_cts.odb $(CONFIG) flow/route.tcl tools/reset_routing.tcl FORCE
	$(inputs_hash)
$(R)/7_1_grt.odb: export FLOW_ROUTE_STEP := global
$(R)/7_1_grt.odb: $(R)/7_1_grt.inputs
	$(call run_stage,7_1_grt,route)
	@grep -E '^Global route|^Antenna repair|GRT-9041|^Design area' $(R)/logs/7_1_grt.log

$(R)/7_route.inputs: $(R)/7_1_grt.odb $(CONFIG) flow/route.tcl tools/reset_routing.tcl FORCE
	$(inputs_hash)
$(R)/7_route.odb: export FLOW_ROUTE_STEP := detailed
$(R)/7_route.odb: $(R)/7_route.inputs
	$(call run_stage,7_route,route)
	@grep -E '^Detailed route' $(R)/logs/7_route.log

$(R)/7_route.def: $(R)/7_route.odb

# Parasitics of a routed layout, extracted from its DEF as sign-off does
$(R)/reports/%.spef: $(R)/%.def flow/extract.tcl $(CONFIG)
	@mkdir -p $(R)/reports $(R)/logs
	@echo "extraction: $<, log in $(R)/logs/extract_$*.log"
	@FLOW_DEF=$< FLOW_SPEF=$@ $(OPENROAD) -no_init -exit flow/extract.tcl \
	    > $(R)/logs/extract_$*.log 2>&1 || { tail -20 $(R)/logs/extract_$*.log; exit 1; }

# Repair on the routed wires with the metal fill
$(R)/7_2_repair.inputs: $(R)/7_route.odb $(R)/reports/7_route_fill.spef $(CONFIG) flow/route.tcl tools/reset_routing.tcl tools/routed_repair.tcl FORCE
	$(inputs_hash)
$(R)/7_2_repair.odb: export FLOW_ROUTE_STEP := finish
$(R)/7_2_repair.odb: $(R)/7_2_repair.inputs
	$(call run_stage,7_2_repair,route)
	@grep -E '^Routed|^Repaired' $(R)/logs/7_2_repair.log

$(R)/7_2_repair.def: $(R)/7_2_repair.odb

# ECO on the repaired layout's extraction with fill, filler cells and the final views
$(R)/final.inputs: $(R)/7_2_repair.odb $(R)/reports/7_2_repair_fill.spef $(CONFIG) flow/route.tcl tools/reset_routing.tcl FORCE
	$(inputs_hash)
$(R)/final.odb: export FLOW_ROUTE_STEP := eco
$(R)/final.odb: $(R)/final.inputs
	$(call run_stage,final,route)
	@grep -E '^Repaired layout|^ECO|^Spare map|^Final' $(R)/logs/final.log

$(R)/final.def $(R)/final.v $(R)/spares.tsv: $(R)/final.odb

.PHONY: spares cts route-global route
spares: $(R)/5_1_spares.odb
cts: $(R)/6_cts.odb
route-global: $(R)/7_1_grt.odb
route: $(R)/final.odb

# Timing of one stage at one corner in one mode
# A stage named NAME_fill times the database NAME on the extraction with the
# metal fill.
report_db = $(patsubst %_fill,%,$(1))
ROUTED_STAGES := final final_fill
define timing_report
$(R)/reports/$(1)_$(2)_$(3).rpt: $(R)/$(call report_db,$(1)).odb flow/report.tcl flow/report_design.tcl $(CONFIG) $(FLOW_SDC) $(FLOW_SHIFT_SDC) \
    $(if $(filter $(ROUTED_STAGES),$(1)),$(R)/reports/$(1).spef)
	@mkdir -p $(R)/reports $(R)/logs
	@echo "timing: $(1) at the $(2) corner in $(3), log in $(R)/logs/report_$(1)_$(2)_$(3).log"
	@FLOW_REPORT_STAGE=$(1) FLOW_REPORT_DB=$(call report_db,$(1)) FLOW_REPORT_CORNER=$(2) FLOW_REPORT_MODE=$(3) \
	    $(PNR) -exit flow/report.tcl > $(R)/logs/report_$(1)_$(2)_$(3).log 2>&1 \
	    || { tail -20 $(R)/logs/report_$(1)_$(2)_$(3).log; exit 1; }
	@sed -n '3,4p' $$@
endef
$(foreach stage,6_cts $(ROUTED_STAGES),$(foreach corner,$(REPORT_CORNERS),$(foreach mode,$(REPORT_MODES), \
    $(eval $(call timing_report,$(stage),$(corner),$(mode))))))

stage_reports = $(foreach corner,$(REPORT_CORNERS),$(foreach mode,$(REPORT_MODES),$(R)/reports/$(1)_$(corner)_$(mode).rpt))

.PHONY: timing-cts timing-final timing-fill
timing-cts: $(call stage_reports,6_cts)
timing-final: $(call stage_reports,final)
timing-fill: $(call stage_reports,final_fill)

# Reset trees of a routed layout in func, one corner a session
# The report fails on a tree deeper than the limit, a release edge over its
# budget, a buffer that repair added to it, a net over the fanout limit, an
# upper net routed past the length bound, a repeater below the repeater cell
# or negative recovery or removal.
define reset_report
$(R)/reports/reset_$(1)_$(2)_func.rpt: $(R)/$(1).odb $(R)/reports/$(1).spef flow/reset_report.tcl flow/report_design.tcl $(CONFIG) $(FLOW_SDC)
	@mkdir -p $(R)/reports $(R)/logs
	@echo "reset trees: $(1) at the $(2) corner in func, log in $(R)/logs/reset_$(1)_$(2)_func.log"
	@FLOW_REPORT_STAGE=$(1) FLOW_REPORT_CORNER=$(2) FLOW_REPORT_MODE=func \
	    $(PNR) -exit flow/reset_report.tcl > $(R)/logs/reset_$(1)_$(2)_func.log 2>&1 \
	    || { tail -20 $(R)/logs/reset_$(1)_$(2)_func.log; exit 1; }
	@grep -E 'tree from|release edge|longest upper net|slack .* at|^reset trees' $$@
endef
$(foreach stage,final,$(foreach corner,$(REPORT_CORNERS),$(eval $(call reset_report,$(stage),$(corner)))))

RESET_STAGE ?= final

.PHONY: reset-report
reset-report: $(foreach corner,$(REPORT_CORNERS),$(R)/reports/reset_$(RESET_STAGE)_$(corner)_func.rpt)

# Routed layout picture
$(ROUTE_PICTURE): $(R)/final.def flow/picture.tcl
	@mkdir -p $(dir $@) $(R)/logs
	FLOW_DEF=$(R)/final.def FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(R)/logs/route_picture.log 2>&1 \
	    || { tail -20 $(R)/logs/route_picture.log; exit 1; }

.PHONY: route-picture backend
route-picture: $(ROUTE_PICTURE)
backend: route timing-cts timing-final route-picture
