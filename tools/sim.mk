PYTHON ?= python3
VERILATOR ?= verilator
POPPY ?= poppy
SIM_THREADS ?= 4
SIM_DIR := build/sim

design_key = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); v = $(1); print(" ".join(v) if isinstance(v, list) else v)')
DESIGN_FILES := $(call design_key,d["files"])
PERIOD_NS ?= $(call design_key,next(c["period_ns"] for c in d["clocks"] if c["port"] == "clk_core"))
# The SRAM clock check is bound to the macro models, so it reaches inside the design, which the
# sign-off's bench may not; it runs in the project's own simulations alone.
SIGNOFF_BENCH_FILES := $(call design_key,d["bench"]["files"])
BENCH_FILES := $(SIGNOFF_BENCH_FILES) tb/bsync_tb_sram_clock.sv
BENCH_TOP := $(call design_key,d["bench"]["top"])
BENCH_TIMESCALE := $(call design_key,d["bench"]["timescale"])

# kit models of the macros and of the cells that the RTL instantiates
KIT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
KIT_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
KIT_MODELS := $(KIT_SRAM)/sky130_sram_1kbyte_1rw1r_32x256_8.v $(KIT_SRAM)/sky130_sram_2kbyte_1rw1r_32x512_8.v \
    $(KIT_CELLS)/primitives.v $(KIT_CELLS)/sky130_fd_sc_hd.v
KIT_DEFINES := -DFUNCTIONAL -DUNIT_DELAY=

VERILATOR_FLAGS := --binary --timing --timescale $(BENCH_TIMESCALE) -Wno-fatal -Wno-lint -Wno-style \
    --build-jobs $(SIM_THREADS) $(KIT_DEFINES)

.PHONY: sim sim-build sim-runs sim-drift sim-drift-bad sim-reset-bad sim-sram-clock-bad sim-sram-clock-bench-bad sim-fifo sim-fifo-bad sim-sincos \
    sim-sincos-bad sim-xcheck sim-core-clock sim-core-clock-bad

sim: sim-runs sim-drift sim-drift-bad sim-reset-bad sim-sram-clock-bad sim-sram-clock-bench-bad sim-fifo sim-fifo-bad sim-sincos sim-sincos-bad \
    sim-xcheck sim-core-clock sim-core-clock-bad

# top-level bench, one log per run of design.json
$(SIM_DIR)/bench/V$(BENCH_TOP): design.json $(DESIGN_FILES) $(BENCH_FILES)
	mkdir -p $(SIM_DIR)/bench
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) -Mdir $(SIM_DIR)/bench \
	    $(KIT_MODELS) $(DESIGN_FILES) $(BENCH_FILES) > $(SIM_DIR)/bench/build.log 2>&1

sim-build: $(SIM_DIR)/bench/V$(BENCH_TOP)

sim-runs: $(SIM_DIR)/bench/V$(BENCH_TOP)
	$(PYTHON) -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' | \
	while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	    start=$$(date +%s%N); \
	    $(SIM_DIR)/bench/V$(BENCH_TOP) $$args +period_ns=$(PERIOD_NS) > $(SIM_DIR)/$$name.log 2>&1; \
	    end=$$(date +%s%N); \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(SIM_DIR)/$$name.log | tail -1); \
	    printf '%-32s %5d ms  %s\n' "$$name" $$(( (end - start) / 1000000 )) "$${verdict:-no verdict}"; \
	done | tee $(SIM_DIR)/runs.txt
	! grep -v 'BENCH PASS$$' $(SIM_DIR)/runs.txt

# hclk 0.1 ns off twice clk_core's period, slower and faster, so that its edges sweep the whole
# clk_core period every 100 cycles and bus transfers execute in both clk_half phases
DRIFT_RUNS := +test=ahb,+seed=3,+hclk_ns=20.1 +test=ahb,+seed=10,+hclk_ns=19.9 \
    +test=workload,+seed=1,+hclk_ns=20.1 +test=workload,+seed=9,+hclk_ns=19.9

