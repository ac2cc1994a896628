# TOOLS
SYNTH_EXE := /usr/local/bin/gatesyn
LAYOUT_EXE := /usr/local/bin/laypnr
EQUIV_EXE := /usr/local/bin/eqcheck
SIM_EXE := /usr/local/bin/poppy

LAYOUT_RUN = $(LAYOUT_EXE) -exit -no_init -threads $(THREADS)
HOLD_REPAIR_TCL := tools/hold_repair.tcl
EQUIV_WALL_S ?= 1800

# SYNTHESIS
# $(call synthesize,LEVEL)
define synthesize
	@mkdir -p $($(1)_DIR)/reports $($(1)_DIR)/logs
	rm -rf $($(1)_DIR)/synth_stages $($(1)_DIR)/synth.run.json
	SYNTH_THREADS=$(THREADS) \
	SYNTH_LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)' \
	SYNTH_LIBS='$(KIT_SS_LIBS) $(KIT_MACRO_LIBS)' \
	SYNTH_DONT_USE='$(KIT_DONT_USE)' \
	SYNTH_TIE_HIGH='$(KIT_TIE_HIGH)' SYNTH_TIE_LOW='$(KIT_TIE_LOW)' \
	SYNTH_TOP=$($(1)_TOP) SYNTH_RTL='$($(1)_RTL)' \
	SYNTH_SDC=$($(1)_SDC) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_STAGES=$($(1)_DIR)/synth_stages SYNTH_REPORTS=$($(1)_DIR)/reports \
	SYNTH_NETLIST=$($(1)_DIR)/synth.v.new \
	$(SYNTH_EXE) --run-record $($(1)_DIR)/synth.run.json tools/synth.tcl \
	  > $($(1)_DIR)/logs/synth.log 2>&1 || { tail -40 $($(1)_DIR)/logs/synth.log; exit 1; }
	mv $($(1)_DIR)/synth.v.new $($(1)_DIR)/synth.v
endef

# EQUIVALENCE
# $(call prove_equivalence,LEVEL,DATABASE). The checker refuses paths through links
# and inputs in its own folder, so it runs in the resolved folder with inputs in in/.
# With two clocks the proof needs control_rule off, which leaves glitches and crossings
# to the crossing check of sign-off.
define prove_equivalence
	rm -rf $($(1)_DIR)/equiv
	mkdir -p $($(1)_DIR)/equiv/in
	DATABASE=$(2) NETLIST=$($(1)_DIR)/equiv/in/layout_full.v \
	  $(LAYOUT_RUN) flow/write_netlist.tcl > $($(1)_DIR)/equiv/write_netlist.log 2>&1
	$(PYTHON) scripts/remove_ports.py --port scan_out \
	  $($(1)_DIR)/equiv/in/layout_full.v $($(1)_DIR)/equiv/in/layout.v
	$(SYNTH_EXE) ref --top $($(1)_TOP) $(foreach lib,$(KIT_SS_LIBS) $(KIT_MACRO_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $($(1)_DIR)/equiv/in/reference.findings \
	  -o $($(1)_DIR)/equiv/in/reference.v $($(1)_RTL) > $($(1)_DIR)/equiv/reference.log 2>&1
	cp -r $($(1)_DIR)/synth_stages $($(1)_DIR)/equiv/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/layout.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$($(1)_TOP)'"; \
	  echo "verilog_design2_top: '$($(1)_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(KIT_SS_LIBS) $(KIT_MACRO_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$($(1)_CLOCKS))]"; \
	  $(if $(word 2,$($(1)_CLOCKS)),echo "control_rule: off";) \
	  echo "constants: {$(subst $(space),$(comma) ,$(foreach pin,$($(1)_SCAN_ENABLES),$(pin):0))}" | sed 's/:0/: 0/g'; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "threads: $(THREADS)"; \
	} > $($(1)_DIR)/equiv/job.yaml
	cd $(realpath $($(1)_DIR))/equiv && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -5 equiv.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: not proved (exit $$status)"; exit 1; fi
endef

# LAYOUT CHECK
# The layout check fails on any message of the timer's setup check except these. STA-3792 says
# that several pins of a block's timing model are driven alike (the top sends u_slice0 its
# level-0 node address as copies of key bits, and hit and corrected flags that stay zero), which
# the model cannot represent and which neither hides nor adds a path. STA-3793 says the same of
# block pins held constant: outside shift mode each slice holds its scan outputs low, so the
# next slice's scan inputs are constant.
export LAYOUT_CHECK_ACCEPTED := STA-3792 STA-3793
