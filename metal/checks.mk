# Own checks and hand-off of release 1.3

METAL ?= $(BUILD)/metal
METAL_SOURCE ?= $(METAL)/src
METAL_PARTITION ?= $(METAL)/dbf_partition
METAL_TOP ?= $(METAL)/dbf_top
SPARE ?= $(BUILD)/spare
METAL_CHECKS := $(METAL)/checks
METAL_CHANGED_NETS ?= $(METAL_PARTITION)/changed_nets.txt
METAL_USED_SPARES ?= $(METAL_PARTITION)/used_spares.tsv

.PHONY: metal-start-wiring metal-start-wiring-bad metal-gds-layers metal-gds-layers-bad metal-latency-bad
.PHONY: metal-spares-cover-bad metal-spare-table-bad own-checks-metal own-checks-metal-bad handoff-metal

# Start nets' wiring of release 1.2 against release 1.3
# Only the nets on the change's list may differ in the partition, and none at the top,
# whose layout is release 1.2's.
metal-start-wiring:
	test -s $(METAL_CHANGED_NETS) || { echo "no list of changed nets $(METAL_CHANGED_NETS)"; exit 1; }
	$(PYTHON) spare/start_wiring.py --allow $(METAL_CHANGED_NETS) $(SPARE)/dbf_partition/7_final.def \
	  $(METAL_PARTITION)/7_final.def
	$(PYTHON) spare/start_wiring.py --allow /dev/null $(SPARE)/dbf_top/7_final.def $(METAL_TOP)/7_final.def

# The partition's comparison with one wire segment cut from the first routed net that is
# not on the list must fail on that net alone, and a list that names a net in neither DEF
# must fail too
METAL_WIRING_BAD := $(METAL_CHECKS)/start_wiring_bad
METAL_WIRING_START ?= $(SPARE)/dbf_partition/7_final.def
METAL_WIRING_FINAL ?= $(METAL_PARTITION)/7_final.def
metal-start-wiring-bad:
	rm -rf $(METAL_WIRING_BAD)
	mkdir -p $(METAL_WIRING_BAD)
	test -s $(METAL_CHANGED_NETS) || { echo "no list of changed nets $(METAL_CHANGED_NETS)"; exit 1; }
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); plain = lambda name: re.sub(r"\\(.)", r"\1", name); \
	  listed = {plain(name) for name in open(sys.argv[2]).read().split()}; \
	  net = lambda at: text[text.rindex("\n    - ", 0, at):].split()[1]; \
	  wires = re.compile(r"\n +NEW Metal[0-9][^\n]*").finditer(text, text.index("\nNETS "), text.index("\nEND NETS")); \
	  match = next(wire for wire in wires if plain(net(wire.start())) not in listed); \
	  print(net(match.start())); open(sys.argv[3], "w").write(text[:match.start()] + text[match.end():])' \
	  $(METAL_WIRING_FINAL) $(METAL_CHANGED_NETS) $(METAL_WIRING_BAD)/cut.def > $(METAL_WIRING_BAD)/cut_net.txt
	echo "Cut one wire segment of $$(cat $(METAL_WIRING_BAD)/cut_net.txt), which is not on the list"
	$(PYTHON) spare/start_wiring.py --allow $(METAL_CHANGED_NETS) $(METAL_WIRING_START) $(METAL_WIRING_BAD)/cut.def \
	  > $(METAL_WIRING_BAD)/check.log; status=$$?; grep -v "^  allowed \|^  listed, unchanged " $(METAL_WIRING_BAD)/check.log; \
	  if [ $$status -eq 0 ]; then echo "the cut net off the list passed"; exit 1; fi
	grep -qxF "  changed, not listed $$(cat $(METAL_WIRING_BAD)/cut_net.txt)" $(METAL_WIRING_BAD)/check.log
	grep -qx "Off the list: 1 with changed wiring, 0 missing, 0 new" $(METAL_WIRING_BAD)/check.log
	{ cat $(METAL_CHANGED_NETS); echo no_such_net; } > $(METAL_WIRING_BAD)/unknown.txt
	$(PYTHON) spare/start_wiring.py --allow $(METAL_WIRING_BAD)/unknown.txt $(METAL_WIRING_START) $(METAL_WIRING_FINAL) \
	  > $(METAL_WIRING_BAD)/unknown.log && { echo "the list with an unknown net passed"; exit 1; }; \
	  grep "^  listed, in neither DEF\|^START WIRING" $(METAL_WIRING_BAD)/unknown.log
	grep -qx "  listed, in neither DEF no_such_net" $(METAL_WIRING_BAD)/unknown.log
	@echo "START WIRING BAD INPUTS REJECTED"

