.PHONY: reports reports-bad crossing-bad scan-enable-bad scan-reorder-bad risk-paths clock-figures \
    sram-paths-bad lockup-proof lockup-proof-bad

# the layout the reports read; DUMP_DB and REPORTS on the command line point them at another folder
DUMP_DB ?= $(BUILD)/6_final.odb
HOLD_CELLS ?= $(dir $(DUMP_DB))5_4_power.hold_cells.txt
REPORT_NETLIST ?= $(dir $(DUMP_DB))final/bsync.v
HANDOFF_SDC ?= $(dir $(DUMP_DB))handoff/bsync_func.sdc

# clock, hold and Gray pointer reports from the final layout, each mode and corner in its own session
FIGURES := $(foreach mode,$(MODES),$(foreach corner,$(REPORT_CORNERS),$(REPORTS)/figures_$(mode)_$(corner).txt))
FIGURE_SCRIPTS := flow/dump_figures.tcl flow/gray_paths.tcl flow/one_corner.tcl
REPORT_SCRIPTS := scripts/figures.py scripts/hold_report.py scripts/clock_report.py scripts/gray_report.py

HOLD_REPORT = $(PYTHON) scripts/hold_report.py
CLOCK_REPORT = $(PYTHON) scripts/clock_report.py $(foreach sdc,$(CONSTRAINTS),--sdc $(sdc))
GRAY_REPORT = $(PYTHON) scripts/gray_report.py $(foreach source,$(SOURCES),--rtl $(source)) \
    --sdc constraints/bsync_func.sdc --sdc constraints/bsync_common.sdc

$(REPORTS)/figures_%.txt: $(DUMP_DB) $(HOLD_CELLS) $(FIGURE_SCRIPTS) $(CONSTRAINTS) | $(REPORTS)
	$(call LAYOUT_WITH,DUMP_DB=$(DUMP_DB) DUMP_MODE=$(word 1,$(subst _, ,$*)) \
	    DUMP_CORNER=$(subst $(word 1,$(subst _, ,$*))_,,$*) DUMP_OUT=$@.new \
	    DUMP_HOLD_CELLS=$(HOLD_CELLS),$(REPORTS)/figures_$*.log,flow/dump_figures.tcl)
	mv $@.new $@

# slew at the SRAM inputs, each corner in its own session, against the limits of the run-time views
SRAM_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SRAM_PINS := $(foreach corner,$(SRAM_CORNERS),$(REPORTS)/sram_pins_$(corner).txt)
SRAM_LIBERTY := $(filter %.lib,$(SRAM_VIEWS))
SRAM_REPORT = $(PYTHON) scripts/sram_report.py

$(REPORTS)/sram_pins_%.txt: $(DUMP_DB) flow/sram_pins.tcl flow/one_corner.tcl $(CONSTRAINTS) $(SRAM_VIEWS) | $(REPORTS)
	$(call LAYOUT_WITH,SRAM_DB=$(DUMP_DB) SRAM_CORNER=$* SRAM_OUT=$@.new,$(REPORTS)/sram_pins_$*.log,flow/sram_pins.tcl)
	mv $@.new $@

# the clock path of every clk_core crossing register, up to its root mux
CROSSING_PATHS := $(REPORTS)/crossing_paths.txt
CROSSING_REPORT = $(PYTHON) scripts/crossing_report.py

$(CROSSING_PATHS): $(DUMP_DB) flow/crossing_paths.tcl flow/clock_procs.tcl flow/one_corner.tcl $(CONSTRAINTS) | $(REPORTS)
	$(call LAYOUT_WITH,CROSSING_DB=$(DUMP_DB) CROSSING_OUT=$@.new,$(REPORTS)/crossing_paths.log,flow/crossing_paths.tcl)
	mv $@.new $@

# arrival and slew of the scan_en network at every scan enable pin, in shift at ss with the case
# on scan_en taken off
SCAN_ENABLE_PATHS := $(REPORTS)/scan_enable_paths.txt
SCAN_ENABLE_REPORT = $(PYTHON) scripts/scan_enable_report.py --sdc constraints/bsync_shift.sdc \
    --sdc constraints/bsync_scan_ports.sdc

$(SCAN_ENABLE_PATHS): $(DUMP_DB) flow/scan_enable_paths.tcl flow/one_corner.tcl $(CONSTRAINTS) | $(REPORTS)
	$(call LAYOUT_WITH,SCAN_ENABLE_DB=$(DUMP_DB) SCAN_ENABLE_OUT=$@.new,$(REPORTS)/scan_enable_paths.log,flow/scan_enable_paths.tcl)
	mv $@.new $@

