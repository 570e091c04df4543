# Metal-only ECO on the routed layout of release 1.0.1
# The frozen release's RTL, tests and flow stay as they are, so that make
# rebuilds its layout. The ECO's RTL and test changes are patches in eco/,
# applied to a copy of rtl, tb, model and tests; its layout change is a
# script that connects spare cells on the routed database.

ECO ?= alarm_hold
ECO_DIR := eco/$(ECO)
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_NETLIST := $(ECO_BUILD)/synth/bwp_chip.v
ECO_SOURCES := $(shell find rtl tb model tests -type f -not -name '*.pyc' | sort)

# Patched copy of the sources and its design description
$(ECO_BUILD)/src.inputs: $(ECO_DIR)/rtl.patch $(ECO_DIR)/tests.patch design.json scripts/eco_design.py $(ECO_SOURCES) FORCE
	$(inputs_hash)
$(ECO_DESIGN): $(ECO_BUILD)/src.inputs
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_DIR)/rtl.patch
	patch -p1 -s -d $(ECO_SRC) < $(ECO_DIR)/tests.patch
	python3 scripts/eco_design.py design.json --root $(ECO_SRC) --output $@

.PHONY: eco-sources
eco-sources: $(ECO_DESIGN)

# The patched cases against the patched generator
.PHONY: eco-cases-current
eco-cases-current: $(ECO_DESIGN)
	@rm -rf $(ECO_BUILD)/cases_check
	cd $(ECO_SRC) && python3 model/gen_cases.py --out $(abspath $(ECO_BUILD))/cases_check > $(abspath $(ECO_BUILD))/cases_check.log
	diff -r $(ECO_BUILD)/cases_check $(ECO_SRC)/tests/cases --exclude=README.rst

# The change on the synthesized netlist
# Sign-off compares the patched RTL with this netlist, and this netlist
# with the layout.
$(ECO_NETLIST): $(SYNTH_DIR)/bwp_chip.v flow/eco_netlist.tcl flow/eco_cells.tcl $(ECO_DIR)/cells.tcl $(ECO_DIR)/patch.tcl $(CONFIG)
	@mkdir -p $(dir $@) $(ECO_BUILD)/logs
	@echo "eco: $(ECO) on the synthesized netlist, log in $(ECO_BUILD)/logs/eco_netlist.log"
	@FLOW_NETLIST=$< FLOW_ECO=$(ECO_DIR) FLOW_ECO_NETLIST=$@ $(PNR) -exit flow/eco_netlist.tcl \
	    > $(ECO_BUILD)/logs/eco_netlist.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/eco_netlist.log; rm -f $@; exit 1; }
	@grep -E '^ECO' $(ECO_BUILD)/logs/eco_netlist.log

.PHONY: eco-netlist
eco-netlist: $(ECO_NETLIST)

# The change on the routed layout
$(R)/eco.inputs: $(R)/final.odb $(CONFIG) flow/eco.tcl flow/eco_cells.tcl $(ECO_DIR)/cells.tcl $(ECO_DIR)/patch.tcl FORCE
	$(inputs_hash)
$(R)/eco.odb: export FLOW_ECO := $(ECO_DIR)
$(R)/eco.odb: $(R)/eco.inputs
	$(call run_stage,eco,eco)
	@grep -E '^ECO' $(R)/logs/eco.log

$(R)/eco.def $(R)/eco.v $(R)/reports/eco_nets.txt: $(R)/eco.odb

# Sealed and filled GDS of the ECO
$(R)/eco.gds: $(R)/eco.def flow/gds.py $(SEALRING)
	$(call stream_gds,$<,$@)

.PHONY: eco eco-gds
eco: $(R)/eco.odb
eco-gds: $(R)/eco.gds

# Equivalence of the ECO's layout netlist with the patched RTL
# The job synthesizes the patched RTL once for its hints.
.PHONY: eco-equiv
eco-equiv: $(ECO_DESIGN) $(R)/eco.v
	$(MAKE) --no-print-directory equiv DESIGN_JSON=$(ECO_DESIGN) EQUIV_NETLIST=$(R)/eco.v \
	    EQUIV_DIR=$(ECO_BUILD)/equiv EQUIV_HINTS_DIR=$(ECO_BUILD)/synth_rtl

# Alarm latency and hold of the patched RTL
.PHONY: eco-alarm-test
eco-alarm-test: $(ECO_DESIGN)
	$(MAKE) --no-print-directory alarm-test DESIGN_JSON=$(ECO_DESIGN) ALARM_BENCH=$(ECO_SRC)/tb/core_alarm_tb.sv \
	    ALARM_CASES=$(ECO_SRC)/tests/cases ALARM_DIR=$(ECO_BUILD)/alarm

