# Mountaineer-DBF build and test targets

PYTHON ?= python3
BUILD ?= build

.PHONY: help model-test ci

help:
	@echo "make ci              every check of continuous integration (scripts/ci.sh)"
	@echo "make model-test      the reference model's known-answer tests"
	@echo "make place-partition the partition from RTL through global placement"
	@echo "make place-top       the top level through global placement"
	@echo "make check-floorplan the floorplan and scan targets on the placed partition"
	@echo "make cts-partition   the partition's clock tree and timing repair"
	@echo "make route-partition the partition's global and detailed routing"
	@echo "make finish-partition the partition's fill, final database and GDS"
	@echo "make views-partition the partition's abstract and timing models for the top"
	@echo "make finish-top      the top level through routing to its GDS"
	@echo "make signoff         release 2.1, the 150 MHz speed grade, built from its RTL at both levels, the"
	@echo "                     sign-off command on each and the own checks"
	@echo "make releases        releases 1.0 to 2.0 rebuilt in turn and compared with their release builds"
	@echo "make signoff-2.0     release 2.0's own sign-off, as at its release"
	@echo "make own-checks-v21  the own checks on release 2.1's databases and RTL"
	@echo "make handoff-v21     the hand-off views of release 2.1 (after make signoff)"
	@echo "make signoff-1.3     release 1.3's own sign-off, as at its release"
	@echo "make signoff-1.2     release 1.2's own sign-off, as at its release"
	@echo "make handoff         the checked hand-off views for chip integration (after make signoff)"
	@echo "make eco-source      the RTL and benches with the patches of eco/ applied, in build/eco/src"
	@echo "make eco-partition   the changed partition: GDS, views and latency"
	@echo "make eco-top         the top on the changed partition"
	@echo "make eco-mutants     every mutant of the mute logic against the patched bench"
	@echo "make eco-bench-1.0   release 1.0's bench and cases on the patched RTL (only ring may fail)"
	@echo "make signoff-eco     the sign-off command on both changed levels"
	@echo "make own-checks-eco  the own checks on the changed databases and the patched RTL"
	@echo "make release-1.0     release 1.0 at both levels, compared with its release build"
	@echo "make signoff-1.0     release 1.0's own sign-off, as at its release"
	@echo "make handoff-eco     the hand-off views of the change (after make signoff)"

# Continuous integration
ci:
	scripts/ci.sh

# Release 2.1 at both levels from its RTL, the sign-off command on each, and the project's
# own checks on its databases
.PHONY: signoff
signoff:
	FLOW_THREADS=$(FLOW_THREADS) scripts/signoff.sh

# Run the model tests
model-test:
	mkdir -p $(BUILD)/model
	PYTHONPYCACHEPREFIX=$(BUILD)/model/pycache $(PYTHON) -m pytest -q -p no:cacheprovider model

# Physical design flow

FLOW_THREADS ?= 8
FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))
FLOW_COMMON := flow/common.tcl flow/kit.tcl flow/rc.tcl
FLOW_ENV = LEVEL=$* BUILD_DIR=$(BUILD)/$* NUM_CORES=$(FLOW_THREADS)
PARTITION := $(BUILD)/dbf_partition
TOP := $(BUILD)/dbf_top

.PHONY: synth-partition floorplan-partition place-partition synth-top floorplan-top place-top
.PHONY: ci-flow check-floorplan check-floorplan-bad signoff-early-partition signoff-early-top signoff-early-top-synth layout-images
.NOTINTERMEDIATE: $(BUILD)/%/1_synth.v $(BUILD)/%/2_floorplan.odb $(BUILD)/%/3_pdn.odb \
  $(BUILD)/%/4_place.odb $(BUILD)/%/synth.stamp $(BUILD)/%/floorplan.stamp $(BUILD)/%/pdn.stamp \
  $(BUILD)/%/place.stamp
FORCE:

synth-partition: $(PARTITION)/1_synth.v
floorplan-partition: $(PARTITION)/3_pdn.odb
place-partition: $(PARTITION)/4_place.odb
synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/3_pdn.odb
place-top: $(TOP)/4_place.odb

# Stamp a stage's inputs by content, so that it reruns when they change and not when
# only their dates do
define stamp
	@mkdir -p $(@D)/reports
	@{ sha256sum $(filter-out FORCE,$^); $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Synthesis
$(BUILD)/%/synth.stamp: $(FLOW_RTL) flow/synth.tcl flow/kit.tcl flow/abc.script flow/settings/%.tcl FORCE
	$(call stamp,yosys -V)
$(BUILD)/%/1_synth.v: $(BUILD)/%/synth.stamp
	$(FLOW_ENV) RTL_FILES="$(FLOW_RTL)" TMPDIR=/tmp yosys -c flow/synth.tcl > $(@D)/synth.log

# Floorplan, macros, keep-out and scan flops
$(BUILD)/%/floorplan.stamp: $(BUILD)/%/1_synth.v flow/floorplan.tcl $(FLOW_COMMON) flow/settings/%.tcl sdc/%.func.sdc sdc/%.shift.sdc sdc/%.ports.sdc FORCE
	$(call stamp,openroad -version)
$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/floorplan.stamp
	$(FLOW_ENV) openroad -no_init -exit flow/floorplan.tcl > $(@D)/floorplan.log

# Power grid
$(BUILD)/%/pdn.stamp: $(BUILD)/%/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON) flow/settings/%.tcl sdc/%.func.sdc sdc/%.shift.sdc sdc/%.ports.sdc FORCE
	$(call stamp,openroad -version)