# every setup path into and out of the SRAMs at ss, with the macros at the late derate of the
# specification's Memory timing, each mode in its own session; the constraints take the period
# from design.json
SRAM_PATHS := $(foreach mode,$(MODES),$(REPORTS)/sram_paths_$(mode).txt)
SRAM_PATH_REPORT = $(PYTHON) scripts/sram_path_report.py

$(REPORTS)/sram_paths_%.txt: $(DUMP_DB) flow/sram_paths.tcl flow/power_procs.tcl flow/one_corner.tcl $(CONSTRAINTS) \
    design.json $(SRAM_VIEWS) | $(REPORTS)
	$(call LAYOUT_WITH,SRAM_PATHS_DB=$(DUMP_DB) SRAM_PATHS_MODE=$* SRAM_PATHS_OUT=$@.new,$(REPORTS)/sram_paths_$*.log,flow/sram_paths.tcl)
	mv $@.new $@

# the loads of every lockup latch, through buffers and hold cells, must be scan data pins, which
# is what lets the func constraints leave the paths into the latches untimed
LOCKUP_LOADS := $(REPORTS)/lockup_loads.txt

$(LOCKUP_LOADS): $(DUMP_DB) flow/lockup_fanout.tcl | $(REPORTS)
	$(call LAYOUT_WITH,LOCKUP_DB=$(DUMP_DB) LOCKUP_OUT=$@,$(REPORTS)/lockup_loads.log,flow/lockup_fanout.tcl)

lockup-proof: $(LOCKUP_LOADS)
	@cat $<

# every report is kept and shown, and the recipe fails after the last if any of them failed
define show_report
$(2) > $(REPORTS)/$(1).txt 2>&1 || status=1; cat $(REPORTS)/$(1).txt;
endef

reports: $(FIGURES) $(SRAM_PINS) $(CROSSING_PATHS) $(SCAN_ENABLE_PATHS) $(REPORT_SCRIPTS) scripts/sram_report.py \
    scripts/crossing_report.py scripts/scan_enable_report.py $(REPORT_NETLIST) $(SRAM_PATHS) scripts/sram_path_report.py \
    $(LOCKUP_LOADS) design.json
	@status=0; \
	$(call show_report,hold_report,$(HOLD_REPORT) $(FIGURES)) \
	$(call show_report,clock_report,$(CLOCK_REPORT) $(FIGURES)) \
	$(call show_report,crossing_report,$(CROSSING_REPORT) $(CROSSING_PATHS)) \
	$(call show_report,gray_report,$(GRAY_REPORT) --netlist $(REPORT_NETLIST) $(FIGURES)) \
	$(call show_report,sram_report,$(SRAM_REPORT) $(foreach lib,$(SRAM_LIBERTY),--liberty $(lib)) $(SRAM_PINS)) \
	$(call show_report,scan_enable_report,$(SCAN_ENABLE_REPORT) --netlist $(REPORT_NETLIST) $(SCAN_ENABLE_PATHS)) \
	$(call show_report,sram_path_report,$(SRAM_PATH_REPORT) $(SRAM_PATHS)) \
	$(call show_report,lockup_report,cat $(LOCKUP_LOADS)) \
	exit $$status

# bad inputs: each check must stop on its own fault with the status and message given, which
# are looked for in the command's output or in the log named last
BAD := $(REPORTS)/bad
FAULTY = $$($(PYTHON) tests/cases/figures_faults.py $(1) $(BAD) $(FIGURES))

define bad_input
	@$(3) > $(BAD)/$(1).txt 2>&1; status=$$?; \
	if test $$status $(2) && grep -qF -- '$(4)' $(or $(5),$(BAD)/$(1).txt); then \
	    echo "$(1): exit $$status, $$(grep -m 1 -F -- '$(4)' $(or $(5),$(BAD)/$(1).txt))"; \
	else echo "$(1): exit $$status, wanted $(2) and '$(4)'"; cat $(or $(5),$(BAD)/$(1).txt); exit 1; fi
endef

