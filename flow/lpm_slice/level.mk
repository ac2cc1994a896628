# LPM_SLICE
lpm_slice_TOP := lpm_slice
lpm_slice_LEVEL_MK := flow/lpm_slice/level.mk
lpm_slice_RTL := $(addprefix rtl/,lpm_slice.v lpm_level.v lpm_sram.v lpm_clock_gate.v \
  lpm_secded_syndrome.v lpm_secded_correct.v lpm_rank.v)
lpm_slice_CLOCKS := lookup_clk
lpm_slice_SCAN_ENABLES := scan_en

lpm_slice_SDC := constraints/lpm_slice.sdc
lpm_slice_CHECK_MODES := func flow

lpm_slice_CONFIG := flow/lpm_slice/config.mk
lpm_slice_FLOORPLAN_FILES := flow/lpm_slice/floorplan.tcl flow/lpm_slice/pdn.tcl flow/scan_swap.tcl flow/supply_pins.tcl
lpm_slice_PLACE_FILES := flow/scan_stitch.tcl flow/dont_use.tcl

$(eval $(call level_rules,lpm_slice))

.PHONY: lpm_slice.floorplan-check
lpm_slice.floorplan-check: $(lpm_slice_DIR)/3_place.checked
	$(PYTHON) scripts/check_slice_floorplan.py --def $(lpm_slice_DIR)/3_place.def \
	  --config $(lpm_slice_CONFIG) $(foreach lef,$(KIT_CELL_LEFS) $(KIT_MACRO_LEFS),--lef $(lef))

# The floorplan check must refuse a layout with a known fault.
.PHONY: lpm_slice.floorplan-check-faults
lpm_slice.floorplan-check-faults: $(lpm_slice_DIR)/3_place.checked
	rm -rf $(lpm_slice_DIR)/floorplan_faults && mkdir -p $(lpm_slice_DIR)/floorplan_faults
	$(PYTHON) tests/cases/floorplan_faults.py $(lpm_slice_DIR)/3_place.def $(lpm_slice_DIR)/floorplan_faults
	@for fault in macro_turned pin_side chain_cut channel_cell; do \
	  if $(PYTHON) scripts/check_slice_floorplan.py --def $(lpm_slice_DIR)/floorplan_faults/$$fault.def \
	      --config $(lpm_slice_CONFIG) $(foreach lef,$(KIT_CELL_LEFS) $(KIT_MACRO_LEFS),--lef $(lef)) \
	      > $(lpm_slice_DIR)/floorplan_faults/$$fault.log; then \
	    echo "floorplan check passed $$fault, which has a fault"; exit 1; \
	  fi; \
	  echo "refused $$fault: $$(grep -A1 FAILED $(lpm_slice_DIR)/floorplan_faults/$$fault.log | tail -1)"; \
	done
