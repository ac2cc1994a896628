# HAND-OFF
# The set that chip integration takes, written from the routed databases of both levels
# into one folder. Each timing view is written in a session with one corner loaded.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_TOP := $(HANDOFF_DIR)/kamsack_lpm
HANDOFF_SLICE := $(HANDOFF_DIR)/lpm_slice
HANDOFF_LAYER_MAP := $(KIT_DIR)/KLayout/asap7.lyt

handoff_corner_libs_ss := $(KIT_SS_LIBS)
handoff_corner_libs_tt := $(KIT_TT_LIBS)
handoff_corner_libs_ff := $(KIT_FF_LIBS)
handoff_sram_libs := $(KIT_MACRO_LIBS)

# $(call handoff_run,LOG,COMMAND) runs one step and shows the end of its log when it fails
handoff_run = $(2) > $(1) 2>&1 || { tail -20 $(1); exit 1; }

$(HANDOFF_WORK)/kamsack_lpm.inputs: FORCE
	$(call digest,$@,flow/handoff.mk flow/write_views.tcl $(kamsack_lpm_SDC) scripts/write_outline.tcl \
	  scripts/write_mode_sdc.tcl scripts/pin_order.tcl scripts/lef_outline.py scripts/gds_boundary.py,)

$(HANDOFF_WORK)/lpm_slice.inputs: FORCE
	$(call digest,$@,flow/handoff.mk $(lpm_slice_SDC) scripts/write_outline.tcl scripts/write_mode_sdc.tcl \
	  scripts/pin_order.tcl,)

# OUTLINES
# The top's outline is its die less the notch's hard blockage, read from the database.
$(HANDOFF_WORK)/%_outline.txt: $(BUILD)/flow/%/6_final.odb $(HANDOFF_WORK)/%.inputs
	@mkdir -p $(@D)
	$(call handoff_run,$(HANDOFF_WORK)/$*_outline.log,DATABASE=$< OUTLINE=$@ $(LAYOUT_RUN) scripts/write_outline.tcl)

# TOP TIMING VIEWS AND ABSTRACT
# Written as the slice's are, from the constraints without the input driver, with the
# slice's view of the same corner. The flow's mode holds test_mode low, which would leave the
# scan outputs constant and without arcs, so test_mode is set free for the views.
$(HANDOFF_WORK)/kamsack_lpm_model.sdc: $(kamsack_lpm_SDC) $(HANDOFF_WORK)/kamsack_lpm.inputs
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@
	echo 'unset_case_analysis [get_ports test_mode]' >> $@

$(HANDOFF_TOP)/kamsack_lpm_%.lib: $(kamsack_lpm_RELEASE_DIR)/6_final.odb $(lpm_slice_VIEWS)/lpm_slice_%.lib \
    $(HANDOFF_WORK)/kamsack_lpm_model.sdc $(HANDOFF_WORK)/kamsack_lpm.inputs
	@mkdir -p $(@D)
	$(call handoff_run,$(HANDOFF_WORK)/kamsack_lpm_views_$*.log,\
	  LIBS='$(handoff_corner_libs_$*) $(handoff_sram_libs) $(lpm_slice_VIEWS)/lpm_slice_$*.lib' CORNER=$* \
	  DATABASE=$(kamsack_lpm_RELEASE_DIR)/6_final.odb SPEF=$(kamsack_lpm_RELEASE_DIR)/6_final.spef \
	  SDC=$(HANDOFF_WORK)/kamsack_lpm_model.sdc LIB=$@ \
	  $(if $(filter ss,$*),LEF=$(HANDOFF_WORK)/kamsack_lpm_abstract.lef) \
	  $(LAYOUT_RUN) flow/write_views.tcl)

$(HANDOFF_WORK)/kamsack_lpm_abstract.lef: $(HANDOFF_TOP)/kamsack_lpm_ss.lib

# The abstract covers the bounding box, so its obstructions are cut back to the L and the L
# is added as an OVERLAP polygon.
$(HANDOFF_TOP)/kamsack_lpm.lef: $(HANDOFF_WORK)/kamsack_lpm_abstract.lef $(HANDOFF_WORK)/kamsack_lpm_outline.txt
	$(PYTHON) scripts/lef_outline.py --outline $(HANDOFF_WORK)/kamsack_lpm_outline.txt --macro kamsack_lpm $< $@

