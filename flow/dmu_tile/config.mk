export DESIGN_NAME = dmu_tile
export DESIGN_NICKNAME = dmu_tile
export PLATFORM = asap7

TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TILE_ROOT := $(abspath $(TILE_FLOW)/../..)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(TILE_ROOT)/rtl/dmu_pkg.sv \
  $(TILE_ROOT)/rtl/dmu_tile.sv \
  $(sort $(wildcard $(TILE_ROOT)/rtl/tile_*.sv)) \
  $(TILE_ROOT)/rtl/dmu_sram.sv \
  $(TILE_ROOT)/rtl/dmu_clock_gate.sv
export SDC_FILE = $(TILE_ROOT)/constraints/flow_dmu_tile.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map and the generic ABC pass left 20k-cell ASAP7 blocks
# far from their clock, so both are off.
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# BUFx2 and the HBnxp67 delay cells are off the approved list
export MIN_BUF_CELL_AND_PORTS = BUFx3_ASAP7_75t_L A Y
export ABC_DRIVER_CELL = BUFx3_ASAP7_75t_L

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The kit ships one (typical) view of the SRAM, so both corners read it.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# core = 6,710 um2 of cells and SRAMs in the routed tile (tile-route-5) / 0.53 = 12,660 um2, drawn
# as 135.00 x 93.69 um (2,500 sites by 347 rows) inside a 1.08 um margin. The first estimate,
# (3,427 um2 cells x 1.15 growth + 43 um2 taps + 4 x 702.24 um2 SRAM) / 0.53, gave 352 rows.
export DIE_AREA = 0 0 137.16 95.85
export CORE_AREA = 1.08 1.08 136.08 94.77
# The flow repairs timing here before it sets the approved list itself.
export PRE_FLOORPLAN_TCL = $(TILE_ROOT)/flow/common/dont_use.tcl
export MACRO_PLACEMENT_TCL = $(TILE_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/scan_swap.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TILE_FLOW)/pins.tcl
export MAX_ROUTING_LAYER = M5

# placement
# At 0.60 the placer packed the logic against the pin edge and left the middle of the core empty
# (tile-route-1), and detailed routing did not converge there. 0.45 spreads it over the free area.
export PLACE_DENSITY = 0.45
# A site of padding each side, meant to keep neighbouring cells' pins apart for access. The first
# detailed-route pass still ended with 9,810 markers (tile-route-4), against 9,823 without it.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/global_place.tcl
export BUFFER_PORTS_ARGS = -buffer_cell BUFx3_ASAP7_75t_L
export SCAN_CHAINS = 4

# clock tree
export PRE_CTS_TCL = $(TILE_FLOW)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/post_cts.tcl

# The flow unsets SDC_FILE before the clock tree hook reads the constraints again.
export TILE_SDC = $(SDC_FILE)

# ps: hold inside a tile reads 4 to 6 ps worse in flat timing with the top than alone
export HOLD_SLACK_MARGIN = 10

# global route
export PRE_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/global_route.tcl
# detailed route: a bounded number of passes, so that a run that does not converge still ends
# with a complete (if dirty) database whose markers can be read and listed
export DETAILED_ROUTE_END_ITERATION = 30