reports-bad: $(FIGURES) $(SRAM_PINS) $(REPORT_SCRIPTS) scripts/sram_report.py tests/cases/figures_faults.py \
    flow/power_check.tcl tests/cases/recheck_tight.sdc crossing-bad scan-enable-bad scan-reorder-bad sram-paths-bad \
    lockup-proof-bad | $(REPORTS)
	@mkdir -p $(BAD)
	$(call bad_input,cut_short,-eq 2,$(HOLD_REPORT) tests/cases/figures_cut_short.txt,no end line)
	$(call bad_input,bad_number,-eq 2,$(CLOCK_REPORT) tests/cases/figures_bad_number.txt,not a number)
	$(call bad_input,missing_corner,-eq 2,$(HOLD_REPORT) $(filter-out %_shift_ff_n40C_1v95.txt,$(FIGURES)),no figures for shift at ff)
	$(call bad_input,hold_unclassed,-eq 2,$(HOLD_REPORT) $(call FAULTY,hold_unclassed),cannot class the hold path)
	$(call bad_input,hold_empty_class,-eq 2,$(HOLD_REPORT) $(call FAULTY,hold_empty_class),no hold paths in the class macro pins at ss)
	$(call bad_input,hold_no_list,-eq 2,$(HOLD_REPORT) $(call FAULTY,hold_no_list),no hold-cell list)
	$(call bad_input,hold_negative,-ne 2,$(HOLD_REPORT) $(call FAULTY,hold_negative),misses hold by 0.012 ns at ff)
	$(call bad_input,slew_limit,-eq 2,$(CLOCK_REPORT) --sdc tests/cases/clock_path_slew.sdc $(FIGURES),limit clock-path slew)
	$(call bad_input,crossing_one_way,-eq 2,$(CLOCK_REPORT) $(call FAULTY,crossing_one_way),no register pairs from clk_half to clk_core)
	$(call bad_input,gray_netlist,-eq 2,$(GRAY_REPORT) --netlist tests/cases/gray_netlist_short.v $(FIGURES),missing u_rsp_fifo.write_pointer_gray[2])
	$(call bad_input,gray_missing_bit,-eq 2,$(GRAY_REPORT) $(call FAULTY,gray_missing_bit),missing u_rsp_fifo.read_pointer_gray[1])
	$(call bad_input,gray_no_section,-eq 2,$(GRAY_REPORT) $(call FAULTY,gray_no_section),no Gray pointer section)
	$(call bad_input,gray_out_of_order,-eq 1,$(GRAY_REPORT) $(call FAULTY,gray_out_of_order),FAIL u_cmd_fifo.write_pointer_gray bits land)
	@$(foreach lib,$(SRAM_LIBERTY),sed 's/max_transition : $(SRAM_PIN_SLEW) ;/max_transition : 0.10 ;/' $(lib) > $(BAD)/$(notdir $(lib));)
	$(call bad_input,sram_limit_low,-eq 1,$(SRAM_REPORT) $(foreach lib,$(SRAM_LIBERTY),--liberty $(BAD)/$(notdir $(lib))) $(SRAM_PINS),SRAM pin slews over their limit)
	$(call bad_input,sram_kit_views,-eq 2,$(SRAM_REPORT) $(foreach macro,$(SRAMS),--liberty $(SRAM_KIT)/lib/$(macro)_TT_1p8V_25C.lib) $(SRAM_PINS),no transition limit on)
	$(call bad_input,sram_missing_corner,-eq 2,$(SRAM_REPORT) $(foreach lib,$(SRAM_LIBERTY),--liberty $(lib)) $(filter-out %_ff_n40C_1v95.txt,$(SRAM_PINS)),no SRAM pin figures at ff_n40C_1v95)
	$(call bad_input,sram_not_routed,-ne 0,$(call LAYOUT_WITH,SRAM_DB=$(dir $(DUMP_DB))3_3_place.odb SRAM_CORNER=ss_100C_1v60 \
	    SRAM_OUT=$(BAD)/sram_not_routed.out,$(BAD)/sram_not_routed.log,flow/sram_pins.tcl),is not routed,$(BAD)/sram_not_routed.log)
	$(call bad_input,dump_no_list,-ne 0,$(call LAYOUT_WITH,DUMP_DB=$(DUMP_DB) DUMP_MODE=func DUMP_CORNER=ff_n40C_1v95 \
	    DUMP_OUT=$(BAD)/dump_no_list.out DUMP_HOLD_CELLS=$(BAD)/no_such_list.txt,$(BAD)/dump_no_list.log,flow/dump_figures.tcl),no hold-cell list,$(BAD)/dump_no_list.log)
	$(call bad_input,recheck_negative,-ne 0,$(call LAYOUT_WITH,RECHECK_DB=$(DUMP_DB) RECHECK_MODE=func RECHECK_CORNER=ss_100C_1v60 \
	    RECHECK_SDC=tests/cases/recheck_tight.sdc,$(BAD)/recheck_negative.log,flow/power_check.tcl),negative slack in func,$(BAD)/recheck_negative.log)
	$(call bad_input,recheck_not_routed,-ne 0,$(call LAYOUT_WITH,RECHECK_DB=$(dir $(DUMP_DB))3_3_place.odb RECHECK_MODE=func \
	    RECHECK_CORNER=ss_100C_1v60,$(BAD)/recheck_not_routed.log,flow/power_check.tcl),is not routed,$(BAD)/recheck_not_routed.log)

