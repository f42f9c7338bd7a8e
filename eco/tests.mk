# Release 1.1 bench checks: mute mutants and the release 1.0 bench

.PHONY: eco-mutants eco-mutants-bad eco-bench-1.0 eco-bench-1.0-check eco-bench-1.0-bad

# Mutants of the mute logic, each of which must fail a run of the patched bench
ECO_MUTANT_JOBS ?= 4
ECO_MUTANT_MODELS = $(BENCH_BAD_MODELS) tests/bench_bad/clock_gate_model.sv
ECO_MUTANT_RUN = $(PYTHON) tests/mute_mutants/run.py --source $(ECO_SOURCE) --design eco/designs/dbf_partition.json \
  --models $(ECO_MUTANT_MODELS) --jobs $(ECO_MUTANT_JOBS)
eco-mutants: eco-source
	$(ECO_MUTANT_RUN) --mutants tests/cases/mute_mutants/mutants.tsv --work $(ECO)/mutants

# The same runner on a list with a mutant that no input can show must fail and name it
ECO_MUTANTS_BAD := $(ECO)/mutants_bad
eco-mutants-bad: eco-source
	$(ECO_MUTANT_RUN) --mutants tests/cases/mute_mutants/equivalent.tsv --work $(ECO_MUTANTS_BAD) \
	  > $(ECO_MUTANTS_BAD).log; status=$$?; cat $(ECO_MUTANTS_BAD).log; \
	  if [ $$status -eq 0 ]; then echo "the list with an equivalent mutant passed"; exit 1; fi
	grep -qx "mute mutants: survivor 2 write_address_bit9_ignored" $(ECO_MUTANTS_BAD).log
	tail -n 1 $(ECO_MUTANTS_BAD).log | grep -qx "MUTE MUTANTS FAIL"

# Release 1.0's bench, runs and cases on the patched RTL, judged by the sign-off command's
# bench check. Only the ring run may fail, because it writes 0x0204 as an unlisted address
# and expects zero on read-back.
ECO_BENCH_10 := $(ECO)/bench_1.0
ECO_BENCH_10_DESIGN := eco/designs/dbf_partition_bench10.json
ECO_BENCH_10_REPORT ?= $(ECO_BENCH_10)/report.json
eco-bench-1.0: eco-source
	rm -rf $(ECO_BENCH_10)
	signoff run signoff/dbf_partition_eco_bench10.toml --only bench --out $(ECO_BENCH_10); \
	  echo "signoff exit status $$? (1 is expected, for the ring run)"
	@$(MAKE) --no-print-directory eco-bench-1.0-check

# Read the runs from the report: all of the design's runs, and no failed item but ring
ECO_BENCH_10_ITEMS = jq -r '[.checks.bench.items[]? | select($(1)) | .name | ltrimstr("run/")] | join(" ")' $(ECO_BENCH_10_REPORT)
eco-bench-1.0-check:
	@test -f $(ECO_BENCH_10_REPORT) || { echo "no report at $(ECO_BENCH_10_REPORT)"; echo "RELEASE 1.0 BENCH FAIL"; exit 1; }
	@runs=$$(jq '.bench.plusargs | length' $(ECO_BENCH_10_DESIGN)); \
	  reported=$$(jq '[.checks.bench.items[]? | select(.name | startswith("run/"))] | length' $(ECO_BENCH_10_REPORT)); \
	  passed=$$($(call ECO_BENCH_10_ITEMS,(.name | startswith("run/")) and .status == "pass")); \
	  failed=$$($(call ECO_BENCH_10_ITEMS,.status != "pass")); \
	  echo "passed: $$passed"; \
	  echo "failed: $$failed"; \
	  if [ "$$reported" = "$$runs" ] && [ "$$failed" = "test=ring" ]; then \
	    echo "RELEASE 1.0 BENCH PASS: $$reported of $$runs runs reported, test=ring fails alone"; \
	  else \
	    echo "RELEASE 1.0 BENCH FAIL: $$reported of $$runs runs reported, and every item must pass but test=ring"; exit 1; \
	  fi

# The check above on three reports made from the last one, each of which must fail: ring
# passing, dwell failing too, and the loop run missing
ECO_BENCH_10_BAD := $(ECO)/bench_1.0_bad
eco-bench-1.0-bad:
	rm -rf $(ECO_BENCH_10_BAD)
	mkdir -p $(ECO_BENCH_10_BAD)
	jq '(.checks.bench.items[] | select(.name == "run/test=ring") | .status) = "pass"' $(ECO_BENCH_10)/report.json \
	  > $(ECO_BENCH_10_BAD)/ring_passes.json
	jq '(.checks.bench.items[] | select(.name == "run/test=dwell") | .status) = "fail"' $(ECO_BENCH_10)/report.json \
	  > $(ECO_BENCH_10_BAD)/dwell_fails.json
	jq 'del(.checks.bench.items[] | select(.name == "run/test=loop"))' $(ECO_BENCH_10)/report.json \
	  > $(ECO_BENCH_10_BAD)/loop_missing.json
	for report in ring_passes dwell_fails loop_missing; do \
	  $(MAKE) --no-print-directory eco-bench-1.0-check ECO_BENCH_10_REPORT=$(ECO_BENCH_10_BAD)/$$report.json \
	    > $(ECO_BENCH_10_BAD)/$$report.log && { echo "$$report passed the check"; exit 1; }; \
	  echo "$$report: $$(tail -n 1 $(ECO_BENCH_10_BAD)/$$report.log)"; \
	  tail -n 1 $(ECO_BENCH_10_BAD)/$$report.log | grep -q "^RELEASE 1.0 BENCH FAIL" || exit 1; \
	done
