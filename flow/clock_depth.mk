# CLOCK DEPTH AND HOLD BUFFERS
# Reports on the final layouts of both levels, one corner a session, with their SPEF. The
# layouts are only read, so they can come from another build by these variables.
CLOCK_SLICE_DIR ?= $(lpm_slice_DIR)
CLOCK_TOP_DIR ?= $(kamsack_lpm_RELEASE_DIR)
CLOCK_SLICE_VIEWS ?= $(lpm_slice_VIEWS)
CLOCK_DEPTH_DIR ?= $(BUILD)/clocks
CLOCK_CORNERS := ss tt ff

clock_libs_ss := $(KIT_SS_LIBS) $(KIT_MACRO_LIBS)
clock_libs_tt := $(KIT_TT_LIBS) $(KIT_MACRO_LIBS)
clock_libs_ff := $(KIT_FF_LIBS) $(KIT_MACRO_LIBS)

# $(call clock_inputs,FILES) fails before any session if a layout file is missing.
clock_inputs = for file in $(1); do test -f $$file || { echo "missing $$file"; exit 1; }; done

# $(call slice_depth,CORNER,REPORT)
slice_depth = LIBS='$(clock_libs_$(1))' DATABASE=$(CLOCK_SLICE_DIR)/6_final.odb SPEF=$(CLOCK_SLICE_DIR)/6_final.spef \
  SDC=$(lpm_slice_SDC) RC_TCL=$(KIT_RC) CLOCK=lookup_clk CORNER=$(1) REPORT=$(2) \
  PORT_GROUPS='capture in {in_* scan_in*} launch out {out_* scan_out*}' \
  $(LAYOUT_RUN) scripts/clock_depth.tcl

# $(call top_depth,CORNER,REPORT)
top_depth = LIBS='$(clock_libs_$(1)) $(CLOCK_SLICE_VIEWS)/lpm_slice_$(1).lib' \
  DATABASE=$(CLOCK_TOP_DIR)/6_final.odb SPEF=$(CLOCK_TOP_DIR)/6_final.spef \
  SDC=$(kamsack_lpm_SDC) RC_TCL=$(KIT_RC) CLOCK=lookup_clk CORNER=$(1) REPORT=$(2) \
  PORT_GROUPS='key in {key0_* key1_*} result out {res0_* res1_*} {launch into u_slice0} out {u_slice0/in_*} \
    {capture from u_slice7} in {u_slice7/out_*}' \
  $(LAYOUT_RUN) scripts/clock_depth.tcl

# $(call fabric_depth,CORNER,REPORT)
fabric_depth = LIBS='$(clock_libs_$(1)) $(CLOCK_SLICE_VIEWS)/lpm_slice_$(1).lib' \
  DATABASE=$(CLOCK_TOP_DIR)/6_final.odb SPEF=$(CLOCK_TOP_DIR)/6_final.spef \
  SDC=$(kamsack_lpm_SDC) RC_TCL=$(KIT_RC) CLOCK=fabric_clk CORNER=$(1) REPORT=$(2) \
  PORT_GROUPS='{AHB inputs} in {ahb_sel ahb_addr* ahb_trans* ahb_write ahb_size* ahb_wdata* ahb_ready} \
    {AHB outputs} out {ahb_readyout ahb_rdata* ahb_resp}' \
  $(LAYOUT_RUN) scripts/clock_depth.tcl

