# Release 1.3 bench checks: telemetry mutants and the release 1.1 bench

.PHONY: metal-mutants metal-mutants-bad metal-bench-1.1 metal-bench-1.1-check metal-bench-1.1-bad

# Mutants of the telemetry gating, each of which must fail a run of the release 1.3 bench
METAL_MUTANT_JOBS ?= 6
METAL_MUTANT_RUN = $(PYTHON) tests/mute_mutants/run.py --source $(METAL_SOURCE) --design metal/designs/dbf_partition.json \
  --models $(ECO_MUTANT_MODELS) --jobs $(METAL_MUTANT_JOBS) --first tlm --title "telemetry mutants"
metal-mutants: metal-source
	$(METAL_MUTANT_RUN) --mutants tests/cases/telemetry_mutants/mutants.tsv --work $(METAL)/mutants

# The same runner on a list with a mutant that no input can show must fail and name it
METAL_MUTANTS_BAD := $(METAL)/mutants_bad
metal-mutants-bad: metal-source
	$(METAL_MUTANT_RUN) --mutants tests/cases/telemetry_mutants/equivalent.tsv --work $(METAL_MUTANTS_BAD) \
	  > $(METAL_MUTANTS_BAD).log; status=$$?; cat $(METAL_MUTANTS_BAD).log; \
	  if [ $$status -eq 0 ]; then echo "the list with an equivalent mutant passed"; exit 1; fi
	grep -qx "telemetry mutants: survivor 2 drop_gated_by_peak" $(METAL_MUTANTS_BAD).log
	tail -n 1 $(METAL_MUTANTS_BAD).log | grep -qx "TELEMETRY MUTANTS FAIL"

# Release 1.1's bench, runs and cases on the release 1.3 RTL, judged by the sign-off command's
# bench check. Exactly the two runs that read a muted element's counters fail, and only on
# those reads:
#   mute_workload  elements 3 and 6 are muted through most of the traffic, so their peak and
#                  drop counters of both iterations (0x0206, 0x0207, 0x020C, 0x020D, 0x0216,
#                  0x0217, 0x021C, 0x021D) read lower than release 1.1 counts
#   mute_ring      elements 0 and 1 are each muted in turn under peaks, so their iteration 1
#                  peak and drop counters read after that section (0x0200, 0x0202, 0x0210,
#                  0x0212) read lower
# The configuration is written here, since it serves this check alone and is never run whole.
METAL_BENCH_11 := $(METAL)/bench_1.1
METAL_BENCH_11_CONFIG := $(METAL)/bench_1.1.toml
METAL_BENCH_11_DESIGN := metal/designs/dbf_partition_bench11.json
METAL_BENCH_11_REPORT ?= $(METAL_BENCH_11)/report.json
METAL_BENCH_11_LOGS ?= $(METAL_BENCH_11)/bench
METAL_BENCH_11_FAILING := test=mute_workload test=mute_ring
metal-bench-1.1: eco-source metal-source
	rm -rf $(METAL_BENCH_11)
	printf '%s\n' 'include = "signoff/dbf_partition.limits.toml"' 'design = "$(METAL_BENCH_11_DESIGN)"' '' \
	  '[[macro]]' 'name = "RM_IHPSG13_1P_256x64_c2_bm_bist"' '' '[[macro]]' 'name = "RM_IHPSG13_2P_256x32_c2_bm_bist"' \
	  > $(METAL_BENCH_11_CONFIG)
	signoff run $(METAL_BENCH_11_CONFIG) -j $(METAL_MUTANT_JOBS) --only bench --out $(METAL_BENCH_11); \
	  echo "signoff exit status $$? (1 is expected, for $(METAL_BENCH_11_FAILING))"
	@$(MAKE) --no-print-directory metal-bench-1.1-check

