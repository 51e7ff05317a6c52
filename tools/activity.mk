# workload activity of the synthesized netlist, without cell delays
ACTIVITY_DIR := build/sim/activity
ACTIVITY := $(ACTIVITY_DIR)/workload.saif
ACTIVITY_SEED ?= 1
ACTIVITY_MODELS := $(SCAN_FLOPS) $(SCAN_SRAM_MODELS) $(SCAN_CELLS)/primitives.v $(SCAN_CELLS)/sky130_fd_sc_hd.v

# the register models of the scan runs, with nonblocking updates, so that no flop on a short
# clock branch passes its new value on within the edge; the trace stops at the block's own nets
ACTIVITY_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --build-jobs $(SCAN_THREADS) --verilate-jobs $(SCAN_THREADS) \
    -DFUNCTIONAL -DUNIT_DELAY= --trace-saif --trace-underscore --trace-depth 3 --top-module bsync_activity \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
ACTIVITY_RUN = $(ACTIVITY_DIR)/obj/Vbsync_activity +verilator+rand+reset+2 +verilator+seed+$(ACTIVITY_SEED) \
    $$($(PYTHON) -c 'import json; print(next(p for p in json.load(open("design.json"))["bench"]["plusargs"] if p.split()[0] == "+test=workload"))') \
    +period_ns=$(PERIOD_NS)

.PHONY: activity

$(ACTIVITY_DIR)/obj/Vbsync_activity: $(NETLIST) $(ACTIVITY_MODELS) $(BENCH_FILES) scripts/workload_activity.sv
	mkdir -p $(ACTIVITY_DIR)
	$(VERILATOR) $(ACTIVITY_VERILATOR_FLAGS) -Mdir $(@D) $(ACTIVITY_MODELS) $(NETLIST) $(BENCH_FILES) \
	    scripts/workload_activity.sv > $(ACTIVITY_DIR)/build.log 2>&1

# a whole run for the verdict and the window, then the window's run with the trace
$(ACTIVITY): $(ACTIVITY_DIR)/obj/Vbsync_activity scripts/activity_saif.py
	$(ACTIVITY_RUN) +activity_from_ns=1e12 +activity_to_ns=2e12 +activity_file=/dev/null > $(ACTIVITY_DIR)/workload.log 2>&1
	grep -qx 'BENCH PASS' $(ACTIVITY_DIR)/workload.log
	from=$$(sed -n 's/^FIGURE traffic_start_ns //p' $(ACTIVITY_DIR)/workload.log); \
	to=$$(sed -n 's/^FIGURE traffic_end_ns //p' $(ACTIVITY_DIR)/workload.log); \
	test -n "$$from" -a -n "$$to" || { echo "no traffic window in $(ACTIVITY_DIR)/workload.log"; exit 1; }; \
	$(ACTIVITY_RUN) +activity_from_ns=$$from +activity_to_ns=$$to +activity_file=$(ACTIVITY_DIR)/raw.saif \
	    > $(ACTIVITY_DIR)/window.log 2>&1 && \
	grep -qx "ACTIVITY to_ns $$to" $(ACTIVITY_DIR)/window.log && \
	$(PYTHON) scripts/activity_saif.py $(ACTIVITY_DIR)/raw.saif $@.new --scope bsync_activity/bench/dut \
	    --from-ns $$from --to-ns $$to
	mv $@.new $@

activity: $(ACTIVITY)
