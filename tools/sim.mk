# SIMULATION
SIM_DIR := $(BUILD)/sim
SIM_STAGE ?= 3_place
SIM_THREADS ?= 4
SIM_RUN = $(SIM_EXE) sim --timescale 1ns/1ps --threads $(SIM_THREADS)
SIM_NETLIST_RUN = $(SIM_RUN) -nospecify

# The kit models only its RVT cells. The other flavours are copies under their own names.
SIM_CELL_MODELS := $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
SIM_SRAM_MODEL := tb/models/fakeram_256x64.v
# The RTL and the top's layout that the runs read: rtl/ and the top's own folder, or an ECO's copy
# of the RTL and its layout (SIM_RTL_DIR, SIM_TOP_LAYOUT).
SIM_RTL_DIR ?= rtl
SIM_TOP_LAYOUT ?= kamsack_lpm
SIM_RTL := $(sort $(patsubst rtl/%,$(SIM_RTL_DIR)/%,$(lpm_slice_RTL) $(kamsack_lpm_RTL))) tb/models/ICGx1_ASAP7_75t_R.v $(SIM_SRAM_MODEL)
SIM_SLICES := u_slice0,u_slice1,u_slice2,u_slice3,u_slice4,u_slice5,u_slice6,u_slice7

$(SIM_DIR)/models/cells.f: $(SIM_CELL_MODELS) tools/sim.mk
	@[ -n "$(SIM_CELL_MODELS)" ] || { echo "no cell models in $(KIT_DIR)/verilog/stdcell"; exit 1; }
	rm -rf $(SIM_DIR)/models && mkdir -p $(SIM_DIR)/models
	for model in $(SIM_CELL_MODELS); do \
	  for flavour in $(KIT_VTS); do \
	    copy=$(abspath $(SIM_DIR))/models/$${flavour}_$$(basename $$model); \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $$copy; \
	    echo $$copy >> $@.new; \
	  done; \
	done
	mv $@.new $@

# NETLISTS
# Written from the current database on every run, with the chain report of the same moment. The
# chains are ordered again once the clock tree is built, which has a report of its own.
SIM_CHAIN_REPORT = $(if $(filter 2_% 3_%,$(SIM_STAGE)),scan_chains.txt,scan_chains_ordered.txt)
# $(call sim_netlist,LEVEL,LAYOUT FOLDER)
define sim_netlist
$(SIM_DIR)/netlist/$(1).v: $(BUILD)/flow/$(2)/$(SIM_STAGE).odb FORCE
	@mkdir -p $$(dir $$@)
	DATABASE=$$< NETLIST=$$@.new $(LAYOUT_EXE) -exit -no_init -threads $(SIM_THREADS) flow/write_netlist.tcl \
	  > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	cp $(BUILD)/flow/$(1)/reports/$$(SIM_CHAIN_REPORT) $(SIM_DIR)/netlist/$(1).chains.txt
	mv $$@.new $$@
endef

$(eval $(call sim_netlist,lpm_slice,lpm_slice))
$(eval $(call sim_netlist,kamsack_lpm,$(SIM_TOP_LAYOUT)))

SIM_NETLISTS := $(SIM_DIR)/netlist/lpm_slice.v $(SIM_DIR)/netlist/kamsack_lpm.v

# FOUR-STATE RESET
# $(call four_state,NAME,SOURCES,RUN). The RTL run also binds the check of the reset exchange's
# registers (tb/exchange_known.sv), whose names the netlists do not keep.
define four_state
	@mkdir -p $(SIM_DIR)/four_state
	printf '%s\n' $(abspath $(2)) $(abspath tb/four_state_tb.sv) > $(SIM_DIR)/four_state/$(1).f
	$(3) -f $(SIM_DIR)/four_state/$(1).f --top four_state_tb > $(SIM_DIR)/four_state/$(1).log 2>&1 \
	  || { grep -E 'FAIL|error' $(SIM_DIR)/four_state/$(1).log | head -30; echo "four-state $(1): failed"; exit 1; }
	grep -q '^FOUR-STATE PASS' $(SIM_DIR)/four_state/$(1).log || { tail -20 $(SIM_DIR)/four_state/$(1).log; exit 1; }
	$(if $(filter tb/exchange_known.sv,$(2)),grep '^EXCHANGE PASS' $(SIM_DIR)/four_state/$(1).log \
	  || { echo "four-state $(1): no verdict of the exchange check"; exit 1; })
	sed -n '/ output /,$$p' $(SIM_DIR)/four_state/$(1).log
endef

