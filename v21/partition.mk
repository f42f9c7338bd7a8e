# Release 2.1 partition, 150 MHz

V21_PARTITION_ENV = LEVEL=dbf_partition_150 BUILD_DIR=$(V21_PARTITION) NUM_CORES=$(FLOW_THREADS)
V21_PARTITION_SETUP := $(FLOW_COMMON) flow/settings/dbf_partition.tcl flow/settings/dbf_partition_150.tcl \
  v21/sdc/dbf_partition.func.sdc sdc/dbf_partition.shift.sdc v21/sdc/dbf_partition.ports.sdc

.PHONY: v21-synth-partition v21-place-partition v21-spares-partition v21-scan-partition v21-cts-partition
.PHONY: v21-route-partition v21-finish-partition v21-partition
.NOTINTERMEDIATE: $(V21_PARTITION)/%.stamp $(V21_PARTITION)/%.odb $(V21_PARTITION)/1_synth.v

v21-synth-partition: $(V21_PARTITION)/1_synth.v
v21-place-partition: $(V21_PARTITION)/4_1_place.odb
v21-spares-partition: $(V21_PARTITION)/4_place.odb
v21-scan-partition: $(V21_PARTITION)/4_scan.odb
v21-cts-partition: $(V21_PARTITION)/5_cts.odb
v21-route-partition: $(V21_PARTITION)/6_route.odb
v21-finish-partition: $(V21_PARTITION)/final.gds

