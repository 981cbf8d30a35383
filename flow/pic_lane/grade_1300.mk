# 1.3 GHz grade: the lane's settings, over which these stand
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE = $(PROJECT_ROOT)/constraints/pic_lane_1300.func.sdc

# SLVT from placement on, only on the cells of the paths still short of the
# stage's margin after its own repair, cell for cell. Freed for the stages'
# own repairs, which size every cell together before routing, it took 14% of
# the cells.
export SWAP_FROM = _ASAP7_75t_L _ASAP7_75t_R
export SWAP_TO = _ASAP7_75t_SL
export PLACE_SWAP_MARGIN = 0
# The routed wires took 55 ps from the tree's estimate (lane-1300-5), and
# the lane's timing view carries the router's extraction to the top as the
# lane's least period, so the tree's swap and the route repair keep more.
export CTS_SWAP_MARGIN = 30
export ROUTE_SETUP_MARGIN = 10
export ROUTE_REPAIR_ROUNDS = 6

# repairs keep the input ports' buffers
export KEEP_INPUT_PORT_NETS = 1
