# Release 2.1 continuous integration

V21_CI := $(V21)/ci
V21_CI_FLOW := $(V21_CI)/flow
V21_CI_SETTINGS := flow/settings/dbf_partition_150.tcl
V21_CI_BAD_SETTINGS := tests/cases/floorplan_bad/settings_150.tcl

.PHONY: v21-ci-flow v21-ci-check-floorplan v21-ci-check-floorplan-bad v21-signoff-early-partition
.PHONY: v21-signoff-early-top-synth

# Flow checks on the partition's global placement
# flow/check.tcl reads 4_place.odb in its stage folder, where the speed grade keeps the
# placement with spares. It runs in a folder of its own in which 4_place.odb is a link to
# the global placement, 4_1_place.odb.
v21-ci-flow: v21-place-partition
	mkdir -p $(V21_CI_FLOW)/reports
	ln -sfn $(abspath $(V21_PARTITION))/4_1_place.odb $(V21_CI_FLOW)/4_place.odb
	LEVEL=dbf_partition_150 BUILD_DIR=$(V21_CI_FLOW) NUM_CORES=$(FLOW_THREADS) \
	  openroad -no_init -exit flow/check.tcl > $(V21_CI_FLOW)/check.log; status=$$?; \
	  grep -E '^(PASS|FAIL|CHECK|Scan|  )' $(V21_CI_FLOW)/check.log; exit $$status
	$(MAKE) --no-print-directory v21-ci-check-floorplan

# Floorplan and scan targets on the same placement, and on deliberately bad settings
# The bad settings must fail on the three checks that they break, and on nothing else, so
# that a check that cannot run is not taken for a rejection
v21_ci_floorplan = LEVEL=dbf_partition SETTINGS=$(1) DATABASE=$(V21_PARTITION)/4_1_place.odb \
  openroad -no_init -exit scripts/check_floorplan.tcl > $(2)
v21-ci-check-floorplan: v21-place-partition
	mkdir -p $(V21_CI)
	$(call v21_ci_floorplan,$(V21_CI_SETTINGS),$(V21_CI)/check_floorplan.log); status=$$?; \
	  grep -E '^(Checking|PASS|FAIL|FLOORPLAN|  )' $(V21_CI)/check_floorplan.log; exit $$status
v21-ci-check-floorplan-bad: v21-place-partition
	mkdir -p $(V21_CI)
	$(call v21_ci_floorplan,$(V21_CI_BAD_SETTINGS),$(V21_CI)/check_floorplan_bad.log); status=$$?; \
	  grep -E '^(Checking|PASS|FAIL|FLOORPLAN|  )' $(V21_CI)/check_floorplan_bad.log; \
	  if [ $$status -eq 0 ]; then echo "the bad floorplan settings passed"; exit 1; fi
	grep -qx "FAIL settings: layers, outline and pin sides" $(V21_CI)/check_floorplan_bad.log
	grep -qx "FAIL SRAM row" $(V21_CI)/check_floorplan_bad.log
	grep -qx "FAIL scan configuration" $(V21_CI)/check_floorplan_bad.log
	grep -qx "FLOORPLAN CHECK FAIL: 3 of [0-9]*" $(V21_CI)/check_floorplan_bad.log
	@echo "FLOORPLAN BAD SETTINGS REJECTED"

# Early sign-off of the partition's constraints on its global placement
v21-signoff-early-partition: v21-place-partition
	signoff run signoff/dbf_partition_150.toml --early $(V21_PARTITION)/4_1_place.odb --out $(V21_CI)/signoff_early_partition

# Early sign-off of the top's constraints on its synthesized netlist
# The top is placed only on the routed partition's views, which CI does not build
v21-signoff-early-top-synth: v21-top-synth
	signoff run signoff/dbf_top_150.toml --early $(V21_TOP)/1_synth.v --out $(V21_CI)/signoff_early_top_synth
