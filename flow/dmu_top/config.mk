DMU_TOP_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
DMU_ROOT := $(abspath $(DMU_TOP_FLOW)/../..)
export DMU_TOP_FLOW DMU_ROOT

export PLATFORM = asap7
export DESIGN_NAME = dmu_top
export DESIGN_NICKNAME = dmu_top

# tile views, preliminary until the routed tile's abstract exists
DMU_TILE_LEF ?= $(DMU_ROOT)/build/dmu_top/tile/dmu_tile.lef
DMU_TILE_LIB ?= $(DMU_ROOT)/build/dmu_top/tile/dmu_tile.lib
DMU_TILE_FAST_LIB ?= $(DMU_TILE_LIB)
export ADDITIONAL_LEFS = $(DMU_TILE_LEF)
export ADDITIONAL_LIBS = $(DMU_TILE_LIB)

# synthesis
# VERILOG_FILES, SDC_FILE and DONT_USE_CELLS come from make's command line (mk/flow_top.mk)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = dmu_tile
export DMU_TOP_SDC = $(SDC_FILE)
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export MIN_BUF_CELL_AND_PORTS = BUFx3_ASAP7_75t_L A Y
export ABC_DRIVER_CELL = BUFx3_ASAP7_75t_L

# corners for repair: slow for setup, fast for hold
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(DMU_TILE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(DMU_TILE_FAST_LIB)

# floorplan
export DMU_EDGE_MARGIN = 5.0
export DMU_CHANNEL = 10.8
export DMU_CHANNEL_MAX = 12.0
# The tile came out lower than planned, so the spine takes the height back to about 2:1.
export DMU_SPINE = 90.0
export PRE_FLOORPLAN_TCL = $(DMU_TOP_FLOW)/outline.tcl
export IO_CONSTRAINTS = $(DMU_TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(DMU_TOP_FLOW)/tiles.tcl
export MACRO_PLACE_HALO = 2 2
export POST_MACRO_PLACE_TCL = $(DMU_TOP_FLOW)/guides.tcl
export SKIP_REPAIR_TIE_FANOUT = 1
export POST_FLOORPLAN_TCL = $(DMU_TOP_FLOW)/scan_swap.tcl
export PDN_TCL = $(DMU_TOP_FLOW)/pdn.tcl

# placement
export DMU_TRACE_REGION = 12.0
export PLACE_DENSITY = 0.45
export BUFFER_PORTS_ARGS = -buffer_cell BUFx4_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = $(DMU_TOP_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(DMU_TOP_FLOW)/place_repair.tcl
export MAX_ROUTING_LAYER = M7
export HOLD_BUF_CELL = BUFx4_ASAP7_75t_R

# global route
# The platform's layer adjustment of 0.25 stays. The tile's M2 0.50 and M3 0.40 left the top's hub with
# 890 overflowing cells after 15 extra passes (top-grt-2a), where 0.25 had needed 30 passes to none.
# Buffer removal in the repair after global route left long input wires with one driver at the port
# (top-grt-1: 180 slew misses, trace_in to trace stage 1 at -480 ps after the last incremental route).
export SKIP_BUFFER_REMOVAL = 1
# cells that the repairs put over a tile are moved off it before each detailed placement (DPL-0036,
# top-grt-2c), and slew and capacitance are repaired once more after the last one (top-grt-3)
export PRE_GLOBAL_ROUTE_TCL = $(DMU_TOP_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(DMU_TOP_FLOW)/grt_post.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(DMU_TOP_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(DMU_TOP_FLOW)/cts_post.tcl
export HOLD_SLACK_MARGIN = 15

# final report
export PRE_FINAL_REPORT_TCL = $(DMU_TOP_FLOW)/final_pre.tcl
