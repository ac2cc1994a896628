# SPARE CELLS
# Each level's final layout is listed spare by spare, and the list fails on a layout without
# spares or with a spare that is no longer tied off. Spares that an ECO took are named by its
# report, and must be wired in instead.
SPARE_LEFS := $(foreach lef,$(KIT_CELL_LEFS),--lef $(lef))

# Each lane's port registers, named by SPARE_PORT_REGISTERS in the level's config.mk, must have
# these free spares within reach, counted for that lane alone.
SPARE_REACH := 30
SPARE_NEED := inv:2 nand2:1 nor2:1

# $(call spare_list,DEF,REPORT,USED)
spare_list = $(PYTHON) scripts/spare_list.py --def $(1) $(SPARE_LEFS) $(if $(3),--used-report $(3)) \
  --flow-dir flow --reach $(SPARE_REACH) --need $(SPARE_NEED) > $(2)

# $(call spare_rules,LEVEL,LAYOUT FOLDER,ECO REPORT,PORT REGISTER)
define spare_rules
.PHONY: $(1).spares $(1).spares-faults
$(1).spares: $(2)/6_final.odb
	$$(call spare_list,$(2)/6_final.def,$(2)/reports/spares.txt,$(3)) \
	  || { tail -25 $(2)/reports/spares.txt; exit 1; }
	@sed -n '/ spare cells and /,$$$$p' $(2)/reports/spares.txt

# The list must refuse a layout with a known fault.
$(1).spares-faults: $(2)/6_final.odb
	rm -rf $(2)/spare_faults && mkdir -p $(2)/spare_faults
	$(PYTHON) tests/cases/spare_faults.py $(2)/6_final.def $(2)/spare_faults '$(4)'
	@for fault in input_cut input_on_logic output_used no_spares group_moved; do \
	  if $$(call spare_list,$(2)/spare_faults/$$$$fault.def,$(2)/spare_faults/$$$$fault.txt,$(3)); then \
	    echo "spare list passed $$$$fault, which has a fault"; exit 1; \
	  fi; \
	  echo "refused $$$$fault: $$$$(grep -A1 FAILED $(2)/spare_faults/$$$$fault.txt | tail -1 | cut -c1-120)"; \
	done
endef

$(eval $(call spare_rules,lpm_slice,$(lpm_slice_DIR),,lanes[0].hit))
$(eval $(call spare_rules,kamsack_lpm,$(kamsack_lpm_RELEASE_DIR),,u_egress.res0_hit))
