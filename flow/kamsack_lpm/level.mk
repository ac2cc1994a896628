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

# SLICE VIEWS
# The slices are hardened blocks, seen through the views that the slice's own rules write, so
# the top's stages name those files and make builds them first. The level rules read the macro
# libraries both when they are built and when their recipes run, so the slice view joins them
# for this level only and leaves them as they were for the next. The stock flow gets the
# views by their full paths.
SLICE_VIEWS ?= $(BUILD)/flow/lpm_slice/views
kamsack_lpm_SLICE_LEF := $(SLICE_VIEWS)/lpm_slice.lef
kamsack_lpm_SLICE_LIB := $(SLICE_VIEWS)/lpm_slice_ss.lib
kamsack_lpm_SLICE_FAST_LIB := $(SLICE_VIEWS)/lpm_slice_ff.lib
kamsack_lpm_SLICE_GDS := $(SLICE_VIEWS)/lpm_slice.gds
kamsack_lpm_SLICE_NETLIST := $(SLICE_VIEWS)/lpm_slice.v
kamsack_lpm_SLICE_SPEF := $(SLICE_VIEWS)/lpm_slice.spef
export SLICE_LEF := $(abspath $(kamsack_lpm_SLICE_LEF))
export SLICE_LIB := $(abspath $(kamsack_lpm_SLICE_LIB))
export SLICE_FAST_LIB := $(abspath $(kamsack_lpm_SLICE_FAST_LIB))
export SLICE_GDS := $(abspath $(kamsack_lpm_SLICE_GDS))

kamsack_lpm_KIT_MACRO_LEFS := $(KIT_MACRO_LEFS)
kamsack_lpm_KIT_MACRO_LIBS := $(KIT_MACRO_LIBS)
KIT_MACRO_LEFS += $(kamsack_lpm_SLICE_LEF)
KIT_MACRO_LIBS += $(kamsack_lpm_SLICE_LIB)
$(eval $(call level_rules,kamsack_lpm))
KIT_MACRO_LEFS := $(kamsack_lpm_KIT_MACRO_LEFS)
KIT_MACRO_LIBS := $(kamsack_lpm_KIT_MACRO_LIBS)
$(kamsack_lpm_DIR)/synth.v: KIT_MACRO_LEFS += $(kamsack_lpm_SLICE_LEF)
$(kamsack_lpm_DIR)/synth.v kamsack_lpm.equiv: KIT_MACRO_LIBS += $(kamsack_lpm_SLICE_LIB)
$(kamsack_lpm_DIR)/synth.v: $(kamsack_lpm_SLICE_LIB)
$(kamsack_lpm_DIR)/2_floorplan.odb: $(kamsack_lpm_SLICE_LEF) $(kamsack_lpm_SLICE_FAST_LIB)

# CLOCK TREE
kamsack_lpm_CTS_FILES := flow/kamsack_lpm/cts.tcl flow/kamsack_lpm/cts_repair.tcl

$(kamsack_lpm_DIR)/cts.inputs: FORCE
	$(call digest,$@,$(kamsack_lpm_CONFIG) $(kamsack_lpm_CTS_FILES) $(kamsack_lpm_SDC),)

$(kamsack_lpm_DIR)/4_cts.odb: $(kamsack_lpm_DIR)/3_place.checked $(kamsack_lpm_DIR)/cts.inputs
	rm -f $(kamsack_lpm_DIR)/4_*
	$(call layout_flow,kamsack_lpm) do-cts \
	  > $(kamsack_lpm_DIR)/logs/cts.log 2>&1 || { tail -40 $(kamsack_lpm_DIR)/logs/cts.log; exit 1; }
	$(call write_def,$@,$(kamsack_lpm_DIR)/4_cts.def)

# ROUTING
# Global routing is its own stage, which fails on any overflow left, so that a layout is
# judged before the detailed router starts.
$(kamsack_lpm_DIR)/5_1_grt.odb: $(kamsack_lpm_DIR)/4_cts.odb
	rm -f $(kamsack_lpm_DIR)/5_*
	$(call layout_flow,kamsack_lpm) do-5_1_grt \
	  > $(kamsack_lpm_DIR)/logs/grt.log 2>&1 || { tail -40 $(kamsack_lpm_DIR)/logs/grt.log; exit 1; }

