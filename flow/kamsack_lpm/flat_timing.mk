# SLICE BUDGETS
# The port budgets that the slice was closed against, read from its hand-off constraints in
# each mode. Flat timing holds every copy of the slice to this one set.
kamsack_lpm_FLAT_DIR := $(kamsack_lpm_DIR)/flat
kamsack_lpm_BUDGETS := $(kamsack_lpm_FLAT_DIR)/lpm_slice_budgets.txt
kamsack_lpm_SLICE_SDC := $(SLICE_VIEWS)/lpm_slice.sdc
kamsack_lpm_SLICE_BUDGETS = LIBS='$(kamsack_lpm_SLOW_LIBS)' SLICE=lpm_slice NETLIST=$(kamsack_lpm_SLICE_NETLIST) \
  SDC=$(1) MODE=$(2) BUDGETS=$(3)

.PHONY: kamsack_lpm.budgets kamsack_lpm.budgets-faults
kamsack_lpm.budgets: $(kamsack_lpm_BUDGETS)

$(kamsack_lpm_BUDGETS): scripts/slice_budgets.tcl $(kamsack_lpm_SLICE_SDC) $(kamsack_lpm_SLICE_NETLIST)
	mkdir -p $(@D)
	$(foreach mode,func shift,$(call kamsack_lpm_SLICE_BUDGETS,$(kamsack_lpm_SLICE_SDC),$(mode),$@.$(mode)) \
	  $(LAYOUT_RUN) scripts/slice_budgets.tcl > $@.$(mode).log 2>&1 || { tail -3 $@.$(mode).log; exit 1; };)
	cat $@.func $@.shift > $@
	cat $@

# The budgets must be one set for each port group: a slice constraint file that gives one hop
# input a later arrival than the rest must be refused.
kamsack_lpm.budgets-faults: scripts/slice_budgets.tcl $(kamsack_lpm_SLICE_SDC) $(kamsack_lpm_SLICE_NETLIST)
	rm -rf $(kamsack_lpm_FLAT_DIR)/budgets_faults && mkdir -p $(kamsack_lpm_FLAT_DIR)/budgets_faults
	{ cat $(kamsack_lpm_SLICE_SDC); echo 'set_input_delay -clock lookup_clk -max 600 [get_ports {in_key0[5]}]'; } \
	  > $(kamsack_lpm_FLAT_DIR)/budgets_faults/late_input.sdc
	@if $(call kamsack_lpm_SLICE_BUDGETS,$(kamsack_lpm_FLAT_DIR)/budgets_faults/late_input.sdc,func,$(kamsack_lpm_FLAT_DIR)/budgets_faults/late_input.txt) \
	    $(LAYOUT_RUN) scripts/slice_budgets.tcl > $(kamsack_lpm_FLAT_DIR)/budgets_faults/late_input.log 2>&1; then \
	  echo "the budgets took a port group with two budgets"; exit 1; \
	fi
	@grep -q 'where the group needs one' $(kamsack_lpm_FLAT_DIR)/budgets_faults/late_input.log \
	  || { echo "the budgets failed on the late input, but not for its group"; exit 1; }
	@echo "refused late_input: $$(grep -m1 'where the group needs one' $(kamsack_lpm_FLAT_DIR)/budgets_faults/late_input.log | cut -c1-160)"

# FLAT TIMING
# Both levels' final netlists and SPEF, in each mode at each corner. A run that fails leaves
# the others to run, and the target fails at the end.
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