# the crossing report on a layout with two delay cells in the crossing branch, each of which it
# must name whatever else waits there, and on its own
# file cut short
crossing-bad: $(DUMP_DB) $(CROSSING_PATHS) tests/cases/crossing_delay_cell.tcl flow/crossing_paths.tcl scripts/crossing_report.py | $(REPORTS)
	@mkdir -p $(BAD)
	$(call LAYOUT_WITH,BAD_DB=$(DUMP_DB) BAD_OUT=$(BAD)/crossing_delay.odb,$(BAD)/crossing_delay_cell.log,tests/cases/crossing_delay_cell.tcl)
	$(call LAYOUT_WITH,CROSSING_DB=$(BAD)/crossing_delay.odb CROSSING_OUT=$(BAD)/crossing_delay_paths.txt,$(BAD)/crossing_delay_paths.log,flow/crossing_paths.tcl)
	$(call bad_input,crossing_delay,-eq 1,$(CROSSING_REPORT) $(BAD)/crossing_delay_paths.txt,bad_crossing_cell (clkdlybuf4s25_1))
	$(call bad_input,crossing_delay_named,-eq 1,$(CROSSING_REPORT) $(BAD)/crossing_delay_paths.txt,bad_crossing_delay (clkbuf_1))
	@head -n 3 $(CROSSING_PATHS) > $(BAD)/crossing_paths_cut_short.txt
	$(call bad_input,crossing_cut_short,-eq 2,$(CROSSING_REPORT) $(BAD)/crossing_paths_cut_short.txt,no end line)
	@rm -f $(BAD)/crossing_delay.odb

# the SRAM path report on a func session whose macros take a late derate of 10.0 after the
# specification's, and on its own func file cut short
sram-paths-bad: $(DUMP_DB) $(SRAM_PATHS) tests/cases/sram_paths_slow.sdc flow/sram_paths.tcl scripts/sram_path_report.py | $(REPORTS)
	@mkdir -p $(BAD)
	$(call LAYOUT_WITH,SRAM_PATHS_DB=$(DUMP_DB) SRAM_PATHS_MODE=func SRAM_PATHS_SDC=tests/cases/sram_paths_slow.sdc \
	    SRAM_PATHS_OUT=$(BAD)/sram_paths_slow_func.txt,$(BAD)/sram_paths_slow_func.log,flow/sram_paths.tcl)
	$(call bad_input,sram_paths_slow,-eq 1,$(SRAM_PATH_REPORT) $(BAD)/sram_paths_slow_func.txt $(REPORTS)/sram_paths_shift.txt,SRAM paths under zero slack)
	@head -n 20 $(REPORTS)/sram_paths_func.txt > $(BAD)/sram_paths_func_cut_short.txt
	$(call bad_input,sram_paths_cut_short,-eq 2,$(SRAM_PATH_REPORT) $(BAD)/sram_paths_func_cut_short.txt $(REPORTS)/sram_paths_shift.txt,no end line)

# the lockup proof on a layout in which the first latch also drives the D input of the flop
# that it feeds by SCD
lockup-proof-bad: $(DUMP_DB) tests/cases/lockup_functional.tcl flow/lockup_fanout.tcl | $(REPORTS)
	@mkdir -p $(BAD)
	$(call LAYOUT_WITH,BAD_DB=$(DUMP_DB) BAD_OUT=$(BAD)/lockup_functional.odb,$(BAD)/lockup_functional.log,tests/cases/lockup_functional.tcl)
	$(call bad_input,lockup_functional,-ne 0,$(call LAYOUT_WITH,LOCKUP_DB=$(BAD)/lockup_functional.odb \
	    LOCKUP_OUT=$(BAD)/lockup_functional_loads.txt,$(BAD)/lockup_proof.log,flow/lockup_fanout.tcl),scan_lockup_0_0 reaches pin,$(BAD)/lockup_proof.log)
	@test ! -e $(BAD)/lockup_functional_loads.txt
	@rm -f $(BAD)/lockup_functional.odb

