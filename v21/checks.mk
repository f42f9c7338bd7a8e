# Release 2.1 own checks

# The checks read the databases, netlists and sign-off reports that the speed grade's flow
# wrote, and have no prerequisite on them, so that they never start a flow stage. To check
# another build, point V21 at a folder of links to its dbf_partition, dbf_top and signoff
# folders, since the results are written beside them (latency, flat, checks and others).
V21_CHECKS := $(V21)/checks
V21_SIGNOFF ?= $(V21)/signoff
V21_SIGNOFF_SUFFIX ?= _150
V21_PERIOD_NS := 6.666

# Run each check in turn, a failing one open where the pending list has a row under its name
# (v21_checks,TARGETS,LABEL)
V21_PENDING ?= signoff/pending
v21_checks = status=0; open=0; \
  for check in $(1); do \
    echo "Running $$check"; \
    $(MAKE) --no-print-directory $$check && continue; \
    if grep -q "^$$check " $(V21_PENDING); then echo "OPEN $$check, listed in $(V21_PENDING)"; open=1; \
    else echo "FAIL $$check"; status=1; fi; \
  done; \
  if [ $$status -ne 0 ]; then echo "$(2) FAIL"; exit 1; fi; \
  if [ $$open -ne 0 ]; then echo "$(2) OPEN"; else echo "$(2) PASS"; fi

# Partition
# The floorplan is checked on the placed database, the chains on the stitched one, the
# spread and the latency on the final one and the scan shift bench on the final netlist
.PHONY: v21-check-floorplan-partition v21-scan-structure-partition v21-scan-shift-partition
.PHONY: v21-spares-cover-partition v21-spares-flops-partition v21-scan-spare-bad v21-spares-flops-bad
.PHONY: v21-partition-latency v21-partition-checks
V21_PARTITION_CHECKS := $(V21_CHECKS)/dbf_partition
v21-check-floorplan-partition:
	mkdir -p $(V21_PARTITION_CHECKS)
	LEVEL=dbf_partition SETTINGS=flow/settings/dbf_partition_150.tcl DATABASE=$(V21_PARTITION)/4_place.odb \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(V21_PARTITION_CHECKS)/floorplan.log; status=$$?; \
	  grep -E '^(Checking|PASS|FAIL|FLOORPLAN|  )' $(V21_PARTITION_CHECKS)/floorplan.log; exit $$status

v21_scan_check = LEVEL=dbf_partition_150 BUILD_DIR=$(V21_PARTITION) NUM_CORES=1 SCAN_ODB=$(1) \
  openroad -no_init -exit scripts/check_scan.tcl > $(2)
v21-scan-structure-partition:
	mkdir -p $(V21_PARTITION_CHECKS)
	$(call v21_scan_check,$(V21_PARTITION)/4_scan.odb,$(V21_PARTITION_CHECKS)/scan_structure.log); status=$$?; \
	  grep -E '^(Spare flops|Chain|PASS|FAIL|SCAN|  )' $(V21_PARTITION_CHECKS)/scan_structure.log; exit $$status

v21-scan-shift-partition:
	$(PYTHON) tests/scan/scan_shift.py --netlist $(V21_PARTITION)/7_final.v --top dbf_partition \
	  --work $(V21)/scan/dbf_partition

v21_spread = LEVEL=dbf_partition NUM_CORES=1 SPARE_ODB=$(V21_PARTITION)/7_final.odb SPREAD_KEY=$(1) \
  openroad -no_init -exit scripts/check_spares.tcl > $(V21_PARTITION_CHECKS)/spread_$(1).log
v21-spares-cover-partition v21-spares-flops-partition: v21-spares-%-partition:
	mkdir -p $(V21_PARTITION_CHECKS)
	$(call v21_spread,$*); status=$$?; sed -n '/^\(PASS\|FAIL\|Other key\) /,$$p' $(V21_PARTITION_CHECKS)/spread_$*.log; \
	  echo "Report in $(V21_PARTITION_CHECKS)/spread_$*.log"; exit $$status

