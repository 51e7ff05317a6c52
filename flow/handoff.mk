# the checks read the views that handoff-views writes when it runs in the same call
HANDOFF_BUILD ?= $(BUILD)
HANDOFF_WORK ?= build/handoff_checks$(OUTLINE_TAG)
HANDOFF_VIEWS ?= $(if $(filter handoff-views,$(MAKECMDGOALS)),$(HANDOFF_WORK)/views,$(HANDOFF_BUILD)/handoff)
HANDOFF_NETLIST := $(HANDOFF_BUILD)/final/bsync.v

# the RTL that the routed netlist is proved and simulated against, the base's by default
EQ_SOURCES ?= $(SOURCES)
GATE_DESIGN ?= design.json
GATE_DESIGN_FILES ?= $(DESIGN_FILES)
GATE_BENCH_FILES ?= $(BENCH_FILES)

.PHONY: eq-final eq-final-bad eq-merge-bad spare-islands spare-islands-bad gate-sim gate-sim-bad handoff-views handoff-check handoff-check-bad final-checks

final-checks: eq-final eq-final-bad eq-merge-bad gate-sim gate-sim-bad handoff-check handoff-check-bad \
    spare-islands spare-islands-bad

# SDF views, written in each corner's Liberty session, and the scan chain order as the shift
# round of the ECO leaves it
$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/bsync_$(corner).sdf): $(HANDOFF)/bsync_%.sdf: $(HANDOFF)/bsync_%.lib

$(HANDOFF)/scan_chains.txt: $(BUILD)/5_3_eco.odb | $(HANDOFF)
	cp $(BUILD)/5_3_eco.scan_chains.txt $@

final: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/bsync_$(corner).sdf) $(HANDOFF)/scan_chains.txt

# views of another build folder, written beside the checks; layout and netlist are linked, not copied
handoff-views:
	mkdir -p $(HANDOFF_WORK)/views
	$(foreach corner,$(VIEW_CORNERS),$(call LAYOUT_WITH,VIEW_CORNER=$(corner) VIEW_MODE=func SDF_OPTIONS="$(SDF_OPTIONS)" VIEW_BUILD=$(HANDOFF_BUILD) \
	    VIEW_HANDOFF=$(HANDOFF_WORK)/views,$(HANDOFF_WORK)/views/views_$(corner).log,flow/views.tcl) &&) true
	$(call LAYOUT_WITH,VIEW_CORNER=tt_025C_1v80 VIEW_MODE=shift SDF_OPTIONS="$(SDF_OPTIONS)" VIEW_BUILD=$(HANDOFF_BUILD) \
	    VIEW_HANDOFF=$(HANDOFF_WORK)/views,$(HANDOFF_WORK)/views/views_shift.log,flow/views.tcl)
	ln -sf $(abspath $(HANDOFF_BUILD)/handoff/bsync.gds) $(abspath $(HANDOFF_BUILD)/handoff/bsync.v) \
	    $(abspath $(HANDOFF_BUILD)/handoff/scan_chains.txt) $(HANDOFF_WORK)/views/

# routed netlist against the RTL
EQ_FINAL := $(HANDOFF_WORK)/eq

# The copy for the check has no fill, tap, decap or diode cells, and its scan outputs become
# plain wires, because the reference has none. Every cell of those kinds sits on one line. The
# layout's clock-gate copies are merged back into their gates once their enable, test enable
# and clock are shown to be the gate's, through buffers or through a cone that the repairs
# rebuilt from the same nets, since the check reads each copy as a register without a partner.
# The spare cells stay, since nothing reads their outputs.
CELL_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

define netlist_for_equivalence
mkdir -p $(dir $(2))
sed -e '/^ sky130_fd_sc_hd__\(fill\|tapvpwrvgnd\|decap\|diode\)_[0-9]* [^ ]*  *(.*);$$/d' \
    -e '/^    scan_out,$$/d' -e 's/^ output \[7:0\] scan_out;$$/ wire [7:0] scan_out;/' $(1) > $(2).copies
! grep -qE '^ *sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap|diode)_' $(2).copies
grep -qx ' wire \[7:0\] scan_out;' $(2).copies && ! grep -qE '^ *(output|input).* scan_out' $(2).copies
$(PYTHON) scripts/merge_gate_copies.py $(2).copies $(2) --liberty $(CELL_LIBERTY)
endef

# one check in its own folder: FOLDER, NETLIST
define final_equivalence
rm -rf $(1) && mkdir -p $(1)/in
cp $(EQ_FINAL)/reference/ref.v $(EQ_FINAL)/reference/ref.v.boxes $(1)/in/
cp $(2) $(1)/in/net.v
cp -r $(SYNTH)/stages $(1)/in/stages
$(call final_equivalence_job,$(1)/job.yaml,$(filter %.lib,$(SRAM_VIEWS)))
endef

