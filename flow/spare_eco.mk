# release 1.3 as a metal-only change of the base's routed layout, with its spare cells alone; the
# patched synthesis comes from eco/eco.mk, in the same folder
ECO_BASE ?= $(BUILD)
ECO_FINAL := $(ECO_BUILD)/final
ECO_HANDOFF := $(ECO_BUILD)/handoff
ECO_REPORTS := $(ECO_BUILD)/reports
CELL_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef

.PHONY: eco-edits eco-route eco-final eco-checks

define eco_stamp
$(ECO_BUILD)/$(1).sum: $(2) FORCE | $(ECO_BUILD)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# files of the base that its stages leave beside their databases
$(BUILD)/5_4_power.hold_cells.txt: $(BUILD)/5_4_power.odb
$(BUILD)/scan_chains.txt: $(BUILD)/3_2_scan_stitch.odb

# the edits, from the base's routed netlist and the places of its cells
$(eval $(call eco_stamp,edits,$(ECO_BASE)/final/bsync.v $(ECO_BASE)/final/bsync.def scripts/spare_eco.py $(CELL_LEF)))
$(ECO_BUILD)/edits.tcl: $(ECO_BUILD)/edits.sum
	$(PYTHON) scripts/spare_eco.py $(ECO_BASE)/final/bsync.v $(ECO_BASE)/final/bsync.def --lef $(CELL_LEF) \
	    --edits $@.new --report $(ECO_BUILD)/edits.txt
	mv $@.new $@

eco-edits: $(ECO_BUILD)/edits.tcl

# edits, routing and the spare-cell repair on the base's final database, then setup, hold and the
# pin limits in each mode at ss and ff, each in a session of its own; a negative slack or a pin
# over its limit fails the stage and removes its database
$(eval $(call eco_stamp,6_final,$(ECO_BASE)/6_final.odb $(ECO_BASE)/5_4_power.hold_cells.txt $(ECO_BUILD)/edits.tcl flow/spare_eco.tcl $(FLOW_COMMON),$(ECO_ROUTE_OPTIONS)))
$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/6_final.sum
	$(call LAYOUT_WITH,ECO_BASE=$(ECO_BASE) ECO_OUT=$(ECO_BUILD) ECO_ROUTE_OPTIONS="$(ECO_ROUTE_OPTIONS)",$(ECO_BUILD)/6_final.log,flow/spare_eco.tcl)
	@status=0; for mode in $(MODES); do for corner in $(REPORT_CORNERS); do \
	    $(call LAYOUT_WITH,RECHECK_DB=$@ RECHECK_MODE=$$mode RECHECK_CORNER=$$corner,$(ECO_BUILD)/6_final.$$mode.$$corner.log,flow/power_check.tcl) \
	        || status=1; grep -h '^recheck' $(ECO_BUILD)/6_final.$$mode.$$corner.log; \
	done; done; exit $$status

$(ECO_FINAL)/bsync.def $(ECO_FINAL)/bsync.v $(ECO_BUILD)/hold_cells.txt: $(ECO_BUILD)/6_final.odb

eco-route: $(ECO_BUILD)/6_final.odb

# GDS, as the base's
$(ECO_FINAL)/bsync.gds: $(ECO_FINAL)/bsync.def $(ECO_BUILD)/6_final.odb flow/stream_gds.py $(CELL_GDS) $(SRAM_GDS)
	$(STREAM) flow/stream_gds.py -rd def=$(ECO_FINAL)/bsync.def -rd gds=$@ -rd lyt=$(GDS_TECH) \
	    -rd lefs="$(abspath $(GDS_LEFS))" -rd layouts="$(CELL_GDS) $(SRAM_GDS)" > $(ECO_FINAL)/stream_gds.log 2>&1

# hand-off views of the changed layout, each corner in a session of its own; the scan chains are
# the base's
$(ECO_HANDOFF):
	mkdir -p $@

