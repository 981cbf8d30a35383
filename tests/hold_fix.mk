# Hold-fix report of both levels and of the block, and the top's north pin
# order, both from the final layouts. Included from the Makefile, or run
# alone from the root: make -f tests/hold_fix.mk hold-fix-report
ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef CHECK_CMD
include $(ROOT)/tools/flow.mk
endif
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: hold-fix-report hold-fix-faults north-pin-order

# A grade is read from its own build folders. Its table and pin order go to
# build/holdfix, not to doc/, which holds release 1.0's.
# An ECO's top (ECO=1) is read from its own build folder beside the
# released lane, and its table is doc/hold_fix_eco1.csv (of the grade too).
GRADE_SUFFIX ?= $(if $(GRADE),_$(GRADE))
ECO_SUFFIX ?= $(if $(ECO),_eco$(ECO))
LANE_NAME ?= pic_lane$(GRADE_SUFFIX)
TOP_NAME ?= pic_top$(GRADE_SUFFIX)$(ECO_SUFFIX)
export LANE_NAME TOP_NAME

HOLD_FIX_LEVELS := pic_lane pic_top
HOLD_FIX_SUFFIX := $(GRADE_SUFFIX)$(ECO_SUFFIX)
HOLD_FIX_OUT ?= $(ROOT)/build/holdfix/report$(HOLD_FIX_SUFFIX)
HOLD_FIX_FAULTS ?= $(ROOT)/build/holdfix/faults$(HOLD_FIX_SUFFIX)
HOLD_FIX_TABLE ?= $(ROOT)/doc/hold_fix$(HOLD_FIX_SUFFIX).csv
HOLD_FIX_DOC ?= $(if $(GRADE)$(ECO),,$(ROOT)/doc/hold_fix.rst)
NORTH_PIN_ORDER ?= $(if $(GRADE)$(ECO),$(ROOT)/build/holdfix/north_pin_order$(HOLD_FIX_SUFFIX).csv,$(ROOT)/doc/north_pin_order.csv)
HOLD_FIX_BUILD = $(ROOT)/build/$(if $(filter pic_top,$(1)),$(TOP_NAME),$(LANE_NAME))
HOLD_FIX_DEF = $(HOLD_FIX_BUILD)/out/final.def
# the stage whose timing report wrote the extraction: the ECO stage for its top
HOLD_FIX_STAGE = $(if $(and $(ECO),$(filter pic_top,$(1))),eco,final)
HOLD_FIX_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

# Repair corners: the flow's corners of the level (WC and BC), each named by
# the process corner of its cell libraries in the platform (SS and FF). A
# grade's own CORNERS, if it sets one, stands over the level's.
hold_fix_flow_corners = $(shell sed -n 's/^export CORNERS *= *//p' $(ROOT)/flow/$(1)/config.mk \
	$(if $(GRADE),$(wildcard $(ROOT)/flow/$(1)/grade_$(GRADE).mk)) | tail -1)
hold_fix_process = $(shell sed -n '/^export $(1)_NLDM_LIB_FILES_T /,/[^\\]$$/p' $(HOLD_FIX_PLATFORM)/config.mk \
	| grep -o '_\(SS\|TT\|FF\)_nldm' | sort -u | cut -c2-3)
HOLD_FIX_PAIRS = $(foreach corner,$(call hold_fix_flow_corners,$(1)),$(corner):$(call hold_fix_process,$(corner)))
HOLD_FIX_CORNERS = $(foreach pair,$(call HOLD_FIX_PAIRS,pic_lane),$(lastword $(subst :, ,$(pair))))

# one session for each level and repair corner, on the flow's extraction of
# the final layout at that corner
define hold_fix_session
	LEVEL=$(1) CORNER=$(3) DEF_FILE=$(call HOLD_FIX_DEF,$(1)) \
	SPEF_FILE=$(call HOLD_FIX_BUILD,$(1))/reports/$(call HOLD_FIX_STAGE,$(1))_timing_$(2).spef REPORT=$(HOLD_FIX_OUT)/$(1)_$(3).csv \
		$(CHECK_CMD) $(ROOT)/tests/hold_report.tcl > $(HOLD_FIX_OUT)/$(1)_$(3).log 2>&1 \
		|| { tail -5 $(HOLD_FIX_OUT)/$(1)_$(3).log; status=1; }; \
	tail -1 $(HOLD_FIX_OUT)/$(1)_$(3).log;
endef

HOLD_FIX_SUMMARY = LANE_DEF=$(call HOLD_FIX_DEF,pic_lane) TOP_DEF=$(call HOLD_FIX_DEF,pic_top) \
	HOLD_CORNERS="$(HOLD_FIX_CORNERS)" tclsh $(ROOT)/tests/hold_report.tcl