# GDS of release 1.2 against release 1.3, layer by layer, at both levels
# Layers are named from the kit's layer properties. Every layer that is not Metal1 to
# TopMetal2 or one of their vias is a base layer and must be equal.
METAL_LAYER_NAMES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
METAL_GDS_THREADS ?= 4
compare_layers = $(PYTHON_EXE) scripts/compare_gds_layers.py $(1) $(2) --layers $(METAL_LAYER_NAMES) \
  --threads $(METAL_GDS_THREADS) > $(3) 2>&1
metal-gds-layers:
	mkdir -p $(METAL_CHECKS)
	status=0; \
	for level in dbf_partition dbf_top; do \
	  echo "Comparing the GDS layers of $$level, release 1.2 against release 1.3"; \
	  $(call compare_layers,$(SPARE)/$$level/final.gds,$(METAL)/$$level/final.gds,$(METAL_CHECKS)/gds_layers_$$level.log) \
	    || status=1; \
	  sed -n '/^Layers/,$$p' $(METAL_CHECKS)/gds_layers_$$level.log; \
	  tail -n 1 $(METAL_CHECKS)/gds_layers_$$level.log | grep -q "^GDS LAYERS PASS$$" || status=1; \
	done; \
	exit $$status

# The release 1.2 partition with one Activ box of a standard cell moved by one grid must
# fail on that layer alone, a copy with one Metal2 box moved must pass and name Metal2, and
# a missing GDS must fail
METAL_GDS_BAD := $(METAL_CHECKS)/gds_layers_bad
METAL_GDS_BASE ?= $(SPARE)/dbf_partition/final.gds
move_box = $(PYTHON_EXE) -c 'import sys, klayout.db as kdb; layout = kdb.Layout(); layout.read(sys.argv[1]); \
  layer = layout.find_layer(int(sys.argv[3]), int(sys.argv[4])); top = layout.top_cell(); \
  cells = sorted((layout.cell(index) for index in top.called_cells()), key=lambda cell: cell.name) if sys.argv[5] == "cells" else [top]; \
  cell = next(cell for cell in cells if cell.name.startswith(sys.argv[6]) and any(shape.is_box() for shape in cell.shapes(layer).each())); \
  shape = next(shape for shape in cell.shapes(layer).each() if shape.is_box()); \
  print(f"Moved the box {shape.box} on {sys.argv[3]}/{sys.argv[4]} of {cell.name} 5 nm east"); \
  shape.box = shape.box.moved(5, 0); layout.write(sys.argv[2])' $(1) $(2) $(3) $(4) $(5) '$(6)'