$(ECO_HANDOFF)/bsync_%.lib: $(ECO_BUILD)/6_final.odb flow/views.tcl flow/one_corner.tcl $(CONSTRAINTS) | $(ECO_HANDOFF)
	$(call LAYOUT_WITH,VIEW_CORNER=$* VIEW_MODE=func SDF_OPTIONS="$(SDF_OPTIONS)" VIEW_BUILD=$(ECO_BUILD),$(ECO_HANDOFF)/views_$*.log,flow/views.tcl)

$(ECO_HANDOFF)/bsync_shift.sdc: $(ECO_BUILD)/6_final.odb flow/views.tcl flow/one_corner.tcl $(CONSTRAINTS) | $(ECO_HANDOFF)
	$(call LAYOUT_WITH,VIEW_CORNER=tt_025C_1v80 VIEW_MODE=shift SDF_OPTIONS="$(SDF_OPTIONS)" VIEW_BUILD=$(ECO_BUILD),$(ECO_HANDOFF)/views_shift.log,flow/views.tcl)

$(ECO_HANDOFF)/bsync.lef $(ECO_HANDOFF)/bsync_func.sdc: $(ECO_HANDOFF)/bsync_tt_025C_1v80.lib

$(foreach corner,$(VIEW_CORNERS),$(ECO_HANDOFF)/bsync_$(corner).sdf): $(ECO_HANDOFF)/bsync_%.sdf: $(ECO_HANDOFF)/bsync_%.lib

$(ECO_HANDOFF)/bsync.gds: $(ECO_FINAL)/bsync.gds | $(ECO_HANDOFF)
	cp $< $@

$(ECO_HANDOFF)/bsync.v: $(ECO_FINAL)/bsync.v $(ECO_BUILD)/6_final.odb | $(ECO_HANDOFF)
	cp $< $@

$(ECO_BUILD)/scan_chains.txt: $(ECO_BASE)/scan_chains.txt $(ECO_BUILD)/6_final.odb
	cp $< $@

$(ECO_HANDOFF)/scan_chains.txt: $(ECO_BUILD)/scan_chains.txt | $(ECO_HANDOFF)
	cp $< $@

eco-final: $(ECO_FINAL)/bsync.gds $(ECO_HANDOFF)/bsync.gds $(ECO_HANDOFF)/bsync.v $(ECO_HANDOFF)/bsync.lef \
    $(foreach corner,$(VIEW_CORNERS),$(ECO_HANDOFF)/bsync_$(corner).lib $(ECO_HANDOFF)/bsync_$(corner).sdf) \
    $(ECO_HANDOFF)/bsync_func.sdc $(ECO_HANDOFF)/bsync_shift.sdc $(ECO_HANDOFF)/scan_chains.txt

# the project's checks on the changed layout: clock, hold, Gray pointer and SRAM reports, scan
# shift through every chain, the patched bench on the routed netlist against the patched RTL,
# the proof of the routed netlist against the patched RTL and the hand-off views; each is run
# whatever the others give
ECO_DESIGN_KEY = $$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open("$(ECO_DESIGN)"))[sys.argv[1]]))' $(1))
ECO_BENCH_KEY = $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["bench"]["files"]))')

eco-checks: eco-final $(ECO_DESIGN) $(ECO_NETLIST) $(ECO_BUILD)/scan_chains.txt $(ECO_BUILD)/hold_cells.txt
	@status=0; \
	$(MAKE) reports DUMP_DB=$(ECO_BUILD)/6_final.odb REPORTS=$(ECO_REPORTS) HOLD_CELLS=$(ECO_BUILD)/hold_cells.txt || status=1; \
	$(MAKE) sim-scan SCAN_BUILD=$(ECO_BUILD) SCAN_DIR=build/sim/scan_eco || status=1; \
	$(MAKE) eco-paths || status=1; \
	$(MAKE) -k eq-final gate-sim handoff-check HANDOFF_BUILD=$(ECO_BUILD) HANDOFF_WORK=build/handoff_checks_eco \
	    EQ_SOURCES="$(call ECO_DESIGN_KEY,files)" GATE_DESIGN=$(ECO_DESIGN) \
	    GATE_DESIGN_FILES="$(call ECO_DESIGN_KEY,files)" GATE_BENCH_FILES="$(ECO_BENCH_KEY)" \
	    GATE_RUNS="$(ECO_GATE_RUNS)" || status=1; \
	exit $$status

