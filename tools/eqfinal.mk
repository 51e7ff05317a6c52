# equivalence of the routed netlist: the job of the stitched netlist, on this run's own threads
EQ_FINAL_THREADS ?= 4

define final_equivalence_job
$(call equivalence_job,$(1),$(2))
sed -i 's/^threads: .*/threads: $(EQ_FINAL_THREADS)/' $(1)
grep -qx 'threads: $(EQ_FINAL_THREADS)' $(1)
endef

# what the checker ends with on a netlist that differs: exit 1, its verdict line and the output
# where it found the difference; 2 is no answer
EQ_DIFFERS_STATUS = 1
EQ_DIFFERS_VERDICT = 'Verdict: NOT-EQUIVALENT (exit 1)'
eq_difference_at = 'Found difference for PO: $(1) ('
