# Release 2.1 top, 150 MHz, on the speed grade's partition views

# Partition views
# The abstract, timing models, latency files and GDS come from the speed grade's partition.
# The trial ran on release 2.0's (V21_TOP_VIEWS=build/v2/dbf_partition), whose abstract is
# the same file. The views are no prerequisites, so that the top never starts a partition's
# rules: their contents go into the stamps, and the partition is built first.
V21_TOP_VIEWS ?= $(V21_PARTITION)
V21_TOP_LEF = $(V21_TOP_VIEWS)/dbf_partition.lef
V21_TOP_LIBS = $(V21_TOP_VIEWS)/dbf_partition_slow.lib $(V21_TOP_VIEWS)/dbf_partition_fast.lib
V21_TOP_LATENCY = $(V21_TOP_VIEWS)/dbf_partition_slow.latency $(V21_TOP_VIEWS)/dbf_partition_fast.latency
v21_top_views = cat $(1) | sha256sum

V21_TOP_SETUP := $(FLOW_COMMON) v2/top_stage.tcl flow/settings/dbf_top.tcl flow/settings/dbf_top_150.tcl \
  v21/sdc/dbf_top.func.sdc sdc/dbf_top.shift.sdc v21/sdc/dbf_top.ports.sdc
V21_TOP_ENV = LEVEL=dbf_top_150 BUILD_DIR=$(V21_TOP) NUM_CORES=$(FLOW_THREADS) PARTITION_VIEWS=$(V21_TOP_VIEWS)
# Run a flow script on the partition views
v21_top_stage = $(V21_TOP_ENV) $(2) STAGE_SCRIPT=$(1) openroad -no_init -exit v2/top_stage.tcl

.PHONY: v21-top v21-top-synth v21-top-place v21-top-cts v21-top-route
.NOTINTERMEDIATE: $(V21_TOP)/%.odb $(V21_TOP)/%.stamp $(V21_TOP)/scan/4_scan.odb

v21-top-synth: $(V21_TOP)/1_synth.v
v21-top-place: $(V21_TOP)/4_place.odb
v21-top-cts: $(V21_TOP)/5_cts.odb
v21-top-route: $(V21_TOP)/6_route.odb
v21-top: $(V21_TOP)/final.gds

