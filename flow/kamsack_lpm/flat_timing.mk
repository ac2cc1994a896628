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
