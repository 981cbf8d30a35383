ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LEVEL ?= pic_lane

# Release 1.0 runs at 1.2 GHz with GRADE unset. GRADE=1300 builds the 1.3 GHz
# grade from the same RTL, with its own settings, constraints, sign-off
# configurations and build folders, named after the level with the grade
# appended (pic_lane_1300).
GRADE ?=
export GRADE
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))

# ECO=1 is ECO 1 on the released top of the grade: the patches in eco/eco1
# are applied to copies of the RTL and testbench in build/eco1, whose
# synthesis is the reference netlist, and the ECO stage edits the released
# routed database. Its build folder is named after the top with the ECO
# appended (pic_top_1300_eco1); the lanes are the released ones.
ECO ?=
export ECO
ECO_SUFFIX := $(if $(ECO),_eco$(ECO))
ECO_PATCHES := $(if $(ECO),$(sort $(wildcard $(ROOT)/eco/eco$(ECO)/*.patch)))
ECO_SOURCES := $(ROOT)/build/eco$(ECO)
# A released level built from an ECO's run (ECO= on the command line) must
# not take the patched copy that its parent exported.
ifneq ($(ECO),)
RTL_DIR := $(ECO_SOURCES)/rtl
export RTL_DIR
else ifeq ($(origin RTL_DIR),environment)
RTL_DIR :=
unexport RTL_DIR
endif
RELEASED_NAME = $(LEVEL)$(GRADE_SUFFIX)
NAME = $(LEVEL)$(GRADE_SUFFIX)$(ECO_SUFFIX)
LANE_NAME := pic_lane$(GRADE_SUFFIX)
TOP_NAME := pic_top$(GRADE_SUFFIX)$(ECO_SUFFIX)
export LANE_NAME TOP_NAME
BUILD ?= $(ROOT)/build/$(NAME)
OUT := $(BUILD)/out
STAMPS := $(BUILD)/stamps
CONFIG := $(ROOT)/flow/$(LEVEL)/$(if $(GRADE),grade_$(GRADE).mk,config.mk)
CONFIG_FILES := $(CONFIG) $(if $(GRADE),$(ROOT)/flow/$(LEVEL)/config.mk)
# a grade's SDCs take their periods and budgets from one file beside them
SDC_INCLUDES := $(if $(GRADE),$(ROOT)/constraints/grade_$(GRADE).tcl)
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_HOME ?= /opt/signoff
TIME := env time -f 'elapsed %e s, peak memory %M KB'
export FLOW_HOME

include $(ROOT)/tools/flow.mk

.PHONY: all synth floorplan place cts route final sweep-pipelines model check-floorplan image clean \
	check-layout early equiv ci ci-signoff signoff
all: place

# The stock flow's settings for this level, read again only when the
# configuration, the command line, the list of source files or the set of
# finished GDS files changes (the top merges the lane's once it exists).
ORFS_NAMES := RESULTS_DIR REPORTS_DIR LOG_DIR VERILOG_FILES SDC_FILE \
	WC_LIB_FILES BC_LIB_FILES ADDITIONAL_LIBS TECH_LEF SC_LEF ADDITIONAL_LEFS \
	SYNTH_DONT_USE SET_RC_TCL RCX_RULES OBJECTS_DIR FLOORPLAN_SCRIPTS PLACE_SCRIPTS LATE_SCRIPTS SCAN_ENABLE SCAN_OUT \
	ADDITIONAL_GDS
ORFS_KEY := $(shell cat $(CONFIG_FILES) $(ROOT)/tools/flow.mk $(ROOT)/Makefile | sha256sum | cut -c1-12)-$(shell echo '$(filter-out ECO=,$(MAKEOVERRIDES)) \
	$(wildcard $(or $(RTL_DIR),$(ROOT)/rtl)/*) $(wildcard $(ROOT)/build/*/out/final.gds)' | sha256sum | cut -c1-12)
ORFS_VARS := $(BUILD)/settings/orfs-$(ORFS_KEY).mk
ORFS_RESULTS = $(ORFS_RESULTS_DIR)

# several make runs of one level may start at once, so each writes its own part
$(ORFS_VARS):
	@mkdir -p $(dir $@)
	@$(ORFS_MAKE) $(addprefix print-,$(ORFS_NAMES)) \
		| sed -n 's/^\([A-Z_]*\): \(.*\)$$/ORFS_\1 := \2/p' > $@.$$$$ && mv $@.$$$$ $@

include $(ORFS_VARS)

SYNTH_CELL_LIBS = $(filter-out $(ORFS_ADDITIONAL_LIBS),$(ORFS_WC_LIB_FILES))

# Every library and abstract that a stage reads is one of its inputs, so that
# a new view of the lane reruns the top.
VIEW_INPUTS = $(ORFS_WC_LIB_FILES) $(ORFS_BC_LIB_FILES) $(ORFS_TECH_LEF) $(ORFS_SC_LEF) \
	$(ORFS_ADDITIONAL_LEFS)
SYNTH_INPUTS = $(ORFS_VERILOG_FILES) $(ORFS_SDC_FILE) $(SDC_INCLUDES) $(CONFIG_FILES) $(VIEW_INPUTS) \
	$(ROOT)/tools/flow.mk $(ROOT)/tools/synth.tcl
LAYOUT_INPUTS = $(ORFS_SDC_FILE) $(SDC_INCLUDES) $(CONFIG_FILES) $(VIEW_INPUTS) $(ROOT)/tools/flow.mk

# variables given on the command line, LEVEL and ECO aside, count as inputs
# too (an ECO's stages have their own build folder)
STAMP_WORDS = $(sort $(filter-out LEVEL=% ECO=%,$(MAKEOVERRIDES)))

# Stages after each stage, with their outputs. They are stale once the stage
# gives another database, so that nothing reads a database of an older layout.
LATER_synth := floorplan place cts route final
LATER_floorplan := place cts route final
LATER_place := cts route final
LATER_cts := route final
LATER_route := final
ORFS_CLEAN_floorplan := clean_floorplan
ORFS_CLEAN_place := clean_place
ORFS_CLEAN_cts := clean_cts
ORFS_CLEAN_route := clean_route
ORFS_CLEAN_final := clean_finish
EXPORTS_floorplan := floorplan.def
EXPORTS_place := placed.def
EXPORTS_cts := cts.def
EXPORTS_route := route.def
EXPORTS_final := final.def final.v final.gds

# A stage runs again only when the content of its inputs, or of the database
# that it starts from, differs from its last run. File dates do not count.
# Arguments: stage, input files, upstream stage, output files.
define staged
	@mkdir -p $(STAMPS)
	@for input in $(2); do \
		[ -r $$input ] || { echo "$(NAME) $(1): $$input is missing"; exit 1; }; \
	done; \
	key=$$( (cat $(2) $(if $(3),$(STAMPS)/$(3).out); echo '$(sort $(2)) $(STAMP_WORDS)') \
		| sha256sum | cut -d' ' -f1); \
	if [ -s $(STAMPS)/$(1).out ] && [ "$$key" = "$$(cat $(STAMPS)/$(1).in 2>/dev/null)" ]; then \
		echo "$(NAME) $(1): inputs unchanged"; \
	else \
		old=$$(cat $(STAMPS)/$(1).out 2>/dev/null); \
		rm -f $(STAMPS)/$(1).in $(STAMPS)/$(1).out && \
		$(MAKE) --no-print-directory run-$(1) && \
		new=$$(cat $(4) | sha256sum | cut -d' ' -f1) && \
		if [ "$$new" != "$$old" ]; then \
			rm -f $(foreach later,$(LATER_$(1)),$(STAMPS)/$(later).in $(STAMPS)/$(later).out \
				$(addprefix $(OUT)/,$(EXPORTS_$(later)))) && \
			$(if $(LATER_$(1)),$(ORFS_MAKE) $(foreach later,$(LATER_$(1)),$(ORFS_CLEAN_$(later))) > /dev/null,true); \
		fi && \
		echo $$new > $(STAMPS)/$(1).out && \
		echo $$key > $(STAMPS)/$(1).in; \
	fi
endef

# Under make -n a recipe line that calls make still runs, and these lines
# also rewrite stamps and clear later stages, so a dry run only names them.
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))
ifneq ($(DRY_RUN),)
define staged
	@echo "$(NAME) $(1): runs when its inputs differ from its last run"
