# EXTRACTION COMPARISON
# The final DEF of each level of a routed build is extracted twice: by OpenROAD, as the flow and
# sign-off extract it, and by the layout tool as the stock final report extracts it, with the
# same rules file. The worst paths on OpenROAD's SPEF, setup at SS and hold at FF, are then
# timed again on the layout tool's. Both are timed by the layout tool. Run from the project root
# beside the Makefile:
#   make -f Makefile -f scripts/causes/compare_extraction.mk compare-extraction \
#     COMPARE_BUILD=OTHER_BUILD SLICE_VIEWS=OTHER_BUILD/flow/lpm_slice/views
COMPARE_BUILD ?= $(BUILD)
COMPARE_DIR ?= $(BUILD)/compare_extraction
COMPARE_PATHS ?= 20
COMPARE_MODE ?= func
# Release 1.3 was built and signed off at 1.2 GHz, before the constraints took a second grade.
COMPARE_GRADE ?= 1200

# $(call compare_timing,LEVEL,CORNER)
compare_timing = LEVEL=$(1) CORNER=$(2) CHECK=$(if $(filter fast,$(2)),hold,setup) COUNT=$(COMPARE_PATHS) \
  LIBS='$(if $(filter fast,$(2)),$($(1)_ECO_FAST_LIBS),$($(1)_ECO_SLOW_LIBS))' LEFS='$($(1)_LEFS)' \
  DEF=$(COMPARE_BUILD)/flow/$(1)/6_final.def SDC=$($(1)_SDC) MODE=$(COMPARE_MODE) LOOKUP_GRADE=$(COMPARE_GRADE)

.PHONY: compare-extraction compare-extraction.lpm_slice compare-extraction.kamsack_lpm
compare-extraction: compare-extraction.lpm_slice compare-extraction.kamsack_lpm
	cat $(COMPARE_DIR)/lpm_slice/table_slow.txt $(COMPARE_DIR)/lpm_slice/table_fast.txt \
	  $(COMPARE_DIR)/kamsack_lpm/table_slow.txt $(COMPARE_DIR)/kamsack_lpm/table_fast.txt

compare-extraction.lpm_slice compare-extraction.kamsack_lpm: compare-extraction.%:
	mkdir -p $(COMPARE_DIR)/$*
	$(call extract_spef,$*,$(COMPARE_BUILD)/flow/$*/6_final.def,$(COMPARE_DIR)/$*/openroad.spef)
	$(foreach corner,slow fast, \
	  $(call compare_timing,$*,$(corner)) SPEF=$(COMPARE_DIR)/$*/openroad.spef OUTPUT=$(COMPARE_DIR)/$*/paths_$(corner).txt \
	    $(LAYOUT_RUN) scripts/causes/compare_extraction.tcl > $(COMPARE_DIR)/$*/paths_$(corner).log 2>&1 \
	    || { tail -20 $(COMPARE_DIR)/$*/paths_$(corner).log; exit 1; }; \
	  $(call compare_timing,$*,$(corner)) RC_TCL=$(KIT_RC) RCX_RULES=$(KIT_DIR)/rcx_patterns.rules \
	    SPEF=$(COMPARE_DIR)/$*/layout_$(corner).spef PATHS=$(COMPARE_DIR)/$*/paths_$(corner).txt \
	    OUTPUT=$(COMPARE_DIR)/$*/table_$(corner).txt \
	    $(LAYOUT_RUN) scripts/causes/compare_extraction.tcl > $(COMPARE_DIR)/$*/table_$(corner).log 2>&1 \
	    || { tail -20 $(COMPARE_DIR)/$*/table_$(corner).log; exit 1; };)
