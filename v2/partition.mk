# Release 2.0 partition

V2_PARTITION_ENV = LEVEL=dbf_partition BUILD_DIR=$(V2_PARTITION) NUM_CORES=$(FLOW_THREADS)
V2_PARTITION_SETUP := $(FLOW_COMMON) flow/settings/dbf_partition.tcl sdc/dbf_partition.func.sdc \
  sdc/dbf_partition.shift.sdc sdc/dbf_partition.ports.sdc

.PHONY: v2-synth-partition v2-place-partition v2-spares-partition v2-scan-partition v2-cts-partition
.PHONY: v2-route-partition v2-finish-partition v2-partition
.NOTINTERMEDIATE: $(V2_PARTITION)/%.stamp $(V2_PARTITION)/%.odb $(V2_PARTITION)/1_synth.v

v2-synth-partition: $(V2_PARTITION)/1_synth.v
v2-place-partition: $(V2_PARTITION)/4_1_place.odb
v2-spares-partition: $(V2_PARTITION)/4_place.odb
v2-scan-partition: $(V2_PARTITION)/4_scan.odb
v2-cts-partition: $(V2_PARTITION)/5_cts.odb
v2-route-partition: $(V2_PARTITION)/6_route.odb
v2-finish-partition: $(V2_PARTITION)/final.gds