# A stitched spare flop whose Q also drives phase_reg's D, a functional load, must fail the
# chain trace on that flop, while the chains themselves still pass
V21_SCAN_SPARE_BAD := $(V21_PARTITION_CHECKS)/scan_spare_bad
v21-scan-spare-bad:
	rm -rf $(V21_SCAN_SPARE_BAD)
	mkdir -p $(V21_SCAN_SPARE_BAD)
	echo 'set block [ord::get_db_block]; set flop [$$block findInst spare_0_flop]; \
	  set load [[$$block findInst phase_reg] findITerm D]; $$load disconnect; \
	  $$load connect [[$$flop findITerm Q] getNet]; \
	  puts "Spare flop [$$flop getName] drives phase_reg/D"; write_db $(V21_SCAN_SPARE_BAD)/loaded.odb' \
	  | openroad -no_init -exit -db $(V21_PARTITION)/4_scan.odb > $(V21_SCAN_SPARE_BAD)/load.log 2>&1
	grep "^Spare flop" $(V21_SCAN_SPARE_BAD)/load.log
	$(call v21_scan_check,$(V21_SCAN_SPARE_BAD)/loaded.odb,$(V21_SCAN_SPARE_BAD)/check.log); status=$$?; \
	  grep -E '^(Spare flops|Chain|PASS|FAIL|SCAN|  )' $(V21_SCAN_SPARE_BAD)/check.log; \
	  if [ $$status -eq 0 ]; then echo "the stitched spare flop with a functional load passed"; exit 1; fi
	grep -q "^  spare_0_flop has D tied and drives 1 functional loads (phase_reg/D)" $(V21_SCAN_SPARE_BAD)/check.log
	grep -q "^PASS scan chains" $(V21_SCAN_SPARE_BAD)/check.log
	tail -n 1 $(V21_SCAN_SPARE_BAD)/check.log | grep -qx "SCAN CHECK FAILED"
	@echo "SCAN SPARE BAD INPUT REJECTED"

# Spare flop on a gated branch
# A copy of the final database has one stitched spare flop clocked from the leaf buffer of
# a gated branch instead of its ungated leaf. The flop is the one that stands farthest from
# a free ungated leaf once its own leaf has lost it, and that must be over the spread
# check's reach of 100 um, so that the flop key is certain to fail on its group alone.
V21_SPARES_FLOPS_BAD := $(V21_PARTITION_CHECKS)/spares_flops_bad
V21_SPARES_FLOPS_BAD_INPUT ?= $(V21_PARTITION)/7_final.odb
define v21_reclock_tcl
# Spare flop on a gated branch
source spare/spares.tcl
source v2/spare_flops.tcl
read_db $::env(GOOD_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(FLOP_REACH_UM) * $dbu}]
set leaves [spare_clock_leaves $block clk]
set ungated [spare_clock_buffers $block clk]

# Find the stitched flops on the ungated tree, each with its nearest free leaf once moved
# A leaf that has lost the flop has a free load, so it counts as free too
set tree_clocked 0
set chosen {}
foreach flop [$block getInsts] {
  if {![string match spare_*_flop [$flop getName]] || [spare_flop_state $flop] ne "stitched"} continue
  set clock_net [[$flop findITerm CLK] getNet]
  if {$clock_net eq "NULL" || [$clock_net getFirstOutput] eq "NULL"} continue
  set own [[[$clock_net getFirstOutput] getInst] getName]
  if {![dict exists $ungated $own]} continue
  incr tree_clocked
  set nearest [list inf none]
  dict for {leaf loads} $leaves {
    if {$leaf eq $own} {
      incr loads -1
    }
    if {$loads >= $spare_max_fanout} continue
    set distance [spare_distance [spare_center $flop] [spare_center [$block findInst $leaf]]]
    if {$distance < [lindex $nearest 0]} {
      set nearest [list $distance $leaf]
    }
  }
  if {![llength $chosen] || [lindex $nearest 0] > [lindex $chosen 1]} {
    set chosen [list $flop {*}$nearest $own]
  }
}
puts "Stitched spare flops clocked by the ungated tree: $tree_clocked"
if {![llength $chosen] || [lindex $chosen 1] <= $reach} {
  puts "Error: every stitched spare flop has a free ungated leaf within $::env(FLOP_REACH_UM) um once moved"
  exit 1
}
lassign $chosen flop distance leaf own
set point [spare_center $flop]