hold-fix-report:
	@test "$(sort $(foreach level,$(HOLD_FIX_LEVELS),$(call HOLD_FIX_PAIRS,$(level))))" = \
		"$(sort $(call HOLD_FIX_PAIRS,pic_lane))" -a -n "$(HOLD_FIX_CORNERS)" || \
		{ echo "hold-fix-report: the levels' repair corners differ or are unknown:\
		$(foreach level,$(HOLD_FIX_LEVELS),$(level) {$(call HOLD_FIX_PAIRS,$(level))})"; exit 1; }
	@rm -rf $(HOLD_FIX_OUT) && mkdir -p $(HOLD_FIX_OUT)
	@echo "repair corners $(call HOLD_FIX_PAIRS,pic_lane)"
	@status=0; \
	$(foreach level,$(HOLD_FIX_LEVELS),$(foreach pair,$(call HOLD_FIX_PAIRS,$(level)),\
		$(call hold_fix_session,$(level),$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair)))))) \
	[ $$status -eq 0 ] || { echo "hold-fix-report: a level's report failed, so the table is not written"; exit 1; }
	HOLD_WORK=$(HOLD_FIX_OUT) HOLD_SUMMARY=$(HOLD_FIX_TABLE) $(if $(HOLD_FIX_DOC),HOLD_DOC=$(HOLD_FIX_DOC) )\
		$(HOLD_FIX_SUMMARY)

# Both bad inputs must fail: a copy of the top whose first chain of two hold
# buffers is cut between them, and the reports of hold-fix-report with one
# cause row of the top raised by a buffer, so that the table does not add up.
hold-fix-faults:
	@test -s $(HOLD_FIX_OUT)/pic_top_$(lastword $(HOLD_FIX_CORNERS)).csv || \
		{ echo "hold-fix-faults: run hold-fix-report first"; exit 1; }
	@rm -rf $(HOLD_FIX_FAULTS) && mkdir -p $(HOLD_FIX_FAULTS)
	awk '!cut && /^ *- .*\( hold[0-9]+ Y \) \( hold[0-9]+ A \)/ { \
		sub(/ \( hold[0-9]+ A \)/, ""); cut = 1; print "cut: " $$0 > "/dev/stderr" } { print }' \
		$(call HOLD_FIX_DEF,pic_top) > $(HOLD_FIX_FAULTS)/cut_chain.def
	LEVEL=pic_top DEF_FILE=$(HOLD_FIX_FAULTS)/cut_chain.def REPORT=$(HOLD_FIX_FAULTS)/cut_chain.csv \
		$(CHECK_CMD) $(ROOT)/tests/hold_report.tcl > $(HOLD_FIX_FAULTS)/cut_chain.log 2>&1; \
	status=$$?; grep -E '^FAIL|^hold_report:' $(HOLD_FIX_FAULTS)/cut_chain.log; \
	[ $$status -ne 0 ] && grep -q 'cut chain' $(HOLD_FIX_FAULTS)/cut_chain.log
	cp -r $(HOLD_FIX_OUT) $(HOLD_FIX_FAULTS)/tables
	awk -F, -v OFS=, '$$2 == "ports" { $$3 += 1 } { print }' $(HOLD_FIX_OUT)/pic_top_$(lastword $(HOLD_FIX_CORNERS)).csv \
		> $(HOLD_FIX_FAULTS)/tables/pic_top_$(lastword $(HOLD_FIX_CORNERS)).csv
	HOLD_WORK=$(HOLD_FIX_FAULTS)/tables HOLD_SUMMARY=$(HOLD_FIX_FAULTS)/hold_fix.csv \
		$(HOLD_FIX_SUMMARY) > $(HOLD_FIX_FAULTS)/tables.log 2>&1; \
	status=$$?; cat $(HOLD_FIX_FAULTS)/tables.log; \
	[ $$status -ne 0 ] && grep -q 'add up' $(HOLD_FIX_FAULTS)/tables.log && [ ! -e $(HOLD_FIX_FAULTS)/hold_fix.csv ]
	@echo "hold-fix-faults: both bad inputs failed"

# lookup pins of the top, in the order of the pin script, on its final layout
north-pin-order:
	LEVEL=pic_top DEF_FILE=$(call HOLD_FIX_DEF,pic_top) PIN_SCRIPT=$(ROOT)/flow/pic_top/north_pins.tcl \
	ORDER=$(NORTH_PIN_ORDER) $(CHECK_CMD) $(ROOT)/tests/north_pin_order.tcl