# the scan reorder of the ECO's shift round on the database that the round starts from: on a
# stitched copy in which a synchronizer's first stage ends its run ahead of a lockup latch, links
# and chain list alike, where it must move a flop in behind the first stage, and on a chain list
# that puts a first stage ahead of a latch where the links do not, where it must stop. The second
# list is made from the chains as the first case traced them on the layout, so that the swap is
# its only difference from the links.
scan-reorder-bad: $(dir $(DUMP_DB))5_2_eco.odb tests/cases/scan_reorder_move.tcl tests/cases/scan_reorder_bad.tcl \
    tests/cases/scan_chain_swap.py flow/scan_reorder.tcl flow/clock_procs.tcl | $(REPORTS)
	@rm -rf $(BAD)/scan_reorder_move && mkdir -p $(BAD)/scan_reorder_move/$(BUILD)
	$(call bad_input,scan_reorder_move,-eq 0,$(call LAYOUT_WITH,BAD_DB=$(dir $(DUMP_DB))5_2_eco.odb BAD_DIR=$(BAD)/scan_reorder_move,\
	    $(BAD)/scan_reorder_move.log,tests/cases/scan_reorder_move.tcl),no longer ends its run,$(BAD)/scan_reorder_move.log)
	@rm -rf $(BAD)/scan_reorder && mkdir -p $(BAD)/scan_reorder/$(BUILD)
	$(PYTHON) tests/cases/scan_chain_swap.py $(BAD)/scan_reorder_move/stitched_chains.txt $(BAD)/scan_reorder/$(BUILD)/scan_chains.txt
	$(call bad_input,scan_reorder_swap,-ne 0,$(call LAYOUT_WITH,BAD_DB=$(dir $(DUMP_DB))5_2_eco.odb BAD_DIR=$(BAD)/scan_reorder,\
	    $(BAD)/scan_reorder.log,tests/cases/scan_reorder_bad.tcl),scan reorder: the link from,$(BAD)/scan_reorder.log)
	@test ! -e $(BAD)/scan_reorder/$(BUILD)/5_3_eco.scan_chains.txt

# the scan_en report on a layout with a scan flop's enable tied low, on a session whose data cells
# take an eightfold late derate, on its own file cut short and on a netlist with one scan flop
# renamed, and its session on a layout that is not routed
scan-enable-bad: $(DUMP_DB) $(SCAN_ENABLE_PATHS) $(REPORT_NETLIST) tests/cases/scan_enable_slow.sdc \
    tests/cases/scan_enable_cut.tcl flow/scan_enable_paths.tcl scripts/scan_enable_report.py | $(REPORTS)
	@mkdir -p $(BAD)
	$(call LAYOUT_WITH,BAD_DB=$(DUMP_DB) BAD_OUT=$(BAD)/scan_enable_cut.odb,$(BAD)/scan_enable_cut.log,tests/cases/scan_enable_cut.tcl)
	$(call LAYOUT_WITH,SCAN_ENABLE_DB=$(BAD)/scan_enable_cut.odb SCAN_ENABLE_OUT=$(BAD)/scan_enable_cut_paths.txt,$(BAD)/scan_enable_cut_paths.log,flow/scan_enable_paths.tcl)
	@rm -f $(BAD)/scan_enable_cut.odb
	$(call bad_input,scan_enable_cut,-eq 1,$(SCAN_ENABLE_REPORT) $(BAD)/scan_enable_cut_paths.txt,is not on the scan_en network)
	$(call LAYOUT_WITH,SCAN_ENABLE_DB=$(DUMP_DB) SCAN_ENABLE_SDC=tests/cases/scan_enable_slow.sdc \
	    SCAN_ENABLE_OUT=$(BAD)/scan_enable_slow_paths.txt,$(BAD)/scan_enable_slow_paths.log,flow/scan_enable_paths.tcl)
	$(call bad_input,scan_enable_slow,-eq 1,$(SCAN_ENABLE_REPORT) $(BAD)/scan_enable_slow_paths.txt,scan enable pins arrive after 40.000 ns)
	@head -n 100 $(SCAN_ENABLE_PATHS) > $(BAD)/scan_enable_paths_cut_short.txt
	$(call bad_input,scan_enable_cut_short,-eq 2,$(SCAN_ENABLE_REPORT) $(BAD)/scan_enable_paths_cut_short.txt,no end line)
	@sed '0,/^\( *sky130_fd_sc_hd__sdfxtp_[0-9]* \\\)u_/s//\1renamed_u_/' $(REPORT_NETLIST) > $(BAD)/scan_enable_netlist.v
	$(call bad_input,scan_enable_netlist,-eq 2,$(SCAN_ENABLE_REPORT) --netlist $(BAD)/scan_enable_netlist.v $(SCAN_ENABLE_PATHS),differ from the file: 1 missing)
	$(call bad_input,scan_enable_not_routed,-ne 0,$(call LAYOUT_WITH,SCAN_ENABLE_DB=$(dir $(DUMP_DB))3_3_place.odb \
	    SCAN_ENABLE_OUT=$(BAD)/scan_enable_not_routed.out,$(BAD)/scan_enable_not_routed.log,flow/scan_enable_paths.tcl),is not routed,$(BAD)/scan_enable_not_routed.log)

# worst paths of the known risks (doc/closure.rst), each mode and corner in its own session
RISK_PATHS := $(foreach mode,$(MODES),$(foreach corner,$(REPORT_CORNERS),$(REPORTS)/paths_$(mode)_$(corner).txt))