# Find the nearest leaf buffer of a gated branch
# Such a buffer drives register clock pins and leads back through buffers to a clock gate
set gated {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [dict exists $ungated [$inst getName]]} continue
  set output_net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output_net [$iterm getNet]
    }
  }
  if {$output_net eq "NULL"} continue
  set sinks 0
  foreach load [$output_net getITerms] {
    if {[[$load getMTerm] getName] eq "CLK"} {
      incr sinks
    }
  }
  if {!$sinks} continue
  set gate ""
  set net [[$inst findITerm A] getNet]
  for {set step 0} {$step < 20 && $net ne "NULL" && [$net getFirstOutput] ne "NULL"} {incr step} {
    set source [[$net getFirstOutput] getInst]
    if {[string match sg13g2_slgcp_* [[$source getMaster] getName]]} {
      set gate [$source getName]
      break
    }
    if {![string match sg13g2_buf_* [[$source getMaster] getName]]} break
    set net [[$source findITerm A] getNet]
  }
  if {$gate eq ""} continue
  set away [spare_distance $point [spare_center $inst]]
  if {![llength $gated] || $away < [lindex $gated 0]} {
    set gated [list $away [$inst getName] $output_net $gate]
  }
}
if {![llength $gated]} {
  puts "Error: no leaf buffer of a gated branch found"
  exit 1
}
lassign $gated away buffer buffer_net gate

# Move the flop's clock pin to the gated leaf
set clock_pin [$flop findITerm CLK]
$clock_pin disconnect
$clock_pin connect $buffer_net
puts [format "Moved %s from %s to %s, a leaf of %s %.1f um away; nearest free ungated leaf then %s at %.1f um" \
  [$flop getName] $own $buffer $gate [expr {double($away) / $dbu}] $leaf [expr {double($distance) / $dbu}]]
write_db $::env(BAD_DATABASE)
endef

$(V21_SPARES_FLOPS_BAD):
	mkdir -p $@

