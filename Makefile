SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
THREADS ?= 8
BUILD := build

comma := ,
space := $(subst ,, )

include tools/tools.mk
include flow/kit.mk

.PHONY: FORCE
FORCE:

# CONTENT DIGESTS
# $(call digest,FILE,INPUTS,TEXT) rewrites FILE only when the content of the inputs or the
# text changes, so a stage that depends on it reruns on content and not on dates.
define digest
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# LAYOUT FLOW
# The stock flow runs each stage unconditionally (its do- targets); this file decides when.
# $(call layout_flow,LEVEL)
layout_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $($(1)_CONFIG)) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS) HOLD_REPAIR_TCL=$(abspath $(HOLD_REPAIR_TCL)) \
  WORK_HOME=$(abspath $($(1)_DIR)) RESULTS_DIR=$(abspath $($(1)_DIR)) \
  LOG_DIR=$(abspath $($(1)_DIR))/logs REPORTS_DIR=$(abspath $($(1)_DIR))/reports \
  OBJECTS_DIR=$(abspath $($(1)_DIR))/objects

# $(call write_def,DATABASE,DEF)
define write_def
	DATABASE=$(1) DEF=$(2).new $(LAYOUT_RUN) flow/write_def.tcl > $(2).log 2>&1
	mv $(2).new $(2)
endef

# EXTRACTION
# $(call extract_spef,LEVEL,DEF,SPEF) extracts a routed layout with OpenROAD, as sign-off does. The
# layout tool's own extraction read a scan link of the top 16 ps apart from sign-off's at FF.
extract_spef = LEFS='$($(1)_LEFS)' DEF=$(2) SPEF=$(3).new RC_TCL=$(KIT_RC) RCX_RULES=$(KIT_DIR)/rcx_patterns.rules \
  openroad -exit -no_init flow/extract_spef.tcl > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }; mv $(3).new $(3)

# HOLD REPAIR AFTER ROUTING
# $(call eco_hold,LEVEL) times the routed database at both corners and, where hold misses the
# level's margin, runs a repair round with incremental routing in place, at most three. The repair
# on global routes (flow/hold_restore_route.tcl) leaves it little to do.
KIT_FILL_CELLS := $(foreach vt,R L SL,$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))
hold_margin = $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' $($(1)_CONFIG))

define eco_hold
	rm -f $($(1)_DIR)/5_route_eco.odb $($(1)_DIR)/reports/eco_hold.txt
	for round in 1 2 3; do \
	  DATABASE=$($(1)_DIR)/5_route.odb DEF=$($(1)_DIR)/5_route_hold.def \
	    $(LAYOUT_RUN) flow/write_def.tcl > $($(1)_DIR)/logs/eco_hold_def.log 2>&1 \
	    || { tail -20 $($(1)_DIR)/logs/eco_hold_def.log; exit 1; }; \
	  $(call extract_spef,$(1),$($(1)_DIR)/5_route_hold.def,$($(1)_DIR)/5_route_hold.spef); \
	  SLOW_LIBS='$($(1)_ECO_SLOW_LIBS)' FAST_LIBS='$($(1)_ECO_FAST_LIBS)' ROUND=$$round \
	    DATABASE=$($(1)_DIR)/5_route.odb SPEF=$($(1)_DIR)/5_route_hold.spef OUTPUT=$($(1)_DIR)/5_route_eco.odb \
	    SDC=$($(1)_SDC) RC_TCL=$(KIT_RC) DONT_USE_CELLS='$($(1)_DONT_USE)' \
	    MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=$($(1)_TOP_LAYER) FILL_CELLS='$(KIT_FILL_CELLS)' \
	    ECO_HOLD_MARGIN=$(call hold_margin,$(1)) HOLD_REPAIR_TCL=$(HOLD_REPAIR_TCL) REPORT=$($(1)_DIR)/reports/eco_hold.txt \
	    DRC_REPORT=$($(1)_DIR)/reports/eco_hold_drc.rpt \
	    $(LAYOUT_RUN) flow/eco_hold.tcl > $($(1)_DIR)/logs/eco_hold_$$round.log 2>&1 \
	    || { tail -20 $($(1)_DIR)/logs/eco_hold_$$round.log; exit 1; }; \
	  if [ ! -f $($(1)_DIR)/5_route_eco.odb ]; then break; fi; \
	  mv $($(1)_DIR)/5_route_eco.odb $($(1)_DIR)/5_route.odb; \
	done
	cat $($(1)_DIR)/reports/eco_hold.txt
endef

# STAGES OF ONE LEVEL
# $(call level_rules,LEVEL)
define level_rules
$(1)_DIR := $(BUILD)/flow/$(1)

$$($(1)_DIR)/synth.inputs: FORCE
	$$(call digest,$$@,$$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl tools/tools.mk flow/kit.mk $$($(1)_LEVEL_MK),$$($(1)_TOP))

