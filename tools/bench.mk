# BLOCK BENCH AT OTHER LANE COUNTS
# Included by the Makefile, and runs alone as make -f tools/bench.mk from the project root.
# Sign-off runs the block bench at the design's own four lanes. These runs build it in the
# simulator at other lane counts: KF_TB_LANES sets the bench's lane count, which it then passes
# to the design as LANES. Each entry of BENCH_LANE_RUNS is LANES:TEST, a run of +test=TEST.
SIM ?= poppy
PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
BUILD ?= build
DESIGN_JSON ?= design.json
KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS ?= $(KIT)/sg13g2_sram/verilog

BENCH_RTL := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
BENCH_TB := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))

# FUNCTIONAL selects the SRAM models' view without timing checks. The clock-gate cell is the
# unit benches' behavioural model.
BENCH_FILES = -DFUNCTIONAL --timescale 1ns/1ps $(BENCH_RTL) $(BENCH_TB) tests/unit/sg13g2_slgcp_1.sv \
              $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
              $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_SIM_RUN = $(SIM) sim

# Row-relative reads that wrap at 8 and 12 lanes, and at 12 lanes the back-edge data and cost,
# the broadcast read with relative set and the stiff case's commits.
BENCH_LANE_RUNS ?= 8:row_wrap 12:row_wrap 12:back_edge 12:broadcast_relative 12:stiff
# A run goes on after a failed check, so that its log lists every failure.
BENCH_LANE_ARGS ?= +keep_going
BENCH_LANES_DIR = $(BUILD)/bench/lanes

.PHONY: bench-lanes bench-cases bench-cases-check

# Every run goes, and the target fails if any run did not end with BENCH PASS.
bench-lanes:
	@mkdir -p $(BENCH_LANES_DIR)
	@failed=""; \
	for run in $(BENCH_LANE_RUNS); do \
	    lanes=$${run%%:*}; test=$${run#*:}; log=$(BENCH_LANES_DIR)/l$$lanes.$$test.log; \
	    start=$$(date +%s); \
	    $(BENCH_SIM_RUN) $(BENCH_FILES) -DKF_TB_LANES=$$lanes --top kf_observer_tb +test=$$test $(BENCH_LANE_ARGS) > $$log 2>&1; \
	    status=$$?; \
	    line=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	    echo "$$lanes lanes, +test=$$test: $${line:-no BENCH line} (exit $$status, $$(( $$(date +%s) - start )) s, log in $$log)"; \
	    if [ $$status -ne 0 ] || [ "$$line" != "BENCH PASS" ]; then failed="$$failed $$lanes:$$test"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-lanes: failed:$$failed"; exit 1; fi; \
	echo "bench-lanes: every run passed"

# The expected values of the bench's short-program cases, from the reference model.
bench-cases:
	$(PYTHON) tests/unit/gen_bench_cases.py

bench-cases-check:
	$(PYTHON) tests/unit/gen_bench_cases.py --check