# the drift runs' bench carries a monitor of the clock periods and of the clk_core phase of the
# hclk edges at the two FIFO crossings; every one of the bins must be used
DRIFT_DIR := $(SIM_DIR)/drift
DRIFT_BENCH := $(DRIFT_DIR)/bench/V$(BENCH_TOP)
DRIFT_BINS := 20
DRIFT_MIN_BINS := 20
DRIFT_CHECK = $(PYTHON) scripts/drift_check.py --core-ns $(PERIOD_NS) --bins $(DRIFT_BINS) --min-bins $(DRIFT_MIN_BINS)

$(DRIFT_BENCH): design.json $(DESIGN_FILES) $(BENCH_FILES) tb/bsync_tb_drift.sv
	mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) -Mdir $(@D) \
	    $(KIT_MODELS) $(DESIGN_FILES) $(BENCH_FILES) tb/bsync_tb_drift.sv > $(@D)/build.log 2>&1

# one drift run: the run's plusargs with commas, its log
drift_run = $(DRIFT_BENCH) $$(echo "$(1)" | tr ',' ' ') +period_ns=$(PERIOD_NS) +drift_bins=$(DRIFT_BINS) > $(2) 2>&1

sim-drift: $(DRIFT_BENCH)
	for run in $(DRIFT_RUNS); do \
	    name=$$(echo "$$run" | tr -d '+'); \
	    hclk_ns=$$(echo "$$run" | sed -n 's/.*hclk_ns=\([0-9.]*\).*/\1/p'); \
	    $(call drift_run,$$run,$(DRIFT_DIR)/$$name.log); \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(DRIFT_DIR)/$$name.log | tail -1); \
	    $(DRIFT_CHECK) --hclk-ns "$$hclk_ns" $(DRIFT_DIR)/$$name.log > $(DRIFT_DIR)/$$name.check 2>&1 \
	        && drift=PASS || drift=FAIL; \
	    printf '%-36s %-10s  drift %s\n' "$$name" "$${verdict:-no verdict}" "$$drift"; \
	    sed 's/^/    /' $(DRIFT_DIR)/$$name.check; \
	done | tee $(DRIFT_DIR)/runs.txt
	! grep -E '^test=' $(DRIFT_DIR)/runs.txt | grep -v 'BENCH PASS  drift PASS$$'
	test $$(grep -cE '^test=' $(DRIFT_DIR)/runs.txt) -eq $(words $(DRIFT_RUNS))

# the bad inputs of the drift check (tests/cases/drift_bad.txt): a run at another hclk period
# than the check was given, a run locked to clk_core's phase and a log without one monitor line;
# each check must fail with exactly the given number of FAIL lines, all matching the pattern
sim-drift-bad: $(DRIFT_BENCH) tests/cases/drift_bad.txt
	mkdir -p $(DRIFT_DIR)/bad
	grep -v '^#' tests/cases/drift_bad.txt | while read -r name run hclk_ns cut count pattern; do \
	    $(call drift_run,$$run,$(DRIFT_DIR)/bad/$$name.log); \
	    if [ "$$cut" != - ]; then sed -i "/^drift: $$cut /d" $(DRIFT_DIR)/bad/$$name.log; fi; \
	    $(DRIFT_CHECK) --hclk-ns "$$hclk_ns" $(DRIFT_DIR)/bad/$$name.log > $(DRIFT_DIR)/bad/$$name.check 2>&1 \
	        && status=0 || status=$$?; \
	    fails=$$(grep -c '^FAIL' $(DRIFT_DIR)/bad/$$name.check); \
	    unexpected=$$(grep '^FAIL' $(DRIFT_DIR)/bad/$$name.check | grep -cvE "$$pattern"); \
	    if [ $$status -eq 1 ] && [ $$fails -eq $$count ] && [ $$unexpected -eq 0 ]; then \
	        verdict="failed as expected"; else verdict="WRONG"; fi; \
	    printf '%-8s %-36s exit %s, %s FAIL lines: %s\n' "$$name" "$$run" "$$status" "$$fails" "$$verdict"; \
	    sed 's/^/    /' $(DRIFT_DIR)/bad/$$name.check; \
	done | tee $(DRIFT_DIR)/bad/runs.txt
	! grep -q 'WRONG$$' $(DRIFT_DIR)/bad/runs.txt
	test $$(grep -c 'failed as expected$$' $(DRIFT_DIR)/bad/runs.txt) -eq $$(grep -vc '^#' tests/cases/drift_bad.txt)

