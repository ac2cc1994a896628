# DROP IN THE TOP'S GRID
# Sign-off takes each slice's power at one node of its supply pins. This check keeps the
# slices' M5 straps out of the top's share and holds the rest of the path, from the bumps
# to the straps, to the top's 2%. It must refuse the slices at seven times their power.
kamsack_lpm_IR_SHARE = LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(SLICE_LEF)' \
  DEF=$(kamsack_lpm_DIR)/6_final.def RC_TCL=$(KIT_RC) BUMPS=signoff/kamsack_lpm.bumps.toml \
  SLICE=lpm_slice VOLTS=0.7 LIMIT_PCT=2 SLICE_MW=$(1) REPORT=$(2) \
  openroad -no_splash -no_init -threads 1 -exit scripts/top_ir_share.tcl

.PHONY: kamsack_lpm.ir-share kamsack_lpm.ir-share-fault
kamsack_lpm.ir-share: $(kamsack_lpm_DIR)/6_final.odb
	$(call kamsack_lpm_IR_SHARE,62.5,$(kamsack_lpm_DIR)/reports/ir_share.txt) > $(kamsack_lpm_DIR)/logs/ir_share.log 2>&1 \
	  || { tail -3 $(kamsack_lpm_DIR)/logs/ir_share.log; exit 1; }
	cat $(kamsack_lpm_DIR)/reports/ir_share.txt

kamsack_lpm.ir-share-fault: $(kamsack_lpm_DIR)/6_final.odb
	@if $(call kamsack_lpm_IR_SHARE,437.5,$(kamsack_lpm_DIR)/reports/ir_share_fault.txt) > $(kamsack_lpm_DIR)/logs/ir_share_fault.log 2>&1; then \
	  echo "the drop check passed the slices at seven times their power"; exit 1; \
	fi
	@echo "refused the slices at seven times their power: $$(grep 'TOP DROP FAILED' $(kamsack_lpm_DIR)/logs/ir_share_fault.log)"