# Synthesis of the patched RTL
# The copy's files are listed when the recipe runs, after the copy is written, and their
# contents go into the stamp
V21_RTL = $(sort $(wildcard $(V21_SOURCE)/rtl/*.sv))
$(V21_PARTITION)/synth.stamp: $(V21_SOURCE)/patched.stamp flow/synth.tcl flow/kit.tcl flow/abc.script \
  flow/settings/dbf_partition.tcl flow/settings/dbf_partition_150.tcl FORCE
	$(call stamp,yosys -V; sha256sum $(V21_RTL))
$(V21_PARTITION)/1_synth.v: $(V21_PARTITION)/synth.stamp
	$(V21_PARTITION_ENV) RTL_FILES="$(V21_RTL)" TMPDIR=/tmp yosys -c flow/synth.tcl > $(@D)/synth.log

# Floorplan, macros and scan flops, with release 1.0's settings
$(V21_PARTITION)/floorplan.stamp: $(V21_PARTITION)/1_synth.v flow/floorplan.tcl $(V21_PARTITION_SETUP) FORCE
	$(call stamp,openroad -version)
$(V21_PARTITION)/2_floorplan.odb: $(V21_PARTITION)/floorplan.stamp
	$(V21_PARTITION_ENV) openroad -no_init -exit flow/floorplan.tcl > $(@D)/floorplan.log

# Power grid
$(V21_PARTITION)/pdn.stamp: $(V21_PARTITION)/2_floorplan.odb flow/pdn.tcl $(V21_PARTITION_SETUP) FORCE
	$(call stamp,openroad -version)
$(V21_PARTITION)/3_pdn.odb: $(V21_PARTITION)/pdn.stamp
	$(V21_PARTITION_ENV) openroad -no_init -exit flow/pdn.tcl > $(@D)/pdn.log

# Global placement and repair, with release 1.0's pins
# flow/place.tcl writes 4_place.odb, which is kept as 4_1_place.odb: the name 4_place.odb
# belongs to the placement with spares, which the scan stage reads. Release 1.0's placed
# database is built first where it is missing, and stamped by content.
$(V21_PARTITION)/place.stamp: $(V21_PARTITION)/3_pdn.odb v2/place.tcl flow/place.tcl $(V21_PARTITION_SETUP) FORCE \
  | $(PARTITION)/4_place.odb
	$(call stamp,openroad -version; sha256sum $(PARTITION)/4_place.odb)
$(V21_PARTITION)/4_1_place.odb: $(V21_PARTITION)/place.stamp
	$(V21_PARTITION_ENV) PIN_DATABASE=$(PARTITION)/4_place.odb openroad -no_init -exit v2/place.tcl > $(@D)/place.log
	mv $(@D)/4_place.odb $@
	mv $(@D)/4_place.def $(@D)/4_1_place.def

# Spare groups after global placement, before the scan stage and the clock tree
$(V21_PARTITION)/spares.stamp: $(V21_PARTITION)/4_1_place.odb v2/spares.tcl spare/spares.tcl $(V21_PARTITION_SETUP) FORCE
	$(call stamp,openroad -version)
$(V21_PARTITION)/4_place.odb: $(V21_PARTITION)/spares.stamp
	$(V21_PARTITION_ENV) openroad -no_init -exit v2/spares.tcl > $(@D)/spares.log || { tail $(@D)/spares.log; rm -f $@; exit 1; }
	grep '^Spares: [0-9]* groups' $(@D)/spares.log

# Scan chains, with the spare flops among the clk flops, then the chain trace
$(V21_PARTITION)/scan.stamp: $(V21_PARTITION)/4_place.odb flow/scan.tcl scripts/check_scan.tcl v2/spare_flops.tcl \
  $(V21_PARTITION_SETUP) FORCE
	$(call stamp,openroad -version)
$(V21_PARTITION)/4_scan.odb: $(V21_PARTITION)/scan.stamp
	$(V21_PARTITION_ENV) openroad -no_init -exit flow/scan.tcl > $(@D)/scan.log || { tail $(@D)/scan.log; rm -f $@; exit 1; }
	$(V21_PARTITION_ENV) openroad -no_init -exit scripts/check_scan.tcl > $(@D)/check_scan.log; status=$$?; \
	  grep -E '^(Spare|Chain|PASS|FAIL|SCAN|  )' $(@D)/check_scan.log; \
	  if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi

# Clock tree and timing repair at both corners
# Release 2.0's stage with the gated branches balanced into the register tree
# (v21/cts_balance.tcl) in place of the tree builder's padding
$(V21_PARTITION)/cts.stamp: $(V21_PARTITION)/4_scan.odb flow/cts.tcl flow/cts_top.tcl v21/cts.tcl v21/cts_balance.tcl \
  $(V21_PARTITION_SETUP) FORCE
	$(call stamp,openroad -version)
$(V21_PARTITION)/5_cts.odb: $(V21_PARTITION)/cts.stamp
	$(V21_PARTITION_ENV) openroad -no_init -exit v21/cts.tcl > $(@D)/cts.log

# Global route, repair, antennas and detailed route
$(V21_PARTITION)/route.stamp: $(V21_PARTITION)/5_cts.odb flow/route.tcl flow/settings/dbf_partition_150.route.tcl \
  $(V21_PARTITION_SETUP) FORCE
	$(call stamp,openroad -version)
$(V21_PARTITION)/6_route.odb: $(V21_PARTITION)/route.stamp
	$(V21_PARTITION_ENV) openroad -no_init -exit flow/route.tcl > $(@D)/route.log

# A buffer beside each gate that still breaks an antenna rule
# flow/eco.tcl writes 6_eco.odb, which is kept as 6_1_eco.odb for the clock reach change
$(V21_PARTITION)/eco.stamp: $(V21_PARTITION)/6_route.odb flow/eco.tcl $(V21_PARTITION_SETUP) FORCE
	$(call stamp,openroad -version)
$(V21_PARTITION)/6_1_eco.odb: $(V21_PARTITION)/eco.stamp
	$(V21_PARTITION_ENV) ECO_INPUT=6_route.odb openroad -no_init -exit flow/eco.tcl > $(@D)/eco.log
	mv $(@D)/6_eco.odb $@

# A buffer halfway to clock sinks far from their driver, whose slew sign-off holds
$(V21_PARTITION)/clock_reach.stamp: $(V21_PARTITION)/6_1_eco.odb v2/clock_reach.tcl $(V21_PARTITION_SETUP) FORCE
	$(call stamp,openroad -version)
# v2/clock_reach.tcl writes 6_eco.odb, which is kept as 6_2_eco.odb for the clock balance
$(V21_PARTITION)/6_2_eco.odb: $(V21_PARTITION)/clock_reach.stamp
	$(V21_PARTITION_ENV) openroad -no_init -exit v2/clock_reach.tcl > $(@D)/clock_reach.log \
	  || { grep -v swig $(@D)/clock_reach.log | tail; rm -f $(@D)/6_eco.odb; exit 1; }
	grep '^Clock reach' $(@D)/clock_reach.log
	mv $(@D)/6_eco.odb $@

# Clock balance on extracted parasitics, in three rounds of a plan and its change
# The tree stage balanced on placement estimates, which missed the routed arrivals by up to
# 0.15 ns a gated group (run p37). Each round times every clk buffer at three sizes on the
# extracted database and resizes trunk, feed and leaf buffers until both corners' means
# come to release 1.0's and the skew to 0.23 ns, within slack floors for setup and hold.
# Rerouting a round's resized buffers moved the mean by up to 6 ps from its plan (p39), so
# the third round plans again from the routed result of the second.
v21_clock_eco = $(V21_PARTITION_ENV) CLOCK_ECO_INPUT=$(1) CLOCK_ECO_PLAN=clock_eco_plan_$(2).tcl CLOCK_ECO_OUTPUT=$(3) \
  openroad -no_init -exit v21/clock_eco_plan.tcl > $(V21_PARTITION)/clock_eco_plan_$(2).log \
  && $(V21_PARTITION_ENV) CLOCK_ECO_INPUT=$(1) CLOCK_ECO_PLAN=clock_eco_plan_$(2).tcl CLOCK_ECO_OUTPUT=$(3) \
  openroad -no_init -exit v21/clock_eco.tcl > $(V21_PARTITION)/clock_eco_$(2).log \
  || { grep -hv swig $(V21_PARTITION)/clock_eco_plan_$(2).log $(V21_PARTITION)/clock_eco_$(2).log | tail; \
  rm -f $(V21_PARTITION)/$(3); exit 1; }
$(V21_PARTITION)/clock_eco.stamp: $(V21_PARTITION)/6_2_eco.odb v21/clock_eco_plan.tcl v21/clock_eco.tcl \
  v2/latency_1.0/slow.txt v2/latency_1.0/fast.txt $(V21_PARTITION_SETUP) FORCE
	$(call stamp,openroad -version; echo "clock balance rounds 3")
$(V21_PARTITION)/6_eco.odb: $(V21_PARTITION)/clock_eco.stamp
	$(call v21_clock_eco,6_2_eco.odb,1,6_3_eco.odb)
	$(call v21_clock_eco,6_3_eco.odb,2,6_4_eco.odb)
	$(call v21_clock_eco,6_4_eco.odb,3,6_eco.odb)
	grep -h '^Clock ECO: \(start\|round [0-9] mean\|planned\)' $(@D)/clock_eco_plan_1.log $(@D)/clock_eco_plan_2.log \
	  $(@D)/clock_eco_plan_3.log

# Fill, final database, DEF, netlist and parasitics
$(V21_PARTITION)/finish.stamp: $(V21_PARTITION)/6_eco.odb flow/finish.tcl $(V21_PARTITION_SETUP) FORCE
	$(call stamp,openroad -version)
$(V21_PARTITION)/7_final.odb: $(V21_PARTITION)/finish.stamp
	$(V21_PARTITION_ENV) openroad -no_init -exit flow/finish.tcl > $(@D)/finish.log
$(V21_PARTITION)/7_final.def $(V21_PARTITION)/7_final.v $(V21_PARTITION)/7_final.spef: $(V21_PARTITION)/7_final.odb ;

# GDS from the DEF, with the kit's cell and SRAM layouts
$(V21_PARTITION)/final.gds: $(V21_PARTITION)/7_final.odb flow/gds.py
	$(call eco_gds,dbf_partition,$(KIT_LEFS),$(KIT_GDS))

# Abstract and a timing model for each corner, each in a session of its own
# The abstract must stay release 1.0's, byte for byte, so that the top's floorplan stands
V21_PARTITION_VIEWS := $(V21_PARTITION)/dbf_partition.lef $(V21_PARTITION)/dbf_partition_slow.lib \
  $(V21_PARTITION)/dbf_partition_typ.lib $(V21_PARTITION)/dbf_partition_fast.lib
$(V21_PARTITION)/views.stamp: $(V21_PARTITION)/7_final.odb flow/views.tcl $(V21_PARTITION_SETUP) FORCE
	$(call stamp,openroad -version)
$(V21_PARTITION)/dbf_partition.lef: $(V21_PARTITION)/views.stamp
	$(V21_PARTITION_ENV) VIEW=lef openroad -no_init -exit flow/views.tcl > $(@D)/views_lef.log
	$(call release_1_0_lef,$@) \
	  || { echo "the release 2.1 abstract differs from release 1.0's"; rm -f $@; exit 1; }
$(V21_PARTITION)/dbf_partition_%.lib: $(V21_PARTITION)/views.stamp
	$(V21_PARTITION_ENV) VIEW=$* openroad -no_init -exit flow/views.tcl > $(@D)/views_$*.log

# Mean register latency at each corner, for the top's clock alignment
V21_PARTITION_LATENCY := $(V21_PARTITION)/dbf_partition_slow.latency $(V21_PARTITION)/dbf_partition_fast.latency
$(V21_PARTITION)/latency.stamp: $(V21_PARTITION)/7_final.odb flow/latency.tcl $(V21_PARTITION_SETUP) FORCE
	$(call stamp,openroad -version)
$(V21_PARTITION)/dbf_partition_%.latency: $(V21_PARTITION)/latency.stamp
	$(V21_PARTITION_ENV) VIEW=$* openroad -no_init -exit flow/latency.tcl > $(@D)/latency_$*.log

v21-partition: $(V21_PARTITION)/final.gds $(V21_PARTITION_VIEWS) $(V21_PARTITION_LATENCY)


# Worst setup paths by group on the tree stage's database
.PHONY: v21-paths-partition
v21-paths-partition: $(V21_PARTITION)/5_cts.odb
	rm -rf $(V21_PARTITION)/reports/paths
	$(V21_PARTITION_ENV) PATHS_INPUT=5_cts.odb openroad -no_init -exit v21/path_groups.tcl > $(V21_PARTITION)/paths.log
	$(PYTHON) v21/path_table.py $(V21_PARTITION)/reports/paths | tee $(V21_PARTITION)/reports/paths.txt
