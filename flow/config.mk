export PLATFORM = asap7
export DESIGN_NAME = bcdr
export DESIGN_NICKNAME = bcdr

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# sources
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export FUNC_SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# synthesis
# LVT is named first, so flops and clock buffers are LVT. SLVT is left to
# repair, and the make command line bars it from synthesis.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1

# the area script keeps carry trees on every adder, where the default speed
# script relaxes each path off the worst one into a ripple chain
export ABC_AREA = 1

# corners for repair
# the port driver of the SDC is an RVT buffer, so its Liberty is read too,
# and the make command line keeps RVT cells out of the netlist
DRIVER_SLOW_LIB = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
DRIVER_FAST_LIB = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(DRIVER_SLOW_LIB) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(DRIVER_FAST_LIB) $(ADDITIONAL_LIBS)

# floorplan
# the outline frozen with the RTL: 54% starting utilization at 1.4:1, with a
# 2.16 um margin, as CORE_UTILIZATION 54 and CORE_ASPECT_RATIO 0.714 gave it
export DIE_AREA = 0 0 161.274 116.385
export CORE_AREA = 2.16 2.16 159.084 114.21
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/dont_use.tcl
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/post_global_place.tcl

# clock tree and repair
# the tree is built of LVT BUFx12f only, and the repair runs in POST_CTS_TCL
# once the SRAM clocks are hung and the constraints read again
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/pre_cts.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# setup repair works on the worst fifth of the failing endpoints, because
# repair over every one gains little while the RTL misses the clock by 100 ps
export TNS_END_PERCENT = 20

# routing
# M8 and M9 belong to the chip's grid. Repair after global routing is left
# to the ECO stage, which reads the routed parasitics.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SKIP_INCREMENTAL_REPAIR = 1
export OR_SEED = 1

# fill and GDS
# FILL_CELLS is set on the make command line, see the Makefile
export GDS_ALLOW_EMPTY = fakeram_256x64