# the bad input: the reset bypass selected outside test mode, so that the core takes core_rst_n
# without its synchronizer; every release must then fail the count of clk_core edges to clk_half
RESET_BAD_DIR := $(SIM_DIR)/reset_bad
RESET_BAD_FILES := $(patsubst rtl/bsync_rst_sync.sv,$(RESET_BAD_DIR)/bsync_rst_sync.sv,$(DESIGN_FILES))

$(RESET_BAD_DIR)/bsync_rst_sync.sv: rtl/bsync_rst_sync.sv tests/cases/reset_bypass_inverted.py
	mkdir -p $(@D)
	$(PYTHON) tests/cases/reset_bypass_inverted.py $< $@

$(RESET_BAD_DIR)/V$(BENCH_TOP): design.json $(RESET_BAD_FILES) $(BENCH_FILES)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) -Mdir $(RESET_BAD_DIR) \
	    $(KIT_MODELS) $(RESET_BAD_FILES) $(BENCH_FILES) > $(RESET_BAD_DIR)/build.log 2>&1

sim-reset-bad: $(RESET_BAD_DIR)/V$(BENCH_TOP)
	$(RESET_BAD_DIR)/V$(BENCH_TOP) +test=core_reset +seed=4 +period_ns=$(PERIOD_NS) > $(RESET_BAD_DIR)/core_reset.log 2>&1; true
	grep -m 1 'TB ERROR' $(RESET_BAD_DIR)/core_reset.log
	grep -E '^east: ' $(RESET_BAD_DIR)/core_reset.log
	grep -q 'first clk_half edge at clk_core edge 3 after the release of core_rst_n at .* expected 5$$' \
	    $(RESET_BAD_DIR)/core_reset.log
	grep -qE '^east: [1-9][0-9]* releases, 0 with the first clk_half edge at clk_core edge 5$$' \
	    $(RESET_BAD_DIR)/core_reset.log
	grep -qx 'BENCH FAIL' $(RESET_BAD_DIR)/core_reset.log

# the bad inputs: a 32x512 wrapper whose port 0 clock gate is always enabled, and one whose gate
# passes no edge after an access; the wrapper's check, without the bench's, must stop the workload
# run at the first edge too many or too few, in a 32x512 table alone
SRAM_CLOCK_BAD_DIR := $(SIM_DIR)/sram_clock_bad
SRAM_CLOCK_BAD_KINDS := ungated unclosed

$(SRAM_CLOCK_BAD_DIR)/%/bsync_sram_512x32.sv: rtl/bsync_sram_512x32.sv tests/cases/sram_clock_%.py
	mkdir -p $(@D)
	$(PYTHON) tests/cases/sram_clock_$*.py $< $@

$(SRAM_CLOCK_BAD_DIR)/%/V$(BENCH_TOP): design.json $(SRAM_CLOCK_BAD_DIR)/%/bsync_sram_512x32.sv $(DESIGN_FILES) $(SIGNOFF_BENCH_FILES)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) -Mdir $(@D) $(KIT_MODELS) \
	    $(patsubst rtl/bsync_sram_512x32.sv,$(@D)/bsync_sram_512x32.sv,$(DESIGN_FILES)) $(SIGNOFF_BENCH_FILES) \
	    > $(@D)/build.log 2>&1