# The spread check's reach for a spare flop, in um
V21_FLOP_REACH_UM := 100
v21-spares-flops-bad: | $(V21_SPARES_FLOPS_BAD)
	$(file >$(V21_SPARES_FLOPS_BAD)/reclock.tcl,$(value v21_reclock_tcl))
	rm -f $(V21_SPARES_FLOPS_BAD)/reclocked.odb $(V21_SPARES_FLOPS_BAD)/reclock.log $(V21_SPARES_FLOPS_BAD)/check.log
	GOOD_DATABASE=$(V21_SPARES_FLOPS_BAD_INPUT) BAD_DATABASE=$(V21_SPARES_FLOPS_BAD)/reclocked.odb \
	  FLOP_REACH_UM=$(V21_FLOP_REACH_UM) openroad -no_init -exit $(V21_SPARES_FLOPS_BAD)/reclock.tcl \
	  > $(V21_SPARES_FLOPS_BAD)/reclock.log 2>&1 || { grep -v swig $(V21_SPARES_FLOPS_BAD)/reclock.log | tail -n 3; exit 1; }
	grep -E '^(Stitched|Moved)' $(V21_SPARES_FLOPS_BAD)/reclock.log
	LEVEL=dbf_partition NUM_CORES=1 SPARE_ODB=$(V21_SPARES_FLOPS_BAD)/reclocked.odb SPREAD_KEY=flops \
	  openroad -no_init -exit scripts/check_spares.tcl > $(V21_SPARES_FLOPS_BAD)/check.log; status=$$?; \
	  sed -n '/^\(PASS\|FAIL\|Other key\) /,$$p' $(V21_SPARES_FLOPS_BAD)/check.log | grep -v '^Other key'; \
	  if [ $$status -eq 0 ]; then echo "the spare flop on a gated branch passed"; exit 1; fi
	group=$$(sed -n 's/^Moved spare_\([0-9]*\)_flop from .* then \([^ ]*\) at .*/\1/p' $(V21_SPARES_FLOPS_BAD)/reclock.log); \
	  leaf=$$(sed -n 's/^Moved .* then \([^ ]*\) at .*/\1/p' $(V21_SPARES_FLOPS_BAD)/reclock.log); \
	  before=$$(sed -n 's/^Stitched spare flops clocked by the ungated tree: //p' $(V21_SPARES_FLOPS_BAD)/reclock.log); \
	  row=$$(awk -v group=$$group '$$1 == group && NF > 10' $(V21_SPARES_FLOPS_BAD)/check.log); \
	  echo "Group $$group in the check:"; echo "$$row"; \
	  test -n "$$group" && test -n "$$row" || { echo "no row of the moved flop's group"; exit 1; }; \
	  case "$$row" in *"clocked by"*) echo "the check still counts group $$group as clocked by the tree"; exit 1 ;; esac; \
	  grep -q "^  group $$group: nearest free clk leaf $$leaf at " $(V21_SPARES_FLOPS_BAD)/check.log \
	    || { echo "the flop rule does not fail on group $$group"; exit 1; }; \
	  grep -q "^FAIL flop clock leaves ($$((before - 1)) flops clocked by the tree" $(V21_SPARES_FLOPS_BAD)/check.log \
	    || { echo "the check does not count $$((before - 1)) flops clocked by the tree"; exit 1; }
	grep -qx "Key flops: flop clock leaves, flop reset buffers; failed: flop clock leaves" $(V21_SPARES_FLOPS_BAD)/check.log
	tail -n 1 $(V21_SPARES_FLOPS_BAD)/check.log | grep -qx "SPARE SPREAD FLOPS FAIL"
	@echo "SPARES FLOPS BAD INPUT REJECTED"

# Clock latency against release 1.0
# Timed as v2-partition-latency times release 2.0, against the committed figures of release
# 1.0 and with the same limit. Release 2.0's figures are printed for information, from its
# build where v2-partition-latency has written them and from run p34 otherwise.
V21_LATENCY := $(V21)/latency
V21_LATENCY_LIMIT_PS ?= 5
V21_LATENCY_2.0 := slow:registers:2.0534:3549 slow:input_registers:2.0743:89 slow:output_registers:2.0917:57 \
  fast:registers:0.8668:3549 fast:input_registers:0.8882:89 fast:output_registers:0.8951:57
v21_latency_against = awk -v corner=$(2) -v release=$(3) 'FNR == NR && !/^\#/ { start[$$1] = $$2; count[$$1] = $$3; next } \
  FNR == NR { next } !($$1 in start) { print "no release " release " figure for " $$1; bad = 1; next } \
  { printf "%-17s at %s: release %s %.4f ns over %d, release 2.1 %.4f ns over %d, %+.1f ps\n", \
      $$1, corner, release, start[$$1], count[$$1], $$2, $$3, 1000 * ($$2 - start[$$1]) } END { exit bad }' $(1) \
  $(V21_LATENCY)/2.1_$(2).txt