$(REPORTS)/paths_%.txt: $(DUMP_DB) flow/closure_paths.tcl flow/one_corner.tcl $(CONSTRAINTS) | $(REPORTS)
	$(call LAYOUT_WITH,PATHS_DB=$(DUMP_DB) PATHS_MODE=$(word 1,$(subst _, ,$*)) \
	    PATHS_CORNER=$(subst $(word 1,$(subst _, ,$*))_,,$*) PATHS_OUT=$@.new,$(REPORTS)/paths_$*.log,flow/closure_paths.tcl)
	grep -qx end $@.new
	mv $@.new $@

risk-paths: $(RISK_PATHS)
	cat $(RISK_PATHS)

# clock figures of the layout for each mode at the three corners: the 20 latest sinks of each tree,
# the latest path hop by hop, skews and the crossing, each in a session of its own
CLOCK_FIGURES := $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(REPORTS)/clock_figures_$(mode)_$(corner).txt))

$(REPORTS)/clock_figures_%.txt: $(DUMP_DB) flow/clock_judge.tcl flow/clock_figures.tcl flow/clock_procs.tcl flow/one_corner.tcl $(CONSTRAINTS) | $(REPORTS)
	$(call LAYOUT_WITH,JUDGE_DB=$(DUMP_DB) JUDGE_MODE=$(word 1,$(subst _, ,$*)) \
	    JUDGE_CORNER=$(subst $(word 1,$(subst _, ,$*))_,,$*) JUDGE_OUT=$@.new,$(REPORTS)/clock_figures_$*.log,flow/clock_judge.tcl)
	mv $@.new $@

clock-figures: $(CLOCK_FIGURES)
	@grep -h -e '^clock figures' -e '^[a-z_]*: [0-9]* sinks' -e '^crossing' $(CLOCK_FIGURES)

# figures of a trial run of the clock trees on the final layout, extracted at each corner, as the
# clock stage and the route stage write them of their own databases
.PHONY: run-figures run-figures-bad clock-picture
RUN_FIGURES := $(REPORTS)/6_final.run_figures.txt
RUN_SCRIPTS := flow/run_judge.tcl flow/run_figures.tcl flow/clock_figures.tcl flow/clock_procs.tcl flow/setup.tcl

$(RUN_FIGURES): $(DUMP_DB) $(HOLD_CELLS) $(ACTIVITY) $(RUN_SCRIPTS) $(CONSTRAINTS) | $(REPORTS)
	$(call LAYOUT_WITH,RUN_DB=$(DUMP_DB) RUN_PREFIX=$(REPORTS)/6_final RUN_HOLD_CELLS=$(HOLD_CELLS) \
	    RUN_ACTIVITY=$(ACTIVITY),$(REPORTS)/6_final.run_figures.log,flow/run_judge.tcl)

run-figures: $(RUN_FIGURES)
	@sed -n '/^insertion/,/^crossing clk_half/p;/^power:/p;/^clock cells:/p;/^standard-cell/p;/^hold cells/p;/^setup/p;/^hold ff/p' $<

# the figures stop on a missing activity file, and do not read it as no power
run-figures-bad: $(DUMP_DB) $(HOLD_CELLS) $(RUN_SCRIPTS) | $(REPORTS)
	@mkdir -p $(BAD)
	$(call bad_input,run_no_activity,-ne 0,$(call LAYOUT_WITH,RUN_DB=$(DUMP_DB) RUN_PREFIX=$(BAD)/run_no_activity \
	    RUN_HOLD_CELLS=$(HOLD_CELLS) RUN_ACTIVITY=$(BAD)/no_such_activity.saif,$(BAD)/run_no_activity.log,flow/run_judge.tcl),no workload activity,$(BAD)/run_no_activity.log)
	@test ! -e $(BAD)/run_no_activity.run_figures.txt

# the SRAMs' clock power over the workload window, from the macros' energy per edge and the cycles
# in which each is selected, before and after the gating of release 1.4 (doc/spec.rst, Power)
.PHONY: sram-clock-power
SRAM_CLOCK_POWER := $(REPORTS)/sram_clock_power.txt

$(SRAM_CLOCK_POWER): $(ACTIVITY) scripts/sram_clock_power.py $(SRAM_LIBERTY) design.json | $(REPORTS)
	$(PYTHON) scripts/sram_clock_power.py $(ACTIVITY) $(addprefix --lib ,$(SRAM_LIBERTY)) > $@.new
	mv $@.new $@

sram-clock-power: $(SRAM_CLOCK_POWER)
	@cat $<

# the clock nets alone of a stage's DEF, each as lines from its driver to its loads, so that a
# placed stage shows its trees too: make clock-picture PICTURE_STAGE=4_1_cts
PICTURE_STAGE ?= 6_final
PICTURE_DIR := $(BUILD)/pictures

clock-picture: $(BUILD)/$(PICTURE_STAGE).def scripts/clock_picture.py $(filter %.lef,$(SRAM_VIEWS))
	mkdir -p $(PICTURE_DIR)
	$(DRAW) scripts/clock_picture.py -rd def=$< -rd png=$(PICTURE_DIR)/$(PICTURE_STAGE)-clock-nets.png

