include tools/backend.mk

HANDOFF := $(BUILD)/handoff
REPORTS := $(BUILD)/reports
FINAL := $(BUILD)/final
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(foreach macro,$(SRAMS),$(SRAM_KIT)/gds/$(macro).gds)
GDS_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
GDS_LEFS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(filter %.lef,$(SRAM_VIEWS))
VIEW_CORNERS := ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80
REPORT_CORNERS := ss_100C_1v60 ff_n40C_1v95
MODES := func shift

.PHONY: cts route eco power final

# clock trees, then setup and hold repair against them
$(eval $(call stamp,4_1_cts,$(BUILD)/3_4_spares.odb flow/cts.tcl flow/clock_procs.tcl flow/clock_tree.tcl flow/clock_figures.tcl flow/run_figures.tcl $(ACTIVITY) flow/report_timing.tcl $(FLOW_COMMON)))
$(BUILD)/4_1_cts.odb: $(BUILD)/4_1_cts.sum
	$(LAYOUT) $(BUILD)/4_1_cts.log flow/cts.tcl > /dev/null

# hold of the scan inputs in shift, against scan_clk
$(eval $(call stage,4_2_shift_hold,flow/shift_hold.tcl,$(BUILD)/4_1_cts.odb))

cts: $(BUILD)/4_2_shift_hold.odb

# global route with repair on its wires, antennas, detailed route
$(eval $(call stamp,5_1_route,$(BUILD)/4_2_shift_hold.odb flow/route.tcl flow/report_timing.tcl flow/clock_procs.tcl flow/clock_figures.tcl flow/run_figures.tcl $(ACTIVITY) $(FLOW_COMMON)))
$(BUILD)/5_1_route.odb: $(BUILD)/5_1_route.sum
	$(LAYOUT) $(BUILD)/5_1_route.log flow/route.tcl > /dev/null

route: $(BUILD)/5_1_route.odb

# repair on extracted wires, in func and then in shift
$(eval $(call stamp,5_2_eco,$(BUILD)/5_1_route.odb flow/eco.tcl flow/clock_procs.tcl flow/clock_tree.tcl $(FLOW_COMMON),func))
$(BUILD)/5_2_eco.odb: $(BUILD)/5_2_eco.sum
	$(call LAYOUT_WITH,ECO_MODE=func,$(BUILD)/5_2_eco.log,flow/eco.tcl)

$(eval $(call stamp,5_3_eco,$(BUILD)/5_2_eco.odb flow/eco.tcl flow/scan_reorder.tcl flow/clock_procs.tcl flow/clock_tree.tcl $(FLOW_COMMON),shift))
$(BUILD)/5_3_eco.odb: $(BUILD)/5_3_eco.sum
	$(call LAYOUT_WITH,ECO_MODE=shift,$(BUILD)/5_3_eco.log,flow/eco.tcl)

eco: $(BUILD)/5_3_eco.odb

# power recovery on the closed layout: a survey of func hold, a shift round, a func round, and
# the slew, load and shift hold that the func round took past a limit mended, then setup and hold
# in each mode at ss, tt and ff, each in a session of its own on its own extraction; a slack under
# the recheck's margins fails the stage and removes its database
RECHECK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
RECOVERY ?= on
$(eval $(call stamp,5_4_power,$(BUILD)/5_3_eco.odb flow/power.tcl flow/power_procs.tcl flow/power_survey.tcl flow/power_mend.tcl flow/power_check.tcl flow/clock_procs.tcl flow/one_corner.tcl $(FLOW_COMMON),$(RECOVERY_OPTIONS) $(RECOVERY)))
$(BUILD)/5_4_power.odb: $(BUILD)/5_4_power.sum
	$(LAYOUT) $(BUILD)/5_4_power.survey.log flow/power_survey.tcl > /dev/null
	$(call LAYOUT_WITH,POWER_MODE=shift RECOVERY=$(RECOVERY) RECOVERY_OPTIONS="$(RECOVERY_OPTIONS)",$(BUILD)/5_4_power.shift_round.log,flow/power.tcl)
	$(call LAYOUT_WITH,POWER_MODE=func RECOVERY=$(RECOVERY) RECOVERY_OPTIONS="$(RECOVERY_OPTIONS)",$(BUILD)/5_4_power.log,flow/power.tcl)
	$(LAYOUT) $(BUILD)/5_4_power.mend.log flow/power_mend.tcl > /dev/null
	@status=0; for mode in $(MODES); do for corner in $(RECHECK_CORNERS); do \
	    $(call LAYOUT_WITH,RECHECK_DB=$@ RECHECK_MODE=$$mode RECHECK_CORNER=$$corner,$(BUILD)/5_4_power.$$mode.$$corner.log,flow/power_check.tcl) \
	        || status=1; grep -h '^recheck' $(BUILD)/5_4_power.$$mode.$$corner.log; \
	done; done; exit $$status

