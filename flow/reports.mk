.PHONY: reports

# clock and hold reports from the final layout, each mode and corner in its own session
FIGURES := $(foreach mode,$(MODES),$(foreach corner,$(REPORT_CORNERS),$(REPORTS)/figures_$(mode)_$(corner).txt))

$(REPORTS)/figures_%.txt: $(BUILD)/6_final.odb flow/dump_figures.tcl flow/one_corner.tcl $(CONSTRAINTS) | $(REPORTS)
	$(call LAYOUT_WITH,DUMP_DB=$(BUILD)/6_final.odb DUMP_MODE=$(word 1,$(subst _, ,$*)) \
	    DUMP_CORNER=$(subst $(word 1,$(subst _, ,$*))_,,$*) DUMP_OUT=$@.new \
	    DUMP_HOLD_CELLS=$(BUILD)/5_3_eco.hold_cells.txt,$(REPORTS)/figures_$*.log,flow/dump_figures.tcl)
	mv $@.new $@

# each report is kept and shown, and its script's status ends the recipe
reports: $(FIGURES)
	$(PYTHON) scripts/hold_report.py $(FIGURES) > $(REPORTS)/hold_report.txt; status=$$?; \
	    cat $(REPORTS)/hold_report.txt; exit $$status
	$(PYTHON) scripts/clock_report.py $(foreach sdc,$(CONSTRAINTS),--sdc $(sdc)) $(FIGURES) > $(REPORTS)/clock_report.txt; \
	    status=$$?; cat $(REPORTS)/clock_report.txt; exit $$status
