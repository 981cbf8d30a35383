# The ECO stage on the released routed top of the grade, for make eco with
# LEVEL=pic_top and ECO set. Its outputs stand where the final stage's
# would, so that make views reads them. Included by the root Makefile.

ECO_FLOW := $(ROOT)/flow/eco
ECO_WORK = $(BUILD)/eco
RELEASED_BUILD = $(ROOT)/build/$(RELEASED_NAME)
RELEASED_RESULTS = $(patsubst $(BUILD)/%,$(RELEASED_BUILD)/%,$(ORFS_RESULTS))
RELEASED_GRADE_SDC = $(wildcard $(RELEASED_RESULTS)/grade_*.tcl)
ECO_LEFS = $(ORFS_TECH_LEF) $(ORFS_SC_LEF) $(ORFS_ADDITIONAL_LEFS)
ECO_SCRIPTS := $(addprefix $(ECO_FLOW)/,eco.mk netlist_dump.tcl plan.py edit.tcl wiring.py route.tcl \
	finish.tcl paths.tcl record.py)
ECO_INPUTS = $(RELEASED_RESULTS)/6_final.odb $(RELEASED_RESULTS)/6_final.sdc $(RELEASED_GRADE_SDC) \
	$(RELEASED_BUILD)/out/final.def $(LAYOUT_INPUTS) $(ORFS_ADDITIONAL_GDS) $(ECO_SCRIPTS)
# filler of the flow's own list; the new cells' names set them apart
ECO_FILL_CELLS = $(shell $(ORFS_MAKE) print-FILL_CELLS 2>/dev/null | sed -n 's/^FILL_CELLS: //p')
ECO_FILL_PREFIX = ECO$(ECO)_FILLER_
# new wiring keeps below the frozen layers; kept wiring may reach the top
ECO_ROUTE_LAYERS := M2-M4
ECO_ALL_LAYERS := M2-M7
LATER_eco :=
EXPORTS_eco := final.def final.v final.gds

# Both grades share the patched copies, so their runs take turns at writing
# them. The patched RTL's synthesis is only the reference for equivalence.
.PHONY: eco run-eco
eco:
	@test "$(LEVEL)" = pic_top -a -n "$(ECO)" || (echo "eco: needs LEVEL=pic_top and ECO set"; false)
	@mkdir -p $(ROOT)/build
	@$(MAKE) --no-print-directory eco-sources
	@$(MAKE) --no-print-directory synth
	$(call staged,eco,$(ECO_INPUTS),,$(ORFS_RESULTS)/6_final.odb $(addprefix $(OUT)/,$(EXPORTS_eco)))

