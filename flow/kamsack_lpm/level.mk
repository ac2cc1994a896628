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
kamsack_lpm_PLACE_FILES := flow/kamsack_lpm/global_place.tcl flow/kamsack_lpm/scan_stitch.tcl flow/spare_cells.tcl \
  flow/dont_use.tcl flow/kamsack_lpm/place_repair.tcl flow/hold_release.tcl flow/hold_release_place.tcl \
  flow/hold_restore_place.tcl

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
export SLICE_CLOCK := $(abspath $(SLICE_VIEWS)/lpm_slice_ss_clock.txt)

kamsack_lpm_KIT_MACRO_LEFS := $(KIT_MACRO_LEFS)
kamsack_lpm_KIT_MACRO_LIBS := $(KIT_MACRO_LIBS)
KIT_MACRO_LEFS += $(kamsack_lpm_SLICE_LEF)
KIT_MACRO_LIBS += $(kamsack_lpm_SLICE_LIB)
$(eval $(call level_rules,kamsack_lpm))
KIT_MACRO_LEFS := $(kamsack_lpm_KIT_MACRO_LEFS)
KIT_MACRO_LIBS := $(kamsack_lpm_KIT_MACRO_LIBS)
$(kamsack_lpm_DIR)/synth.v: private KIT_MACRO_LEFS += $(kamsack_lpm_SLICE_LEF)
$(kamsack_lpm_DIR)/synth.v kamsack_lpm.equiv: private KIT_MACRO_LIBS += $(kamsack_lpm_SLICE_LIB)
$(kamsack_lpm_DIR)/synth.v: $(kamsack_lpm_SLICE_LIB)
$(kamsack_lpm_DIR)/2_floorplan.odb: $(kamsack_lpm_SLICE_LEF) $(kamsack_lpm_SLICE_FAST_LIB)

# CLOCK TREE
kamsack_lpm_CTS_FILES := flow/kamsack_lpm/cts.tcl flow/kamsack_lpm/cts_repair.tcl flow/kamsack_lpm/clock_branches.tcl \
  flow/scan_order.tcl flow/hold_release.tcl $(SLICE_VIEWS)/lpm_slice_ss_clock.txt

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
$(kamsack_lpm_DIR)/grt.inputs: FORCE
	$(call digest,$@,flow/kamsack_lpm/global_route.tcl flow/hold_release.tcl flow/hold_restore_route.tcl $(HOLD_REPAIR_TCL),)

$(kamsack_lpm_DIR)/5_1_grt.odb: $(kamsack_lpm_DIR)/4_cts.odb $(kamsack_lpm_DIR)/grt.inputs
	rm -f $(kamsack_lpm_DIR)/5_*
	$(call layout_flow,kamsack_lpm) do-5_1_grt \
	  > $(kamsack_lpm_DIR)/logs/grt.log 2>&1 || { tail -40 $(kamsack_lpm_DIR)/logs/grt.log; exit 1; }

kamsack_lpm_ECO_SLOW_LIBS = $(KIT_SS_LIBS) $(kamsack_lpm_SLICE_LIB)
kamsack_lpm_ECO_FAST_LIBS = $(KIT_FF_LIBS) $(kamsack_lpm_SLICE_FAST_LIB)
kamsack_lpm_DONT_USE := $(shell sed -n 's/^override export DONT_USE_CELLS = //p' $(kamsack_lpm_CONFIG))
kamsack_lpm_TOP_LAYER := M7
kamsack_lpm_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(kamsack_lpm_KIT_MACRO_LEFS) $(kamsack_lpm_SLICE_LEF)

# HOP HOLD AFTER ROUTING
# After the hold rounds the routed top is timed flat at FF in both modes, as the flat
# timing reads it, and a slice output short of the slice's output hold budget gets a heavier
# buffer as its top load (flow/kamsack_lpm/eco_hop_hold.tcl), at most three rounds. The margin
# is what the sizing aims for over the budget in the slice's fast view.
kamsack_lpm_HOP_HOLD_DIR := $(kamsack_lpm_DIR)/hop_hold
kamsack_lpm_HOP_HOLD_MARGIN := 1
kamsack_lpm_HOP_HOLD_FILES := flow/kamsack_lpm/eco_hop_hold.tcl scripts/hop_hold_parts.tcl scripts/slice_budgets.tcl \
  flow/write_netlist.tcl