metal-gds-layers-bad:
	rm -rf $(METAL_GDS_BAD)
	mkdir -p $(METAL_GDS_BAD)
	$(call move_box,$(METAL_GDS_BASE),$(METAL_GDS_BAD)/activ.gds,1,0,cells,sg13g2_)
	$(call compare_layers,$(METAL_GDS_BASE),$(METAL_GDS_BAD)/activ.gds,$(METAL_GDS_BAD)/activ.log) \
	  && { echo "the moved Activ box passed"; exit 1; }; grep -v "  equal$$" $(METAL_GDS_BAD)/activ.log
	test "$$(grep '^FAIL' $(METAL_GDS_BAD)/activ.log)" = "FAIL Activ.drawing 1/0 differs, a base layer"
	tail -n 1 $(METAL_GDS_BAD)/activ.log | grep -qx "GDS LAYERS FAIL"
	$(call move_box,$(METAL_GDS_BASE),$(METAL_GDS_BAD)/metal2.gds,10,0,top,)
	$(call compare_layers,$(METAL_GDS_BASE),$(METAL_GDS_BAD)/metal2.gds,$(METAL_GDS_BAD)/metal2.log) \
	  || { cat $(METAL_GDS_BAD)/metal2.log; echo "the moved Metal2 box failed"; exit 1; }; \
	  sed -n '/^Differing/,$$p' $(METAL_GDS_BAD)/metal2.log
	grep -qx "Differing layers: 1 of [0-9]*: Metal2.drawing 10/0" $(METAL_GDS_BAD)/metal2.log
	$(call compare_layers,$(METAL_GDS_BAD)/absent.gds,$(METAL_GDS_BASE),$(METAL_GDS_BAD)/absent.log) \
	  && { echo "the missing GDS passed"; exit 1; }; tail -n 1 $(METAL_GDS_BAD)/absent.log
	grep -q "^LAYERS ERROR: cannot read $(METAL_GDS_BAD)/absent.gds" $(METAL_GDS_BAD)/absent.log
	rm -f $(METAL_GDS_BAD)/*.gds
	@echo "GDS LAYERS BAD INPUTS REJECTED"

# The latency check with the slow corner's clk latency 6 ps later than release 1.0's and
# the release 1.3 fast corner must fail at the slow corner
METAL_LATENCY_BAD := $(METAL_CHECKS)/latency_bad
metal-latency-bad:
	rm -rf $(METAL_LATENCY_BAD)
	mkdir -p $(METAL_LATENCY_BAD)
	awk '$$1 == "clk" { $$2 = sprintf("%.4f", $$2 + 0.006) } 1' $(PARTITION)/dbf_partition_slow.latency \
	  > $(METAL_LATENCY_BAD)/dbf_partition_slow.latency
	cp $(METAL_PARTITION)/dbf_partition_fast.latency $(METAL_LATENCY_BAD)/
	$(MAKE) --no-print-directory eco-latency-check LATENCY_CHANGED=$(METAL_LATENCY_BAD) > $(METAL_LATENCY_BAD)/check.log \
	  && { echo "the late clock passed"; exit 1; }; cat $(METAL_LATENCY_BAD)/check.log
	grep -q "^FAIL clk at slow: .* +6.0 ps" $(METAL_LATENCY_BAD)/check.log

# Spread of the spares still unused, the cell cover and the flop rule each under a key of
# its own
METAL_SPREAD_KEYS := metal-spares-cover-partition metal-spares-flops-partition metal-spares-cover-top \
  metal-spares-flops-top
.PHONY: $(METAL_SPREAD_KEYS)
metal_spread = LEVEL=$(1) BUILD_DIR=$(METAL)/$(1) NUM_CORES=1 SPARE_ODB=$(2) SPREAD_KEY=$(3) \
  openroad -no_init -exit scripts/check_spares.tcl > $(4)
$(METAL_SPREAD_KEYS): metal-spares-%:
	mkdir -p $(METAL_CHECKS)
	key=$(firstword $(subst -, ,$*)); level=dbf_$(lastword $(subst -, ,$*)); \
	  $(call metal_spread,$$level,$(METAL)/$$level/7_final.odb,$$key,$(METAL_CHECKS)/spread_$*.log); status=$$?; \
	  sed -n '/^\(PASS\|FAIL\|Other key:\) /,$$p' $(METAL_CHECKS)/spread_$*.log; \
	  echo "Report in $(METAL_CHECKS)/spread_$*.log"; exit $$status

# The cover key on the release 1.2 partition with one spare of the group that alone covers
# the most cells put to use must fail on exactly those cells. The start database must pass
# the cover key, and the flop key on the used database must list the start's misses less
# the used group's, whatever the cover gives. An unknown key must fail.
METAL_SPREAD_BAD := $(METAL_CHECKS)/spread_bad
METAL_SPREAD_START ?= $(SPARE)/dbf_partition/7_final.odb
METAL_SPREAD_SOURCE ?= phase_reg
metal-spares-cover-bad:
	rm -rf $(METAL_SPREAD_BAD)
	mkdir -p $(METAL_SPREAD_BAD)
	$(call metal_spread,dbf_partition,$(METAL_SPREAD_START),cover,$(METAL_SPREAD_BAD)/start_cover.log) \
	  || { tail -n 20 $(METAL_SPREAD_BAD)/start_cover.log; echo "the start database fails the cover key"; exit 1; }
	$(call metal_spread,dbf_partition,$(METAL_SPREAD_START),flops,$(METAL_SPREAD_BAD)/start_flops.log) || true
	echo "Start database: $$(tail -n 1 $(METAL_SPREAD_BAD)/start_cover.log), $$(tail -n 1 $(METAL_SPREAD_BAD)/start_flops.log)"
	grep "alone covers the most cells" $(METAL_SPREAD_BAD)/start_cover.log
	group=$$(sed -n 's/^Group \([0-9]*\) alone covers the most cells (\([0-9]*\))$$/\1/p' $(METAL_SPREAD_BAD)/start_cover.log); \
	  test -n "$$group" || { echo "no group covers a cell alone"; exit 1; }; \
	  echo 'set block [ord::get_db_block]; \
	    set source [[[$$block findInst $(METAL_SPREAD_SOURCE)] findITerm Q] getNet]; \
	    set inverter [$$block findInst spare_$$::env(SPARE_GROUP)_inv0]; \
	    [$$inverter findITerm A] disconnect; [$$inverter findITerm A] connect $$source; \
	    set net [odb::dbNet_create $$block spare_$$::env(SPARE_GROUP)_inv0_y]; [$$inverter findITerm Y] connect $$net; \
	    set gate [$$block findInst spare_$$::env(SPARE_GROUP)_nor0]; \
	    [$$gate findITerm A] disconnect; [$$gate findITerm A] connect $$net; \
	    puts "Used spare_$$::env(SPARE_GROUP)_inv0 and spare_$$::env(SPARE_GROUP)_nor0 on [$$source getName]"; \
	    write_db $(METAL_SPREAD_BAD)/used.odb' \
	    | SPARE_GROUP=$$group openroad -no_init -exit -db $(METAL_SPREAD_START) > $(METAL_SPREAD_BAD)/use.log 2>&1; \
	  grep "^Used spare" $(METAL_SPREAD_BAD)/use.log || { tail $(METAL_SPREAD_BAD)/use.log; exit 1; }
	$(call metal_spread,dbf_partition,$(METAL_SPREAD_BAD)/used.odb,cover,$(METAL_SPREAD_BAD)/cover.log) \
	  && { echo "the cover key passed with a group in use"; exit 1; }; \
	  sed -n '/^\(PASS\|FAIL\|Other key:\) /,$$p' $(METAL_SPREAD_BAD)/cover.log
	cells=$$(sed -n 's/^Group \([0-9]*\) alone covers the most cells (\([0-9]*\))$$/\2/p' $(METAL_SPREAD_BAD)/start_cover.log); \
	  grep -q "^FAIL cell cover ($$cells of " $(METAL_SPREAD_BAD)/cover.log
	tail -n 1 $(METAL_SPREAD_BAD)/cover.log | grep -qx "SPARE SPREAD COVER FAIL"
	$(call metal_spread,dbf_partition,$(METAL_SPREAD_BAD)/used.odb,flops,$(METAL_SPREAD_BAD)/flops.log) || true
	echo "Used database: $$(tail -n 1 $(METAL_SPREAD_BAD)/flops.log)"
	group=$$(sed -n 's/^Group \([0-9]*\) alone covers the most cells.*/\1/p' $(METAL_SPREAD_BAD)/start_cover.log); \
	  grep "^  group [0-9]*: " $(METAL_SPREAD_BAD)/start_flops.log | grep -v "^  group $$group: " > $(METAL_SPREAD_BAD)/expected_flops.txt; \
	  grep "^  group [0-9]*: " $(METAL_SPREAD_BAD)/flops.log > $(METAL_SPREAD_BAD)/found_flops.txt; \
	  diff $(METAL_SPREAD_BAD)/expected_flops.txt $(METAL_SPREAD_BAD)/found_flops.txt \
	    || { echo "the flop key's misses changed beyond group $$group"; exit 1; }; \
	  echo "Flop key misses: $$(wc -l < $(METAL_SPREAD_BAD)/found_flops.txt), the start's less group $$group's"
	$(call metal_spread,dbf_partition,$(METAL_SPREAD_START),both,$(METAL_SPREAD_BAD)/unknown.log) \
	  && { echo "an unknown key passed"; exit 1; }; tail -n 2 $(METAL_SPREAD_BAD)/unknown.log
	grep -qx "FAIL key: no spread key both (keys: cover, flops)" $(METAL_SPREAD_BAD)/unknown.log
	rm -f $(METAL_SPREAD_BAD)/used.odb
	@echo "SPREAD KEYS BAD INPUTS REJECTED"

