# A level's hand-off views, the lane's for the top and the top's for the
# chip, from its latest database: placed until the level is routed. Included
# by the root Makefile; make views with LEVEL set.

VIEW_STAGES := 3_place 4_cts 5_route 6_final
VIEW_DB = $(lastword $(wildcard $(addprefix $(ORFS_RESULTS)/,$(addsuffix .odb,$(VIEW_STAGES)))))
VIEW_SDC ?= $(ORFS_SDC_FILE)
VIEW_SPEF = $(wildcard $(ORFS_RESULTS)/6_final.spef)
VIEW_CORNERS := SS TT FF
VIEW_BLOCK_DIRS = $(if $(filter pic_top,$(LEVEL)),$(ROOT)/build/$(LANE_NAME)/out)

.PHONY: views
views: $(OUT)/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(OUT)/$(LEVEL)_$(corner).lib)
	python3 $(ROOT)/tests/view_corners.py $(OUT) $(LEVEL)

$(OUT)/$(LEVEL).lef: $(VIEW_DB) $(ROOT)/flow/views/lef.tcl
	@test -n "$(VIEW_DB)" || (echo "views: $(LEVEL) has no placed database yet"; false)
	@mkdir -p $(OUT) $(BUILD)/logs
	VIEW_NAME=$(LEVEL) VIEW_DB=$(VIEW_DB) VIEW_OUT=$(OUT) \
	$(PNR_CMD) $(ROOT)/flow/views/lef.tcl > $(BUILD)/logs/view_lef.log 2>&1

# one session for each corner
$(OUT)/$(LEVEL)_%.lib: $(VIEW_DB) $(VIEW_SDC) $(ROOT)/flow/views/liberty.tcl
	@test -n "$(VIEW_DB)" || (echo "views: $(LEVEL) has no placed database yet"; false)
	@mkdir -p $(OUT) $(BUILD)/logs
	VIEW_NAME=$(LEVEL) VIEW_CORNER=$* VIEW_DB=$(VIEW_DB) VIEW_OUT=$(OUT) VIEW_SDC=$(VIEW_SDC) \
	VIEW_BLOCK_DIRS="$(VIEW_BLOCK_DIRS)" \
	VIEW_SPEF=$(VIEW_SPEF) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(PNR_CMD) $(ROOT)/flow/views/liberty.tcl > $(BUILD)/logs/view_$*.log 2>&1
