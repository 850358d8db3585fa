export PLATFORM = asap7

# the first threshold flavour gives the flops and clock buffers; SLVT is left out, since the
# slice meets its clock without it and the specification allows it at most 28% of the cells
export ASAP7_USE_VT = LVT RVT

# synthesis maps against the slow corner
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HDL_FRONTEND = slang

export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# both corners are repaired, with each macro's view of the corner
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_FAST_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_TYPICAL_LIBS)

export FLOW_COMMON = $(PROJECT_ROOT)/flow/common
export LAYER_PARASITICS_FILE = $(BLOCK_FLOW)/setup.tcl

export SKIP_REPORT_METRICS = 1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_FLOW)/clock.tcl
export HOLD_SLACK_MARGIN = 15

# the delay-cell call of the hold repair stops one BUFx2 short of the margin: BUFx2_ASAP7_75t_R gives 15.8 to 16.8 ps
# at FF into a BUFx2 with 1 fF of wire
export HOLD_BUFFER_PS = 16

# clock buffers are sized down to their loads within this slew at SS; the tree builder's BUFx12f drove a median
# of nine clock pins in the slice at 7 to 36 ps
export CLOCK_SLEW_PS = 40

export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/connect.tcl
export POST_RESIZE_TCL = $(FLOW_COMMON)/connect.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/connect.tcl