$$($(1)_DIR)/synth.v: $$($(1)_DIR)/synth.inputs
	$$(call synthesize,$(1))
	$(PYTHON) scripts/cell_count.py $$($(1)_DIR)/synth.v > $$($(1)_DIR)/reports/synth_count.txt

$$($(1)_DIR)/floorplan.inputs: FORCE
	$$(call digest,$$@,$$($(1)_CONFIG) $$($(1)_FLOORPLAN_FILES) $$($(1)_SDC) flow/kit.mk,)

$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/synth.v $$($(1)_DIR)/floorplan.inputs
	rm -f $$($(1)_DIR)/1_* $$($(1)_DIR)/2_*
	mkdir -p $$($(1)_DIR)/logs
	$$(call layout_flow,$(1)) do-yosys-canonicalize do-yosys do-1_synth do-floorplan \
	  > $$($(1)_DIR)/logs/floorplan.log 2>&1 || { tail -40 $$($(1)_DIR)/logs/floorplan.log; exit 1; }
	$$(call write_def,$$@,$$($(1)_DIR)/2_floorplan.def)

$$($(1)_DIR)/place.inputs: FORCE
	$$(call digest,$$@,$$($(1)_CONFIG) $$($(1)_PLACE_FILES),)

$$($(1)_DIR)/3_place.odb: $$($(1)_DIR)/2_floorplan.odb $$($(1)_DIR)/place.inputs
	rm -f $$($(1)_DIR)/3_*
	$$(call layout_flow,$(1)) do-place do-3_6_place_repair_timing \
	  > $$($(1)_DIR)/logs/place.log 2>&1 || { tail -40 $$($(1)_DIR)/logs/place.log; exit 1; }
	cp $$($(1)_DIR)/3_6_place_repair_timing.odb $$@
	$$(call write_def,$$@,$$($(1)_DIR)/3_place.def)

$$($(1)_DIR)/check.inputs: FORCE
	$$(call digest,$$@,flow/check_layout.tcl $$($(1)_SDC),$$($(1)_CHECK_MODES))

# Unconstrained endpoints, constraints that match nothing, illegal macros and open supplies fail the stage.
$$($(1)_DIR)/3_place.checked: $$($(1)_DIR)/3_place.odb $$($(1)_DIR)/check.inputs
	@for mode in $$($(1)_CHECK_MODES); do \
	  DATABASE=$$< SDC=$$($(1)_SDC) MODE=$$$$mode LIBS='$(KIT_SS_LIBS) $(KIT_MACRO_LIBS)' RC_TCL=$(KIT_RC) \
	  REPORT=$$($(1)_DIR)/reports/3_place_$$$$mode.txt PATHS=$$($(1)_DIR)/reports/3_place_$$$$mode.paths \
	  $(LAYOUT_RUN) flow/check_layout.tcl > $$($(1)_DIR)/logs/3_place_check_$$$$mode.log 2>&1 \
	  || { tail -30 $$($(1)_DIR)/logs/3_place_check_$$$$mode.log; exit 1; }; \
	  cat $$($(1)_DIR)/reports/3_place_$$$$mode.txt; \
	done
	@DATABASE=$$($(1)_DIR)/3_5_place_dp.odb SDC=$$($(1)_SDC) MODE=func LIBS='$(KIT_SS_LIBS) $(KIT_MACRO_LIBS)' RC_TCL=$(KIT_RC) \
	  REPORT=$$($(1)_DIR)/reports/3_5_place_dp_func.txt PATHS=$$($(1)_DIR)/reports/3_5_place_dp_func.paths \
	  $(LAYOUT_RUN) flow/check_layout.tcl > $$($(1)_DIR)/logs/3_5_place_dp_check.log 2>&1
	touch $$@