$(BUILD)/%/3_pdn.odb: $(BUILD)/%/pdn.stamp
	$(FLOW_ENV) openroad -no_init -exit flow/pdn.tcl > $(@D)/pdn.log

# Global placement and repair
$(BUILD)/%/place.stamp: $(BUILD)/%/3_pdn.odb flow/place.tcl $(FLOW_COMMON) flow/settings/%.tcl sdc/%.func.sdc sdc/%.shift.sdc sdc/%.ports.sdc FORCE
	$(call stamp,openroad -version)
$(BUILD)/%/4_place.odb: $(BUILD)/%/place.stamp
	$(FLOW_ENV) openroad -no_init -exit flow/place.tcl > $(@D)/place.log

# Partition views for the top, from the routed partition: abstract, a timing model for
# each corner in a session of its own, netlist, parasitics and constraints
.PHONY: views-partition
PARTITION_VIEWS := $(PARTITION)/dbf_partition.lef $(PARTITION)/dbf_partition_slow.lib \
  $(PARTITION)/dbf_partition_typ.lib $(PARTITION)/dbf_partition_fast.lib
views-partition: $(PARTITION_VIEWS) $(PARTITION)/final.gds
$(PARTITION)/views.stamp: $(PARTITION)/7_final.odb flow/views.tcl $(FLOW_COMMON) \
  flow/settings/dbf_partition.tcl sdc/dbf_partition.func.sdc sdc/dbf_partition.ports.sdc FORCE
	$(call stamp,openroad -version)
$(PARTITION)/dbf_partition.lef: $(PARTITION)/views.stamp
	LEVEL=dbf_partition BUILD_DIR=$(PARTITION) NUM_CORES=$(FLOW_THREADS) VIEW=lef \
	  openroad -no_init -exit flow/views.tcl > $(PARTITION)/views_lef.log
$(PARTITION)/dbf_partition_%.lib: $(PARTITION)/views.stamp
	LEVEL=dbf_partition BUILD_DIR=$(PARTITION) NUM_CORES=$(FLOW_THREADS) VIEW=$* \
	  openroad -no_init -exit flow/views.tcl > $(PARTITION)/views_$*.log

# The partition's mean register latency at each corner, in a session a corner, for the
# top's clock alignment (flow/latency.tcl)
$(PARTITION)/latency.stamp: $(PARTITION)/7_final.odb flow/latency.tcl $(FLOW_COMMON) \
  flow/settings/dbf_partition.tcl sdc/dbf_partition.func.sdc sdc/dbf_partition.ports.sdc FORCE
	$(call stamp,openroad -version)
$(PARTITION)/dbf_partition_%.latency: $(PARTITION)/latency.stamp
	LEVEL=dbf_partition BUILD_DIR=$(PARTITION) NUM_CORES=$(FLOW_THREADS) VIEW=$* \
	  openroad -no_init -exit flow/latency.tcl > $(PARTITION)/latency_$*.log

# The top places partitions by their abstract and times them by their models
$(TOP)/floorplan.stamp: $(PARTITION)/dbf_partition.lef
$(TOP)/place.stamp: $(PARTITION)/dbf_partition_slow.lib $(PARTITION)/dbf_partition_fast.lib
# The top feeds the partitions' clock pins by a script of its own
$(TOP)/cts.stamp: flow/cts_top.tcl

# Clock tree, routing and finish of the partition
.PHONY: cts-partition route-partition finish-partition cts-top route-top finish-top
.NOTINTERMEDIATE: $(BUILD)/%/5_cts.odb $(BUILD)/%/6_route.odb $(BUILD)/%/7_final.odb \
  $(BUILD)/%/cts.stamp $(BUILD)/%/route.stamp $(BUILD)/%/finish.stamp $(BUILD)/%/6_eco.odb $(BUILD)/%/eco.stamp
cts-partition: $(PARTITION)/5_cts.odb
route-partition: $(PARTITION)/6_route.odb
finish-partition: $(PARTITION)/final.gds
cts-top: $(TOP)/5_cts.odb
route-top: $(TOP)/6_route.odb
finish-top: $(TOP)/final.gds

# Clock tree and timing repair at both corners
$(BUILD)/%/cts.stamp: $(BUILD)/%/4_scan.odb flow/cts.tcl $(FLOW_COMMON) flow/settings/%.tcl sdc/%.func.sdc sdc/%.shift.sdc sdc/%.ports.sdc FORCE
	$(call stamp,openroad -version)
$(BUILD)/%/5_cts.odb: $(BUILD)/%/cts.stamp
	$(FLOW_ENV) openroad -no_init -exit flow/cts.tcl > $(@D)/cts.log

# Global route, repair, antennas and detailed route
$(BUILD)/%/route.stamp: $(BUILD)/%/5_cts.odb flow/route.tcl $(FLOW_COMMON) flow/settings/%.tcl sdc/%.func.sdc sdc/%.shift.sdc sdc/%.ports.sdc FORCE
	$(call stamp,openroad -version)
$(BUILD)/%/6_route.odb: $(BUILD)/%/route.stamp
	$(FLOW_ENV) openroad -no_init -exit flow/route.tcl > $(@D)/route.log

# Engineering change on the routed database: a buffer beside each gate that still breaks
# an antenna rule
$(BUILD)/%/eco.stamp: $(BUILD)/%/6_route.odb flow/eco.tcl $(FLOW_COMMON) flow/settings/%.tcl sdc/%.func.sdc sdc/%.shift.sdc sdc/%.ports.sdc FORCE
	$(call stamp,openroad -version)
$(BUILD)/%/6_eco.odb: $(BUILD)/%/eco.stamp
	$(ECO_FIRST)
	$(FLOW_ENV) ECO_INPUT=$(ECO_INPUT) openroad -no_init -exit flow/eco.tcl > $(@D)/eco.log
