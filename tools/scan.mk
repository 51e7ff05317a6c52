PYTHON ?= python3
VERILATOR ?= verilator
POPPY ?= poppy
SCAN_THREADS ?= 4
SCAN_SEED ?= 1
SCAN_BUILD ?= $(BUILD)
SCAN_NETLIST ?= $(SCAN_BUILD)/final/bsync.v
SCAN_CHAINS ?= $(SCAN_BUILD)/5_3_eco.scan_chains.txt
SCAN_DIR ?= build/sim/scan$(OUTLINE_TAG)
SCAN_INPUT := $(SCAN_DIR)/input

SCAN_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SCAN_SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
SCAN_SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SCAN_SRAM_MODELS := $(foreach macro,$(SCAN_SRAMS),build/sim/kit/$(macro).v)
SCAN_KIT_MODELS := $(SCAN_SRAM_MODELS) $(SCAN_CELLS)/primitives.v $(SCAN_CELLS)/sky130_fd_sc_hd.v
SCAN_BENCH := tb/scan/bsync_scan_tb.sv
SCAN_FLOPS := tb/scan/bsync_scan_flops.v

# The generated C++ is compiled without optimization: that builds in a third of the time and
# the shift itself still runs in about two seconds.
SCAN_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --build-jobs $(SCAN_THREADS) --verilate-jobs $(SCAN_THREADS) \
    -DFUNCTIONAL -DUNIT_DELAY= --top-module bsync_scan_tb -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
SCAN_VERILATOR_RUN := +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED)

# four states from X with the kit's own primitives; the flops take 1 ns from clock to output and
# every other cell none, so that no edge races the data of a flop on a shorter clock branch
SCAN_POPPY_FLAGS := --top bsync_scan_tb --timescale 1ns/1ps --threads $(SCAN_THREADS) \
    --build-threads $(SCAN_THREADS) -DFUNCTIONAL -DUNIT_DELAY=\#1

.PHONY: sim-scan sim-scan-bad FORCE
.DELETE_ON_ERROR:

# quiet copies of the memory models: in shift the macros see random selects every cycle
build/sim/kit/%.v: $(SCAN_SRAM_KIT)/%.v
	mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	grep -q 'parameter VERBOSE = 0 ;' $@

# Netlist and chain list are copied together and kept only when their contents change, so that a
# flow run writing them meanwhile cannot mix two layouts, and pointing SCAN_BUILD at another run
# rebuilds the benches even when its files are older.
$(SCAN_INPUT)/netlist.sum: FORCE
	@test -f $(SCAN_NETLIST) || { echo "no netlist $(SCAN_NETLIST)"; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "no chain list $(SCAN_CHAINS)"; exit 1; }
	@rm -rf $(SCAN_INPUT).new && mkdir -p $(SCAN_INPUT).new
	@cp $(SCAN_NETLIST) $(SCAN_INPUT).new/bsync.v && cp $(SCAN_CHAINS) $(SCAN_INPUT).new/scan_chains.txt
	@cd $(SCAN_INPUT).new && sha256sum bsync.v scan_chains.txt > netlist.sum
	@if cmp -s $(SCAN_INPUT).new/netlist.sum $@; then rm -rf $(SCAN_INPUT).new; \
	    else rm -rf $(SCAN_INPUT) && mv $(SCAN_INPUT).new $(SCAN_INPUT); fi
	@echo "scan input $(abspath $(SCAN_NETLIST)): $$(cut -c1-16 $@ | tr '\n' ' ')"

$(SCAN_DIR)/lengths.txt: $(SCAN_INPUT)/netlist.sum scripts/scan_shift.py
	$(PYTHON) scripts/scan_shift.py $(SCAN_INPUT)/scan_chains.txt --netlist $(SCAN_INPUT)/bsync.v \
	    > $@ 2> $(SCAN_DIR)/lengths.log || { cat $(SCAN_DIR)/lengths.log; exit 1; }
	cat $(SCAN_DIR)/lengths.log

$(SCAN_DIR)/good/bsync.v: $(SCAN_INPUT)/netlist.sum
	mkdir -p $(@D)
	cp $(SCAN_INPUT)/bsync.v $@

$(SCAN_DIR)/bad/bsync.v: $(SCAN_INPUT)/netlist.sum tests/cases/scan_break_chain3.py
	mkdir -p $(@D)
	$(PYTHON) tests/cases/scan_break_chain3.py $(SCAN_INPUT)/scan_chains.txt $(SCAN_INPUT)/bsync.v $@

# the register models go ahead of primitives.v, whose own they replace
$(SCAN_DIR)/%/Vbsync_scan_tb: $(SCAN_DIR)/%/bsync.v $(SCAN_BENCH) $(SCAN_FLOPS) $(SCAN_SRAM_MODELS) tools/scan.mk
	$(VERILATOR) $(SCAN_VERILATOR_FLAGS) -Mdir $(@D) $(SCAN_FLOPS) $(SCAN_KIT_MODELS) $< $(SCAN_BENCH) \
	    > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# one netlist in both simulators: folder, then the verdict each run must end with
define scan_runs
	$(SCAN_DIR)/$(1)/Vbsync_scan_tb $$(cat $(SCAN_DIR)/lengths.txt) $(SCAN_VERILATOR_RUN) \
	    > $(SCAN_DIR)/$(1)/verilator.log 2>&1; echo "exit $$?" >> $(SCAN_DIR)/$(1)/verilator.log
	$(POPPY) sim $(SCAN_POPPY_FLAGS) $(SCAN_KIT_MODELS) $(SCAN_DIR)/$(1)/bsync.v $(SCAN_BENCH) \
	    $$(cat $(SCAN_DIR)/lengths.txt) > $(SCAN_DIR)/$(1)/four_state.log 2>&1; \
	    echo "exit $$?" >> $(SCAN_DIR)/$(1)/four_state.log
	@for log in verilator four_state; do \
	    echo "$$log:"; grep -E '^(shifting|chain|TB ERROR|BENCH)' $(SCAN_DIR)/$(1)/$$log.log | head -40; \
	done
endef

# shift through the final netlist: every chain exactly its length, in both runs
sim-scan: $(SCAN_DIR)/good/Vbsync_scan_tb $(SCAN_DIR)/lengths.txt
	$(call scan_runs,good)
	for log in verilator four_state; do \
	    grep -qx 'BENCH PASS' $(SCAN_DIR)/good/$$log.log && ! grep -q 'BENCH FAIL' $(SCAN_DIR)/good/$$log.log && \
	    grep -qx 'exit 0' $(SCAN_DIR)/good/$$log.log || exit 1; \
	done

# the bad input: chain 3 one flop short in both runs, and the other seven still pass
sim-scan-bad: $(SCAN_DIR)/bad/Vbsync_scan_tb $(SCAN_DIR)/lengths.txt
	$(call scan_runs,bad)
	length=$$(tr ' ' '\n' < $(SCAN_DIR)/lengths.txt | sed -n 's/^+chain3_length=//p'); \
	for log in verilator four_state; do \
	    grep -q "^TB ERROR chain 3: .* leaves after $$((length - 1)) cycles instead of $$length$$" \
	        $(SCAN_DIR)/bad/$$log.log && \
	    test $$(grep -cE '^chain [0124567]: .* flops, pattern' $(SCAN_DIR)/bad/$$log.log) -eq 7 && \
	    grep -qx 'BENCH FAIL' $(SCAN_DIR)/bad/$$log.log || exit 1; \
	done