kamsack_lpm_HOP_HOLD_VIEWS := $(addprefix $(SLICE_VIEWS)/lpm_slice.,sdc v spef)
kamsack_lpm_HOP_HOLD_FAST_LIBS = $(subst _SS_,_FF_,$(KIT_SS_LIBS)) $(kamsack_lpm_KIT_MACRO_LIBS) $(kamsack_lpm_SLICE_FAST_LIB)
kamsack_lpm_HOP_HOLD_PARTS = LOOKUP_GRADE=1300 LIBS='$(kamsack_lpm_HOP_HOLD_FAST_LIBS)' TOP=kamsack_lpm SLICE=lpm_slice \
  CLOCK=lookup_clk SDC=$(kamsack_lpm_SDC) BUDGETS=$(kamsack_lpm_HOP_HOLD_DIR)/budgets.txt CORNER=fast MODE=$(1) \
  TOP_NETLIST=$(kamsack_lpm_HOP_HOLD_DIR)/route.v TOP_SPEF=$(kamsack_lpm_HOP_HOLD_DIR)/route.spef \
  SLICE_NETLIST=$(SLICE_VIEWS)/lpm_slice.v SLICE_SPEF=$(SLICE_VIEWS)/lpm_slice.spef \
  PARTS=$(kamsack_lpm_HOP_HOLD_DIR)/parts_$(2)_$(1).txt REPORT=$(kamsack_lpm_HOP_HOLD_DIR)/hop_hold_$(2)_$(1).txt \
  $(LAYOUT_RUN) scripts/hop_hold_parts.tcl > $(kamsack_lpm_HOP_HOLD_DIR)/hop_hold_$(2)_$(1).log 2>&1 \
  || { tail -5 $(kamsack_lpm_HOP_HOLD_DIR)/hop_hold_$(2)_$(1).log; exit 1; }

