# RTL ORIGIN
# The RTL holds release 1.2's hit mask, which that release made as a metal-only change from the
# patch in eco/hit_mask/. The patch must come off rtl/ cleanly and must not apply again, and the
# check must refuse a copy of rtl/ without the mask.
HIT_MASK_PATCH := eco/hit_mask/lpm_egress.patch
HIT_MASK_CHECK := $(BUILD)/eco/hit_mask_check

# $(call hit_mask_in,FOLDER) fails unless FOLDER/rtl holds the patch exactly once
hit_mask_in = patch -p1 -R -s --dry-run -d $(1) < $(HIT_MASK_PATCH) > /dev/null \
  && ! patch -p1 -N -s --dry-run -d $(1) < $(HIT_MASK_PATCH) > /dev/null

.PHONY: rtl.hit-mask
rtl.hit-mask:
	@$(call hit_mask_in,.) || { echo "rtl/ does not hold $(HIT_MASK_PATCH) exactly once"; exit 1; }
	@echo "rtl/ holds $(HIT_MASK_PATCH)"
	rm -rf $(HIT_MASK_CHECK) && mkdir -p $(HIT_MASK_CHECK)
	cp -r rtl $(HIT_MASK_CHECK)/rtl
	patch -p1 -R -s -d $(HIT_MASK_CHECK) < $(HIT_MASK_PATCH)
	@if $(call hit_mask_in,$(HIT_MASK_CHECK)); then echo "the check passed rtl/ without the hit mask"; exit 1; fi
	@echo "refused rtl/ without the hit mask"

# METAL-ONLY CHANGES
# A change NAME, given as ECO=NAME, is a patch set in eco/NAME/ that make applies to a copy of
# rtl/, a stage script flow/kamsack_lpm/eco_NAME.tcl that rewires spare cells on the routed top
# in a folder of its own, and a sign-off configuration signoff/kamsack_lpm_NAME.toml with the
# top's limits, a [frozen] table against the routed top and goals of its own. The base-layer
# check (flow/base_check.mk) and the DRC of the changed region (flow/eco_drc.mk) compare the
# two layouts. Release 1.2's hit mask was made by these rules at its commit 23ae13f.
ECO ?=
ifneq ($(ECO),)
ECO_DIR := $(BUILD)/eco/$(ECO)
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_LAYOUT := $(BUILD)/flow/kamsack_lpm_$(ECO)

$(ECO_DIR)/rtl.inputs: FORCE
	$(call digest,$@,$(wildcard rtl/*.v) $(ECO_PATCHES),)

$(ECO_DIR)/rtl/kamsack_lpm.v: $(ECO_DIR)/rtl.inputs
	test -n "$(ECO_PATCHES)" || { echo "no patch in eco/$(ECO)"; exit 1; }
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)/rtl
	cp rtl/*.v $(ECO_DIR)/rtl/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_DIR) < $$patch; done
	touch $@

# REFERENCE NETLIST
eco_DIR := $(ECO_DIR)
eco_TOP := kamsack_lpm
eco_RTL := $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(kamsack_lpm_RTL))
eco_SDC := $(kamsack_lpm_SDC)

$(ECO_DIR)/synth.inputs: $(ECO_DIR)/rtl/kamsack_lpm.v FORCE
	$(call digest,$@,$(eco_RTL) $(eco_SDC) tools/synth.tcl tools/tools.mk flow/kit.mk,$(eco_TOP))

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.inputs $(kamsack_lpm_SLICE_LIB)
	$(call synthesize,eco)
	$(PYTHON) scripts/cell_count.py $@ > $(ECO_DIR)/reports/synth_count.txt

$(ECO_DIR)/synth.v: private KIT_MACRO_LEFS += $(kamsack_lpm_SLICE_LEF)
$(ECO_DIR)/synth.v: private KIT_MACRO_LIBS += $(kamsack_lpm_SLICE_LIB)

# LAYOUT
# Made on the routed top, then written out by the flow's final report and GDS merge as the base
# was. No cell is placed, moved or resized.
kamsack_lpm_$(ECO)_DIR := $(ECO_LAYOUT)
kamsack_lpm_$(ECO)_CONFIG := $(kamsack_lpm_CONFIG)

$(ECO_LAYOUT)/eco.inputs: FORCE
	$(call digest,$@,flow/kamsack_lpm/eco_$(ECO).tcl,)

$(ECO_LAYOUT)/6_1_fill.odb: $(kamsack_lpm_DIR)/6_final.odb $(ECO_LAYOUT)/eco.inputs
	rm -f $(ECO_LAYOUT)/5_* $(ECO_LAYOUT)/6_*
	mkdir -p $(ECO_LAYOUT)/logs $(ECO_LAYOUT)/reports
	cp $(kamsack_lpm_DIR)/5_route.sdc $(ECO_LAYOUT)/5_route.sdc
	cp $(kamsack_lpm_DIR)/5_route.sdc $(ECO_LAYOUT)/6_1_fill.sdc
	DATABASE=$< OUTPUT=$(ECO_LAYOUT)/6_1_fill_new.odb MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=$(kamsack_lpm_TOP_LAYER) \
	  REPORT=$(ECO_LAYOUT)/reports/eco_$(ECO).txt DRC_REPORT=$(ECO_LAYOUT)/reports/eco_$(ECO)_drc.rpt \
	  $(LAYOUT_RUN) flow/kamsack_lpm/eco_$(ECO).tcl > $(ECO_LAYOUT)/logs/eco_$(ECO).log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/logs/eco_$(ECO).log; exit 1; }
	cat $(ECO_LAYOUT)/reports/eco_$(ECO).txt
	mv $(ECO_LAYOUT)/6_1_fill_new.odb $@

$(ECO_LAYOUT)/6_final.odb: $(ECO_LAYOUT)/6_1_fill.odb
	rm -f $(ECO_LAYOUT)/6_final.* $(ECO_LAYOUT)/6_1_merged.gds
	$(call layout_flow,kamsack_lpm_$(ECO)) do-6_final.sdc do-6_report \
	  > $(ECO_LAYOUT)/logs/finish.log 2>&1 || { tail -40 $(ECO_LAYOUT)/logs/finish.log; exit 1; }

$(ECO_LAYOUT)/6_final.gds: $(ECO_LAYOUT)/6_final.odb $(kamsack_lpm_SLICE_GDS)
	$(call layout_flow,kamsack_lpm_$(ECO)) do-gds \
	  > $(ECO_LAYOUT)/logs/gds.log 2>&1 || { tail -40 $(ECO_LAYOUT)/logs/gds.log; exit 1; }

.PHONY: eco.rtl eco.synth eco.layout eco.signoff
eco.rtl: $(ECO_DIR)/rtl/kamsack_lpm.v
eco.synth: $(ECO_DIR)/synth.v
eco.layout: $(ECO_LAYOUT)/6_final.gds
eco.signoff: kamsack_lpm.views $(ECO_DIR)/synth.v $(ECO_LAYOUT)/6_final.gds
	$(SIGNOFF) run signoff/kamsack_lpm_$(ECO).toml

ECO_TOP_DIR := $(ECO_LAYOUT)
include flow/base_check.mk flow/eco_drc.mk
endif