v21-partition-latency:
	rm -rf $(V21_LATENCY)
	mkdir -p $(V21_LATENCY)
	$(call v2_latency,$(V21_PARTITION),slow,$(V21_LATENCY)/2.1_slow)
	$(call v2_latency,$(V21_PARTITION),fast,$(V21_LATENCY)/2.1_fast)
	@for corner in slow fast; do \
	  test -s v2/latency_1.0/$$corner.txt || { echo "no release 1.0 figures v2/latency_1.0/$$corner.txt"; exit 1; }; \
	  $(call v21_latency_against,v2/latency_1.0/$$corner.txt,$$corner,1.0) || exit 1; \
	done
	@for corner in slow fast; do \
	  if test -s $(V2_LATENCY)/2.0_$$corner.txt; then \
	    cp $(V2_LATENCY)/2.0_$$corner.txt $(V21_LATENCY)/2.0_$$corner.txt; source="$(V2_LATENCY)"; \
	  else \
	    echo "$(V21_LATENCY_2.0)" | tr ' :' '\n ' | awk -v corner=$$corner '$$1 == corner { print $$2, $$3, $$4 }' \
	      > $(V21_LATENCY)/2.0_$$corner.txt; source="run p34"; \
	  fi; \
	  echo "Against release 2.0 at $$corner ($$source), information only:"; \
	  $(call v21_latency_against,$(V21_LATENCY)/2.0_$$corner.txt,$$corner,2.0) | sed 's/^/  /'; \
	done
	@status=0; for corner in slow fast; do \
	  awk -v corner=$$corner -v limit=$(V21_LATENCY_LIMIT_PS) '$$1 == "registers" && FNR == NR { start = $$2; next } \
	    $$1 == "registers" { shift = 1000 * ($$2 - start) } \
	    END { if (shift > limit || shift < -limit) { printf "FAIL mean clk latency at %s %+.1f ps from release 1.0, limit %d\n", \
	      corner, shift, limit; exit 1 } }' v2/latency_1.0/$$corner.txt $(V21_LATENCY)/2.1_$$corner.txt || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "V21 LATENCY FAIL"; exit 1; fi; echo "V21 LATENCY PASS"

V21_PARTITION_CHECK_TARGETS := v21-check-floorplan-partition v21-scan-structure-partition v21-scan-shift-partition \
  v21-spares-cover-partition v21-spares-flops-partition v21-scan-spare-bad v21-spares-flops-bad v21-partition-latency
v21-partition-checks:
	@$(call v21_checks,$(V21_PARTITION_CHECK_TARGETS),V21 PARTITION CHECKS)

# Top
# The floorplan and the spread are checked on the final database, the chains on the
# stitched one before the tree, the scan shift bench on both final netlists and the IR
# drop on both levels' sign-off reports
.PHONY: v21-check-floorplan-top v21-scan-structure-top v21-scan-shift-top v21-spares-cover-top
.PHONY: v21-spares-flops-top v21-ir-levels v21-latency v21-fourstate v21-top-checks
V21_TOP_OWN_CHECKS := $(V21_CHECKS)/dbf_top
# The floorplan check knows the level by its name, so LEVEL is the top's own
V21_TOP_FLOORPLAN = LEVEL=dbf_top NUM_CORES=1 SETTINGS=flow/settings/dbf_top_150.tcl DATABASE=$(V21_TOP)/7_final.odb
v21-check-floorplan-top:
	mkdir -p $(V21_TOP_OWN_CHECKS)
	$(call v21_top_stage,scripts/check_floorplan.tcl,$(V21_TOP_FLOORPLAN)) > $(V21_TOP_OWN_CHECKS)/floorplan.log; status=$$?; \
	  grep -E '^(Checking|PASS|FAIL|FLOORPLAN|  )' $(V21_TOP_OWN_CHECKS)/floorplan.log; exit $$status

v21-scan-structure-top:
	mkdir -p $(V21_TOP_OWN_CHECKS)
	$(call v21_top_stage,scripts/check_scan.tcl,NUM_CORES=1 SCAN_ODB=$(V21_TOP)/4_scan.odb) \
	  > $(V21_TOP_OWN_CHECKS)/scan_structure.log; status=$$?; \
	  grep -E '^(Spare flops|Chain|PASS|FAIL|SCAN|  )' $(V21_TOP_OWN_CHECKS)/scan_structure.log; exit $$status

v21-scan-shift-top:
	$(PYTHON) tests/scan/scan_shift.py --netlist $(V21_TOP)/7_final.v --netlist $(V21_TOP_VIEWS)/7_final.v \
	  --top dbf_top --work $(V21)/scan/dbf_top

v21_top_spread = LEVEL=dbf_top NUM_CORES=1 SPARE_ODB=$(V21_TOP)/7_final.odb SPREAD_KEY=$(1) \
  openroad -no_init -exit scripts/check_spares.tcl > $(V21_TOP_OWN_CHECKS)/spread_$(1).log
