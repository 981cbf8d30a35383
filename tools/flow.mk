# threads for every tool
THREADS := 8

# synthesis
SYNTH_EXE := gatesyn
SYNTH_TCL := $(ROOT)/tools/synth.tcl
SYNTH_CMD = env SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTH_EXE) $(SYNTH_TCL)
SYNTH_EFFORT := medium
SYNTH_VERSION_CMD := $(SYNTH_EXE) --version

# place and route, through the stock flow
PNR_EXE := $(shell command -v laypnr)
PNR_VERSION_CMD := laypnr --version
PNR_CMD = $(PNR_EXE) -no_init -threads $(THREADS) -exit
CHECK_CMD = $(PNR_CMD)
# the stock flow runs its steps one at a time, also under make -j
ORFS_MAKE = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CONFIG) \
	WORK_HOME=$(BUILD) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(THREADS) \
	PROJECT_ROOT=$(ROOT)

# the flow's synthesis step only copies our netlist; these two must not be remade
ORFS_KEEP_NETLIST = -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

# pictures and DEF reading in the open tool, which can draw
VIEW_CMD = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# static IR drop in the open tool whose solver sign-off runs: laypnr's own
# solver gave other voltages on the same grid and loads
IR_CMD = openroad -no_init -threads $(THREADS) -exit

# simulation
SIM_EXE := poppy
SIM_VERSION_CMD := poppy --version

# equivalence
EQ_EXE := eqcheck
EQ_VERSION_CMD := eqcheck --version
EQUIV_BUDGET_S := 1200
EQUIV_CMD = env EQUIV_THREADS=$(THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) tclsh $(ROOT)/tools/equiv.tcl