# TOP GDS
$(HANDOFF_TOP)/kamsack_lpm.gds: $(kamsack_lpm_RELEASE_DIR)/6_final.gds $(HANDOFF_WORK)/kamsack_lpm_outline.txt
	@mkdir -p $(@D)
	$(PYTHON) scripts/gds_boundary.py --outline $(HANDOFF_WORK)/kamsack_lpm_outline.txt --technology $(HANDOFF_LAYER_MAP) \
	  --merged lpm_slice:8 $< $@

# NETLISTS AND PARASITICS
# The kit has one RC corner, so each level has one SPEF.
$(HANDOFF_TOP)/kamsack_lpm.v $(HANDOFF_TOP)/kamsack_lpm.spef: $(HANDOFF_TOP)/kamsack_lpm.%: $(kamsack_lpm_RELEASE_DIR)/6_final.odb
	@mkdir -p $(@D)
	cp $(kamsack_lpm_RELEASE_DIR)/6_final.$* $@

$(addprefix $(HANDOFF_SLICE)/lpm_slice,.lef _ss.lib _tt.lib _ff.lib .gds .v .spef): $(HANDOFF_SLICE)/%: $(lpm_slice_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

# CONSTRAINTS BY MODE AND GRADE
# Plain SDC of one mode and speed grade each (kamsack_lpm_func_1300.sdc), written from a session
# of that mode on the routed layout, with the port budgets resolved against its clock tree.
handoff_mode = SIGNOFF_MODE=$(word 1,$(subst _, ,$(1))) LOOKUP_GRADE=$(word 2,$(subst _, ,$(1)))

$(HANDOFF_TOP)/kamsack_lpm_%.sdc: $(kamsack_lpm_RELEASE_DIR)/6_final.odb $(lpm_slice_VIEWS)/lpm_slice_ss.lib $(HANDOFF_WORK)/kamsack_lpm.inputs
	@mkdir -p $(@D)
	$(call handoff_run,$(HANDOFF_WORK)/kamsack_lpm_sdc_$*.log,\
	  $(call handoff_mode,$*) LIBS='$(KIT_SS_LIBS) $(handoff_sram_libs) $(lpm_slice_VIEWS)/lpm_slice_ss.lib' \
	  DATABASE=$(kamsack_lpm_RELEASE_DIR)/6_final.odb SPEF=$(kamsack_lpm_RELEASE_DIR)/6_final.spef SDC=$(kamsack_lpm_SDC) OUTPUT=$@ \
	  $(LAYOUT_RUN) scripts/write_mode_sdc.tcl)

$(HANDOFF_SLICE)/lpm_slice_%.sdc: $(lpm_slice_DIR)/6_final.odb $(HANDOFF_WORK)/lpm_slice.inputs
	@mkdir -p $(@D)
	$(call handoff_run,$(HANDOFF_WORK)/lpm_slice_sdc_$*.log,\
	  $(call handoff_mode,$*) LIBS='$(KIT_SS_LIBS) $(handoff_sram_libs)' \
	  DATABASE=$(lpm_slice_DIR)/6_final.odb SPEF=$(lpm_slice_DIR)/6_final.spef SDC=$(lpm_slice_SDC) OUTPUT=$@ \
	  $(LAYOUT_RUN) scripts/write_mode_sdc.tcl)

# SPARE LISTS
# Each level's spares with their places
$(HANDOFF_TOP)/kamsack_lpm_spares.txt: $(kamsack_lpm_RELEASE_DIR)/6_final.odb
	@mkdir -p $(@D)
	$(call spare_list,$(kamsack_lpm_RELEASE_DIR)/6_final.def,$@) \
	  || { rm -f $@; exit 1; }

$(HANDOFF_SLICE)/lpm_slice_spares.txt: $(lpm_slice_DIR)/6_final.odb
	@mkdir -p $(@D)
	$(call spare_list,$(lpm_slice_DIR)/6_final.def,$@) || { rm -f $@; exit 1; }

# PIN ORDER
# The slice's table also gives each pin's edge and order in the two orientations of its rows.
$(HANDOFF_TOP)/kamsack_lpm_pins.csv: $(kamsack_lpm_RELEASE_DIR)/6_final.odb $(HANDOFF_WORK)/kamsack_lpm_outline.txt
	@mkdir -p $(@D)
	$(call handoff_run,$(HANDOFF_WORK)/kamsack_lpm_pins.log,\
	  DATABASE=$< OUTLINE=$(HANDOFF_WORK)/kamsack_lpm_outline.txt TABLE=$@ $(LAYOUT_RUN) scripts/pin_order.tcl)

$(HANDOFF_SLICE)/lpm_slice_pins.csv: $(lpm_slice_DIR)/6_final.odb $(HANDOFF_WORK)/lpm_slice_outline.txt
	@mkdir -p $(@D)
	$(call handoff_run,$(HANDOFF_WORK)/lpm_slice_pins.log,\
	  DATABASE=$< OUTLINE=$(HANDOFF_WORK)/lpm_slice_outline.txt ORIENTATIONS='MY MX' TABLE=$@ \
	  $(LAYOUT_RUN) scripts/pin_order.tcl)

# NOTCH CHECK
# The top's GDS and abstract must leave the lower-right 40% of the width and 45% of the
# height to the parser, and draw the L as their boundary.
HANDOFF_NOTCH_CHECK = $(PYTHON) scripts/check_notch.py --outline $(HANDOFF_WORK)/kamsack_lpm_outline.txt \
  --macro kamsack_lpm --technology $(HANDOFF_LAYER_MAP) --notch-width 0.40 --notch-height 0.45

$(HANDOFF_WORK)/kamsack_lpm.notch-checked: $(HANDOFF_TOP)/kamsack_lpm.gds $(HANDOFF_TOP)/kamsack_lpm.lef \
    $(HANDOFF_WORK)/kamsack_lpm_outline.txt scripts/check_notch.py
	$(HANDOFF_NOTCH_CHECK) --gds $(HANDOFF_TOP)/kamsack_lpm.gds --lef $(HANDOFF_TOP)/kamsack_lpm.lef
	touch $@

# The notch check must refuse copies with a shape, a pin or an obstruction in the notch, or
# with a rectangle for the L.
.PHONY: handoff.notch-faults
handoff.notch-faults: $(HANDOFF_WORK)/kamsack_lpm.notch-checked
	rm -rf $(HANDOFF_WORK)/notch_faults && mkdir -p $(HANDOFF_WORK)/notch_faults
	$(PYTHON) tests/cases/notch_faults.py --outline $(HANDOFF_WORK)/kamsack_lpm_outline.txt \
	  --technology $(HANDOFF_LAYER_MAP) $(HANDOFF_TOP)/kamsack_lpm.gds $(HANDOFF_TOP)/kamsack_lpm.lef $(HANDOFF_WORK)/notch_faults
	@for fault in gds_shape.gds gds_rectangle.gds lef_obstruction.lef lef_pin.lef lef_rectangle.lef; do \
	  gds=$(HANDOFF_TOP)/kamsack_lpm.gds; lef=$(HANDOFF_TOP)/kamsack_lpm.lef; \
	  case $$fault in *.gds) gds=$(HANDOFF_WORK)/notch_faults/$$fault ;; *) lef=$(HANDOFF_WORK)/notch_faults/$$fault ;; esac; \
	  log=$(HANDOFF_WORK)/notch_faults/$${fault%.*}.log; \
	  if $(HANDOFF_NOTCH_CHECK) --gds $$gds --lef $$lef > $$log 2>&1; then \
	    echo "notch check passed $$fault, which has a fault"; exit 1; \
	  fi; \
	  grep -q 'NOTCH CHECK FAILED' $$log || { echo "notch check stopped on $$fault without a verdict"; tail -5 $$log; exit 1; }; \
	  echo "refused $$fault: $$(grep -A1 FAILED $$log | tail -1 | cut -c1-140)"; \
	done