.PHONY: four-state four-state-faults
four-state: $(SIM_DIR)/models/cells.f $(SIM_NETLISTS)
	$(call four_state,rtl,$(SIM_RTL) tb/exchange_known.sv,$(SIM_RUN))
	$(call four_state,netlist,$(shell cat $(SIM_DIR)/models/cells.f 2>/dev/null) $(SIM_SRAM_MODEL) $(SIM_NETLISTS),$(SIM_NETLIST_RUN))

# The bench must refuse the RTL with the reset of one result flag removed.
four-state-faults:
	rm -rf $(SIM_DIR)/four_state_faults && mkdir -p $(SIM_DIR)/four_state_faults
	$(PYTHON) tests/cases/sim_faults.py reset_removed --out $(SIM_DIR)/four_state_faults/rtl $(filter-out tb/%,$(SIM_RTL))
	printf '%s\n' $(abspath $(SIM_DIR)/four_state_faults/rtl)/*.v $(abspath $(filter tb/%,$(SIM_RTL)) tb/four_state_tb.sv) \
	  > $(SIM_DIR)/four_state_faults/rtl.f
	@if $(SIM_RUN) -f $(SIM_DIR)/four_state_faults/rtl.f --top four_state_tb > $(SIM_DIR)/four_state_faults/rtl.log 2>&1; then \
	  echo "four-state bench passed the RTL without the reset of res0_hit"; exit 1; \
	fi
	@grep -q 'res0_hit is unknown' $(SIM_DIR)/four_state_faults/rtl.log \
	  || { echo "four-state bench failed the faulty RTL, but not on res0_hit"; tail -20 $(SIM_DIR)/four_state_faults/rtl.log; exit 1; }
	@echo "refused the RTL without the reset of res0_hit: $$(grep -m1 'res0_hit is unknown' $(SIM_DIR)/four_state_faults/rtl.log)"
	$(PYTHON) tests/cases/sim_faults.py settle_removed --out $(SIM_DIR)/four_state_faults/settle $(filter-out tb/%,$(SIM_RTL))
	printf '%s\n' $(abspath $(SIM_DIR)/four_state_faults/settle)/*.v $(abspath $(filter tb/%,$(SIM_RTL)) tb/four_state_tb.sv tb/exchange_known.sv) \
	  > $(SIM_DIR)/four_state_faults/settle.f
	@if $(SIM_RUN) -f $(SIM_DIR)/four_state_faults/settle.f --top four_state_tb > $(SIM_DIR)/four_state_faults/settle.log 2>&1; then \
	  echo "four-state bench passed the RTL whose lookup request outlives any reset"; exit 1; \
	fi
	@grep -q 'EXCHANGE FAIL at' $(SIM_DIR)/four_state_faults/settle.log \
	  || { echo "four-state bench failed the faulty RTL, but not in the exchange check"; tail -20 $(SIM_DIR)/four_state_faults/settle.log; exit 1; }
	@echo "refused the RTL whose lookup request outlives any reset: $$(grep -m1 'EXCHANGE FAIL at' $(SIM_DIR)/four_state_faults/settle.log)"

# SCAN SHIFT
SIM_SCAN_MODELS = --model-list $(SIM_DIR)/models/cells.f --models $(SIM_SRAM_MODEL)
SIM_SCAN_SLICE_NETLIST = --netlist $(SIM_DIR)/netlist/lpm_slice.v --top lpm_slice
SIM_SCAN_SLICE = $(SIM_SCAN_SLICE_NETLIST) --report $(SIM_DIR)/netlist/lpm_slice.chains.txt
SIM_SCAN_TOP = --netlist $(SIM_DIR)/netlist/lpm_slice.v --netlist $(SIM_DIR)/netlist/kamsack_lpm.v --top kamsack_lpm \
  --report $(SIM_DIR)/netlist/kamsack_lpm.chains.txt --inner-report $(SIM_DIR)/netlist/lpm_slice.chains.txt \
  --through $(SIM_SLICES)

# $(call scan_chains,DIR,TRACE OPTIONS)
define scan_chains
	@mkdir -p $(1)
	$(PYTHON) scripts/scan_chains.py $(2) $(SIM_SCAN_MODELS) --parameters $(1)/scan_chains.svh > $(1)/chains.log \
	  || { cat $(1)/chains.log; exit 1; }
	cat $(1)/chains.log
endef

# $(call scan_shift,DIR,NETLISTS,DEFINES,LOG)
define scan_shift
	printf '%s\n' $(shell cat $(SIM_DIR)/models/cells.f 2>/dev/null) $(abspath $(SIM_SRAM_MODEL) $(2) tb/scan_shift_tb.sv) > $(4).f
	$(SIM_NETLIST_RUN) -f $(4).f --top scan_shift_tb +incdir+$(abspath $(1)) $(3) > $(4) 2>&1
endef

.PHONY: scan-shift scan-shift-faults
scan-shift: $(SIM_DIR)/models/cells.f $(SIM_NETLISTS)
	$(call scan_chains,$(SIM_DIR)/scan/lpm_slice,$(SIM_SCAN_SLICE))
	$(call scan_shift,$(SIM_DIR)/scan/lpm_slice,$(SIM_DIR)/netlist/lpm_slice.v,,$(SIM_DIR)/scan/lpm_slice/shift.log) \
	  || { grep -E 'FAIL|error' $(SIM_DIR)/scan/lpm_slice/shift.log | head -20; exit 1; }
	grep -q '^SCAN SHIFT PASS' $(SIM_DIR)/scan/lpm_slice/shift.log
	sed -n '/^chain /,$$p' $(SIM_DIR)/scan/lpm_slice/shift.log
	$(call scan_chains,$(SIM_DIR)/scan/kamsack_lpm,$(SIM_SCAN_TOP))
	$(call scan_shift,$(SIM_DIR)/scan/kamsack_lpm,$(SIM_NETLISTS),+define+SCAN_TOP,$(SIM_DIR)/scan/kamsack_lpm/shift.log) \
	  || { grep -E 'FAIL|error' $(SIM_DIR)/scan/kamsack_lpm/shift.log | head -20; exit 1; }
	grep -q '^SCAN SHIFT PASS' $(SIM_DIR)/scan/kamsack_lpm/shift.log
	sed -n '/^chain /,$$p' $(SIM_DIR)/scan/kamsack_lpm/shift.log

# Each planted fault must be refused both by the chain trace and by the shift run, which
# keeps the lengths and polarities of the good netlist.
SIM_FAULT_DIR := $(SIM_DIR)/scan_faults

# $(call refuse_scan_fault,NAME,TRACE OPTIONS,NETLISTS,DEFINES,PARAMETER FOLDER)
define refuse_scan_fault
	@if $(PYTHON) scripts/scan_chains.py $(2) $(SIM_SCAN_MODELS) > $(SIM_FAULT_DIR)/$(1).chains.log; then \
	  echo "chain trace passed the $(1) fault"; exit 1; \
	fi
	@grep -q '^SCAN CHAINS FAILED' $(SIM_FAULT_DIR)/$(1).chains.log || { cat $(SIM_FAULT_DIR)/$(1).chains.log; exit 1; }
	@echo "chain trace refused $(1): $$(grep -A1 FAILED $(SIM_FAULT_DIR)/$(1).chains.log | tail -1)"
	@printf '%s\n' $$(cat $(SIM_DIR)/models/cells.f) $(abspath $(SIM_SRAM_MODEL) $(3) tb/scan_shift_tb.sv) \
	  > $(SIM_FAULT_DIR)/$(1).f
	@if $(SIM_NETLIST_RUN) -f $(SIM_FAULT_DIR)/$(1).f --top scan_shift_tb +incdir+$(abspath $(5)) $(4) \
	    > $(SIM_FAULT_DIR)/$(1).log 2>&1; then \
	  echo "shift run passed the $(1) fault"; exit 1; \
	fi
	@grep -q '^SCAN FAIL' $(SIM_FAULT_DIR)/$(1).log || { tail -20 $(SIM_FAULT_DIR)/$(1).log; exit 1; }
	@echo "shift run refused $(1): $$(grep -m1 '^SCAN FAIL' $(SIM_FAULT_DIR)/$(1).log)"
endef

SIM_FAULT_TOP = --netlist $(SIM_DIR)/netlist/lpm_slice.v --netlist $(SIM_FAULT_DIR)/mixed.v --top kamsack_lpm \
  --report $(SIM_DIR)/netlist/kamsack_lpm.chains.txt --inner-report $(SIM_DIR)/netlist/lpm_slice.chains.txt \
  --through $(SIM_SLICES)

scan-shift-faults: $(SIM_DIR)/models/cells.f $(SIM_NETLISTS)
	rm -rf $(SIM_FAULT_DIR) && mkdir -p $(SIM_FAULT_DIR)
	$(call scan_chains,$(SIM_FAULT_DIR)/lpm_slice,$(SIM_SCAN_SLICE)) > /dev/null
	$(call scan_chains,$(SIM_FAULT_DIR)/kamsack_lpm,$(SIM_SCAN_TOP)) > /dev/null
	$(PYTHON) tests/cases/sim_faults.py scan_cut $(SIM_SCAN_SLICE_NETLIST) $(SIM_SCAN_MODELS) --chain 3 \
	  --out $(SIM_FAULT_DIR)/cut.v
	$(PYTHON) tests/cases/sim_faults.py scan_inverted $(SIM_SCAN_SLICE_NETLIST) $(SIM_SCAN_MODELS) --chain 5 \
	  --out $(SIM_FAULT_DIR)/inverted.v
	$(PYTHON) tests/cases/sim_faults.py chain_length --report $(SIM_DIR)/netlist/lpm_slice.chains.txt \
	  --parameters $(SIM_FAULT_DIR)/lpm_slice/scan_chains.svh --chain 6 --out $(SIM_FAULT_DIR)/length
	$(PYTHON) tests/cases/sim_faults.py scan_mixed --netlist $(SIM_DIR)/netlist/lpm_slice.v \
	  --netlist $(SIM_DIR)/netlist/kamsack_lpm.v --top kamsack_lpm $(SIM_SCAN_MODELS) --out $(SIM_FAULT_DIR)/mixed.v
	$(call refuse_scan_fault,cut,--netlist $(SIM_FAULT_DIR)/cut.v --top lpm_slice \
	  --report $(SIM_DIR)/netlist/lpm_slice.chains.txt,$(SIM_FAULT_DIR)/cut.v,,$(SIM_FAULT_DIR)/lpm_slice)
	$(call refuse_scan_fault,inverted,--netlist $(SIM_FAULT_DIR)/inverted.v --top lpm_slice \
	  --report $(SIM_DIR)/netlist/lpm_slice.chains.txt,$(SIM_FAULT_DIR)/inverted.v,,$(SIM_FAULT_DIR)/lpm_slice)
	$(call refuse_scan_fault,length,$(SIM_SCAN_SLICE_NETLIST) --report $(SIM_FAULT_DIR)/length/scan_chains.txt,\
	  $(SIM_DIR)/netlist/lpm_slice.v,,$(SIM_FAULT_DIR)/length)
	$(call refuse_scan_fault,mixed,$(SIM_FAULT_TOP),$(SIM_DIR)/netlist/lpm_slice.v $(SIM_FAULT_DIR)/mixed.v,\
	  +define+SCAN_TOP,$(SIM_FAULT_DIR)/kamsack_lpm)

# CLOCK GATES
# The bench with the clock gate checker bound to every gate, in each run of the bench. The
# checker reaches inside the design, so it runs here and not in sign-off's bench.
GATE_RUNS := $(shell $(PYTHON) -c "import json; print(' '.join(arg.split()[0].split('=')[1] for arg in json.load(open('design.json'))['bench']['plusargs']))")
GATE_DIR := $(SIM_DIR)/clock_gates
GATE_PLUSARGS ?= +expect=tests/cases/release_1_2/

# $(call gate_runs,FOLDER,RTL) runs every bench run on the RTL and fails unless each passes
define gate_runs
	@mkdir -p $(1)
	printf '%s\n' $(abspath tb/kamsack_lpm_tb.sv tb/clock_gate_check.sv $(2)) > $(1)/files.f
	@failed=""; \
	for run in $(GATE_RUNS); do \
	  $(SIM_RUN) -Itb -f $(1)/files.f --top kamsack_lpm_tb +test=$$run $(GATE_PLUSARGS) > $(1)/$$run.log 2>&1 || true; \
	  if grep -q '^BENCH PASS' $(1)/$$run.log && ! grep -q -i -E 'BENCH FAIL|^error' $(1)/$$run.log; then \
	    echo "$$run: pass, $$(grep -c '^GATE ' $(1)/$$run.log) gates"; \
	  else \
	    echo "$$run: FAIL: $$(grep -m1 -i -E 'FAIL|^error' $(1)/$$run.log | cut -c1-160)"; failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "clock gate check failed in:$$failed"; exit 1; fi
endef

.PHONY: clock-gates clock-gates-faults
clock-gates:
	$(call gate_runs,$(GATE_DIR)/rtl,$(SIM_RTL))

# The check must refuse the RTL with the slice's launch gate enabled in every cycle.
clock-gates-faults:
	rm -rf $(GATE_DIR)/faults && mkdir -p $(GATE_DIR)/faults
	$(PYTHON) tests/cases/sim_faults.py gate_always_on --out $(GATE_DIR)/faults/rtl $(filter-out tb/%,$(SIM_RTL))
	@if $(MAKE) --no-print-directory GATE_RUNS=registers GATE_FAULT_RTL=1 clock-gates-fault-run > $(GATE_DIR)/faults/run.log 2>&1; then \
	  echo "clock gate check passed a gate enabled in every cycle"; exit 1; \
	fi
	@echo "refused the launch gate enabled in every cycle: $$(grep -m1 'FAIL' $(GATE_DIR)/faults/run.log | cut -c1-160)"

.PHONY: clock-gates-fault-run
clock-gates-fault-run:
	$(call gate_runs,$(GATE_DIR)/faults/sim,$(wildcard $(GATE_DIR)/faults/rtl/*.v) $(filter tb/%,$(SIM_RTL)))