$(EQ_FINAL)/reference/ref.v: design.json $(EQ_SOURCES) $(SRAM_VIEWS)
	mkdir -p $(@D)
	$(call reference_model,$@,$(PARAMETERS),$(filter %.lib,$(SRAM_VIEWS)),$(EQ_SOURCES)) > $(@D)/reference.log 2>&1
	test -f $@.boxes

# written again on every call, so that a netlist of another build folder is never mistaken for it
$(EQ_FINAL)/netlist/routed.v: $(HANDOFF_NETLIST) scripts/merge_gate_copies.py FORCE
	$(call netlist_for_equivalence,$(HANDOFF_NETLIST),$@)

eq-final: $(EQ_FINAL)/reference/ref.v $(EQ_FINAL)/netlist/routed.v
	$(call final_equivalence,$(EQ_FINAL)/routed,$(EQ_FINAL)/netlist/routed.v)
	$(call equivalence,$(EQ_FINAL)/routed)

# the bad input: the buffer on hresp turned into an inverter, which the check must find
eq-final-bad: $(EQ_FINAL)/reference/ref.v $(EQ_FINAL)/netlist/routed.v tests/cases/netlist_invert_port.py
	$(PYTHON) tests/cases/netlist_invert_port.py $(EQ_FINAL)/netlist/routed.v $(EQ_FINAL)/netlist/inverted.v hresp
	$(call final_equivalence,$(EQ_FINAL)/inverted,$(EQ_FINAL)/netlist/inverted.v)
	( $(call equivalence,$(EQ_FINAL)/inverted) ); status=$$?; echo "exit $$status"; test $$status -eq $(EQ_DIFFERS_STATUS)
	grep -qF $(EQ_DIFFERS_VERDICT) $(EQ_FINAL)/inverted/equivalence.log
	grep -qF $(call eq_difference_at,hresp) $(EQ_FINAL)/inverted/equivalence.log

# the bad inputs of the merge: a gate copy whose test enable is another gate's enable, and one
# whose enable is a NOR gate of its gate's enable, a cone of the same net with another function
eq-merge-bad: $(EQ_FINAL)/netlist/routed.v tests/cases/netlist_rewire_copy.py tests/cases/netlist_reshape_copy.py \
    scripts/merge_gate_copies.py
	$(PYTHON) tests/cases/netlist_rewire_copy.py $(EQ_FINAL)/netlist/routed.v.copies $(EQ_FINAL)/netlist/rewired.v
	$(PYTHON) scripts/merge_gate_copies.py $(EQ_FINAL)/netlist/rewired.v $(EQ_FINAL)/netlist/rewired_merged.v --liberty $(CELL_LIBERTY) \
	    > $(EQ_FINAL)/netlist/rewired.txt 2>&1; status=$$?; cat $(EQ_FINAL)/netlist/rewired.txt; test $$status -eq 2
	grep -qF 'SCE from' $(EQ_FINAL)/netlist/rewired.txt
	$(PYTHON) tests/cases/netlist_reshape_copy.py $(EQ_FINAL)/netlist/routed.v.copies $(EQ_FINAL)/netlist/reshaped.v
	$(PYTHON) scripts/merge_gate_copies.py $(EQ_FINAL)/netlist/reshaped.v $(EQ_FINAL)/netlist/reshaped_merged.v --liberty $(CELL_LIBERTY) \
	    > $(EQ_FINAL)/netlist/reshaped.txt 2>&1; status=$$?; cat $(EQ_FINAL)/netlist/reshaped.txt; test $$status -eq 2
	grep -qF "GATE from ('reshaped_enable', False)" $(EQ_FINAL)/netlist/reshaped.txt

# bench runs on the routed netlist against the same runs on the RTL
GATE_DIR := $(HANDOFF_WORK)/gatesim
GATE_RUNS ?= workload ahb core_reset
GATE_MODELS := $(SCAN_FLOPS) $(SCAN_SRAM_MODELS) $(KIT_CELLS)/primitives.v $(KIT_CELLS)/sky130_fd_sc_hd.v

