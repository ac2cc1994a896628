# CONTINUOUS INTEGRATION
# Each landing runs the bench at both levels, the hit mask's place in the RTL, the clock gate check,
# the mutants, the slice's flow through placement with its checks and equivalence proof, and the
# early sign-off of both levels.
CI_DIR := $(BUILD)/ci
SIGNOFF ?= signoff

.PHONY: ci ci.bench ci.gates ci.mutants ci.slice ci.early
ci: ci.bench ci.gates ci.mutants ci.slice ci.early

ci.bench:
	$(MAKE) --no-print-directory rtl.hit-mask
	$(SIGNOFF) run signoff/kamsack_lpm.toml --only lock,design,bench --out $(CI_DIR)/kamsack_lpm.bench
	$(SIGNOFF) run signoff/lpm_slice.toml --only lock,design,bench --out $(CI_DIR)/lpm_slice.bench

ci.gates:
	$(MAKE) --no-print-directory clock-gates clock-gates-faults

ci.mutants:
	$(SIGNOFF) run signoff/kamsack_lpm.toml --only mutants,coverage --out $(CI_DIR)/kamsack_lpm.mutants

ci.slice:
	$(MAKE) --no-print-directory lpm_slice.place
	$(MAKE) --no-print-directory lpm_slice.floorplan-check lpm_slice.slvt
	$(MAKE) --no-print-directory lpm_slice.check-faults lpm_slice.floorplan-check-faults
	$(MAKE) --no-print-directory lpm_slice.equiv

# CI does not place the top, so its early run takes the synthesized netlist. Synthesis needs
# a timing view of the slice, which CI writes from the placed slice into a folder of its own.
CI_SLICE_VIEWS := $(CI_DIR)/slice_views
CI_TOP_BUILD := $(CI_DIR)/top

# $(call ci_slice_view,CORNER) writes the placed slice's view of one corner, in a session of its own
define ci_slice_view
	LIBS='$(lpm_slice_VIEW_LIBS_$(1)) $(KIT_MACRO_LIBS)' CORNER=$(1) DATABASE=$(BUILD)/flow/lpm_slice/3_place.odb \
	  SDC=$(CI_SLICE_VIEWS)/lpm_slice_model.sdc LIB=$(CI_SLICE_VIEWS)/lpm_slice_$(1).lib \
	  $(if $(filter ss,$(1)),LEF=$(CI_SLICE_VIEWS)/lpm_slice.lef) \
	  $(LAYOUT_RUN) flow/write_views.tcl > $(CI_SLICE_VIEWS)/views_$(1).log 2>&1 \
	  || { tail -20 $(CI_SLICE_VIEWS)/views_$(1).log; exit 1; }

endef

ci.early: ci.slice
	$(SIGNOFF) run signoff/lpm_slice.toml --early $(BUILD)/flow/lpm_slice/3_place.def
	mkdir -p $(CI_SLICE_VIEWS)
	sed '/^set_driving_cell/d' $(lpm_slice_SDC) > $(CI_SLICE_VIEWS)/lpm_slice_model.sdc
	$(foreach corner,ss tt ff,$(call ci_slice_view,$(corner)))
	$(MAKE) --no-print-directory BUILD=$(CI_TOP_BUILD) SLICE_VIEWS=$(abspath $(CI_SLICE_VIEWS)) kamsack_lpm.synth
	$(SIGNOFF) run signoff/kamsack_lpm.toml --early $(CI_TOP_BUILD)/flow/kamsack_lpm/synth.v -D slice_views=$(CI_SLICE_VIEWS)

# SIGN-OFF
# Builds both levels, runs the sign-off of each and the checks of our own on the final layouts,
# and writes the hand-off set. Every step runs even when an earlier one fails, and the target
# fails at the end if any did.
SIGNOFF_STEPS := rtl.hit-mask lpm_slice.views signoff.lpm_slice-grades kamsack_lpm.final kamsack_lpm.views \
  signoff.kamsack_lpm-grades lpm_slice.port-skew kamsack_lpm.port-skew kamsack_lpm.flat-timing-grades \
  kamsack_lpm.hop-hold-parts kamsack_lpm.hop-allowances four-state scan-shift design.slvt lpm_slice.slvt-stages kamsack_lpm.slvt-stages lpm_slice.floorplan-check kamsack_lpm.floorplan-check kamsack_lpm.ir-share kamsack_lpm.ir-share-spec \
  clock-gates clock-depth hold-buffers lpm_slice.spares kamsack_lpm.spares handoff
SIGNOFF_SIM = SIM_STAGE=6_final

.PHONY: signoff signoff.lpm_slice signoff.lpm_slice_1300 signoff.kamsack_lpm signoff.kamsack_lpm_1300 design.slvt
signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step $$(date -u +%H:%M:%S)"; \
	  $(MAKE) --no-print-directory $(SIGNOFF_SIM) $$step || failed="$$failed $$step"; \
	done; \
	echo "== end $$(date -u +%H:%M:%S)"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# Both speed grades judge the same layouts, each in a folder of its own, side by side.
