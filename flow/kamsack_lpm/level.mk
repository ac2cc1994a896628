# KAMSACK_LPM
kamsack_lpm_TOP := kamsack_lpm
kamsack_lpm_LEVEL_MK := flow/kamsack_lpm/level.mk
kamsack_lpm_RTL := rtl/kamsack_lpm.v rtl/lpm_ingress.v rtl/lpm_egress.v rtl/lpm_write_fifo.v \
  rtl/lpm_reset_sync.v rtl/lpm_sync.v rtl/lpm_reset_bridge.v rtl/lpm_count_bridge.v \
  rtl/lpm_ahb_slave.v rtl/lpm_secded_encode.v rtl/lpm_clock_gate.v
kamsack_lpm_CLOCKS := lookup_clk fabric_clk
kamsack_lpm_SCAN_ENABLES := scan_en

kamsack_lpm_SDC := constraints/kamsack_lpm.sdc
kamsack_lpm_CHECK_MODES := func shift flow

kamsack_lpm_CONFIG := flow/kamsack_lpm/config.mk
kamsack_lpm_FLOORPLAN_FILES := flow/kamsack_lpm/floorplan.tcl flow/kamsack_lpm/pdn.tcl flow/scan_swap.tcl
kamsack_lpm_PLACE_FILES := flow/kamsack_lpm/global_place.tcl flow/kamsack_lpm/scan_stitch.tcl

# SLICE ABSTRACT
# The slices are hardened blocks, seen through the abstract of the slice layout. The level
# rules read the macro libraries both when they are built and when their recipes run, so the
# slice view joins them for this level only and leaves them as they were for the next.
SLICE_LEF ?= $(abspath $(BUILD))/flow/lpm_slice/lpm_slice.lef
SLICE_LIB ?= $(abspath $(BUILD))/flow/lpm_slice/lpm_slice_ss.lib
kamsack_lpm_KIT_MACRO_LEFS := $(KIT_MACRO_LEFS)
kamsack_lpm_KIT_MACRO_LIBS := $(KIT_MACRO_LIBS)
KIT_MACRO_LEFS += $(SLICE_LEF)
KIT_MACRO_LIBS += $(SLICE_LIB)
$(eval $(call level_rules,kamsack_lpm))
KIT_MACRO_LEFS := $(kamsack_lpm_KIT_MACRO_LEFS)
KIT_MACRO_LIBS := $(kamsack_lpm_KIT_MACRO_LIBS)
$(kamsack_lpm_DIR)/synth.v: KIT_MACRO_LEFS += $(SLICE_LEF)
$(kamsack_lpm_DIR)/synth.v kamsack_lpm.equiv: KIT_MACRO_LIBS += $(SLICE_LIB)
export SLICE_LEF SLICE_LIB
$(kamsack_lpm_DIR)/synth.v: $(SLICE_LIB)
$(kamsack_lpm_DIR)/2_floorplan.odb: $(SLICE_LEF)

# CLOCK TRIAL
# A tree built on a copy of the placed top estimates the clock latency of its registers and
# the result port's time counted from the clock pin.
.PHONY: kamsack_lpm.clock-trial
kamsack_lpm.clock-trial: $(kamsack_lpm_DIR)/3_place.checked
	DATABASE=$(kamsack_lpm_DIR)/3_place.odb SDC=$(kamsack_lpm_SDC) RC_TCL=$(KIT_DIR)/setRC.tcl \
	  LIBS='$(KIT_SS_LIBS) $(KIT_MACRO_LIBS) $(SLICE_LIB)' REPORT=$(kamsack_lpm_DIR)/reports/clock_trial.txt \
	  $(LAYOUT_RUN) flow/kamsack_lpm/clock_trial.tcl > $(kamsack_lpm_DIR)/logs/clock_trial.log 2>&1 \
	  || { tail -20 $(kamsack_lpm_DIR)/logs/clock_trial.log; exit 1; }
	cat $(kamsack_lpm_DIR)/reports/clock_trial.txt

# FLOORPLAN CHECK
.PHONY: kamsack_lpm.floorplan-check
kamsack_lpm.floorplan-check: $(kamsack_lpm_DIR)/3_place.checked
	DATABASE=$(kamsack_lpm_DIR)/3_place.odb CHAINS=$(kamsack_lpm_DIR)/reports/scan_chains.txt \
	  $(LAYOUT_RUN) flow/kamsack_lpm/check_floorplan.tcl

# The floorplan check must refuse a layout with a known fault.
.PHONY: kamsack_lpm.floorplan-faults
kamsack_lpm.floorplan-faults: $(kamsack_lpm_DIR)/3_place.checked
	rm -rf $(kamsack_lpm_DIR)/floorplan_faults && mkdir -p $(kamsack_lpm_DIR)/floorplan_faults
	DATABASE=$(kamsack_lpm_DIR)/3_place.odb FAULT_DIR=$(kamsack_lpm_DIR)/floorplan_faults \
	  $(LAYOUT_RUN) tests/cases/top_floorplan_faults.tcl > $(kamsack_lpm_DIR)/floorplan_faults/write.log 2>&1
	for fault in slice_turned cell_in_notch result_far open_scan; do \
	  if DATABASE=$(kamsack_lpm_DIR)/floorplan_faults/$$fault.odb CHAINS=$(kamsack_lpm_DIR)/reports/scan_chains.txt \
	      $(LAYOUT_RUN) flow/kamsack_lpm/check_floorplan.tcl > $(kamsack_lpm_DIR)/floorplan_faults/$$fault.log 2>&1; then \
	    echo "floorplan check passed $$fault, which has a fault"; exit 1; \
	  fi; \
	  echo "refused $$fault: $$(grep -A1 FAILED $(kamsack_lpm_DIR)/floorplan_faults/$$fault.log | tail -1 | cut -c1-120)"; \
	done