# each run of the design file's bench whose test is named: FOLDER, DESIGN FILES, TESTS
define gate_runs
rm -rf $(1) && mkdir -p $(1)
for run in $(3); do \
    args=$$($(PYTHON) -c 'import json, sys; print(next(p for p in json.load(open("$(GATE_DESIGN)"))["bench"]["plusargs"] if p.split()[0] == "+test=" + sys.argv[1]))' $$run) || exit 1; \
    $(call gate_sim,$(GATE_MODELS) $(2) $(GATE_BENCH_FILES) $$args +period_ns=$(PERIOD_NS),$(1)/$$run.log); \
    grep '^FIGURE ' $(1)/$$run.log > $(1)/$$run.figures; \
    printf '%-56s %-8s %s\n' "$(1) $$args" "$$(tail -1 $(1)/$$run.log)" "$$(grep -E '^BENCH (PASS|FAIL)$$' $(1)/$$run.log | tail -1)"; \
done
endef

gate_passed = grep -qx 'exit 0' $(1) && grep -qx 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1)

gate-sim: $(HANDOFF_NETLIST) $(GATE_MODELS) $(GATE_DESIGN) $(GATE_DESIGN_FILES) $(GATE_BENCH_FILES)
	$(call gate_runs,$(GATE_DIR)/rtl,$(GATE_DESIGN_FILES),$(GATE_RUNS))
	$(call gate_runs,$(GATE_DIR)/routed,$(HANDOFF_NETLIST),$(GATE_RUNS))
	status=0; for run in $(GATE_RUNS); do \
	    for design in rtl routed; do \
	        { $(call gate_passed,$(GATE_DIR)/$$design/$$run.log) && test -s $(GATE_DIR)/$$design/$$run.figures; } || \
	            { echo "$$design $$run: no pass"; status=1; }; \
	    done; \
	    if cmp -s $(GATE_DIR)/rtl/$$run.figures $(GATE_DIR)/routed/$$run.figures; then \
	        echo "$$run: $$(wc -l < $(GATE_DIR)/routed/$$run.figures) FIGURE lines alike"; \
	    else \
	        echo "$$run: FIGURE lines differ"; diff $(GATE_DIR)/rtl/$$run.figures $(GATE_DIR)/routed/$$run.figures; status=1; \
	    fi; \
	done; exit $$status

# the bad input: the netlist with an inverted hresp, on which the bus run must fail
gate-sim-bad: $(HANDOFF_NETLIST) $(GATE_MODELS) tests/cases/netlist_invert_port.py
	mkdir -p $(GATE_DIR)/netlist
	$(PYTHON) tests/cases/netlist_invert_port.py $(HANDOFF_NETLIST) $(GATE_DIR)/netlist/inverted.v hresp
	$(call gate_runs,$(GATE_DIR)/inverted,$(GATE_DIR)/netlist/inverted.v,ahb)
	grep -m 3 'TB ERROR' $(GATE_DIR)/inverted/ahb.log
	! { $(call gate_passed,$(GATE_DIR)/inverted/ahb.log); } && grep -qx 'BENCH FAIL' $(GATE_DIR)/inverted/ahb.log

# hand-off views against the netlist, layout and reports
handoff-check: scripts/check_handoff.py
	mkdir -p $(HANDOFF_WORK)
	$(PYTHON) scripts/check_handoff.py $(HANDOFF_BUILD) --views $(HANDOFF_VIEWS) > $(HANDOFF_WORK)/handoff_check.txt; \
	    status=$$?; cat $(HANDOFF_WORK)/handoff_check.txt; exit $$status

