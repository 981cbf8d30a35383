export PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(PROJECT_ROOT)/flow/pic_top
COMMON_FLOW := $(PROJECT_ROOT)/flow/common
LANE_OUT ?= $(PROJECT_ROOT)/build/pic_lane/out

export DESIGN_NAME = pic_top
export DESIGN_NICKNAME = pic_top
export PLATFORM = asap7

# sources: the top's units, with the lane as a hardened block
RTL_DIR ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES = $(RTL_DIR)/pic_pkg.sv \
	$(sort $(filter-out $(RTL_DIR)/pic_pkg.sv $(RTL_DIR)/pic_lane%.sv $(RTL_DIR)/pic_secded_%.sv \
		$(RTL_DIR)/pic_sram_256x128.sv, $(wildcard $(RTL_DIR)/pic_*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/pic_top.func.sdc
export SYNTH_NETLIST_FILES = $(WORK_HOME)/out/synth.v

# libraries: LVT gives the flops and clock buffers, RVT the rest where timing allows
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = WC BC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	$(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
	$(LANE_OUT)/pic_lane.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LANE_OUT)/pic_lane_SS.lib
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LANE_OUT)/pic_lane_FF.lib

# DFFHQx4 has no scan twin, so no flop may map to it. The platform's own list
# is assigned after this file, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
export SYNTH_DONT_USE = $(DONT_USE_CELLS) SDF*

# floorplan: the die comes from the lane's abstract, derived in the
# floorplan document; lengths in um
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl
export LANE_CHANNEL = 10
export LANE_EDGE = 8
# rows for the lookup port buffers above the lanes, between the lanes' halo
# and the core margin
export NORTH_STRIP = 4.32
export SOUTH_STRIP_MIN = 12
export SRAM_PIN_CHANNEL = 10
export SOUTH_PIN_REACH = 20
export FENCE_DENSITY = 0.5
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# The stock port buffering passes over the inputs under case analysis, so
# port_buffers.tcl puts in every port buffer itself.
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/port_buffers.tcl
export PORT_BUFFER_CELL = BUFx4_ASAP7_75t_R

# scan: swap with the fences, stitch after a first global placement
# Chains 0 to 15 continue the lane pairs' chains with the top's clk_core
# flops, 16 and 17 take the clk_fab flops, 18 clk_evt and 19 pclk.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/north_strip.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl
export SCAN_CHAINS = 20
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export SCAN_NOT_LAST = *_sync.meta*

# placement
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_repair.tcl
export PLACE_DENSITY = 0.60
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 10
# Setup repair after placement and after the tree keeps a margin for the
# routed wires. The long port legs to the far lanes lost about 10 ps between
# the tree's estimate and sign-off's extraction: scan_in[1] to lane 0 went
# from +6.4 ps after the tree to -3.5 ps at sign-off, and the repair after
# routing only sizes cells. Lane 7's table response into the sequencer's
# state, 300 um of wire, lost 28 ps the same way (+20.2 ps after the tree,
# -8.2 ps routed, -6.1 ps repaired in top-route-18). The route stage also
# takes delay buffers from SRAM clocks that lead by too little, each at
# about 25 ps of the SRAM inputs' setup at SS. With a margin of 25 ps leaf
# SRAM 0 could give only one and kept a lead of 56.6 ps at FF
# (top-route-26); with 40 ps every SRAM reached the lead (top-route-27).
export SETUP_SLACK_MARGIN = 40

# clock tree
# The SRAM lead is set at the fast corner, where it must cover the SRAMs'
# 50 ps input hold and the 10 ps hold uncertainty. A delay buffer there
# moves a pin by about 12 ps, and the route stage sets the lead again on the
# routed wires, where it can only take buffers away. The estimate therefore
# aims 10 ps above the 60 ps: at 60 ps leaf SRAMs 0 and 7 kept 52.3 and
# 54.8 ps on sign-off's extraction (top-signoff-8), at 75 ps the SRAM tree
# could not come early enough and left leaf SRAM 7 at 42.2 ps
# (top-route-30), and at 70 ps every SRAM kept 60.3 ps or more
# (top-route-31).
export PRE_CTS_TCL = $(TOP_FLOW)/clock.tcl
export POST_CTS_TCL = $(TOP_FLOW)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# sign-off's extraction put scan_en pins up to 1% over their slew limit
export SCAN_ENABLE_SLEW_MARGIN = 20
export TOP_SDC = $(SDC_FILE)
# The trunks to the far lanes run about 420 um, so the tree is built of the
# larger LVT buffers alone.
export CTS_ARGS = -root_buf BUFx24_ASAP7_75t_L \
	-buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
export CLOCK_WIRE_LAYER = M5
export CLOCK_TRUNK_LAYERS = M6-M7
export SIGNAL_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_R
# Delays that balance a lane's clock pin or the clk_evt tree against the
# clk_core flops take the tree's own LVT flavour. With the RVT buffer, 16 at
# the clk_evt root met clk_core within 22 ps at the slow corner but left
# clk_evt 67 ps early at the fast one, and hold repair put up to 17 buffers on
# each clk_evt to clk_core path into the sequencer, which then missed setup;
# with 21 LVT buffers it was still 47 ps early there. clk_evt is now balanced
# at the fast corner (CLOCK_BALANCE_AIM, ps early at most), within
# CLOCK_BALANCE_LATE ps late at the slow one.
export CLOCK_BALANCE_CELL = BUFx2_ASAP7_75t_L
export CLOCK_BALANCE_AIM = 15
export CLOCK_BALANCE_LATE = 45
export CLOCK_BALANCE_LIMIT = 40
export SRAM_CLOCK_LEAD = 70
export SRAM_CLOCK_TOLERANCE = 15
export SRAM_CLOCK_ROOT_CELL = BUFx12f_ASAP7_75t_L
export CLOCK_ROOT_DELAY_CELL = BUFx12f_ASAP7_75t_L
export SRAM_CLOCK_TAP_OFFSET = 3
export LANE_CLOCK_ROOT_CELL = BUFx24_ASAP7_75t_L
# The lanes' latest flops trail the top's mean flop by the lag. With the
# lanes on a trunk of their own, the two trees share only the clock mux, so
# flat timing, whose port budgets count from a lane flop, takes the full
# derate on both branches: at 25 ps the top's scan_out[13] missed hold there
# by 0.2 ps at FF (top-targets-6), with +28 ps in the top's own timing.
export LANE_CLOCK_LAG = 10
export LANE_CLOCK_STEP = 25
export LANE_CLOCK_TAP_OFFSET = 3

# The lane's insertion delay is the first max_clock_tree_path entry of its
# slow model (the sharpest clock edge), zero while the lane has no tree.
export LANE_CLOCK_INSERTION = $(or $(shell sed -n '/max_clock_tree_path/,/values/s/.*values."\([-0-9.]*\)[^-0-9.].*/\1/p' \
	$(LANE_OUT)/pic_lane_SS.lib 2>/dev/null | head -1),0)

# routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route.tcl
export ROUTING_ADJUSTMENTS = M2-M4 0.25 M5-M7 0.1
# Sign-off read setup 4.3 ps below the flow's own extraction on the
# repaired top, and flat timing 1.3 ps below sign-off on the lanes' table
# responses, hence the margin.
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW)/route_repair.tcl
export ROUTE_SETUP_MARGIN = 15
export ROUTE_HOLD_MARGIN = 5
# The router's extraction read the SRAMs' leads at FF 7.4 to 13.9 ps above
# sign-off's on the same layout (top-signoff-8), and at SS their inputs'
# setup 10 to 23 ps below it, so the lead set after routing aims higher.
export SRAM_ROUTE_LEAD = 75
# Where no buffer can go, the one at the clock pin is made stronger, up to a
# lead that keeps one delay buffer's step (about 12 ps) above the 60 ps on
# sign-off's extraction, with the router's 14 ps on top. The cells are in
# order of their step at FF on leaf SRAM 7's pin (6 to 22 ps).
export SRAM_RESIZE_LEAD = 86
export SRAM_RESIZE_SETUP_FLOOR = -5
export SRAM_RESIZE_CELLS = BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_L \
	BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L

# GDS: the kit's SRAMs have abstracts only, and the lane's cell stays empty
# until the lane is routed
LANE_GDS = $(wildcard $(LANE_OUT)/final.gds)
ifneq ($(LANE_GDS),)
export ADDITIONAL_GDS = $(LANE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*
else
export GDS_ALLOW_EMPTY = fakeram.*|pic_lane
endif

# scripts whose content decides each stage
export FLOORPLAN_SCRIPTS = $(TOP_FLOW)/outline.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/macro_place.tcl \
	$(TOP_FLOW)/pins.tcl $(TOP_FLOW)/north_pins.tcl $(TOP_FLOW)/pdn.tcl \
	$(COMMON_FLOW)/scan_swap.tcl $(COMMON_FLOW)/netlist_edit.tcl
export PLACE_SCRIPTS = $(TOP_FLOW)/north_strip.tcl $(TOP_FLOW)/row_ends.tcl $(TOP_FLOW)/scan_stitch.tcl $(COMMON_FLOW)/netlist_edit.tcl \
	$(TOP_FLOW)/place_repair.tcl $(TOP_FLOW)/port_buffers.tcl $(COMMON_FLOW)/setup_cells.tcl
export LATE_SCRIPTS = $(TOP_FLOW)/clock.tcl $(TOP_FLOW)/clock_repair.tcl $(TOP_FLOW)/route.tcl \
	$(TOP_FLOW)/route_repair.tcl $(COMMON_FLOW)/setup_cells.tcl
