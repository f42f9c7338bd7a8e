# Release 2.0 bench: the locked runs with the enable rule checks, and the enable mutants

.PHONY: v2-bench-enable v2-mutants v2-mutants-bad v2-mutants-equivalent

V2_BENCH_JOBS ?= 3
V2_BENCH_MODELS = $(BENCH_BAD_MODELS) tests/bench_bad/clock_gate_model.sv
V2_MUTANT_RUN = $(PYTHON) v2/mutants.py --source $(V2_SOURCE) --design v2/designs/dbf_top.json \
  --models $(V2_BENCH_MODELS) --jobs $(V2_BENCH_JOBS)

# Every locked run of the release 2.0 top with the checks bound in
v2-bench-enable: v2-source
	$(PYTHON) v2/tb/enable_bench.py --models $(V2_BENCH_MODELS) --jobs $(V2_BENCH_JOBS) --work $(V2)/bench_enable

# Every mutant of the enable logic must fail a run of the bench with the checks
v2-mutants: v2-source
	$(V2_MUTANT_RUN) --mutants v2/mutants.tsv --work $(V2)/bench_mutants

# Two stuck-open enables: the checks kill both, and the locked bench alone kills neither
v2-mutants-bad: v2-source
	$(V2_MUTANT_RUN) --mutants v2/mutants_bad.tsv --work $(V2)/bench_mutants_bad --by-rule
	$(V2_MUTANT_RUN) --mutants v2/mutants_bad.tsv --work $(V2)/bench_mutants_bad_locked --checks \
	  --expect generator_enable_high,pulses_enable_high

# Two generator mutants that no input can show must survive, and the control must not
v2-mutants-equivalent: v2-source
	$(V2_MUTANT_RUN) --mutants v2/mutants_equivalent.tsv --work $(V2)/bench_mutants_equivalent \
	  --expect generator_no_word_valid,generator_drain_last_stage_only