sim-sram-clock-bad: $(foreach kind,$(SRAM_CLOCK_BAD_KINDS),$(SRAM_CLOCK_BAD_DIR)/$(kind)/V$(BENCH_TOP))
	$(SRAM_CLOCK_BAD_DIR)/ungated/V$(BENCH_TOP) +test=workload +period_ns=$(PERIOD_NS) > $(SRAM_CLOCK_BAD_DIR)/ungated/workload.log 2>&1; true
	grep -m 1 'clk0 edges where' $(SRAM_CLOCK_BAD_DIR)/ungated/workload.log
	grep -qE 'u_(start_phase|start_rate|curv)_[ab]: 1 clk0 edges where 0 were due' $(SRAM_CLOCK_BAD_DIR)/ungated/workload.log
	! grep -qE 'u_run_(phase|rate): [0-9]+ clk0 edges' $(SRAM_CLOCK_BAD_DIR)/ungated/workload.log
	! grep -qx 'BENCH PASS' $(SRAM_CLOCK_BAD_DIR)/ungated/workload.log
	$(SRAM_CLOCK_BAD_DIR)/unclosed/V$(BENCH_TOP) +test=workload +period_ns=$(PERIOD_NS) > $(SRAM_CLOCK_BAD_DIR)/unclosed/workload.log 2>&1; true
	grep -m 1 'clk0 edges where' $(SRAM_CLOCK_BAD_DIR)/unclosed/workload.log
	grep -qE 'u_(start_phase|start_rate|curv)_[ab]: 0 clk0 edges where 1 were due' $(SRAM_CLOCK_BAD_DIR)/unclosed/workload.log
	! grep -qE 'u_run_(phase|rate): [0-9]+ clk0 edges' $(SRAM_CLOCK_BAD_DIR)/unclosed/workload.log
	! grep -qx 'BENCH PASS' $(SRAM_CLOCK_BAD_DIR)/unclosed/workload.log

# the same two bad wrappers and a 32x256 one whose selected_last takes csb, so that its gate
# passes the edges of idle cycles, all built with SYNTHESIS defined: without the wrappers' own
# check the bench's bound check alone must stop each workload run
SRAM_BENCH_BAD_DIR := $(SIM_DIR)/sram_clock_bench_bad

define sram_bench_bad
$(SRAM_BENCH_BAD_DIR)/$(1)/bsync_sram_$(2).sv: rtl/bsync_sram_$(2).sv tests/cases/sram_clock_$(1).py
	mkdir -p $$(@D)
	$(PYTHON) tests/cases/sram_clock_$(1).py $$< $$@

$(SRAM_BENCH_BAD_DIR)/$(1)/V$(BENCH_TOP): design.json $(SRAM_BENCH_BAD_DIR)/$(1)/bsync_sram_$(2).sv $(DESIGN_FILES) $(BENCH_FILES)
	$(VERILATOR) $(VERILATOR_FLAGS) -DSYNTHESIS --top-module $(BENCH_TOP) -Mdir $$(@D) $(KIT_MODELS) \
	    $(patsubst rtl/bsync_sram_$(2).sv,$(SRAM_BENCH_BAD_DIR)/$(1)/bsync_sram_$(2).sv,$(DESIGN_FILES)) $(BENCH_FILES) \
	    > $$(@D)/build.log 2>&1

endef

$(eval $(call sram_bench_bad,ungated,512x32))
$(eval $(call sram_bench_bad,unclosed,512x32))
$(eval $(call sram_bench_bad,inverted,256x32))

# one workload run on a bad copy: KIND, its check's message
define sram_bench_bad_run
$(SRAM_BENCH_BAD_DIR)/$(1)/V$(BENCH_TOP) +test=workload +period_ns=$(PERIOD_NS) > $(SRAM_BENCH_BAD_DIR)/$(1)/workload.log 2>&1; \
    echo "exit $$?" >> $(SRAM_BENCH_BAD_DIR)/$(1)/workload.log
