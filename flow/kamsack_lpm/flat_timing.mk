# SLICE BUDGETS
# The port budgets that the slice was closed against, read from its hand-off constraints in
# each mode. Flat timing holds every copy of the slice to this one set. FLAT_GRADE names the
# speed grade (1200 or 1300), whose budgets and period both levels' constraints then take.
FLAT_GRADE ?= 1300
kamsack_lpm_FLAT_DIR := $(kamsack_lpm_RELEASE_DIR)/flat$(if $(filter-out 1300,$(FLAT_GRADE)),_$(FLAT_GRADE))
kamsack_lpm_BUDGETS := $(kamsack_lpm_FLAT_DIR)/lpm_slice_budgets.txt
kamsack_lpm_SLICE_SDC := $(SLICE_VIEWS)/lpm_slice.sdc
kamsack_lpm_SLICE_BUDGETS = LOOKUP_GRADE=$(FLAT_GRADE) LIBS='$(kamsack_lpm_SLOW_LIBS)' SLICE=lpm_slice \
  NETLIST=$(kamsack_lpm_SLICE_NETLIST) SDC=$(1) MODE=$(2) BUDGETS=$(3)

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
# Both levels' final netlists and SPEF, in each mode at each corner, with every hop held to
# the slice budgets. A run that fails leaves the others to run, and the target fails at the
# end. The hop table takes setup and hold at SS and hold at FF from the four runs.
kamsack_lpm_FLAT = LOOKUP_GRADE=$(FLAT_GRADE) LIBS='$(if $(filter fast,$(1)),$(kamsack_lpm_FAST_LIBS) $(kamsack_lpm_SLICE_FAST_LIB),$(kamsack_lpm_SLOW_LIBS) $(kamsack_lpm_SLICE_LIB))' \
  TOP=kamsack_lpm SLICE=lpm_slice CLOCK=lookup_clk SDC=$(kamsack_lpm_SDC) BUDGETS=$(kamsack_lpm_BUDGETS) \
  TOP_NETLIST=$(kamsack_lpm_VIEWS)/kamsack_lpm.v SLICE_NETLIST=$(kamsack_lpm_SLICE_NETLIST) SLICE_SPEF=$(kamsack_lpm_SLICE_SPEF) \
  CORNER=$(1) MODE=$(2) HOP_CHECKS='$(if $(filter fast,$(1)),hold,setup hold)'
kamsack_lpm_FLAT_INPUTS := $(addprefix $(kamsack_lpm_VIEWS)/kamsack_lpm.,v spef) $(kamsack_lpm_SLICE_NETLIST) $(kamsack_lpm_SLICE_SPEF) \
  scripts/flat_timing.tcl $(kamsack_lpm_SDC) $(kamsack_lpm_BUDGETS)
kamsack_lpm_FLAT_RUNS := slow_func slow_shift fast_func fast_shift

.PHONY: kamsack_lpm.flat-timing kamsack_lpm.flat-timing-faults kamsack_lpm.flat-timing-grades
# Both grades on the same layouts; the target fails at the end if either does.
kamsack_lpm.flat-timing-grades:
	@status=0; \
	for grade in 1200 1300; do \
	  echo "== flat timing at grade $$grade"; \
	  $(MAKE) --no-print-directory kamsack_lpm.flat-timing FLAT_GRADE=$$grade || status=1; \
	done; \
	exit $$status

