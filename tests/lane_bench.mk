# The lane's own testbench, every run that designs/pic_lane.json lists, in
# the project's four-state simulator. Sign-off runs the same bench in
# Verilator. From the root: make -f tests/lane_bench.mk lane-bench, or
# lane-bench LANE_ROOT=DIR to judge another checkout's sources.
ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LANE_ROOT ?= $(ROOT)
LANE_BENCH_SIM ?= $(ROOT)/tools/four_state_sim.sh
LANE_BENCH_OUT ?= $(ROOT)/build/bench/lane

.PHONY: lane-bench

# The file list is the design's files, the SRAM models that sign-off takes
# for the macros and the bench. Each run is named as sign-off names it and
# passes only with exit 0, no BENCH FAIL and BENCH PASS as its last line.
lane-bench:
	@mkdir -p $(LANE_BENCH_OUT)
	@rm -f $(LANE_BENCH_OUT)/runs.txt $(LANE_BENCH_OUT)/*.log
	@cd $(LANE_ROOT) && python3 -c 'import json, sys, tomllib; \
		design = json.load(open("designs/pic_lane.json")); \
		settings = tomllib.load(open("signoff/pic_lane.toml", "rb")); \
		models = [path for macro in settings.get("macro", []) for path in macro.get("model", [])]; \
		[print(path) for path in design["files"] + models + design["bench"]["files"]]' \
		> $(LANE_BENCH_OUT)/files.f
	@cd $(LANE_ROOT) && python3 -c 'import json; \
		design = json.load(open("designs/pic_lane.json")); \
		print(design["bench"]["top"], design["clocks"][0]["period_ns"]); \
		[print(run, file=open("$(LANE_BENCH_OUT)/runs.txt", "a")) for run in design["bench"]["plusargs"]]' \
		> $(LANE_BENCH_OUT)/bench.txt
	@cd $(LANE_ROOT) && missing=0; for path in $$(cat $(LANE_BENCH_OUT)/files.f); do \
		[ -r $$path ] || { echo "lane-bench: $$path is missing"; missing=1; }; \
	done; [ $$missing -eq 0 ]
	@cd $(LANE_ROOT) && read top period < $(LANE_BENCH_OUT)/bench.txt; \
	status=0; count=0; start=$$(date +%s); \
	while read -r plusargs; do \
		name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
		log=$(LANE_BENCH_OUT)/$$name.log; \
		run_start=$$(date +%s); \
		$(LANE_BENCH_SIM) $$top $(LANE_BENCH_OUT)/files.f $$plusargs +period_ns=$$period > $$log 2>&1; \
		exit_code=$$?; \
		last=$$(grep -v '^[[:space:]]*$$' $$log | tail -1); \
		if [ $$exit_code -eq 0 ] && ! grep -q 'BENCH FAIL' $$log && [ "$$last" = "BENCH PASS" ]; then \
			result=PASS; \
		else \
			result=FAIL; status=1; \
		fi; \
		count=$$((count + 1)); \
		printf 'lane-bench %-22s %s %4d s  exit %d\n' $$name $$result $$(( $$(date +%s) - run_start )) $$exit_code; \
		[ $$result = PASS ] || grep -m 5 'BENCH FAIL\|rror' $$log; \
	done < $(LANE_BENCH_OUT)/runs.txt; \
	[ $$count -gt 0 ] || { echo "lane-bench: no runs listed"; status=1; }; \
	echo "lane-bench: $$count runs in $$(( $$(date +%s) - start )) s, logs in $(LANE_BENCH_OUT)"; \
	exit $$status
