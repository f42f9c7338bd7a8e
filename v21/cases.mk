# Release 2.1 bench cases at 150 MHz and at a second period

V21_CASES := $(BUILD)/v21/cases
V21_BENCH := $(BUILD)/v21/bench
V21_GRADE_RUNS := dwell peaks slip reset_core reset_ring reset_both reset_scan reset_first reset_sweep loop
V21_SECOND_RUNS := reset_core reset_ring reset_both reset_scan reset_first reset_sweep
V21_LOCKED_RUNS := workload dwell peaks slip ring reset_core reset_ring reset_both reset_scan reset_first reset_sweep \
  loop mute_ring mute_workload tlm_ring tlm_workload

.PHONY: v21-cases v21-cases-137 v21-bench v21-bench-build v21-bench-old-ring

# Regenerate the 150 MHz and 6.5 ns cases and compare them with the committed ones
v21-cases:
	rm -rf $(V21_CASES)/150mhz $(V21_CASES)/6p5ns
	$(PYTHON) tests/cases/gen_cases.py --period-ns 6.666 --out $(V21_CASES)/150mhz --only $(V21_GRADE_RUNS)
	$(PYTHON) tests/cases/gen_telemetry_cases.py --period-ns 6.666 --out $(V21_CASES)/150mhz
	$(PYTHON) tests/cases/gen_cases.py --period-ns 6.5 --out $(V21_CASES)/6p5ns --only $(V21_SECOND_RUNS)
	$(PYTHON) tests/cases/gen_telemetry_cases.py --period-ns 6.5 --out $(V21_CASES)/6p5ns --only tlm_ring
	diff -r $(V21_CASES)/150mhz tests/cases/150mhz
	diff -r $(V21_CASES)/6p5ns tests/cases/6p5ns

	# check the reset point cover on the 137 MHz sweep, which stops short at 6.666 ns
	$(PYTHON) tests/cases/gen_cases.py --period-ns 6.666 --points tests/cases/reset_sweep > $(V21_CASES)/old_sweep.log \
	  && { echo "the 137 MHz reset sweep covers its ring cycles at 6.666 ns"; exit 1; }; tail -n 1 $(V21_CASES)/old_sweep.log
	grep -qx "FAIL reset_sweep: at 6.666 ns ring_rst_n alone misses ring cycles 26 27 28 of 8 to 28; both misses ring cycles 30 31 32 of 8 to 32" \
	  $(V21_CASES)/old_sweep.log
	@echo "V21 CASES PASS"

# Regenerate the locked 137 MHz cases and compare them with tests/cases
v21-cases-137:
	rm -rf $(V21_CASES)/137mhz
	$(PYTHON) tests/cases/gen_cases.py --out $(V21_CASES)/137mhz
	$(PYTHON) tests/cases/gen_mute_cases.py --out $(V21_CASES)/137mhz
	$(PYTHON) tests/cases/gen_telemetry_cases.py --out $(V21_CASES)/137mhz
	test $$(ls $(V21_CASES)/137mhz | wc -l) -eq $(words $(V21_LOCKED_RUNS))
	for run in $(V21_LOCKED_RUNS); do diff -r $(V21_CASES)/137mhz/$$run tests/cases/$$run || exit 1; done
	@echo "V21 CASES 137 PASS: $(words $(V21_LOCKED_RUNS)) locked runs byte for byte"

# The locked bench on the release 2.1 RTL
V21_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique
v21-bench-build: v21-source
	rm -rf $(V21_BENCH)/obj
	mkdir -p $(V21_BENCH)/logs
	verilator $(V21_VERILATOR_FLAGS) -j 4 --Mdir $(V21_BENCH)/obj --prefix Vbench --top-module dbf_top_tb -o bench \
	  $(V2_BENCH_MODELS) $$(jq -r '.files[], .bench.files[]' v21/designs/dbf_top.json) > $(V21_BENCH)/build.log 2>&1 \
	  || { tail -n 20 $(V21_BENCH)/build.log; exit 1; }
	test -x $(V21_BENCH)/obj/bench

