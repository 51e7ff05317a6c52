# release 1.3 bench side: the vectors of the patched model
ECO_CASES := build/eco_cases

.PHONY: eco-cases eco-cases-check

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
