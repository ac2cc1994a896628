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
lpm_slice_PLACE_FILES := flow/scan_stitch.tcl flow/dont_use.tcl flow/spare_cells.tcl flow/lpm_slice/place_repair.tcl \
  flow/hold_release.tcl flow/hold_release_place.tcl flow/hold_restore_place.tcl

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

# CLOCK TREE
lpm_slice_CTS_FILES := flow/lpm_slice/cts.tcl flow/lpm_slice/cts_repair.tcl flow/lpm_slice/port_gates.tcl \
  flow/lpm_slice/sram_clock.tcl flow/scan_order.tcl flow/hold_release.tcl

$(lpm_slice_DIR)/cts.inputs: FORCE
	$(call digest,$@,$(lpm_slice_CONFIG) $(lpm_slice_CTS_FILES) $(lpm_slice_SDC),)

$(lpm_slice_DIR)/4_cts.odb: $(lpm_slice_DIR)/3_place.checked $(lpm_slice_DIR)/cts.inputs
	rm -f $(lpm_slice_DIR)/4_*
	$(call layout_flow,lpm_slice) do-cts \
	  > $(lpm_slice_DIR)/logs/cts.log 2>&1 || { tail -40 $(lpm_slice_DIR)/logs/cts.log; exit 1; }
	$(call write_def,$@,$(lpm_slice_DIR)/4_cts.def)

# ROUTING
# Global routing is a stage of its own, so that a layout is judged before the detailed router
# starts. The router stops on overflow that it cannot remove.
$(lpm_slice_DIR)/grt.inputs: FORCE
	$(call digest,$@,flow/lpm_slice/global_route.tcl flow/hold_release.tcl flow/hold_restore_route.tcl $(HOLD_REPAIR_TCL),)

$(lpm_slice_DIR)/5_1_grt.odb: $(lpm_slice_DIR)/4_cts.odb $(lpm_slice_DIR)/grt.inputs
	rm -f $(lpm_slice_DIR)/5_*
	$(call layout_flow,lpm_slice) do-5_1_grt \
	  > $(lpm_slice_DIR)/logs/grt.log 2>&1 || { tail -40 $(lpm_slice_DIR)/logs/grt.log; exit 1; }
	$(call write_def,$@,$(lpm_slice_DIR)/5_1_grt.def)
	@echo "gcell edges over the reserve: $$(grep -c bbox $(lpm_slice_DIR)/reports/congestion_post_recover_power.rpt || true)"

lpm_slice_ECO_SLOW_LIBS = $(KIT_SS_LIBS) $(KIT_MACRO_LIBS)
lpm_slice_ECO_FAST_LIBS = $(KIT_FF_LIBS) $(KIT_MACRO_LIBS)
lpm_slice_DONT_USE := $(shell sed -n 's/^override export DONT_USE_CELLS = //p' $(lpm_slice_CONFIG))
lpm_slice_TOP_LAYER := M5
lpm_slice_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)

$(lpm_slice_DIR)/route.inputs: FORCE
	$(call digest,$@,flow/eco_hold.tcl flow/extract_spef.tcl flow/via_resistance.tcl $(HOLD_REPAIR_TCL),$(call hold_margin,lpm_slice))

$(lpm_slice_DIR)/5_route.odb: $(lpm_slice_DIR)/5_1_grt.odb $(lpm_slice_DIR)/route.inputs
	rm -f $(lpm_slice_DIR)/5_2_* $(lpm_slice_DIR)/5_3_* $(lpm_slice_DIR)/5_route.*
	$(call layout_flow,lpm_slice) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	  > $(lpm_slice_DIR)/logs/route.log 2>&1 || { tail -40 $(lpm_slice_DIR)/logs/route.log; exit 1; }
	$(call eco_hold,lpm_slice)
	$(call write_def,$(lpm_slice_DIR)/5_2_route.odb,$(lpm_slice_DIR)/5_2_route.def)
	$(call write_def,$@,$(lpm_slice_DIR)/5_route.def)

# FINAL LAYOUT AND GDS
# The final report writes the database, DEF and netlist, and the SPEF is extracted again as
# sign-off extracts it. The GDS merge is KLayout's.
$(lpm_slice_DIR)/finish.inputs: FORCE
	$(call digest,$@,flow/lpm_slice/final_report.tcl flow/extract_spef.tcl flow/via_resistance.tcl flow/final_timing.tcl,)

