# Mutant proofs

# Proofs of the sign-off's undecided mutants against the original RTL, with
# the open formal tools and, through tools/mutants.mk, the team's
# equivalence checker. Each job writes result.txt in its folder, and the
# table fails unless every job is decided and as expected.
# DESIGN_JSON names the RTL, such as an ECO's patched copy.
MUTANT_DIR ?= build/mutant_proofs
MUTANT_TIMEOUT ?= 1200
FORMAL_MUTANT_JOBS := m14 m14_control m21 m21_free m21_control m21_env m21_env_control

.PHONY: $(addprefix mutant-proof-,$(FORMAL_MUTANT_JOBS))
$(addprefix mutant-proof-,$(FORMAL_MUTANT_JOBS)): mutant-proof-%:
	@python3 formal/mutant_proof.py $* --out $(MUTANT_DIR)/$* --timeout $(MUTANT_TIMEOUT) \
	    --design $(DESIGN_JSON) || true

# Run every job, then judge them all in one table
.PHONY: mutant-proofs
mutant-proofs: $(DESIGN_JSON)
	@start=$$SECONDS; \
	$(MAKE) --no-print-directory $(addprefix mutant-proof-,$(FORMAL_MUTANT_JOBS) $(EQUIV_MUTANT_JOBS)); \
	echo "mutant proofs: all jobs ran in $$((SECONDS - start)) s"
	@python3 formal/mutant_table.py $(addprefix $(MUTANT_DIR)/,$(FORMAL_MUTANT_JOBS) $(EQUIV_MUTANT_JOBS)) \
	    --out $(MUTANT_DIR)/results.txt