$(kamsack_lpm_DIR)/5_route.odb: $(kamsack_lpm_DIR)/5_1_grt.odb
	rm -f $(kamsack_lpm_DIR)/5_2_* $(kamsack_lpm_DIR)/5_3_* $@
	$(call layout_flow,kamsack_lpm) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	  > $(kamsack_lpm_DIR)/logs/route.log 2>&1 || { tail -40 $(kamsack_lpm_DIR)/logs/route.log; exit 1; }

# FINAL LAYOUT AND GDS
# The final report writes the database, DEF, netlist and SPEF, and the GDS takes in the eight
# slices from the slice GDS.
$(kamsack_lpm_DIR)/6_final.odb: $(kamsack_lpm_DIR)/5_route.odb
	rm -f $(kamsack_lpm_DIR)/6_*
	$(call layout_flow,kamsack_lpm) do-finish \
	  > $(kamsack_lpm_DIR)/logs/finish.log 2>&1 || { tail -40 $(kamsack_lpm_DIR)/logs/finish.log; exit 1; }

$(kamsack_lpm_DIR)/6_final.gds: $(kamsack_lpm_DIR)/6_final.odb $(kamsack_lpm_SLICE_GDS)
	$(call layout_flow,kamsack_lpm) do-gds \
	  > $(kamsack_lpm_DIR)/logs/gds.log 2>&1 || { tail -40 $(kamsack_lpm_DIR)/logs/gds.log; exit 1; }

.PHONY: kamsack_lpm.cts kamsack_lpm.grt kamsack_lpm.route kamsack_lpm.final
kamsack_lpm.cts: $(kamsack_lpm_DIR)/4_cts.odb
kamsack_lpm.grt: $(kamsack_lpm_DIR)/5_1_grt.odb
kamsack_lpm.route: $(kamsack_lpm_DIR)/5_route.odb
kamsack_lpm.final: $(kamsack_lpm_DIR)/6_final.gds

# HAND-OFF VIEWS
kamsack_lpm_VIEWS := $(kamsack_lpm_DIR)/views

$(kamsack_lpm_VIEWS)/kamsack_lpm.gds: $(kamsack_lpm_DIR)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(kamsack_lpm_VIEWS)/kamsack_lpm.v $(kamsack_lpm_VIEWS)/kamsack_lpm.spef: $(kamsack_lpm_VIEWS)/kamsack_lpm.%: $(kamsack_lpm_DIR)/6_final.odb
	mkdir -p $(@D)
	cp $(kamsack_lpm_DIR)/6_final.$* $@

$(kamsack_lpm_VIEWS)/kamsack_lpm.sdc: $(kamsack_lpm_SDC)
	mkdir -p $(@D)
	cp $< $@

.PHONY: kamsack_lpm.views
kamsack_lpm.views: $(addprefix $(kamsack_lpm_VIEWS)/kamsack_lpm.,gds v spef sdc)

# CORNER LIBRARIES
# Each corner is timed in a session of its own, with the slice view written for it.
kamsack_lpm_SLOW_LIBS := $(KIT_SS_LIBS) $(KIT_MACRO_LIBS)
kamsack_lpm_FAST_LIBS := $(subst _SS_,_FF_,$(KIT_SS_LIBS)) $(KIT_MACRO_LIBS)

# PORT SKEW
# Port registers against the mean clock arrival, and the result registers against their own
# mean, on the final layout with its SPEF.
kamsack_lpm_PORT_SKEW = LIBS='$(if $(filter fast,$(1)),$(kamsack_lpm_FAST_LIBS) $(kamsack_lpm_SLICE_FAST_LIB),$(kamsack_lpm_SLOW_LIBS) $(kamsack_lpm_SLICE_LIB))' \
  SDC=$(kamsack_lpm_SDC) RC_TCL=$(KIT_RC) CORNER=$(1) CLOCK=lookup_clk \
  RESULT_PORTS='res0_* res1_*' PORTS='key0_* key1_* ahb_* scan_in* scan_out* lookup_rst_n fabric_rst_n' \
  SPREAD_LIMIT_PS=30