# The layout check must refuse a layout or constraints with a known fault.
$(1).check-faults: $$($(1)_DIR)/3_place.checked
	rm -rf $$($(1)_DIR)/faults && mkdir -p $$($(1)_DIR)/faults
	DATABASE=$$($(1)_DIR)/3_place.odb FAULT_DIR=$$($(1)_DIR)/faults \
	  $(LAYOUT_RUN) tests/cases/layout_faults.tcl > $$($(1)_DIR)/faults/write.log 2>&1
	sed -e '/set_output_delay.*\\$$$$/,/[^\\]$$$$/d' -e '/set_output_delay/d' $$($(1)_SDC) > $$($(1)_DIR)/faults/no_output_delay.sdc
	{ cat $$($(1)_SDC); echo 'set_input_delay 0 -clock [lindex [all_clocks] 0] [get_ports absent_port]'; } \
	  > $$($(1)_DIR)/faults/unmatched.sdc
	@for fault in macro_overlap.odb:$$($(1)_SDC) open_supply.odb:$$($(1)_SDC) open_spare_clock.odb:$$($(1)_SDC) \
	    3_place.odb:faults/no_output_delay.sdc 3_place.odb:faults/unmatched.sdc; do \
	  database=$$$${fault%%:*}; sdc=$$$${fault#*:}; \
	  [ -f $$($(1)_DIR)/faults/$$$$database ] && database=faults/$$$$database; \
	  [ -f $$$$sdc ] || sdc=$$($(1)_DIR)/$$$$sdc; \
	  if DATABASE=$$($(1)_DIR)/$$$$database SDC=$$$$sdc MODE=func LIBS='$(KIT_SS_LIBS) $(KIT_MACRO_LIBS)' \
	      RC_TCL=$(KIT_RC) REPORT=/dev/null PATHS=/dev/null $(LAYOUT_RUN) flow/check_layout.tcl > $$($(1)_DIR)/faults/check.log 2>&1; then \
	    echo "layout check passed $$$$database with $$$$sdc, which has a fault"; exit 1; \
	  fi; \
	  echo "refused $$$$database with $$$$sdc: $$$$(grep -A1 FAILED $$($(1)_DIR)/faults/check.log | tail -1 | cut -c1-120)"; \
	done

.PHONY: $(1).synth $(1).floorplan $(1).check-faults $(1).place $(1).equiv $(1).slvt $(1).image $(1).channels
$(1).synth: $$($(1)_DIR)/synth.v
$(1).floorplan: $$($(1)_DIR)/2_floorplan.odb
$(1).place: $$($(1)_DIR)/3_place.checked

$(1).equiv: $$($(1)_DIR)/3_place.checked
	$$(call prove_equivalence,$(1),$$($(1)_DIR)/3_place.odb)

$(1).slvt: $$($(1)_DIR)/3_place.checked
	$(PYTHON) scripts/slvt_share.py --limit 25 $$($(1)_DIR)/3_place.def

# A global route of the placed design, to see how full the SRAM channels are
$(1).channels: $$($(1)_DIR)/3_place.checked
	DATABASE=$$($(1)_DIR)/3_place.odb CONGESTION=$$($(1)_DIR)/reports/3_route_trial.rpt \
	  GUIDES=$$($(1)_DIR)/3_route_trial.guide $(LAYOUT_RUN) flow/route_trial.tcl > $$($(1)_DIR)/logs/route_trial.log 2>&1
	$(PYTHON) scripts/channel_usage.py --def $$($(1)_DIR)/3_place.def --guides $$($(1)_DIR)/3_route_trial.guide

$(1).image: $$($(1)_DIR)/3_place.checked
	QT_QPA_PLATFORM=offscreen DEF=$$($(1)_DIR)/3_place.def IMAGE=$$($(1)_DIR)/3_place.png IMAGE_RESOLUTION=0.25 \
	  LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)' \
	  openroad -exit -no_init flow/save_image.tcl > $$($(1)_DIR)/logs/image.log 2>&1
endef

include $(wildcard flow/*/level.mk)
include ci.mk
include tools/sim.mk
include flow/handoff.mk
include flow/clock_depth.mk
include flow/spares.mk
include flow/eco.mk

# SLVT BY STAGE
# The share after each stage of a level's flow, so that a rise can be put down to its stage.
SLVT_STAGES := 3_3_place_gp:global_placement 3_4_place_resized:placement_slew_and_load_repair \
  3_6_place_repair_timing:placement_timing_repair 4_1_cts:clock_tree_and_its_repair \
  5_1_grt:global_route_and_its_repair 5_2_route:detailed_route 5_route:routed_hold_rounds 6_final:final

.PHONY: lpm_slice.slvt-stages kamsack_lpm.slvt-stages
lpm_slice.slvt-stages kamsack_lpm.slvt-stages: %.slvt-stages: %.final
	printf '%-32s %8s %8s %7s\n' stage cells SLVT share > $($*_DIR)/reports/slvt_stages.txt
	$(foreach pair,$(SLVT_STAGES),STAGE=$(word 2,$(subst :, ,$(pair))) DATABASE=$($*_DIR)/$(word 1,$(subst :, ,$(pair))).odb \
	  LIMIT_PCT=25 REPORT=$($*_DIR)/reports/slvt_stages.txt $(LAYOUT_RUN) scripts/slvt_stages.tcl \
	  > $($*_DIR)/logs/slvt_stages.log 2>&1 || { tail -3 $($*_DIR)/logs/slvt_stages.log; exit 1; };)
	cat $($*_DIR)/reports/slvt_stages.txt
	@! grep -q 'FAIL$$' $($*_DIR)/reports/slvt_stages.txt || { echo "SLVT over 25% after a stage"; exit 1; }