endef
endif

# database to DEF, in the tool that wrote the database
define export_def
	ODB_FILE=$(ORFS_RESULTS)/$(1) DEF_FILE=$(OUT)/$(2) $(PNR_CMD) $(ROOT)/flow/common/write_def.tcl \
		> $(BUILD)/logs/export_$(2).log 2>&1
endef

# timing of a stage's database at both corners, one corner a session, with
# the flow's parasitic estimate before routing and the extractor's
# parasitics after it; the stage's report gives the worse of the two
define report_timing
	for corner in WC BC; do \
		STAGE=$(1) ODB_FILE=$(ORFS_RESULTS)/$(2) SDC_FILE=$(ORFS_RESULTS)/$(3) TIMING_CORNER=$$corner \
		WC_LIB_FILES="$(ORFS_WC_LIB_FILES)" BC_LIB_FILES="$(ORFS_BC_LIB_FILES)" \
		SET_RC_TCL=$(ORFS_SET_RC_TCL) RCX_RULES=$(ORFS_RCX_RULES) PARASITICS=$(4) \
		REPORT=$(BUILD)/reports/$(1)_timing_$$corner.txt \
		$(PNR_CMD) $(ROOT)/flow/common/report_timing.tcl > $(BUILD)/logs/$(1)_timing_$$corner.log 2>&1 || exit 1; \
	done
	awk -v stage=$(1) '/^(setup|hold) WNS/ { v = $$3 + 0; t = $$6 + 0; \
		if (!($$1 in wns) || v < wns[$$1]) wns[$$1] = v; if (!($$1 in tns) || t < tns[$$1]) tns[$$1] = t; n[$$1]++ } \
		END { if (n["setup"] != 2 || n["hold"] != 2) exit 1; print "stage " stage; \
		printf "setup WNS %.1f ps, TNS %.1f ps\n", wns["setup"], tns["setup"]; \
		printf "hold WNS %.1f ps, TNS %.1f ps\n", wns["hold"], tns["hold"] }' \
		$(BUILD)/reports/$(1)_timing_WC.txt $(BUILD)/reports/$(1)_timing_BC.txt > $(BUILD)/reports/$(1)_timing.txt
	@cat $(BUILD)/reports/$(1)_timing.txt