# Synthesis of the patched RTL
# The copy's files are listed when the recipe runs, after the copy is written, and their
# contents go into the stamp
V2_RTL = $(sort $(wildcard $(V2_SOURCE)/rtl/*.sv))
$(V2_PARTITION)/synth.stamp: $(V2_SOURCE)/patched.stamp flow/synth.tcl flow/kit.tcl flow/abc.script \
  flow/settings/dbf_partition.tcl FORCE
	$(call stamp,yosys -V; sha256sum $(V2_RTL))
$(V2_PARTITION)/1_synth.v: $(V2_PARTITION)/synth.stamp
	$(V2_PARTITION_ENV) RTL_FILES="$(V2_RTL)" TMPDIR=/tmp yosys -c flow/synth.tcl > $(@D)/synth.log

# Floorplan, macros and scan flops, with release 1.0's settings
$(V2_PARTITION)/floorplan.stamp: $(V2_PARTITION)/1_synth.v flow/floorplan.tcl $(V2_PARTITION_SETUP) FORCE
	$(call stamp,openroad -version)
$(V2_PARTITION)/2_floorplan.odb: $(V2_PARTITION)/floorplan.stamp
	$(V2_PARTITION_ENV) openroad -no_init -exit flow/floorplan.tcl > $(@D)/floorplan.log

# Power grid
$(V2_PARTITION)/pdn.stamp: $(V2_PARTITION)/2_floorplan.odb flow/pdn.tcl $(V2_PARTITION_SETUP) FORCE
	$(call stamp,openroad -version)
$(V2_PARTITION)/3_pdn.odb: $(V2_PARTITION)/pdn.stamp
	$(V2_PARTITION_ENV) openroad -no_init -exit flow/pdn.tcl > $(@D)/pdn.log

# Global placement and repair, with release 1.0's pins
# flow/place.tcl writes 4_place.odb, which is kept as 4_1_place.odb: the name 4_place.odb
# belongs to the placement with spares, which the scan stage reads. Release 1.0's placed
# database is built first where it is missing, and stamped by content.
$(V2_PARTITION)/place.stamp: $(V2_PARTITION)/3_pdn.odb v2/place.tcl flow/place.tcl $(V2_PARTITION_SETUP) FORCE \
  | $(PARTITION)/4_place.odb
	$(call stamp,openroad -version; sha256sum $(PARTITION)/4_place.odb)
$(V2_PARTITION)/4_1_place.odb: $(V2_PARTITION)/place.stamp
	$(V2_PARTITION_ENV) PIN_DATABASE=$(PARTITION)/4_place.odb openroad -no_init -exit v2/place.tcl > $(@D)/place.log
	mv $(@D)/4_place.odb $@
	mv $(@D)/4_place.def $(@D)/4_1_place.def

# Spare groups after global placement, before the scan stage and the clock tree
$(V2_PARTITION)/spares.stamp: $(V2_PARTITION)/4_1_place.odb v2/spares.tcl spare/spares.tcl $(V2_PARTITION_SETUP) FORCE
	$(call stamp,openroad -version)
$(V2_PARTITION)/4_place.odb: $(V2_PARTITION)/spares.stamp
	$(V2_PARTITION_ENV) openroad -no_init -exit v2/spares.tcl > $(@D)/spares.log || { tail $(@D)/spares.log; rm -f $@; exit 1; }
	grep '^Spares: [0-9]* groups' $(@D)/spares.log

# Scan chains, with the spare flops among the clk flops, then the chain trace
$(V2_PARTITION)/scan.stamp: $(V2_PARTITION)/4_place.odb flow/scan.tcl scripts/check_scan.tcl v2/spare_flops.tcl \
  $(V2_PARTITION_SETUP) FORCE
	$(call stamp,openroad -version)
$(V2_PARTITION)/4_scan.odb: $(V2_PARTITION)/scan.stamp
	$(V2_PARTITION_ENV) openroad -no_init -exit flow/scan.tcl > $(@D)/scan.log || { tail $(@D)/scan.log; rm -f $@; exit 1; }
	$(V2_PARTITION_ENV) openroad -no_init -exit scripts/check_scan.tcl > $(@D)/check_scan.log; status=$$?; \
	  grep -E '^(Spare|Chain|PASS|FAIL|SCAN|  )' $(@D)/check_scan.log; \
	  if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi

# Clock tree and timing repair at both corners
$(V2_PARTITION)/cts.stamp: $(V2_PARTITION)/4_scan.odb flow/cts.tcl $(V2_PARTITION_SETUP) FORCE
	$(call stamp,openroad -version)
$(V2_PARTITION)/5_cts.odb: $(V2_PARTITION)/cts.stamp
	$(V2_PARTITION_ENV) openroad -no_init -exit flow/cts.tcl > $(@D)/cts.log

# Global route, repair, antennas and detailed route
$(V2_PARTITION)/route.stamp: $(V2_PARTITION)/5_cts.odb flow/route.tcl $(V2_PARTITION_SETUP) FORCE
	$(call stamp,openroad -version)
$(V2_PARTITION)/6_route.odb: $(V2_PARTITION)/route.stamp
	$(V2_PARTITION_ENV) openroad -no_init -exit flow/route.tcl > $(@D)/route.log

# A buffer beside each gate that still breaks an antenna rule
# flow/eco.tcl writes 6_eco.odb, which is kept as 6_1_eco.odb for the clock reach change
$(V2_PARTITION)/eco.stamp: $(V2_PARTITION)/6_route.odb flow/eco.tcl $(V2_PARTITION_SETUP) FORCE
	$(call stamp,openroad -version)
$(V2_PARTITION)/6_1_eco.odb: $(V2_PARTITION)/eco.stamp
	$(V2_PARTITION_ENV) ECO_INPUT=6_route.odb openroad -no_init -exit flow/eco.tcl > $(@D)/eco.log
	mv $(@D)/6_eco.odb $@

# A buffer halfway to clock sinks far from their driver, whose slew sign-off holds
$(V2_PARTITION)/clock_reach.stamp: $(V2_PARTITION)/6_1_eco.odb v2/clock_reach.tcl $(V2_PARTITION_SETUP) FORCE
	$(call stamp,openroad -version)
$(V2_PARTITION)/6_eco.odb: $(V2_PARTITION)/clock_reach.stamp
	$(V2_PARTITION_ENV) openroad -no_init -exit v2/clock_reach.tcl > $(@D)/clock_reach.log \
	  || { grep -v swig $(@D)/clock_reach.log | tail; rm -f $@; exit 1; }
	grep '^Clock reach' $(@D)/clock_reach.log

# Fill, final database, DEF, netlist and parasitics
$(V2_PARTITION)/finish.stamp: $(V2_PARTITION)/6_eco.odb flow/finish.tcl $(V2_PARTITION_SETUP) FORCE
	$(call stamp,openroad -version)
$(V2_PARTITION)/7_final.odb: $(V2_PARTITION)/finish.stamp
	$(V2_PARTITION_ENV) openroad -no_init -exit flow/finish.tcl > $(@D)/finish.log
$(V2_PARTITION)/7_final.def $(V2_PARTITION)/7_final.v $(V2_PARTITION)/7_final.spef: $(V2_PARTITION)/7_final.odb ;

# GDS from the DEF, with the kit's cell and SRAM layouts
$(V2_PARTITION)/final.gds: $(V2_PARTITION)/7_final.odb flow/gds.py
	$(call eco_gds,dbf_partition,$(KIT_LEFS),$(KIT_GDS))

# Abstract and a timing model for each corner, each in a session of its own
# The abstract must stay release 1.0's, byte for byte, so that the top's floorplan stands
V2_PARTITION_VIEWS := $(V2_PARTITION)/dbf_partition.lef $(V2_PARTITION)/dbf_partition_slow.lib \
  $(V2_PARTITION)/dbf_partition_typ.lib $(V2_PARTITION)/dbf_partition_fast.lib
$(V2_PARTITION)/views.stamp: $(V2_PARTITION)/7_final.odb flow/views.tcl $(V2_PARTITION_SETUP) FORCE
	$(call stamp,openroad -version)
$(V2_PARTITION)/dbf_partition.lef: $(V2_PARTITION)/views.stamp
	$(V2_PARTITION_ENV) VIEW=lef openroad -no_init -exit flow/views.tcl > $(@D)/views_lef.log
	$(call release_1_0_lef,$@) \
	  || { echo "the release 2.0 abstract differs from release 1.0's"; rm -f $@; exit 1; }
$(V2_PARTITION)/dbf_partition_%.lib: $(V2_PARTITION)/views.stamp
	$(V2_PARTITION_ENV) VIEW=$* openroad -no_init -exit flow/views.tcl > $(@D)/views_$*.log

# Mean register latency at each corner, for the top's clock alignment
V2_PARTITION_LATENCY := $(V2_PARTITION)/dbf_partition_slow.latency $(V2_PARTITION)/dbf_partition_fast.latency
$(V2_PARTITION)/latency.stamp: $(V2_PARTITION)/7_final.odb flow/latency.tcl $(V2_PARTITION_SETUP) FORCE
	$(call stamp,openroad -version)
$(V2_PARTITION)/dbf_partition_%.latency: $(V2_PARTITION)/latency.stamp
	$(V2_PARTITION_ENV) VIEW=$* openroad -no_init -exit flow/latency.tcl > $(@D)/latency_$*.log

v2-partition: $(V2_PARTITION)/final.gds $(V2_PARTITION_VIEWS) $(V2_PARTITION_LATENCY)

# Clock latency against release 1.0
# Every clk register and the port registers, at both corners, timed the same way on both
# releases' final databases. Release 1.0's figures are committed in v2/latency_1.0, written
# by v2-partition-latency-1.0 from release 1.0's build, whose mean must come out as its
# latency file gives it.
.PHONY: v2-partition-latency v2-partition-latency-1.0
V2_LATENCY := $(V2)/latency
# The tree's target is release 1.0's insertion delay, held as releases 1.1 to 1.3 held it
V2_LATENCY_LIMIT_PS ?= 5
v2_latency = LATENCY_DATABASE=$(1)/7_final.odb LATENCY_SPEF=$(1)/7_final.spef LATENCY_CORNER=$(2) \
  LATENCY_OUT=$(3).txt openroad -no_init -exit v2/latency.tcl > $(3).log || { tail -n 3 $(3).log; exit 1; }
v2-partition-latency: $(V2_PARTITION)/7_final.odb
	rm -rf $(V2_LATENCY)
	mkdir -p $(V2_LATENCY)
	$(call v2_latency,$(V2_PARTITION),slow,$(V2_LATENCY)/2.0_slow)
	$(call v2_latency,$(V2_PARTITION),fast,$(V2_LATENCY)/2.0_fast)
	@for corner in slow fast; do \
	  test -s v2/latency_1.0/$$corner.txt || { echo "no release 1.0 figures v2/latency_1.0/$$corner.txt"; exit 1; }; \
	  awk -v corner=$$corner 'FNR == NR && !/^#/ { start[$$1] = $$2; count[$$1] = $$3; next } FNR == NR { next } \
	    !($$1 in start) { print "no release 1.0 figure for " $$1; bad = 1; next } \
	    { printf "%-17s at %s: release 1.0 %.4f ns over %d, release 2.0 %.4f ns over %d, %+.1f ps\n", \
	        $$1, corner, start[$$1], count[$$1], $$2, $$3, 1000 * ($$2 - start[$$1]) } END { exit bad }' \
	    v2/latency_1.0/$$corner.txt $(V2_LATENCY)/2.0_$$corner.txt || exit 1; \
	done
	@status=0; for corner in slow fast; do \
	  awk -v corner=$$corner -v limit=$(V2_LATENCY_LIMIT_PS) '$$1 == "registers" && FNR == NR { start = $$2; next } \
	    $$1 == "registers" { shift = 1000 * ($$2 - start) } \
	    END { if (shift > limit || shift < -limit) { printf "FAIL mean clk latency at %s %+.1f ps from release 1.0, limit %d\n", \
	      corner, shift, limit; exit 1 } }' v2/latency_1.0/$$corner.txt $(V2_LATENCY)/2.0_$$corner.txt || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "V2 LATENCY FAIL"; exit 1; fi; echo "V2 LATENCY PASS"

v2-partition-latency-1.0: $(PARTITION)/7_final.odb
	mkdir -p $(V2_LATENCY)
	for corner in slow fast; do \
	  LATENCY_DATABASE=$(PARTITION)/7_final.odb LATENCY_SPEF=$(PARTITION)/7_final.spef LATENCY_CORNER=$$corner \
	    LATENCY_OUT=$(V2_LATENCY)/1.0_$$corner.txt openroad -no_init -exit v2/latency.tcl \
	    > $(V2_LATENCY)/1.0_$$corner.log || { tail -n 3 $(V2_LATENCY)/1.0_$$corner.log; exit 1; }; \
	  awk -v corner=$$corner 'FNR == NR && $$1 == "clk" { file = $$2 } FNR != NR && $$1 == "registers" { measured = $$2 } \
	    END { if (file == "" || file != measured) { \
	      printf "release 1.0 at %s: latency file %s, measured %s\n", corner, file, measured; exit 1 } }' \
	    $(PARTITION)/dbf_partition_$$corner.latency $(V2_LATENCY)/1.0_$$corner.txt || exit 1; \
	  { echo "# Written by make v2-partition-latency-1.0 from release 1.0's final partition (run p15)"; \
	    cat $(V2_LATENCY)/1.0_$$corner.txt; } > v2/latency_1.0/$$corner.txt; \
	done

# Own checks on the release 2.0 partition
# The floorplan and the scan chains are checked on the placed and stitched databases, the
# spread on the final one under its two keys, and the scan shift bench on the final netlist
.PHONY: v2-check-floorplan-partition v2-scan-structure-partition v2-scan-shift-partition
.PHONY: v2-spares-cover-partition v2-spares-flops-partition v2-scan-spare-bad v2-partition-checks
V2_CHECKS := $(V2)/checks/dbf_partition
v2-check-floorplan-partition: $(V2_PARTITION)/4_place.odb
	mkdir -p $(V2_CHECKS)
	LEVEL=dbf_partition SETTINGS=flow/settings/dbf_partition.tcl DATABASE=$(V2_PARTITION)/4_place.odb \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(V2_CHECKS)/floorplan.log; status=$$?; \
	  grep -E '^(Checking|PASS|FAIL|FLOORPLAN|  )' $(V2_CHECKS)/floorplan.log; exit $$status

v2_scan_check = LEVEL=dbf_partition BUILD_DIR=$(V2_PARTITION) NUM_CORES=1 SCAN_ODB=$(1) \
  openroad -no_init -exit scripts/check_scan.tcl > $(2)
v2-scan-structure-partition: $(V2_PARTITION)/4_scan.odb
	mkdir -p $(V2_CHECKS)
	$(call v2_scan_check,$(V2_PARTITION)/4_scan.odb,$(V2_CHECKS)/scan_structure.log); status=$$?; \
	  grep -E '^(Spare flops|Chain|PASS|FAIL|SCAN|  )' $(V2_CHECKS)/scan_structure.log; exit $$status

v2-scan-shift-partition: $(V2_PARTITION)/7_final.v
	$(PYTHON) tests/scan/scan_shift.py --netlist $(V2_PARTITION)/7_final.v --top dbf_partition \
	  --work $(V2)/scan/dbf_partition

v2_spread = LEVEL=dbf_partition NUM_CORES=1 SPARE_ODB=$(V2_PARTITION)/7_final.odb SPREAD_KEY=$(1) \
  openroad -no_init -exit scripts/check_spares.tcl > $(V2_CHECKS)/spread_$(1).log
v2-spares-cover-partition v2-spares-flops-partition: v2-spares-%-partition: $(V2_PARTITION)/7_final.odb
	mkdir -p $(V2_CHECKS)
	$(call v2_spread,$*); status=$$?; sed -n '/^\(PASS\|FAIL\|Other key\) /,$$p' $(V2_CHECKS)/spread_$*.log; \
	  echo "Report in $(V2_CHECKS)/spread_$*.log"; exit $$status

# The stitched database with a stitched spare flop's Q also on phase_reg's D, a functional
# load, must fail the chain trace on that flop, while the chains themselves still pass
V2_SCAN_SPARE_BAD := $(V2_CHECKS)/scan_spare_bad
v2-scan-spare-bad: $(V2_PARTITION)/4_scan.odb
	rm -rf $(V2_SCAN_SPARE_BAD)
	mkdir -p $(V2_SCAN_SPARE_BAD)
	echo 'set block [ord::get_db_block]; set flop [$$block findInst spare_0_flop]; \
	  set load [[$$block findInst phase_reg] findITerm D]; $$load disconnect; \
	  $$load connect [[$$flop findITerm Q] getNet]; \
	  puts "Spare flop [$$flop getName] drives phase_reg/D"; write_db $(V2_SCAN_SPARE_BAD)/loaded.odb' \
	  | openroad -no_init -exit -db $(V2_PARTITION)/4_scan.odb > $(V2_SCAN_SPARE_BAD)/load.log 2>&1
	grep "^Spare flop" $(V2_SCAN_SPARE_BAD)/load.log
	$(call v2_scan_check,$(V2_SCAN_SPARE_BAD)/loaded.odb,$(V2_SCAN_SPARE_BAD)/check.log); status=$$?; \
	  grep -E '^(Spare flops|Chain|PASS|FAIL|SCAN|  )' $(V2_SCAN_SPARE_BAD)/check.log; \
	  if [ $$status -eq 0 ]; then echo "the stitched spare flop with a functional load passed"; exit 1; fi
	grep -q "^  spare_0_flop has D tied and drives 1 functional loads (phase_reg/D)" $(V2_SCAN_SPARE_BAD)/check.log
	grep -q "^PASS scan chains" $(V2_SCAN_SPARE_BAD)/check.log
	tail -n 1 $(V2_SCAN_SPARE_BAD)/check.log | grep -qx "SCAN CHECK FAILED"
	@echo "SCAN SPARE BAD INPUT REJECTED"

# Every own check of the partition, then its bad input
v2-partition-checks:
	@status=0; \
	for check in v2-check-floorplan-partition v2-scan-structure-partition v2-scan-shift-partition \
	  v2-spares-cover-partition v2-spares-flops-partition v2-scan-spare-bad; do \
	  echo "Running $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "V2 PARTITION CHECKS FAIL"; exit 1; fi; \
	echo "V2 PARTITION CHECKS PASS"

# Sign-off of the partition, whose report the top reads
.PHONY: v2-signoff-partition
v2-signoff-partition: v2-partition
	signoff run signoff/dbf_partition_v2.toml --out $(V2)/signoff/dbf_partition