define hop_hold_eco
	rm -rf $(kamsack_lpm_HOP_HOLD_DIR) && mkdir -p $(kamsack_lpm_HOP_HOLD_DIR)
	$(foreach mode,func shift,LOOKUP_GRADE=1300 LIBS='$(KIT_SS_LIBS) $(kamsack_lpm_KIT_MACRO_LIBS)' SLICE=lpm_slice \
	  NETLIST=$(SLICE_VIEWS)/lpm_slice.v SDC=$(SLICE_VIEWS)/lpm_slice.sdc MODE=$(mode) \
	  BUDGETS=$(kamsack_lpm_HOP_HOLD_DIR)/budgets.$(mode) $(LAYOUT_RUN) scripts/slice_budgets.tcl \
	  > $(kamsack_lpm_HOP_HOLD_DIR)/budgets_$(mode).log 2>&1 || { tail -3 $(kamsack_lpm_HOP_HOLD_DIR)/budgets_$(mode).log; exit 1; };)
	cat $(kamsack_lpm_HOP_HOLD_DIR)/budgets.func $(kamsack_lpm_HOP_HOLD_DIR)/budgets.shift > $(kamsack_lpm_HOP_HOLD_DIR)/budgets.txt
	for round in 1 2 3; do \
	  DATABASE=$(kamsack_lpm_DIR)/5_route.odb DEF=$(kamsack_lpm_HOP_HOLD_DIR)/route.def \
	    $(LAYOUT_RUN) flow/write_def.tcl > $(kamsack_lpm_HOP_HOLD_DIR)/write_def.log 2>&1 \
	    || { tail -20 $(kamsack_lpm_HOP_HOLD_DIR)/write_def.log; exit 1; }; \
	  DATABASE=$(kamsack_lpm_DIR)/5_route.odb NETLIST=$(kamsack_lpm_HOP_HOLD_DIR)/route.v \
	    $(LAYOUT_RUN) flow/write_netlist.tcl > $(kamsack_lpm_HOP_HOLD_DIR)/write_netlist.log 2>&1 \
	    || { tail -20 $(kamsack_lpm_HOP_HOLD_DIR)/write_netlist.log; exit 1; }; \
	  $(call extract_spef,kamsack_lpm,$(kamsack_lpm_HOP_HOLD_DIR)/route.def,$(kamsack_lpm_HOP_HOLD_DIR)/route.spef); \
	  $(call kamsack_lpm_HOP_HOLD_PARTS,func,$${round}); \
	  $(call kamsack_lpm_HOP_HOLD_PARTS,shift,$${round}); \
	  FAST_LIBS='$(kamsack_lpm_ECO_FAST_LIBS)' ROUND=$$round DATABASE=$(kamsack_lpm_DIR)/5_route.odb \
	    SPEF=$(kamsack_lpm_HOP_HOLD_DIR)/route.spef SDC=$(kamsack_lpm_SDC) RC_TCL=$(KIT_RC) \
	    PARTS='$(kamsack_lpm_HOP_HOLD_DIR)/parts_'$$round'_func.txt $(kamsack_lpm_HOP_HOLD_DIR)/parts_'$$round'_shift.txt' \
	    OUTPUT=$(kamsack_lpm_HOP_HOLD_DIR)/5_route_eco.odb DONT_USE_CELLS='$(kamsack_lpm_DONT_USE)' \
	    MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=$(kamsack_lpm_TOP_LAYER) FILL_CELLS='$(KIT_FILL_CELLS)' \
	    ECO_HOP_HOLD_MARGIN=$(kamsack_lpm_HOP_HOLD_MARGIN) REPORT=$(kamsack_lpm_DIR)/reports/eco_hop_hold.txt \
	    DRC_REPORT=$(kamsack_lpm_DIR)/reports/eco_hop_hold_drc.rpt \
	    $(LAYOUT_RUN) flow/kamsack_lpm/eco_hop_hold.tcl > $(kamsack_lpm_DIR)/logs/eco_hop_hold_$$round.log 2>&1 \
	    || { tail -20 $(kamsack_lpm_DIR)/logs/eco_hop_hold_$$round.log; exit 1; }; \
	  if [ ! -f $(kamsack_lpm_HOP_HOLD_DIR)/5_route_eco.odb ]; then break; fi; \
	  mv $(kamsack_lpm_HOP_HOLD_DIR)/5_route_eco.odb $(kamsack_lpm_DIR)/5_route.odb; \
	done
	cat $(kamsack_lpm_DIR)/reports/eco_hop_hold.txt
endef

$(kamsack_lpm_DIR)/route.inputs: FORCE
	$(call digest,$@,flow/eco_hold.tcl flow/extract_spef.tcl flow/via_resistance.tcl $(HOLD_REPAIR_TCL) \
	  $(kamsack_lpm_HOP_HOLD_FILES),$(call hold_margin,kamsack_lpm) $(kamsack_lpm_HOP_HOLD_MARGIN))

$(kamsack_lpm_DIR)/5_route.odb: $(kamsack_lpm_DIR)/5_1_grt.odb $(kamsack_lpm_DIR)/route.inputs $(kamsack_lpm_HOP_HOLD_VIEWS)
	rm -f $(kamsack_lpm_DIR)/5_2_* $(kamsack_lpm_DIR)/5_3_* $@ $(kamsack_lpm_DIR)/reports/eco_hop_hold.txt
	$(call layout_flow,kamsack_lpm) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	  > $(kamsack_lpm_DIR)/logs/route.log 2>&1 || { tail -40 $(kamsack_lpm_DIR)/logs/route.log; exit 1; }
	$(call eco_hold,kamsack_lpm)
	$(call hop_hold_eco)

