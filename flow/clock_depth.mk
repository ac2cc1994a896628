# CLOCK DEPTH AND HOLD BUFFERS
# Reports on the final layouts of both levels, one corner a session, with their SPEF. The
# layouts are only read, so they can come from another build by these variables.
CLOCK_SLICE_DIR ?= $(lpm_slice_DIR)
CLOCK_TOP_DIR ?= $(kamsack_lpm_DIR)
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
  PORT_GROUPS='key in {key0_* key1_*} result out {res0_* res1_*}' \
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
	    > $(CLOCK_DEPTH_DIR)/logs/flat_$(corner).log 2>&1 || { tail -5 $(CLOCK_DEPTH_DIR)/logs/flat_$(corner).log; exit 1; };)
	@for corner in $(CLOCK_CORNERS); do \
	  grep -h -e ', corner' -e 'mean register arrival' -e 'mean arrival' \
	    $(addprefix $(CLOCK_DEPTH_DIR)/,slice_$$corner.txt top_$$corner.txt flat_$$corner.txt); \
	done
