# Mutant proofs on the team's equivalence checker

# Each job compares a mutated unit, synthesized, with the original RTL under
# the job's constants. The results go beside the open tools' proofs, and
# formal/mutants.mk reads them into one table.
MUTANT_DIR ?= build/mutant_proofs
MUTANT_THREADS ?= 2
EQUIV_MUTANT_SCRIPT := tools/eqcheck/mutant_proof.sh
EQUIV_MUTANT_INPUTS := $(EQUIV_MUTANT_SCRIPT) formal/mutate.py $(DESIGN_JSON) $(RTL_FILES)

# Mutated netlists and their references, one a mutant
$(MUTANT_DIR)/netlist_m10/done: tools/synth.tcl tools/eqcheck/pads.v constraints/func.sdc $(EQUIV_MUTANT_INPUTS)
	@TOOL_THREADS=$(MUTANT_THREADS) DESIGN_JSON=$(DESIGN_JSON) $(EQUIV_MUTANT_SCRIPT) netlist m10 bwp_chip $(dir $@)
	@touch $@

$(MUTANT_DIR)/netlist_m20/done: $(EQUIV_MUTANT_INPUTS)
	@TOOL_THREADS=$(MUTANT_THREADS) DESIGN_JSON=$(DESIGN_JSON) $(EQUIV_MUTANT_SCRIPT) netlist m20 clk_rst $(dir $@)
	@touch $@

$(MUTANT_DIR)/netlist_m17/done: $(EQUIV_MUTANT_INPUTS)
	@TOOL_THREADS=$(MUTANT_THREADS) DESIGN_JSON=$(DESIGN_JSON) $(EQUIV_MUTANT_SCRIPT) netlist m17 clk_rst $(dir $@)
	@touch $@

# Run one job: name, mutant, unit, constants, expected result
# The result table judges each job, so a difference does not stop make.
define equiv_mutant_job
.PHONY: mutant-proof-$(1)
mutant-proof-$(1): $(MUTANT_DIR)/netlist_$(2)/done
	@TOOL_THREADS=$(MUTANT_THREADS) $(EQUIV_MUTANT_SCRIPT) check $(1) $(2) $(3) $(MUTANT_DIR)/netlist_$(2) \
	    $(MUTANT_DIR)/$(1) "$(4)" $(5) || true
EQUIV_MUTANT_JOBS += $(1)
endef

$(eval $(call equiv_mutant_job,e10_func,m10,bwp_chip,{test_mode: 0$(comma) scan_en: 0},equal))
$(eval $(call equiv_mutant_job,e10_shift,m10,bwp_chip,{test_mode: 1$(comma) scan_en: 1},equal))
$(eval $(call equiv_mutant_job,e10_hold,m10,bwp_chip,{scan_en: 0},differ))
$(eval $(call equiv_mutant_job,e10_board,m10,bwp_chip,{test_mode: 0},equal))
$(eval $(call equiv_mutant_job,e20_func,m20,clk_rst,{test_mode: 0$(comma) scan_en: 0},equal))
$(eval $(call equiv_mutant_job,e20_hold,m20,clk_rst,{scan_en: 0},equal))
$(eval $(call equiv_mutant_job,e20_shift,m20,clk_rst,{test_mode: 1$(comma) scan_en: 1},differ))
$(eval $(call equiv_mutant_job,e17_func,m17,clk_rst,{test_mode: 0},equal))
$(eval $(call equiv_mutant_job,e17_shift,m17,clk_rst,{test_mode: 1$(comma) scan_en: 1},equal))
$(eval $(call equiv_mutant_job,e17_capture,m17,clk_rst,{test_mode: 1$(comma) scan_en: 0},differ))
