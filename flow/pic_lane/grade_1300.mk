# 1.3 GHz grade: the lane's settings, over which these stand
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE = $(PROJECT_ROOT)/constraints/pic_lane_1300.func.sdc

# SLVT for setup repair from placement on, on the cones that it picks
export PLACE_SETUP_CELLS = *_ASAP7_75t_SL
export CTS_SETUP_CELLS = *_ASAP7_75t_SL