# FINAL LAYOUT AND GDS
# The final report writes the database, DEF and netlist, and the SPEF is extracted again as
# sign-off extracts it. The GDS takes in the eight slices from the slice GDS.
$(kamsack_lpm_DIR)/finish.inputs: FORCE
	$(call digest,$@,flow/kamsack_lpm/final_report.tcl flow/extract_spef.tcl flow/via_resistance.tcl flow/final_timing.tcl,)

# The stock report times the layout on the layout tool's own extraction, so no figure is taken
# from it. The final timing report reads the SPEF extracted above, in the flow's mode and in
# func, one corner a session.
kamsack_lpm_FINAL_TIMING = LIBS='$(if $(filter fast,$(2)),$(kamsack_lpm_ECO_FAST_LIBS),$(kamsack_lpm_ECO_SLOW_LIBS))' \
  DATABASE=$(kamsack_lpm_DIR)/6_final.odb SPEF=$(kamsack_lpm_DIR)/6_final.spef SDC=$(kamsack_lpm_SDC) MODE=$(1) CORNER=$(2) \
  CHECKS='$(if $(filter fast,$(2)),hold,setup hold)' REPORT=$(kamsack_lpm_DIR)/reports/6_final_timing.txt \
  $(LAYOUT_RUN) flow/final_timing.tcl > $(kamsack_lpm_DIR)/logs/final_timing_$(1)_$(2).log 2>&1 \
  || { tail -20 $(kamsack_lpm_DIR)/logs/final_timing_$(1)_$(2).log; exit 1; }

$(kamsack_lpm_DIR)/6_final.odb: $(kamsack_lpm_DIR)/5_route.odb $(kamsack_lpm_DIR)/finish.inputs
	rm -f $(kamsack_lpm_DIR)/6_*
	$(call layout_flow,kamsack_lpm) do-finish \
	  > $(kamsack_lpm_DIR)/logs/finish.log 2>&1 || { tail -40 $(kamsack_lpm_DIR)/logs/finish.log; exit 1; }
	$(call extract_spef,kamsack_lpm,$(kamsack_lpm_DIR)/6_final.def,$(kamsack_lpm_DIR)/6_final.spef)
	rm -f $(kamsack_lpm_DIR)/reports/6_final_timing.txt
	$(foreach mode,flow func,$(foreach corner,slow fast,$(call kamsack_lpm_FINAL_TIMING,$(mode),$(corner));))
	cat $(kamsack_lpm_DIR)/reports/6_final_timing.txt

$(kamsack_lpm_DIR)/6_final.gds: $(kamsack_lpm_DIR)/6_final.odb $(kamsack_lpm_SLICE_GDS)
	$(call layout_flow,kamsack_lpm) do-gds \
	  > $(kamsack_lpm_DIR)/logs/gds.log 2>&1 || { tail -40 $(kamsack_lpm_DIR)/logs/gds.log; exit 1; }

.PHONY: kamsack_lpm.cts kamsack_lpm.grt kamsack_lpm.route kamsack_lpm.final
kamsack_lpm.cts: $(kamsack_lpm_DIR)/4_cts.odb
kamsack_lpm.grt: $(kamsack_lpm_DIR)/5_1_grt.odb
kamsack_lpm.route: $(kamsack_lpm_DIR)/5_route.odb
kamsack_lpm.final: $(kamsack_lpm_DIR)/6_final.gds

# RELEASED LAYOUT
# The views, the checks of the final layout and the hand-off read the layout built above. A
# metal-only change would be made in a folder of its own (flow/eco.mk) and named here.
kamsack_lpm_RELEASE_DIR := $(kamsack_lpm_DIR)

# HAND-OFF VIEWS
kamsack_lpm_VIEWS := $(kamsack_lpm_RELEASE_DIR)/views

