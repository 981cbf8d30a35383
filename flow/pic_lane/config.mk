export PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LANE_FLOW := $(PROJECT_ROOT)/flow/pic_lane
COMMON_FLOW := $(PROJECT_ROOT)/flow/common

export DESIGN_NAME = pic_lane
export DESIGN_NICKNAME = pic_lane
export PLATFORM = asap7

# sources
RTL_DIR ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES = $(RTL_DIR)/pic_pkg.sv \
	$(sort $(wildcard $(RTL_DIR)/pic_secded_*.sv)) \
	$(sort $(wildcard $(RTL_DIR)/pic_lane*.sv)) \
	$(RTL_DIR)/pic_clock_gate.sv \
	$(RTL_DIR)/pic_sram_256x128.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/pic_lane.func.sdc
export SYNTH_NETLIST_FILES = $(WORK_HOME)/out/synth.v

# libraries: LVT gives the flops and clock buffers, RVT the rest where timing allows
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = WC BC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DFFHQx4 has no scan twin, so no flop may map to it. The platform assigns its
# own list after this file, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
export SYNTH_DONT_USE = $(DONT_USE_CELLS) SDF*

# floorplan, in um: the die follows from the first synthesis as derived in
# the floorplan run record, the core keeps two rows and two sites clear
export DIE_AREA = 0 0 64.8 184.14
export CORE_AREA = 0.864 1.08 63.936 183.06
export LANE_UTILIZATION = 62
export LANE_MACRO = fakeram_256x128
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2.5 2.16
export MACRO_ROWS_HALO_X = 2.5
export MACRO_ROWS_HALO_Y = 2.16
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# power grid: M5 straps, which are the lane's supply pins
export PDN_TCL = $(LANE_FLOW)/pdn.tcl
export PDN_STRAP_WIDTH = 0.12
export PDN_STRAP_SPACING = 0.072
export PDN_STRAP_PITCH = 5.4
export PDN_STRAP_OFFSET = 2.7

# pins, placed once the straps are there so that none lies under one
export POST_PDN_TCL = $(LANE_FLOW)/pins.tcl
export PIN_ORDER = $(LANE_FLOW)/pin_order.tcl

# scan: swap after the floorplan, stitch after a first global placement
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export SCAN_CHAINS = 4
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out

# placement, with setup repair once it is legal
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/place_repair.tcl
export PLACE_DENSITY = 0.70
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 10

# scripts whose content decides each stage
export FLOORPLAN_SCRIPTS = $(LANE_FLOW)/macros.tcl $(LANE_FLOW)/pdn.tcl $(LANE_FLOW)/pins.tcl \
	$(LANE_FLOW)/pin_order.tcl $(COMMON_FLOW)/edge_pins.tcl $(COMMON_FLOW)/scan_swap.tcl \
	$(COMMON_FLOW)/netlist_edit.tcl
export PLACE_SCRIPTS = $(COMMON_FLOW)/scan_stitch.tcl $(COMMON_FLOW)/netlist_edit.tcl \
	$(COMMON_FLOW)/place_repair.tcl
export LATE_SCRIPTS =