# $(call flat_depth,CORNER,REPORT)
flat_depth = LIBS='$(clock_libs_$(1)) $(CLOCK_SLICE_VIEWS)/lpm_slice_$(1).lib' \
  TOP=kamsack_lpm SLICE=lpm_slice SLICE_CLOCK_PIN=lookup_clk MACRO_CELL='fakeram_*' \
  CAPTURE_PORTS='in_* scan_in*' LAUNCH_PORTS='out_* scan_out*' \
  TOP_NETLIST=$(CLOCK_TOP_DIR)/6_final.v TOP_SPEF=$(CLOCK_TOP_DIR)/6_final.spef \
  SLICE_NETLIST=$(CLOCK_SLICE_DIR)/6_final.v SLICE_SPEF=$(CLOCK_SLICE_DIR)/6_final.spef \
  SDC=$(kamsack_lpm_SDC) CLOCK=lookup_clk CORNER=$(1) REPORT=$(2) \
  $(LAYOUT_RUN) scripts/clock_depth_flat.tcl

.PHONY: clock-depth
clock-depth:
	@$(call clock_inputs,$(addprefix $(CLOCK_SLICE_DIR)/6_final.,odb spef v) $(addprefix $(CLOCK_TOP_DIR)/6_final.,odb spef v) \
	  $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_SLICE_VIEWS)/lpm_slice_$(corner).lib))
	mkdir -p $(CLOCK_DEPTH_DIR)/logs
	$(foreach corner,$(CLOCK_CORNERS), \
	  $(call slice_depth,$(corner),$(CLOCK_DEPTH_DIR)/slice_$(corner).txt) \
	    > $(CLOCK_DEPTH_DIR)/logs/slice_$(corner).log 2>&1 || { tail -5 $(CLOCK_DEPTH_DIR)/logs/slice_$(corner).log; exit 1; }; \
	  $(call top_depth,$(corner),$(CLOCK_DEPTH_DIR)/top_$(corner).txt) \
	    > $(CLOCK_DEPTH_DIR)/logs/top_$(corner).log 2>&1 || { tail -5 $(CLOCK_DEPTH_DIR)/logs/top_$(corner).log; exit 1; }; \
	  $(call flat_depth,$(corner),$(CLOCK_DEPTH_DIR)/flat_$(corner).txt) \
	    > $(CLOCK_DEPTH_DIR)/logs/flat_$(corner).log 2>&1 || { tail -5 $(CLOCK_DEPTH_DIR)/logs/flat_$(corner).log; exit 1; }; \
	  $(call fabric_depth,$(corner),$(CLOCK_DEPTH_DIR)/fabric_$(corner).txt) \
	    > $(CLOCK_DEPTH_DIR)/logs/fabric_$(corner).log 2>&1 || { tail -5 $(CLOCK_DEPTH_DIR)/logs/fabric_$(corner).log; exit 1; };)
	@for corner in $(CLOCK_CORNERS); do \
	  grep -h -e ', corner' -e 'mean register arrival' -e 'mean arrival' \
	    $(addprefix $(CLOCK_DEPTH_DIR)/,slice_$$corner.txt top_$$corner.txt flat_$$corner.txt fabric_$$corner.txt); \
	done
	$(PYTHON) scripts/hop_spread.py $(CLOCK_DEPTH_DIR) | tee $(CLOCK_DEPTH_DIR)/hop_spread.txt