endef

synth:
	$(call staged,synth,$(SYNTH_INPUTS),,$(OUT)/synth.v)

run-synth:
	@mkdir -p $(OUT) $(BUILD)/reports $(BUILD)/logs
	SYNTH_TOP=$(LEVEL) \
	SYNTH_RTL="$(ORFS_VERILOG_FILES)" \
	SYNTH_SDC=$(ORFS_SDC_FILE) \
	SYNTH_SDC_DIR=$(SIGNOFF_HOME) \
	SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" \
	SYNTH_MACRO_LIBS="$(ORFS_ADDITIONAL_LIBS)" \
	SYNTH_LEFS="$(ORFS_TECH_LEF) $(ORFS_SC_LEF) $(ORFS_ADDITIONAL_LEFS)" \
	SYNTH_DONT_USE="$(ORFS_SYNTH_DONT_USE)" \
	SYNTH_NETLIST=$(OUT)/synth.v \
	SYNTH_STAGES=$(BUILD)/stages \
	SYNTH_REPORTS=$(BUILD)/reports \
	$(TIME) $(SYNTH_CMD) > $(BUILD)/logs/synth.log 2>&1 || (tail -20 $(BUILD)/logs/synth.log; false)
	@tail -1 $(BUILD)/logs/synth.log
	@cat $(BUILD)/reports/synth_counts.txt

floorplan: synth
	$(call staged,floorplan,$(LAYOUT_INPUTS) $(ORFS_FLOORPLAN_SCRIPTS),synth,$(ORFS_RESULTS)/2_floorplan.odb)

# The stock flow makes its GDS layer map and LEF list once and never again,
# so they are made afresh with every floorplan. It copies the SDC to its
# results, where a grade's SDC must find its figures too.
run-floorplan:
	@mkdir -p $(OUT) $(BUILD)/logs
	$(ORFS_MAKE) clean_synth clean_floorplan
	rm -rf $(ORFS_OBJECTS_DIR)
	$(if $(SDC_INCLUDES),mkdir -p $(ORFS_RESULTS) && cp $(SDC_INCLUDES) $(ORFS_RESULTS)/)
	$(ORFS_MAKE) synth
	$(ORFS_MAKE) $(ORFS_KEEP_NETLIST) floorplan
	$(call export_def,2_floorplan.odb,floorplan.def)

place: floorplan
	$(call staged,place,$(LAYOUT_INPUTS) $(ORFS_PLACE_SCRIPTS),floorplan,$(ORFS_RESULTS)/3_place.odb)

run-place:
	$(ORFS_MAKE) $(ORFS_KEEP_NETLIST) clean_place
	$(ORFS_MAKE) $(ORFS_KEEP_NETLIST) place
	$(call export_def,3_place.odb,placed.def)
	$(call report_timing,place,3_place.odb,3_place.sdc,placement)

cts: place
	$(call staged,cts,$(LAYOUT_INPUTS) $(ORFS_LATE_SCRIPTS),place,$(ORFS_RESULTS)/4_cts.odb)

run-cts:
	$(ORFS_MAKE) $(ORFS_KEEP_NETLIST) clean_cts
	$(ORFS_MAKE) $(ORFS_KEEP_NETLIST) cts
	$(call export_def,4_cts.odb,cts.def)
	$(call report_timing,cts,4_cts.odb,4_cts.sdc,placement)

route: cts
	$(call staged,route,$(LAYOUT_INPUTS) $(ORFS_LATE_SCRIPTS),cts,$(ORFS_RESULTS)/5_route.odb)

run-route:
	$(ORFS_MAKE) $(ORFS_KEEP_NETLIST) clean_route
	$(ORFS_MAKE) $(ORFS_KEEP_NETLIST) route
	$(call export_def,5_route.odb,route.def)
	$(call report_timing,route,5_route.odb,5_route.sdc,extracted)

