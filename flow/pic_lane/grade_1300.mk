# 1.3 GHz grade: the lane's settings, over which these stand
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE = $(PROJECT_ROOT)/constraints/pic_lane_1300.func.sdc

# SLVT from placement on, in a repair after each stage's own that changes
# only the cells of the paths still short of the margin. Freed for the
# stages' own repairs, which size every cell together before routing, it
# took 14% of the cells.
export PLACE_SETUP_CELLS = *_ASAP7_75t_SL
export PLACE_SETUP_CELLS_MARGIN = 0
export CTS_SETUP_CELLS = *_ASAP7_75t_SL
export CTS_SETUP_CELLS_MARGIN = 10