# Checks of the ECO beside the project's own checks on its layout
ECO_OWN_CHECKS := own-eco-equiv own-base-layers

.PHONY: $(ECO_OWN_CHECKS)
own-eco-equiv:
	$(MAKE) --no-print-directory eco-equiv

# Equivalence of the ECO's synthesized netlist with the patched RTL
.PHONY: eco-equiv-netlist
eco-equiv-netlist: $(ECO_DESIGN) $(ECO_NETLIST)
	$(MAKE) --no-print-directory equiv DESIGN_JSON=$(ECO_DESIGN) EQUIV_NETLIST=$(ECO_NETLIST) \
	    EQUIV_DIR=$(ECO_BUILD)/equiv_netlist EQUIV_HINTS_DIR=$(ECO_BUILD)/synth_rtl

# Model tests of the patched copy
.PHONY: eco-model-tests
eco-model-tests: $(ECO_DESIGN)
	cd $(ECO_SRC) && python3 -m pytest -q -p no:cacheprovider model

# Base layers and placement against the routed layout of release 1.0.1
BASE_GDS ?= $(R)/final.gds
BASE_DEF ?= $(R)/final.def

own-base-layers:
	$(call own_need,$(BASE_GDS),base layers)
	$(call own_need,$(BASE_DEF),base layers)
	$(call own_need,$(FINAL_GDS),base layers)
	$(call own_need,$(FINAL_DEF),base layers)
	@mkdir -p $(OWN_DIR)
	$(PYTHON_EXE) scripts/check_base_layers.py --base-gds $(BASE_GDS) --base-def $(BASE_DEF) \
	    --final-gds $(FINAL_GDS) --final-def $(FINAL_DEF) --threads $(OWN_THREADS) \
	    --report $(OWN_DIR)/base_layers.txt

# Timing of the ECO's paths, one corner and mode a session
ECO_REPORT_CORNERS := slow typ fast

define eco_paths_report
$(R)/reports/eco_paths_$(1)_$(2).rpt: $(R)/eco.odb $(R)/reports/eco.spef flow/eco_report.tcl flow/eco_cells.tcl flow/report_design.tcl $(ECO_DIR)/cells.tcl $(CONFIG) $(FLOW_SDC) $(FLOW_SHIFT_SDC)
	@mkdir -p $(R)/reports $(R)/logs
	@echo "eco paths: $(1) corner in $(2), log in $(R)/logs/eco_paths_$(1)_$(2).log"
	@FLOW_ECO=$(ECO_DIR) FLOW_REPORT_CORNER=$(1) FLOW_REPORT_MODE=$(2) $(PNR) -exit flow/eco_report.tcl \
	    > $(R)/logs/eco_paths_$(1)_$(2).log 2>&1 || { tail -20 $(R)/logs/eco_paths_$(1)_$(2).log; exit 1; }
endef
$(foreach corner,$(ECO_REPORT_CORNERS),$(foreach mode,$(REPORT_MODES),$(eval $(call eco_paths_report,$(corner),$(mode)))))

.PHONY: eco-paths
eco-paths: $(foreach corner,$(ECO_REPORT_CORNERS),$(foreach mode,$(REPORT_MODES),$(R)/reports/eco_paths_$(corner)_$(mode).rpt))

# Close-up of the ECO's routes
ECO_PICTURE ?= runs/eco_routes.png

$(ECO_PICTURE): $(R)/eco.def $(R)/reports/eco_nets.txt flow/eco_picture.tcl
	@mkdir -p $(dir $@) $(R)/logs
	FLOW_DEF=$(R)/eco.def FLOW_ECO_NETS=$(R)/reports/eco_nets.txt FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -exit flow/eco_picture.tcl > $(R)/logs/eco_picture.log 2>&1 \
	    || { tail -20 $(R)/logs/eco_picture.log; exit 1; }

.PHONY: eco-picture
eco-picture: $(ECO_PICTURE)

# Table of the nets that the ECO routed again, for the run record
ECO_NETS_TABLE ?= runs/eco_nets.rst

$(ECO_NETS_TABLE): $(R)/eco.def $(R)/final.def $(R)/reports/eco_nets.txt scripts/eco_nets.py
	python3 scripts/eco_nets.py $(R)/eco.def --nets $(R)/reports/eco_nets.txt --before $(R)/final.def --output $@

.PHONY: eco-nets
eco-nets: $(ECO_NETS_TABLE)
