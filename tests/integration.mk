# Figures of the integration notes, from the layouts and reports of the
# whole sign-off runs and the target checks.
# From the root: make integration-figures (the root Makefile includes this
# file), or make -f tests/integration.mk integration-figures
ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef CHECK_CMD
include $(ROOT)/tools/flow.mk
endif
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

GRADE_SUFFIX ?= $(if $(GRADE),_$(GRADE))
LANE_NAME ?= pic_lane$(GRADE_SUFFIX)
TOP_NAME ?= pic_top$(GRADE_SUFFIX)
export LANE_NAME TOP_NAME

INTEGRATION_CMD ?= $(CHECK_CMD)
INTEGRATION_OUT ?= $(ROOT)/build/integration/figures$(GRADE_SUFFIX)
INTEGRATION_DOC ?= $(ROOT)/doc/integration.rst
TOP_SIGNOFF ?= $(ROOT)/build/signoff/$(TOP_NAME)
LANE_SIGNOFF ?= $(ROOT)/build/signoff/$(LANE_NAME)
TOP_TARGETS ?= $(ROOT)/build/targets/$(TOP_NAME)

.PHONY: integration-figures integration-timing integration-tables

# Tables from the sessions, the layout and the sign-off reports, compared
# with those of the notes. A grade's tables are compared only with a section
# of the notes on that grade, and only when the notes have one.
INTEGRATION_TABLES = python3 $(ROOT)/tests/integration_figures.py --figures $(INTEGRATION_OUT) \
	--doc $(INTEGRATION_DOC) --top-signoff $(TOP_SIGNOFF) --lane-signoff $(LANE_SIGNOFF) --top-targets $(TOP_TARGETS)$(INTEGRATION_GRADE)
INTEGRATION_GRADE = $(if $(GRADE), --grade $(GRADE))

integration-figures: integration-timing
	$(INTEGRATION_TABLES)

integration-tables:
	$(INTEGRATION_TABLES)

# one session for each mode and corner, each on both levels' netlists
integration-timing:
	@mkdir -p $(INTEGRATION_OUT)
	@status=0; for mode in func shift; do for corner in SS TT FF; do \
		LEVEL=pic_top MODE=$$mode CORNER=$$corner FIGURES=$(INTEGRATION_OUT) \
		LANE_NETLIST=$(LANE_SIGNOFF)/layout/final.v TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v \
		LANE_SPEF=$(LANE_SIGNOFF)/parasitics/$$corner.spef TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$$corner.spef \
			$(INTEGRATION_CMD) $(ROOT)/tests/integration_figures.tcl > $(INTEGRATION_OUT)/$$mode.$$corner.log 2>&1 || status=1; \
		grep -E '^(FAIL|integration_figures:)' $(INTEGRATION_OUT)/$$mode.$$corner.log | tail -4; \
	done; done; exit $$status
