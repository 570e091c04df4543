# Project's own checks on the final layout

FINAL_DEF ?= build/flow/final.def
FINAL_NETLIST ?= build/flow/final.v
FINAL_GDS ?= build/flow/final.gds
SPARE_LIST ?= build/flow/spares.tsv
OWN_DIR ?= build/own_checks
OWN_THREADS ?= 4

FINAL_REPORTS ?= build/flow/reports
FINAL_STAGE ?= final
SIGNOFF_CONFIG ?= signoff/bwp_chip.toml
SIGNOFF_IDLE_CONFIG ?= signoff/bwp_chip_idle.toml

OWN_CHECKS := own-plan own-utilization own-clock-gating own-topmetal2 own-spares own-clock-slew \
              own-fill-timing own-reset-outputs own-scan-flush own-power own-pin-list \
              own-reset-tree own-reset-crosstalk own-mutant-proofs

# Stop with a clear message when a layout file is missing
define own_need
	@test -f $(1) || { echo "$(2): FAIL, there is no $(1) yet"; exit 1; }
endef

.PHONY: own-checks $(OWN_CHECKS)

# Run every check, and list those that failed
own-checks:
	@passed=0; failed=""; \
	for check in $(OWN_CHECKS); do \
	    echo "own checks: $$check"; \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed="$$failed $$check"; fi; \
	done; \
	echo "own checks: $$passed passed, $$(echo $$failed | wc -w) failed$${failed:+:$$failed}"; \
	[ -z "$$failed" ]

own-plan:
	$(call own_need,$(FINAL_DEF),plan)
	python3 scripts/check_plan.py $(FINAL_DEF) --config $(CONFIG)

own-utilization:
	$(call own_need,$(FINAL_DEF),utilization)
	python3 scripts/check_utilization.py $(FINAL_DEF) --config $(CONFIG)

own-clock-gating:
	$(call own_need,$(FINAL_NETLIST),clock gating)
	python3 scripts/check_clock_gating.py $(FINAL_NETLIST) --config $(CONFIG)

# The GDS adds the pad cells' own metal once it exists
own-topmetal2:
	$(call own_need,$(FINAL_DEF),topmetal2)
	python3 scripts/check_topmetal2.py $(FINAL_DEF) $(if $(wildcard $(FINAL_GDS)),--gds $(FINAL_GDS))

# The spare map of the hand-off views; every group must be free and tied off
SPARE_MAP ?= build/views/bwp_chip.spares.csv
SPARE_ARGS ?= --all-free

own-spares:
	$(call own_need,$(FINAL_DEF),spares)
	python3 scripts/check_spares.py $(FINAL_DEF) --spares $(SPARE_LIST) --config $(CONFIG) $(if $(SPARE_MAP),--map $(SPARE_MAP)) $(SPARE_ARGS)

# The committed pin list against the layout
PIN_LIST ?= doc/pin_list.csv
PIN_TABLE ?= doc/pin_list.rst

own-pin-list:
	$(call own_need,$(FINAL_DEF),pin list)
	python3 scripts/pin_list.py $(FINAL_DEF) --config $(CONFIG) --io-lib $(IO_LIB) \
	    --check $(PIN_LIST) --check-rst $(PIN_TABLE)

own-clock-slew:
	$(call own_need,$(FINAL_DEF),clock slew)
	python3 scripts/check_clock_slew.py $(FINAL_DEF)

# The reports come from make timing-final timing-fill
own-fill-timing:
	python3 scripts/check_fill_timing.py $(FINAL_REPORTS) --stage $(FINAL_STAGE)

# Depth, fanout and recovery of the reset trees, and the router's crosstalk
# estimate on their nets, both on the final layout
own-reset-tree:
	$(call own_need,$(R)/$(FINAL_STAGE).odb,reset trees)
	$(MAKE) --no-print-directory reset-report RESET_STAGE=$(FINAL_STAGE)

own-reset-crosstalk:
	$(call own_need,$(R)/$(FINAL_STAGE).odb,reset crosstalk)
	$(MAKE) --no-print-directory reset-crosstalk CROSSTALK_STAGE=$(FINAL_STAGE)

# Decided proofs of the mutants that the sign-off leaves undecided
own-mutant-proofs:
	$(MAKE) --no-print-directory -j2 mutant-proofs

# The simulation itself runs on the team simulator, through tools/
own-reset-outputs:
	$(call own_need,$(FINAL_NETLIST),reset)
	python3 scripts/check_reset_outputs.py prepare $(FINAL_NETLIST) --work $(OWN_DIR)/reset
	$(MAKE) --no-print-directory four-state-sim FOUR_STATE_DIR=$(OWN_DIR)/reset
	python3 scripts/check_reset_outputs.py judge --work $(OWN_DIR)/reset

own-scan-flush:
	$(call own_need,$(FINAL_NETLIST),scan)
	python3 scripts/scan_flush.py $(FINAL_NETLIST) --work $(OWN_DIR)/scan --threads $(OWN_THREADS)

# Power targets from two sign-off power runs, the workload's and the idle
# gap's, and the split of both by unit and kind
# Both configurations name the same DEF, so FINAL_DEF does not move them.
# POWER_WORKLOAD names the folder of a whole sign-off run of the same layout
# (make signoff passes its own); left empty, the check runs the workload's
# power on its own. Each run starts in an emptied folder of its own, since
# the command refuses a folder that an earlier, stopped run left a report in.
# The scripts read each report, so a failed run stops them there.
POWER_WORKLOAD ?=
POWER_RUN ?= $(or $(POWER_WORKLOAD),$(OWN_DIR)/power_workload)
POWER_SPLIT ?= $(OWN_DIR)/power_split.rst
own-power:
	$(call own_need,$(FINAL_NETLIST),power)
	@rm -rf $(OWN_DIR)/power_workload $(OWN_DIR)/power_idle $(POWER_SPLIT)
	@mkdir -p $(OWN_DIR)
	@if [ -n "$(POWER_WORKLOAD)" ]; then \
	    echo "power: workload from the sign-off run in $(POWER_WORKLOAD)"; \
	else \
	    echo "power: sign-off power run of the workload, log in $(OWN_DIR)/power_workload.log"; \
	    signoff run $(SIGNOFF_CONFIG) --only power -j $(OWN_THREADS) --out $(OWN_DIR)/power_workload \
	        > $(OWN_DIR)/power_workload.log 2>&1 || true; \
	fi
	@echo "power: sign-off power run of the idle gap, log in $(OWN_DIR)/power_idle.log"
	-@signoff run $(SIGNOFF_IDLE_CONFIG) --only power -j $(OWN_THREADS) --out $(OWN_DIR)/power_idle \
	    > $(OWN_DIR)/power_idle.log 2>&1
	python3 scripts/power_split.py --workload $(POWER_RUN) --idle $(OWN_DIR)/power_idle \
	    --netlist $(FINAL_NETLIST) --run $(POWER_RUN) --out $(POWER_SPLIT)
	python3 scripts/check_power.py $(POWER_RUN)/report.json $(OWN_DIR)/power_idle/report.json \
	    --configs $(SIGNOFF_CONFIG) $(SIGNOFF_IDLE_CONFIG) --pending signoff/pending
