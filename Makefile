# the outline comes first, since the included files name its folders in their rules
# outline: the block's own die, or the compact derivative's slot (make ... OUTLINE=compact); each
# has its own build folder and sign-off configuration, and both start from one synthesis
OUTLINE ?= block
# BUILD_SUFFIX=-s2 puts a run beside the outline's own folder, for another placement seed
BUILD_SUFFIX ?=
ifeq ($(OUTLINE),block)
BUILD := build/bsync$(BUILD_SUFFIX)
CONFIG := signoff/bsync.toml
OUTLINE_TAG :=
else ifeq ($(OUTLINE),compact)
BUILD := build/compact$(BUILD_SUFFIX)
CONFIG := signoff/bsync_compact.toml
# the compact outline's placement seed, the release build's of three (run record "Release 1.7");
# PLACE_SEED= gives the placer's own
PLACE_SEED ?= 2
OUTLINE_TAG := -compact
else
$(error OUTLINE is block or compact, not $(OUTLINE))
endif
export OUTLINE
export BUILD_DIR := $(BUILD)

include tools/tools.mk
include tools/sim.mk
include tools/scan.mk
include tools/gatesim.mk
include tools/eqfinal.mk

PYTHON ?= python3
SEQ_DEPTH ?=
SYNTH := build/bsync/synth
NETLIST := $(SYNTH)/bsync.v
VIEWS := build/views
# clk_core's period, the speed grade, stated once in design.json
PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk_core"))')
SOURCES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := $(wildcard constraints/*.sdc)
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_VIEWS := $(foreach macro,$(SRAMS),$(VIEWS)/$(macro).lef $(VIEWS)/$(macro)_TT_1p8V_25C.lib)

export TMPDIR := /tmp

.PHONY: all synth floorplan place signoff signoff-outline ci ci-compact ci-model ci-function ci-flow floorplan-check-bad ci-equivalence ci-early early clean FORCE
.DELETE_ON_ERROR:

all: place

$(BUILD) $(VIEWS) $(dir $(SYNTH)):
	mkdir -p $@

# content stamps
# A stage's .sum is rewritten only when the contents of its inputs or its settings change, so
# that make redoes a stage for a real change and not for a newer date.
define stamp
$(BUILD)/$(1).sum: $(2) FORCE | $(BUILD)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FLOW_COMMON := flow/setup.tcl flow/outline_margin.tcl $(CONSTRAINTS) $(SRAM_VIEWS)

# one layout stage: name, script, the database or netlist it starts from
define stage
$(eval $(call stamp,$(1),$(3) $(2) $(FLOW_COMMON)))
$(BUILD)/$(1).odb: $(BUILD)/$(1).sum
	$(LAYOUT) $(BUILD)/$(1).log $(2) > /dev/null
endef

# memory views
# Run-time copies. The kit's LEF has no antenna data, so every input pin gets a gate area, and
# the router then protects the nets into the macros. The kit's 0.04 ns slew limit on the address
# and mask pins, which no cell meets, gives way to SRAM_PIN_SLEW on every input but the clocks,
# which the repairs then hold; the clock pins are left to the tree builder.
SRAM_PIN_SLEW := 0.20

$(VIEWS)/sram_views.sum: $(foreach macro,$(SRAMS),$(SRAM_KIT)/lib/$(macro)_TT_1p8V_25C.lib) FORCE | $(VIEWS)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(SRAM_PIN_SLEW)'; } > $@.new.$$$$; \
	    if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(VIEWS)/%.lef: $(SRAM_KIT)/lef/%.lef | $(VIEWS)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(VIEWS)/%_TT_1p8V_25C.lib: $(SRAM_KIT)/lib/%_TT_1p8V_25C.lib $(VIEWS)/sram_views.sum | $(VIEWS)
	awk -v limit=$(SRAM_PIN_SLEW) '/^ *(bus|pin) *\(/ { group = $$0 } /max_transition *: *0\.04 *;/ { next } { print } \
	    /direction *: *input *;/ && group !~ /clk/ && !(group in limited) { limited[group]; print "        max_transition : " limit " ;" }' $< > $@

# synthesis
# SEQ_DEPTH=N on the command line overrides the RTL's default, for trials of the table depth.
PARAMETERS := $(if $(SEQ_DEPTH),SEQ_DEPTH=$(SEQ_DEPTH))

# one synthesis in the block's folder serves both outlines; the shared stamps write under the
# shell's own number, so that runs side by side do not take each other's file
$(SYNTH).sum: design.json $(SOURCES) tools/synth.tcl $(CONSTRAINTS) $(SRAM_VIEWS) FORCE | $(dir $(SYNTH))
	@{ sha256sum $(filter-out FORCE,$^); echo '$(PARAMETERS)'; } > $@.new.$$$$; \
	    if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(NETLIST): $(SYNTH).sum
	rm -rf $(SYNTH) && mkdir -p $(SYNTH)
	$(SYNTHESIZE) $@ $(SYNTH)/stages constraints/bsync_flow.sdc $(or $(PARAMETERS),-) $(SOURCES) > $(SYNTH)/synth.log 2>&1

synth: $(NETLIST)

# floorplan, power grid and scan flops
$(eval $(call stage,2_1_floorplan,flow/floorplan.tcl,$(NETLIST) flow/floorplan_$(OUTLINE).tcl))
$(eval $(call stage,2_2_pdn,flow/pdn.tcl,$(BUILD)/2_1_floorplan.odb))
$(eval $(call stage,2_3_scan,flow/scan_replace.tcl,$(BUILD)/2_2_pdn.odb))

floorplan: $(BUILD)/2_3_scan.odb

# placement and scan chains
# PLACE_SEED=N gives the global placement another seed, for the spread of a flow over placements
$(eval $(call stamp,3_1_global_place,$(BUILD)/2_3_scan.odb flow/place.tcl flow/clock_procs.tcl $(FLOW_COMMON),$(PLACE_SEED)))
$(BUILD)/3_1_global_place.odb: $(BUILD)/3_1_global_place.sum
	$(call LAYOUT_WITH,PLACE_SEED=$(PLACE_SEED),$(BUILD)/3_1_global_place.log,flow/place.tcl)
$(eval $(call stage,3_2_scan_stitch,flow/scan_stitch.tcl,$(BUILD)/3_1_global_place.odb flow/clock_procs.tcl))
$(eval $(call stage,3_3_place,flow/detail_place.tcl,$(BUILD)/3_2_scan_stitch.odb))

# spare cells, placed after the chains are stitched and the placement is repaired
$(eval $(call stage,3_4_spares,flow/spares.tcl,$(BUILD)/3_3_place.odb flow/clock_procs.tcl))

place: $(BUILD)/3_3_place.odb

# checks on the flow through global placement
CI_CHECKS = ! grep -E $(UNMATCHED_CONSTRAINT) $(1)

ci-flow: $(BUILD)/3_3_place.odb
	CHECK_MODE=func CHECK_DB=$(BUILD)/3_3_place.odb $(LAYOUT) $(BUILD)/ci_func.log flow/checks.tcl > /dev/null
	$(call CI_CHECKS,$(BUILD)/ci_func.log)
	CHECK_MODE=shift CHECK_DB=$(BUILD)/3_3_place.odb $(LAYOUT) $(BUILD)/ci_shift.log flow/checks.tcl > /dev/null
	$(call CI_CHECKS,$(BUILD)/ci_shift.log)
	$(PYTHON) scripts/check_floorplan.py --outline $(OUTLINE) $(BUILD)/3_3_place.def $(BUILD)/2_1_floorplan.log $(BUILD)/scan_chains.txt

# clock uncertainty at the SRAMs' clock pins in each mode, on the synthesized netlist; then on the
# constraints of each mode with the pins' setup uncertainty taken off, where it must fail at port 0
# of each of the eight macros and nowhere else, and on func's with the pins at clk_core's 0.36 ns,
# where it must fail for clk_half's and hclk's larger uncertainty and nowhere else
MEMORY_UNCERTAINTY := build/memory_uncertainty
MEMORY_UNCERTAINTY_RUN = MEMORY_MODE=$(1) MEMORY_SDC=$(2) MEMORY_NETLIST=$(NETLIST) MEMORY_OUT=$(MEMORY_UNCERTAINTY)/$(3).txt \
    $(TIMING_CHECK) flow/memory_uncertainty.tcl > $(MEMORY_UNCERTAINTY)/$(3).log 2>&1
# a bad input: NAME MODE SDC, then the count and the pattern of the FAIL lines it must give
define memory_uncertainty_bad
	@$(call MEMORY_UNCERTAINTY_RUN,$(2),$(3),$(1)); status=$$?; out=$(MEMORY_UNCERTAINTY)/$(1).txt; \
	    test $$status -eq 1 || { echo "$(1): exit $$status, wanted 1"; exit 1; }; \
	    tail -n 1 $$out | grep -qx end || { echo "$(1): listing cut short"; exit 1; }; \
	    found=$$(grep -cE '^FAIL $(5)$$' $$out); others=$$(grep '^FAIL' $$out | grep -vcE '^FAIL $(5)$$'); \
	    echo "$(1): exit 1, $$found of $(4) failures wanted, $$others others"; \
	    test $$found -eq $(4) -a $$others -eq 0 || { cat $$out; exit 1; }
endef
.PHONY: memory-uncertainty memory-uncertainty-bad

memory-uncertainty: $(NETLIST) $(SRAM_VIEWS) flow/memory_uncertainty.tcl $(CONSTRAINTS)
	mkdir -p $(MEMORY_UNCERTAINTY)
	for mode in func shift; do \
	    $(call MEMORY_UNCERTAINTY_RUN,$$mode,constraints/bsync_$$mode.sdc,$$mode) || exit 1; \
	    tail -n 1 $(MEMORY_UNCERTAINTY)/$$mode.txt | grep -qx end || { echo "$$mode: listing cut short"; exit 1; }; \
	    grep -E '^checks read (1[6-9]|[2-9][0-9]) failures 0$$' $(MEMORY_UNCERTAINTY)/$$mode.txt || exit 1; \
	done

memory-uncertainty-bad: $(NETLIST) $(SRAM_VIEWS) flow/memory_uncertainty.tcl $(CONSTRAINTS) \
    tests/cases/memory_setup_unset.sdc tests/cases/memory_setup_unset_shift.sdc tests/cases/memory_setup_core_only.sdc
	mkdir -p $(MEMORY_UNCERTAINTY)
	$(call memory_uncertainty_bad,bad_unset_func,func,tests/cases/memory_setup_unset.sdc,8,func: u_[a-z_]+\.u_macro/clk0 setup uncertainty 0\.000 ns against 0\.720 ns)
	$(call memory_uncertainty_bad,bad_unset_shift,shift,tests/cases/memory_setup_unset_shift.sdc,8,shift: u_[a-z_]+\.u_macro/clk0 setup uncertainty 0\.000 ns against 1\.500 ns)
	$(call memory_uncertainty_bad,bad_core_only,func,tests/cases/memory_setup_core_only.sdc,2,func: setup uncertainty at the macros 0\.360 ns under (clk_half_setup_uncertainty 0\.720|hclk_setup_uncertainty 0\.600) ns)

# floorplan check on a compact layout with u_start_phase_a turned to E and west_data_h[0] moved
# below its window: it must fail on those two and on nothing else
FLOORPLAN_BAD_FROM ?= build/compact
FLOORPLAN_BAD := build/floorplan_bad

$(BUILD)/3_3_place.def: $(BUILD)/3_3_place.odb ;

floorplan-check-bad: $(FLOORPLAN_BAD_FROM)/3_3_place.def scripts/check_floorplan.py tests/cases/floorplan_turned.py
	mkdir -p $(FLOORPLAN_BAD)
	$(PYTHON) tests/cases/floorplan_turned.py $< $(FLOORPLAN_BAD)/3_3_place.def
	$(PYTHON) scripts/check_floorplan.py --outline compact $(FLOORPLAN_BAD)/3_3_place.def \
	    $(FLOORPLAN_BAD_FROM)/2_1_floorplan.log $(FLOORPLAN_BAD_FROM)/scan_chains.txt > $(FLOORPLAN_BAD)/check.txt; \
	    status=$$?; cat $(FLOORPLAN_BAD)/check.txt; test $$status -eq 1
	grep -qxF 'FAIL u_start_phase_a in the north row has orientation E, not W' $(FLOORPLAN_BAD)/check.txt
	grep -qxF 'FAIL u_start_phase_a has its data pins on the west face, not the east face toward the band' $(FLOORPLAN_BAD)/check.txt
	grep -qxE 'FAIL pin west_data_h\[0\] at 300\.0 lies outside [0-9.]+ to [0-9.]+ on the west edge' $(FLOORPLAN_BAD)/check.txt
	! grep '^FAIL' $(FLOORPLAN_BAD)/check.txt | grep -v -e '^FAIL u_start_phase_a ' -e '^FAIL pin west_data_h\[0\] '

# equivalence of the stitched netlist and the RTL
EQ := $(BUILD)/eq

$(eval $(call stamp,eq_netlist,$(BUILD)/3_3_place.odb flow/eq_netlist.tcl))
$(BUILD)/eq_netlist.v: $(BUILD)/eq_netlist.sum
	$(LAYOUT) $(BUILD)/eq_netlist.log flow/eq_netlist.tcl > /dev/null

ci-equivalence: $(BUILD)/eq_netlist.v $(NETLIST)
	rm -rf $(EQ) && mkdir -p $(EQ)/in
	$(call reference_model,$(EQ)/in/ref.v,$(PARAMETERS),$(filter %.lib,$(SRAM_VIEWS)),$(SOURCES)) > $(EQ)/reference.log 2>&1
	cp $(BUILD)/eq_netlist.v $(EQ)/in/net.v
	cp -r $(SYNTH)/stages $(EQ)/in/stages
	$(call equivalence_job,$(EQ)/job.yaml,$(filter %.lib,$(SRAM_VIEWS)))
	$(call equivalence,$(EQ))

# sign-off on the placed design, constraints and taps only
early: $(BUILD)/3_3_place.odb
	signoff run $(CONFIG) --early $(BUILD)/3_3_place.def

# continuous integration
# the model's own tests, the function checks of sign-off, the bench with hclk drifting and its drift
# check on bad inputs, the bench on a bad reset synchronizer and on bad SRAM clock gates (the
# wrappers' check and the bench's), the unit and four-state simulations, the bench of the core
# reset without clk_core and its bad input, the flow through placement
# with its checks, equivalence, and the early sign-off, and the compact outline's flow through
# placement with its checks, the floorplan check on a spoiled copy and its early sign-off
ci: ci-model ci-function memory-uncertainty memory-uncertainty-bad sim-drift sim-drift-bad sim-reset-bad sim-sram-clock-bad sim-sram-clock-bench-bad sim-fifo sim-fifo-bad sim-sincos sim-sincos-bad sim-xcheck sim-core-clock sim-core-clock-bad ci-flow ci-equivalence ci-early ci-compact

ci-model:
	$(PYTHON) -m pytest -q model/test_model.py

ci-function: $(SRAM_VIEWS)
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/ci-function$(OUTLINE_TAG)

ci-early: $(BUILD)/3_3_place.odb
	signoff run $(CONFIG) --early $(BUILD)/3_3_place.def --out build/signoff/ci-early$(OUTLINE_TAG)

ci-compact:
	$(MAKE) ci-flow floorplan-check-bad ci-early OUTLINE=compact

clean:
	rm -rf $(BUILD) $(VIEWS)

# clock trees, routing, ECO, final views and reports
include tools/activity.mk
include flow/backend.mk

# the whole sign-off of one outline: the command on its final layout, then the project's checks
# on that layout, each run whatever the others give
OUTLINE_CHECKS := reports reports-bad risk-paths duty-paths duty-paths-bad final-checks sim-scan sim-scan-bad
signoff-outline: final
	signoff run $(CONFIG) --out build/signoff/bsync$(OUTLINE_TAG); status=$$?; \
	    $(MAKE) -k $(OUTLINE_CHECKS) || status=1; exit $$status

# the whole sign-off: what both outlines share is built first, then the two outlines side by side,
# each in its own folder with its log, then the simulations that no layout changes
SHARED_CHECKS := sim-xcheck sim-drift sim-drift-bad sim-reset-bad sim-sram-clock-bad sim-sram-clock-bench-bad sim-fifo \
    sim-fifo-bad sim-sincos sim-sincos-bad sim-core-clock sim-core-clock-bad memory-uncertainty memory-uncertainty-bad
signoff:
	$(MAKE) $(NETLIST) $(SRAM_VIEWS) $(ACTIVITY)
	mkdir -p build/signoff
	$(MAKE) signoff-outline OUTLINE=block > build/signoff/block.log 2>&1 & block=$$!; \
	    $(MAKE) signoff-outline OUTLINE=compact > build/signoff/compact.log 2>&1 & compact=$$!; \
	    status=0; wait $$block || status=1; wait $$compact || status=1; \
	    for outline in block compact; do echo "== $$outline"; grep -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)' build/signoff/$$outline.log \
	        || { echo "no verdict"; status=1; }; grep -E '^make.*Error' build/signoff/$$outline.log; done; \
	    $(MAKE) -k $(SHARED_CHECKS) || status=1; exit $$status