final: route
	$(call staged,final,$(LAYOUT_INPUTS) $(ORFS_LATE_SCRIPTS) $(ORFS_ADDITIONAL_GDS),route,$(ORFS_RESULTS)/6_final.odb)

run-final:
	$(ORFS_MAKE) $(ORFS_KEEP_NETLIST) clean_finish
	$(ORFS_MAKE) $(ORFS_KEEP_NETLIST) finish
	$(call export_def,6_final.odb,final.def)
	cp $(ORFS_RESULTS)/6_final.v $(OUT)/final.v
	cp $(ORFS_RESULTS)/6_final.gds $(OUT)/final.gds
	$(call report_timing,final,6_final.odb,6_final.sdc,extracted)

# synthesis at each count of rewrite pipelines, on a copy of the RTL in
# which only the package is edited
SWEEP := $(ROOT)/build/$(NAME)/sweep
sweep-pipelines:
	@for count in 1 2 3 4; do \
		rm -rf $(SWEEP)/L$$count/rtl && mkdir -p $(SWEEP)/L$$count && \
		cp -r $(ROOT)/rtl $(SWEEP)/L$$count/rtl && \
		sed -i 's/\(localparam int REWRITE_PIPELINES = \)[0-9]*;/\1'$$count';/' $(SWEEP)/L$$count/rtl/pic_pkg.sv && \
		grep -q "REWRITE_PIPELINES = $$count;" $(SWEEP)/L$$count/rtl/pic_pkg.sv && \
		$(MAKE) --no-print-directory synth BUILD=$(SWEEP)/L$$count RTL_DIR=$(SWEEP)/L$$count/rtl || exit 1; \
	done
	@for count in 1 2 3 4; do echo "L=$$count"; cat $(SWEEP)/L$$count/reports/synth_counts.txt; done

CHECK_ENV = CONFIG=$(CONFIG) LEF_FILES="$(ORFS_TECH_LEF) $(ORFS_SC_LEF) $(ORFS_ADDITIONAL_LEFS)"

check-floorplan:
	$(CHECK_ENV) STAGE=floorplan DEF_FILE=$(OUT)/floorplan.def $(CHECK_CMD) $(ROOT)/tests/check_floorplan.tcl
	$(CHECK_ENV) STAGE=placed DEF_FILE=$(OUT)/placed.def $(CHECK_CMD) $(ROOT)/tests/check_floorplan.tcl
	$(if $(wildcard $(OUT)/final.def),$(CHECK_ENV) STAGE=final DEF_FILE=$(OUT)/final.def $(CHECK_CMD) $(ROOT)/tests/check_floorplan.tcl)

# the latest layout of this level, and the stage that wrote it
DEF_STAGES := floorplan.def:floorplan placed.def:place cts.def:cts route.def:route final.def:final
LATEST_DEF = $(lastword $(wildcard $(addprefix $(OUT)/,$(foreach pair,$(DEF_STAGES),$(firstword $(subst :, ,$(pair)))))))
LATEST_STAGE = $(lastword $(subst :, ,$(filter $(notdir $(LATEST_DEF)):%,$(DEF_STAGES))))
LATEST_DB = $(lastword $(wildcard $(addprefix $(ORFS_RESULTS)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)))

# macros, supplies, routing and slack of the latest layout; an ECO's top is
# judged on the ECO stage's timing and its router's check
check-layout:
	@test -n "$(LATEST_DEF)" || (echo "check-layout: $(LEVEL) has no layout in $(OUT)"; false)
	LEVEL=$(NAME) STAGE=$(LATEST_STAGE) DEF_FILE=$(LATEST_DEF) \
	LEF_FILES="$(ORFS_TECH_LEF) $(ORFS_SC_LEF) $(ORFS_ADDITIONAL_LEFS)" \
	TIMING_REPORT=$(BUILD)/reports/$(if $(ECO),eco,$(LATEST_STAGE))_timing.txt \
	DRC_REPORT=$(if $(ECO),$(BUILD)/reports/eco_route_drc.rpt,$(ORFS_REPORTS_DIR)/5_route_drc.rpt) PENDING=$(ROOT)/tb/pending \
	$(CHECK_CMD) $(ROOT)/tests/check_layout.tcl

# Sign-off's verdict: exit 0 and a last line of PASS, OPEN or PARTIAL.
# Arguments: configuration, output folder, further options.
define signoff_run
	@mkdir -p $(dir $(2))
	@status=0; signoff run $(1) --out $(2) $(3) > $(2).log 2>&1 || status=$$?; \
	cat $(2).log; \
	[ $$status -eq 0 ] && tail -1 $(2).log | grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\) '
endef