# standard cells coloured by unit, the macros, and the pins coloured by interface on their edges,
# with a legend, from any placed DEF: make placement-picture PICTURE_DEF=build/bsync/3_3_place.def
.PHONY: placement-picture
PICTURE_DEF ?= $(FINAL)/bsync.def
PICTURE_LEFS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(filter %.lef,$(SRAM_VIEWS))

placement-picture: $(PICTURE_DEF) scripts/placement_picture.py scripts/unit_spans.py $(PICTURE_LEFS)
	mkdir -p $(PICTURE_DIR)
	$(PYTHON) scripts/placement_picture.py $< $(PICTURE_DIR)/$(notdir $(basename $<))-placement.png $(addprefix --lef ,$(PICTURE_LEFS))

# span of each unit in the placed DEF, with the area traced to it, and the script on a DEF cut short
# inside its components
.PHONY: unit-spans unit-spans-bad
UNIT_SPANS = $(PYTHON) scripts/unit_spans.py --lef $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef

unit-spans: $(BUILD)/3_3_place.odb scripts/unit_spans.py
	$(UNIT_SPANS) $(BUILD)/3_3_place.def > $(BUILD)/3_3_place.unit_spans.txt
	@cat $(BUILD)/3_3_place.unit_spans.txt

unit-spans-bad: $(BUILD)/3_3_place.odb scripts/unit_spans.py
	@mkdir -p $(BAD)
	@sed '/^END COMPONENTS/,$$d' $(BUILD)/3_3_place.def > $(BAD)/unit_spans_cut_short.def
	$(call bad_input,unit_spans_cut_short,-eq 2,$(UNIT_SPANS) $(BAD)/unit_spans_cut_short.def,no complete COMPONENTS section)

# setup at ss by path class and pipeline stage, for the speed grade's RTL: the placement ahead of
# its setup repair, and the clock stage
.PHONY: setup-classes
SETUP_CLASSES := $(REPORTS)/setup_classes_placed.txt $(REPORTS)/setup_classes_cts.txt

$(REPORTS)/setup_classes_placed.ends: $(BUILD)/3_2_scan_stitch.odb
$(REPORTS)/setup_classes_cts.ends: $(BUILD)/4_1_cts.odb

$(REPORTS)/setup_classes_%.ends: flow/setup_classes.tcl flow/one_corner.tcl $(CONSTRAINTS) | $(REPORTS)
	$(call LAYOUT_WITH,CLASSES_POINT=$* CLASSES_DB=$(filter %.odb,$^) CLASSES_OUT=$@.new,$(REPORTS)/setup_classes_$*.log,flow/setup_classes.tcl)
	mv $@.new $@

$(REPORTS)/setup_classes_%.txt: $(REPORTS)/setup_classes_%.ends scripts/setup_classes.py
	$(PYTHON) scripts/setup_classes.py $< > $@

setup-classes: $(SETUP_CLASSES)
	cat $(SETUP_CLASSES)

# worst read path out of the macros (falling edge of clk0 to a rising edge of clk_core), worst
# path between rising edges and any from a rising to a falling edge, at ss, each with its setup
# uncertainty held to the figures that the constraints state; once with the constraints and once,
# in a session of its own, with the hand-off SDC read back
.PHONY: duty-paths duty-paths-bad
DUTY_PATHS := $(REPORTS)/duty_paths.txt $(REPORTS)/duty_paths_handoff.txt
DUTY_REPORT = $(PYTHON) scripts/duty_report.py

$(REPORTS)/duty_paths.txt: $(DUMP_DB) flow/duty_paths.tcl flow/one_corner.tcl $(CONSTRAINTS) | $(REPORTS)
	$(call LAYOUT_WITH,DUTY_DB=$(DUMP_DB) DUTY_OUT=$@.new,$(REPORTS)/duty_paths.log,flow/duty_paths.tcl)
	mv $@.new $@

$(REPORTS)/duty_paths_handoff.txt: $(DUMP_DB) $(HANDOFF_SDC) flow/duty_paths.tcl flow/one_corner.tcl | $(REPORTS)
	$(call LAYOUT_WITH,DUTY_DB=$(DUMP_DB) DUTY_SDC=$(HANDOFF_SDC) DUTY_OUT=$@.new,$(REPORTS)/duty_paths_handoff.log,flow/duty_paths.tcl)
	mv $@.new $@

duty-paths: $(DUTY_PATHS) scripts/duty_report.py
	$(DUTY_REPORT) $(DUTY_PATHS) > $(REPORTS)/duty_report.txt 2>&1; status=$$?; cat $(REPORTS)/duty_report.txt; exit $$status