grep -m 1 'u_clock_check' $(SRAM_BENCH_BAD_DIR)/$(1)/workload.log
grep -qE '$(2)' $(SRAM_BENCH_BAD_DIR)/$(1)/workload.log
! grep -q 'clk0 edges where' $(SRAM_BENCH_BAD_DIR)/$(1)/workload.log
! grep -qx 'BENCH PASS' $(SRAM_BENCH_BAD_DIR)/$(1)/workload.log
! grep -qx 'exit 0' $(SRAM_BENCH_BAD_DIR)/$(1)/workload.log
endef

SRAM_512_CHECK := u_(start_phase|start_rate|curv)_[ab]\.u_macro\.u_clock_check(\.expect_edge)?
SRAM_256_CHECK := u_run_(phase|rate)\.u_macro\.u_clock_check(\.expect_edge)?

sim-sram-clock-bench-bad: $(foreach kind,ungated unclosed inverted,$(SRAM_BENCH_BAD_DIR)/$(kind)/V$(BENCH_TOP))
	$(call sram_bench_bad_run,ungated,$(SRAM_512_CHECK): clk0 edge at [0-9.]+ ns without an access)
	$(call sram_bench_bad_run,unclosed,$(SRAM_512_CHECK): no clk0 edge one period after the access)
	$(call sram_bench_bad_run,inverted,$(SRAM_256_CHECK): clk0 edge at [0-9.]+ ns without an access)

# unit bench of the clock-domain FIFO, with a synchronizer that takes a changing bit a cycle late,
# clk_core at the grade of design.json and hclk's period and start phase drawn from the seed
FIFO_FILES := tb/fifo/bsync_cdc_fifo_tb.sv tb/fifo/bsync_sync2.sv tb/fifo/bsync_peer_reset_sync.sv rtl/bsync_cdc_fifo.sv
FIFO_SEEDS ?= 1 2 3 4 5 6 7 8

$(SIM_DIR)/fifo/Vbsync_cdc_fifo_tb: $(FIFO_FILES)
	mkdir -p $(SIM_DIR)/fifo
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module bsync_cdc_fifo_tb -Mdir $(SIM_DIR)/fifo $(FIFO_FILES) \
	    > $(SIM_DIR)/fifo/build.log 2>&1

sim-fifo: $(SIM_DIR)/fifo/Vbsync_cdc_fifo_tb
	for seed in $(FIFO_SEEDS); do \
	    $(SIM_DIR)/fifo/Vbsync_cdc_fifo_tb +seed=$$seed +period_ns=$(PERIOD_NS) > $(SIM_DIR)/fifo/seed$$seed.log 2>&1; \
	    echo "fifo seed $$seed ($$(grep -m 1 -oE 'clk_core .* ns hclk .* ns' $(SIM_DIR)/fifo/seed$$seed.log)," \
	        "first hclk edge $$(grep -m 1 -oE '[0-9.]+ ns after a clk_core edge' $(SIM_DIR)/fifo/seed$$seed.log)):" \
	        "$$(grep -E '^BENCH (PASS|FAIL)$$' $(SIM_DIR)/fifo/seed$$seed.log)"; \
	done | tee $(SIM_DIR)/fifo/runs.txt
	! grep -v 'BENCH PASS$$' $(SIM_DIR)/fifo/runs.txt

# bad copies of the FIFO whose write side sees one read pointer bit inverted, so that its full
# flag fails once the FIFO holds four words, which the block never does
FIFO_BAD_DIR := $(SIM_DIR)/fifo_bad
.PRECIOUS: $(FIFO_BAD_DIR)/%/bsync_cdc_fifo.sv

$(FIFO_BAD_DIR)/%/bsync_cdc_fifo.sv: rtl/bsync_cdc_fifo.sv tests/cases/fifo_full_pointer.py
	mkdir -p $(@D)
	$(PYTHON) tests/cases/fifo_full_pointer.py $* $< $@

