ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LEVEL ?= pic_lane
BUILD ?= $(ROOT)/build/$(LEVEL)
OUT := $(BUILD)/out
STAMPS := $(BUILD)/stamps
CONFIG := $(ROOT)/flow/$(LEVEL)/config.mk
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_HOME ?= /opt/signoff
TIME := env time -f 'elapsed %e s, peak memory %M KB'
export FLOW_HOME

include $(ROOT)/tools/flow.mk

.PHONY: all synth floorplan place cts route final sweep-pipelines model check-floorplan image clean
all: place

# The stock flow's settings for this level, read again only when the
# configuration, the command line or the list of source files changes.
ORFS_NAMES := RESULTS_DIR REPORTS_DIR LOG_DIR VERILOG_FILES SDC_FILE \
	WC_LIB_FILES BC_LIB_FILES ADDITIONAL_LIBS TECH_LEF SC_LEF ADDITIONAL_LEFS \
	SYNTH_DONT_USE SET_RC_TCL FLOORPLAN_SCRIPTS PLACE_SCRIPTS LATE_SCRIPTS
ORFS_KEY := $(shell cat $(CONFIG) $(ROOT)/tools/flow.mk | sha256sum | cut -c1-12)-$(shell echo '$(MAKEOVERRIDES) \
	$(wildcard $(or $(RTL_DIR),$(ROOT)/rtl)/*)' | sha256sum | cut -c1-12)
ORFS_VARS := $(BUILD)/settings/orfs-$(ORFS_KEY).mk
ORFS_RESULTS = $(ORFS_RESULTS_DIR)

$(ORFS_VARS):
	@mkdir -p $(dir $@)
	@$(ORFS_MAKE) $(addprefix print-,$(ORFS_NAMES)) \
		| sed -n 's/^\([A-Z_]*\): \(.*\)$$/ORFS_\1 := \2/p' > $@.part
	@mv $@.part $@

include $(ORFS_VARS)

SYNTH_CELL_LIBS = $(filter-out $(ORFS_ADDITIONAL_LIBS),$(ORFS_WC_LIB_FILES))
SYNTH_INPUTS = $(ORFS_VERILOG_FILES) $(ORFS_SDC_FILE) $(CONFIG) \
	$(ROOT)/tools/flow.mk $(ROOT)/tools/synth.tcl
LAYOUT_INPUTS = $(ORFS_SDC_FILE) $(CONFIG) $(ROOT)/tools/flow.mk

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
EXPORTS_final := final.def final.v final.gds

# A stage runs again only when the content of its inputs, or of the database
# that it starts from, differs from its last run. File dates do not count.
# Arguments: stage, input files, upstream stage, output files.
define staged
	@mkdir -p $(STAMPS)
	@key=$$(cat $(2) $(if $(3),$(STAMPS)/$(3).out) | sha256sum | cut -d' ' -f1); \
	if [ -s $(STAMPS)/$(1).out ] && [ "$$key" = "$$(cat $(STAMPS)/$(1).in 2>/dev/null)" ]; then \
		echo "$(LEVEL) $(1): inputs unchanged"; \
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

# database to DEF, in the tool that wrote the database
define export_def
	ODB_FILE=$(ORFS_RESULTS)/$(1) DEF_FILE=$(OUT)/$(2) $(PNR_CMD) $(ROOT)/flow/common/write_def.tcl \
		> $(BUILD)/logs/export_$(2).log 2>&1
endef

# timing of a stage's database at both corners, with the flow's parasitic estimate
define report_timing
	STAGE=$(1) ODB_FILE=$(ORFS_RESULTS)/$(2) SDC_FILE=$(ORFS_RESULTS)/$(3) \
	WC_LIB_FILES="$(ORFS_WC_LIB_FILES)" BC_LIB_FILES="$(ORFS_BC_LIB_FILES)" \
	SET_RC_TCL=$(ORFS_SET_RC_TCL) PARASITICS=$(4) REPORT=$(BUILD)/reports/$(1)_timing.txt \
	$(PNR_CMD) $(ROOT)/flow/common/report_timing.tcl > $(BUILD)/logs/$(1)_timing.log 2>&1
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
	SYNTH_REPORTS=$(BUILD)/reports \
	$(TIME) $(SYNTH_CMD) > $(BUILD)/logs/synth.log 2>&1 || (tail -20 $(BUILD)/logs/synth.log; false)
	@tail -1 $(BUILD)/logs/synth.log
	@cat $(BUILD)/reports/synth_counts.txt

floorplan: synth
	$(call staged,floorplan,$(LAYOUT_INPUTS) $(ORFS_FLOORPLAN_SCRIPTS),synth,$(ORFS_RESULTS)/2_floorplan.odb)

run-floorplan:
	@mkdir -p $(OUT) $(BUILD)/logs
	$(ORFS_MAKE) clean_synth clean_floorplan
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

final: route
	$(call staged,final,$(LAYOUT_INPUTS) $(ORFS_LATE_SCRIPTS),route,$(ORFS_RESULTS)/6_final.odb)

run-final:
	$(ORFS_MAKE) $(ORFS_KEEP_NETLIST) clean_finish
	$(ORFS_MAKE) $(ORFS_KEEP_NETLIST) finish
	$(call export_def,6_final.odb,final.def)
	cp $(ORFS_RESULTS)/6_final.v $(OUT)/final.v
	cp $(ORFS_RESULTS)/6_final.gds $(OUT)/final.gds

# synthesis at each count of rewrite pipelines, on a copy of the RTL in
# which only the package is edited
SWEEP := $(ROOT)/build/$(LEVEL)/sweep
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

image:
	@mkdir -p $(ROOT)/doc/images
	DEF_FILE=$(OUT)/placed.def IMAGE=$(ROOT)/doc/images/$(LEVEL)_placed.png \
	LEF_FILES="$(ORFS_TECH_LEF) $(ORFS_SC_LEF) $(ORFS_ADDITIONAL_LEFS)" \
	$(VIEW_CMD) $(ROOT)/flow/common/image.tcl

model:
	$(MAKE) -C $(ROOT)/model

ifeq ($(LEVEL),pic_lane)
include $(ROOT)/flow/views/views.mk
endif

clean:
	rm -rf $(BUILD)
