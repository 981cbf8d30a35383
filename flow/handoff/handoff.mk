# A level's hand-off folder, from the layout that its latest whole sign-off
# run judged, and the checks of its constraints. Included by the root
# Makefile; make handoff, handoff-readback, handoff-faults and handoff-arcs
# with LEVEL set, and GRADE for a grade. A grade's folders take its name
# (build/handoff/pic_lane_1300), and the files in them keep the level's.

HANDOFF_DIR ?= $(ROOT)/build/handoff/$(NAME)
HANDOFF_WORK ?= $(ROOT)/build/handoff-work/$(NAME)
HANDOFF_JUDGED ?= $(ROOT)/build/signoff/$(NAME)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_DOCS ?= $(if $(GRADE)$(ECO),$(HANDOFF_GRADE_DOCS),doc/hold_fix.csv doc/hold_fix.rst $(if $(filter pic_top,$(LEVEL)),doc/north_pin_order.csv))
# an ECO's top keeps the released top's constraints
HANDOFF_CONSTRAINTS = $(ROOT)/constraints/$(RELEASED_NAME).$(1).sdc
HANDOFF_JOBS ?= 4
HANDOFF_TIMER ?= openroad -no_init -no_splash -threads 1 -exit
READBACK_TIMER ?= sta -no_init -exit
READBACK_TIMEOUT ?= 3600
READBACK_JOBS ?= 4

# the flow's libraries at SS, and their like at another corner, with the
# sequential cells' copies whose clock gates time as sign-off times them
HANDOFF_LIBERTY := $(ROOT)/build/handoff-work/liberty
HANDOFF_KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_LIBS = $(foreach lib,$(subst _SS.,_$(1).,$(subst _SS_,_$(1)_,$(ORFS_WC_LIB_FILES))),$(if \
	$(findstring _SEQ_,$(notdir $(lib))),$(HANDOFF_LIBERTY)/$(notdir $(lib)),$(lib)))
HANDOFF_LEFS = $(ORFS_TECH_LEF) $(ORFS_SC_LEF) $(ORFS_ADDITIONAL_LEFS)
HANDOFF_SPEF = $(HANDOFF_JUDGED)/parasitics/$(1).spef
HANDOFF_SDC_FILES = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(LEVEL)_$(corner).$(mode).sdc))

HANDOFF_MAKE = $(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE)
HANDOFF_MAKEFILE := $(abspath $(firstword $(MAKEFILE_LIST)))
HANDOFF_ENV = HANDOFF_JUDGED=$(HANDOFF_JUDGED) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DOCS="$(HANDOFF_DOCS)"

# doc/ holds release 1.0's hold-fix table and pin order, so a grade hands off
# those that hold-fix-report and north-pin-order wrote from its own layouts
# A grade, and an ECO's top, hands off its own hold-fix table and 1.0's
# north pin order, which the floorplan check holds the grade's layout to.
HANDOFF_GRADE_DOCS = doc/hold_fix$(GRADE_SUFFIX)$(ECO_SUFFIX).csv $(if $(filter pic_top,$(LEVEL)),doc/north_pin_order.csv)

.PHONY: handoff handoff-sdc handoff-readback handoff-faults handoff-arcs

$(HANDOFF_LIBERTY)/%.lib: $(HANDOFF_KIT_LIBS)/%.lib $(ROOT)/flow/handoff/clock_gate_liberty.py
	@mkdir -p $(dir $@)
	python3 $(ROOT)/flow/handoff/clock_gate_liberty.py $< $@.new
	mv $@.new $@

handoff:
	@mkdir -p $(HANDOFF_WORK)
	cd $(ROOT) && $(HANDOFF_ENV) python3 flow/handoff/gather.py check $(LEVEL)
	$(HANDOFF_MAKE) -j $(HANDOFF_JOBS) handoff-sdc LEVEL=$(LEVEL)
	cd $(ROOT) && $(HANDOFF_ENV) python3 flow/handoff/gather.py gather $(LEVEL) $(HANDOFF_WORK)

handoff-sdc: $(HANDOFF_SDC_FILES)