# constraints and taps on the latest layout, or on the netlist before one
EARLY_OUT ?= $(ROOT)/build/signoff/$(NAME).early
EARLY_JOBS ?= 4
early:
	$(call signoff_run,signoff/$(NAME).toml,$(EARLY_OUT),--early $(or $(LATEST_DEF),$(OUT)/synth.v) -j $(EARLY_JOBS))

# Equivalence of the latest netlist with the RTL. The clocks come from the
# design file that the level's sign-off configuration names. Scan is held
# off and its outputs, which the RTL ties low, are left out.
DESIGN_FILE = $(ROOT)/$(shell sed -n 's/^design *= *"\(.*\)"/\1/p' $(ROOT)/signoff/$(NAME).toml)
DESIGN_CLOCKS = $(shell python3 -c 'import json, sys; print(*(clock["port"] for clock in json.load(open(sys.argv[1]))["clocks"]))' $(DESIGN_FILE))
EQUIV_WORK := $(BUILD)/equiv
EQUIV_NETLIST = $(or $(wildcard $(OUT)/final.v),$(EQUIV_WORK)/$(basename $(notdir $(LATEST_DB))).v)

equiv:
	@test -n "$(LATEST_DB)$(wildcard $(OUT)/final.v)" || (echo "equiv: $(LEVEL) has no layout"; false)
	@test -n "$(DESIGN_CLOCKS)" || (echo "equiv: no clocks in $(DESIGN_FILE)"; false)
	@mkdir -p $(EQUIV_WORK) $(BUILD)/logs
	$(if $(wildcard $(OUT)/final.v),,ODB_FILE=$(LATEST_DB) NETLIST_FILE=$(EQUIV_NETLIST) \
		$(PNR_CMD) $(ROOT)/flow/common/write_netlist.tcl > $(BUILD)/logs/equiv_netlist.log 2>&1)
	EQUIV_TOP=$(LEVEL) EQUIV_NETLIST=$(EQUIV_NETLIST) EQUIV_STAGES=$(BUILD)/stages \
	EQUIV_WORK=$(EQUIV_WORK)/run EQUIV_CLOCKS="$(DESIGN_CLOCKS)" \
	EQUIV_RTL="$(ORFS_VERILOG_FILES)" EQUIV_LIBS="$(ORFS_WC_LIB_FILES)" \
	EQUIV_REMOVE_PORTS="$(ORFS_SCAN_OUT)" EQUIV_HOLD="$(ORFS_SCAN_ENABLE)=0" \
	$(TIME) $(EQUIV_CMD)

# the lane is small enough to draw its cells at 500 pixels across
IMAGE_WIDTH := $(if $(filter pic_lane,$(LEVEL)),500,1600)
IMAGE_OUT ?= $(OUT)
IMAGE_DIR ?= $(ROOT)/doc/images
IMAGE_RUN ?=
IMAGE_LEFS = $(ORFS_TECH_LEF) $(ORFS_SC_LEF) $(ORFS_ADDITIONAL_LEFS)
IMAGE_BYTES := 1000000
KLAYOUT ?= klayout

# Placed pictures are drawn from the DEF in KLayout, where each standard
# cell and each unit's colour shows; routed ones in the open tool, with wires.
image:
	@mkdir -p $(IMAGE_DIR)
	LEVEL=$(LEVEL) DEF_FILE=$(IMAGE_OUT)/placed.def IMAGE=$(IMAGE_DIR)/$(NAME)_placed.png IMAGE_WIDTH=$(IMAGE_WIDTH) \
	IMAGE_RUN="$(IMAGE_RUN)" LEF_FILES="$(IMAGE_LEFS)" $(KLAYOUT) -zz -r $(ROOT)/flow/common/image_cells.py
	$(if $(wildcard $(IMAGE_OUT)/final.def),DEF_FILE=$(IMAGE_OUT)/final.def IMAGE=$(IMAGE_DIR)/$(NAME)_routed.png IMAGE_WIRES=1 IMAGE_WIDTH=$(IMAGE_WIDTH) \
	LEF_FILES="$(IMAGE_LEFS)" \
	$(VIEW_CMD) $(ROOT)/flow/common/image.tcl)
	@for picture in $(IMAGE_DIR)/$(NAME)_placed.png $(if $(wildcard $(IMAGE_OUT)/final.def),$(IMAGE_DIR)/$(NAME)_routed.png); do \
		bytes=$$(stat -c %s $$picture) || exit 1; \
		echo "$$picture: $$bytes bytes"; \
		[ $$bytes -lt $(IMAGE_BYTES) ] || { echo "image: $$picture is not under $(IMAGE_BYTES) bytes"; exit 1; }; \
	done

model:
	$(MAKE) -C $(ROOT)/model