# The stock report times the layout on the layout tool's own extraction, so no figure is taken
# from it. The final timing report reads the SPEF extracted above, in the flow's mode and in
# func, one corner a session.
lpm_slice_FINAL_TIMING = LIBS='$(if $(filter fast,$(2)),$(lpm_slice_ECO_FAST_LIBS),$(lpm_slice_ECO_SLOW_LIBS))' \
  DATABASE=$(lpm_slice_DIR)/6_final.odb SPEF=$(lpm_slice_DIR)/6_final.spef SDC=$(lpm_slice_SDC) MODE=$(1) CORNER=$(2) \
  CHECKS='$(if $(filter fast,$(2)),hold,setup hold)' REPORT=$(lpm_slice_DIR)/reports/6_final_timing.txt \
  $(LAYOUT_RUN) flow/final_timing.tcl > $(lpm_slice_DIR)/logs/final_timing_$(1)_$(2).log 2>&1 \
  || { tail -20 $(lpm_slice_DIR)/logs/final_timing_$(1)_$(2).log; exit 1; }

$(lpm_slice_DIR)/6_final.odb: $(lpm_slice_DIR)/5_route.odb $(lpm_slice_DIR)/finish.inputs
	rm -f $(lpm_slice_DIR)/6_*
	$(call layout_flow,lpm_slice) do-finish \
	  > $(lpm_slice_DIR)/logs/finish.log 2>&1 || { tail -40 $(lpm_slice_DIR)/logs/finish.log; exit 1; }
	$(call extract_spef,lpm_slice,$(lpm_slice_DIR)/6_final.def,$(lpm_slice_DIR)/6_final.spef)
	rm -f $(lpm_slice_DIR)/reports/6_final_timing.txt
	$(foreach mode,flow func,$(foreach corner,slow fast,$(call lpm_slice_FINAL_TIMING,$(mode),$(corner));))
	cat $(lpm_slice_DIR)/reports/6_final_timing.txt

$(lpm_slice_DIR)/6_final.gds: $(lpm_slice_DIR)/6_final.odb
	$(call layout_flow,lpm_slice) do-gds \
	  > $(lpm_slice_DIR)/logs/gds.log 2>&1 || { tail -40 $(lpm_slice_DIR)/logs/gds.log; exit 1; }

.PHONY: lpm_slice.cts lpm_slice.grt lpm_slice.route lpm_slice.final lpm_slice.gds
lpm_slice.cts: $(lpm_slice_DIR)/4_cts.odb
lpm_slice.grt: $(lpm_slice_DIR)/5_1_grt.odb
lpm_slice.route: $(lpm_slice_DIR)/5_route.odb
lpm_slice.final: $(lpm_slice_DIR)/6_final.odb
lpm_slice.gds: $(lpm_slice_DIR)/6_final.gds

# PORT SKEW
# Registers at the hop ports must be clocked within 5% of the 1.3 GHz period (38.5 ps) of the mean
# register arrival at every corner, because the top's hop budgets count from the mean. Run on
# the final layout with its SPEF, and once with a limit of 1 ps, which it must refuse.
lpm_slice_PORT_SKEW_PS := 38.46
port_skew = LIBS='$(2) $(KIT_MACRO_LIBS)' DATABASE=$(lpm_slice_DIR)/6_final.odb SPEF=$(lpm_slice_DIR)/6_final.spef \
  SDC=$(lpm_slice_SDC) MODE=func RC_TCL=$(KIT_RC) CORNER=$(1) LIMIT_PS=$(3) REPORT=$(4) \
  $(LAYOUT_RUN) scripts/port_skew.tcl

.PHONY: lpm_slice.port-skew lpm_slice.port-skew-fault
lpm_slice.port-skew: $(lpm_slice_DIR)/6_final.odb
	$(call port_skew,SS,$(KIT_SS_LIBS),$(lpm_slice_PORT_SKEW_PS),$(lpm_slice_DIR)/reports/port_skew_ss.txt) > $(lpm_slice_DIR)/logs/port_skew_ss.log 2>&1 \
	  || { tail -5 $(lpm_slice_DIR)/logs/port_skew_ss.log; cat $(lpm_slice_DIR)/reports/port_skew_ss.txt; exit 1; }
	$(call port_skew,FF,$(KIT_FF_LIBS),$(lpm_slice_PORT_SKEW_PS),$(lpm_slice_DIR)/reports/port_skew_ff.txt) > $(lpm_slice_DIR)/logs/port_skew_ff.log 2>&1 \
	  || { tail -5 $(lpm_slice_DIR)/logs/port_skew_ff.log; cat $(lpm_slice_DIR)/reports/port_skew_ff.txt; exit 1; }
	cat $(lpm_slice_DIR)/reports/port_skew_ss.txt $(lpm_slice_DIR)/reports/port_skew_ff.txt

