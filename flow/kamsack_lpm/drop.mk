# DROP IN THE TOP'S GRID
# Sign-off's drop check puts a slice's current on the middle of each of its M5 straps, from
# where it must run 4 um along a 0.12 um strap to the nearest via stacks. This check keeps
# the rest of that analysis (layout, bumps, resistances, the top's own cells at their power
# in sign-off's workload) and draws each slice's current from its straps where the slice's
# own drop analysis draws it. It holds the top's share to 2%. It must refuse the slices at
# seven times their power, and each strap's current drawn at its midpoint, which is
# sign-off's model of the slices (kamsack_lpm_IR_SLICE_CURRENTS=pins).
# It runs at the faster grade's workload power.
kamsack_lpm_IR_CONFIG := signoff/kamsack_lpm_1300.toml
kamsack_lpm_IR_SLICE_CURRENTS ?= build/signoff/lpm_slice_1300/ir
kamsack_lpm_IR_TOP_POWER ?= build/signoff/kamsack_lpm_1300/power/instances.tsv

# With DROP_SRAM_MW unset the slices draw the power that the top's sign-off configuration gives
# them (the slice's own sign-off figure), whose SRAM part is the macro's Liberty figure of about
# 3.4 mW at 1.2 GHz and 3.6 mW at 1.3 GHz. Set to a figure, each slice draws
# its cells at their power in the slice's sign-off workload plus its 16 SRAMs at that figure,
# and its via currents are scaled to the sum. The specification names 2.5 mW a SRAM.
DROP_SRAM_MW ?=
DROP_SPEC_SRAM_MW := 2.5
kamsack_lpm_IR_SLICE_MW := $(shell sed -n 's/^macro_mw\.lpm_slice = \([0-9.]*\)$$/\1/p' $(kamsack_lpm_IR_CONFIG))
kamsack_lpm_IR_SLICE_POWER ?= build/signoff/lpm_slice_1300/power/instances.tsv
kamsack_lpm_IR_INPUTS := $(kamsack_lpm_RELEASE_DIR)/6_final.odb $(kamsack_lpm_IR_TOP_POWER) scripts/top_ir_share.tcl \
  $(if $(filter pins,$(kamsack_lpm_IR_SLICE_CURRENTS)),,$(addprefix $(kamsack_lpm_IR_SLICE_CURRENTS)/,VDD.current.csv VSS.current.csv))
kamsack_lpm_IR_SHARE = LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(kamsack_lpm_SLICE_LEF)' \
  DEF=$(kamsack_lpm_RELEASE_DIR)/6_final.def RC_TCL=$(KIT_RC) BUMPS=signoff/kamsack_lpm.bumps.toml \
  SLICE=lpm_slice SLICE_CURRENTS=$(or $(3),$(kamsack_lpm_IR_SLICE_CURRENTS)) TOP_POWER=$(kamsack_lpm_IR_TOP_POWER) \
  VOLTS=0.7 LIMIT_PCT=2 SLICE_MW=$(1) REPORT=$(2) \
  SRAM_MW=$(4) SLICE_POWER=$(kamsack_lpm_IR_SLICE_POWER) SRAM_CELL=fakeram_256x64 \
  openroad -no_splash -no_init -threads 2 -exit scripts/top_ir_share.tcl

.PHONY: kamsack_lpm.ir-share kamsack_lpm.ir-share-spec kamsack_lpm.ir-share-fault
kamsack_lpm.ir-share: $(kamsack_lpm_IR_INPUTS) $(if $(DROP_SRAM_MW),$(kamsack_lpm_IR_SLICE_POWER))
	@test -n "$(kamsack_lpm_IR_SLICE_MW)" || { echo "no macro_mw.lpm_slice in $(kamsack_lpm_IR_CONFIG)"; exit 1; }
	@mkdir -p $(kamsack_lpm_RELEASE_DIR)/reports $(kamsack_lpm_RELEASE_DIR)/logs
	$(call kamsack_lpm_IR_SHARE,$(kamsack_lpm_IR_SLICE_MW),$(kamsack_lpm_RELEASE_DIR)/reports/ir_share.txt,,$(DROP_SRAM_MW)) > $(kamsack_lpm_RELEASE_DIR)/logs/ir_share.log 2>&1 \
	  || { tail -3 $(kamsack_lpm_RELEASE_DIR)/logs/ir_share.log; exit 1; }
	cat $(kamsack_lpm_RELEASE_DIR)/reports/ir_share.txt

# The same check with the SRAMs at the specification's power
kamsack_lpm.ir-share-spec: $(kamsack_lpm_IR_INPUTS) $(kamsack_lpm_IR_SLICE_POWER)
	@test -n "$(kamsack_lpm_IR_SLICE_MW)" || { echo "no macro_mw.lpm_slice in $(kamsack_lpm_IR_CONFIG)"; exit 1; }
	@mkdir -p $(kamsack_lpm_RELEASE_DIR)/reports $(kamsack_lpm_RELEASE_DIR)/logs
	$(call kamsack_lpm_IR_SHARE,$(kamsack_lpm_IR_SLICE_MW),$(kamsack_lpm_RELEASE_DIR)/reports/ir_share_spec.txt,,$(DROP_SPEC_SRAM_MW)) \
	  > $(kamsack_lpm_RELEASE_DIR)/logs/ir_share_spec.log 2>&1 || { tail -3 $(kamsack_lpm_RELEASE_DIR)/logs/ir_share_spec.log; exit 1; }
	cat $(kamsack_lpm_RELEASE_DIR)/reports/ir_share_spec.txt

kamsack_lpm.ir-share-fault: $(kamsack_lpm_IR_INPUTS)
	@mkdir -p $(kamsack_lpm_RELEASE_DIR)/reports $(kamsack_lpm_RELEASE_DIR)/logs
	@if $(call kamsack_lpm_IR_SHARE,437.5,$(kamsack_lpm_RELEASE_DIR)/reports/ir_share_power.txt) > $(kamsack_lpm_RELEASE_DIR)/logs/ir_share_power.log 2>&1; then \
	  echo "the drop check passed the slices at seven times their power"; exit 1; \
	fi
	@grep -q 'TOP DROP FAILED: .* at the slices' $(kamsack_lpm_RELEASE_DIR)/logs/ir_share_power.log \
	  || { echo "the drop check failed the slices at seven times their power, but not on their drop"; tail -3 $(kamsack_lpm_RELEASE_DIR)/logs/ir_share_power.log; exit 1; }
	@echo "refused the slices at seven times their power: $$(grep 'TOP DROP FAILED' $(kamsack_lpm_RELEASE_DIR)/logs/ir_share_power.log)"
	@if $(call kamsack_lpm_IR_SHARE,$(kamsack_lpm_IR_SLICE_MW),$(kamsack_lpm_RELEASE_DIR)/reports/ir_share_midpoints.txt,pins) > $(kamsack_lpm_RELEASE_DIR)/logs/ir_share_midpoints.log 2>&1; then \
	  echo "the drop check passed each strap's current drawn at its midpoint"; exit 1; \
	fi
	@grep -q 'TOP DROP FAILED: .* at the slices' $(kamsack_lpm_RELEASE_DIR)/logs/ir_share_midpoints.log \
	  || { echo "the drop check failed the current at the strap midpoints, but not on the slices' drop"; tail -3 $(kamsack_lpm_RELEASE_DIR)/logs/ir_share_midpoints.log; exit 1; }
	@echo "refused each strap's current at its midpoint: $$(grep 'TOP DROP FAILED' $(kamsack_lpm_RELEASE_DIR)/logs/ir_share_midpoints.log)"
