# Tekapo-BWP chip build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

include tools/flow.mk

# Layout tool and folders
# Each stage runs the layout tool on one script of flow/ and saves a
# database; a stage reruns only when the content of its inputs changes.
PNR ?= $(PNR_TOOL)
OPENROAD ?= openroad
FLOW_RESULTS ?= build/flow
FLOW_NETLIST ?= $(SYNTH_DIR)/bwp_chip.v
FLOW_SDC ?= constraints/func.sdc
PICTURE ?= runs/place.png
export FLOW_RESULTS FLOW_NETLIST FLOW_SDC

R := $(FLOW_RESULTS)
CONFIG := flow/config.tcl

# Hash a stage's inputs, and touch the hash only when it changes
define inputs_hash
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one stage and time it
define run_stage
	@mkdir -p $(R)/logs
	@echo "layout: $(1), log in $(R)/logs/$(1).log"
	@start=$$SECONDS; \
	$(PNR) -exit flow/$(2).tcl 2>&1 | tee $(R)/logs/$(1).log > /dev/null \
	    || { tail -30 $(R)/logs/$(1).log; exit 1; }; \
	echo "layout: $(1) took $$((SECONDS - start)) s" | tee $(R)/logs/$(1).time
endef

.PHONY: FORCE
FORCE:

$(R)/1_floorplan.inputs: $(FLOW_NETLIST) $(CONFIG) flow/floorplan.tcl FORCE
	$(inputs_hash)
$(R)/1_floorplan.odb: $(R)/1_floorplan.inputs
	$(call run_stage,1_floorplan,floorplan)

$(R)/2_macros.inputs: $(R)/1_floorplan.odb $(CONFIG) flow/macros.tcl FORCE
	$(inputs_hash)
$(R)/2_macros.odb: $(R)/2_macros.inputs
	$(call run_stage,2_macros,macros)

$(R)/3_scan.inputs: $(R)/2_macros.odb $(CONFIG) flow/scan.tcl FORCE
	$(inputs_hash)
$(R)/3_scan.odb: $(R)/3_scan.inputs
	$(call run_stage,3_scan,scan)

$(R)/4_pdn.inputs: $(R)/3_scan.odb $(CONFIG) flow/pdn.tcl FORCE
	$(inputs_hash)
$(R)/4_pdn.odb: $(R)/4_pdn.inputs
	$(call run_stage,4_pdn,pdn)

$(R)/5_place.inputs: $(R)/4_pdn.odb $(CONFIG) flow/place.tcl flow/reset_tree.tcl $(FLOW_SDC) FORCE
	$(inputs_hash)
$(R)/5_place.odb: $(R)/5_place.inputs
	$(call run_stage,5_place,place)
	@grep -E '^chain |^worst slack|^tns|^Design area|GRT-90' $(R)/logs/5_place.log

$(R)/5_place.def $(R)/5_place.v: $(R)/5_place.odb

.PHONY: floorplan macros scan pdn place
floorplan: $(R)/1_floorplan.odb
macros: $(R)/2_macros.odb
scan: $(R)/3_scan.odb
pdn: $(R)/4_pdn.odb
place: $(R)/5_place.odb

# Layout picture
$(PICTURE): $(R)/5_place.odb flow/picture.tcl
	@mkdir -p $(dir $@)
	FLOW_DEF=$(R)/5_place.def FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(R)/logs/picture.log 2>&1 \
	    || { tail -20 $(R)/logs/picture.log; exit 1; }

.PHONY: picture
picture: $(PICTURE)

# Placement against the floorplan and scan plan
.PHONY: check-plan
check-plan: $(R)/5_place.odb
	python3 scripts/check_plan.py $(R)/5_place.def --config $(CONFIG)

# CI: the flow through placement, with its checks
# The placement stage fails on an illegal placement, an unconnected supply,
# a constraint that matches nothing or an unconstrained endpoint.
.PHONY: ci-flow
ci-flow: place check-plan

.PHONY: clean
clean:
	rm -rf $(R)

# Generated cases against their generator
.PHONY: cases-current
cases-current:
	@rm -rf build/cases_check
	python3 model/gen_cases.py --out build/cases_check > build/cases_check.log
	diff -r build/cases_check tests/cases --exclude=README.rst
	@rm -rf build/extra_cases_check
	python3 model/gen_cases.py --extra --out build/extra_cases_check > build/extra_cases_check.log
	diff -r build/extra_cases_check tests/extra_cases --exclude=README.rst
	@rm -rf build/wide_cases_check
	python3 model/gen_cases.py --wide --out build/wide_cases_check > build/wide_cases_check.log
	diff -r build/wide_cases_check tests/wide_cases --exclude=README.rst

# Landing checks, as CI runs them
.PHONY: check
check:
	scripts/run_checks.sh

# Back end after placement, the GDS and hand-off views, and the project's checks
-include flow/backend.mk
-include flow/release.mk
-include scripts/checks.mk
-include scripts/glitch.mk
-include tools/layout.mk

# Proofs of the mutants that the sign-off leaves undecided
include tools/mutants.mk
include formal/mutants.mk

# Whole sign-off from a clean checkout: the routed layout, its GDS and
# views, the timing with the GDS's metal fill, the sign-off command in both
# modes at every corner, then the project's checks on the final layout
SIGNOFF_OUT ?= build/signoff/bwp_chip
SIGNOFF_CORES ?= 8

.PHONY: signoff
signoff: backend gds views timing-fill
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@rm -rf $(SIGNOFF_OUT)
	@echo "sign-off: whole run, log in $(SIGNOFF_OUT).log"
	@signoff run signoff/bwp_chip.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF' $(SIGNOFF_OUT).log; \
	    $(MAKE) --no-print-directory own-checks POWER_WORKLOAD=$(SIGNOFF_OUT); own=$$?; \
	    [ $$status -eq 0 ] && [ $$own -eq 0 ]