.PHONY: kamsack_lpm.port-skew kamsack_lpm.port-skew-faults
kamsack_lpm.port-skew: $(kamsack_lpm_DIR)/6_final.odb
	$(foreach corner,slow fast,$(call kamsack_lpm_PORT_SKEW,$(corner)) DATABASE=$< SPEF=$(kamsack_lpm_DIR)/6_final.spef \
	  REPORT=$(kamsack_lpm_DIR)/reports/port_skew_$(corner).txt \
	  $(LAYOUT_RUN) flow/kamsack_lpm/port_skew.tcl > $(kamsack_lpm_DIR)/logs/port_skew_$(corner).log 2>&1 \
	  || { tail -3 $(kamsack_lpm_DIR)/logs/port_skew_$(corner).log; exit 1; }; \
	  cat $(kamsack_lpm_DIR)/reports/port_skew_$(corner).txt;)

# The port skew check must refuse a layout with a known clocking fault.
kamsack_lpm.port-skew-faults: $(kamsack_lpm_DIR)/6_final.odb
	rm -rf $(kamsack_lpm_DIR)/port_skew_faults && mkdir -p $(kamsack_lpm_DIR)/port_skew_faults
	DATABASE=$< FAULT_DIR=$(kamsack_lpm_DIR)/port_skew_faults \
	  $(LAYOUT_RUN) tests/cases/port_skew_faults.tcl > $(kamsack_lpm_DIR)/port_skew_faults/write.log 2>&1
	@for fault in key_register_early result_register_late; do \
	  if $(call kamsack_lpm_PORT_SKEW,slow) DATABASE=$(kamsack_lpm_DIR)/port_skew_faults/$$fault.odb \
	      SPEF=$(kamsack_lpm_DIR)/6_final.spef REPORT=/dev/null \
	      $(LAYOUT_RUN) flow/kamsack_lpm/port_skew.tcl > $(kamsack_lpm_DIR)/port_skew_faults/$$fault.log 2>&1; then \
	    echo "port skew check passed $$fault, which has a fault"; exit 1; \
	  fi; \
	  echo "refused $$fault: $$(grep 'PORT SKEW FAILED' $(kamsack_lpm_DIR)/port_skew_faults/$$fault.log | cut -c1-160)"; \
	done

# FLAT TIMING
# Both levels' final netlists and SPEF, in each mode at each corner. A run that fails leaves
# the others to run, and the target fails at the end.
kamsack_lpm_FLAT_DIR := $(kamsack_lpm_DIR)/flat
kamsack_lpm_FLAT = LIBS='$(if $(filter fast,$(1)),$(kamsack_lpm_FAST_LIBS) $(kamsack_lpm_SLICE_FAST_LIB),$(kamsack_lpm_SLOW_LIBS) $(kamsack_lpm_SLICE_LIB))' \
  TOP=kamsack_lpm SLICE=lpm_slice CLOCK=lookup_clk SDC=$(kamsack_lpm_SDC) \
  TOP_NETLIST=$(kamsack_lpm_VIEWS)/kamsack_lpm.v SLICE_NETLIST=$(kamsack_lpm_SLICE_NETLIST) SLICE_SPEF=$(kamsack_lpm_SLICE_SPEF) \
  SETUP_UNCERTAINTY_PS=25 SLICE_BUDGET_PS=250 SLICE_HOLD_PS=40 CORNER=$(1) MODE=$(2)
kamsack_lpm_FLAT_INPUTS := $(addprefix $(kamsack_lpm_VIEWS)/kamsack_lpm.,v spef) $(kamsack_lpm_SLICE_NETLIST) $(kamsack_lpm_SLICE_SPEF) \
  scripts/flat_timing.tcl $(kamsack_lpm_SDC)

