# release 1.3 change: the patches in eco/ applied to a copy of the sources in the build folder,
# and the synthesis of the patched RTL
ECO_SOURCE := build/eco
ECO_DESIGN := $(ECO_SOURCE)/design.json
ECO_BUILD := build/bsync_eco
ECO_NETLIST := $(ECO_BUILD)/synth/bsync.v

# patches in the order they apply, the missing ones skipped
ECO_PATCH_ORDER := rtl model cases tb design
ECO_PATCHES := $(wildcard $(foreach name,$(ECO_PATCH_ORDER),eco/$(name).patch))
ECO_INPUTS := design.json $(sort $(shell find rtl tb model tests/cases -type f ! -name '*.pyc' ! -path '*/__pycache__/*'))

.PHONY: eco-source eco-synth

$(ECO_BUILD):
	mkdir -p $@

$(ECO_BUILD)/source.sum: $(ECO_INPUTS) $(ECO_PATCHES) eco/eco.mk eco/design_paths.py FORCE | $(ECO_BUILD)
	@{ sha256sum $(ECO_INPUTS) $(ECO_PATCHES) eco/eco.mk eco/design_paths.py; echo '$(ECO_PATCHES)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# copy, patch and relocate in a folder of its own, so that a failed patch leaves no half-patched
# copy behind; --fuzz=0 turns a hunk that only fits with fuzz into a reject
$(ECO_DESIGN): $(ECO_BUILD)/source.sum
	rm -rf $(ECO_SOURCE).new && mkdir -p $(ECO_SOURCE).new/tests
	cp -r rtl tb model design.json $(ECO_SOURCE).new/
	cp -r tests/cases $(ECO_SOURCE).new/tests/cases
	find $(ECO_SOURCE).new -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE).new < $$patch || exit 1; \
	done
	$(PYTHON) eco/design_paths.py $(ECO_SOURCE).new/design.json $(ECO_SOURCE)
	rm -rf $(ECO_SOURCE) && mv $(ECO_SOURCE).new $(ECO_SOURCE)

eco-source: $(ECO_DESIGN)

# synthesis of the patched RTL, with the base's script, constraints and parameters; the file list
# is read from the patched design file when the stamp is made
ECO_FILES = $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

$(ECO_BUILD)/synth.sum: $(ECO_DESIGN) tools/synth.tcl $(CONSTRAINTS) $(SRAM_VIEWS) FORCE | $(ECO_BUILD)
	@{ sha256sum $(ECO_DESIGN) $(ECO_FILES) tools/synth.tcl $(CONSTRAINTS) $(SRAM_VIEWS); echo '$(PARAMETERS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_NETLIST): $(ECO_BUILD)/synth.sum
	rm -rf $(ECO_BUILD)/synth && mkdir -p $(ECO_BUILD)/synth
	$(SYNTHESIZE) $@ $(ECO_BUILD)/synth/stages constraints/bsync_flow.sdc $(or $(PARAMETERS),-) $(ECO_FILES) \
	    > $(ECO_BUILD)/synth/synth.log 2>&1

eco-synth: $(ECO_NETLIST)