# Synthesis
# The partition is a black box here, so its views play no part
V21_TOP_RTL = $(sort $(wildcard $(V21_SOURCE)/rtl/*.sv))
$(V21_TOP)/synth.stamp: $(V21_SOURCE)/patched.stamp flow/synth.tcl flow/kit.tcl flow/abc.script \
  flow/settings/dbf_top.tcl flow/settings/dbf_top_150.tcl FORCE
	$(call stamp,yosys -V; sha256sum $(V21_TOP_RTL))
$(V21_TOP)/1_synth.v: $(V21_TOP)/synth.stamp
	LEVEL=dbf_top_150 BUILD_DIR=$(@D) NUM_CORES=$(FLOW_THREADS) RTL_FILES="$(V21_TOP_RTL)" TMPDIR=/tmp \
	  yosys -c flow/synth.tcl > $(@D)/synth.log

# Floorplan and power grid
# The top keeps release 1.0's floorplan only on release 1.0's abstract
$(V21_TOP)/floorplan.stamp: $(V21_TOP)/1_synth.v flow/floorplan.tcl $(V21_TOP_SETUP) FORCE
	$(call stamp,openroad -version; $(call v21_top_views,$(V21_TOP_LEF)))
$(V21_TOP)/2_floorplan.odb: $(V21_TOP)/floorplan.stamp
	@echo "Comparing the partition's abstract with release 1.0's"
	$(call release_1_0_lef,$(V21_TOP_LEF)) || { echo "the partition's abstract differs from release 1.0's"; exit 1; }
	$(call v21_top_stage,flow/floorplan.tcl) > $(@D)/floorplan.log
$(V21_TOP)/pdn.stamp: $(V21_TOP)/2_floorplan.odb flow/pdn.tcl $(V21_TOP_SETUP) FORCE
	$(call stamp,openroad -version)
$(V21_TOP)/3_pdn.odb: $(V21_TOP)/pdn.stamp
	$(call v21_top_stage,flow/pdn.tcl) > $(@D)/pdn.log

# Global placement and repair on the partition's timing models
$(V21_TOP)/place.stamp: $(V21_TOP)/3_pdn.odb flow/place.tcl $(V21_TOP_SETUP) FORCE
	$(call stamp,openroad -version; $(call v21_top_views,$(V21_TOP_LIBS)))
$(V21_TOP)/4_place.odb: $(V21_TOP)/place.stamp
	$(call v21_top_stage,flow/place.tcl) > $(@D)/place.log

# Scan chains of the top's own flops
# They are stitched in a folder of their own, since the spare stage then writes the stitched
# database that the tree starts from
V21_TOP_SCAN := $(V21_TOP)/scan
v21_top_scan_check = $(call v21_top_stage,scripts/check_scan.tcl,$(2)) > $(1); status=$$?; \
  grep -E '^(Spare flops|Chain|PASS|FAIL|SCAN|  )' $(1); if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi
$(V21_TOP_SCAN)/scan.stamp: $(V21_TOP)/4_place.odb flow/scan.tcl scripts/check_scan.tcl $(V21_TOP_SETUP) FORCE
	$(call stamp,openroad -version)
$(V21_TOP_SCAN)/4_scan.odb: $(V21_TOP_SCAN)/scan.stamp
	cp $(V21_TOP)/4_place.odb $(@D)/4_place.odb
	$(call v21_top_stage,flow/scan.tcl,BUILD_DIR=$(@D)) > $(@D)/scan.log || { tail $(@D)/scan.log; rm -f $@; exit 1; }
	$(call v21_top_scan_check,$(@D)/check_scan.log,BUILD_DIR=$(@D))

# Spare groups
# Groups in regions with registers on clk get a flop on the core clock and reset, stitched
# into a chain of clk. The others keep release 1.2's form, every input tied low, as do the
# groups that cover the partitions' clock feeds, which the tree lays later.
$(V21_TOP)/spare.stamp: $(V21_TOP_SCAN)/4_scan.odb v21/top_spares.py spare/spares.tcl scripts/check_scan.tcl \
  $(V21_TOP_SETUP) FORCE
	$(call stamp,openroad -version)
$(V21_TOP)/4_scan.odb: $(V21_TOP)/spare.stamp
	LEVEL=dbf_top_150 SPARE_INPUT=$(V21_TOP_SCAN)/4_scan.odb BUILD_DIR=$(@D) openroad -python -exit v21/top_spares.py \
	  > $(@D)/spares.log 2>&1 || { grep -v swig $(@D)/spares.log | tail; rm -f $@; exit 1; }
	grep -E '^Spares: ([0-9]|feed)' $(@D)/spares.log
	$(call v21_top_scan_check,$(@D)/check_scan.log,SCAN_ODB=$@)

# Clock tree and repair, with the partitions' clock feeds, then far sinks moved to nearer
# leaves
# The register tree balances the clock gates at their own height (v21/top_tree.tcl), and
# repair keeps out of the channels between partitions (v21/top_channels.tcl). The register
# arrivals and the cells left in the channels are reported.
V21_TOP_CTS := v21/top_cts.tcl v21/top_tree.tcl v21/top_channels.tcl flow/cts.tcl flow/cts_top.tcl spare/spares.tcl
$(V21_TOP)/cts.stamp: $(V21_TOP)/4_scan.odb $(V21_TOP_CTS) v2/clock_leaves.tcl v21/top_clock_arrivals.tcl \
  $(V21_TOP_SETUP) FORCE
	$(call stamp,openroad -version)
$(V21_TOP)/5_cts.odb: $(V21_TOP)/cts.stamp
	$(call v21_top_stage,v21/top_cts.tcl) > $(@D)/cts.log || { tail $(@D)/cts.log; rm -f $@; exit 1; }
	grep -E '^(Clock|Closed|Opened|Cells in closed)' $(@D)/cts.log
	BUILD_DIR=$(@D) openroad -no_init -exit v2/clock_leaves.tcl > $(@D)/clock_leaves.log \
	  || { tail $(@D)/clock_leaves.log; rm -f $@; exit 1; }
	grep '^Clock leaves' $(@D)/clock_leaves.log
	$(call v21_top_stage,v21/top_clock_arrivals.tcl,ARRIVALS_INPUT=5_cts.odb ARRIVALS_NAME=cts_register_arrivals) \
	  > $(@D)/cts_arrivals.log || { tail $(@D)/cts_arrivals.log; rm -f $@; exit 1; }
	cat $(@D)/reports/cts_register_arrivals.txt

# Global route, repair, antennas and detailed route
# Each round extracts the routed database and routes again the spare tie nets that the
# extraction splits (v2/tie_routes.tcl, with its antenna check kept to those nets)
$(V21_TOP)/route.stamp: $(V21_TOP)/5_cts.odb flow/route.tcl flow/extract.tcl v2/split_nets.py v2/tie_routes.tcl \
  v21/top_tie_routes.tcl \
  $(V21_TOP_SETUP) FORCE
	$(call stamp,openroad -version)
$(V21_TOP)/6_route.odb: $(V21_TOP)/route.stamp
	$(call v21_top_stage,flow/route.tcl) > $(@D)/route.log
	for round in 1 2 3; do \
	  $(call v21_top_stage,flow/extract.tcl,EXTRACT_INPUT=6_route.odb EXTRACT_OUTPUT=route_check.spef) \
	    > $(@D)/route_check_$$round.log || { rm -f $@; exit 1; }; \
	  $(PYTHON) v2/split_nets.py $(@D)/route_check.spef --out $(@D)/split_nets.txt > $(@D)/split_nets_$$round.log \
	    || { cat $(@D)/split_nets_$$round.log; rm -f $@; exit 1; }; \
	  cat $(@D)/split_nets_$$round.log; \
	  test -s $(@D)/split_nets.txt || exit 0; \
	  $(call v21_top_stage,v21/top_tie_routes.tcl,SPLIT_NETS=$(@D)/split_nets.txt) > $(@D)/tie_routes_$$round.log \
	    || { tail $(@D)/tie_routes_$$round.log; rm -f $@; exit 1; }; \
	  grep '^Tie routes' $(@D)/tie_routes_$$round.log; \
	done; \
	echo "split nets remain after three rounds"; rm -f $@; exit 1

# Clock alignment on the partition's latency files, then the antenna change
# The routed database is extracted in a session of its own, and the top's register tree
# and the partitions' feeds are padded against the partitions' mean register latency
$(V21_TOP)/eco.stamp: $(V21_TOP)/6_route.odb flow/extract.tcl flow/clock_align.tcl flow/cts_top.tcl \
  flow/settings/dbf_top.align.tcl flow/settings/dbf_top_150.align.tcl flow/eco.tcl $(V21_TOP_SETUP) FORCE
	$(call stamp,openroad -version; $(call v21_top_views,$(V21_TOP_LATENCY)))
$(V21_TOP)/6_eco.odb: $(V21_TOP)/eco.stamp
	$(call v21_top_stage,flow/extract.tcl,EXTRACT_INPUT=6_route.odb EXTRACT_OUTPUT=6_route.spef) > $(@D)/extract.log
	$(call v21_top_stage,flow/clock_align.tcl) > $(@D)/clock_align.log
	$(call v21_top_stage,flow/eco.tcl,ECO_INPUT=6_clock.odb) > $(@D)/eco.log

# Fill, final database, DEF, netlist and parasitics
$(V21_TOP)/finish.stamp: $(V21_TOP)/6_eco.odb flow/finish.tcl $(V21_TOP_SETUP) FORCE
	$(call stamp,openroad -version)
$(V21_TOP)/7_final.odb: $(V21_TOP)/finish.stamp
	$(call v21_top_stage,flow/finish.tcl) > $(@D)/finish.log
$(V21_TOP)/7_final.def $(V21_TOP)/7_final.v $(V21_TOP)/7_final.spef: $(V21_TOP)/7_final.odb ;

# Stream the top with the partition's GDS, listed first so that its cells come from it
$(V21_TOP)/gds.stamp: $(V21_TOP)/7_final.odb flow/gds.py FORCE
	$(call stamp,klayout -v; $(call v21_top_views,$(V21_TOP_LEF) $(V21_TOP_VIEWS)/final.gds))
$(V21_TOP)/final.gds: $(V21_TOP)/gds.stamp
	$(call eco_gds,dbf_top,$(KIT_LEFS) $(V21_TOP_LEF),$(V21_TOP_VIEWS)/final.gds $(KIT_GDS))

# Spread cover of the spare groups on the tree stage's database
# The alignment adds its pads to the feeds later, and the own checks judge the final
# database (v21-spares-cover-top)
.PHONY: v21-spares-cover-top-cts
v21-spares-cover-top-cts: $(V21_TOP)/5_cts.odb
	mkdir -p $(V21_TOP_OWN_CHECKS)
	LEVEL=dbf_top NUM_CORES=1 SPARE_ODB=$< SPREAD_KEY=cover openroad -no_init -exit scripts/check_spares.tcl \
	  > $(V21_TOP_OWN_CHECKS)/spread_cover_cts.log; status=$$?; \
	  sed -n '/^\(PASS\|FAIL\|Other key\) /,$$p' $(V21_TOP_OWN_CHECKS)/spread_cover_cts.log; \
	  echo "Report in $(V21_TOP_OWN_CHECKS)/spread_cover_cts.log"; exit $$status

# Telemetry arrivals at the partitions' tlm_* pins on the tree stage's database
.PHONY: v21-tlm-top
v21-tlm-top: $(V21_TOP)/5_cts.odb
	$(call v21_top_stage,v21/top_tlm_report.tcl,TLM_INPUT=5_cts.odb) > $(V21_TOP)/tlm.log \
	  || { tail $(V21_TOP)/tlm.log; exit 1; }
	cat $(V21_TOP)/reports/tlm_arrivals.txt

# Worst setup paths by group on the tree stage's database
.PHONY: v21-paths-top
v21-paths-top: $(V21_TOP)/5_cts.odb
	rm -rf $(V21_TOP)/reports/paths
	$(call v21_top_stage,v21/path_groups.tcl,PATHS_INPUT=5_cts.odb) > $(V21_TOP)/paths.log
	$(PYTHON) v21/path_table.py $(V21_TOP)/reports/paths | tee $(V21_TOP)/reports/paths.txt