$(FIFO_BAD_DIR)/%/Vbsync_cdc_fifo_tb: $(FIFO_BAD_DIR)/%/bsync_cdc_fifo.sv tb/fifo/bsync_cdc_fifo_tb.sv tb/fifo/bsync_sync2.sv \
    tb/fifo/bsync_peer_reset_sync.sv
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module bsync_cdc_fifo_tb -Mdir $(@D) \
	    tb/fifo/bsync_cdc_fifo_tb.sv tb/fifo/bsync_sync2.sv tb/fifo/bsync_peer_reset_sync.sv $< > $(@D)/build.log 2>&1

# one run on a bad copy: KIND, the channel that must fail, the one that must not
define fifo_bad_run
$(FIFO_BAD_DIR)/$(1)/Vbsync_cdc_fifo_tb +seed=1 +period_ns=$(PERIOD_NS) > $(FIFO_BAD_DIR)/$(1)/seed1.log 2>&1; true
grep -m 1 'TB ERROR' $(FIFO_BAD_DIR)/$(1)/seed1.log
grep -qE 'TB ERROR .* $(2): word [0-9]+ popped again or out of order' $(FIFO_BAD_DIR)/$(1)/seed1.log
! grep -q 'TB ERROR .* $(3): ' $(FIFO_BAD_DIR)/$(1)/seed1.log
grep -qx 'BENCH FAIL' $(FIFO_BAD_DIR)/$(1)/seed1.log
endef

# the bad inputs: peer resets two cycles late reach a side after the pointers they cleared,
# and the bench must report replayed words; and the two bad full flags, each of which must
# overwrite an unread word of its own FIFO
sim-fifo-bad: $(SIM_DIR)/fifo/Vbsync_cdc_fifo_tb $(FIFO_BAD_DIR)/command_stage3/Vbsync_cdc_fifo_tb \
    $(FIFO_BAD_DIR)/response_sync/Vbsync_cdc_fifo_tb
	$(SIM_DIR)/fifo/Vbsync_cdc_fifo_tb +seed=1 +reset_lag=2 +period_ns=$(PERIOD_NS) > $(SIM_DIR)/fifo/reset_lag.log 2>&1; true
	grep -m 1 'popped again' $(SIM_DIR)/fifo/reset_lag.log
	grep -qx 'BENCH FAIL' $(SIM_DIR)/fifo/reset_lag.log
	$(call fifo_bad_run,command_stage3,commands,responses)
	$(call fifo_bad_run,response_sync,responses,commands)

# unit bench of the converter: every angle against the bench's arithmetic, and no output at a
# saturation value
SINCOS_FILES := tb/bsync_tb_pkg.sv tb/sincos/bsync_sincos_tb.sv

$(SIM_DIR)/sincos/Vbsync_sincos_tb: $(SINCOS_FILES) rtl/bsync_sincos.sv
	mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module bsync_sincos_tb -Mdir $(@D) $(SINCOS_FILES) rtl/bsync_sincos.sv \
	    > $(@D)/build.log 2>&1

sim-sincos: $(SIM_DIR)/sincos/Vbsync_sincos_tb
	$(SIM_DIR)/sincos/Vbsync_sincos_tb +verilator+rand+reset+0 > $(SIM_DIR)/sincos/run.log 2>&1; true
	grep -E '^sincos: ' $(SIM_DIR)/sincos/run.log
	grep -qE '^sincos: 1048576 angles, largest magnitude [0-9]+, 0 saturated outputs$$' $(SIM_DIR)/sincos/run.log
	! grep -q 'TB ERROR' $(SIM_DIR)/sincos/run.log
	grep -qx 'BENCH PASS' $(SIM_DIR)/sincos/run.log

# the bad input: a sine rounded with 1032 in place of 8 must reach the saturation
SINCOS_BAD_DIR := $(SIM_DIR)/sincos_bad