# Read the runs from the report: all of the design's runs, exactly the two failing ones, and
# in each of their logs no error but a counter read, all of them printed
METAL_BENCH_11_ITEMS = jq -r '[.checks.bench.items[]? | select($(1)) | .name | ltrimstr("run/")] | join(" ")' $(METAL_BENCH_11_REPORT)
metal-bench-1.1-check:
	@test -f $(METAL_BENCH_11_REPORT) || { echo "no report at $(METAL_BENCH_11_REPORT)"; echo "RELEASE 1.1 BENCH FAIL"; exit 1; }
	@runs=$$(jq '.bench.plusargs | length' $(METAL_BENCH_11_DESIGN)); \
	  reported=$$(jq '[.checks.bench.items[]? | select(.name | startswith("run/"))] | length' $(METAL_BENCH_11_REPORT)); \
	  passed=$$($(call METAL_BENCH_11_ITEMS,(.name | startswith("run/")) and .status == "pass")); \
	  failed=$$($(call METAL_BENCH_11_ITEMS,.status != "pass")); \
	  echo "passed: $$passed"; \
	  echo "failed: $$failed"; \
	  if [ "$$reported" != "$$runs" ] || [ "$$failed" != "$(METAL_BENCH_11_FAILING)" ]; then \
	    echo "RELEASE 1.1 BENCH FAIL: $$reported of $$runs runs reported, and every item must pass but $(METAL_BENCH_11_FAILING)"; exit 1; \
	  fi; \
	  for run in $(METAL_BENCH_11_FAILING); do \
	    log=$(METAL_BENCH_11_LOGS)/run.$$run.log; \
	    test -f $$log || { echo "no log at $$log"; echo "RELEASE 1.1 BENCH FAIL"; exit 1; }; \
	    count=$$(sed -n 's/^BENCH FAIL: \([0-9]*\) errors$$/\1/p' $$log); \
	    printed=$$(grep -c '^ERROR' $$log); \
	    reads=$$(grep -Ec '^ERROR cycle [0-9]+: frame [0-9]+ \(hop 0, command 00, address 02[01][0-9a-f]\): read ' $$log); \
	    echo "$$run: $${count:-no} errors, $$printed printed, $$reads of them counter reads"; \
	    grep '^ERROR' $$log | sed -n 's/.*address \(02[01][0-9a-f]\)): read \([0-9a-f]*\), expected \([0-9a-f]*\)/  0x\1 read \2, release 1.1 expects \3/p'; \
	    if [ -z "$$count" ] || [ "$$count" != "$$printed" ] || [ "$$reads" != "$$printed" ]; then \
	      echo "RELEASE 1.1 BENCH FAIL: $$run must fail on counter reads alone"; exit 1; \
	    fi; \
	  done; \
	  echo "RELEASE 1.1 BENCH PASS: $$reported of $$runs runs reported, $(METAL_BENCH_11_FAILING) fail on counter reads alone"

# The check above on inputs made from the last run, each of which must fail: mute_ring
# passing, dwell failing too, the loop run missing, and a mute_workload log with an element
# sample error
METAL_BENCH_11_BAD := $(METAL)/bench_1.1_bad
metal-bench-1.1-bad:
	rm -rf $(METAL_BENCH_11_BAD)
	mkdir -p $(METAL_BENCH_11_BAD)/logs
	jq '(.checks.bench.items[] | select(.name == "run/test=mute_ring") | .status) = "pass"' $(METAL_BENCH_11)/report.json \
	  > $(METAL_BENCH_11_BAD)/ring_passes.json
	jq '(.checks.bench.items[] | select(.name == "run/test=dwell") | .status) = "fail"' $(METAL_BENCH_11)/report.json \
	  > $(METAL_BENCH_11_BAD)/dwell_fails.json
	jq 'del(.checks.bench.items[] | select(.name == "run/test=loop"))' $(METAL_BENCH_11)/report.json \
	  > $(METAL_BENCH_11_BAD)/loop_missing.json
	cp $(METAL_BENCH_11)/report.json $(METAL_BENCH_11_BAD)/sample_error.json
	cp $(METAL_BENCH_11)/bench/run.test=mute_ring.log $(METAL_BENCH_11_BAD)/logs/
	awk '!done && /^ERROR cycle [0-9]+: frame/ { sub(/frame .*/, "sample 100 (beam cycle 9000) element 3: expected I 5 Q 7, got I 0 Q 0"); done = 1 } { print }' \
	  $(METAL_BENCH_11)/bench/run.test=mute_workload.log > $(METAL_BENCH_11_BAD)/logs/run.test=mute_workload.log
	for input in ring_passes dwell_fails loop_missing sample_error; do \
	  logs=$(METAL_BENCH_11_LOGS); \
	  if [ $$input = sample_error ]; then logs=$(METAL_BENCH_11_BAD)/logs; fi; \
	  $(MAKE) --no-print-directory metal-bench-1.1-check METAL_BENCH_11_REPORT=$(METAL_BENCH_11_BAD)/$$input.json \
	    METAL_BENCH_11_LOGS=$$logs > $(METAL_BENCH_11_BAD)/$$input.log && { echo "$$input passed the check"; exit 1; }; \
	  echo "$$input: $$(tail -n 1 $(METAL_BENCH_11_BAD)/$$input.log)"; \
	  tail -n 1 $(METAL_BENCH_11_BAD)/$$input.log | grep -q "^RELEASE 1.1 BENCH FAIL" || exit 1; \
	done
