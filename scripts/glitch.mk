# Crosstalk glitches on reset nets, simulated at transistor level

# Layout and nets
# The extraction is the one without metal fill, scaled for each corner, since
# grounded fill would shield the nets. GLITCH_NETS names the reset nets to
# simulate, those that the crosstalk estimate flags or else the longest
# upper net of the tree.
FLOW_RESULTS ?= build/flow
FLOW_SDC ?= constraints/func.sdc
OPENROAD ?= openroad
PDK_ROOT ?= /opt/pdk
GLITCH_STAGE ?= final
GLITCH_DEF ?= $(FLOW_RESULTS)/$(GLITCH_STAGE).def
GLITCH_SPEF_SLOW ?= $(FLOW_RESULTS)/reports/$(GLITCH_STAGE)_slow.spef
GLITCH_SPEF_FAST ?= $(FLOW_RESULTS)/reports/$(GLITCH_STAGE)_fast.spef
GLITCH_SDC ?= $(FLOW_SDC)
GLITCH_NETS ?=
GLITCH_REST ?= high low
GLITCH_OPTIONS ?=
GLITCH_DIR ?= build/reset_glitch
GLITCH_THREADS ?= 4

# Simulate each net at the slow and fast corners
# Not one of the own checks: it runs only when called.
.PHONY: reset-glitch
reset-glitch:
	@test -n "$(GLITCH_NETS)" || { echo "reset glitch: FAIL, GLITCH_NETS names no net"; exit 1; }
	@echo "reset glitch: $(GLITCH_NETS) on $(GLITCH_DEF), report in $(GLITCH_DIR)/reset_glitch.rpt"
	python3 scripts/reset_glitch.py --def $(GLITCH_DEF) --spef-slow $(GLITCH_SPEF_SLOW) --spef-fast $(GLITCH_SPEF_FAST) \
	    --sdc $(GLITCH_SDC) --nets $(GLITCH_NETS) --rest $(GLITCH_REST) --out $(GLITCH_DIR) \
	    --openroad $(OPENROAD) --pdk-root $(PDK_ROOT) --threads $(GLITCH_THREADS) $(GLITCH_OPTIONS)
