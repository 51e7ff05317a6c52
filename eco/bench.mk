# release 1.3 bench side: the vectors of the patched model, the patched bench on the 1.2 RTL,
# and the change's function checks in CI
ECO_CASES := build/eco_cases
ECO_OLD_RTL := build/eco_old_rtl

.PHONY: eco-cases eco-cases-check eco-model eco-bench-old ci-eco

# The vectors of the patched model, as a patch of tests/cases. Both trees get model.patch, so that
# the difference is exactly what the generator writes.
define eco_cases
rm -rf $(ECO_CASES) && mkdir -p $(ECO_CASES)/a/tests
cp -r model $(ECO_CASES)/a/
cp -r tests/cases $(ECO_CASES)/a/tests/cases
find $(ECO_CASES)/a -name __pycache__ -prune -exec rm -rf {} +
patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet -d $(ECO_CASES)/a < eco/model.patch
cp -r $(ECO_CASES)/a $(ECO_CASES)/b
$(PYTHON) $(ECO_CASES)/b/model/gen_cases.py > $(ECO_CASES)/gen_cases.log
{ echo 'Vectors written by model/gen_cases.py with eco/model.patch applied (make eco-cases). Do not edit.'; \
  cd $(ECO_CASES) && git diff --no-index --no-prefix --no-color -- a/tests/cases b/tests/cases; \
  test $$? -eq 1; } > $(1)
endef

eco-cases:
	$(call eco_cases,$(ECO_CASES)/cases.patch)
	cp $(ECO_CASES)/cases.patch eco/cases.patch

eco-cases-check:
	$(call eco_cases,$(ECO_CASES)/cases.patch)
	cmp $(ECO_CASES)/cases.patch eco/cases.patch

# the patched model's own tests, mutants included, in the patched copy; they also compare the
# copy's vectors with what the generator writes
eco-model: $(ECO_DESIGN)
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO_SOURCE)/model/test_model.py

# the bad input: the patched bench on the 1.2 RTL, whose counters keep counting across a restart;
# the restart runs must fail on the counters that the model reads after a restart, and on nothing else
ECO_BENCH_FILES = $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["bench"]["files"]))')

$(ECO_OLD_RTL)/V$(BENCH_TOP): $(ECO_DESIGN) $(DESIGN_FILES)
	rm -rf $(ECO_OLD_RTL) && mkdir -p $(ECO_OLD_RTL)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) -Mdir $(ECO_OLD_RTL) \
	    $(KIT_MODELS) $(DESIGN_FILES) $(ECO_BENCH_FILES) > $(ECO_OLD_RTL)/build.log 2>&1

eco-bench-old: $(ECO_OLD_RTL)/V$(BENCH_TOP)
	$(ECO_OLD_RTL)/V$(BENCH_TOP) +test=restart +seed=11 +period_ns=12 > $(ECO_OLD_RTL)/restart.log 2>&1; true
	grep -E '^TB ERROR' $(ECO_OLD_RTL)/restart.log | head -5
	grep -qE 'restart stream: read 0010 at edge [0-9]+ returned 0*[1-9a-f][0-9a-f]*, the model says 00000000$$' $(ECO_OLD_RTL)/restart.log
	grep -qE 'restart stream: read 0014 at edge [0-9]+ returned 0*[1-9a-f][0-9a-f]*, the model says 00000000$$' $(ECO_OLD_RTL)/restart.log
	grep -qE 'restart stream: read 0018 at edge [0-9]+ returned 0*[1-9a-f][0-9a-f]*, the model says 00000000$$' $(ECO_OLD_RTL)/restart.log
	! grep -E 'beat [0-9]+: valid|cannot execute|no start of the stream|calibration' $(ECO_OLD_RTL)/restart.log
	grep -qx 'BENCH FAIL' $(ECO_OLD_RTL)/restart.log

# continuous integration of the change: the patched copy, its model tests and vectors, the bad
# input above, and the sign-off's function checks on the copy
ci-eco: eco-model eco-cases-check eco-bench-old
	signoff run signoff/bsync_eco.toml --only lock,design,bench --out build/signoff/ci-eco
