# ECO: HIT MASK
# The frozen RTL stays in rtl/. The change is a patch in eco/hit_mask/, applied to a copy of
# rtl/, and the copy is synthesized on its own as the reference for the equivalence check of
# the ECO layout. Release 1.1's layouts are built from rtl/ unchanged.
HIT_MASK_DIR := $(BUILD)/eco/hit_mask
HIT_MASK_PATCHES := $(sort $(wildcard eco/hit_mask/*.patch))

# The model's expectations for the ECO's RTL, which the bench reads in place of rtl/'s
HIT_MASK_EXPECT := +expect=tests/cases/release_1_2/

$(HIT_MASK_DIR)/rtl.inputs: FORCE
	$(call digest,$@,$(wildcard rtl/*.v) $(HIT_MASK_PATCHES),)

$(HIT_MASK_DIR)/rtl/kamsack_lpm.v: $(HIT_MASK_DIR)/rtl.inputs
	rm -rf $(HIT_MASK_DIR)/rtl
	mkdir -p $(HIT_MASK_DIR)/rtl
	cp rtl/*.v $(HIT_MASK_DIR)/rtl/
	for patch in $(HIT_MASK_PATCHES); do patch -p1 -s -d $(HIT_MASK_DIR) < $$patch; done
	touch $@

# REFERENCE NETLIST
hit_mask_DIR := $(HIT_MASK_DIR)
hit_mask_TOP := kamsack_lpm
hit_mask_RTL := $(patsubst rtl/%,$(HIT_MASK_DIR)/rtl/%,$(kamsack_lpm_RTL))
hit_mask_SDC := $(kamsack_lpm_SDC)

$(HIT_MASK_DIR)/synth.inputs: $(HIT_MASK_DIR)/rtl/kamsack_lpm.v FORCE
	$(call digest,$@,$(hit_mask_RTL) $(hit_mask_SDC) tools/synth.tcl tools/tools.mk flow/kit.mk,$(hit_mask_TOP))

$(HIT_MASK_DIR)/synth.v: $(HIT_MASK_DIR)/synth.inputs $(kamsack_lpm_SLICE_LIB)
	$(call synthesize,hit_mask)
	$(PYTHON) scripts/cell_count.py $@ > $(HIT_MASK_DIR)/reports/synth_count.txt

$(HIT_MASK_DIR)/synth.v: private KIT_MACRO_LEFS += $(kamsack_lpm_SLICE_LEF)
$(HIT_MASK_DIR)/synth.v: private KIT_MACRO_LIBS += $(kamsack_lpm_SLICE_LIB)

.PHONY: eco.hit_mask.rtl eco.hit_mask.synth
eco.hit_mask.rtl: $(HIT_MASK_DIR)/rtl/kamsack_lpm.v
eco.hit_mask.synth: $(HIT_MASK_DIR)/synth.v

# METAL-ONLY LAYOUT CHANGE
# Made on release 1.1's routed top in a folder of its own, then written out by the flow's final
# report and GDS merge as the base was. No cell is placed, moved or resized.
kamsack_lpm_hit_mask_DIR := $(BUILD)/flow/kamsack_lpm_hit_mask
kamsack_lpm_hit_mask_CONFIG := $(kamsack_lpm_CONFIG)
HIT_MASK_LAYOUT := $(kamsack_lpm_hit_mask_DIR)

$(HIT_MASK_LAYOUT)/eco.inputs: FORCE
	$(call digest,$@,flow/kamsack_lpm/eco_hit_mask.tcl,)

$(HIT_MASK_LAYOUT)/6_1_fill.odb: $(kamsack_lpm_DIR)/6_final.odb $(HIT_MASK_LAYOUT)/eco.inputs
	rm -f $(HIT_MASK_LAYOUT)/5_* $(HIT_MASK_LAYOUT)/6_*
	mkdir -p $(HIT_MASK_LAYOUT)/logs $(HIT_MASK_LAYOUT)/reports
	cp $(kamsack_lpm_DIR)/5_route.sdc $(HIT_MASK_LAYOUT)/5_route.sdc
	cp $(kamsack_lpm_DIR)/5_route.sdc $(HIT_MASK_LAYOUT)/6_1_fill.sdc
	DATABASE=$< OUTPUT=$(HIT_MASK_LAYOUT)/6_1_fill_new.odb MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=$(kamsack_lpm_TOP_LAYER) \
	  REPORT=$(HIT_MASK_LAYOUT)/reports/eco_hit_mask.txt DRC_REPORT=$(HIT_MASK_LAYOUT)/reports/eco_hit_mask_drc.rpt \
	  $(LAYOUT_RUN) flow/kamsack_lpm/eco_hit_mask.tcl > $(HIT_MASK_LAYOUT)/logs/eco_hit_mask.log 2>&1 \
	  || { tail -20 $(HIT_MASK_LAYOUT)/logs/eco_hit_mask.log; exit 1; }
	cat $(HIT_MASK_LAYOUT)/reports/eco_hit_mask.txt
	mv $(HIT_MASK_LAYOUT)/6_1_fill_new.odb $@

$(HIT_MASK_LAYOUT)/6_final.odb: $(HIT_MASK_LAYOUT)/6_1_fill.odb
	rm -f $(HIT_MASK_LAYOUT)/6_final.* $(HIT_MASK_LAYOUT)/6_1_merged.gds
	$(call layout_flow,kamsack_lpm_hit_mask) do-6_final.sdc do-6_report \
	  > $(HIT_MASK_LAYOUT)/logs/finish.log 2>&1 || { tail -40 $(HIT_MASK_LAYOUT)/logs/finish.log; exit 1; }

$(HIT_MASK_LAYOUT)/6_final.gds: $(HIT_MASK_LAYOUT)/6_final.odb $(kamsack_lpm_SLICE_GDS)
	$(call layout_flow,kamsack_lpm_hit_mask) do-gds \
	  > $(HIT_MASK_LAYOUT)/logs/gds.log 2>&1 || { tail -40 $(HIT_MASK_LAYOUT)/logs/gds.log; exit 1; }

.PHONY: kamsack_lpm.hit-mask
kamsack_lpm.hit-mask: $(HIT_MASK_LAYOUT)/6_final.gds

# SIGN-OFF OF RELEASE 1.2
.PHONY: signoff.kamsack_lpm_hit_mask
signoff.kamsack_lpm_hit_mask: kamsack_lpm.views $(HIT_MASK_DIR)/synth.v
	$(SIGNOFF) run signoff/kamsack_lpm_hit_mask.toml

# BASE LAYOUTS
# Release 1.1's layouts and slice views, rebuilt from rtl/ and the committed flow, must equal
# those of its release run. A GDS is compared with its dates of writing zeroed.
BASE_DIGESTS := runs/release_1_1_layouts.sha256
base_digest = $(PYTHON) scripts/layout_digest.py --check $(1) \
  $(foreach name,$(shell awk '!/^\#/ && NF == 3 { print $$3 }' $(BASE_DIGESTS)),--label $(name)=$(BUILD)/flow/$(name))

.PHONY: base.digest base.digest-faults
base.digest: lpm_slice.views kamsack_lpm.final
	$(call base_digest,$(BASE_DIGESTS))

# The comparison must refuse a list in which one file's digest differs.
base.digest-faults: lpm_slice.views kamsack_lpm.final
	mkdir -p $(BUILD)/eco/faults
	awk '!/^#/ && NF == 3 && !done { $$1 = substr($$1, 2) "0"; done = 1 } { print }' $(BASE_DIGESTS) \
	  > $(BUILD)/eco/faults/changed_digest.sha256
	@if $(call base_digest,$(BUILD)/eco/faults/changed_digest.sha256) > $(BUILD)/eco/faults/changed_digest.log 2>&1; then \
	  echo "the digest comparison passed a changed digest"; exit 1; \
	fi
	@grep -q 'LAYOUT DIGEST FAILED' $(BUILD)/eco/faults/changed_digest.log || { tail -5 $(BUILD)/eco/faults/changed_digest.log; exit 1; }
	@echo "refused: $$(grep -A1 FAILED $(BUILD)/eco/faults/changed_digest.log | tail -1)"

# CHANGED PATHS
# Setup and hold of every path into the two hit registers and the two uncorrectable flags, on
# release 1.1's top and on the ECO layout, at SS and FF in both modes.
HIT_MASK_REGISTERS := u_egress.res0_hit$$_DFF_P_ u_egress.res1_hit$$_DFF_P_ \
  u_egress.res0_uncorrectable$$_DFF_P_ u_egress.res1_uncorrectable$$_DFF_P_
hit_mask_libs_slow = $(kamsack_lpm_SLOW_LIBS) $(kamsack_lpm_SLICE_LIB)
hit_mask_libs_fast = $(kamsack_lpm_FAST_LIBS) $(kamsack_lpm_SLICE_FAST_LIB)

.PHONY: kamsack_lpm.hit-mask-paths
kamsack_lpm.hit-mask-paths: $(kamsack_lpm_DIR)/6_final.odb $(HIT_MASK_LAYOUT)/6_final.odb
	rm -rf $(HIT_MASK_LAYOUT)/paths && mkdir -p $(HIT_MASK_LAYOUT)/paths
	@for run in base:$(kamsack_lpm_DIR) eco:$(HIT_MASK_LAYOUT); do \
	  for corner in slow fast; do \
	    for mode in func shift; do \
	      name=$${run%%:*}_$${corner}_$$mode; layout=$${run#*:}; \
	      libs='$(hit_mask_libs_slow)'; [ $$corner = fast ] && libs='$(hit_mask_libs_fast)'; \
	      LIBS="$$libs" DATABASE=$$layout/6_final.odb SPEF=$$layout/6_final.spef SDC=$(kamsack_lpm_SDC) RC_TCL=$(KIT_RC) \
	        CORNER=$$corner MODE=$$mode REGISTERS='$(HIT_MASK_REGISTERS)' REPORT=$(HIT_MASK_LAYOUT)/paths/$$name.txt \
	        $(LAYOUT_RUN) scripts/eco_paths.tcl > $(HIT_MASK_LAYOUT)/paths/$$name.log 2>&1 \
	        || { tail -5 $(HIT_MASK_LAYOUT)/paths/$$name.log; exit 1; }; \
	      tail -1 $(HIT_MASK_LAYOUT)/paths/$$name.log; \
	    done; \
	  done; \
	done
	for layout in base eco; do \
	  echo "$$layout: worst path to each register, by corner, mode and check (slack in ps)"; \
	  cat $(HIT_MASK_LAYOUT)/paths/$${layout}_*.txt | sort -k4,4 -k1,1 -k2,2 -k3,3 -k6,6n \
	    | awk '{ key = $$1 " " $$2 " " $$3 " " $$4 } !(key in worst) { worst[key] = 1; print }'; \
	done | tee $(HIT_MASK_LAYOUT)/reports/hit_mask_paths.txt

# RELEASE 1.1 AGAINST THE PATCHED RTL
# The equivalence checks of the ECO's configuration, run on release 1.1's top, must fail on the
# two hit registers and on nothing else, which shows that the ECO is exactly the change.
HIT_MASK_BASE_EQUIV := $(HIT_MASK_DIR)/base_equiv

.PHONY: kamsack_lpm.hit-mask-base-equiv
kamsack_lpm.hit-mask-base-equiv: $(kamsack_lpm_DIR)/6_final.gds $(HIT_MASK_DIR)/synth.v
	@if $(SIGNOFF) run signoff/kamsack_lpm_hit_mask.toml --only equiv,rtl -D layout=$(kamsack_lpm_DIR) \
	    --out $(HIT_MASK_BASE_EQUIV) > $(HIT_MASK_DIR)/base_equiv.log 2>&1; then \
	  cat $(HIT_MASK_DIR)/base_equiv.log; echo "release 1.1's top passed against the patched RTL"; exit 1; \
	fi
	@grep -E '^(FAIL|PASS|SIGNOFF)|fail ' $(HIT_MASK_DIR)/base_equiv.log | cut -c1-200
	@$(PYTHON) -c 'import json, sys; \
	  checks = json.load(open("$(HIT_MASK_BASE_EQUIV)/report.json"))["checks"]; \
	  failed = [(name, item["name"], item["text"]) for name in ("equiv", "rtl") for item in checks[name]["items"] if item["status"] != "pass"]; \
	  alone = len(failed) == 2 and all(item == "registers" and text.startswith("2 of ") \
	    and text.endswith(": u_egress.res0_hit, u_egress.res1_hit") for name, item, text in failed); \
	  print("failed on the two hit registers alone" if alone else f"failed on more than the two hit registers: {failed}"); \
	  sys.exit(0 if alone else 1)'