run-eco:
	@rm -rf $(ECO_WORK) && mkdir -p $(ECO_WORK) $(OUT) $(ORFS_RESULTS) $(ORFS_LOG_DIR) $(BUILD)/reports $(BUILD)/logs
	rm -f $(ORFS_RESULTS)/6_* $(addprefix $(OUT)/,$(EXPORTS_eco))
	cp $(RELEASED_RESULTS)/6_final.sdc $(RELEASED_GRADE_SDC) $(ORFS_RESULTS)/
	@start=$$(date +%s); \
	echo "eco: point of change"; \
	ECO_LIBS="$(ORFS_WC_LIB_FILES)" ECO_DB=$(RELEASED_RESULTS)/6_final.odb ECO_DUMP=$(ECO_WORK)/netlist.txt \
	$(PNR_CMD) $(ECO_FLOW)/netlist_dump.tcl > $(BUILD)/logs/eco_dump.log 2>&1 || { tail -20 $(BUILD)/logs/eco_dump.log; exit 1; }; \
	python3 $(ECO_FLOW)/plan.py $(ECO_WORK)/netlist.txt --dont-use "$(ORFS_SYNTH_DONT_USE)" \
		--edits $(ECO_WORK)/edits.txt --summary $(ECO_WORK)/plan.json > $(BUILD)/logs/eco_plan.log 2>&1 \
		|| { cat $(BUILD)/logs/eco_plan.log; exit 1; }; \
	cat $(BUILD)/logs/eco_plan.log; \
	echo "eco: edit, placement and fill"; \
	ECO_DB=$(RELEASED_RESULTS)/6_final.odb ECO_EDITS=$(ECO_WORK)/edits.txt ECO_FILL_CELLS="$(ECO_FILL_CELLS)" \
	ECO_FILL_PREFIX=$(ECO_FILL_PREFIX) ECO_EDITED_DB=$(ECO_WORK)/edited.odb ECO_DEF=$(ECO_WORK)/edited.def \
	ECO_CHANGED=$(ECO_WORK)/changed.txt \
	$(PNR_CMD) $(ECO_FLOW)/edit.tcl > $(BUILD)/logs/eco_edit.log 2>&1 || { tail -20 $(BUILD)/logs/eco_edit.log; exit 1; }; \
	grep 'ECO-' $(BUILD)/logs/eco_edit.log; \
	echo "eco: wiring"; \
	python3 $(ECO_FLOW)/wiring.py trim --released $(RELEASED_BUILD)/out/final.def --edited $(ECO_WORK)/edited.def \
		--changed $(ECO_WORK)/changed.txt --output $(ECO_WORK)/trimmed.def --report $(ECO_WORK)/trim.json \
		--open $(ECO_WORK)/open.txt --lef $(ECO_LEFS) > $(BUILD)/logs/eco_trim.log 2>&1 \
		|| { cat $(BUILD)/logs/eco_trim.log; exit 1; }; \
	cat $(BUILD)/logs/eco_trim.log; \
	ECO_LEFS="$(ECO_LEFS)" ECO_DEF=$(ECO_WORK)/trimmed.def ECO_NETS=$(ECO_WORK)/open.txt \
	ECO_LAYERS=$(ECO_ROUTE_LAYERS) ECO_ALL_LAYERS=$(ECO_ALL_LAYERS) ECO_DEF_OUT=$(ECO_WORK)/routed.def \
	ECO_DRC=$(BUILD)/reports/eco_route_drc.rpt \
	$(PNR_CMD) $(ECO_FLOW)/route.tcl > $(BUILD)/logs/eco_route.log 2>&1 || { tail -20 $(BUILD)/logs/eco_route.log; exit 1; }; \
	grep 'ECO-\|DRT-9675\|DRT-9860' $(BUILD)/logs/eco_route.log; \
	python3 $(ECO_FLOW)/wiring.py splice --released $(RELEASED_BUILD)/out/final.def --edited $(ECO_WORK)/edited.def \
		--trimmed $(ECO_WORK)/trimmed.def --routed $(ECO_WORK)/routed.def --routed-nets $(ECO_WORK)/open.txt \
		--changed $(ECO_WORK)/changed.txt --output $(ECO_WORK)/spliced.def --wires $(ECO_WORK)/wires.txt \
		--lef $(ECO_LEFS) || exit 1; \
	echo "eco: final database"; \
	ECO_EDITED_DB=$(ECO_WORK)/edited.odb ECO_WIRES=$(ECO_WORK)/wires.txt ECO_ODB=$(ORFS_RESULTS)/6_final.odb \
	ECO_FINAL_DEF=$(ORFS_RESULTS)/6_final.def ECO_NETLIST=$(ORFS_RESULTS)/6_final.v \
	ECO_SPEF=$(ORFS_RESULTS)/6_final.spef RCX_RULES=$(ORFS_RCX_RULES) \
	$(PNR_CMD) $(ECO_FLOW)/finish.tcl > $(BUILD)/logs/eco_finish.log 2>&1 || { tail -20 $(BUILD)/logs/eco_finish.log; exit 1; }; \
	diff -q -b $(ECO_WORK)/spliced.def $(ORFS_RESULTS)/6_final.def > /dev/null \
		|| { echo "eco: the final database does not give the spliced DEF back"; exit 1; }; \
	echo "eco: $$(( $$(date +%s) - start )) s to the final database"
	$(ORFS_MAKE) $(ORFS_KEEP_NETLIST) do-gds > $(BUILD)/logs/eco_gds.log 2>&1 || (tail -20 $(BUILD)/logs/eco_gds.log; false)
	cp $(ORFS_RESULTS)/6_final.def $(OUT)/final.def
	cp $(ORFS_RESULTS)/6_final.v $(OUT)/final.v
	cp $(ORFS_RESULTS)/6_final.gds $(OUT)/final.gds
	$(call report_timing,eco,6_final.odb,6_final.sdc,extracted)
	@pins="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["paths"]))' $(ECO_WORK)/plan.json)"; \
	for corner in WC BC; do \
		for side in released eco; do \
			if [ $$side = released ]; then \
				db=$(RELEASED_RESULTS)/6_final.odb; stem=$(RELEASED_BUILD)/reports/final_timing_$$corner; \
			else \
				db=$(ORFS_RESULTS)/6_final.odb; stem=$(BUILD)/reports/eco_timing_$$corner; \
			fi; \
			TIMING_CORNER=$$corner WC_LIB_FILES="$(ORFS_WC_LIB_FILES)" BC_LIB_FILES="$(ORFS_BC_LIB_FILES)" \
			ODB_FILE=$$db SDC_FILE=$$stem.sdc SPEF_FILE=$$stem.spef ECO_PINS="$$pins" \
			REPORT=$(BUILD)/reports/eco_paths_$${side}_$$corner.txt \
			$(PNR_CMD) $(ECO_FLOW)/paths.tcl > $(BUILD)/logs/eco_paths_$${side}_$$corner.log 2>&1 || exit 1; \
		done; \
	done
	python3 $(ECO_FLOW)/record.py --start $(RELEASED_BUILD)/out/final.def --final $(OUT)/final.def \
		--plan $(ECO_WORK)/plan.json --trim $(ECO_WORK)/trim.json --lef $(ECO_LEFS) \
		--timing $(RELEASED_BUILD)/reports/final_timing_WC.txt $(RELEASED_BUILD)/reports/final_timing_BC.txt \
		$(BUILD)/reports/eco_timing_WC.txt $(BUILD)/reports/eco_timing_BC.txt \
		--paths $(addprefix $(BUILD)/reports/eco_paths_,released_WC.txt released_BC.txt eco_WC.txt eco_BC.txt) \
		--output $(BUILD)/reports/eco_changes.txt
	@sed -n '1,/^$$/p' $(BUILD)/reports/eco_changes.txt