# the bench runs of the base, and the restart runs of the patched bench
ECO_GATE_RUNS := workload ahb core_reset lines,restart reset_length,restart

# bad inputs: the edits stop on a base without spare cells, the stage on a pin that is not on the
# net the edit names and on a cell that is no spare, and the restart run of the patched bench
# fails on the base's routed netlist, whose counters keep counting across a restart
ECO_BAD := $(ECO_BUILD)/bad

.PHONY: eco-bad

eco-bad: $(ECO_BUILD)/6_final.odb $(FINAL)/bsync.v $(ECO_DESIGN) $(GATE_MODELS) tests/cases/spare_eco_no_spares.v \
    tests/cases/spare_eco_no_spares.def tests/cases/spare_eco_wrong_net.tcl tests/cases/spare_eco_not_spare.tcl
	@mkdir -p $(ECO_BAD)/wrong_net $(ECO_BAD)/not_spare $(BAD)
	$(call bad_input,eco_no_spares,-eq 2,$(PYTHON) scripts/spare_eco.py tests/cases/spare_eco_no_spares.v \
	    tests/cases/spare_eco_no_spares.def --lef $(CELL_LEF) --edits $(ECO_BAD)/no_spares.tcl \
	    --report $(ECO_BAD)/no_spares.txt,no free spare cells)
	$(call bad_input,eco_wrong_net,-ne 0,$(call LAYOUT_WITH,ECO_BASE=$(ECO_BASE) ECO_OUT=$(ECO_BAD)/wrong_net \
	    ECO_EDITS=tests/cases/spare_eco_wrong_net.tcl,$(ECO_BAD)/wrong_net.log,flow/spare_eco.tcl),is not on u_regs.run,$(ECO_BAD)/wrong_net.log)
	$(call bad_input,eco_not_spare,-ne 0,$(call LAYOUT_WITH,ECO_BASE=$(ECO_BASE) ECO_OUT=$(ECO_BAD)/not_spare \
	    ECO_EDITS=tests/cases/spare_eco_not_spare.tcl,$(ECO_BAD)/not_spare.log,flow/spare_eco.tcl),no spare cell,$(ECO_BAD)/not_spare.log)
	args=$$($(PYTHON) -c 'import json; print(next(p for p in json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"] if p.split()[0] == "+test=lines,restart"))') && \
	    $(call gate_sim,$(GATE_MODELS) $(ECO_BASE)/final/bsync.v $(ECO_BENCH_KEY) $$args +period_ns=12,$(ECO_BAD)/base_restart.log)
	grep -m 3 'TB ERROR' $(ECO_BAD)/base_restart.log
	grep -qE 'read 00(10|14|18) at edge [0-9]+ returned 0*[1-9a-f][0-9a-f]*, the model says 00000000$$' $(ECO_BAD)/base_restart.log
	grep -qx 'BENCH FAIL' $(ECO_BAD)/base_restart.log

# the worst setup and hold through the taken spares, each mode and corner in a session of its own
ECO_PATHS := $(foreach mode,$(MODES),$(foreach corner,$(REPORT_CORNERS),$(ECO_REPORTS)/spare_paths_$(mode)_$(corner).txt))

.PHONY: eco-paths

$(ECO_REPORTS)/spare_paths_%.txt: $(ECO_BUILD)/6_final.odb flow/spare_eco_paths.tcl flow/one_corner.tcl $(CONSTRAINTS)
	mkdir -p $(@D)
	$(call LAYOUT_WITH,PATHS_DB=$< PATHS_MODE=$(word 1,$(subst _, ,$*)) PATHS_CORNER=$(subst $(word 1,$(subst _, ,$*))_,,$*) \
	    PATHS_OUT=$@.new,$(ECO_REPORTS)/spare_paths_$*.log,flow/spare_eco_paths.tcl)
	grep -qx end $@.new
	mv $@.new $@

eco-paths: $(ECO_PATHS)
	@grep -h -e '^spare_eco paths' -e '^setup' -e '^hold' $(ECO_PATHS)
