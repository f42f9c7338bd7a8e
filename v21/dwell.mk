# Dwell switch sweep against a ring write

V21_DWELL := $(V21)/dwell_switch
V21_DWELL_OLD := $(V21)/dwell_switch_old

.PHONY: v21-dwell-switch v21-dwell-switch-old

# Build the sweep bench on a design's RTL: $(1) the design file, $(2) the build folder
define v21_dwell_build
	rm -rf $(2)
	mkdir -p $(2)
	verilator $(V21_VERILATOR_FLAGS) -j 4 --Mdir $(2)/obj --prefix Vdwell --top-module dbf_dwell_switch_tb -o bench \
	  $(V2_BENCH_MODELS) $$(jq -r '.files[]' $(1)) tests/dwell_switch/dbf_dwell_switch_tb.sv > $(2)/build.log 2>&1 \
	  || { tail -n 20 $(2)/build.log; exit 1; }
	test -x $(2)/obj/bench
endef

# The release 2.1 RTL must pass every point
v21-dwell-switch: v21-source
	$(call v21_dwell_build,v21/designs/dbf_top.json,$(V21_DWELL))
	tests/dwell_switch/run.sh $(V21_DWELL)/obj/bench $(V21_DWELL)

# Release 2.0's RTL, without the repair, must fail on judged points and on nothing else
v21-dwell-switch-old: v2-source
	$(call v21_dwell_build,v2/designs/dbf_top.json,$(V21_DWELL_OLD))
	@tests/dwell_switch/run.sh $(V21_DWELL_OLD)/obj/bench $(V21_DWELL_OLD); status=$$?; \
	last=$$(tail -n 1 $(V21_DWELL_OLD)/sweep.log); \
	if [ $$status -ne 1 ] || [ "$$last" != "DWELL SWITCH FAIL" ]; then \
	  echo "V21 DWELL SWITCH OLD FAIL: exit $$status, last line '$$last', expected exit 1 and DWELL SWITCH FAIL"; exit 1; \
	fi
	@echo "V21 DWELL SWITCH OLD PASS: release 2.0's RTL fails the sweep"

# Mutants of the repair against a reduced sweep
# Phases 1 and 3 place edge 1 an odd and an even number of edges after the reset release.
# A step falls on every second cycle only, so a hazard one cycle wide is met in one of them.
.PHONY: v21-dwell-mutants v21-dwell-mutants-bad
V21_DWELL_MUTANTS := $(V21)/dwell_mutants
V21_DWELL_MUTANT_RUN = $(PYTHON) tests/dwell_switch/mutants.py --source $(V21_SOURCE) --models $(V2_BENCH_MODELS) \
  --verilator-flags "$(V21_VERILATOR_FLAGS)" --phase "1 6.666 0.5" --phase "3 6.666 5.3" --simulations 4

# Every listed mutant must fail the sweep with the bench's own verdict
v21-dwell-mutants: v21-source
	$(V21_DWELL_MUTANT_RUN) --mutants tests/dwell_switch/mutants.tsv --work $(V21_DWELL_MUTANTS)/listed

# The equivalent mutants must survive, so the check must fail on them and name exactly those
V21_DWELL_EQUIVALENT := tests/dwell_switch/mutants_equivalent.tsv
v21-dwell-mutants-bad: v21-source
	@mkdir -p $(V21_DWELL_MUTANTS)
	@$(V21_DWELL_MUTANT_RUN) --mutants $(V21_DWELL_EQUIVALENT) --work $(V21_DWELL_MUTANTS)/equivalent \
	  > $(V21_DWELL_MUTANTS)/equivalent.log 2>&1; status=$$?; cat $(V21_DWELL_MUTANTS)/equivalent.log; \
	expected=$$(awk -F '\t' '!/^#/ && NF == 4 && !seen[$$4]++ { printf "%s%s", sep, $$4; sep = " " }' $(V21_DWELL_EQUIVALENT)); \
	found=$$(sed -n 's/^dwell mutants: survivors: //p' $(V21_DWELL_MUTANTS)/equivalent.log); \
	if [ $$status -ne 1 ] || [ "$$found" != "$$expected" ]; then \
	  echo "V21 DWELL MUTANTS BAD FAIL: exit $$status and survivors '$$found', expected exit 1 and survivors '$$expected'"; exit 1; \
	fi
	@echo "V21 DWELL MUTANTS BAD PASS: the check fails on the equivalent mutants, and all of them survive"