# The spare table of the release 1.3 partition against the change's list of used spares
# with its first pin off a tie net dropped must fail, and with the whole list must pass.
# The release 1.2 checks of the table run on the release 1.3 partition.
METAL_TABLE_BAD := $(METAL_CHECKS)/spare_table_bad
METAL_TABLE_DATABASE ?= $(METAL_PARTITION)/7_final.odb
metal_table = LEVEL=dbf_partition DATABASE=$(METAL_TABLE_DATABASE) TABLE=$(1) SPARE_TABLE_NETS=1 USED_SPARES=$(2) \
  openroad -no_init -exit scripts/spare_table.tcl > $(3)
metal-spare-table-bad:
	rm -rf $(METAL_TABLE_BAD)
	mkdir -p $(METAL_TABLE_BAD)
	$(call metal_table,$(METAL_TABLE_BAD)/whole.tsv,$(METAL_USED_SPARES),$(METAL_TABLE_BAD)/whole.log) \
	  || { tail -n 5 $(METAL_TABLE_BAD)/whole.log; echo "the table fails on the whole list"; exit 1; }
	sed -n '/^Used spares/,$$p' $(METAL_TABLE_BAD)/whole.log
	awk -F '\t' 'NR > 1 && !dropped && $$5 !~ /^spare_[0-9]+_low[0-9]+$$/ { dropped = 1; print "Dropped " $$1 " " $$4 "=" $$5 > "/dev/stderr"; next } 1' \
	  $(METAL_USED_SPARES) > $(METAL_TABLE_BAD)/dropped.tsv
	$(call metal_table,$(METAL_TABLE_BAD)/dropped_table.tsv,$(METAL_TABLE_BAD)/dropped.tsv,$(METAL_TABLE_BAD)/dropped.log) \
	  && { echo "the list with a pin dropped passed"; exit 1; }; grep "^  \|ERROR" $(METAL_TABLE_BAD)/dropped.log
	grep -q "^SPARE TABLE ERROR: 1 spares differ from " $(METAL_TABLE_BAD)/dropped.log
	test ! -e $(METAL_TABLE_BAD)/dropped_table.tsv
	$(MAKE) --no-print-directory spare-table-bad SPARE_TABLE_DATABASE=$(METAL_TABLE_DATABASE) \
	  SPARE_TABLE_BAD=$(METAL_TABLE_BAD)/release_1.2
	@echo "SPARE TABLE 1.3 BAD INPUTS REJECTED"