# Run one case: $(1) its folder under tests/cases, $(2) the clk period, $(3) more plusargs. A run
# passes when the bench exits cleanly with BENCH PASS as its last line.
define v21_run
	@echo "run $(1) at $(2) ns $(3)"
	@log=$(V21_BENCH)/logs/$(subst /,_,$(1))_$(2).log; \
	timeout 1800 $(V21_BENCH)/obj/bench +verilator+seed+1 +test=$(1) +period_ns=$(2) $(3) > $$log 2>&1; status=$$?; \
	grep "^FIGURE\|^BENCH" $$log | sed 's/^/  /'; \
	last=$$(grep -v '^- ' $$log | grep -v '^ *$$' | tail -n 1); \
	if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then \
	  echo "  FAIL: exit $$status, last line '$$last', see $$log"; echo "$(1) at $(2) ns" >> $(V21_BENCH)/failed; \
	fi

endef

# All twelve 150 MHz cases at 6.666 ns, then the ring and reset cases at 6.5 ns
v21-bench: v21-bench-build
	rm -f $(V21_BENCH)/failed
	$(call v21_run,150mhz/tlm_workload,6.666)
	$(call v21_run,150mhz/dwell,6.666)
	$(call v21_run,150mhz/peaks,6.666)
	$(call v21_run,150mhz/slip,6.666)
	$(call v21_run,150mhz/tlm_ring,6.666)
	$(call v21_run,150mhz/reset_core,6.666)
	$(call v21_run,150mhz/reset_ring,6.666)
	$(call v21_run,150mhz/reset_both,6.666)
	$(call v21_run,150mhz/reset_scan,6.666,+scan_mode=1)
	$(call v21_run,150mhz/reset_first,6.666,+initial_reset=48 +initial_ring_reset=8 +verilator+rand+reset+2)
	$(call v21_run,150mhz/reset_sweep,6.666)
	$(call v21_run,150mhz/loop,6.666)
	$(call v21_run,6p5ns/tlm_ring,6.5)
	$(call v21_run,6p5ns/reset_core,6.5)
	$(call v21_run,6p5ns/reset_ring,6.5)
	$(call v21_run,6p5ns/reset_both,6.5)
	$(call v21_run,6p5ns/reset_scan,6.5,+scan_mode=1)
	$(call v21_run,6p5ns/reset_first,6.5,+initial_reset=50 +initial_ring_reset=8 +verilator+rand+reset+2)
	$(call v21_run,6p5ns/reset_sweep,6.5)
	@if [ -e $(V21_BENCH)/failed ]; then echo "V21 BENCH FAIL: $$(wc -l < $(V21_BENCH)/failed) of 19 runs"; exit 1; fi
	@echo "V21 BENCH PASS: 19 runs"

# The locked 137 MHz tlm_ring at 6.666 ns must fail on correct RTL, on its element samples,
# because its model places the mute changes for a ring cycle of 5.48 clk cycles
v21-bench-old-ring: v21-bench-build
	@log=$(V21_BENCH)/logs/old_tlm_ring_6.666.log; \
	echo "run tlm_ring (137 MHz case) at 6.666 ns, which must fail"; \
	timeout 1800 $(V21_BENCH)/obj/bench +verilator+seed+1 +test=tlm_ring +period_ns=6.666 > $$log 2>&1; status=$$?; \
	grep -m 4 "^ERROR" $$log | sed 's/^/  /'; grep "^BENCH" $$log | sed 's/^/  /'; \
	grep -q "^test tlm_ring: [0-9]* program words" $$log && [ $$status -ne 124 ] \
	  || { echo "V21 BENCH OLD RING FAIL: the run did not start or timed out (exit $$status), see $$log"; exit 1; }; \
	grep -m 1 "^ERROR" $$log | grep -q "element [0-7]: expected I .*, got I " && grep -qx "BENCH FAIL: [0-9]* errors" $$log \
	  || { echo "V21 BENCH OLD RING FAIL: the run did not fail on its element samples, see $$log"; exit 1; }
	@echo "V21 BENCH OLD RING PASS: the 137 MHz tlm_ring fails at 6.666 ns"
