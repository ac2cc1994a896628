PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_DIR := $(PROJECT_ROOT)/flow/kamsack_lpm

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = kamsack_lpm
export DESIGN_NICKNAME = kamsack_lpm
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/flow/kamsack_lpm/synth.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/kamsack_lpm.sdc
export LEVEL_SDC = $(SDC_FILE)

# LIBRARIES
# The slices enter as hardened blocks, by the abstract of the slice's own layout.
SLICE_LEF ?= $(PROJECT_ROOT)/build/flow/lpm_slice/views/lpm_slice.lef
SLICE_LIB ?= $(PROJECT_ROOT)/build/flow/lpm_slice/views/lpm_slice_ss.lib
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_LIBS = $(SLICE_LIB)
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQNx1_* DHLx* DLLx*

# OUTLINE
# Five slices and four channels span the width, with end margins for the corner hop and the
# result outputs, and the die is the 2:1 bounding box of the L.
export TOP_CHANNEL = 10.8
export TOP_END_MARGIN = 15.12
export TOP_EDGE_MARGIN = 10.8
export TOP_CORE_INSET = 1.08
TOP_DIE := $(shell awk -v c=$(TOP_CHANNEL) -v e=$(TOP_END_MARGIN) \
  '$$1 == "SIZE" { w = 5 * $$2 + 4 * c + 2 * e; printf "%.3f %.3f", w, w / 2; exit }' $(SLICE_LEF))
export DIE_AREA = 0 0 $(TOP_DIE)
export CORE_AREA = $(TOP_CORE_INSET) $(TOP_CORE_INSET) \
  $(shell echo $(TOP_DIE) | awk -v i=$(TOP_CORE_INSET) '{ printf "%.3f %.3f", $$1 - i, $$2 - i }')

# FLOORPLAN
export FOOTPRINT_TCL = $(LEVEL_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PRE_TAPCELL_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export SCAN_ENABLE_PORT = scan_en
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/global_place.tcl
export SCAN_CHAIN_REPORT = $(PROJECT_ROOT)/build/flow/kamsack_lpm/reports/scan_chains.txt
# Clocks are still ideal here, so the repair after placement sees no hold check. It also takes
# the cell list, which it would otherwise not read.
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(LEVEL_DIR)/place_repair.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_ROOT)/flow/hold_restore_place.tcl
export SPARE_REGIONS = 8 3
export SPARE_SET = INVx2_ASAP7_75t_R:2 NAND2x1_ASAP7_75t_R:1 NOR2x1_ASAP7_75t_R:1 AO22x1_ASAP7_75t_R:1 \
  SDFHx1_ASAP7_75t_R:1 ICGx1_ASAP7_75t_R:1
# Each lane's result port registers and its key port valid register get groups of their own,
# set as in the slice.
export SPARE_PORT_REGISTERS = u_egress.res{lane}_valid u_egress.res{lane}_hit u_egress.res{lane}_uncorrectable \
  u_ingress.port_valid[{lane}]
export SPARE_PORT_LANES = 2
export SPARE_PORT_SET = INVx2_ASAP7_75t_R:3 NAND2x1_ASAP7_75t_R:1 NOR2x1_ASAP7_75t_R:2
export SPARE_PORT_SPREAD = 20

# CLOCK TREE
# Both corners from here on, so that hold is repaired where it is signed off. Each corner
# reads the slice view written for it.
SLICE_FAST_LIB ?= $(PROJECT_ROOT)/build/flow/lpm_slice/views/lpm_slice_ff.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_FAST_LIB)
export PRE_CTS_TCL = $(LEVEL_DIR)/cts.tcl
export CLOCK_TRUNK_CELLS = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
export CLOCK_ROOT_CELL = BUFx16f_ASAP7_75t_SL
export CTS_ARGS = -buf_list {$(CLOCK_TRUNK_CELLS)} -root_buf $(CLOCK_ROOT_CELL) -max_skew 25
export CLOCK_BRANCHES_TCL = $(LEVEL_DIR)/clock_branches.tcl
# Each slice view's clock report gives the slice's mean register arrival at several slews of
# its clock pin, read here as pairs of slew and arrival, the slow view's and the fast view's.
SLICE_CLOCK ?= $(PROJECT_ROOT)/build/flow/lpm_slice/views/lpm_slice_ss_clock.txt
SLICE_FAST_CLOCK ?= $(subst _ss_clock,_ff_clock,$(SLICE_CLOCK))
slice_insertion = $(shell sed -n 's/^lookup_clk mean register arrival \([0-9.]*\) ps at a clock pin slew of \([0-9.]*\) ps$$/\2 \1/p' $(1))
export SLICE_INSERTION = $(call slice_insertion,$(SLICE_CLOCK))
export SLICE_FAST_INSERTION = $(call slice_insertion,$(SLICE_FAST_CLOCK))
export CLOCK_BALANCE_INPUTS = key0_* key1_*
export CLOCK_BALANCE_OUTPUTS = res0_* res1_*
# The port registers are balanced on the slices' mean itself, with no lead, and must come within
# 15 ps of every copy's mean at both corners. The allowance is how much later the balance's
# estimates put the port registers against the copies than the routed wires do: 2.9 ps at SS
# and 3.2 ps at FF when this flow took release 1.3's placed top from the tree to the final
# layout.
export SLICE_CLOCK_LEAD = 0
export SLICE_CLOCK_ALLOWANCE = 4
export SLICE_CLOCK_WINDOW = 15
export SLICE_BRANCH_SKEW = 10
export SLICE_BRANCH_CELLS = BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export SLICE_BRANCH_STEP = 150
export SLICE_LEAF_CELLS = BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL \
  BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL
export SLICE_DELAY_CELLS = BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/cts_repair.tcl
export TOP_SDC = $(PROJECT_ROOT)/constraints/kamsack_lpm.sdc
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 5
export SCAN_ORDER_TCL = $(PROJECT_ROOT)/flow/scan_order.tcl
export SCAN_ORDER_REPORT = $(PROJECT_ROOT)/build/flow/kamsack_lpm/reports/scan_chains_ordered.txt

# ROUTING
# Setup alone is repaired on the global routes, and hold after detailed routing alone: on the
# global routes, 54 of the 94 chains into u_slice0 went to ends that the routed wires met by
# 5 ps or more.
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/hold_restore_route.tcl
export GLOBAL_ROUTE_HOLD_REPAIR = 0
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_report.tcl

# GDS
# The slices are copied in from their own layout.
SLICE_GDS ?= $(PROJECT_ROOT)/build/flow/lpm_slice/views/lpm_slice.gds
export ADDITIONAL_GDS = $(SLICE_GDS)
