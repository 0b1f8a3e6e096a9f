export TLR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TLR_FLOW = $(TLR_ROOT)/flow

export DESIGN_NAME = tlr_slice
export PLATFORM = asap7
export NUM_CORES ?= 8

# sources
SLICE_RTL ?= $(sort $(wildcard $(TLR_ROOT)/rtl/slice/*.v))
SLICE_LIB_RTL = $(filter-out %/tlr_sram_mask_data.v %/tlr_sram_mask_tag.v,$(sort $(wildcard $(TLR_ROOT)/rtl/lib/*.v)))
export VERILOG_FILES = $(SLICE_LIB_RTL) $(SLICE_RTL)
export SDC_FILE = $(TLR_ROOT)/constraints/tlr_slice.sdc
export TLR_SDC_FILE = $(SDC_FILE)

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# corners
# LVT gives the flops and clock buffers; SLVT is there for critical paths only.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(TLR_FLOW)/common/asap7_rc.tcl

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
# Empty, so that adders take the flow's Kogge-Stone map rather than the kit's ripple of FAx1 and HAxp5.
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1250

# floorplan
# Three slices, two 12 um channels and a band of 19 um (its crossing wires at 70% of the M2, M4 and
# M6 tracks) fit a 52% L only with slices this dense and about 125 um tall.
export SLICE_UTILIZATION ?= 0.63
export SLICE_CORE_HEIGHT ?= 125.5
export SLICE_CORE_MARGIN = 0.54
export PRE_FLOORPLAN_TCL = $(TLR_FLOW)/tlr_slice/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TLR_FLOW)/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TLR_FLOW)/tlr_slice/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TLR_FLOW)/tlr_slice/pdn.tcl
# fanout limit of the repairs (floorplan.tcl), and the repairs' slew target 20% under the kit's limit:
# the global-route estimate reads the slice's routed slews low (slice-trial-11)
export SLICE_MAX_FANOUT ?= 24
export SLEW_MARGIN = 20

# placement
export PRE_IO_PLACEMENT_TCL = $(TLR_FLOW)/tlr_slice/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TLR_FLOW)/common/scan_stitch.tcl
export SCAN_CHAINS = 0:clk 1:clk 2:clk 3:clk

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TLR_FLOW)/common/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