$(SINCOS_BAD_DIR)/bsync_sincos.sv: rtl/bsync_sincos.sv tests/cases/sincos_rounding_high.py
	mkdir -p $(@D)
	$(PYTHON) tests/cases/sincos_rounding_high.py $< $@

$(SINCOS_BAD_DIR)/Vbsync_sincos_tb: $(SINCOS_FILES) $(SINCOS_BAD_DIR)/bsync_sincos.sv
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module bsync_sincos_tb -Mdir $(@D) $(SINCOS_FILES) \
	    $(SINCOS_BAD_DIR)/bsync_sincos.sv > $(@D)/build.log 2>&1

sim-sincos-bad: $(SINCOS_BAD_DIR)/Vbsync_sincos_tb
	$(SINCOS_BAD_DIR)/Vbsync_sincos_tb +verilator+rand+reset+0 > $(SINCOS_BAD_DIR)/run.log 2>&1; true
	grep -m 1 'the converter saturated' $(SINCOS_BAD_DIR)/run.log
	grep -E '^sincos: ' $(SINCOS_BAD_DIR)/run.log
	grep -qE '^sincos: 1048576 angles, largest magnitude 32767, [1-9][0-9]* saturated outputs$$' $(SINCOS_BAD_DIR)/run.log
	grep -qx 'BENCH FAIL' $(SINCOS_BAD_DIR)/run.log

# four-state run: no control output unknown once the resets have acted
sim-xcheck: design.json $(DESIGN_FILES) $(BENCH_FILES)
	mkdir -p $(SIM_DIR)/xcheck
	$(POPPY) sim --top $(BENCH_TOP) --timescale $(BENCH_TIMESCALE) --threads $(SIM_THREADS) $(KIT_DEFINES) \
	    $(KIT_MODELS) $(DESIGN_FILES) $(BENCH_FILES) +test=xcheck +period_ns=$(PERIOD_NS) > $(SIM_DIR)/xcheck/run.log 2>&1; \
	    status=$$?; grep -E 'TB ERROR|^east:|^BENCH' $(SIM_DIR)/xcheck/run.log | head -20; \
	    test $$status -eq 0 && grep -qx 'BENCH PASS' $(SIM_DIR)/xcheck/run.log && ! grep -q 'BENCH FAIL' $(SIM_DIR)/xcheck/run.log

# core reset without clk_core: three rounds of clk_core stopping in a core reset per stop run, and
# power-up with clk_core still and the response FIFO's write pointer at 0 and at other values
CORE_CLOCK_DIR := $(SIM_DIR)/core_clock
CORE_CLOCK_FILES := tb/bsync_tb_pkg.sv tb/bsync_tb_core_clock.sv tb/bsync_tb_core_clock_states.sv
CORE_CLOCK_RUNS := $(foreach seed,1 2 3 4 5 6 7 8,+test=stop,+seed=$(seed)) \
    +test=power_up,+seed=1,+pointer=0 +test=power_up,+seed=2,+pointer=1 +test=power_up,+seed=3,+pointer=3 \
    +test=power_up,+seed=4,+pointer=6

$(CORE_CLOCK_DIR)/bench/Vbsync_tb_core_clock: design.json $(DESIGN_FILES) $(CORE_CLOCK_FILES)
	mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module bsync_tb_core_clock -Mdir $(@D) \
	    $(KIT_MODELS) $(DESIGN_FILES) $(CORE_CLOCK_FILES) > $(@D)/build.log 2>&1

# one run: the bench, the run's plusargs with commas, its log
core_clock_run = $(1) $$(echo "$(2)" | tr ',' ' ') +period_ns=$(PERIOD_NS) > $(3) 2>&1

