include tools/tools.mk
include tools/sim.mk
include tools/scan.mk
include tools/gatesim.mk
include tools/eqfinal.mk

PYTHON ?= python3
SEQ_DEPTH ?=
BUILD := build/bsync
NETLIST := $(BUILD)/synth/bsync.v
VIEWS := build/views
# clk_core's period, the speed grade, stated once in design.json
PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk_core"))')
SOURCES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := $(wildcard constraints/*.sdc)
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_VIEWS := $(foreach macro,$(SRAMS),$(VIEWS)/$(macro).lef $(VIEWS)/$(macro)_TT_1p8V_25C.lib)

export TMPDIR := /tmp

.PHONY: all synth floorplan place signoff ci ci-model ci-function ci-flow ci-equivalence ci-early early clean FORCE
.DELETE_ON_ERROR:

all: place

$(BUILD) $(VIEWS):
	mkdir -p $@

# content stamps
# A stage's .sum is rewritten only when the contents of its inputs or its settings change, so
# that make redoes a stage for a real change and not for a newer date.
define stamp
$(BUILD)/$(1).sum: $(2) FORCE | $(BUILD)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FLOW_COMMON := flow/setup.tcl $(CONSTRAINTS) $(SRAM_VIEWS)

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

$(eval $(call stamp,sram_views,$(foreach macro,$(SRAMS),$(SRAM_KIT)/lib/$(macro)_TT_1p8V_25C.lib),$(SRAM_PIN_SLEW)))

$(VIEWS)/%.lef: $(SRAM_KIT)/lef/%.lef | $(VIEWS)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(VIEWS)/%_TT_1p8V_25C.lib: $(SRAM_KIT)/lib/%_TT_1p8V_25C.lib $(BUILD)/sram_views.sum | $(VIEWS)
	awk -v limit=$(SRAM_PIN_SLEW) '/^ *(bus|pin) *\(/ { group = $$0 } /max_transition *: *0\.04 *;/ { next } { print } \
	    /direction *: *input *;/ && group !~ /clk/ && !(group in limited) { limited[group]; print "        max_transition : " limit " ;" }' $< > $@

# synthesis
# SEQ_DEPTH=N on the command line overrides the RTL's default, for trials of the table depth.
PARAMETERS := $(if $(SEQ_DEPTH),SEQ_DEPTH=$(SEQ_DEPTH))

$(eval $(call stamp,synth,design.json $(SOURCES) tools/synth.tcl $(CONSTRAINTS) $(SRAM_VIEWS),$(PARAMETERS)))

$(NETLIST): $(BUILD)/synth.sum
	rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth
	$(SYNTHESIZE) $@ $(BUILD)/synth/stages constraints/bsync_flow.sdc $(or $(PARAMETERS),-) $(SOURCES) > $(BUILD)/synth/synth.log 2>&1

synth: $(NETLIST)

# floorplan, power grid and scan flops
$(eval $(call stage,2_1_floorplan,flow/floorplan.tcl,$(NETLIST)))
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
	$(PYTHON) scripts/check_floorplan.py $(BUILD)/3_3_place.def $(BUILD)/2_1_floorplan.log $(BUILD)/scan_chains.txt

# equivalence of the stitched netlist and the RTL
EQ := $(BUILD)/eq

$(eval $(call stamp,eq_netlist,$(BUILD)/3_3_place.odb flow/eq_netlist.tcl))
$(BUILD)/eq_netlist.v: $(BUILD)/eq_netlist.sum
	$(LAYOUT) $(BUILD)/eq_netlist.log flow/eq_netlist.tcl > /dev/null

ci-equivalence: $(BUILD)/eq_netlist.v $(NETLIST)
	rm -rf $(EQ) && mkdir -p $(EQ)/in
	$(call reference_model,$(EQ)/in/ref.v,$(PARAMETERS),$(filter %.lib,$(SRAM_VIEWS)),$(SOURCES)) > $(EQ)/reference.log 2>&1
	cp $(BUILD)/eq_netlist.v $(EQ)/in/net.v
	cp -r $(BUILD)/synth/stages $(EQ)/in/stages
	$(call equivalence_job,$(EQ)/job.yaml,$(filter %.lib,$(SRAM_VIEWS)))
	$(call equivalence,$(EQ))

# sign-off on the placed design, constraints and taps only
early: $(BUILD)/3_3_place.odb
	signoff run signoff/bsync.toml --early $(BUILD)/3_3_place.def

# continuous integration
# the model's own tests, the function checks of sign-off, the bench with hclk drifting, the bench
# on a bad reset synchronizer and on bad SRAM clock gates (the wrappers' check and the bench's), the
# unit and four-state simulations, the flow through placement with its checks, equivalence, and the
# early sign-off
ci: ci-model ci-function sim-drift sim-reset-bad sim-sram-clock-bad sim-sram-clock-bench-bad sim-fifo sim-fifo-bad sim-sincos sim-sincos-bad sim-xcheck ci-flow ci-equivalence ci-early

ci-model:
	$(PYTHON) -m pytest -q model/test_model.py

ci-function: $(SRAM_VIEWS)
	signoff run signoff/bsync.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function

ci-early: $(BUILD)/3_3_place.odb
	signoff run signoff/bsync.toml --early $(BUILD)/3_3_place.def --out build/signoff/ci-early

clean:
	rm -rf $(BUILD) $(VIEWS)

# clock trees, routing, ECO, final views and reports
include tools/activity.mk
include flow/backend.mk

# the whole sign-off: the command on the final layout, then the project's own checks, each run
# whatever the others give
signoff: final
	signoff run signoff/bsync.toml --out build/signoff/bsync; status=$$?; \
	    $(MAKE) -k reports reports-bad risk-paths duty-paths duty-paths-bad final-checks sim-xcheck sim-drift sim-reset-bad sim-sram-clock-bad sim-sram-clock-bench-bad sim-fifo sim-fifo-bad sim-sincos sim-sincos-bad \
	    sim-scan sim-scan-bad || status=1; exit $$status