ECO_INPUT = 6_route.odb
ECO_FIRST =

# At the top the change starts with the clock alignment: the routed database is extracted
# in a session of its own, and the top's register tree and the partitions' feeds are
# padded against the partitions' mean register latency (flow/clock_align.tcl)
$(TOP)/eco.stamp: flow/extract.tcl flow/clock_align.tcl flow/cts_top.tcl flow/settings/dbf_top.align.tcl \
  $(PARTITION)/dbf_partition_slow.latency $(PARTITION)/dbf_partition_fast.latency
$(TOP)/6_eco.odb: ECO_INPUT = 6_clock.odb
$(TOP)/6_eco.odb: ECO_FIRST = $(FLOW_ENV) EXTRACT_INPUT=6_route.odb EXTRACT_OUTPUT=6_route.spef \
  openroad -no_init -exit flow/extract.tcl > $(@D)/extract.log && \
  $(FLOW_ENV) openroad -no_init -exit flow/clock_align.tcl > $(@D)/clock_align.log

# Fill, final database, DEF, netlist and parasitics
$(BUILD)/%/finish.stamp: $(BUILD)/%/6_eco.odb flow/finish.tcl $(FLOW_COMMON) flow/settings/%.tcl sdc/%.func.sdc sdc/%.shift.sdc sdc/%.ports.sdc FORCE
	$(call stamp,openroad -version)
$(BUILD)/%/7_final.odb: $(BUILD)/%/finish.stamp
	$(FLOW_ENV) openroad -no_init -exit flow/finish.tcl > $(@D)/finish.log

# Stream each level's GDS from its DEF, with the kit's cell and SRAM layouts. The top takes
# the partition's abstract and GDS, listed first so that its cells come from it.
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_LEFS = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
KIT_GDS = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
$(PARTITION)/final.gds: LEVEL_LEFS = $(KIT_LEFS)
$(PARTITION)/final.gds: LEVEL_GDS = $(KIT_GDS)
$(TOP)/final.gds: LEVEL_LEFS = $(KIT_LEFS) $(PARTITION)/dbf_partition.lef
$(TOP)/final.gds: LEVEL_GDS = $(PARTITION)/final.gds $(KIT_GDS)
$(TOP)/final.gds: $(PARTITION)/final.gds
$(BUILD)/%/final.gds: $(BUILD)/%/7_final.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd design=$* -rd def_file=$(@D)/7_final.def -rd out=$@ \
	  -rd lefs="$(LEVEL_LEFS)" -rd gds_files="$(LEVEL_GDS)" > $(@D)/gds.log 2>&1 || { tail $(@D)/gds.log; rm -f $@; exit 1; }

# Continuous integration: the partition through global placement, then its own checks
ci-flow: place-partition
	LEVEL=dbf_partition BUILD_DIR=$(PARTITION) NUM_CORES=$(FLOW_THREADS) \
	  openroad -no_init -exit flow/check.tcl > $(PARTITION)/check.log; status=$$?; \
	  grep -E '^(PASS|FAIL|CHECK|Scan|  )' $(PARTITION)/check.log; exit $$status
	$(MAKE) check-floorplan

# Floorplan and scan targets on the placed partition, and on a deliberately bad setting
check-floorplan: place-partition
	LEVEL=dbf_partition SETTINGS=flow/settings/dbf_partition.tcl \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(PARTITION)/check_floorplan.log; status=$$?; \
	  grep -E '^(Checking|PASS|FAIL|FLOORPLAN|  )' $(PARTITION)/check_floorplan.log; exit $$status
check-floorplan-bad: place-partition
	LEVEL=dbf_partition SETTINGS=tests/cases/floorplan_bad/settings.tcl \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(PARTITION)/check_floorplan_bad.log; status=$$?; \
	  grep -E '^(Checking|PASS|FAIL|FLOORPLAN|  )' $(PARTITION)/check_floorplan_bad.log; \
	  if [ $$status -eq 0 ]; then echo "the bad floorplan settings passed"; exit 1; fi

# Pictures of the placed levels
layout-images: $(PARTITION)/4_place.png $(TOP)/4_place.png
$(BUILD)/%/4_place.png: $(BUILD)/%/4_place.odb flow/image.tcl
	IMAGE_ODB=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/image.tcl > $(@D)/image.log 2>&1

# Early sign-off of the partition's constraints on its placed database
signoff-early-partition: place-partition
	signoff run signoff/dbf_partition.toml --early $(PARTITION)/4_place.odb --out $(BUILD)/signoff_early_partition
signoff-early-top: place-top
	signoff run signoff/dbf_top.toml --early $(TOP)/4_place.odb --out $(BUILD)/signoff_early_top

# Early sign-off of the top's constraints on its synthesized netlist
signoff-early-top-synth: synth-top
	signoff run signoff/dbf_top.toml --early $(TOP)/1_synth.v --out $(BUILD)/signoff_early_top_synth

# Scan chains, stitched by location on the placed database and then traced from port to
# port. The clock tree starts from the stitched database.
.PHONY: scan-partition scan-top
.NOTINTERMEDIATE: $(BUILD)/%/4_scan.odb $(BUILD)/%/scan.stamp
.NOTINTERMEDIATE: $(PARTITION)/dbf_partition_slow.latency $(PARTITION)/dbf_partition_fast.latency $(PARTITION)/latency.stamp
scan-partition: $(PARTITION)/4_scan.odb
scan-top: $(TOP)/4_scan.odb
$(BUILD)/%/scan.stamp: $(BUILD)/%/4_place.odb flow/scan.tcl scripts/check_scan.tcl $(FLOW_COMMON) \
  flow/settings/%.tcl sdc/%.func.sdc sdc/%.ports.sdc FORCE
	$(call stamp,openroad -version)