$(kamsack_lpm_VIEWS)/kamsack_lpm.gds: $(kamsack_lpm_RELEASE_DIR)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(kamsack_lpm_VIEWS)/kamsack_lpm.v $(kamsack_lpm_VIEWS)/kamsack_lpm.spef: $(kamsack_lpm_VIEWS)/kamsack_lpm.%: $(kamsack_lpm_RELEASE_DIR)/6_final.odb
	mkdir -p $(@D)
	cp $(kamsack_lpm_RELEASE_DIR)/6_final.$* $@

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
kamsack_lpm.port-skew: $(kamsack_lpm_RELEASE_DIR)/6_final.odb
	mkdir -p $(kamsack_lpm_RELEASE_DIR)/reports $(kamsack_lpm_RELEASE_DIR)/logs
	$(foreach corner,slow fast,$(call kamsack_lpm_PORT_SKEW,$(corner)) DATABASE=$< SPEF=$(kamsack_lpm_RELEASE_DIR)/6_final.spef \
	  REPORT=$(kamsack_lpm_RELEASE_DIR)/reports/port_skew_$(corner).txt \
	  $(LAYOUT_RUN) flow/kamsack_lpm/port_skew.tcl > $(kamsack_lpm_RELEASE_DIR)/logs/port_skew_$(corner).log 2>&1 \
	  || { tail -3 $(kamsack_lpm_RELEASE_DIR)/logs/port_skew_$(corner).log; exit 1; }; \
	  cat $(kamsack_lpm_RELEASE_DIR)/reports/port_skew_$(corner).txt;)

# The port skew check must refuse a layout with a known clocking fault.
kamsack_lpm.port-skew-faults: $(kamsack_lpm_RELEASE_DIR)/6_final.odb
	rm -rf $(kamsack_lpm_RELEASE_DIR)/port_skew_faults && mkdir -p $(kamsack_lpm_RELEASE_DIR)/port_skew_faults
	DATABASE=$< FAULT_DIR=$(kamsack_lpm_RELEASE_DIR)/port_skew_faults \
	  $(LAYOUT_RUN) tests/cases/port_skew_faults.tcl > $(kamsack_lpm_RELEASE_DIR)/port_skew_faults/write.log 2>&1
	@for fault in key_register_early result_register_late; do \
	  if $(call kamsack_lpm_PORT_SKEW,slow) DATABASE=$(kamsack_lpm_RELEASE_DIR)/port_skew_faults/$$fault.odb \
	      SPEF=$(kamsack_lpm_RELEASE_DIR)/6_final.spef REPORT=/dev/null \
	      $(LAYOUT_RUN) flow/kamsack_lpm/port_skew.tcl > $(kamsack_lpm_RELEASE_DIR)/port_skew_faults/$$fault.log 2>&1; then \
	    echo "port skew check passed $$fault, which has a fault"; exit 1; \
	  fi; \
	  echo "refused $$fault: $$(grep 'PORT SKEW FAILED' $(kamsack_lpm_RELEASE_DIR)/port_skew_faults/$$fault.log | cut -c1-160)"; \
	done

# BUMPS
# The IR drop check feeds the grid at the bumps, on the M9 straps under each pad. The grid
# is built with the floorplan, and the placed DEF still has the notch's blockages, which the
# final one leaves out.
.PHONY: kamsack_lpm.bumps
kamsack_lpm.bumps: $(kamsack_lpm_DIR)/3_place.checked
	$(PYTHON) scripts/bump_sources.py --def $(kamsack_lpm_DIR)/3_place.def --bumps 85 \
	  --source build/flow/kamsack_lpm/3_place.def signoff/kamsack_lpm.bumps.toml

# ROUTED IMAGE
.PHONY: kamsack_lpm.route-image
kamsack_lpm.route-image: $(kamsack_lpm_RELEASE_DIR)/6_final.odb
	QT_QPA_PLATFORM=offscreen DEF=$(kamsack_lpm_RELEASE_DIR)/6_final.def IMAGE=$(kamsack_lpm_RELEASE_DIR)/6_final.png IMAGE_RESOLUTION=0.75 \
	  LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(SLICE_LEF)' \
	  openroad -exit -no_init flow/kamsack_lpm/route_image.tcl > $(kamsack_lpm_RELEASE_DIR)/logs/route_image.log 2>&1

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

include flow/kamsack_lpm/flat_timing.mk
include flow/kamsack_lpm/drop.mk