# Continuous integration. The lane is laid out, its views made and the top
# laid out after them, then the top's own views, while sign-off judges the
# sources beside them. Every
# part runs to the end and leaves its log and result in build/ci, and ci
# fails after the summary when any part failed. Both levels run to GDS; a
# level that stops short of it names its last stage here.
CI_OUT := $(ROOT)/build/ci
CI_STAGE_pic_lane := final
CI_STAGE_pic_top := final
CI_CHECKS_pic_top := lock,design,bench,coverage,mutants
CI_CHECKS_pic_lane := lock,design,bench
CI_JOBS_pic_top := 8
CI_JOBS_pic_lane := 3
CI_LEVELS := pic_lane pic_top
# the 1.3 GHz grade is laid out too, both levels to GDS, with its layout checks
CI_GRADES := 1300
# ECO 1 on the routed top of both grades, its layout check and its proof
# against the patched RTL; the patched bench runs once, as the grades share it
CI_ECO_TOPS := pic_top_eco1 $(foreach grade,$(CI_GRADES),pic_top_$(grade)_eco1)
CI_PARTS := $(foreach level,$(CI_LEVELS),signoff-$(level) flow-$(level) views-$(level)) \
	$(foreach grade,$(CI_GRADES),$(foreach level,$(CI_LEVELS),flow-$(level)_$(grade) views-$(level)_$(grade))) \
	$(foreach level,$(CI_LEVELS),floorplan-$(level) layout-$(level) early-$(level) equiv-$(level)) \
	$(foreach grade,$(CI_GRADES),$(foreach level,$(CI_LEVELS),floorplan-$(level)_$(grade) layout-$(level)_$(grade))) \
	$(foreach top,$(CI_ECO_TOPS),eco-$(top) layout-$(top) equiv-$(top)) signoff-pic_top_eco1
CI_RESULT = $(CI_OUT)/results/$(1)

ci:
ifneq ($(DRY_RUN),)
	@echo "ci: runs every part of $(CI_PARTS)"
else
	@rm -rf $(CI_OUT) && mkdir -p $(CI_OUT)/results $(CI_OUT)/logs
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j 5 $(foreach part,$(CI_PARTS),$(call CI_RESULT,$(part))); \
	echo; echo "ci: $$(( $$(date +%s) - start )) s"; \
	failed=0; passed=0; \
	for part in $(CI_PARTS); do \
		if grep -q ' PASS ' $(CI_OUT)/results/$$part 2>/dev/null; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); \
			echo "--- $$part, last lines of $(CI_OUT)/logs/$$part.log"; \
			tail -15 $(CI_OUT)/logs/$$part.log 2>/dev/null; \
		fi; \
	done; \
	echo; cat $(foreach part,$(CI_PARTS),$(call CI_RESULT,$(part))) 2>/dev/null; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endif

# Arguments: part, command. The recipe never fails, so that the parts after
# it still run; a part whose input is missing fails on its own.
define ci_part
	@start=$$(date +%s); \
	if ( $(2) ) > $(CI_OUT)/logs/$(1).log 2>&1; then result=PASS; else result=FAIL; fi; \
	printf '%-20s %s %5d s\n' $(1) $$result $$(( $$(date +%s) - start )) | tee $@
endef

ci-signoff:
	$(if $(ECO),@$(MAKE) --no-print-directory eco-sources)
	$(call signoff_run,signoff/$(NAME).toml,$(CI_OUT)/signoff/$(NAME),--only $(CI_CHECKS_$(LEVEL)) -j $(CI_JOBS_$(LEVEL)))

$(call CI_RESULT,signoff-%):
	$(call ci_part,signoff-$*,$(MAKE) --no-print-directory ci-signoff LEVEL=$*)

$(call CI_RESULT,flow-pic_lane):
	$(call ci_part,flow-pic_lane,$(MAKE) --no-print-directory $(CI_STAGE_pic_lane) LEVEL=pic_lane)

$(call CI_RESULT,views-%): $(call CI_RESULT,flow-%)
	$(call ci_part,views-$*,$(MAKE) --no-print-directory views LEVEL=$*)

$(call CI_RESULT,flow-pic_top): $(call CI_RESULT,views-pic_lane)
	$(call ci_part,flow-pic_top,$(MAKE) --no-print-directory $(CI_STAGE_pic_top) LEVEL=pic_top)

# the lane's checks wait for its views, which the top's layout waits for
$(foreach level,$(CI_LEVELS),$(foreach check,floorplan layout early equiv,$(call CI_RESULT,$(check)-$(level)))): \
	$(call CI_RESULT,views-pic_lane)
$(foreach check,floorplan layout early equiv,$(call CI_RESULT,$(check)-pic_top)): $(call CI_RESULT,flow-pic_top)

$(call CI_RESULT,floorplan-%):
	$(call ci_part,floorplan-$*,$(MAKE) --no-print-directory check-floorplan LEVEL=$*)

