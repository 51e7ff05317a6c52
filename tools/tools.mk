# command lines of the synthesis, layout and equivalence tools; the Makefile names no tool itself

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
THREADS ?= 8

# synthesis: SYNTHESIZE NETLIST STAGES SDC PARAMETERS SOURCES, where PARAMETERS is a comma-separated
# list of NAME=VALUE or - for the RTL's defaults
SYNTHESIZE = $(GATESYN) tools/synth.tcl

# one layout stage: LAYOUT LOG SCRIPT
LAYOUT = $(LAYPNR) -exit -no_splash -threads $(THREADS) -log

# the stand-alone timer, for checks on the constraints alone: TIMING_CHECK SCRIPT
STA ?= sta
TIMING_CHECK = $(STA) -no_splash -exit

# the timer's message for a constraint whose objects match nothing
UNMATCHED_CONSTRAINT = 'WARNING STA-[0-9]+\] .*(not found|does nothing)'

# equivalence: the reference without the scan outputs, the job file, and the check run inside
# its own folder, which must be the real one behind the build link
EQ_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

define reference_model
$(GATESYN) ref --top bsync --threads $(THREADS) --remove-port scan_out \
    $(foreach parameter,$(2),-G $(parameter)) $(foreach lib,$(EQ_LIBERTY) $(3),--lib $(lib)) \
    -o $(1) $(4)
endef

define equivalence_job
$(PYTHON) tools/eq_job.py $(1) $(realpath $(EQ_LIBERTY) $(2))
endef

define equivalence
cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > equivalence.log 2>&1; status=$$?; tail -3 equivalence.log; exit $$status
endef
