# Team tools for synthesis, layout, simulation and equivalence

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

PDK_ROOT ?= /opt/pdk
export PDK_ROOT

TOOL_THREADS ?= 4
KIT_REFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
DESIGN_RTL_FILES := $(call design_files,design.json)

# RTL of the simulation and equivalence jobs, the design's unless another
# description is named
DESIGN_JSON ?= design.json
RTL_FILES := $(call design_files,$(DESIGN_JSON))

# Slow corner views, cells first since the first file sets the units
SRAM_MASTERS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
                RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
SLOW_LIBS := $(KIT_REFS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach master,$(SRAM_MASTERS),$(KIT_REFS)/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib) \
             $(KIT_REFS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# Synthesis
SYNTH_DIR := build/synth
SYNTH_SDC := constraints/func.sdc

$(SYNTH_DIR)/bwp_chip.v $(SYNTH_DIR)/bwp_chip.cells.rpt &: tools/synth.tcl $(SYNTH_SDC) design.json $(DESIGN_RTL_FILES)
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: $(SYNTH_TOOL), log in $(SYNTH_DIR)/synth.log"
	SYNTH_THREADS=$(TOOL_THREADS) $(SYNTH_TOOL) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(DESIGN_RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^synth:|FLOW-040|SEQ-011' $(SYNTH_DIR)/synth.log

# Synthesis of other RTL files, for an equivalence job's hints
ifneq ($(EQUIV_HINTS_DIR),$(SYNTH_DIR))
$(EQUIV_HINTS_DIR)/bwp_chip.v: tools/synth.tcl $(SYNTH_SDC) $(RTL_FILES)
	@mkdir -p $(EQUIV_HINTS_DIR)
	@echo "synthesis: $(SYNTH_TOOL) for hints, log in $(EQUIV_HINTS_DIR)/synth.log"
	SYNTH_THREADS=$(TOOL_THREADS) $(SYNTH_TOOL) tools/synth.tcl $(EQUIV_HINTS_DIR) $(SYNTH_SDC) $(RTL_FILES) \
	    > $(EQUIV_HINTS_DIR)/synth.log 2>&1 || { tail -20 $(EQUIV_HINTS_DIR)/synth.log; exit 1; }
endif

.PHONY: synth
synth: $(SYNTH_DIR)/bwp_chip.v

# Equivalence of a netlist with the RTL
# The checker refuses inputs in its own folder and paths through a link, so
# it runs in the real folder with its inputs one level below. Both designs
# take the pads as wires from eqcheck/pads.v, since a pad compared as a box
# would hide test_mode from the job's constants. The job holds only test_mode
# low, as the board does, so the stitched chains and the scan outputs compare
# in functional mode with scan_en free. The copy of the netlist leaves out bond pads and supply pads, which
# have no function, and the job ignores the pad ring's corners and fillers.
EQUIV_NETLIST ?= build/flow/5_place.v
EQUIV_DIR := build/equiv
CELL_LIBS := $(filter-out %/sg13g2_io_slow_1p08V_3p0V_125C.lib,$(SLOW_LIBS))
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIBERTY := $(subst $(space),$(comma)$(space),$(foreach lib,$(CELL_LIBS),'$(lib)'))
RING_FILLERS := sg13g2_Corner $(foreach width,200 400 1000 2000 4000 10000,sg13g2_Filler$(width))

# The last synthesis only lends its hints, which the checker takes on no
# trust, so it is not rebuilt for this target. A job on other RTL files
# takes the hints of a synthesis of its own in EQUIV_HINTS_DIR, since the
# synthesis of the design's netlist follows RTL_FILES too.
EQUIV_HINTS_DIR ?= $(SYNTH_DIR)

.PHONY: equiv
equiv: $(EQUIV_NETLIST) | $(EQUIV_HINTS_DIR)/bwp_chip.v
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@echo "equivalence: $(EQUIV_NETLIST) against the RTL, log in $(EQUIV_DIR)/equiv.log"
	$(SYNTH_TOOL) ref --top bwp_chip --names slang $(foreach lib,$(CELL_LIBS),--lib $(lib)) --threads $(TOOL_THREADS) \
	    -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.found $(RTL_FILES) tools/eqcheck/pads.v \
	    > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	awk '/^[ \t]*(bondpad_70x70|sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)) /{skip=1} !skip{print} skip&&/\);/{skip=0}' \
	    $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	cp tools/eqcheck/pads.v $(EQUIV_DIR)/in/pads.v
	cp -r $(EQUIV_HINTS_DIR)/hints $(EQUIV_DIR)/in/hints
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@IGNORED@|$(subst $(space),$(comma)$(space),$(RING_FILLERS))|" \
	    -e "s|@THREADS@|$(TOOL_THREADS)|" tools/eqcheck/job.yaml > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -E 'Verdict' run.log; exit $$status

# Equivalence of one unit's RTL with its RTL at an earlier commit
# The reference is written from the earlier commit's sources, the candidate
# is today's unit synthesized with the chip's clock gating, and the job
# counts the inferred gates as enables. The unit is built at the period of
# the design's first clock.
UNIT ?= ccl_unit
UNIT_REF ?= 72da0dd
UNIT_CLOCKS ?= clk
UNIT_PERIOD ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
UNIT_EQUIV_DIR := build/unit_equiv/$(UNIT)

.PHONY: unit-equiv
unit-equiv:
	@rm -rf $(UNIT_EQUIV_DIR)
	@mkdir -p $(UNIT_EQUIV_DIR)/in $(UNIT_EQUIV_DIR)/ref_rtl
	@echo "equivalence: $(UNIT) against its RTL at $(UNIT_REF), log in $(UNIT_EQUIV_DIR)/run.log"
	git show $(UNIT_REF):design.json > $(UNIT_EQUIV_DIR)/ref_rtl/design.json
	@for file in $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	        $(UNIT_EQUIV_DIR)/ref_rtl/design.json); do \
	    mkdir -p $(UNIT_EQUIV_DIR)/ref_rtl/$$(dirname $$file); \
	    git show $(UNIT_REF):$$file > $(UNIT_EQUIV_DIR)/ref_rtl/$$file || exit 1; \
	    echo $(UNIT_EQUIV_DIR)/ref_rtl/$$file >> $(UNIT_EQUIV_DIR)/ref_rtl/files.txt; \
	done
	@echo "synthesis: $(UNIT) with clock gating, log in $(UNIT_EQUIV_DIR)/synth.log"
	SYNTH_THREADS=$(TOOL_THREADS) $(SYNTH_TOOL) tools/unit_synth.tcl $(UNIT_EQUIV_DIR)/synth $(UNIT) $(UNIT_PERIOD) \
	    $(RTL_FILES) > $(UNIT_EQUIV_DIR)/synth.log 2>&1 || { tail -20 $(UNIT_EQUIV_DIR)/synth.log; exit 1; }
	@grep -E 'SEQ-011' $(UNIT_EQUIV_DIR)/synth.log
	$(SYNTH_TOOL) ref --top $(UNIT) --names slang $(foreach lib,$(CELL_LIBS),--lib $(lib)) --threads $(TOOL_THREADS) \
	    -o $(UNIT_EQUIV_DIR)/in/ref.v --findings $(UNIT_EQUIV_DIR)/in/ref.found $$(cat $(UNIT_EQUIV_DIR)/ref_rtl/files.txt) \
	    > $(UNIT_EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(UNIT_EQUIV_DIR)/ref.log; exit 1; }
	cp $(UNIT_EQUIV_DIR)/synth/$(UNIT).v $(UNIT_EQUIV_DIR)/in/net.v
	cp -r $(UNIT_EQUIV_DIR)/synth/hints $(UNIT_EQUIV_DIR)/in/hints
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@TOP@|$(UNIT)|" -e "s|@CLOCKS@|$(subst $(space),$(comma)$(space),$(UNIT_CLOCKS))|" \
	    -e "s|@THREADS@|$(TOOL_THREADS)|" tools/eqcheck/unit_job.yaml > $(UNIT_EQUIV_DIR)/job.yaml
	cd "$$(realpath $(UNIT_EQUIV_DIR))" && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -E 'Verdict|Found difference|diagnosis' run.log; exit $$status

# Equivalence of the FIFO with its release 1.2 RTL
# The checker takes no word-level candidate, so the unit is synthesized
# first, and synthesis proves that netlist against the RTL. The job counts
# the entry gates as enables of the 1.2 load conditions, and holds the test
# enable low, which the 1.2 unit takes as a port that it leaves unread.
# FIFO_RTL names another FIFO source, to try the job on a faulty one.
FIFO_BASE ?= 72da0dd
FIFO_RTL ?= rtl/async_fifo.sv
FIFO_EQUIV_DIR := build/equiv_fifo
STDCELL_LIB := $(firstword $(SLOW_LIBS))

.PHONY: equiv-fifo
equiv-fifo:
	@rm -rf $(FIFO_EQUIV_DIR)
	@mkdir -p $(FIFO_EQUIV_DIR)/in $(FIFO_EQUIV_DIR)/base
	@echo "equivalence: $(FIFO_RTL) against the FIFO of $(FIFO_BASE), log in $(FIFO_EQUIV_DIR)/run.log"
	git show $(FIFO_BASE):rtl/async_fifo.sv > $(FIFO_EQUIV_DIR)/base/async_fifo.sv
	git show $(FIFO_BASE):rtl/sync_ff.sv > $(FIFO_EQUIV_DIR)/base/sync_ff.sv
	$(SYNTH_TOOL) ref --top fifo_base --names slang --lib $(STDCELL_LIB) --threads $(TOOL_THREADS) \
	    -o $(FIFO_EQUIV_DIR)/in/ref.v --findings $(FIFO_EQUIV_DIR)/in/ref.found \
	    $(FIFO_EQUIV_DIR)/base/sync_ff.sv $(FIFO_EQUIV_DIR)/base/async_fifo.sv tools/eqcheck/fifo_base.sv \
	    > $(FIFO_EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(FIFO_EQUIV_DIR)/ref.log; exit 1; }
	SYNTH_THREADS=$(TOOL_THREADS) $(SYNTH_TOOL) tools/unit_synth.tcl $(FIFO_EQUIV_DIR)/synth async_fifo none \
	    rtl/sync_ff.sv rtl/clock_gate.sv $(FIFO_RTL) > $(FIFO_EQUIV_DIR)/synth.log 2>&1 || { tail -20 $(FIFO_EQUIV_DIR)/synth.log; exit 1; }
	@grep -E 'PROOF-001' $(FIFO_EQUIV_DIR)/synth.log
	cp $(FIFO_EQUIV_DIR)/synth/async_fifo.v $(FIFO_EQUIV_DIR)/in/net.v
	sed -e "s|@LIBERTY@|$(STDCELL_LIB)|" -e "s|@THREADS@|$(TOOL_THREADS)|" \
	    tools/eqcheck/fifo_unit.yaml > $(FIFO_EQUIV_DIR)/job.yaml
	cd "$$(realpath $(FIFO_EQUIV_DIR))" && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -E 'Verdict' run.log; exit $$status

# Alarm latency from the FIFO read, a core-level bench of the project's own
# The kit models' timing checks are off: the bench runs on ideal clocks.
SIM_MODELS := $(foreach master,$(SRAM_MASTERS),$(KIT_REFS)/sg13g2_sram/verilog/$(master).v) \
              $(KIT_REFS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(KIT_REFS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $(KIT_REFS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT_REFS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(KIT_REFS)/sg13g2_io/verilog/sg13g2_io.v
ALARM_DIR ?= build/alarm
ALARM_BENCH ?= tb/core_alarm_tb.sv
ALARM_CASES ?= tests/cases

.PHONY: alarm-test
alarm-test:
	@mkdir -p $(ALARM_DIR)
	@echo "simulation: core_alarm_tb on $(SIM_TOOL), log in $(ALARM_DIR)/sim.log"
	$(SIM_TOOL) sim -nospecify $(foreach model,$(SIM_MODELS),-v $(model)) $(RTL_FILES) $(ALARM_BENCH) \
	    --top core_alarm_tb +period_ns=8.51 +cases=$(ALARM_CASES) > $(ALARM_DIR)/sim.log 2>&1 || { tail -20 $(ALARM_DIR)/sim.log; exit 1; }
	@grep -E '^FIGURE|^BENCH' $(ALARM_DIR)/sim.log
	@! grep -q '^BENCH FAIL' $(ALARM_DIR)/sim.log && grep -q '^BENCH PASS' $(ALARM_DIR)/sim.log

# Four-state simulation of a netlist bench that a check script prepared
# The folder holds the bench's file list; the check reads the log.
FOUR_STATE_DIR ?= build/own_checks/reset

.PHONY: four-state-sim
four-state-sim:
	@echo "simulation: four-state run of $(FOUR_STATE_DIR)/files.f on $(SIM_TOOL), log in $(FOUR_STATE_DIR)/sim.log"
	$(SIM_TOOL) sim -nospecify -f $(FOUR_STATE_DIR)/files.f --top reset_outputs_tb > $(FOUR_STATE_DIR)/sim.log 2>&1 \
	    || { tail -20 $(FOUR_STATE_DIR)/sim.log; exit 1; }

# Reads of the macros whose captures hold between reads, a core-level bench
# of the project's own, on every case in one run
MEMORY_DIR ?= build/memory_reads
MEMORY_BENCH ?= tb/memory_reads_tb.sv
MEMORY_CASES ?= $(notdir $(patsubst %/,%,$(wildcard $(ALARM_CASES)/*/)))

.PHONY: memory-reads-test
memory-reads-test:
	@mkdir -p $(MEMORY_DIR)
	@echo "simulation: memory_reads_tb on $(SIM_TOOL), cases $(MEMORY_CASES), log in $(MEMORY_DIR)/sim.log"
	@start=$$SECONDS; \
	$(SIM_TOOL) sim -nospecify $(foreach model,$(SIM_MODELS),-v $(model)) $(RTL_FILES) $(MEMORY_BENCH) \
	    --top memory_reads_tb +period_ns=8.51 +cases=$(ALARM_CASES) +names=$(subst $(space),$(comma),$(strip $(MEMORY_CASES))) \
	    > $(MEMORY_DIR)/sim.log 2>&1 || { tail -20 $(MEMORY_DIR)/sim.log; exit 1; }; \
	echo "simulation: memory_reads_tb took $$((SECONDS - start)) s"
	@grep -E '^reads: (group|unchecked|[0-9]+ cases)|^ERROR|^BENCH' $(MEMORY_DIR)/sim.log
	@! grep -q '^BENCH FAIL' $(MEMORY_DIR)/sim.log && grep -q '^BENCH PASS' $(MEMORY_DIR)/sim.log

# Chip testbench on single cases
# Each run compiles the locked chip bench with the RTL and takes one case by
# its plusargs. The wide runs put tb/bwp_chip_wide.sv, a chip top whose core
# tracks 32 runs a line and checks the arbitration order at its pins, in
# place of the chip top and take the cases made for that size, and then run
# the 12-run line spacing case on the chip itself. Every case runs even
# after a failure, and the target fails if any run did.
CASE_BENCH_DIR ?= build/case_bench
CASE_BENCH_THREADS ?= 2
WIDE_RTL_FILES := $(filter-out %/bwp_chip.sv,$(RTL_FILES)) tb/bwp_chip_wide.sv tb/port_order_check.sv
WIDE_CASES ?= alternate merges comb relabel lineend stopclose pressure linespacing turnover arbitration

# Shell steps that run the bench on $files with $plusargs into $log, and
# count a failed run in $failed
CASE_BENCH_RUN = start=$$SECONDS; \
    $(SIM_TOOL) sim -nospecify $(foreach model,$(SIM_MODELS),-v $(model)) $$files tb/bwp_chip_tb.sv \
        --top bwp_chip_tb --threads $(CASE_BENCH_THREADS) --build-threads $(CASE_BENCH_THREADS) \
        $$plusargs > $$log 2>&1; \
    status=$$?; \
    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
        verdict=passed; \
    else \
        verdict=FAILED; \
        failed=$$((failed + 1)); \
    fi; \
    echo "simulation: $$verdict in $$((SECONDS - start)) s, log in $$log"; \
    grep -E '^ERROR' $$log | head -5 || true; \
    grep -E '^BENCH' $$log || true

.PHONY: short-blocks-test
short-blocks-test:
	@mkdir -p $(CASE_BENCH_DIR)
	@failed=0; \
	files="$(RTL_FILES)"; \
	plusargs="+test=config +cases=tests/extra_cases +case=shortblocks"; \
	log=$(CASE_BENCH_DIR)/shortblocks.log; \
	echo "simulation: bwp_chip_tb on $(SIM_TOOL), case shortblocks of tests/extra_cases"; \
	$(CASE_BENCH_RUN); \
	[ $$failed -eq 0 ]

.PHONY: wide-cases-test
wide-cases-test:
	@mkdir -p $(CASE_BENCH_DIR)
	@failed=0; \
	for name in $(WIDE_CASES); do \
	    files="$(WIDE_RTL_FILES)"; \
	    plusargs="+test=labels +idle_cycles=0 +cases=tests/wide_cases +case=$$name"; \
	    log=$(CASE_BENCH_DIR)/wide_$$name.log; \
	    echo "simulation: bwp_chip_tb at 32 runs on $(SIM_TOOL), case $$name of tests/wide_cases"; \
	    $(CASE_BENCH_RUN); \
	done; \
	files="$(RTL_FILES)"; \
	plusargs="+test=labels +idle_cycles=0 +cases=tests/extra_cases +case=linespacing"; \
	log=$(CASE_BENCH_DIR)/linespacing.log; \
	echo "simulation: bwp_chip_tb on $(SIM_TOOL), case linespacing of tests/extra_cases"; \
	$(CASE_BENCH_RUN); \
	echo "simulation: $$failed of $(words $(WIDE_CASES) linespacing) runs failed"; \
	[ $$failed -eq 0 ]

# Equivalence of the output formatter with its release 1.2 RTL
# The candidate is the unit synthesized with the chip's clock gating, so
# that the written gate of the zone tables, divider data and queue has the
# inferred gates behind it. The job pairs the registers one to one, counts
# both kinds of gate as enables and holds the test enable low, which the
# 1.2 unit takes as a port that it leaves unread. OUT_RTL names another
# formatter source, to try the job on a faulty one.
OUT_BASE ?= 72da0dd
OUT_RTL ?= rtl/out_fmt.sv
OUT_EQUIV_DIR := build/equiv_out

.PHONY: equiv-out
equiv-out:
	@rm -rf $(OUT_EQUIV_DIR)
	@mkdir -p $(OUT_EQUIV_DIR)/in $(OUT_EQUIV_DIR)/base
	@echo "equivalence: $(OUT_RTL) against the formatter of $(OUT_BASE), log in $(OUT_EQUIV_DIR)/run.log"
	git show $(OUT_BASE):rtl/out_fmt.sv > $(OUT_EQUIV_DIR)/base/out_fmt.sv
	$(SYNTH_TOOL) ref --top out_base --names slang --lib $(STDCELL_LIB) --threads $(TOOL_THREADS) \
	    -o $(OUT_EQUIV_DIR)/in/ref.v --findings $(OUT_EQUIV_DIR)/in/ref.found \
	    $(OUT_EQUIV_DIR)/base/out_fmt.sv tools/eqcheck/out_base.sv \
	    > $(OUT_EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(OUT_EQUIV_DIR)/ref.log; exit 1; }
	SYNTH_THREADS=$(TOOL_THREADS) $(SYNTH_TOOL) tools/unit_synth.tcl $(OUT_EQUIV_DIR)/synth out_fmt $(UNIT_PERIOD) \
	    rtl/clock_gate.sv $(OUT_RTL) > $(OUT_EQUIV_DIR)/synth.log 2>&1 || { tail -20 $(OUT_EQUIV_DIR)/synth.log; exit 1; }
	@grep -E 'SEQ-011' $(OUT_EQUIV_DIR)/synth.log
	cp $(OUT_EQUIV_DIR)/synth/out_fmt.v $(OUT_EQUIV_DIR)/in/net.v
	cp -r $(OUT_EQUIV_DIR)/synth/hints $(OUT_EQUIV_DIR)/in/hints
	sed -e "s|@LIBERTY@|$(STDCELL_LIB)|" -e "s|@THREADS@|$(TOOL_THREADS)|" \
	    tools/eqcheck/out_unit.yaml > $(OUT_EQUIV_DIR)/job.yaml
	cd "$$(realpath $(OUT_EQUIV_DIR))" && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -E 'Verdict|Found difference|diagnosis' run.log; exit $$status