$(call CI_RESULT,layout-%):
	$(call ci_part,layout-$*,$(MAKE) --no-print-directory check-layout LEVEL=$*)

$(call CI_RESULT,early-%):
	$(call ci_part,early-$*,$(MAKE) --no-print-directory early LEVEL=$* EARLY_OUT=$(CI_OUT)/early/$*)

$(call CI_RESULT,equiv-%):
	$(call ci_part,equiv-$*,$(MAKE) --no-print-directory equiv LEVEL=$*)

# the grade's parts, named after the level with the grade appended
$(call CI_RESULT,flow-pic_lane_%):
	$(call ci_part,flow-pic_lane_$*,$(MAKE) --no-print-directory $(CI_STAGE_pic_lane) LEVEL=pic_lane GRADE=$*)

$(call CI_RESULT,views-pic_lane_%): $(call CI_RESULT,flow-pic_lane_%)
	$(call ci_part,views-pic_lane_$*,$(MAKE) --no-print-directory views LEVEL=pic_lane GRADE=$*)

$(call CI_RESULT,flow-pic_top_%): $(call CI_RESULT,views-pic_lane_%)
	$(call ci_part,flow-pic_top_$*,$(MAKE) --no-print-directory $(CI_STAGE_pic_top) LEVEL=pic_top GRADE=$*)

$(call CI_RESULT,views-pic_top_%): $(call CI_RESULT,flow-pic_top_%)
	$(call ci_part,views-pic_top_$*,$(MAKE) --no-print-directory views LEVEL=pic_top GRADE=$*)

$(call CI_RESULT,floorplan-pic_lane_%): $(call CI_RESULT,views-pic_lane_%)
	$(call ci_part,floorplan-pic_lane_$*,$(MAKE) --no-print-directory check-floorplan LEVEL=pic_lane GRADE=$*)

$(call CI_RESULT,layout-pic_lane_%): $(call CI_RESULT,views-pic_lane_%)
	$(call ci_part,layout-pic_lane_$*,$(MAKE) --no-print-directory check-layout LEVEL=pic_lane GRADE=$*)

$(call CI_RESULT,floorplan-pic_top_%): $(call CI_RESULT,flow-pic_top_%)
	$(call ci_part,floorplan-pic_top_$*,$(MAKE) --no-print-directory check-floorplan LEVEL=pic_top GRADE=$*)

$(call CI_RESULT,layout-pic_top_%): $(call CI_RESULT,flow-pic_top_%)
	$(call ci_part,layout-pic_top_$*,$(MAKE) --no-print-directory check-layout LEVEL=pic_top GRADE=$*)

# the ECO's parts, named after the ECO'd top; the bench's before the
# grade's general pattern
$(call CI_RESULT,signoff-pic_top_eco1):
	$(call ci_part,signoff-pic_top_eco1,$(MAKE) --no-print-directory ci-signoff LEVEL=pic_top ECO=1)

$(call CI_RESULT,eco-pic_top_eco1): $(call CI_RESULT,flow-pic_top)
	$(call ci_part,eco-pic_top_eco1,$(MAKE) --no-print-directory eco LEVEL=pic_top ECO=1)

$(call CI_RESULT,eco-pic_top_%_eco1): $(call CI_RESULT,flow-pic_top_%)
	$(call ci_part,eco-pic_top_$*_eco1,$(MAKE) --no-print-directory eco LEVEL=pic_top GRADE=$* ECO=1)

$(call CI_RESULT,layout-pic_top_eco1): $(call CI_RESULT,eco-pic_top_eco1)
	$(call ci_part,layout-pic_top_eco1,$(MAKE) --no-print-directory check-layout LEVEL=pic_top ECO=1)

$(call CI_RESULT,layout-pic_top_%_eco1): $(call CI_RESULT,eco-pic_top_%_eco1)
	$(call ci_part,layout-pic_top_$*_eco1,$(MAKE) --no-print-directory check-layout LEVEL=pic_top GRADE=$* ECO=1)

$(call CI_RESULT,equiv-pic_top_eco1): $(call CI_RESULT,eco-pic_top_eco1)
	$(call ci_part,equiv-pic_top_eco1,$(MAKE) --no-print-directory equiv LEVEL=pic_top ECO=1)

$(call CI_RESULT,equiv-pic_top_%_eco1): $(call CI_RESULT,eco-pic_top_%_eco1)
	$(call ci_part,equiv-pic_top_$*_eco1,$(MAKE) --no-print-directory equiv LEVEL=pic_top GRADE=$* ECO=1)

# Sign-off of every level from its sources to GDS: the lane, its views and
# the top with its views, then one whole sign-off run at a time and the
# project's own checks of the targets that sign-off does not measure, every
# one of them even after a failure. A level whose build failed is not judged,
# since its layout would be missing or older than its sources.
TARGET_CHECKS := $(wildcard $(ROOT)/tests/targets.mk)

