PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PROJECT_ROOT
export BLOCK_FLOW = $(PROJECT_ROOT)/flow/iopmp

export DESIGN_NAME = iopmp
export DESIGN_NICKNAME = iopmp
include $(PROJECT_ROOT)/flow/common/platform.mk

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/iopmp.sdc
export BLOCK_SDC = $(SDC_FILE)

# the slice abstract, from the routed slice (from the placed one until it is routed)
# the SRAM's view only names its module, since the slice's sources are read with the top's
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/iopmp_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/iopmp_slice_slow.lib $(SRAM_LIB)
export MACRO_SLOW_LIBS = $(SLICE_VIEWS)/iopmp_slice_slow.lib
export MACRO_FAST_LIBS = $(SLICE_VIEWS)/iopmp_slice_fast.lib
export MACRO_TYPICAL_LIBS = $(SLICE_VIEWS)/iopmp_slice_typical.lib
export ADDITIONAL_GDS = $(SLICE_GDS)

# the four broadcast copies stay apart, one for each slice pair
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# outline from the slice: a south block, the spine between two columns of four slices
export SPINE_WIDTH_UM = 47.52
export SOUTH_BLOCK_UM = 64.8
export CHANNEL_UM = 10.8
export CORE_MARGIN_UM = 1.08
export SOUTH_BLOCK_DENSITY = 0.25
export SOUTH_PINS_UM = 240
export PRE_FLOORPLAN_TCL = $(BLOCK_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(BLOCK_FLOW)/floorplan.tcl

export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# repair sees estimated wires, and T32 came out of detailed route with 151 slew violations against 38 that repair
# had found at global route, which its final stage then repaired with 208 buffers
export SLEW_MARGIN = 20
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PDN_TCL = $(BLOCK_FLOW)/pdn.tcl

# the spine's logic is spread over its whole fence: at the platform's 0.60 it sat in an 80 um strip at up to 90%
# of each 10 um square, where the first detailed routing pass left most of its violations
export PLACE_DENSITY = 0.30

# clock trunk of the plan to the slices, built after the tree builder has clocked the spine's registers
export SLICE_VIEWS
export PRE_CTS_TCL = $(BLOCK_FLOW)/slice_clock.tcl
export TRUNK_CELL = BUFx16f_ASAP7_75t_L
export TRUNK_STEP_UM = 90
export PAD_CELL = BUFx4_ASAP7_75t_L
export PAD_TOLERANCE_PS = 15
export LEAF_PAD_PS = 13

# the placement estimate puts the slices' registers 23 ps too early against the spine's at the slow corner (T18
# at the tree, T20 routed and extracted), and the spine's padding is all cells, which speed up more at FF than
# the trunk's wires; a spine 35 ps after the slices in the estimate stands about 8 ps after them once routed at
# SS and keeps the spread across levels near 80 ps at FF (runs/top_clock.rst)
export CLOCK_SPINE_OFFSET_PS = 35
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_FLOW)/route_layers.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_L -sink_clustering_buffer BUFx4f_ASAP7_75t_L

# the spine's logic is small and fenced, so wire length alone places it
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(BLOCK_FLOW)/lift_fence.tcl
export POST_RESIZE_TCL = $(BLOCK_FLOW)/repair_place.tcl