power: $(BUILD)/5_4_power.odb

# compact outline: the clk_core trunks beside the root mux, where the channel between the south
# SRAMs spreads them, and the changes routed; the rechecks of the power stage judge the result
ifeq ($(OUTLINE),compact)
FINISH_FROM := 5_5_root
$(eval $(call stamp,5_5_root,$(BUILD)/5_4_power.odb flow/root_trunks.tcl flow/power_procs.tcl flow/power_check.tcl flow/clock_procs.tcl flow/one_corner.tcl $(FLOW_COMMON)))
$(BUILD)/5_5_root.odb: $(BUILD)/5_5_root.sum
	$(LAYOUT) $(BUILD)/5_5_root.log flow/root_trunks.tcl > /dev/null
	@status=0; for mode in $(MODES); do for corner in $(RECHECK_CORNERS); do \
	    $(call LAYOUT_WITH,RECHECK_DB=$@ RECHECK_MODE=$$mode RECHECK_CORNER=$$corner,$(BUILD)/5_5_root.$$mode.$$corner.log,flow/power_check.tcl) \
	        || status=1; grep -h '^recheck' $(BUILD)/5_5_root.$$mode.$$corner.log; \
	done; done; exit $$status
else
FINISH_FROM := 5_4_power
endif

# fill, final database, DEF and netlists
$(eval $(call stamp,6_final,$(BUILD)/$(FINISH_FROM).odb flow/finish.tcl $(FLOW_COMMON),$(FINISH_FROM)))
$(BUILD)/6_final.odb: $(BUILD)/6_final.sum
	$(call LAYOUT_WITH,FINISH_FROM=$(FINISH_FROM),$(BUILD)/6_final.log,flow/finish.tcl)

$(FINAL)/bsync.def $(FINAL)/bsync.v: $(BUILD)/6_final.odb

# the database is named beside the DEF, since make does not look at the date of a file that a
# rule without a recipe leaves, and would keep an older GDS
$(FINAL)/bsync.gds: $(FINAL)/bsync.def $(BUILD)/6_final.odb flow/stream_gds.py $(CELL_GDS) $(SRAM_GDS)
	$(STREAM) flow/stream_gds.py -rd def=$(FINAL)/bsync.def -rd gds=$@ -rd lyt=$(GDS_TECH) \
	    -rd lefs="$(abspath $(GDS_LEFS))" -rd layouts="$(CELL_GDS) $(SRAM_GDS)" > $(FINAL)/stream_gds.log 2>&1

# hand-off views, each corner in a session of its own
$(HANDOFF)/bsync_%.lib: $(BUILD)/6_final.odb flow/views.tcl flow/one_corner.tcl $(CONSTRAINTS) | $(HANDOFF)
	$(call LAYOUT_WITH,VIEW_CORNER=$* VIEW_MODE=func SDF_OPTIONS="$(SDF_OPTIONS)",$(HANDOFF)/views_$*.log,flow/views.tcl)

$(HANDOFF)/bsync_shift.sdc: $(BUILD)/6_final.odb flow/views.tcl flow/one_corner.tcl $(CONSTRAINTS) | $(HANDOFF)
	$(call LAYOUT_WITH,VIEW_CORNER=tt_025C_1v80 VIEW_MODE=shift SDF_OPTIONS="$(SDF_OPTIONS)",$(HANDOFF)/views_shift.log,flow/views.tcl)

$(HANDOFF)/bsync.lef $(HANDOFF)/bsync_func.sdc: $(HANDOFF)/bsync_tt_025C_1v80.lib

$(HANDOFF)/bsync.gds: $(FINAL)/bsync.gds | $(HANDOFF)
	cp $< $@

$(HANDOFF)/bsync.v: $(FINAL)/bsync.v $(BUILD)/6_final.odb | $(HANDOFF)
	cp $< $@

$(HANDOFF) $(REPORTS):
	mkdir -p $@

final: $(FINAL)/bsync.gds $(HANDOFF)/bsync.gds $(HANDOFF)/bsync.v $(HANDOFF)/bsync.lef \
    $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/bsync_$(corner).lib) $(HANDOFF)/bsync_func.sdc $(HANDOFF)/bsync_shift.sdc

include flow/reports.mk
include flow/handoff.mk
