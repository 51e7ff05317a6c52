# gate-level runs of the top bench on a routed netlist
GATE_THREADS ?= 4
GATE_SEED ?= 1

GATE_SIM_FLAGS = --top $(BENCH_TOP) --timescale 1ns/1ps --threads $(GATE_THREADS) --build-threads $(GATE_THREADS) \
    $(KIT_DEFINES) --two-state=random:$(GATE_SEED) --two-state-module bsync

# one run: FILES AND PLUSARGS, LOG; the log ends with the exit status
define gate_sim
$(POPPY) sim $(GATE_SIM_FLAGS) $(1) > $(2) 2>&1; echo "exit $$?" >> $(2)
endef
