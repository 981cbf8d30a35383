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
export ROUTE_SWAP_MARGIN = $(ROUTE_SETUP_MARGIN)

# SRAM leads aimed at 60 ps at FF on sign-off's extraction, which reads them
# up to 14 ps below the router's extraction, with no padding above that:
# each ps above 60 at FF costs about 2.7 ps of the SRAM inputs' setup at SS.
export SRAM_ROUTE_LEAD = 74
export SRAM_RESIZE_LEAD = 74