# Each mode at each corner in a session and a file of its own, because the
# register that the port budgets count from differs by corner.
HANDOFF_INPUTS = $(OUT)/final.def $(ROOT)/flow/handoff/write_sdc.tcl \
	$(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_SPEF,$(corner)) $(call HANDOFF_LIBS,$(corner)))

$(HANDOFF_WORK)/$(LEVEL)_%.sdc: $(HANDOFF_WORK)/corners/%.sdc $(ROOT)/flow/handoff/resolve_sdc.py
	python3 $(ROOT)/flow/handoff/resolve_sdc.py $(LEVEL) $(patsubst .%,%,$(suffix $*)) $(basename $*) \
		constraints/$(RELEASED_NAME)$(suffix $*).sdc $@.new $(HANDOFF_WORK)/corners/$*
	mv $@.new $@

.PRECIOUS: $(HANDOFF_WORK)/corners/%.sdc
$(HANDOFF_WORK)/corners/%.sdc: $(HANDOFF_INPUTS) $(foreach mode,$(HANDOFF_MODES),$(call HANDOFF_CONSTRAINTS,$(mode))) \
		$(SDC_INCLUDES)
	@mkdir -p $(dir $@)
	@mode=$(patsubst .%,%,$(suffix $*)); corner=$(basename $*); \
	$(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(call HANDOFF_LIBS,$(corner))") \
	HANDOFF_CORNER=$$corner HANDOFF_CONSTRAINTS=$(call HANDOFF_CONSTRAINTS,$$mode) \
	HANDOFF_SPEF=$(HANDOFF_JUDGED)/parasitics/$$corner.spef HANDOFF_OUT=$(basename $@).new \
	HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_DEF=$(OUT)/final.def \
	$(TIME) $(HANDOFF_TIMER) $(ROOT)/flow/handoff/write_sdc.tcl > $(basename $@).log 2>&1 \
		|| (tail -20 $(basename $@).log; false)
	@tail -2 $(basename $@).log
	mv $(basename $@).new.sinks $(basename $@).sinks
	mv $(basename $@).new.sdc $@

# Read-back of the hand-off folder in a fresh timing session for each mode
# and corner, against the judged run's timing. A session that ends without
# its report fails.
READBACK_DIR ?= $(HANDOFF_DIR)
READBACK_SDC_DIR ?= $(READBACK_DIR)
READBACK_OUT ?= $(HANDOFF_WORK)/readback
READBACK_MODES ?= $(HANDOFF_MODES)
READBACK_CORNERS ?= $(HANDOFF_CORNERS)
READBACK_REPORTS = $(foreach mode,$(READBACK_MODES),$(foreach corner,$(READBACK_CORNERS),$(READBACK_OUT)/$(mode)_$(corner).txt))

handoff-readback:
	@rm -rf $(READBACK_OUT) && mkdir -p $(READBACK_OUT)
	@$(HANDOFF_MAKE) $(sort $(foreach corner,$(READBACK_CORNERS),$(filter $(HANDOFF_LIBERTY)/%,$(call HANDOFF_LIBS,$(corner)))))
	@$(HANDOFF_MAKE) -j $(READBACK_JOBS) $(READBACK_REPORTS) LEVEL=$(LEVEL) \
		READBACK_DIR=$(READBACK_DIR) READBACK_SDC_DIR=$(READBACK_SDC_DIR) READBACK_OUT=$(READBACK_OUT)
	@passed=0; failed=0; \
	for report in $(READBACK_REPORTS); do \
		if [ -s $$report ] && [ "$$(tail -1 $$report)" = PASS ]; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); \
			echo "--- $$report"; \
			if [ -s $$report ]; then grep '^FAIL' $$report | head -8; else tail -5 $${report%.txt}.log; fi; \
		fi; \
	done; \
	echo "readback $(LEVEL): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# the recipe never fails, so that every session runs; the summary judges