# Own checks on the release 1.3 databases
# As for release 1.2, the floorplan and the scan chains are checked on the final databases,
# and the benches run on the release 1.3 RTL. A spread key that fails with its row in
# signoff/pending leaves the checks open.
METAL_OWN_CHECKS = BUILD=$(METAL) REPORT_SUFFIX=_metal FLOORPLAN_DATABASE=7_final.odb SCAN_DATABASE=7_final.odb \
  SCAN_LINK_CELLS="sg13g2_buf_* sg13g2_dlygate*" TOP_DESIGN=metal/designs/dbf_top.json TOP_TESTS=$(METAL_SOURCE)/tests
own-checks-metal: metal-source
	MAKE="$(MAKE)" $(METAL_OWN_CHECKS) scripts/own_checks.sh; status=$$?; open=0; \
	  $(MAKE) --no-print-directory metal-latency-check || status=1; \
	  $(MAKE) --no-print-directory metal-start-wiring || status=1; \
	  $(MAKE) --no-print-directory metal-gds-layers || status=1; \
	  for check in $(METAL_SPREAD_KEYS); do \
	    $(MAKE) --no-print-directory $$check && continue; \
	    if grep -q "^$$check " signoff/pending; then echo "OPEN $$check, listed in signoff/pending"; open=1; \
	    else status=1; fi; \
	  done; \
	  if [ $$status -ne 0 ]; then echo "OWN CHECKS METAL FAIL"; exit 1; fi; \
	  if [ $$open -ne 0 ]; then echo "OWN CHECKS METAL OPEN"; else echo "OWN CHECKS METAL PASS"; fi

