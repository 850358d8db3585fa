PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PROJECT_ROOT
export BLOCK_FLOW = $(PROJECT_ROOT)/flow/iopmp_slice

export DESIGN_NAME = iopmp_slice
export DESIGN_NICKNAME = iopmp_slice
include $(PROJECT_ROOT)/flow/common/platform.mk

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/iopmp_slice.sdc
export BLOCK_SDC = $(SDC_FILE)

export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)
export MACRO_SLOW_LIBS = $(SRAM_LIB)
export MACRO_FAST_LIBS = $(SRAM_LIB)
export MACRO_TYPICAL_LIBS = $(SRAM_LIB)

# registers keep their stage in their names
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# outline from the synthesized area
export START_UTILIZATION = 54
export OUTLINE_ASPECT = 1.5
export CORE_MARGIN_UM = 1.08
export PRE_FLOORPLAN_TCL = $(BLOCK_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(BLOCK_FLOW)/floorplan.tcl

# keep-outs beside the SRAMs leave their pins reachable and room for hold buffers in front
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PDN_TCL = $(BLOCK_FLOW)/pdn.tcl
export POST_GLOBAL_PLACE_TCL = $(BLOCK_FLOW)/place.tcl
export PRE_CTS_TCL = $(BLOCK_FLOW)/sram_clock.tcl

export PLACE_DENSITY = 0.62

# the tree builder takes the clock gates for macros: small clusters keep each gate's input wire short, and BUFx12f
# gives about 30 ps less insertion than its default BUFx24 at the slow corner; its 85 dummy loads drew 87 uW of the
# clock group at TT for 6 ps of spread at global route, so it places none
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -macro_clustering_size 4 -macro_clustering_max_diameter 25 \
  -buf_list BUFx12f_ASAP7_75t_L -dont_use_dummy_load

# repair sees estimated wires, and a few routed nets came out up to 5% over the slew limit, so it keeps a margin
export SLEW_MARGIN = 20