kamsack_lpm.flat-timing: $(kamsack_lpm_FLAT_INPUTS)
	mkdir -p $(kamsack_lpm_FLAT_DIR)
	rm -f $(kamsack_lpm_FLAT_DIR)/hops*.txt
	@status=0; \
	$(foreach run,$(kamsack_lpm_FLAT_RUNS),$(foreach corner,$(word 1,$(subst _, ,$(run))),$(foreach mode,$(word 2,$(subst _, ,$(run))), \
	  $(call kamsack_lpm_FLAT,$(corner),$(mode)) TOP_SPEF=$(kamsack_lpm_VIEWS)/kamsack_lpm.spef \
	  REPORT=$(kamsack_lpm_FLAT_DIR)/$(run).txt HOPS=$(kamsack_lpm_FLAT_DIR)/hops_$(run).txt \
	  $(LAYOUT_RUN) scripts/flat_timing.tcl > $(kamsack_lpm_FLAT_DIR)/$(run).log 2>&1 || status=1; \
	  head -3 $(kamsack_lpm_FLAT_DIR)/$(run).txt; grep -h 'hop ports' $(kamsack_lpm_FLAT_DIR)/$(run).txt; \
	  tail -1 $(kamsack_lpm_FLAT_DIR)/$(run).log;))) \
	{ head -2 $(kamsack_lpm_FLAT_DIR)/hops_slow_func.txt && \
	  for run in $(kamsack_lpm_FLAT_RUNS); do tail -n +3 $(kamsack_lpm_FLAT_DIR)/hops_$$run.txt || exit 1; done \
	  | sort -s -k1,3 -V; } > $(kamsack_lpm_FLAT_DIR)/hops.txt || status=1; \
	cat $(kamsack_lpm_FLAT_DIR)/hops.txt; \
	exit $$status

# The flat timing check must refuse a hop whose top wire is made far slower while both
# slices keep their budgets: the corner hop's wire out of u_slice2 gets a hundred times its
# resistance. It must also place a hold miss between two slices at the hop where it lies: the
# clock wire into u_slice5 gets a hundred times its resistance, so that the copy's registers
# are clocked late against u_slice4.
kamsack_lpm_FLAT_FAULT = $(call kamsack_lpm_FLAT,slow,func) TOP_SPEF=$(kamsack_lpm_FLAT_DIR)/faults/$(1).spef \
  REPORT=$(kamsack_lpm_FLAT_DIR)/faults/$(1).txt HOPS=$(kamsack_lpm_FLAT_DIR)/faults/hops_$(1).txt \
  $(LAYOUT_RUN) scripts/flat_timing.tcl > $(kamsack_lpm_FLAT_DIR)/faults/$(1).log 2>&1

kamsack_lpm.flat-timing-faults: $(kamsack_lpm_FLAT_INPUTS)
	rm -rf $(kamsack_lpm_FLAT_DIR)/faults && mkdir -p $(kamsack_lpm_FLAT_DIR)/faults
	$(PYTHON) tests/cases/slow_hop_spef.py $(kamsack_lpm_VIEWS)/kamsack_lpm.spef \
	  $(kamsack_lpm_FLAT_DIR)/faults/slow_hop.spef u_slice2 'out_key1[14]' 100
	@if $(call kamsack_lpm_FLAT_FAULT,slow_hop); then \
	  echo "flat timing passed a slow hop"; exit 1; \
	fi
	@grep -q 'meet their slice budgets and fail flat' $(kamsack_lpm_FLAT_DIR)/faults/slow_hop.log \
	  || { echo "flat timing failed the slow hop, but not as a hop that meets its budgets"; exit 1; }
	@echo "refused slow_hop: $$(grep 'FLAT TIMING FAILED' $(kamsack_lpm_FLAT_DIR)/faults/slow_hop.log | cut -c1-160)"
	$(PYTHON) tests/cases/slow_hop_spef.py $(kamsack_lpm_VIEWS)/kamsack_lpm.spef \
	  $(kamsack_lpm_FLAT_DIR)/faults/late_clock.spef u_slice5 lookup_clk 100
	@if $(call kamsack_lpm_FLAT_FAULT,late_clock); then \
	  echo "flat timing passed a slice clocked late"; exit 1; \
	fi
	@awk '$$1 == "u_slice4" && $$3 == "u_slice5" && $$6 == "hold" && $$8 < 0 && $$13 > 0 { found = 1 } \
	  END { exit !found }' $(kamsack_lpm_FLAT_DIR)/faults/hops_late_clock.txt \
	  || { echo "flat timing failed the late clock, but not at the hop from u_slice4 to u_slice5 within its budgets"; exit 1; }
	@echo "refused late_clock: $$(grep 'FLAT TIMING FAILED' $(kamsack_lpm_FLAT_DIR)/faults/late_clock.log | cut -c1-160)"
	@grep '^u_slice4 to u_slice5' $(kamsack_lpm_FLAT_DIR)/faults/hops_late_clock.txt