# Every own check of release 1.3 on its bad inputs, and the chain trace and the scan shift
# bench on the release 1.3 partition with one scan fault each
own-checks-metal-bad: metal-start-wiring-bad metal-gds-layers-bad metal-latency-bad metal-spares-cover-bad \
  metal-spare-table-bad
	$(MAKE) --no-print-directory scan-structure-bad scan-shift-bad BUILD=$(METAL)

# Hand-off views of release 1.3
# The GDS and parasitics headers keep the date of e65f8a1, the release commit, at which run
# h05 was built, and the budgets come from that commit's notes, which h05 read. The spare
# tables name the nets of each used spare, the partition's agrees with the change's list of
# used spares, and each level's GDS is compared with release 1.2's layer by layer.
HANDOFF_DATE_1.3 := 1798223561
HANDOFF_NOTES_1.3 := e65f8a1
HANDOFF_BUDGETS_1.3 := $(METAL)/handoff_budgets_1.3.rst
$(HANDOFF_BUDGETS_1.3): FORCE
	@mkdir -p $(@D)
	$(if $(HANDOFF_NOTES_1.3),git show $(HANDOFF_NOTES_1.3):doc/integration.rst,cat doc/integration.rst) > $@
HANDOFF_METAL ?= $(METAL)/handoff
HANDOFF_METAL_RUN = BUILD=$(METAL) FLAT=$(METAL)/flat HANDOFF_BUDGETS=$(HANDOFF_BUDGETS_1.3) \
  HANDOFF_THREADS=$(HANDOFF_THREADS) PYTHON=$(PYTHON) HANDOFF_SPARE_TABLES=1 HANDOFF_SPEF_DATE=1 \
  HANDOFF_SPARE_NETS=1 HANDOFF_USED_SPARES=dbf_partition HANDOFF_LAYERS_BASE=$(SPARE) \
  SOURCE_DATE_EPOCH=$(HANDOFF_DATE_1.3) scripts/handoff.sh
handoff-metal: $(HANDOFF_BUDGETS_1.3)
	HANDOFF=$(HANDOFF_METAL) $(HANDOFF_METAL_RUN)
	$(if $(HANDOFF_REPEAT),HANDOFF=$(HANDOFF_REPEAT) $(HANDOFF_METAL_RUN))
	$(if $(HANDOFF_REPEAT),$(PYTHON) scripts/check_handoff.py compare $(HANDOFF_METAL) $(HANDOFF_REPEAT))