lpm_slice.port-skew-fault: $(lpm_slice_DIR)/6_final.odb
	@if $(call port_skew,FF,$(KIT_FF_LIBS),1,/dev/null) > $(lpm_slice_DIR)/logs/port_skew_fault.log 2>&1; then \
	  echo "port skew check passed a limit of 1 ps"; exit 1; \
	fi
	@echo "refused a limit of 1 ps: $$(grep 'PORT SKEW FAILED' $(lpm_slice_DIR)/logs/port_skew_fault.log)"

# HAND-OFF VIEWS
# Each timing view is written in a session of its own corner, from the constraints without
# the input driver, which would otherwise be counted into every arc of the view. Beside each
# view, its clock report gives the mean register arrival at these slews of the clock pin (ps),
# which span the slews that the top's branch gives the pin.
lpm_slice_VIEWS := $(lpm_slice_DIR)/views
lpm_slice_VIEW_LIBS_ss := $(KIT_SS_LIBS)
lpm_slice_VIEW_LIBS_tt := $(KIT_TT_LIBS)
lpm_slice_VIEW_LIBS_ff := $(KIT_FF_LIBS)
lpm_slice_CLOCK_SLEWS := 0 10 20 40 80

$(lpm_slice_VIEWS)/lpm_slice.sdc: $(lpm_slice_SDC)
	@mkdir -p $(dir $@)
	cp $< $@
	sed '/^set_driving_cell/d' $< > $(lpm_slice_VIEWS)/lpm_slice_model.sdc

$(lpm_slice_VIEWS)/lpm_slice_%.lib: $(lpm_slice_DIR)/6_final.odb $(lpm_slice_VIEWS)/lpm_slice.sdc flow/write_views.tcl
	LIBS='$(lpm_slice_VIEW_LIBS_$*) $(KIT_MACRO_LIBS)' CORNER=$* DATABASE=$(lpm_slice_DIR)/6_final.odb \
	  SDC=$(lpm_slice_VIEWS)/lpm_slice_model.sdc SPEF=$(lpm_slice_DIR)/6_final.spef LIB=$@ \
	  CLOCK_REPORT=$(lpm_slice_VIEWS)/lpm_slice_$*_clock.txt CLOCK_REPORT_SLEWS='$(lpm_slice_CLOCK_SLEWS)' \
	  $(if $(filter ss,$*),LEF=$(lpm_slice_VIEWS)/lpm_slice.lef) \
	  $(LAYOUT_RUN) flow/write_views.tcl > $(lpm_slice_DIR)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(lpm_slice_DIR)/logs/views_$*.log; exit 1; }

$(lpm_slice_VIEWS)/lpm_slice.lef $(lpm_slice_VIEWS)/lpm_slice_ss_clock.txt: $(lpm_slice_VIEWS)/lpm_slice_ss.lib
$(lpm_slice_VIEWS)/lpm_slice_tt_clock.txt: $(lpm_slice_VIEWS)/lpm_slice_tt.lib
$(lpm_slice_VIEWS)/lpm_slice_ff_clock.txt: $(lpm_slice_VIEWS)/lpm_slice_ff.lib

$(lpm_slice_VIEWS)/lpm_slice.gds: $(lpm_slice_DIR)/6_final.gds
	cp $< $@

$(lpm_slice_VIEWS)/lpm_slice.v: $(lpm_slice_DIR)/6_final.odb
	cp $(lpm_slice_DIR)/6_final.v $@

$(lpm_slice_VIEWS)/lpm_slice.spef: $(lpm_slice_DIR)/6_final.odb
	cp $(lpm_slice_DIR)/6_final.spef $@

.PHONY: lpm_slice.views
lpm_slice.views: $(addprefix $(lpm_slice_VIEWS)/lpm_slice,.lef _ss.lib _tt.lib _ff.lib .gds .v .spef .sdc \
  _ss_clock.txt _tt_clock.txt _ff_clock.txt)

# ROUTED IMAGE
.PHONY: lpm_slice.route-image
lpm_slice.route-image: $(lpm_slice_DIR)/6_final.odb
	QT_QPA_PLATFORM=offscreen DEF=$(lpm_slice_DIR)/6_final.def IMAGE=$(lpm_slice_DIR)/6_final.png IMAGE_RESOLUTION=0.4 \
	  LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)' \
	  openroad -exit -no_init flow/save_routed_image.tcl > $(lpm_slice_DIR)/logs/route_image.log 2>&1
