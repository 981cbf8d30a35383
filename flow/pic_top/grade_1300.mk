# 1.3 GHz grade: the top's settings, over which these stand
LANE_OUT ?= $(PROJECT_ROOT)/build/pic_lane_1300/out
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE = $(PROJECT_ROOT)/constraints/pic_top_1300.func.sdc

# SLVT from the tree on, only on the cells of the paths still short of the
# stage's margin after its own repair, cell for cell, and barred everywhere
# else. Freed from placement on for the stages' own repairs, which size every
# cell together before routing, it reached 38.7% of the cells after the
# tree, and 28.7% when freed there alone.
export ASAP7_USE_VT = LVT RVT SLVT
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL
export SWAP_FROM = _ASAP7_75t_L _ASAP7_75t_R
export SWAP_TO = _ASAP7_75t_SL
export CTS_SWAP_MARGIN = 20
# Sign-off read lane 7's table response into the sequencer at +1.4 ps where
# the router's extraction gave the top +14.0 ps (top-1300-signoff-1), so the
# swap after routing keeps 10 ps more than the route repair.
export ROUTE_SWAP_MARGIN = 25

# SRAM leads aimed at 60 ps at FF on sign-off's extraction, which reads them
# up to 14 ps below the router's extraction, with no padding above that:
# each ps above 60 at FF costs about 2.7 ps of the SRAM inputs' setup at SS.
export SRAM_ROUTE_LEAD = 74
export SRAM_RESIZE_LEAD = 74

# row ends that no M5 strap reaches within this many um stay free of cells
export ROW_END_REACH = 3.5

# Clock pins over this slew at SS after routing get a buffer of their own.
# Sign-off's limit is 60 ps at TT, and a wire-bound pin reads a little more
# at SS (72.2 ps for 69.6). At 55 ps the clock gates of leaf SRAMs 5 and 7
# (58 and 59 ps at SS, under 60 at TT) took one too, and the last register of
# scan chain 15 came 46.4 ps after the mean clock arrival against the port
# registers' 38.5 ps (top-1300-signoff-4).
export CLOCK_SINK_SLEW = 62
export CLOCK_SINK_BUFFER = BUFx4f_ASAP7_75t_L