v21-spares-cover-top v21-spares-flops-top: v21-spares-%-top:
	mkdir -p $(V21_TOP_OWN_CHECKS)
	$(call v21_top_spread,$*); status=$$?; sed -n '/^\(PASS\|FAIL\|Other key\) /,$$p' $(V21_TOP_OWN_CHECKS)/spread_$*.log; \
	  echo "Report in $(V21_TOP_OWN_CHECKS)/spread_$*.log"; exit $$status

v21-ir-levels:
	$(PYTHON) scripts/check_ir_levels.py --partition $(V21_SIGNOFF)/dbf_partition/report.json \
	  --top $(V21_SIGNOFF)/dbf_top/report.json --suffix $(V21_SIGNOFF_SUFFIX)

# Bench design file
# The speed grade's design file with its paths in V21_SOURCE, so that the benches below run
# the speed grade's cases at 6.666 ns on whichever source copy V21 names
V21_BENCH_DESIGN := $(V21)/bench_design.json
v21_bench_design = (.files, .bench.files) |= map(sub("^build/v21/src/"; "$(V21_SOURCE)/"))
$(V21_BENCH_DESIGN): v21/designs/dbf_top.json FORCE
	@mkdir -p $(@D)
	jq '$(v21_bench_design)' v21/designs/dbf_top.json > $@ || { rm -f $@; exit 1; }

# Latency and four-state benches on the speed grade's RTL
# Both benches fix clk at 7.299 ns in local parameters and take no period, so they run the
# speed grade's RTL at release 2.0's period
V21_BENCH_ARGUMENTS = TOP_DESIGN=$(V21_BENCH_DESIGN) TOP_TESTS=$(V21_SOURCE)/tests
v21-latency: v21-source $(V21_BENCH_DESIGN)
	$(MAKE) --no-print-directory latency $(V21_BENCH_ARGUMENTS) LATENCY=$(V21_TOP_OWN_CHECKS)/latency
v21-fourstate: v21-source $(V21_BENCH_DESIGN)
	$(MAKE) --no-print-directory fourstate $(V21_BENCH_ARGUMENTS) FOURSTATE=$(V21_TOP_OWN_CHECKS)/fourstate

V21_TOP_CHECK_TARGETS := v21-check-floorplan-top v21-scan-structure-top v21-scan-shift-top v21-spares-cover-top \
  v21-spares-flops-top v21-ir-levels v21-latency v21-fourstate v21-flat-timing
v21-top-checks:
	@$(call v21_checks,$(V21_TOP_CHECK_TARGETS),V21 TOP CHECKS)

# Enable bench and mutants, on the bench design file above
.PHONY: v21-bench-enable v21-mutants
V21_BENCH_JOBS ?= 3
v21-bench-enable: v21-source $(V21_BENCH_DESIGN)
	$(PYTHON) v2/tb/enable_bench.py --design $(V21_BENCH_DESIGN) --models $(V2_BENCH_MODELS) --jobs $(V21_BENCH_JOBS) \
	  --work $(V21)/bench_enable

v21-mutants: v21-source $(V21_BENCH_DESIGN)
	$(PYTHON) v2/mutants.py --source $(V21_SOURCE) --design $(V21_BENCH_DESIGN) --models $(V2_BENCH_MODELS) \
	  --jobs $(V21_BENCH_JOBS) --mutants v2/mutants.tsv --work $(V21)/bench_mutants

# Power breakdown of both levels' sign-off runs at the speed grade's period
.PHONY: v21-power-breakdown
v21-power-breakdown:
	$(MAKE) --no-print-directory power-breakdown LEVEL_RUN=$(V21_SIGNOFF)/dbf_partition POWER=$(V21)/power \
	  POWER_PERIOD=$(V21_PERIOD_NS)
	$(MAKE) --no-print-directory power-breakdown LEVEL_RUN=$(V21_SIGNOFF)/dbf_top POWER=$(V21)/power \
	  POWER_PERIOD=$(V21_PERIOD_NS)

