PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_DIR := $(PROJECT_ROOT)/flow/lpm_slice

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = lpm_slice
export DESIGN_NICKNAME = lpm_slice
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/flow/lpm_slice/synth.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/lpm_slice.sdc
export LEVEL_SDC = $(SDC_FILE)

# LIBRARIES
# Timing at the slow corner, with every flavour open to repair.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
# Clock gates stay open to sizing, because the level-0 issue gates take their enables straight
# from the hop ports and need a fast cell to meet the gating check. The DC gates are barred,
# since their enable setup is about twice that of the others.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx*DC_* DFFHQx4_* DFFLQ* DFFASRHQNx1_* DHLx* DLLx*

# FLOORPLAN
export DIE_AREA = 0 0 155.952 174.96
export CORE_AREA = 0 0 155.952 174.96
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2.808
export MACRO_ROWS_HALO_Y = 2.16
export PRE_TAPCELL_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export SCAN_ENABLE_PORT = scan_en
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/supply_pins.tcl
export SUPPLY_PIN_LAYER = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export SCAN_CHAIN_REPORT = $(PROJECT_ROOT)/build/flow/lpm_slice/reports/scan_chains.txt
# Clocks are still ideal here, so the repair after placement sees no hold check.
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(LEVEL_DIR)/place_repair.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_ROOT)/flow/hold_restore_place.tcl
export SPARE_REGIONS = 6 5
export SPARE_SET = INVx2_ASAP7_75t_R:2 NAND2x1_ASAP7_75t_R:2 NOR2x1_ASAP7_75t_R:2 AO22x1_ASAP7_75t_R:1 SDFHx1_ASAP7_75t_R:1
# Each lane's hop output registers of valid, hit and uncorrectable, and its hop input valid
# register, get groups of their own. A group holds the two inverters, NAND2 and NOR2 that the
# spare lists ask for, and an inverter and a NOR2 more for a fix of the hit mask's size.
export SPARE_PORT_REGISTERS = launch_valid[{lane}] lanes[{lane}].hit lanes[{lane}].uncorrectable \
  levels[0].u_level.lanes[{lane}].issue_valid
export SPARE_PORT_LANES = 2
export SPARE_PORT_SET = INVx2_ASAP7_75t_R:3 NAND2x1_ASAP7_75t_R:1 NOR2x1_ASAP7_75t_R:2
export SPARE_PORT_SPREAD = 20

# CLOCK TREE
# Both corners from here on, so that hold is repaired where it is signed off. The SRAM has one
# typical view, which serves in both lists.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export PRE_CTS_TCL = $(LEVEL_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/cts_repair.tcl
# Leaves are sized from their loads, smallest cell first, for a slew well inside sign-off's.
export CLOCK_LEAF_CELLS = BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL \
  BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CLOCK_LEAF_SLEW = 40
export SLICE_SDC = $(PROJECT_ROOT)/constraints/lpm_slice.sdc
export PORT_GATES_TCL = $(LEVEL_DIR)/port_gates.tcl
export PORT_GATE_DELAY_CELL = BUFx2_ASAP7_75t_SL
export PORT_GATE_SKEW = 20
export SRAM_CLOCK_TCL = $(LEVEL_DIR)/sram_clock.tcl
export SRAM_CLOCK_LEAD = 30
export SRAM_CLOCK_LEAD_MIN = 20
export SCAN_ORDER_TCL = $(PROJECT_ROOT)/flow/scan_order.tcl
export SCAN_ORDER_REPORT = $(PROJECT_ROOT)/build/flow/lpm_slice/reports/scan_chains_ordered.txt
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 5

# ROUTING
# Setup and hold misses are repaired on the global routes, and the hold margin after detailed
# routing.
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/hold_restore_route.tcl
export GLOBAL_ROUTE_HOLD_REPAIR = 1

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_report.tcl
