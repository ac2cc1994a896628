# SPARE CELLS
# Each level's final layout is listed spare by spare, and the list fails on a layout without
# spares or with a spare that is no longer tied off.
SPARE_LEFS := $(foreach lef,$(KIT_CELL_LEFS),--lef $(lef))

# $(call spare_list,DEF,REPORT)
spare_list = $(PYTHON) scripts/spare_list.py --def $(1) $(SPARE_LEFS) > $(2)

define spare_rules
.PHONY: $(1).spares $(1).spares-faults
$(1).spares: $$($(1)_DIR)/6_final.odb
	$$(call spare_list,$$($(1)_DIR)/6_final.def,$$($(1)_DIR)/reports/spares.txt) \
	  || { tail -25 $$($(1)_DIR)/reports/spares.txt; exit 1; }
	@sed -n '/ spare cells and /,$$$$p' $$($(1)_DIR)/reports/spares.txt

# The list must refuse a layout with a known fault.
$(1).spares-faults: $$($(1)_DIR)/6_final.odb
	rm -rf $$($(1)_DIR)/spare_faults && mkdir -p $$($(1)_DIR)/spare_faults
	$(PYTHON) tests/cases/spare_faults.py $$($(1)_DIR)/6_final.def $$($(1)_DIR)/spare_faults
	@for fault in input_cut input_on_logic output_used no_spares; do \
	  if $$(call spare_list,$$($(1)_DIR)/spare_faults/$$$$fault.def,$$($(1)_DIR)/spare_faults/$$$$fault.txt); then \
	    echo "spare list passed $$$$fault, which has a fault"; exit 1; \
	  fi; \
	  echo "refused $$$$fault: $$$$(grep -A1 FAILED $$($(1)_DIR)/spare_faults/$$$$fault.txt | tail -1 | cut -c1-120)"; \
	done
endef

$(eval $(call spare_rules,lpm_slice))
$(eval $(call spare_rules,kamsack_lpm))