# HOLD BUFFER GROUPS
# Each group is a label and its tests (scripts/hold_buffers.tcl). The scan group is tried first.
slice_hold_groups := {hop inputs} {start_port *} {hop outputs} {end_port *} {scan shift} {end_pin */SI} \
  {SRAM inputs} {end_cell fakeram_*} \
  {record registers} {end_register {_(key|tag|net|best|valid|live|hit|corrected|uncorrectable)(\[|$$)}}

top_hold_groups := {key port inputs} {start_port {key0_* key1_*}} \
  {hop into u_slice0} {end_pin u_slice0/in_*} {hop from u_slice7} {start_pin u_slice7/out_*} \
  {slice to slice hops} {start_pin u_slice*/out_*} \
  {result registers} {end_port {res0_* res1_*} end_register {^u_egress\.res[01]_}} \
  {synchronizers} {end_register {_sync\.(first|second)_stage}} {fabric_clk side} {end_clock fabric_clk} \
  {scan shift} {end_pin {*/SI u_slice*/scan_in* scan_out*}}

# $(call hold_buffers,CORNER,OUTPUT), which writes OUTPUT.txt and OUTPUT_chains.csv
hold_buffers = LIBS='$(clock_libs_$(1))' DATABASE=$(CLOCK_SLICE_DIR)/6_final.odb SPEF=$(CLOCK_SLICE_DIR)/6_final.spef \
  SDC=$(lpm_slice_SDC) RC_TCL=$(KIT_RC) CLOCKS=lookup_clk CORNER=$(1) HOLD_PATTERN='hold*' \
  HOLD_GROUPS='$(slice_hold_groups)' SCAN_GROUP='scan shift' \
  REPORT=$(2).txt CHAINS=$(2)_chains.csv \
  $(LAYOUT_RUN) scripts/hold_buffers.tcl

# $(call top_hold_buffers,CORNER,OUTPUT). The slices' pins count like ports.
top_hold_buffers = LIBS='$(clock_libs_$(1)) $(CLOCK_SLICE_VIEWS)/lpm_slice_$(1).lib' \
  DATABASE=$(CLOCK_TOP_DIR)/6_final.odb SPEF=$(CLOCK_TOP_DIR)/6_final.spef \
  SDC=$(kamsack_lpm_SDC) RC_TCL=$(KIT_RC) CLOCKS='lookup_clk fabric_clk' CORNER=$(1) HOLD_PATTERN='hold*' \
  BLOCK_CELLS=lpm_slice HOLD_GROUPS='$(top_hold_groups)' SCAN_GROUP='scan shift' \
  REPORT=$(2).txt CHAINS=$(2)_chains.csv \
  $(LAYOUT_RUN) scripts/hold_buffers.tcl

# The hold buffers of each level, by endpoint group, at the two corners that the flow repairs.
# A chain takes its group from FF, where hold is tightest. The spare chains are counted at the
# level's own hold margin, and at the top also at the slice's margin and halfway to it.
CLOCK_HOLD_MARGIN := $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' $(lpm_slice_CONFIG))
CLOCK_TOP_HOLD_MARGIN := $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' $(kamsack_lpm_CONFIG))

.PHONY: hold-buffers hold-buffers-slice hold-buffers-top
hold-buffers: hold-buffers-slice hold-buffers-top

hold-buffers-slice:
	@$(call clock_inputs,$(addprefix $(CLOCK_SLICE_DIR)/6_final.,odb spef))
	mkdir -p $(CLOCK_DEPTH_DIR)/logs
	$(foreach corner,ss ff, \
	  $(call hold_buffers,$(corner),$(CLOCK_DEPTH_DIR)/hold_$(corner)) > $(CLOCK_DEPTH_DIR)/logs/hold_$(corner).log 2>&1 \
	    || { tail -5 $(CLOCK_DEPTH_DIR)/logs/hold_$(corner).log; exit 1; };)
	$(PYTHON) scripts/hold_spare.py --margin $(CLOCK_HOLD_MARGIN) $(CLOCK_DEPTH_DIR)/hold_ff_chains.csv \
	  $(CLOCK_DEPTH_DIR)/hold_ss_chains.csv | tee $(CLOCK_DEPTH_DIR)/hold_spare.txt

hold-buffers-top:
	@$(call clock_inputs,$(addprefix $(CLOCK_TOP_DIR)/6_final.,odb spef) \
	  $(foreach corner,ss ff,$(CLOCK_SLICE_VIEWS)/lpm_slice_$(corner).lib))
	mkdir -p $(CLOCK_DEPTH_DIR)/logs
	$(foreach corner,ss ff, \
	  $(call top_hold_buffers,$(corner),$(CLOCK_DEPTH_DIR)/hold_top_$(corner)) > $(CLOCK_DEPTH_DIR)/logs/hold_top_$(corner).log 2>&1 \
	    || { tail -5 $(CLOCK_DEPTH_DIR)/logs/hold_top_$(corner).log; exit 1; };)
	$(PYTHON) scripts/hold_spare.py --margin $(CLOCK_TOP_HOLD_MARGIN) \
	  --also $$(( ($(CLOCK_TOP_HOLD_MARGIN) + $(CLOCK_HOLD_MARGIN)) / 2 )) --also $(CLOCK_HOLD_MARGIN) \
	  $(CLOCK_DEPTH_DIR)/hold_top_ff_chains.csv $(CLOCK_DEPTH_DIR)/hold_top_ss_chains.csv \
	  | tee $(CLOCK_DEPTH_DIR)/hold_top_spare.txt

# Each report must refuse a layout or setting that it cannot read: a clock net of either
# level without parasitics, a clock that is not there, no hold buffer by the prefix, a hold
# group or a register group that names an instance that is not there, chain files that list
# different chains, and a hop spread table with a corner missing. The last reads the reports
# of clock-depth.
CLOCK_FAULT_DIR := $(CLOCK_DEPTH_DIR)/faults

.PHONY: clock-depth-faults
clock-depth-faults:
	@$(call clock_inputs,$(addprefix $(CLOCK_SLICE_DIR)/6_final.,odb spef) $(addprefix $(CLOCK_TOP_DIR)/6_final.,odb spef) \
	  $(CLOCK_SLICE_VIEWS)/lpm_slice_ss.lib $(CLOCK_DEPTH_DIR)/hold_ss_chains.csv \
	  $(foreach corner,ss ff,$(addprefix $(CLOCK_DEPTH_DIR)/,slice_$(corner).txt top_$(corner).txt flat_$(corner).txt)))
	rm -rf $(CLOCK_FAULT_DIR) && mkdir -p $(CLOCK_FAULT_DIR)
	awk 'FNR == NR { if ($$2 == "clknet_0_lookup_clk") id = $$1; next } \
	  $$1 == "*D_NET" && $$2 == id { skip = 1 } !skip { print } skip && $$1 == "*END" { skip = 0 }' \
	  $(CLOCK_SLICE_DIR)/6_final.spef $(CLOCK_SLICE_DIR)/6_final.spef > $(CLOCK_FAULT_DIR)/no_root_net.spef
	@if $(subst SPEF=$(CLOCK_SLICE_DIR)/6_final.spef,SPEF=$(CLOCK_FAULT_DIR)/no_root_net.spef,$(call slice_depth,ss,/dev/null)) \
	    > $(CLOCK_FAULT_DIR)/no_root_net.log 2>&1; then \
	  echo "clock depth passed a clock net without parasitics"; exit 1; fi
	@echo "refused no_root_net: $$(grep -o 'clock drivers have no parasitics' $(CLOCK_FAULT_DIR)/no_root_net.log)"
	@if $(subst CLOCK=lookup_clk,CLOCK=absent_clk,$(call slice_depth,ss,/dev/null)) > $(CLOCK_FAULT_DIR)/absent_clock.log 2>&1; then \
	  echo "clock depth passed a clock that is not there"; exit 1; fi
	@echo "refused absent_clock: $$(grep -o 'no clock absent_clk.*' $(CLOCK_FAULT_DIR)/absent_clock.log)"
	@if $(subst HOLD_PATTERN='hold*',HOLD_PATTERN='absent*',$(call hold_buffers,ss,$(CLOCK_FAULT_DIR)/no_hold)) > $(CLOCK_FAULT_DIR)/no_hold.log 2>&1; then \
	  echo "hold buffers passed a prefix that matches nothing"; exit 1; fi
	@echo "refused no_hold: $$(grep -o 'no instance matches.*' $(CLOCK_FAULT_DIR)/no_hold.log)"
	head -100 $(CLOCK_DEPTH_DIR)/hold_ss_chains.csv > $(CLOCK_FAULT_DIR)/short_chains.csv
	@if $(PYTHON) scripts/hold_spare.py --margin $(CLOCK_HOLD_MARGIN) $(CLOCK_DEPTH_DIR)/hold_ss_chains.csv \
	    $(CLOCK_FAULT_DIR)/short_chains.csv > $(CLOCK_FAULT_DIR)/short_chains.log 2>&1; then \
	  echo "spare hold chains passed chain files that differ"; exit 1; fi
	@echo "refused short_chains: $$(cat $(CLOCK_FAULT_DIR)/short_chains.log)"
	awk 'FNR == NR { if ($$2 == "clknet_0_fabric_clk") id = $$1; next } \
	  $$1 == "*D_NET" && $$2 == id { skip = 1 } !skip { print } skip && $$1 == "*END" { skip = 0 }' \
	  $(CLOCK_TOP_DIR)/6_final.spef $(CLOCK_TOP_DIR)/6_final.spef > $(CLOCK_FAULT_DIR)/no_fabric_root_net.spef
	@if $(subst SPEF=$(CLOCK_TOP_DIR)/6_final.spef,SPEF=$(CLOCK_FAULT_DIR)/no_fabric_root_net.spef,$(call fabric_depth,ss,/dev/null)) \
	    > $(CLOCK_FAULT_DIR)/no_fabric_root_net.log 2>&1; then \
	  echo "clock depth passed a fabric clock net without parasitics"; exit 1; fi
	@echo "refused no_fabric_root_net: $$(grep -o 'clock drivers have no parasitics' $(CLOCK_FAULT_DIR)/no_fabric_root_net.log)"
	@if $(subst {u_slice0/in_*},{u_slice9/in_*},$(call top_depth,ss,/dev/null)) > $(CLOCK_FAULT_DIR)/absent_slice.log 2>&1; then \
	  echo "clock depth passed a register group at a slice that is not there"; exit 1; fi
	@echo "refused absent_slice: $$(grep -o 'no launch into u_slice0 registers.*' $(CLOCK_FAULT_DIR)/absent_slice.log)"
	@if $(subst HOLD_PATTERN='hold*',HOLD_PATTERN='absent*',$(call top_hold_buffers,ss,$(CLOCK_FAULT_DIR)/no_top_hold)) \
	    > $(CLOCK_FAULT_DIR)/no_top_hold.log 2>&1; then \
	  echo "top hold buffers passed a prefix that matches nothing"; exit 1; fi
	@echo "refused no_top_hold: $$(grep -o 'no instance matches.*' $(CLOCK_FAULT_DIR)/no_top_hold.log)"
	@if $(subst u_slice0/in_*,u_slice9/in_*,$(call top_hold_buffers,ss,$(CLOCK_FAULT_DIR)/absent_group)) \
	    > $(CLOCK_FAULT_DIR)/absent_group.log 2>&1; then \
	  echo "top hold buffers passed a group that matches nothing"; exit 1; fi
	@echo "refused absent_group: $$(grep -o 'group .* matches nothing' $(CLOCK_FAULT_DIR)/absent_group.log)"
	mkdir -p $(CLOCK_FAULT_DIR)/no_ff
	cp $(foreach corner,ss ff,$(addprefix $(CLOCK_DEPTH_DIR)/,slice_$(corner).txt top_$(corner).txt)) \
	  $(CLOCK_DEPTH_DIR)/flat_ss.txt $(CLOCK_FAULT_DIR)/no_ff
	@if $(PYTHON) scripts/hop_spread.py $(CLOCK_FAULT_DIR)/no_ff > $(CLOCK_FAULT_DIR)/no_ff.log 2>&1; then \
	  echo "hop spread passed reports without the flat FF corner"; exit 1; fi
	@echo "refused no_ff: $$(cat $(CLOCK_FAULT_DIR)/no_ff.log)"