# Own checks of release 2.1
# A check that fails with its row in the pending list leaves the checks open
.PHONY: own-checks-v21
own-checks-v21: v21-source
	@$(call v21_checks,$(V21_PARTITION_CHECK_TARGETS) $(V21_TOP_CHECK_TARGETS) v21-bench-enable v21-mutants \
	  v21-power-breakdown handoff-v21-bad v2-mutants-bad v21-dwell-switch v21-dwell-switch-old v21-dwell-mutants \
  v21-dwell-mutants-bad,OWN CHECKS V21)

# Hand-off views of release 2.1
# As for release 2.0, with the speed grade's constraint sets, the budget table of the
# plan's section on budgets at 150 MHz, flat timing judged against that section and the
# whole integration notes. The GDS and parasitics headers take HANDOFF_DATE_2.1, the time
# of the last commit until the release pins it, and HANDOFF_SOURCES_2.1 can name a commit
# whose plan and notes are taken instead of the working files. HANDOFF_REPEAT names a
# second folder that is built again and compared.
.PHONY: handoff-v21 handoff-v21-bad
HANDOFF_DATE_2.1 ?= $(shell git log -1 --format=%ct)
HANDOFF_SOURCES_2.1 ?=
HANDOFF_V21 ?= $(V21)/handoff
HANDOFF_V21_SECTION := Partition budgets at 150 MHz
HANDOFF_PLAN_2.1 := $(V21)/handoff_plan_2.1.rst
HANDOFF_NOTES_2.1 := $(V21)/handoff_notes_2.1.rst
v21_handoff_source = $(if $(HANDOFF_SOURCES_2.1),git show $(HANDOFF_SOURCES_2.1):$(1),cat $(1))
$(HANDOFF_PLAN_2.1): FORCE
	@mkdir -p $(@D)
	$(call v21_handoff_source,doc/plan.rst) > $@
$(HANDOFF_NOTES_2.1): FORCE
	@mkdir -p $(@D)
	$(call v21_handoff_source,doc/integration.rst) > $@

HANDOFF_V21_RUN = BUILD=$(V21) FLAT=$(V21)/flat HANDOFF_BUDGETS=$(HANDOFF_PLAN_2.1) \
  HANDOFF_BUDGET_SECTION="$(HANDOFF_V21_SECTION)" HANDOFF_SIGNOFF_SUFFIX=_150 HANDOFF_THREADS=$(HANDOFF_THREADS) \
  PYTHON=$(PYTHON) HANDOFF_SPARE_TABLES=1 HANDOFF_SPEF_DATE=1 SOURCE_DATE_EPOCH=$(HANDOFF_DATE_2.1) scripts/handoff.sh
handoff_v21_notes = cp $(HANDOFF_NOTES_2.1) $(1)/integration.rst && cd $(1) && sha256sum integration.rst >> SHA256SUMS \
  && sort -k 2 -o SHA256SUMS SHA256SUMS
handoff-v21: $(HANDOFF_PLAN_2.1) $(HANDOFF_NOTES_2.1)
	HANDOFF=$(HANDOFF_V21) $(HANDOFF_V21_RUN)
	$(call handoff_v21_notes,$(HANDOFF_V21))
	$(if $(HANDOFF_REPEAT),HANDOFF=$(HANDOFF_REPEAT) $(HANDOFF_V21_RUN))
	$(if $(HANDOFF_REPEAT),$(call handoff_v21_notes,$(HANDOFF_REPEAT)))
	$(if $(HANDOFF_REPEAT),$(PYTHON) scripts/check_handoff.py compare $(HANDOFF_V21) $(HANDOFF_REPEAT))

