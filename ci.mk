# CONTINUOUS INTEGRATION
# Each landing runs the bench at both levels, the mutants, the slice's flow through
# placement with its checks and equivalence proof, and the early sign-off of both levels.
CI_DIR := $(BUILD)/ci
SIGNOFF ?= signoff

.PHONY: ci ci.bench ci.mutants ci.slice ci.early
ci: ci.bench ci.mutants ci.slice ci.early

ci.bench:
	$(SIGNOFF) run signoff/kamsack_lpm.toml --only lock,design,bench --out $(CI_DIR)/kamsack_lpm.bench
	$(SIGNOFF) run signoff/lpm_slice.toml --only lock,design,bench --out $(CI_DIR)/lpm_slice.bench

ci.mutants:
	$(SIGNOFF) run signoff/kamsack_lpm.toml --only mutants,coverage --out $(CI_DIR)/kamsack_lpm.mutants

ci.slice:
	$(MAKE) --no-print-directory lpm_slice.place
	$(MAKE) --no-print-directory lpm_slice.floorplan-check lpm_slice.slvt
	$(MAKE) --no-print-directory lpm_slice.check-faults lpm_slice.floorplan-check-faults
	$(MAKE) --no-print-directory lpm_slice.equiv

ci.early: ci.slice
	$(SIGNOFF) run signoff/lpm_slice.toml --early $(BUILD)/flow/lpm_slice/3_place.def
	$(MAKE) --no-print-directory kamsack_lpm.synth
	$(SIGNOFF) run signoff/kamsack_lpm.toml --early $(BUILD)/flow/kamsack_lpm/synth.v