.PHONY: signoff.lpm_slice-grades signoff.kamsack_lpm-grades
signoff.lpm_slice-grades signoff.kamsack_lpm-grades: signoff.%-grades:
	$(MAKE) --no-print-directory -j2 signoff.$* signoff.$*_1300

signoff.lpm_slice signoff.lpm_slice_1300: signoff.%: lpm_slice.views
	$(SIGNOFF) run signoff/$*.toml

signoff.kamsack_lpm signoff.kamsack_lpm_1300: signoff.%: kamsack_lpm.final
	$(SIGNOFF) run signoff/$*.toml

# SLVT share and cell count of each level and of the whole design, placed and final
design.slvt: lpm_slice.views kamsack_lpm.views
	$(PYTHON) scripts/slvt_share.py --limit 25 $(kamsack_lpm_DIR)/3_place.def $(lpm_slice_DIR)/3_place.def:8
	$(PYTHON) scripts/slvt_share.py --limit 25 $(kamsack_lpm_RELEASE_DIR)/6_final.def $(lpm_slice_DIR)/6_final.def:8

# BEFORE AND AFTER
# The table of two releases, each read from a build that holds both levels' final layouts, their
# sign-off reports, the clock depth and hold buffer reports and the flat timing reports. The
# earlier release's build is named by BEFORE_BUILD; its parts may come from elsewhere. This
# build's first columns are its 1.2 GHz grade. With BEFORE_FLAT_2 (the earlier layouts' flat
# timing at 1.3 GHz) and BEFORE_SIGNOFF_2 (their sign-off reports at 1.3 GHz, one folder a
# configuration named as ours), the table adds the 1.3 GHz grade of both releases.
BEFORE_BUILD ?=
BEFORE_SIGNOFF ?= $(BEFORE_BUILD)/signoff
BEFORE_FLOW ?= $(BEFORE_BUILD)/flow
BEFORE_CLOCKS ?= $(BEFORE_BUILD)/clocks
BEFORE_FLAT ?= $(BEFORE_FLOW)/kamsack_lpm/flat
BEFORE_SIGNOFF_2 ?=
BEFORE_FLAT_2 ?=
RELEASE_NAMES ?= 'release 1.0' 'release 1.1'
RELEASE_FORMAT ?= md
RELEASE_FLAT_1200 := $(kamsack_lpm_RELEASE_DIR)/flat_1200
RELEASE_FLAT_1300 := $(kamsack_lpm_RELEASE_DIR)/flat

.PHONY: release-table
release-table:
	@test -n "$(BEFORE_BUILD)" || { echo "release-table: set BEFORE_BUILD to the earlier release's build"; exit 1; }
	$(PYTHON) scripts/release_table.py --names $(RELEASE_NAMES) --format $(RELEASE_FORMAT) \
	  --before-slice-report $(BEFORE_SIGNOFF)/lpm_slice/report.json --before-top-report $(BEFORE_SIGNOFF)/kamsack_lpm/report.json \
	  --before-slice-def $(BEFORE_FLOW)/lpm_slice/6_final.def --before-top-def $(BEFORE_FLOW)/kamsack_lpm/6_final.def \
	  --before-clocks $(BEFORE_CLOCKS) --before-flat $(BEFORE_FLAT) \
	  --after-slice-report $(BUILD)/signoff/lpm_slice/report.json --after-top-report $(BUILD)/signoff/kamsack_lpm/report.json \
	  --after-slice-def $(lpm_slice_DIR)/6_final.def --after-top-def $(kamsack_lpm_RELEASE_DIR)/6_final.def \
	  --after-clocks $(CLOCK_DEPTH_DIR) --after-flat $(RELEASE_FLAT_1200) \
	  $(if $(BEFORE_FLAT_2),--grades '1.2 GHz' '1.3 GHz' \
	    --before-slice-report-2 $(BEFORE_SIGNOFF_2)/lpm_slice_1300/report.json \
	    --before-top-report-2 $(BEFORE_SIGNOFF_2)/kamsack_lpm_1300/report.json --before-flat-2 $(BEFORE_FLAT_2) \
	    --after-slice-report-2 $(BUILD)/signoff/lpm_slice_1300/report.json \
	    --after-top-report-2 $(BUILD)/signoff/kamsack_lpm_1300/report.json --after-flat-2 $(RELEASE_FLAT_1300))

# RELEASE BARS
# The command's release run of each level, in folders of their own, on the layouts that the
# sign-off target built. It refuses a level with any row still open.
.PHONY: signoff-release $(addprefix signoff-release.,lpm_slice lpm_slice_1300 kamsack_lpm kamsack_lpm_1300)
signoff-release: $(addprefix signoff-release.,lpm_slice lpm_slice_1300 kamsack_lpm kamsack_lpm_1300)

$(addprefix signoff-release.,lpm_slice lpm_slice_1300 kamsack_lpm kamsack_lpm_1300): signoff-release.%:
	$(SIGNOFF) run signoff/$*.toml --release --out $(BUILD)/release/$*