# The budget copy of the speed grade on the notes, which have no such section, and on the
# plan with its budget section cut twice: without the revision table and without the elem_*
# row of the budget table. Each must stop it. The cuts go by the section's simple tables, the
# first being the budget table, so that no sentence of the plan plays a part. The plan must
# pass first, and the cut sections are put back where the section stands in it.
HANDOFF_V21_BAD := $(HANDOFF_V21)_bad
handoff_v21_border = /^=+( +=+)+$$/
handoff-v21-bad: $(HANDOFF_PLAN_2.1) $(HANDOFF_NOTES_2.1)
	rm -rf $(HANDOFF_V21_BAD)
	mkdir -p $(HANDOFF_V21_BAD)
	$(PYTHON) scripts/check_handoff.py budgets $(HANDOFF_PLAN_2.1) $(HANDOFF_V21_BAD)/section.rst \
	  --section "$(HANDOFF_V21_SECTION)" > $(HANDOFF_V21_BAD)/plan.log || { cat $(HANDOFF_V21_BAD)/plan.log; exit 1; }
	head -n 1 $(HANDOFF_V21_BAD)/plan.log

# Cut the section by its tables
	awk '$(handoff_v21_border) { border++; if (border > 3) next } border > 3 && border % 3 { next } { print }' \
	  $(HANDOFF_V21_BAD)/section.rst > $(HANDOFF_V21_BAD)/unrevised_section.rst
	awk '$(handoff_v21_border) { border++ } border == 2 && /^``elem_/ { next } { print }' \
	  $(HANDOFF_V21_BAD)/section.rst > $(HANDOFF_V21_BAD)/no_elem_section.rst
	@borders=$$(grep -cE '^=+( +=+)+$$' $(HANDOFF_V21_BAD)/section.rst); \
	  left=$$(grep -cE '^=+( +=+)+$$' $(HANDOFF_V21_BAD)/unrevised_section.rst); \
	  rows=$$(($$(wc -l < $(HANDOFF_V21_BAD)/section.rst) - $$(wc -l < $(HANDOFF_V21_BAD)/no_elem_section.rst))); \
	  echo "Section borders: $$borders, $$left without the revision table; elem_* rows cut: $$rows"; \
	  test $$borders -ge 6 && test $$left -eq 3 && test $$rows -eq 1 \
	    || { echo "the section does not hold a budget table followed by a revision table"; exit 1; }

# Put each cut section back into the plan
	@start=$$(grep -nx "$(HANDOFF_V21_SECTION)" $(HANDOFF_PLAN_2.1) | head -n 1 | cut -d: -f1); \
	  length=$$(wc -l < $(HANDOFF_V21_BAD)/section.rst); \
	  splice() { head -n $$((start - 1)) $(HANDOFF_PLAN_2.1); cat $$1; tail -n +$$((start + length)) $(HANDOFF_PLAN_2.1); }; \
	  splice $(HANDOFF_V21_BAD)/section.rst | cmp -s - $(HANDOFF_PLAN_2.1) \
	    || { echo "the copied section does not stand at line $$start of the plan"; exit 1; }; \
	  for case in unrevised no_elem; do splice $(HANDOFF_V21_BAD)/$${case}_section.rst > $(HANDOFF_V21_BAD)/$$case.rst; done

# Run the budget copy on each bad input
	for case in notes unrevised no_elem; do \
	  source=$(HANDOFF_V21_BAD)/$$case.rst; test $$case = notes && source=$(HANDOFF_NOTES_2.1); \
	  $(PYTHON) scripts/check_handoff.py budgets $$source $(HANDOFF_V21_BAD)/$$case.budgets.rst \
	    --section "$(HANDOFF_V21_SECTION)" > $(HANDOFF_V21_BAD)/$$case.log && { echo "the $$case case passed"; exit 1; }; \
	  echo "$$case: $$(tail -n 1 $(HANDOFF_V21_BAD)/$$case.log)"; \
	done
	grep -q "has no section '$(HANDOFF_V21_SECTION)'" $(HANDOFF_V21_BAD)/notes.log
	grep -q "has no table of the budgets before and after their revision" $(HANDOFF_V21_BAD)/unrevised.log
	grep -q "the budget table in '$(HANDOFF_V21_SECTION)' has no row for elem_$$" $(HANDOFF_V21_BAD)/no_elem.log
	@echo "HANDOFF V21 BAD INPUTS REJECTED"