.PHONY: kamsack_lpm.flat-timing kamsack_lpm.flat-timing-faults
kamsack_lpm.flat-timing: $(kamsack_lpm_FLAT_INPUTS)
	mkdir -p $(kamsack_lpm_FLAT_DIR)
	@status=0; \
	$(foreach corner,slow fast,$(foreach mode,func shift, \
	  $(call kamsack_lpm_FLAT,$(corner),$(mode)) TOP_SPEF=$(kamsack_lpm_VIEWS)/kamsack_lpm.spef \
	  REPORT=$(kamsack_lpm_FLAT_DIR)/$(corner)_$(mode).txt \
	  $(LAYOUT_RUN) scripts/flat_timing.tcl > $(kamsack_lpm_FLAT_DIR)/$(corner)_$(mode).log 2>&1 || status=1; \
	  head -3 $(kamsack_lpm_FLAT_DIR)/$(corner)_$(mode).txt; grep -h 'hop ports' $(kamsack_lpm_FLAT_DIR)/$(corner)_$(mode).txt; \
	  tail -1 $(kamsack_lpm_FLAT_DIR)/$(corner)_$(mode).log;)) \
	exit $$status

# The flat timing check must refuse a hop whose top wire is made far slower while both
# slices keep their budgets: the corner hop's wire out of u_slice2 gets a hundred times its
# resistance.
kamsack_lpm.flat-timing-faults: $(kamsack_lpm_FLAT_INPUTS)
	rm -rf $(kamsack_lpm_FLAT_DIR)/faults && mkdir -p $(kamsack_lpm_FLAT_DIR)/faults
	$(PYTHON) tests/cases/slow_hop_spef.py $(kamsack_lpm_VIEWS)/kamsack_lpm.spef \
	  $(kamsack_lpm_FLAT_DIR)/faults/slow_hop.spef u_slice2 'out_key1[14]' 100
	@if $(call kamsack_lpm_FLAT,slow,func) TOP_SPEF=$(kamsack_lpm_FLAT_DIR)/faults/slow_hop.spef \
	    REPORT=$(kamsack_lpm_FLAT_DIR)/faults/slow_hop.txt \
	    $(LAYOUT_RUN) scripts/flat_timing.tcl > $(kamsack_lpm_FLAT_DIR)/faults/slow_hop.log 2>&1; then \
	  echo "flat timing passed a slow hop"; exit 1; \
	fi
	@grep -q 'meet their slice budgets and fail flat' $(kamsack_lpm_FLAT_DIR)/faults/slow_hop.log \
	  || { echo "flat timing failed the slow hop, but not as a hop that meets its budgets"; exit 1; }
	@echo "refused slow_hop: $$(grep 'FLAT TIMING FAILED' $(kamsack_lpm_FLAT_DIR)/faults/slow_hop.log | cut -c1-160)"

# BUMPS
# The IR drop check feeds the grid at the bumps, on the M9 straps under each pad. The grid
# is built with the floorplan, and the placed DEF still has the notch's blockages, which the
# final one leaves out.
.PHONY: kamsack_lpm.bumps
kamsack_lpm.bumps: $(kamsack_lpm_DIR)/3_place.checked
	$(PYTHON) scripts/bump_sources.py --def $(kamsack_lpm_DIR)/3_place.def --bumps 85 \
	  --source build/flow/kamsack_lpm/3_place.def signoff/kamsack_lpm.bumps.toml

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

# ROUTED IMAGE
.PHONY: kamsack_lpm.route-image
kamsack_lpm.route-image: $(kamsack_lpm_DIR)/6_final.odb
	QT_QPA_PLATFORM=offscreen DEF=$(kamsack_lpm_DIR)/6_final.def IMAGE=$(kamsack_lpm_DIR)/6_final.png IMAGE_RESOLUTION=0.75 \
	  LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(SLICE_LEF)' \
	  openroad -exit -no_init flow/kamsack_lpm/route_image.tcl > $(kamsack_lpm_DIR)/logs/route_image.log 2>&1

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
