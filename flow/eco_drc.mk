# DRC OF THE ECO REGION
# The kit's deck runs on the region that the ECO changed, cut the same way from both layouts,
# and every marker of the ECO's cut must stand at the same place in the base layout's cut.
BASE_TOP_DIR ?= $(BUILD)/flow/kamsack_lpm
ECO_TOP_DIR ?= $(BUILD)/flow/kamsack_lpm_$(ECO)
KLAYOUT ?= klayout
ECO_DRC_DECK := $(KIT_DIR)/drc/asap7.lydrc
ECO_DRC_REPORT := $(ECO_TOP_DIR)/reports/eco_drc.txt
ECO_DRC_WORK := $(ECO_TOP_DIR)/eco_drc
ECO_DRC_FAULTS := $(ECO_TOP_DIR)/eco_drc_faults

# The deck reaches at most 1 um on a metal or via layer (M8 and M9 spacing of edges of 1 um or
# more). A marker that a change can move reads the layout up to 2 um from it, and a marker made
# by the cut reads 2 um into the region, so a margin of 3 um keeps the two apart. Each tile reads
# 2 um beyond its square and counts only the markers that touch the square.
ECO_DRC_MARGIN ?= 3
ECO_DRC_TILE ?= 20
ECO_DRC_BORDER ?= 2

# The kit's own vias and cells break these rules wherever they stand, in every stock block too
# (every V5 via of the base layout carries a V5.M6.AUX.2 marker, for example). Sign-off's DRC
# leaves the same twelve rules unjudged. New markers of them are counted and not judged, and
# each must also be broken in the base clip.
ECO_DRC_STOCK_RULES := V2.M3.AUX.2 V4.M5.AUX.2 V5.M6.AUX.2 V7.M8.AUX.2 M1.S.2 LIG.S.4-5 M4.S.5 M5.S.5 \
  LIG.LISD.S.7 V0.S.1 M4.S.3 M4.S.4

# $(call eco_drc,BASE_GDS,ECO_GDS,WORK,REPORT). The deck sets its own thread count, but on a
# flat tile it keeps to one core, so THREADS tiles run at once.
eco_drc = $(PYTHON) scripts/eco_drc.py --base-gds $(1) --eco-gds $(2) --deck $(ECO_DRC_DECK) \
  --klayout $(KLAYOUT) --work $(3) --margin $(ECO_DRC_MARGIN) --tile $(ECO_DRC_TILE) \
  --border $(ECO_DRC_BORDER) --threads $(THREADS) $(addprefix --stock-rule ,$(ECO_DRC_STOCK_RULES)) > $(4)

.PHONY: kamsack_lpm.eco-drc kamsack_lpm.eco-drc-faults
kamsack_lpm.eco-drc: $(BASE_TOP_DIR)/6_final.gds $(ECO_TOP_DIR)/6_final.gds
	mkdir -p $(ECO_TOP_DIR)/reports
	rm -rf $(ECO_DRC_WORK)
	$(call eco_drc,$(BASE_TOP_DIR)/6_final.gds,$(ECO_TOP_DIR)/6_final.gds,$(ECO_DRC_WORK),$(ECO_DRC_REPORT)) \
	  || { sed -n '/^ECO DRC FAILED/,$$p' $(ECO_DRC_REPORT) | cut -c1-200 | head -40; exit 1; }
	grep '^ECO DRC PASSED' $(ECO_DRC_REPORT) > /dev/null
	@sed -n '/^REGION/p;/^RULES/,$$p' $(ECO_DRC_REPORT)

# An M3 rectangle planted beside an ECO wire, closer than the minimum spacing, must be refused
# with a marker of that rule at the rectangle.
kamsack_lpm.eco-drc-faults: $(BASE_TOP_DIR)/6_final.gds $(ECO_TOP_DIR)/6_final.gds
	rm -rf $(ECO_DRC_FAULTS) && mkdir -p $(ECO_DRC_FAULTS)
	$(PYTHON) tests/cases/eco_drc_faults.py write --base-gds $(BASE_TOP_DIR)/6_final.gds \
	  --eco-gds $(ECO_TOP_DIR)/6_final.gds $(ECO_DRC_FAULTS)
	@if $(call eco_drc,$(BASE_TOP_DIR)/6_final.gds,$(ECO_DRC_FAULTS)/m3_space.gds,$(ECO_DRC_FAULTS)/work,$(ECO_DRC_FAULTS)/m3_space.txt); then \
	  echo "ECO DRC passed m3_space, which has a fault"; exit 1; \
	fi
	$(PYTHON) tests/cases/eco_drc_faults.py expect $(ECO_DRC_FAULTS)/m3_space.txt $(ECO_DRC_FAULTS)/faults.txt
