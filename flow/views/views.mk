# The lane's hand-off views for the top, from its latest database: placed
# until the lane is routed. Included by the root Makefile; make views with
# LEVEL=pic_lane.

VIEW_STAGES := 3_place 4_cts 5_route 6_final
VIEW_DB = $(lastword $(wildcard $(addprefix $(ORFS_RESULTS)/,$(addsuffix .odb,$(VIEW_STAGES)))))
VIEW_SDC ?= $(ORFS_SDC_FILE)
VIEW_SPEF = $(wildcard $(ORFS_RESULTS)/6_final.spef)
VIEW_CORNERS := SS TT FF

.PHONY: views
views: $(OUT)/pic_lane.lef $(foreach corner,$(VIEW_CORNERS),$(OUT)/pic_lane_$(corner).lib)

$(OUT)/pic_lane.lef: $(VIEW_DB) $(ROOT)/flow/views/lane_lef.tcl
	@test -n "$(VIEW_DB)" || (echo "views: the lane has no placed database yet"; false)
	@mkdir -p $(OUT) $(BUILD)/logs
	VIEW_DB=$(VIEW_DB) VIEW_OUT=$(OUT) \
	$(PNR_CMD) $(ROOT)/flow/views/lane_lef.tcl > $(BUILD)/logs/view_lef.log 2>&1

# one session for each corner
$(OUT)/pic_lane_%.lib: $(VIEW_DB) $(VIEW_SDC) $(ROOT)/flow/views/lane_lib.tcl
	@test -n "$(VIEW_DB)" || (echo "views: the lane has no placed database yet"; false)
	@mkdir -p $(OUT) $(BUILD)/logs
	VIEW_CORNER=$* VIEW_DB=$(VIEW_DB) VIEW_OUT=$(OUT) VIEW_SDC=$(VIEW_SDC) \
	VIEW_SPEF=$(VIEW_SPEF) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(PNR_CMD) $(ROOT)/flow/views/lane_lib.tcl > $(BUILD)/logs/view_$*.log 2>&1
