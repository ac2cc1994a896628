# BASE LAYER CHECK OF THE ECO
# The ECO layout may differ from the base layout only in the metal and via layers from
# ECO_LOWEST_LAYER up. Instances are compared in the DEF files, layers by XOR of the GDS files.
BASE_TOP_DIR ?= $(BUILD)/flow/kamsack_lpm
ECO_TOP_DIR ?= $(BUILD)/flow/kamsack_lpm_$(ECO)
ECO_LOWEST_LAYER ?= V1
BASE_CHECK_KIT := --technology $(KIT_DIR)/KLayout/asap7.lyt --tech-lef $(KIT_TECH_LEF)
BASE_CHECK_FAULTS := $(ECO_TOP_DIR)/base_check_faults

# $(call base_check,BASE,ECO,REPORT) with BASE and ECO as paths without .def or .gds
base_check = $(PYTHON) scripts/eco_base_check.py --base-def $(1).def --base-gds $(1).gds \
  --eco-def $(2).def --eco-gds $(2).gds $(BASE_CHECK_KIT) --lowest-layer $(ECO_LOWEST_LAYER) \
  --threads $(THREADS) > $(3)

.PHONY: kamsack_lpm.base-check kamsack_lpm.base-check-faults
kamsack_lpm.base-check: $(BASE_TOP_DIR)/6_final.gds $(ECO_TOP_DIR)/6_final.gds
	mkdir -p $(ECO_TOP_DIR)/reports
	$(call base_check,$(BASE_TOP_DIR)/6_final,$(ECO_TOP_DIR)/6_final,$(ECO_TOP_DIR)/reports/base_check.txt) \
	  || { sed -n '/^BASE LAYER CHECK FAILED/,$$p' $(ECO_TOP_DIR)/reports/base_check.txt | cut -c1-200 | head -40; exit 1; }
	grep '^BASE LAYER CHECK PASSED' $(ECO_TOP_DIR)/reports/base_check.txt > /dev/null
	@sed -n '/^NETS/,/^$$/p;/^CHANGED GDS LAYERS/,/^$$/p;/^BASE LAYER CHECK/p' $(ECO_TOP_DIR)/reports/base_check.txt

# The check must refuse each fault, and both its DEF and its GDS half must name it. A legal
# metal change made on the ECO layout must pass, with its layers, areas and nets reported exactly.
kamsack_lpm.base-check-faults: $(BASE_TOP_DIR)/6_final.gds $(ECO_TOP_DIR)/6_final.gds
	rm -rf $(BASE_CHECK_FAULTS) && mkdir -p $(BASE_CHECK_FAULTS)
	$(PYTHON) tests/cases/eco_base_faults.py write --def $(ECO_TOP_DIR)/6_final.def --gds $(ECO_TOP_DIR)/6_final.gds \
	  $(BASE_CHECK_KIT) $(BASE_CHECK_FAULTS)
	@for fault in cell_moved filler_removed m1_wire; do \
	  report=$(BASE_CHECK_FAULTS)/$$fault.txt; \
	  def_name=$$(awk -F'\t' -v fault=$$fault '$$1 == fault {print $$2}' $(BASE_CHECK_FAULTS)/faults.txt); \
	  gds_name=$$(awk -F'\t' -v fault=$$fault '$$1 == fault {print $$3}' $(BASE_CHECK_FAULTS)/faults.txt); \
	  if [ -z "$$def_name" ] || [ -z "$$gds_name" ]; then echo "no fault $$fault was written"; exit 1; fi; \
	  if $(call base_check,$(BASE_TOP_DIR)/6_final,$(BASE_CHECK_FAULTS)/$$fault,$$report); then \
	    echo "base layer check passed $$fault, which has a fault"; exit 1; \
	  fi; \
	  if ! grep '^BASE LAYER CHECK FAILED' $$report > /dev/null; then \
	    echo "base layer check stopped on $$fault without a verdict"; tail -5 $$report; exit 1; \
	  fi; \
	  if ! sed -n '/^BASE LAYER CHECK FAILED/,$$p' $$report | grep '^  DEF ' | grep -F -- "$$def_name" > /dev/null; then \
	    echo "the DEF half of the check did not name $$def_name in $$fault"; exit 1; \
	  fi; \
	  if ! sed -n '/^BASE LAYER CHECK FAILED/,$$p' $$report | grep '^  GDS ' | grep -F -- "$$gds_name" > /dev/null; then \
	    echo "the GDS half of the check did not name $$gds_name in $$fault"; exit 1; \
	  fi; \
	  echo "refused $$fault:"; \
	  grep -m1 '^  DEF ' $$report | cut -c1-160; \
	  grep '^  GDS ' $$report | grep -F -- "$$gds_name" | sed -n 1p | cut -c1-160; \
	done
	$(call base_check,$(ECO_TOP_DIR)/6_final,$(BASE_CHECK_FAULTS)/metal_change,$(BASE_CHECK_FAULTS)/metal_change.txt) \
	  || { sed -n '/^BASE LAYER CHECK FAILED/,$$p' $(BASE_CHECK_FAULTS)/metal_change.txt | head -20; exit 1; }
	$(PYTHON) tests/cases/eco_base_faults.py expect $(BASE_CHECK_FAULTS)/metal_change.txt \
	  $(BASE_CHECK_FAULTS)/metal_change.expected