# THE SET
HANDOFF_SDC := func_1200 shift_1200 func_1300 shift_1300
HANDOFF_FILES := $(addprefix $(HANDOFF_TOP)/kamsack_lpm,.gds .lef _ss.lib _tt.lib _ff.lib .v .spef _pins.csv _spares.txt) \
  $(foreach sdc,$(HANDOFF_SDC),$(HANDOFF_TOP)/kamsack_lpm_$(sdc).sdc $(HANDOFF_SLICE)/lpm_slice_$(sdc).sdc) \
  $(addprefix $(HANDOFF_SLICE)/lpm_slice,.gds .lef _ss.lib _tt.lib _ff.lib .v .spef _pins.csv _spares.txt)

# Flat timing and the slice's port budgets of each grade are copied from their own runs once
# they pass.
.PHONY: handoff
handoff: $(HANDOFF_FILES) $(HANDOFF_WORK)/kamsack_lpm.notch-checked kamsack_lpm.flat-timing-grades
	rm -rf $(HANDOFF_DIR)/flat_timing
	for grade in 1200 1300; do \
	  flat=$(kamsack_lpm_RELEASE_DIR)/flat$$( [ $$grade = 1300 ] || echo _$$grade ); \
	  for report in slow_func slow_shift fast_func fast_shift lpm_slice_budgets; do \
	    test -s $$flat/$$report.txt || { echo "no flat timing report $$flat/$$report.txt"; exit 1; }; \
	  done; \
	  mkdir -p $(HANDOFF_DIR)/flat_timing/$$grade; \
	  cp $$flat/*.txt $(HANDOFF_DIR)/flat_timing/$$grade/; \
	done
	cd $(HANDOFF_DIR) && find . -type f | sort | xargs ls -l

# OUTLINE PROBE
# A placement tool keeps the abstract's L only where its technology has an OVERLAP layer,
# which the kit's technology LEF has commented out. The probe adds the layer to the database
# and must place an inverter legally in the notch. It must refuse one in the leg, and the
# notch inverter once more without the layer.
OUTLINE_PROBE_LEF ?= $(HANDOFF_TOP)/kamsack_lpm.lef
OUTLINE_PROBE_DIR := $(BUILD)/probe
outline_probe = TECH_LEF=$(KIT_TECH_LEF) CELL_LEFS='$(KIT_CELL_LEFS)' ABSTRACT=$(OUTLINE_PROBE_LEF) \
  MACRO=kamsack_lpm CELL=INVx1_ASAP7_75t_R WORK=$(OUTLINE_PROBE_DIR) AREA=$(1) OVERLAP=$(2) \
  openroad -no_splash -no_init -threads 1 -exit scripts/outline_probe.tcl > $(OUTLINE_PROBE_DIR)/$(1)_overlap$(2).log 2>&1

.PHONY: handoff.outline-probe
handoff.outline-probe: $(OUTLINE_PROBE_LEF) scripts/outline_probe.tcl
	rm -rf $(OUTLINE_PROBE_DIR) && mkdir -p $(OUTLINE_PROBE_DIR)
	$(call outline_probe,notch,1) || { tail -5 $(OUTLINE_PROBE_DIR)/notch_overlap1.log; exit 1; }
	@grep -E '^(detailed_placement|check_placement|u_cell|OUTLINE)' $(OUTLINE_PROBE_DIR)/notch_overlap1.log
	@for case in leg:1 notch:0; do \
	  area=$${case%:*}; overlap=$${case#*:}; log=$(OUTLINE_PROBE_DIR)/$${area}_overlap$$overlap.log; \
	  if $(call outline_probe,$${area},$${overlap}); then \
	    echo "the probe placed a cell in the $$area with OVERLAP=$$overlap"; exit 1; \
	  fi; \
	  grep -q 'OUTLINE PROBE FAILED' $$log || { echo "the probe stopped in the $$area without a verdict"; tail -5 $$log; exit 1; }; \
	  echo "refused in the $$area with OVERLAP=$$overlap: $$(grep -E 'ERROR DPL' $$log | head -1)"; \
	done
