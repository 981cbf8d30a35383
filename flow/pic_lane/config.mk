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

# libraries: LVT gives the flops and clock buffers, RVT the rest where timing
# allows, and SLVT only the repair after routing
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = WC BC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DFFHQx4 has no scan twin, so no flop may map to it. The platform assigns its
# own list after this file, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL
export SYNTH_DONT_USE = $(DONT_USE_CELLS) SDF*

# floorplan, in um: the die follows from the first synthesis as derived in
# the floorplan run record, the core keeps two rows and two sites clear
export DIE_AREA = 0 0 70.416 207.36
export CORE_AREA = 0.864 1.08 69.552 206.28
export LANE_UTILIZATION = 62
export LANE_MACRO = fakeram_256x128
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2.5 2.16
export MACRO_ROWS_HALO_X = 2.5
export MACRO_ROWS_HALO_Y = 2.16
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export FASTROUTE_TCL = $(LANE_FLOW)/fastroute.tcl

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

# after the global placement, registers on the lookup request pins go
# between pin and loads, and output buffers next to their pins
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW)/port_placement.tcl
export PORT_REGISTER_PINS = lookup_req_*

# placement, with setup repair once it is legal
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/place_repair.tcl
export PLACE_DENSITY = 0.70
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 10

# clock tree of BUFx12 cells without the SRAMs, which are hung back on it
# ahead of the flops; the constraints are read again once it is built
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export CLOCK_WIRE_LAYER = M5
export LANE_CLOCK_PORT = clk_core
export LANE_MACRO_CLOCK_PIN = clk
export PRE_CTS_TCL = $(LANE_FLOW)/clock.tcl
export POST_CTS_TCL = $(LANE_FLOW)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LANE_SDC = $(SDC_FILE)

# largest SRAM clock lead or lag at SS and the setup that it must leave on
# the SRAM paths for routing, in ps, and the cells that may drive an SRAM
# clock pin
export SRAM_CLOCK_LEAD = 60
export SRAM_CLOCK_TAP_CELLS = BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SRAM_CLOCK_TAP_CLEARANCE = 3.0
export SRAM_SETUP_RESERVE = 40

# The HB delay cells stay barred, since repairs of setup and slew would take
# them as buffers, and are freed for the hold repair after the tree alone.
export HOLD_DELAY_CELLS = HB*_ASAP7*

# timing repair on the extracted wires after detailed routing, in rounds
# that route again the nets each one touches
export POST_DETAIL_ROUTE_TCL = $(LANE_FLOW)/route_repair.tcl
export ROUTE_HOLD_MARGIN = 5
export ROUTE_REPAIR_ROUNDS = 4
export ROUTE_REPAIR_CELLS = *_ASAP7_75t_SL
export ROUTE_SETUP_MARGIN = 5

# scripts whose content decides each stage
export FLOORPLAN_SCRIPTS = $(LANE_FLOW)/macros.tcl $(LANE_FLOW)/pdn.tcl $(LANE_FLOW)/pins.tcl $(LANE_FLOW)/fastroute.tcl \
	$(LANE_FLOW)/pin_order.tcl $(COMMON_FLOW)/edge_pins.tcl $(COMMON_FLOW)/scan_swap.tcl \
	$(COMMON_FLOW)/netlist_edit.tcl
export PLACE_SCRIPTS = $(LANE_FLOW)/port_placement.tcl $(COMMON_FLOW)/scan_stitch.tcl $(COMMON_FLOW)/netlist_edit.tcl \
	$(COMMON_FLOW)/setup_cells.tcl \
	$(COMMON_FLOW)/place_repair.tcl
export LATE_SCRIPTS = $(LANE_FLOW)/clock.tcl $(LANE_FLOW)/clock_repair.tcl $(LANE_FLOW)/route_repair.tcl \
	$(COMMON_FLOW)/setup_cells.tcl