# HOP HOLD PARTS
# Each hop output that falls short of the output hold budget at FF, read at the early arrival,
# split into its clock, derate and data parts, with a summary by instance. HOP_HOLD_BEFORE names
# the parts file of an earlier build, to set each part beside its earlier value.
HOP_HOLD_BEFORE ?=

.PHONY: kamsack_lpm.hop-hold-parts
kamsack_lpm.hop-hold-parts: $(kamsack_lpm_FLAT_INPUTS)
	mkdir -p $(kamsack_lpm_FLAT_DIR)
	$(foreach mode,func shift,$(call kamsack_lpm_FLAT,fast,$(mode)) TOP_SPEF=$(kamsack_lpm_VIEWS)/kamsack_lpm.spef \
	  PARTS=$(kamsack_lpm_FLAT_DIR)/hop_hold_parts_$(mode).txt REPORT=$(kamsack_lpm_FLAT_DIR)/hop_hold_$(mode).txt \
	  BEFORE=$(if $(HOP_HOLD_BEFORE),$(subst MODE,$(mode),$(HOP_HOLD_BEFORE))) \
	  $(LAYOUT_RUN) scripts/hop_hold_parts.tcl > $(kamsack_lpm_FLAT_DIR)/hop_hold_$(mode).log 2>&1 \
	  || { tail -5 $(kamsack_lpm_FLAT_DIR)/hop_hold_$(mode).log; exit 1; }; \
	  cat $(kamsack_lpm_FLAT_DIR)/hop_hold_$(mode).txt;)

# HOP ALLOWANCES
# The allowances of the slice's flow constraints (flat_hold_allowance, flat_setup_allowance)
# against what the layouts need: each hop output's distance from the mean clock arrival, on
# the slice alone in the flow's mode (hold at FF into 1 fF, setup at SS) and in every copy
# as flat timing reads it, at the 1.3 GHz grade that the flow builds at. The target fails
# when either need exceeds its allowance by more than 0.5 ps. HOP_ALLOWANCE_SLICE names a
# folder with the slice's 6_final.odb, 6_final.spef and views/, HOP_ALLOWANCE_TOP_VIEWS the
# top's views, and HOP_HOLD_ALLOWANCE and HOP_SETUP_ALLOWANCE replace the constraints' values.
# A flat timing run that fails on a check of its own has still written the arrivals, so its
# failure is shown and the comparison holds the arrivals to a full set.
HOP_ALLOWANCE_SLICE ?= $(lpm_slice_DIR)
HOP_ALLOWANCE_TOP_VIEWS ?= $(kamsack_lpm_VIEWS)
HOP_ALLOWANCE_DIR ?= $(kamsack_lpm_RELEASE_DIR)/hop_allowance
HOP_HOLD_ALLOWANCE ?=
HOP_SETUP_ALLOWANCE ?=
hop_allowance_slice_views = $(HOP_ALLOWANCE_SLICE)/views
hop_allowance_libs = $(if $(filter fast,$(1)),$(kamsack_lpm_FAST_LIBS),$(kamsack_lpm_SLOW_LIBS))
hop_allowance_alone = LOOKUP_GRADE=1300 LIBS='$(call hop_allowance_libs,$(1))' CLOCK=lookup_clk CORNER=$(1) \
  DATABASE=$(HOP_ALLOWANCE_SLICE)/6_final.odb SPEF=$(HOP_ALLOWANCE_SLICE)/6_final.spef SDC=$(lpm_slice_SDC) \
  HOP_ARRIVALS=$(HOP_ALLOWANCE_DIR)/alone_$(1).txt \
  $(LAYOUT_RUN) scripts/causes/hop_allowance.tcl > $(HOP_ALLOWANCE_DIR)/alone_$(1).log 2>&1 \
  || { tail -5 $(HOP_ALLOWANCE_DIR)/alone_$(1).log; exit 1; }
