# The project's checks of the targets that sign-off does not measure.
# Run from the root: make -f tests/targets.mk targets LEVEL=pic_lane
ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LEVEL ?= pic_lane
ifndef CHECK_CMD
include $(ROOT)/tools/flow.mk
endif
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# build folders of the grade that GRADE names, if any, and of the top with
# the ECO that ECO names (pic_top_1300_eco1) over the released lane
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
ECO_SUFFIX := $(if $(ECO),_eco$(ECO))
NAME := $(LEVEL)$(GRADE_SUFFIX)$(if $(filter pic_top,$(LEVEL)),$(ECO_SUFFIX))
LANE_NAME := pic_lane$(GRADE_SUFFIX)
TOP_NAME := pic_top$(GRADE_SUFFIX)$(ECO_SUFFIX)
export LANE_NAME TOP_NAME

TARGETS_CMD ?= $(CHECK_CMD)
TARGETS_OUT := $(ROOT)/build/targets/$(NAME)
LEVEL_OUT := $(ROOT)/build/$(NAME)/out
SIGNOFF_OUT = $(ROOT)/build/signoff/$(1)/parasitics
SIGNOFF_LAYOUT = $(ROOT)/build/signoff/$(1)/layout

# The layout that sign-off extracted goes with its parasitics, since the flow
# may have written another final layout since. Before sign-off, the level's
# newest export is read with the placement estimate.
TARGET_DEF ?= $(firstword $(wildcard $(call SIGNOFF_LAYOUT,$(NAME))/final.def \
	$(LEVEL_OUT)/final.def $(LEVEL_OUT)/route.def $(LEVEL_OUT)/cts.def $(LEVEL_OUT)/placed.def))
TARGET_SPEF = $(if $(filter $(call SIGNOFF_LAYOUT,$(NAME))/final.def,$(TARGET_DEF)),$(call SIGNOFF_OUT,$(NAME))/$(1).spef)
TARGET_ENV = LEVEL=$(LEVEL) DEF_FILE=$(TARGET_DEF)

.PHONY: targets clock-targets vt-share hold-report flat-timing scan-shift ir-spread xprop view-corners
targets: clock-targets vt-share hold-report scan-shift view-corners $(if $(filter pic_top,$(LEVEL)),flat-timing ir-spread xprop)

clock-targets:
	@status=0; for corner in SS FF; do \
		$(TARGET_ENV) CORNER=$$corner SPEF_FILE=$(call TARGET_SPEF,$$corner) \
			$(TARGETS_CMD) $(ROOT)/tests/clock_targets.tcl || status=1; \
	done; exit $$status

# each corner's view of the level slower than the next faster one
view-corners:
	python3 $(ROOT)/tests/view_corners.py $(LEVEL_OUT) $(LEVEL)

vt-share:
	$(TARGET_ENV) $(TARGETS_CMD) $(ROOT)/tests/vt_share.tcl

hold-report:
	$(TARGET_ENV) REPORT=$(TARGETS_OUT)/hold_fix.csv $(TARGETS_CMD) $(ROOT)/tests/hold_report.tcl

# one session for each mode and corner
LANE_FINAL ?= $(ROOT)/build/$(LANE_NAME)/out/final.v
TOP_FINAL ?= $(ROOT)/build/$(TOP_NAME)/out/final.v
LANE_PARASITICS ?= $(call SIGNOFF_OUT,$(LANE_NAME))
TOP_PARASITICS ?= $(call SIGNOFF_OUT,$(TOP_NAME))
flat-timing:
	@status=0; for mode in func shift; do for corner in SS TT FF; do \
		MODE=$$mode CORNER=$$corner LANE_NETLIST=$(LANE_FINAL) TOP_NETLIST=$(TOP_FINAL) \
		LANE_SPEF=$(LANE_PARASITICS)/$$corner.spef TOP_SPEF=$(TOP_PARASITICS)/$$corner.spef \
			$(TARGETS_CMD) $(ROOT)/tests/flat_timing.tcl || status=1; \
	done; done; exit $$status

# The final netlists, or else netlists written from the placed layouts. The
# pattern matches a build folder's name, from which the grade is taken off.
SCAN_NETLIST = $(or $(wildcard $(ROOT)/build/$(1)/out/final.v),$(ROOT)/build/targets/$(1)/placed.v)
$(ROOT)/build/targets/%/placed.v: $(ROOT)/build/%/out/placed.def
	LEVEL=$(patsubst %$(GRADE_SUFFIX),%,$*) DEF_FILE=$< NETLIST_OUT=$@ $(TARGETS_CMD) $(ROOT)/tests/write_netlist.tcl

scan-shift: $(call SCAN_NETLIST,$(LANE_NAME)) $(if $(filter pic_top,$(LEVEL)),$(call SCAN_NETLIST,$(TOP_NAME)))
	LANE_NETLIST=$(call SCAN_NETLIST,$(LANE_NAME)) TOP_NETLIST=$(call SCAN_NETLIST,$(TOP_NAME)) \
		$(ROOT)/tests/scan_shift $(LEVEL)

# the top's drop with each lane's current on its own power pins
TOP_SIGNOFF ?= $(ROOT)/build/signoff/$(TOP_NAME)
LANE_SIGNOFF ?= $(ROOT)/build/signoff/$(LANE_NAME)
IR_CMD ?= $(error IR_CMD must name the solver of sign-off's IR check)
ir-spread:
	LEVEL=$(LEVEL) DEF_FILE=$(TOP_SIGNOFF)/layout/final.def TOP_SIGNOFF=$(TOP_SIGNOFF) LANE_SIGNOFF=$(LANE_SIGNOFF) \
		REPORT=$(TARGETS_OUT)/ir_spread $(IR_CMD) $(ROOT)/tests/ir_spread.tcl

# control outputs after reset, in four-state simulation of the top's RTL
XPROP_DESIGN := $(if $(ECO),designs/pic_top$(GRADE_SUFFIX)$(ECO_SUFFIX).json,design.json)
xprop:
	XPROP_DESIGN=$(XPROP_DESIGN) $(ROOT)/tests/xprop
