# 1.3 GHz grade: the top's settings, over which these stand
LANE_OUT ?= $(PROJECT_ROOT)/build/pic_lane_1300/out
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE = $(PROJECT_ROOT)/constraints/pic_top_1300.func.sdc

# SLVT for setup repair once the tree is built, on the cones that it picks,
# and barred everywhere else. Freed from placement on, it went into most of
# the repair buffers on the long wires and reached 38.7% of the cells after
# the tree, over the 32% limit; the tree's repair finds the paths that still
# miss with real clocks.
export ASAP7_USE_VT = LVT RVT SLVT
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL
export CTS_SETUP_CELLS = *_ASAP7_75t_SL
# With SLVT freed to the 40 ps margin of the other repairs it still took
# 28.7% of the cells after the tree, where setup stood at +42.1 ps. It now
# comes after a repair without it, and only up to this margin.
export CTS_SETUP_CELLS_MARGIN = 20
export ROUTE_SETUP_CELLS = *_ASAP7_75t_SL

# SRAM leads aimed at 60 ps at FF on sign-off's extraction, which reads them
# up to 14 ps below the router's extraction, with no padding above that:
# each ps above 60 at FF costs about 2.7 ps of the SRAM inputs' setup at SS.
export SRAM_ROUTE_LEAD = 74
export SRAM_RESIZE_LEAD = 74
