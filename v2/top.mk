# Release 2.0 top: the whole flow from the release 2.0 RTL on the partition's views

# Partition views
# The abstract, timing models, latency files and GDS come from the release 2.0 partition.
# Another partition build with the same files, such as release 1.3's, serves while it is
# built, since the abstract is release 1.0's in every release. The views are no
# prerequisites, so that the top never starts a partition's rules: their contents go into
# the stamps, and the partition is built first.
V2_TOP_VIEWS ?= $(V2_PARTITION)
V2_TOP_LEF = $(V2_TOP_VIEWS)/dbf_partition.lef
V2_TOP_LIBS = $(V2_TOP_VIEWS)/dbf_partition_slow.lib $(V2_TOP_VIEWS)/dbf_partition_fast.lib
V2_TOP_LATENCY = $(V2_TOP_VIEWS)/dbf_partition_slow.latency $(V2_TOP_VIEWS)/dbf_partition_fast.latency
v2_top_views = cat $(1) | sha256sum

V2_TOP_SETUP := $(FLOW_COMMON) v2/top_stage.tcl flow/settings/dbf_top.tcl sdc/dbf_top.func.sdc \
  sdc/dbf_top.shift.sdc sdc/dbf_top.ports.sdc
V2_TOP_ENV = LEVEL=dbf_top BUILD_DIR=$(V2_TOP) NUM_CORES=$(FLOW_THREADS) PARTITION_VIEWS=$(V2_TOP_VIEWS)
# Run a flow script on the partition views
v2_top_stage = $(V2_TOP_ENV) $(2) STAGE_SCRIPT=$(1) openroad -no_init -exit v2/top_stage.tcl

.PHONY: v2-top v2-top-synth v2-top-place v2-top-cts v2-top-route
.NOTINTERMEDIATE: $(V2_TOP)/%.odb $(V2_TOP)/%.stamp $(V2_TOP)/scan/4_scan.odb

v2-top-synth: $(V2_TOP)/1_synth.v
v2-top-place: $(V2_TOP)/4_place.odb
v2-top-cts: $(V2_TOP)/5_cts.odb
v2-top-route: $(V2_TOP)/6_route.odb
v2-top: $(V2_TOP)/final.gds