sim-core-clock: $(CORE_CLOCK_DIR)/bench/Vbsync_tb_core_clock
	for run in $(CORE_CLOCK_RUNS); do \
	    name=$$(echo "$$run" | tr -d '+' | tr '=' '-'); \
	    start=$$(date +%s%N); \
	    $(call core_clock_run,$<,$$run,$(CORE_CLOCK_DIR)/$$name.log); \
	    end=$$(date +%s%N); \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(CORE_CLOCK_DIR)/$$name.log | tail -1); \
	    printf '%-36s %5d ms  %s\n' "$$name" $$(( (end - start) / 1000000 )) "$${verdict:-no verdict}"; \
	    grep -m 2 'TB ERROR' $(CORE_CLOCK_DIR)/$$name.log | sed 's/^/    /'; \
	done | tee $(CORE_CLOCK_DIR)/runs.txt
	! grep -E '^test' $(CORE_CLOCK_DIR)/runs.txt | grep -v 'BENCH PASS$$'
	test $$(grep -c 'BENCH PASS$$' $(CORE_CLOCK_DIR)/runs.txt) -eq $(words $(CORE_CLOCK_RUNS))

# the bad input: the top with the FIFOs' peer clears tied high, so that hclk learns of a core
# reset only through clk_core. Every run must fail, and its first error must be the hang of a
# transfer past 40 hclk cycles, or at power-up with a non-zero write pointer an OKAY read of the
# response FIFO's stale word.
CORE_CLOCK_BAD_DIR := $(SIM_DIR)/core_clock_bad
CORE_CLOCK_BAD_FILES := $(patsubst rtl/bsync.sv,$(CORE_CLOCK_BAD_DIR)/bsync.sv,$(DESIGN_FILES))

$(CORE_CLOCK_BAD_DIR)/bsync.sv: rtl/bsync.sv tests/cases/core_reset_peer_tied.py
	mkdir -p $(@D)
	$(PYTHON) tests/cases/core_reset_peer_tied.py $< $@

$(CORE_CLOCK_BAD_DIR)/bench/Vbsync_tb_core_clock: design.json $(CORE_CLOCK_BAD_FILES) $(CORE_CLOCK_FILES)
	mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module bsync_tb_core_clock -Mdir $(@D) \
	    $(KIT_MODELS) $(CORE_CLOCK_BAD_FILES) $(CORE_CLOCK_FILES) > $(@D)/build.log 2>&1

sim-core-clock-bad: $(CORE_CLOCK_BAD_DIR)/bench/Vbsync_tb_core_clock
	for run in $(CORE_CLOCK_RUNS); do \
	    name=$$(echo "$$run" | tr -d '+' | tr '=' '-'); \
	    case "$$run" in \
	        *pointer=[1-7]*) expected='read PARAMS completed OKAY with hrdata [0-9a-f]{8}, the stale word of the response FIFO';; \
	        *) expected='(read|write) [A-Za-z_ ]+ \([0-9a-f]{4}\) not served within 40 hclk cycles';; \
	    esac; \
	    $(call core_clock_run,$<,$$run,$(CORE_CLOCK_BAD_DIR)/$$name.log); \
	    first=$$(grep -m 1 'TB ERROR' $(CORE_CLOCK_BAD_DIR)/$$name.log); \
	    if echo "$$first" | grep -qE "^TB ERROR [0-9.]+ ns: $$expected" && grep -qx 'BENCH FAIL' $(CORE_CLOCK_BAD_DIR)/$$name.log \
	        && ! grep -qx 'BENCH PASS' $(CORE_CLOCK_BAD_DIR)/$$name.log; then verdict="failed as expected"; else verdict="WRONG"; fi; \
	    printf '%-36s %s\n    %s\n' "$$name" "$$verdict" "$${first:-no error}"; \
	done | tee $(CORE_CLOCK_BAD_DIR)/runs.txt
	! grep -q 'WRONG$$' $(CORE_CLOCK_BAD_DIR)/runs.txt
	test $$(grep -c 'failed as expected$$' $(CORE_CLOCK_BAD_DIR)/runs.txt) -eq $(words $(CORE_CLOCK_RUNS))