# the bad inputs: a LEF copy with hresp renamed, and a views folder whose ss Liberty has no
# minimum pulse width attributes at clk_core and whose ff Liberty holds clk_core's low phase to
# 0.40 of the period; each must add exactly its own failures to those of the views as built
handoff-check-bad: scripts/check_handoff.py tests/cases/lef_rename_pin.py tests/cases/liberty_pulse_width.py
	mkdir -p $(HANDOFF_WORK)/renamed
	$(PYTHON) tests/cases/lef_rename_pin.py $(HANDOFF_VIEWS)/bsync.lef $(HANDOFF_WORK)/renamed/bsync.lef hresp hresp_n
	$(PYTHON) scripts/check_handoff.py $(HANDOFF_BUILD) --views $(HANDOFF_VIEWS) > $(HANDOFF_WORK)/renamed/as_built.txt; true
	$(PYTHON) scripts/check_handoff.py $(HANDOFF_BUILD) --views $(HANDOFF_VIEWS) --lef $(HANDOFF_WORK)/renamed/bsync.lef \
	    > $(HANDOFF_WORK)/renamed/handoff_check.txt; test $$? -eq 1
	grep '^FAIL' $(HANDOFF_WORK)/renamed/as_built.txt | sort > $(HANDOFF_WORK)/renamed/as_built.fail
	grep '^FAIL' $(HANDOFF_WORK)/renamed/handoff_check.txt | sort > $(HANDOFF_WORK)/renamed/renamed.fail
	comm -13 $(HANDOFF_WORK)/renamed/as_built.fail $(HANDOFF_WORK)/renamed/renamed.fail | tee $(HANDOFF_WORK)/renamed/added.fail
	grep -qE "^FAIL  LEF signal pins are the netlist's ports \([0-9]+ and [0-9]+\): LEF only hresp_n; netlist only hresp$$" \
	    $(HANDOFF_WORK)/renamed/added.fail
	grep -qE '^FAIL  GDS pin labels are the LEF pins \([0-9]+ and [0-9]+\): GDS only hresp; LEF only hresp_n$$' \
	    $(HANDOFF_WORK)/renamed/added.fail
	test $$(wc -l < $(HANDOFF_WORK)/renamed/added.fail) -eq 2
	test -z "$$(comm -23 $(HANDOFF_WORK)/renamed/as_built.fail $(HANDOFF_WORK)/renamed/renamed.fail)"
	rm -rf $(HANDOFF_WORK)/pulse_width && mkdir -p $(HANDOFF_WORK)/pulse_width
	ln -s $(abspath $(wildcard $(HANDOFF_VIEWS)/*)) $(HANDOFF_WORK)/pulse_width/
	rm $(HANDOFF_WORK)/pulse_width/bsync_ss_100C_1v60.lib $(HANDOFF_WORK)/pulse_width/bsync_ff_n40C_1v95.lib
	$(PYTHON) tests/cases/liberty_pulse_width.py $(HANDOFF_VIEWS)/bsync_ss_100C_1v60.lib $(HANDOFF_WORK)/pulse_width/bsync_ss_100C_1v60.lib missing
	$(PYTHON) tests/cases/liberty_pulse_width.py $(HANDOFF_VIEWS)/bsync_ff_n40C_1v95.lib $(HANDOFF_WORK)/pulse_width/bsync_ff_n40C_1v95.lib short
	$(PYTHON) scripts/check_handoff.py $(HANDOFF_BUILD) --views $(HANDOFF_WORK)/pulse_width \
	    > $(HANDOFF_WORK)/pulse_width/handoff_check.txt; test $$? -eq 1
	grep '^FAIL' $(HANDOFF_WORK)/pulse_width/handoff_check.txt | sort > $(HANDOFF_WORK)/pulse_width/pulse_width.fail
	comm -13 $(HANDOFF_WORK)/renamed/as_built.fail $(HANDOFF_WORK)/pulse_width/pulse_width.fail | tee $(HANDOFF_WORK)/pulse_width/added.fail
	grep -qE '^FAIL  Liberty ss_100C_1v60: clk_core minimum pulse width .*: high attribute missing; low attribute missing$$' \
	    $(HANDOFF_WORK)/pulse_width/added.fail
	grep -qE '^FAIL  Liberty ff_n40C_1v95: clk_core minimum pulse width .*: low attribute [0-9.]+; low arc [0-9.]+$$' \
	    $(HANDOFF_WORK)/pulse_width/added.fail
	test $$(wc -l < $(HANDOFF_WORK)/pulse_width/added.fail) -eq 2
	test -z "$$(comm -23 $(HANDOFF_WORK)/renamed/as_built.fail $(HANDOFF_WORK)/pulse_width/pulse_width.fail)"

# spare islands of the final DEF: every unit within reach of one, every spare input tied and no
# spare output used. SPARE_DOC=doc/handoff.rst also writes the tables into that file's generated
# block, naming the commit SPARE_COMMIT as the flow that built the layout.
SPARE_DOC ?=
SPARE_COMMIT ?= $(shell git rev-parse --short HEAD)

spare-islands: $(HANDOFF_BUILD)/final/bsync.def scripts/spare_islands.py
	mkdir -p $(HANDOFF_WORK)
	$(PYTHON) scripts/spare_islands.py $(HANDOFF_BUILD)/final/bsync.def $(if $(SPARE_DOC),--doc $(SPARE_DOC) --commit $(SPARE_COMMIT)) \
	    > $(HANDOFF_WORK)/spare_islands.txt; status=$$?; cat $(HANDOFF_WORK)/spare_islands.txt; exit $$status

# the bad input: a layout whose only island stands far from one unit's cells
spare-islands-bad: scripts/spare_islands.py tests/cases/spares_far.def
	mkdir -p $(HANDOFF_WORK)
	$(PYTHON) scripts/spare_islands.py tests/cases/spares_far.def > $(HANDOFF_WORK)/spares_far.txt; \
	    status=$$?; cat $(HANDOFF_WORK)/spares_far.txt; test $$status -eq 1
	grep -qE '^FAIL  u_far: a cell [0-9]+ um from the nearest island, over 300 um$$' $(HANDOFF_WORK)/spares_far.txt