# With ECO set, the released lane and top are built as above, the ECO stage
# edits the top, and only the ECO's top is judged, with its target checks.
signoff:
ifneq ($(DRY_RUN),)
	@echo "signoff: builds both levels to GDS, then runs sign-off on each and the target checks"
else ifneq ($(ECO),)
	@status=0; \
	if $(MAKE) --no-print-directory final LEVEL=pic_lane ECO= && \
		$(MAKE) --no-print-directory views LEVEL=pic_lane ECO= && \
		$(MAKE) --no-print-directory final LEVEL=pic_top ECO= && \
		$(MAKE) --no-print-directory eco LEVEL=pic_top && \
		$(MAKE) --no-print-directory views LEVEL=pic_top; then \
		signoff run signoff/$(TOP_NAME).toml || status=1; \
		$(MAKE) --no-print-directory eco-views LEVEL=pic_top || status=1; \
		$(if $(TARGET_CHECKS),$(MAKE) --no-print-directory -k -f $(TARGET_CHECKS) targets LEVEL=pic_top || status=1;) \
	else \
		echo "signoff: $(TOP_NAME) was not built, so it is not judged"; status=1; \
	fi; \
	exit $$status
else
	@status=0; built=""; \
	if $(MAKE) --no-print-directory final LEVEL=pic_lane && \
		$(MAKE) --no-print-directory views LEVEL=pic_lane; then \
		built=pic_lane; \
		if $(MAKE) --no-print-directory final LEVEL=pic_top; then \
			built="$$built pic_top"; \
			$(MAKE) --no-print-directory views LEVEL=pic_top || status=1; \
		fi; \
	else \
		status=1; \
	fi; \
	for level in $(CI_LEVELS); do \
		case " $$built " in \
		*" $$level "*) signoff run signoff/$${level}$(GRADE_SUFFIX).toml || status=1 ;; \
		*) echo "signoff: $$level was not built, so it is not judged"; status=1 ;; \
		esac; \
	done; \
	$(if $(TARGET_CHECKS),for level in $$built; do \
		$(MAKE) --no-print-directory -k -f $(TARGET_CHECKS) targets LEVEL=$$level || status=1; \
	done;) \
	exit $$status
endif

# The patched copies are written again only when a patch or a frozen source
# differs from them, so that runs that read them meanwhile see no change.
.PHONY: eco-sources eco-sources-locked
eco-sources:
	@test -n "$(ECO)" || (echo "eco-sources: ECO is not set"; false)
	@mkdir -p $(dir $(ECO_SOURCES))
	@flock $(ECO_SOURCES).lock $(MAKE) --no-print-directory eco-sources-locked

# runs that start together take turns at writing the copies
eco-sources-locked:
	@test -n "$(ECO_PATCHES)" || (echo "eco-sources: eco/eco$(ECO) holds no patch"; false)
	@rm -rf $(ECO_SOURCES).new && mkdir -p $(ECO_SOURCES).new && cp -r $(ROOT)/rtl $(ROOT)/tb $(ECO_SOURCES).new/
	@cd $(ECO_SOURCES).new && for patch in $(ECO_PATCHES); do \
		patch -p1 --no-backup-if-mismatch --forward --quiet < $$patch || { echo "eco-sources: $$patch does not apply"; exit 1; }; \
	done
	@if find $(ECO_SOURCES).new \( -name '*.orig' -o -name '*.rej' \) | grep .; then echo "eco-sources: a patch left these"; exit 1; fi
	@if diff -r -q $(ECO_SOURCES).new $(ECO_SOURCES) > /dev/null 2>&1; then \
		rm -rf $(ECO_SOURCES).new; echo "eco-sources: $(ECO_SOURCES) unchanged"; \
	else \
		rm -rf $(ECO_SOURCES) && mv $(ECO_SOURCES).new $(ECO_SOURCES) && echo "eco-sources: $(ECO_SOURCES) written"; \
	fi

# an ECO's views against the released level's: the LEF equal, the Liberty
# equal but for numbers, with the largest change of each corner
.PHONY: eco-views
eco-views:
	@test -n "$(ECO)" || (echo "eco-views: ECO is not set"; false)
	@mkdir -p $(ROOT)/build/targets/$(NAME)
	python3 $(ROOT)/tests/compare_views.py $(ROOT)/build/$(RELEASED_NAME)/out $(OUT) $(LEVEL) \
		$(ROOT)/build/targets/$(NAME)/views_compared.txt

include $(ROOT)/flow/views/views.mk
include $(ROOT)/flow/eco/eco.mk
include $(ROOT)/tests/lane_bench.mk
include $(ROOT)/tests/hold_fix.mk
include $(ROOT)/flow/handoff/handoff.mk
include $(ROOT)/tests/integration.mk

clean:
	rm -rf $(BUILD)