$(READBACK_OUT)/%.txt:
	@mode=$(firstword $(subst _, ,$*)); corner=$(lastword $(subst _, ,$*)); \
	READBACK_LEVEL=$(LEVEL) READBACK_MODE=$$mode READBACK_CORNER=$$corner \
	$(foreach corner,$(HANDOFF_CORNERS),READBACK_LIBS_$(corner)="$(call HANDOFF_LIBS,$(corner))") \
	READBACK_NETLIST=$(READBACK_DIR)/$(LEVEL).v READBACK_SPEF=$(READBACK_DIR)/$(LEVEL)_$$corner.spef \
	READBACK_SDC=$(READBACK_SDC_DIR)/$(LEVEL)_$$corner.$$mode.sdc READBACK_JUDGED=$(HANDOFF_JUDGED)/timing/$$mode/$$corner \
	READBACK_REPORT=$@ timeout $(READBACK_TIMEOUT) $(READBACK_TIMER) $(ROOT)/tests/sdc_readback.tcl > $(READBACK_OUT)/$*.log 2>&1; \
	echo "readback $(LEVEL) $$mode $$corner: $$(tail -1 $@ 2>/dev/null || echo 'no report')"

# The read-back must fail on each faulty copy of the hand-off constraints
# that tests/cases/sdc_readback_faults.tcl writes.
FAULTS_OUT := $(HANDOFF_WORK)/faults
FAULT_CASES := shifted removed
FAULT_PORT_pic_lane := lookup_req_index[3]
FAULT_PORT_pic_top := desc_in[7]

handoff-faults:
	@rm -rf $(FAULTS_OUT) && mkdir -p $(FAULTS_OUT)
	FAULT_SDC=$(HANDOFF_DIR)/$(LEVEL)_SS.func.sdc FAULT_PORT='$(FAULT_PORT_$(LEVEL))' FAULT_OUT=$(FAULTS_OUT) \
		tclsh $(ROOT)/tests/cases/sdc_readback_faults.tcl
	@status=0; for case in $(FAULT_CASES); do \
		if $(HANDOFF_MAKE) handoff-readback LEVEL=$(LEVEL) READBACK_MODES=func READBACK_CORNERS=SS \
			READBACK_SDC_DIR=$(FAULTS_OUT)/$$case READBACK_OUT=$(FAULTS_OUT)/$$case/readback > $(FAULTS_OUT)/$$case.log 2>&1; then \
			echo "faults $(LEVEL) $$case: the read-back passed a faulty copy"; status=1; \
		else \
			echo "faults $(LEVEL) $$case: the read-back failed, as it must"; \
			grep '^FAIL' $(FAULTS_OUT)/$$case/readback/func_SS.txt | head -4; \
		fi; \
	done; exit $$status

# Each port's slack with and without the exceptions that the timing views
# leave out, on the hand-off folder, in the mode that the views are written in.
ARCS_OUT ?= $(HANDOFF_WORK)/arcs
ARCS_MODE := func

ARCS_REPORTS = $(foreach corner,$(HANDOFF_CORNERS),$(ARCS_OUT)/$(corner).tsv)

handoff-arcs:
	@rm -rf $(ARCS_OUT) && mkdir -p $(ARCS_OUT)
	@$(HANDOFF_MAKE) $(sort $(foreach corner,$(HANDOFF_CORNERS),$(filter $(HANDOFF_LIBERTY)/%,$(call HANDOFF_LIBS,$(corner)))))
	@$(HANDOFF_MAKE) -j 3 $(ARCS_REPORTS) LEVEL=$(LEVEL) READBACK_DIR=$(READBACK_DIR) ARCS_OUT=$(ARCS_OUT)

$(ARCS_OUT)/%.tsv:
	$(foreach corner,$(HANDOFF_CORNERS),ARCS_LIBS_$(corner)="$(call HANDOFF_LIBS,$(corner))") \
	ARCS_LEVEL=$(LEVEL) ARCS_CORNER=$* ARCS_NETLIST=$(READBACK_DIR)/$(LEVEL).v \
	ARCS_SPEF=$(READBACK_DIR)/$(LEVEL)_$*.spef ARCS_SDC=$(READBACK_DIR)/$(LEVEL)_$*.$(ARCS_MODE).sdc ARCS_OUT=$@.new \
	timeout $(READBACK_TIMEOUT) $(READBACK_TIMER) $(ROOT)/flow/handoff/exception_arcs.tcl > $(ARCS_OUT)/$*.log 2>&1 \
		|| (tail -5 $(ARCS_OUT)/$*.log; false)
	@grep '^arcs: ' $(ARCS_OUT)/$*.log
	mv $@.new $@