hop_allowance_flat = LOOKUP_GRADE=1300 CORNER=$(1) MODE=$(2) TOP=kamsack_lpm SLICE=lpm_slice CLOCK=lookup_clk \
  LIBS='$(call hop_allowance_libs,$(1)) $(hop_allowance_slice_views)/lpm_slice_$(if $(filter fast,$(1)),ff,ss).lib' \
  SDC=$(kamsack_lpm_SDC) BUDGETS=$(HOP_ALLOWANCE_DIR)/lpm_slice_budgets.txt \
  TOP_NETLIST=$(HOP_ALLOWANCE_TOP_VIEWS)/kamsack_lpm.v TOP_SPEF=$(HOP_ALLOWANCE_TOP_VIEWS)/kamsack_lpm.spef \
  SLICE_NETLIST=$(hop_allowance_slice_views)/lpm_slice.v SLICE_SPEF=$(hop_allowance_slice_views)/lpm_slice.spef \
  HOP_CHECKS=hold REPORT=$(HOP_ALLOWANCE_DIR)/flat_$(1)_$(2).txt HOPS=$(HOP_ALLOWANCE_DIR)/hops_$(1)_$(2).txt \
  HOP_ARRIVALS=$(HOP_ALLOWANCE_DIR)/flat_arrivals_$(1)_$(2).txt \
  $(LAYOUT_RUN) scripts/flat_timing.tcl > $(HOP_ALLOWANCE_DIR)/flat_$(1)_$(2).log 2>&1

.PHONY: kamsack_lpm.hop-allowances
kamsack_lpm.hop-allowances: scripts/causes/hop_allowance.tcl scripts/flat_timing.tcl scripts/slice_budgets.tcl \
  scripts/hop_allowance.py $(lpm_slice_SDC) $(kamsack_lpm_SDC)
	rm -rf $(HOP_ALLOWANCE_DIR) && mkdir -p $(HOP_ALLOWANCE_DIR)
	$(foreach mode,func shift,LOOKUP_GRADE=1300 LIBS='$(kamsack_lpm_SLOW_LIBS)' SLICE=lpm_slice \
	  NETLIST=$(hop_allowance_slice_views)/lpm_slice.v SDC=$(hop_allowance_slice_views)/lpm_slice.sdc MODE=$(mode) \
	  BUDGETS=$(HOP_ALLOWANCE_DIR)/lpm_slice_budgets.txt.$(mode) \
	  $(LAYOUT_RUN) scripts/slice_budgets.tcl > $(HOP_ALLOWANCE_DIR)/budgets_$(mode).log 2>&1 \
	  || { tail -3 $(HOP_ALLOWANCE_DIR)/budgets_$(mode).log; exit 1; };)
	cat $(HOP_ALLOWANCE_DIR)/lpm_slice_budgets.txt.func $(HOP_ALLOWANCE_DIR)/lpm_slice_budgets.txt.shift \
	  > $(HOP_ALLOWANCE_DIR)/lpm_slice_budgets.txt
	$(call hop_allowance_alone,fast)
	$(call hop_allowance_alone,slow)
	$(foreach corner,fast slow,$(foreach mode,func shift,$(call hop_allowance_flat,$(corner),$(mode)) \
	  || echo "flat timing at $(corner) in $(mode): $$(tail -1 $(HOP_ALLOWANCE_DIR)/flat_$(corner)_$(mode).log)";))
	$(PYTHON) scripts/hop_allowance.py --constraints $(lpm_slice_SDC) --budgets $(HOP_ALLOWANCE_DIR)/lpm_slice_budgets.txt \
	  --alone $(HOP_ALLOWANCE_DIR)/alone_fast.txt $(HOP_ALLOWANCE_DIR)/alone_slow.txt \
	  --flat $(foreach corner,fast slow,$(foreach mode,func shift,$(HOP_ALLOWANCE_DIR)/flat_arrivals_$(corner)_$(mode).txt)) \
	  $(if $(HOP_HOLD_ALLOWANCE),--hold-allowance $(HOP_HOLD_ALLOWANCE)) \
	  $(if $(HOP_SETUP_ALLOWANCE),--setup-allowance $(HOP_SETUP_ALLOWANCE)) \
	  --table $(HOP_ALLOWANCE_DIR)/hop_allowances.txt --report $(HOP_ALLOWANCE_DIR)/report.txt
