# Release 1.1: element mute, as a functional change on release 1.0's databases

ECO := $(BUILD)/eco
ECO_SOURCE := $(ECO)/src
# Release 1.1 alone; eco/telemetry.patch is release 1.3's, applied after these by metal/metal.mk
ECO_PATCHES := eco/bench.patch eco/mute.patch
ECO_PARTITION := $(ECO)/dbf_partition
ECO_TOP := $(ECO)/dbf_top

.PHONY: eco-source eco-partition eco-top signoff-eco own-checks-eco own-checks-eco-bad
.PHONY: eco-latency-check eco-latency-bad scan-structure-bad release-1.0-check release-1.0 signoff-1.0 handoff-eco

# Patched copy of the frozen sources
# The RTL and bench of release 1.0 stay as they are, so that make keeps rebuilding the
# release 1.0 databases. The change is applied to a copy.
eco-source: $(ECO_SOURCE)/patched.stamp
$(ECO)/source.stamp: $(ECO_PATCHES) $(FLOW_RTL) $(wildcard tb/*.sv) $(wildcard tests/fourstate/*.sv) \
  $(wildcard tests/latency/*.sv) $(wildcard tests/scan/*) FORCE
	$(call stamp,patch --version | head -n 1)
$(ECO_SOURCE)/patched.stamp: $(ECO)/source.stamp
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl tb $(ECO_SOURCE)/
	cp -r tests/fourstate tests/latency tests/scan $(ECO_SOURCE)/tests/
	for file in $(ECO_PATCHES); do \
	  echo "Applying $$file"; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$file || exit 1; \
	done
	touch $@

# Release 1.0 files that its stages write beside their targets
$(PARTITION)/7_final.v: $(PARTITION)/7_final.odb ;
$(PARTITION)/7_final_slow.spef: $(PARTITION)/dbf_partition_slow.lib ;
$(PARTITION)/7_final_fast.spef: $(PARTITION)/dbf_partition_fast.lib ;
$(TOP)/7_final.def: $(TOP)/7_final.odb ;

# Synthesis of the patched RTL at both levels
# The copy's files are listed when the recipe runs, after the copy is written. Their
# contents go into the stamp, since the copy is written again whenever a source changes.
ECO_RTL = $(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv))
$(ECO_PARTITION)/synth.stamp $(ECO_TOP)/synth.stamp: $(ECO)/%/synth.stamp: $(ECO_SOURCE)/patched.stamp \
  flow/synth.tcl flow/kit.tcl flow/abc.script flow/settings/%.tcl FORCE
	$(call stamp,yosys -V; sha256sum $(ECO_RTL))
$(ECO_PARTITION)/1_synth.v $(ECO_TOP)/1_synth.v: $(ECO)/%/1_synth.v: $(ECO)/%/synth.stamp
	LEVEL=$* BUILD_DIR=$(@D) NUM_CORES=$(FLOW_THREADS) RTL_FILES="$(ECO_RTL)" TMPDIR=/tmp \
	  yosys -c flow/synth.tcl > $(@D)/synth.log

# Partition stages
ECO_ENV = LEVEL=dbf_partition BUILD_DIR=$(ECO_PARTITION) NUM_CORES=$(FLOW_THREADS)
ECO_SETUP := $(FLOW_COMMON) flow/settings/dbf_partition.tcl sdc/dbf_partition.func.sdc sdc/dbf_partition.shift.sdc \
  sdc/dbf_partition.ports.sdc

# Find the changed cones against release 1.0's final netlist
ECO_LIBERTY = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
$(ECO_PARTITION)/cones.stamp: $(PARTITION)/7_final.v $(ECO_PARTITION)/1_synth.v eco/cones.py FORCE
	$(call stamp,$(PYTHON) --version; sha256sum $(ECO_LIBERTY))
$(ECO_PARTITION)/cones.tcl: $(ECO_PARTITION)/cones.stamp
	$(PYTHON) eco/cones.py --start $(PARTITION)/7_final.v --patched $(ECO_PARTITION)/1_synth.v \
	  $(addprefix --liberty ,$(ECO_LIBERTY)) --out $@ > $(@D)/cones.log

# Change release 1.0's routed partition
# Every script of eco/ but the top's goes into the stamp, since eco/partition.tcl calls
# helpers of its own
ECO_SCRIPTS := eco/partition.tcl eco/spef_without.py
$(ECO_PARTITION)/eco.stamp: $(PARTITION)/7_final.odb $(PARTITION)/7_final_slow.spef $(PARTITION)/7_final_fast.spef \
  $(ECO_PARTITION)/cones.tcl $(ECO_SCRIPTS) $(ECO_SETUP) FORCE
	$(call stamp,openroad -version)
$(ECO_PARTITION)/6_eco.odb: $(ECO_PARTITION)/eco.stamp
	$(ECO_ENV) START_DIR=$(PARTITION) openroad -no_init -exit eco/partition.tcl > $(@D)/eco.log

# Fill, final database, DEF, netlist and parasitics
$(ECO_PARTITION)/finish.stamp: $(ECO_PARTITION)/6_eco.odb flow/finish.tcl $(ECO_SETUP) FORCE
	$(call stamp,openroad -version)
$(ECO_PARTITION)/7_final.odb: $(ECO_PARTITION)/finish.stamp
	$(ECO_ENV) openroad -no_init -exit flow/finish.tcl > $(@D)/finish.log
$(ECO_PARTITION)/7_final.def $(ECO_PARTITION)/7_final.v: $(ECO_PARTITION)/7_final.odb ;

# Stream a level's GDS from the DEF beside it: design, abstracts, layouts
eco_gds = klayout -zz -r flow/gds.py -rd design=$(1) -rd def_file=$(@D)/7_final.def -rd out=$@ \
  -rd lefs="$(2)" -rd gds_files="$(3)" > $(@D)/gds.log 2>&1 || { tail $(@D)/gds.log; rm -f $@; exit 1; }
$(ECO_PARTITION)/final.gds: $(ECO_PARTITION)/7_final.odb flow/gds.py
	$(call eco_gds,dbf_partition,$(KIT_LEFS),$(KIT_GDS))

# Abstract and a timing model for each corner, each in a session of its own
ECO_PARTITION_VIEWS := $(ECO_PARTITION)/dbf_partition.lef $(ECO_PARTITION)/dbf_partition_slow.lib \
  $(ECO_PARTITION)/dbf_partition_typ.lib $(ECO_PARTITION)/dbf_partition_fast.lib
$(ECO_PARTITION)/views.stamp: $(ECO_PARTITION)/7_final.odb flow/views.tcl $(ECO_SETUP) FORCE
	$(call stamp,openroad -version)
$(ECO_PARTITION)/dbf_partition.lef: $(ECO_PARTITION)/views.stamp
	$(ECO_ENV) VIEW=lef openroad -no_init -exit flow/views.tcl > $(@D)/views_lef.log
$(ECO_PARTITION)/dbf_partition_%.lib: $(ECO_PARTITION)/views.stamp
	$(ECO_ENV) VIEW=$* openroad -no_init -exit flow/views.tcl > $(@D)/views_$*.log

# Mean register latency at each corner
ECO_PARTITION_LATENCY := $(ECO_PARTITION)/dbf_partition_slow.latency $(ECO_PARTITION)/dbf_partition_fast.latency
$(ECO_PARTITION)/latency.stamp: $(ECO_PARTITION)/7_final.odb flow/latency.tcl $(ECO_SETUP) FORCE
	$(call stamp,openroad -version)
$(ECO_PARTITION)/dbf_partition_%.latency: $(ECO_PARTITION)/latency.stamp
	$(ECO_ENV) VIEW=$* openroad -no_init -exit flow/latency.tcl > $(@D)/latency_$*.log

eco-partition: $(ECO_PARTITION)/final.gds $(ECO_PARTITION_VIEWS) $(ECO_PARTITION_LATENCY)

# Top
# The top keeps release 1.0's layout: eco/top.tcl reads its DEF on the changed partition's
# abstract, which must be release 1.0's byte for byte. The stage depends on release 1.0's
# files and the abstract alone, never on the changed partition's timing models, so that a
# new model cannot send the top back through its flow.
$(ECO_TOP)/top.stamp: $(TOP)/7_final.def $(PARTITION)/dbf_partition.lef $(ECO_PARTITION)/dbf_partition.lef \
  eco/top.tcl $(FLOW_COMMON) flow/settings/dbf_top.tcl FORCE
	$(call stamp,openroad -version)
$(ECO_TOP)/7_final.odb: $(ECO_TOP)/top.stamp
	@echo "Comparing the changed partition's abstract with release 1.0's"
	cmp $(PARTITION)/dbf_partition.lef $(ECO_PARTITION)/dbf_partition.lef \
	  || { echo "the changed partition's abstract differs from release 1.0's, so the top cannot be kept"; exit 1; }
	LEVEL=dbf_top BUILD_DIR=$(@D) NUM_CORES=$(FLOW_THREADS) START_DIR=$(TOP) \
	  PARTITION_LEF=$(ECO_PARTITION)/dbf_partition.lef openroad -no_init -exit eco/top.tcl > $(@D)/top.log
$(ECO_TOP)/7_final.def $(ECO_TOP)/7_final.v $(ECO_TOP)/7_final.spef: $(ECO_TOP)/7_final.odb ;

# Stream the top again with the changed partition's GDS, listed first so that its cells
# come from it
$(ECO_TOP)/final.gds: $(ECO_TOP)/7_final.odb $(ECO_PARTITION)/final.gds flow/gds.py
	$(call eco_gds,dbf_top,$(KIT_LEFS) $(ECO_PARTITION)/dbf_partition.lef,$(ECO_PARTITION)/final.gds $(KIT_GDS))

eco-top: $(ECO_TOP)/1_synth.v $(ECO_TOP)/final.gds

# Sign-off of both changed levels, the partition first, since the top reads its verdict
signoff-eco: eco-partition eco-top
	signoff run signoff/dbf_partition_eco.toml --out $(ECO)/signoff/dbf_partition; status=$$?; \
	  signoff run signoff/dbf_top_eco.toml --out $(ECO)/signoff/dbf_top || status=1; \
	  exit $$status

# Own checks on the changed databases and the patched RTL
# The build has no placed or stitched database of its own, so the floorplan and the scan
# chains are checked on the final ones, through the cells that repair put on the links.
# The latency of the partition's clock tree is held to release 1.0's last.
ECO_OWN_CHECKS = BUILD=$(ECO) REPORT_SUFFIX=_eco FLOORPLAN_DATABASE=7_final.odb SCAN_DATABASE=7_final.odb \
  SCAN_LINK_CELLS="sg13g2_buf_* sg13g2_dlygate*" TOP_DESIGN=eco/designs/dbf_top.json TOP_TESTS=$(ECO_SOURCE)/tests
# The mutants of the mute logic and release 1.0's bench on the patched RTL come last.
own-checks-eco: eco-source
	MAKE="$(MAKE)" $(ECO_OWN_CHECKS) scripts/own_checks.sh; status=$$?; \
	  $(MAKE) --no-print-directory eco-latency-check || status=1; \
	  $(MAKE) --no-print-directory eco-mutants || status=1; \
	  $(MAKE) --no-print-directory eco-bench-1.0 || status=1; \
	  if [ $$status -eq 0 ]; then echo "OWN CHECKS ECO PASS"; else echo "OWN CHECKS ECO FAIL"; fi; \
	  exit $$status

# The changed partition's mean register latency against release 1.0's, by clock and corner
# The top's clock alignment was made for release 1.0's latency, and holds within 5 ps.
LATENCY_START ?= $(PARTITION)
LATENCY_CHANGED ?= $(ECO_PARTITION)
eco-latency-check:
	@status=0; \
	for corner in slow fast; do \
	  awk -v corner=$$corner -v limit_ns=0.005 ' \
	    FNR == NR { start[$$1] = $$2; next } \
	    !($$1 in start) { print "FAIL " $$1 " at " corner ": no latency at the start"; failed = 1; next } \
	    { shift_ns = $$2 - start[$$1]; lines++; \
	      verdict = (shift_ns > limit_ns || shift_ns < -limit_ns) ? "FAIL" : "PASS"; \
	      if (verdict == "FAIL") failed = 1; \
	      printf "%s %s at %s: %.4f ns, start %.4f ns, %+.1f ps\n", verdict, $$1, corner, $$2, start[$$1], 1000 * shift_ns } \
	    END { if (!lines) { print "FAIL no latency at " corner; failed = 1 }; exit failed }' \
	    $(LATENCY_START)/dbf_partition_$$corner.latency $(LATENCY_CHANGED)/dbf_partition_$$corner.latency || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "LATENCY SHIFT FAIL"; exit 1; fi; \
	echo "LATENCY SHIFT PASS"

# Each own check of the change on a bad input: release 1.0's latency with clk 6 ps late,
# and the changed partition's final database and netlist each with one scan fault
ECO_BAD := $(ECO)/own_checks_bad
own-checks-eco-bad: eco-latency-bad
	$(MAKE) --no-print-directory scan-structure-bad scan-shift-bad BUILD=$(ECO)
eco-latency-bad:
	rm -rf $(ECO_BAD)/latency
	mkdir -p $(ECO_BAD)/latency
	awk '$$1 == "clk" { $$2 = sprintf("%.4f", $$2 + 0.006) } 1' $(PARTITION)/dbf_partition_slow.latency \
	  > $(ECO_BAD)/latency/dbf_partition_slow.latency
	cp $(PARTITION)/dbf_partition_fast.latency $(ECO_BAD)/latency/
	$(MAKE) --no-print-directory eco-latency-check LATENCY_CHANGED=$(ECO_BAD)/latency > $(ECO_BAD)/latency.log \
	  && { echo "the late clock passed"; exit 1; }; cat $(ECO_BAD)/latency.log
	grep -q "^FAIL clk at slow: .* +6.0 ps" $(ECO_BAD)/latency.log

# The partition's final database with one link cut before phase_reg must fail the chain
# trace. The cut goes in by the database's own calls, read from standard input.
SCAN_STRUCTURE_BAD := $(BUILD)/scan_structure_bad
SCAN_CUT_FLOP ?= phase_reg
scan-structure-bad:
	rm -rf $(SCAN_STRUCTURE_BAD)
	mkdir -p $(SCAN_STRUCTURE_BAD)
	echo '[[[ord::get_db_block] findInst $(SCAN_CUT_FLOP)] findITerm SCD] disconnect; write_db $(SCAN_STRUCTURE_BAD)/cut.odb' \
	  | openroad -no_init -exit -db $(PARTITION)/7_final.odb > $(SCAN_STRUCTURE_BAD)/cut.log 2>&1
	LEVEL=dbf_partition BUILD_DIR=$(PARTITION) NUM_CORES=1 SCAN_ODB=$(SCAN_STRUCTURE_BAD)/cut.odb \
	  SCAN_LINK_CELLS="sg13g2_buf_* sg13g2_dlygate*" openroad -no_init -exit scripts/check_scan.tcl \
	  > $(SCAN_STRUCTURE_BAD)/check.log; status=$$?; \
	  grep -E '^(Chain|PASS|FAIL|SCAN|  )' $(SCAN_STRUCTURE_BAD)/check.log; \
	  if [ $$status -eq 0 ]; then echo "the cut chain passed"; exit 1; fi
	grep -q "^  chain [0-9] breaks after [0-9]* flops on net" $(SCAN_STRUCTURE_BAD)/check.log
	tail -n 1 $(SCAN_STRUCTURE_BAD)/check.log | grep -qx "SCAN CHECK FAILED"

# Release 1.0 rebuilt
# Its files must equal the release build's byte for byte (eco/release_1.0.sha256, paths
# from the build folder). The change starts from these databases.
release-1.0-check:
	@echo "Comparing release 1.0's files in $(BUILD) with the release build"
	cd $(BUILD) && sha256sum --check --strict $(CURDIR)/eco/release_1.0.sha256
	@echo "RELEASE 1.0 CHECK PASS"

release-1.0: finish-partition views-partition $(PARTITION)/dbf_partition_slow.latency \
  $(PARTITION)/dbf_partition_fast.latency finish-top
	$(MAKE) --no-print-directory release-1.0-check

# Release 1.0's own sign-off: both levels built, judged and checked as at its release
signoff-1.0:
	FLOW_THREADS=$(FLOW_THREADS) scripts/signoff.sh 1.0

# Hand-off views of release 1.1
# The GDS headers keep release 1.1's date and the budgets come from its notes, so that later
# commits leave the hand-off as it was built (run h03).
# HANDOFF_REPEAT names a second folder that is built again and compared, as for release 1.0.
HANDOFF_ECO_RUN = BUILD=$(ECO) FLAT=$(ECO)/flat HANDOFF_BUDGETS=$(HANDOFF_BUDGETS_1.1) \
  HANDOFF_THREADS=$(HANDOFF_THREADS) PYTHON=$(PYTHON) \
  SOURCE_DATE_EPOCH=$(HANDOFF_DATE_1.1) scripts/handoff.sh
handoff-eco: $(HANDOFF_BUDGETS_1.1)
	HANDOFF=$(ECO)/handoff $(HANDOFF_ECO_RUN)
	$(if $(HANDOFF_REPEAT),HANDOFF=$(HANDOFF_REPEAT) $(HANDOFF_ECO_RUN))
	$(if $(HANDOFF_REPEAT),$(PYTHON) scripts/check_handoff.py compare $(ECO)/handoff $(HANDOFF_REPEAT))
include eco/tests.mk