# Synthesis
# The partition is a black box here, so its views play no part
V2_TOP_RTL = $(sort $(wildcard $(V2_SOURCE)/rtl/*.sv))
$(V2_TOP)/synth.stamp: $(V2_SOURCE)/patched.stamp flow/synth.tcl flow/kit.tcl flow/abc.script \
  flow/settings/dbf_top.tcl FORCE
	$(call stamp,yosys -V; sha256sum $(V2_TOP_RTL))
$(V2_TOP)/1_synth.v: $(V2_TOP)/synth.stamp
	LEVEL=dbf_top BUILD_DIR=$(@D) NUM_CORES=$(FLOW_THREADS) RTL_FILES="$(V2_TOP_RTL)" TMPDIR=/tmp \
	  yosys -c flow/synth.tcl > $(@D)/synth.log

# Floorplan and power grid
# The top keeps release 1.0's floorplan only on release 1.0's abstract
$(V2_TOP)/floorplan.stamp: $(V2_TOP)/1_synth.v flow/floorplan.tcl $(V2_TOP_SETUP) FORCE
	$(call stamp,openroad -version; $(call v2_top_views,$(V2_TOP_LEF)))
$(V2_TOP)/2_floorplan.odb: $(V2_TOP)/floorplan.stamp
	@echo "Comparing the partition's abstract with release 1.0's"
	$(call release_1_0_lef,$(V2_TOP_LEF)) || { echo "the partition's abstract differs from release 1.0's"; exit 1; }
	$(call v2_top_stage,flow/floorplan.tcl) > $(@D)/floorplan.log
$(V2_TOP)/pdn.stamp: $(V2_TOP)/2_floorplan.odb flow/pdn.tcl $(V2_TOP_SETUP) FORCE
	$(call stamp,openroad -version)
$(V2_TOP)/3_pdn.odb: $(V2_TOP)/pdn.stamp
	$(call v2_top_stage,flow/pdn.tcl) > $(@D)/pdn.log

# Global placement and repair on the partition's timing models
$(V2_TOP)/place.stamp: $(V2_TOP)/3_pdn.odb flow/place.tcl $(V2_TOP_SETUP) FORCE
	$(call stamp,openroad -version; $(call v2_top_views,$(V2_TOP_LIBS)))
$(V2_TOP)/4_place.odb: $(V2_TOP)/place.stamp
	$(call v2_top_stage,flow/place.tcl) > $(@D)/place.log

# Scan chains of the top's own flops
# They are stitched in a folder of their own, since the spare stage then writes the stitched
# database that the tree starts from
V2_TOP_SCAN := $(V2_TOP)/scan
v2_top_scan_check = $(call v2_top_stage,scripts/check_scan.tcl,$(2)) > $(1); status=$$?; \
  grep -E '^(Spare flops|Chain|PASS|FAIL|SCAN|  )' $(1); if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi
$(V2_TOP_SCAN)/scan.stamp: $(V2_TOP)/4_place.odb flow/scan.tcl scripts/check_scan.tcl $(V2_TOP_SETUP) FORCE
	$(call stamp,openroad -version)
$(V2_TOP_SCAN)/4_scan.odb: $(V2_TOP_SCAN)/scan.stamp
	cp $(V2_TOP)/4_place.odb $(@D)/4_place.odb
	$(call v2_top_stage,flow/scan.tcl,BUILD_DIR=$(@D)) > $(@D)/scan.log || { tail $(@D)/scan.log; rm -f $@; exit 1; }
	$(call v2_top_scan_check,$(@D)/check_scan.log,BUILD_DIR=$(@D))

# Spare groups
# Groups in regions with registers on clk get a flop on the core clock and reset, stitched
# into a chain of clk. The others keep release 1.2's form, every input tied low.
$(V2_TOP)/spare.stamp: $(V2_TOP_SCAN)/4_scan.odb v2/top_spares.py spare/spares.tcl scripts/check_scan.tcl \
  $(V2_TOP_SETUP) FORCE
	$(call stamp,openroad -version)
$(V2_TOP)/4_scan.odb: $(V2_TOP)/spare.stamp
	SPARE_INPUT=$(V2_TOP_SCAN)/4_scan.odb BUILD_DIR=$(@D) openroad -python -exit v2/top_spares.py \
	  > $(@D)/spares.log 2>&1 || { grep -v swig $(@D)/spares.log | tail; rm -f $@; exit 1; }
	grep '^Spares: [0-9]' $(@D)/spares.log
	$(call v2_top_scan_check,$(@D)/check_scan.log,SCAN_ODB=$@)

# Clock tree and repair, with the partitions' clock feeds, then far sinks moved to nearer
# leaves
$(V2_TOP)/cts.stamp: $(V2_TOP)/4_scan.odb flow/cts.tcl flow/cts_top.tcl v2/clock_leaves.tcl $(V2_TOP_SETUP) FORCE
	$(call stamp,openroad -version)
$(V2_TOP)/5_cts.odb: $(V2_TOP)/cts.stamp
	$(call v2_top_stage,flow/cts.tcl) > $(@D)/cts.log
	BUILD_DIR=$(@D) openroad -no_init -exit v2/clock_leaves.tcl > $(@D)/clock_leaves.log \
	  || { tail $(@D)/clock_leaves.log; rm -f $@; exit 1; }
	grep '^Clock leaves' $(@D)/clock_leaves.log

# Global route, repair, antennas and detailed route
# Each round extracts the routed database and routes again the spare tie nets that the
# extraction splits (v2/tie_routes.tcl)
$(V2_TOP)/route.stamp: $(V2_TOP)/5_cts.odb flow/route.tcl flow/extract.tcl v2/split_nets.py v2/tie_routes.tcl \
  $(V2_TOP_SETUP) FORCE
	$(call stamp,openroad -version)
$(V2_TOP)/6_route.odb: $(V2_TOP)/route.stamp
	$(call v2_top_stage,flow/route.tcl) > $(@D)/route.log
	for round in 1 2 3; do \
	  $(call v2_top_stage,flow/extract.tcl,EXTRACT_INPUT=6_route.odb EXTRACT_OUTPUT=route_check.spef) \
	    > $(@D)/route_check_$$round.log || { rm -f $@; exit 1; }; \
	  $(PYTHON) v2/split_nets.py $(@D)/route_check.spef --out $(@D)/split_nets.txt > $(@D)/split_nets_$$round.log \
	    || { cat $(@D)/split_nets_$$round.log; rm -f $@; exit 1; }; \
	  cat $(@D)/split_nets_$$round.log; \
	  test -s $(@D)/split_nets.txt || exit 0; \
	  $(call v2_top_stage,v2/tie_routes.tcl,SPLIT_NETS=$(@D)/split_nets.txt) > $(@D)/tie_routes_$$round.log \
	    || { tail $(@D)/tie_routes_$$round.log; rm -f $@; exit 1; }; \
	  grep '^Tie routes' $(@D)/tie_routes_$$round.log; \
	done; \
	echo "split nets remain after three rounds"; rm -f $@; exit 1

# Clock alignment on the partition's latency files, then the antenna change
# The routed database is extracted in a session of its own, and the top's register tree
# and the partitions' feeds are padded against the partitions' mean register latency
$(V2_TOP)/eco.stamp: $(V2_TOP)/6_route.odb flow/extract.tcl flow/clock_align.tcl flow/cts_top.tcl \
  flow/settings/dbf_top.align.tcl flow/eco.tcl $(V2_TOP_SETUP) FORCE
	$(call stamp,openroad -version; $(call v2_top_views,$(V2_TOP_LATENCY)))
$(V2_TOP)/6_eco.odb: $(V2_TOP)/eco.stamp
	$(call v2_top_stage,flow/extract.tcl,EXTRACT_INPUT=6_route.odb EXTRACT_OUTPUT=6_route.spef) > $(@D)/extract.log
	$(call v2_top_stage,flow/clock_align.tcl) > $(@D)/clock_align.log
	$(call v2_top_stage,flow/eco.tcl,ECO_INPUT=6_clock.odb) > $(@D)/eco.log

# Fill, final database, DEF, netlist and parasitics
$(V2_TOP)/finish.stamp: $(V2_TOP)/6_eco.odb flow/finish.tcl $(V2_TOP_SETUP) FORCE
	$(call stamp,openroad -version)
$(V2_TOP)/7_final.odb: $(V2_TOP)/finish.stamp
	$(call v2_top_stage,flow/finish.tcl) > $(@D)/finish.log
$(V2_TOP)/7_final.def $(V2_TOP)/7_final.v $(V2_TOP)/7_final.spef: $(V2_TOP)/7_final.odb ;

# Stream the top with the partition's GDS, listed first so that its cells come from it
$(V2_TOP)/gds.stamp: $(V2_TOP)/7_final.odb flow/gds.py FORCE
	$(call stamp,klayout -v; $(call v2_top_views,$(V2_TOP_LEF) $(V2_TOP_VIEWS)/final.gds))
$(V2_TOP)/final.gds: $(V2_TOP)/gds.stamp
	$(call eco_gds,dbf_top,$(KIT_LEFS) $(V2_TOP_LEF),$(V2_TOP_VIEWS)/final.gds $(KIT_GDS))

# Sign-off of the top, which reads the partition's report
.PHONY: v2-signoff-top
v2-signoff-top: v2-top
	signoff run signoff/dbf_top_v2.toml --out $(V2)/signoff/dbf_top

# Flat timing on both levels' sign-off netlists and parasitics
.PHONY: v2-flat-timing
v2-flat-timing:
	$(MAKE) --no-print-directory flat-timing BUILD=$(V2) FLAT_JOBS=$(FLAT_JOBS)

# Own checks of the top
# The floorplan is checked on the final database, the chains on the stitched one before
# the tree, the spread on the final one under each of its keys, and the scan shift bench
# on both final netlists. The benches run on the release 2.0 RTL and its tests.
.PHONY: v2-check-floorplan-top v2-scan-structure-top v2-scan-shift-top v2-spares-cover-top
.PHONY: v2-spares-flops-top v2-ir-levels v2-latency v2-fourstate v2-top-checks
V2_TOP_CHECKS := $(V2)/checks/dbf_top
v2-check-floorplan-top:
	mkdir -p $(V2_TOP_CHECKS)
	$(call v2_top_stage,scripts/check_floorplan.tcl,SETTINGS=flow/settings/dbf_top.tcl DATABASE=$(V2_TOP)/7_final.odb) \
	  > $(V2_TOP_CHECKS)/floorplan.log; status=$$?; \
	  grep -E '^(Checking|PASS|FAIL|FLOORPLAN|  )' $(V2_TOP_CHECKS)/floorplan.log; exit $$status

v2-scan-structure-top:
	mkdir -p $(V2_TOP_CHECKS)
	$(call v2_top_stage,scripts/check_scan.tcl,NUM_CORES=1 SCAN_ODB=$(V2_TOP)/4_scan.odb) \
	  > $(V2_TOP_CHECKS)/scan_structure.log; status=$$?; \
	  grep -E '^(Spare flops|Chain|PASS|FAIL|SCAN|  )' $(V2_TOP_CHECKS)/scan_structure.log; exit $$status

v2-scan-shift-top:
	$(PYTHON) tests/scan/scan_shift.py --netlist $(V2_TOP)/7_final.v --netlist $(V2_TOP_VIEWS)/7_final.v \
	  --top dbf_top --work $(V2)/scan/dbf_top

v2_top_spread = LEVEL=dbf_top NUM_CORES=1 SPARE_ODB=$(V2_TOP)/7_final.odb SPREAD_KEY=$(1) \
  openroad -no_init -exit scripts/check_spares.tcl > $(V2_TOP_CHECKS)/spread_$(1).log
v2-spares-cover-top v2-spares-flops-top: v2-spares-%-top:
	mkdir -p $(V2_TOP_CHECKS)
	$(call v2_top_spread,$*); status=$$?; sed -n '/^\(PASS\|FAIL\|Other key\) /,$$p' $(V2_TOP_CHECKS)/spread_$*.log; \
	  echo "Report in $(V2_TOP_CHECKS)/spread_$*.log"; exit $$status

v2-ir-levels:
	$(PYTHON) scripts/check_ir_levels.py --partition $(V2)/signoff/dbf_partition/report.json \
	  --top $(V2)/signoff/dbf_top/report.json --suffix _v2

V2_BENCH_ARGUMENTS = TOP_DESIGN=v2/designs/dbf_top.json TOP_TESTS=$(V2_SOURCE)/tests
v2-latency: v2-source
	$(MAKE) --no-print-directory latency $(V2_BENCH_ARGUMENTS) LATENCY=$(V2_TOP_CHECKS)/latency
v2-fourstate: v2-source
	$(MAKE) --no-print-directory fourstate $(V2_BENCH_ARGUMENTS) FOURSTATE=$(V2_TOP_CHECKS)/fourstate

# Every own check of the top
# A spread check that fails with its row in signoff/pending leaves the checks open
V2_TOP_CHECK_TARGETS := v2-check-floorplan-top v2-scan-structure-top v2-scan-shift-top v2-spares-cover-top \
  v2-spares-flops-top v2-ir-levels v2-latency v2-fourstate v2-flat-timing
v2-top-checks:
	@status=0; open=0; \
	for check in $(V2_TOP_CHECK_TARGETS); do \
	  echo "Running $$check"; \
	  $(MAKE) --no-print-directory $$check && continue; \
	  if grep -q "^$$check " signoff/pending; then echo "OPEN $$check, listed in signoff/pending"; open=1; \
	  else echo "FAIL $$check"; status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "V2 TOP CHECKS FAIL"; exit 1; fi; \
	if [ $$open -ne 0 ]; then echo "V2 TOP CHECKS OPEN"; else echo "V2 TOP CHECKS PASS"; fi