$(BUILD)/%/4_scan.odb: $(BUILD)/%/scan.stamp
	$(FLOW_ENV) openroad -no_init -exit flow/scan.tcl > $(@D)/scan.log || { tail $(@D)/scan.log; rm -f $@; exit 1; }
	$(FLOW_ENV) openroad -no_init -exit scripts/check_scan.tcl > $(@D)/check_scan.log; status=$$?; \
	  grep -E '^(Chain|PASS|FAIL|SCAN|  )' $(@D)/check_scan.log; \
	  if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi

# Four-state check: no control output is unknown after reset, in Icarus from X in every flop
# TOP_DESIGN and TOP_TESTS point the four-state and latency benches at another copy of the
# RTL and of their tests, such as a patched one
FOURSTATE := $(BUILD)/fourstate
TOP_DESIGN ?= designs/dbf_top.json
TOP_TESTS ?= tests
FOURSTATE_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
FOURSTATE_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
FOURSTATE_MODELS := $(FOURSTATE_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(FOURSTATE_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(FOURSTATE_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(FOURSTATE_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(FOURSTATE_CELLS)/sg13g2_stdcell.v $(FOURSTATE_CELLS)/sg13g2_udp.v
.PHONY: fourstate
fourstate:
	mkdir -p $(FOURSTATE)
	iverilog -g2012 -DFUNCTIONAL -s dbf_top_fourstate_tb -o $(FOURSTATE)/dbf_top_fourstate.vvp \
	  $(TOP_TESTS)/fourstate/dbf_top_fourstate_tb.sv $$(jq -r '.files[]' $(TOP_DESIGN)) $(FOURSTATE_MODELS) \
	  > $(FOURSTATE)/compile.log 2>&1 || { tail $(FOURSTATE)/compile.log; exit 1; }
	vvp -n $(FOURSTATE)/dbf_top_fourstate.vvp $(FOURSTATE_ARGS) | tee $(FOURSTATE)/fourstate.log
	tail -n 1 $(FOURSTATE)/fourstate.log | grep -qx "FOURSTATE PASS"

# Own checks of the targets that the sign-off command does not measure
.PHONY: own-checks own-checks-bad latency latency-bad ir-levels-bad sram-resets-bad floorplan-top-bad
OWN_CHECKS := $(BUILD)/own_checks
own-checks:
	MAKE="$(MAKE)" BUILD=$(BUILD) scripts/own_checks.sh

# Each own check on a bad input, where every target passes only if its check fails
own-checks-bad: latency-bad ir-levels-bad sram-resets-bad floorplan-top-bad bench-bad

# Bench checks on bad inputs: the loop run with the wrong spacing and both benches with the
# ring reset synchronizer's mutant, each of which must fail
BENCH_BAD := $(BUILD)/bench_bad
BENCH_BAD_MODELS := $(FOURSTATE_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(FOURSTATE_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(FOURSTATE_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(FOURSTATE_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
.PHONY: bench-bad ring-taken-proof
bench-bad:
	mkdir -p $(BENCH_BAD)
	cat $(BENCH_BAD_MODELS) tests/bench_bad/clock_gate_model.sv > $(BENCH_BAD)/models.sv
	MODELS=$(BENCH_BAD)/models.sv tests/bench_bad/run.sh $(BENCH_BAD)

# The ring node's frame flag survivor, proved harmless under the specified answer time
ring-taken-proof:
	tests/ring_taken/prove.sh $(abspath $(BUILD))/ring_taken

# Latency from beam input to every element, and the dwell switch, in Icarus
LATENCY := $(BUILD)/latency
LATENCY_SOURCES = $(TOP_TESTS)/latency/dbf_top_latency_tb.sv $$(jq -r '.files[]' $(TOP_DESIGN)) $(FOURSTATE_MODELS)
latency:
	mkdir -p $(LATENCY)
	iverilog -g2012 -DFUNCTIONAL -s dbf_top_latency_tb -o $(LATENCY)/dbf_top_latency.vvp $(LATENCY_SOURCES) \
	  > $(LATENCY)/compile.log 2>&1 || { tail $(LATENCY)/compile.log; exit 1; }
	vvp -n $(LATENCY)/dbf_top_latency.vvp | tee $(LATENCY)/latency.log
	tail -n 1 $(LATENCY)/latency.log | grep -qx "LATENCY PASS"

# The same bench on a design whose element 3 comes one cycle late must fail
latency-bad:
	mkdir -p $(LATENCY)
	iverilog -g2012 -DFUNCTIONAL -DLATENCY_DESIGN=dbf_top_skewed -s dbf_top_latency_tb -o $(LATENCY)/dbf_top_skewed.vvp \
	  $(LATENCY_SOURCES) tests/cases/latency_skew/dbf_top_skewed.sv \
	  > $(LATENCY)/compile_bad.log 2>&1 || { tail $(LATENCY)/compile_bad.log; exit 1; }
	vvp -n $(LATENCY)/dbf_top_skewed.vvp | tee $(LATENCY)/latency_bad.log
	grep -q "element 3 takes" $(LATENCY)/latency_bad.log
	tail -n 1 $(LATENCY)/latency_bad.log | grep -q "^LATENCY FAIL"

# The IR sum on hand-written reports: one within the limit, then each fault alone
IR_CASES := tests/cases/ir_levels
ir-levels-bad:
	mkdir -p $(OWN_CHECKS)/ir_levels_bad
	scripts/check_ir_levels.py --partition $(IR_CASES)/partition.json --top $(IR_CASES)/top_within.json
	for case in over rail_missing no_figure absent; do \
	  scripts/check_ir_levels.py --partition $(IR_CASES)/partition.json --top $(IR_CASES)/top_$$case.json \
	    > $(OWN_CHECKS)/ir_levels_bad/$$case.log && { echo "top_$$case passed"; exit 1; }; \
	  tail -n 2 $(OWN_CHECKS)/ir_levels_bad/$$case.log; \
	done
	grep -q "VSS drops 3.10000 % over both levels" $(OWN_CHECKS)/ir_levels_bad/over.log
	grep -q "VSS is in the partition's report only" $(OWN_CHECKS)/ir_levels_bad/rail_missing.log
	grep -q "dbf_top: no ir_drop_pct figure" $(OWN_CHECKS)/ir_levels_bad/no_figure.log
	grep -q "dbf_top: no report" $(OWN_CHECKS)/ir_levels_bad/absent.log

# A netlist with reset registers in front of an SRAM must fail
sram-resets-bad:
	mkdir -p $(OWN_CHECKS)/sram_resets_bad
	scripts/check_sram_resets.py tests/cases/sram_resets_bad/netlist.v --srams 1 | tee $(OWN_CHECKS)/sram_resets_bad/check.log
	grep -q "3 of them with a reset in use" $(OWN_CHECKS)/sram_resets_bad/check.log
	tail -n 1 $(OWN_CHECKS)/sram_resets_bad/check.log | grep -qx "SRAM RESETS FAIL"

# The top's placed database with a partition at the east edge, an element pin below the
# keep-out and a wire through it must fail the top's own floorplan checks
floorplan-top-bad:
	mkdir -p $(OWN_CHECKS)/floorplan_top_bad
	GOOD_DATABASE=$(TOP)/4_place.odb BAD_DATABASE=$(OWN_CHECKS)/floorplan_top_bad/4_place.odb \
	  openroad -no_init -exit tests/cases/floorplan_top_bad/break.tcl > $(OWN_CHECKS)/floorplan_top_bad/break.log
	LEVEL=dbf_top SETTINGS=flow/settings/dbf_top.tcl DATABASE=$(OWN_CHECKS)/floorplan_top_bad/4_place.odb \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(OWN_CHECKS)/floorplan_top_bad/check.log; status=$$?; \
	  grep -E '^(Checking|PASS|FAIL|FLOORPLAN)' $(OWN_CHECKS)/floorplan_top_bad/check.log; \
	  if [ $$status -eq 0 ]; then echo "the broken top floorplan passed"; exit 1; fi
	grep -qx "FAIL keep-out" $(OWN_CHECKS)/floorplan_top_bad/check.log
	grep -qx "FAIL element pins above the keep-out" $(OWN_CHECKS)/floorplan_top_bad/check.log
	grep -qx "FAIL east output channel" $(OWN_CHECKS)/floorplan_top_bad/check.log

# Scan shift simulation of the routed netlists, in Icarus with the kit's cell and SRAM
# models. SCAN_NETLIST points at another netlist of the level, and SCAN_BLOCK_NETLIST at
# the partition that the top links.
.PHONY: scan-shift-partition scan-shift-top scan-shift-bad
SCAN_SHIFT := $(BUILD)/scan
SCAN_BLOCK_NETLIST ?= $(PARTITION)/7_final.v
scan-shift-partition: SCAN_NETLIST ?= $(PARTITION)/7_final.v
scan-shift-partition:
	$(PYTHON) tests/scan/scan_shift.py --netlist $(SCAN_NETLIST) --top dbf_partition --work $(SCAN_SHIFT)/dbf_partition
scan-shift-top: SCAN_NETLIST ?= $(TOP)/7_final.v
scan-shift-top:
	$(PYTHON) tests/scan/scan_shift.py --netlist $(SCAN_NETLIST) --netlist $(SCAN_BLOCK_NETLIST) --top dbf_top \
	  --work $(SCAN_SHIFT)/dbf_top

# The partition with one flop's scan enable tied low must fail in the bench, while the
# trace of its chains finds nothing wrong
scan-shift-bad: SCAN_NETLIST ?= $(PARTITION)/7_final.v
scan-shift-bad:
	mkdir -p $(SCAN_SHIFT)/bad
	$(PYTHON) tests/cases/scan_broken/break_scan.py $(SCAN_NETLIST) $(SCAN_SHIFT)/bad/broken.v
	$(PYTHON) tests/scan/scan_shift.py --netlist $(SCAN_SHIFT)/bad/broken.v --top dbf_partition \
	  --work $(SCAN_SHIFT)/bad; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "the broken netlist passed the scan shift bench"; exit 1; fi
	grep -q "^SCAN SHIFT BENCH FAIL" $(SCAN_SHIFT)/bad/simulation.log
	test "$$(grep '^FAIL' $(SCAN_SHIFT)/bad/scan_shift.log)" = "FAIL the bench found chains that do not shift"

# Flat timing across both levels
# Each mode and corner is timed in an sta session of its own, two at a time, on the
# netlists and parasitics that the sign-off command writes for both levels.
# FLAT_TOP_PARASITICS=estimated or skipped serves development before the top is routed,
# and such a run never passes.
.PHONY: flat-timing flat-timing-bad
FLAT := $(BUILD)/flat
FLAT_JOBS ?= 2
FLAT_TOP_NETLIST ?= $(BUILD)/signoff/dbf_top/layout/final.v
FLAT_TOP_PARASITICS ?= extracted
FLAT_TOP_SPEF_slow ?= $(BUILD)/signoff/dbf_top/parasitics/slow_1p08V_125C.spef
FLAT_TOP_SPEF_fast ?= $(BUILD)/signoff/dbf_top/parasitics/fast_1p32V_m40C.spef
FLAT_PARTITION_NETLIST ?= $(BUILD)/signoff/dbf_partition/layout/final.v
FLAT_PARTITION_SPEF_slow ?= $(BUILD)/signoff/dbf_partition/parasitics/slow_1p08V_125C.spef
FLAT_PARTITION_SPEF_fast ?= $(BUILD)/signoff/dbf_partition/parasitics/fast_1p32V_m40C.spef
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast
FLAT_SETTINGS ?= flow/settings/dbf_top.tcl
FLAT_SECTION ?= Partition budgets

# One session: mode, corner, output folder, partition netlist and partition parasitics
flat_session = mkdir -p $(3) && FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) FLAT_PARTITION_NETLIST=$(4) FLAT_PARTITION_SPEF=$(5) \
  FLAT_SETTINGS=$(FLAT_SETTINGS) sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(3)/flat.log 2>&1

flat-timing:
	rm -rf $(FLAT_SESSIONS:%=$(FLAT)/%) $(FLAT)/flat_timing.rst
	$(MAKE) --no-print-directory -j $(FLAT_JOBS) $(FLAT_SESSIONS:%=$(FLAT)/%/summary.txt)
	$(PYTHON) scripts/flat_report.py --plan doc/plan.rst --section "$(FLAT_SECTION)" --out $(FLAT)/flat_timing.rst \
	  $(FLAT_SESSIONS:%=$(FLAT)/%)

$(FLAT)/%/summary.txt:
	@echo "Timing $* flat, log in $(@D)/flat.log"
	@$(call flat_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(@D),$(FLAT_PARTITION_NETLIST),$(FLAT_PARTITION_SPEF_$(word 2,$(subst _, ,$*)))); \
	  status=$$?; grep -E '^(FLAT|Development|Nets without)' $(@D)/flat.log | sed 's/^/  $*: /'; exit $$status

# The partition renamed, one of its nets dropped from its parasitics, its parasitics
# missing, and a session report cut short must each stop the run with its own message
FLAT_BAD := $(FLAT)/bad
FLAT_BAD_CASES := tests/cases/flat_bad
flat-timing-bad:
	rm -rf $(FLAT_BAD)
	mkdir -p $(FLAT_BAD)
	$(PYTHON) scripts/flat_report.py --plan doc/plan.rst --out $(FLAT_BAD)/session.rst $(FLAT_BAD_CASES)/session \
	  > $(FLAT_BAD)/session.log && { echo "the cut report passed"; exit 1; }; tail -n 1 $(FLAT_BAD)/session.log
	$(PYTHON) scripts/flat_report.py --plan doc/plan.rst --out $(FLAT_BAD)/over_budget.rst $(FLAT_BAD_CASES)/over_budget \
	  > $(FLAT_BAD)/over_budget.log && { echo "the session over budget passed"; exit 1; }; tail -n 1 $(FLAT_BAD)/over_budget.log
	grep -q "^Budget exceeded: beam_\* max 2.600 ns over 2.50" $(FLAT_BAD)/over_budget.log
	grep -q "^Violation in the whole design: func slow hold -0.010 ns" $(FLAT_BAD)/over_budget.log
	sed -f $(FLAT_BAD_CASES)/rename_module.sed $(FLAT_PARTITION_NETLIST) > $(FLAT_BAD)/renamed.v
	awk -f $(FLAT_BAD_CASES)/drop_net.awk $(FLAT_PARTITION_SPEF_slow) > $(FLAT_BAD)/dropped.spef
	$(call flat_session,func,slow,$(FLAT_BAD)/renamed,$(FLAT_BAD)/renamed.v,$(FLAT_PARTITION_SPEF_slow)) \
	  && { echo "the renamed partition passed"; exit 1; }; tail -n 1 $(FLAT_BAD)/renamed/flat.log
	$(call flat_session,func,slow,$(FLAT_BAD)/dropped,$(FLAT_PARTITION_NETLIST),$(FLAT_BAD)/dropped.spef) \
	  && { echo "the partition with a net dropped passed"; exit 1; }; tail -n 1 $(FLAT_BAD)/dropped/flat.log
	$(call flat_session,func,slow,$(FLAT_BAD)/missing,$(FLAT_PARTITION_NETLIST),$(FLAT_BAD_CASES)/absent.spef) \
	  && { echo "the missing partition parasitics passed"; exit 1; }; tail -n 1 $(FLAT_BAD)/missing/flat.log
	grep -q "^FLAT ERROR: linking dbf_top: Warning .* module dbf_partition not found" $(FLAT_BAD)/renamed/flat.log
	grep -q "^FLAT ERROR: 4 partition nets have no parasitics" $(FLAT_BAD)/dropped/flat.log
	grep -qx "FLAT ERROR: partition parasitics $(FLAT_BAD_CASES)/absent.spef is missing" $(FLAT_BAD)/missing/flat.log
	grep -q "^FLAT ERROR: .*/ports.txt: cannot read 'PORT u_partition0 beam_data\[0\]" $(FLAT_BAD)/session.log
	@echo "FLAT BAD INPUTS REJECTED"

# Hand-off views for chip integration
# The views are built from the final databases, the partition's views, both sign-off runs
# and the flat timing run, which must all be in place: the target has no prerequisite, so
# that it never rebuilds a flow stage. HANDOFF_REPEAT names a second folder that is built
# again and compared with the first, file for file.
.PHONY: handoff handoff-bad
HANDOFF ?= $(BUILD)/handoff
HANDOFF_REPEAT ?=
HANDOFF_BUDGETS ?= doc/integration.rst
HANDOFF_THREADS ?= 4

# GDS dates of the released hand-offs
# Each release keeps the date that its hand-off was built with, so that a later commit
# under the source folders leaves its bytes as they were. Release 1.0 (h02) has the date of
# 92cefbe, the last commit under rtl, sdc and flow at 1de68f4. Release 1.1 (h03) has that
# of 2bf2f6f, the last commit under rtl, sdc, flow and eco at 2bf2f6f.
HANDOFF_DATE_1.0 := 1798155631
HANDOFF_DATE_1.1 := 1798187519

# Budget tables of the released hand-offs
# The integration notes have changed since, so each release reads its budgets from the
# notes of the commit that its hand-off was built at: 358dede for h02, 2bf2f6f for h03.
HANDOFF_BUDGETS_1.0 := $(BUILD)/handoff_budgets_1.0.rst
HANDOFF_BUDGETS_1.1 := $(BUILD)/handoff_budgets_1.1.rst
$(HANDOFF_BUDGETS_1.0): FORCE
	@mkdir -p $(@D)
	git show 358dede:doc/integration.rst > $@
$(HANDOFF_BUDGETS_1.1): FORCE
	@mkdir -p $(@D)
	git show 2bf2f6f:doc/integration.rst > $@

HANDOFF_RUN = BUILD=$(BUILD) FLAT=$(FLAT) HANDOFF_BUDGETS=$(HANDOFF_BUDGETS_1.0) HANDOFF_THREADS=$(HANDOFF_THREADS) \
  PYTHON=$(PYTHON) SOURCE_DATE_EPOCH=$(HANDOFF_DATE_1.0) scripts/handoff.sh
handoff: $(HANDOFF_BUDGETS_1.0)
	HANDOFF=$(HANDOFF) $(HANDOFF_RUN)
	$(if $(HANDOFF_REPEAT),HANDOFF=$(HANDOFF_REPEAT) $(HANDOFF_RUN))
	$(if $(HANDOFF_REPEAT),$(PYTHON) scripts/check_handoff.py compare $(HANDOFF) $(HANDOFF_REPEAT))

# Each hand-off check on bad inputs made from a built hand-off folder, where the target
# passes only if every check fails with its own message
HANDOFF_BAD := $(HANDOFF)_bad
HANDOFF_WORK := $(HANDOFF)_work
HANDOFF_BAD_CASES := tests/cases/handoff_bad
HANDOFF_LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
HANDOFF_SLOW := slow_1p08V_125C
handoff-bad:
	test -s $(HANDOFF)/SHA256SUMS || { echo "no hand-off folder $(HANDOFF): run make handoff first"; exit 1; }
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	sed -f $(HANDOFF_BAD_CASES)/abstract.sed $(HANDOFF)/dbf_partition/dbf_partition.lef > $(HANDOFF_BAD)/dbf_partition.lef
	$(PYTHON_EXE) scripts/check_abstract.py --lef $(HANDOFF_BAD)/dbf_partition.lef \
	  --facts $(HANDOFF_WORK)/facts/dbf_partition.txt > $(HANDOFF_BAD)/abstract.log \
	  && { echo "the broken abstract passed"; exit 1; }; tail -n 1 $(HANDOFF_BAD)/abstract.log
	awk -f $(HANDOFF_BAD_CASES)/model.awk $(HANDOFF)/dbf_partition/dbf_partition_$(HANDOFF_SLOW).lib > $(HANDOFF_BAD)/model.lib
	$(PYTHON) scripts/check_model.py --model $(HANDOFF_BAD)/model.lib --arcs $(HANDOFF_WORK)/arcs/dbf_partition_slow.txt \
	  --tolerance-ps 2 > $(HANDOFF_BAD)/model.log && { echo "the shifted model passed"; exit 1; }; \
	  tail -n 1 $(HANDOFF_BAD)/model.log
	$(PYTHON) scripts/check_model.py --model $(HANDOFF)/dbf_partition/dbf_partition_fast_1p32V_m40C.lib \
	  --arcs $(HANDOFF_WORK)/arcs/dbf_partition_slow.txt --tolerance-ps 2 > $(HANDOFF_BAD)/corner.log \
	  && { echo "the fast model passed at the slow corner"; exit 1; }; tail -n 1 $(HANDOFF_BAD)/corner.log
	$(PYTHON_EXE) $(HANDOFF_BAD_CASES)/break_gds.py $(HANDOFF)/dbf_partition/dbf_partition.gds $(HANDOFF_BAD)/dbf_partition.gds
	$(PYTHON_EXE) scripts/check_gds.py --gds $(HANDOFF_BAD)/dbf_partition.gds --facts $(HANDOFF_WORK)/facts/dbf_partition.txt \
	  --map $(HANDOFF_LAYER_MAP) > $(HANDOFF_BAD)/gds.log && { echo "the broken GDS passed"; exit 1; }; \
	  tail -n 1 $(HANDOFF_BAD)/gds.log
	$(PYTHON_EXE) scripts/check_gds.py --gds $(HANDOFF)/dbf_top/dbf_top.gds --facts $(HANDOFF_WORK)/facts/dbf_top.txt \
	  --map $(HANDOFF_LAYER_MAP) --cell dbf_partition=$(HANDOFF_BAD)/dbf_partition.gds > $(HANDOFF_BAD)/top_gds.log \
	  && { echo "the top passed against the broken partition"; exit 1; }; tail -n 1 $(HANDOFF_BAD)/top_gds.log
	$(PYTHON) scripts/check_handoff.py spef $(HANDOFF)/dbf_partition/dbf_partition_fast_1p32V_m40C.spef \
	  $(BUILD)/signoff/dbf_partition/parasitics/$(HANDOFF_SLOW).spef 1.12 > $(HANDOFF_BAD)/corner_spef.log \
	  && { echo "the fast parasitics passed as the slow"; exit 1; }; tail -n 1 $(HANDOFF_BAD)/corner_spef.log
	awk -f tests/cases/flat_bad/drop_net.awk $(HANDOFF)/dbf_partition/dbf_partition_$(HANDOFF_SLOW).spef > $(HANDOFF_BAD)/dropped.spef
	$(PYTHON) scripts/check_handoff.py spef $(HANDOFF_BAD)/dropped.spef \
	  $(BUILD)/signoff/dbf_partition/parasitics/$(HANDOFF_SLOW).spef 1.12 > $(HANDOFF_BAD)/dropped_spef.log \
	  && { echo "the parasitics with a net dropped passed"; exit 1; }; tail -n 1 $(HANDOFF_BAD)/dropped_spef.log
	$(PYTHON) scripts/check_handoff.py budgets $(HANDOFF_BAD_CASES)/integration.rst $(HANDOFF_BAD)/budgets.rst \
	  > $(HANDOFF_BAD)/budgets.log && { echo "the notes without the revision passed"; exit 1; }; \
	  tail -n 1 $(HANDOFF_BAD)/budgets.log
	cp -r $(HANDOFF)/flat $(HANDOFF_BAD)/flat
	sed -i 's/^TOP_PARASITICS extracted$$/TOP_PARASITICS estimated/' $(HANDOFF_BAD)/flat/func_fast/summary.txt
	$(PYTHON) scripts/check_handoff.py flat $(HANDOFF_BAD)/flat > $(HANDOFF_BAD)/flat.log \
	  && { echo "the flat run on estimated parasitics passed"; exit 1; }; tail -n 1 $(HANDOFF_BAD)/flat.log
	mkdir -p $(HANDOFF_BAD)/first $(HANDOFF_BAD)/second
	cp $(HANDOFF)/SHA256SUMS $(HANDOFF_BAD)/first/SHA256SUMS
	sed '1s/^./x/' $(HANDOFF)/SHA256SUMS > $(HANDOFF_BAD)/second/SHA256SUMS
	$(PYTHON) scripts/check_handoff.py compare $(HANDOFF_BAD)/first $(HANDOFF_BAD)/second > $(HANDOFF_BAD)/compare.log \
	  && { echo "two different listings compared equal"; exit 1; }; tail -n 1 $(HANDOFF_BAD)/compare.log
	DATABASE=$(HANDOFF_BAD)/absent.odb FACTS=$(HANDOFF_BAD)/absent_facts.txt \
	  openroad -no_init -exit scripts/check_layout_facts.tcl > $(HANDOFF_BAD)/facts.log \
	  && { echo "the facts of a missing database were written"; exit 1; }; tail -n 1 $(HANDOFF_BAD)/facts.log
	LEVEL=dbf_partition CORNER=slow DATABASE=$(BUILD)/dbf_partition/7_final.odb SPEF=$(HANDOFF_BAD)/absent.spef \
	  ARCS=$(HANDOFF_BAD)/absent_arcs.txt openroad -no_init -exit scripts/check_model_arcs.tcl > $(HANDOFF_BAD)/arcs.log \
	  && { echo "arcs were timed without parasitics"; exit 1; }; tail -n 1 $(HANDOFF_BAD)/arcs.log
	grep -q "pin beam_data\[0\] has rectangles" $(HANDOFF_BAD)/abstract.log
	grep -q "TopMetal1 holds shapes in the database but has no obstruction" $(HANDOFF_BAD)/abstract.log
	grep -q "beam_data\[0\] setup_rising to clk (rise): model .* +5.0 ps" $(HANDOFF_BAD)/model.log
	grep -q "ring_in_valid hold_rising to ring_clk (rise): the level times it, the model has no such arc" $(HANDOFF_BAD)/model.log
	grep -q "^MODEL FAIL" $(HANDOFF_BAD)/corner.log
	grep -q "pin beam_data\[0\] has no label" $(HANDOFF_BAD)/gds.log
	grep -q "is in the database only" $(HANDOFF_BAD)/gds.log
	grep -q "cell dbf_partition differs from the top cell of" $(HANDOFF_BAD)/top_gds.log
	grep -q "has '\*C_UNIT 0.88 PF', not '\*C_UNIT 1.12 PF'" $(HANDOFF_BAD)/corner_spef.log
	grep -q "dropped.spef differs from .* at line" $(HANDOFF_BAD)/dropped_spef.log
	grep -q "has no section on budgets with a table of old and new budgets" $(HANDOFF_BAD)/budgets.log
	grep -q "func_fast/summary.txt gives TOP_PARASITICS estimated, not extracted" $(HANDOFF_BAD)/flat.log
	grep -q "1 of .* files differ" $(HANDOFF_BAD)/compare.log
	grep -qx "FACTS ERROR: database $(HANDOFF_BAD)/absent.odb is missing" $(HANDOFF_BAD)/facts.log
	grep -qx "ARCS ERROR: $(HANDOFF_BAD)/absent.spef is missing" $(HANDOFF_BAD)/arcs.log
	@echo "HANDOFF BAD INPUTS REJECTED"

# Release 1.1 targets
include eco/eco.mk
include spare/spare.mk
include spare/releases.mk
include metal/metal.mk
include v2/v2.mk
include v21/v21.mk
include v21/cases.mk