# the check on constraints without the duty-cycle loss between opposite edges, on a hand-off SDC
# without its edge pairs, and on a listing cut short
duty-paths-bad: $(DUMP_DB) $(DUTY_PATHS) $(HANDOFF_SDC) tests/cases/duty_no_loss.sdc flow/duty_paths.tcl scripts/duty_report.py | $(REPORTS)
	@mkdir -p $(BAD)
	$(call LAYOUT_WITH,DUTY_DB=$(DUMP_DB) DUTY_SDC=tests/cases/duty_no_loss.sdc DUTY_OUT=$(BAD)/duty_no_loss_paths.txt,$(BAD)/duty_no_loss.log,flow/duty_paths.tcl)
	$(call bad_input,duty_no_loss,-eq 1,$(DUTY_REPORT) $(BAD)/duty_no_loss_paths.txt,fall to rise setup uncertainty 0.360 ns against 0.560 ns)
	@grep -v -e '-fall_from.*clk_core.*-rise_to.*clk_core' -e '-rise_from.*clk_core.*-fall_to.*clk_core' $(HANDOFF_SDC) > $(BAD)/duty_handoff_no_loss.sdc
	$(call LAYOUT_WITH,DUTY_DB=$(DUMP_DB) DUTY_SDC=$(BAD)/duty_handoff_no_loss.sdc DUTY_OUT=$(BAD)/duty_handoff_no_loss_paths.txt,$(BAD)/duty_handoff_no_loss.log,flow/duty_paths.tcl)
	$(call bad_input,duty_handoff_no_loss,-eq 1,$(DUTY_REPORT) $(REPORTS)/duty_paths.txt $(BAD)/duty_handoff_no_loss_paths.txt,duty_handoff_no_loss.sdc: fall to rise setup uncertainty 0.360 ns)
	@head -n 40 $(REPORTS)/duty_paths.txt > $(BAD)/duty_paths_cut_short.txt
	$(call bad_input,duty_cut_short,-eq 2,$(DUTY_REPORT) $(BAD)/duty_paths_cut_short.txt,no end line)

# static IR drop estimate of each rail, on the placed layout unless IR_STAGE names another, and on
# a copy without the met5 straps of vssd1, where it must stop
IR_STAGE ?= 3_3_place
.PHONY: ir-estimate ir-estimate-bad
ir-estimate: $(BUILD)/$(IR_STAGE).odb flow/ir_estimate.tcl flow/run_figures.tcl $(ACTIVITY) | $(REPORTS)
	$(call LAYOUT_WITH,IR_DB=$< IR_OUT=$(REPORTS)/ir_$(IR_STAGE).txt,$(REPORTS)/ir_$(IR_STAGE).log,flow/ir_estimate.tcl)
	@cat $(REPORTS)/ir_$(IR_STAGE).txt

ir-estimate-bad: $(BUILD)/3_3_place.odb flow/ir_estimate.tcl tests/cases/ir_strapless.tcl $(ACTIVITY) | $(REPORTS)
	@mkdir -p $(BAD)
	$(call LAYOUT_WITH,BAD_DB=$< BAD_OUT=$(BAD)/ir_strapless.odb,$(BAD)/ir_strapless_make.log,tests/cases/ir_strapless.tcl)
	$(call bad_input,ir_strapless,-ne 0,$(call LAYOUT_WITH,IR_DB=$(BAD)/ir_strapless.odb IR_OUT=$(BAD)/ir_strapless.txt,\
	    $(BAD)/ir_strapless.log,flow/ir_estimate.tcl),no met5 strap on vssd1,$(BAD)/ir_strapless.log)
	@rm -f $(BAD)/ir_strapless.odb

# trial route of the turned memories' pins alone, on the database the route stage starts from, and
# the same check on that database unrouted, where every pin must be found without wire
.PHONY: turned-pins-route turned-pins-route-bad
turned-pins-route: $(BUILD)/4_2_shift_hold.odb flow/turned_pins_route.tcl | $(REPORTS)
	$(call LAYOUT_WITH,TRIAL_DB=$< TRIAL_OUT=$(REPORTS)/turned_pins.txt,$(REPORTS)/turned_pins.log,flow/turned_pins_route.tcl)

turned-pins-route-bad: $(BUILD)/4_2_shift_hold.odb flow/turned_pins_route.tcl | $(REPORTS)
	@mkdir -p $(BAD)
	$(call bad_input,turned_pins_unrouted,-ne 0,$(call LAYOUT_WITH,TRIAL_DB=$< TRIAL_OUT=$(BAD)/turned_pins_unrouted.txt TRIAL_NO_ROUTE=1,\
	    $(BAD)/turned_pins_unrouted.log,flow/turned_pins_route.tcl),pins without wire,$(BAD)/turned_pins_unrouted.log)

