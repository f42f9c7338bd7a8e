# Release 1.2: spare cell groups on release 1.1's routed databases

SPARE := $(BUILD)/spare
SPARE_PARTITION := $(SPARE)/dbf_partition
SPARE_TOP := $(SPARE)/dbf_top
SPARE_SCRIPTS := spare/stage.sh spare/spares.tcl spare/insert.py spare/route.py spare/splice.py spare/drc.tcl \
  spare/verify.py flow/extract.tcl

.PHONY: spare-partition spare-top signoff-spare spare-latency-check own-checks-spare spare-start-wiring
.PHONY: spare-start-wiring-bad scan-shift-spare-bad own-checks-spare-bad

# Add the groups to a level
# Each group is placed and tied on release 1.1's final database, its nets are routed in a
# scratch session that holds every start net as special wiring, and their wiring is
# spliced into the placed database
$(SPARE_PARTITION)/spare.stamp $(SPARE_TOP)/spare.stamp: $(SPARE)/%/spare.stamp: $(ECO)/%/7_final.odb \
  $(SPARE_SCRIPTS) $(FLOW_COMMON) flow/settings/%.tcl FORCE
	$(call stamp,openroad -version)
$(SPARE_PARTITION)/6_eco.odb $(SPARE_TOP)/6_eco.odb: $(SPARE)/%/6_eco.odb: $(SPARE)/%/spare.stamp
	PYTHON=$(PYTHON) spare/stage.sh $* $(ECO)/$* $(@D) $(FLOW_THREADS)

# Fill, final database, DEF, netlist and parasitics
$(SPARE_PARTITION)/finish.stamp $(SPARE_TOP)/finish.stamp: $(SPARE)/%/finish.stamp: $(SPARE)/%/6_eco.odb \
  flow/finish.tcl $(FLOW_COMMON) flow/settings/%.tcl FORCE
	$(call stamp,openroad -version)
$(SPARE_PARTITION)/7_final.odb $(SPARE_TOP)/7_final.odb: $(SPARE)/%/7_final.odb: $(SPARE)/%/finish.stamp
	LEVEL=$* BUILD_DIR=$(@D) NUM_CORES=$(FLOW_THREADS) openroad -no_init -exit flow/finish.tcl > $(@D)/finish.log
$(SPARE)/%/7_final.def $(SPARE)/%/7_final.v $(SPARE)/%/7_final.spef: $(SPARE)/%/7_final.odb ;

# Partition GDS, abstract, timing models, one corner a session, and latency
$(SPARE_PARTITION)/final.gds: $(SPARE_PARTITION)/7_final.odb flow/gds.py
	$(call eco_gds,dbf_partition,$(KIT_LEFS),$(KIT_GDS))
SPARE_PARTITION_ENV = LEVEL=dbf_partition BUILD_DIR=$(SPARE_PARTITION) NUM_CORES=$(FLOW_THREADS)
SPARE_PARTITION_VIEWS := $(SPARE_PARTITION)/dbf_partition.lef $(SPARE_PARTITION)/dbf_partition_slow.lib \
  $(SPARE_PARTITION)/dbf_partition_typ.lib $(SPARE_PARTITION)/dbf_partition_fast.lib
$(SPARE_PARTITION)/views.stamp: $(SPARE_PARTITION)/7_final.odb flow/views.tcl $(ECO_SETUP) FORCE
	$(call stamp,openroad -version)
$(SPARE_PARTITION)/dbf_partition.lef: $(SPARE_PARTITION)/views.stamp
	$(SPARE_PARTITION_ENV) VIEW=lef openroad -no_init -exit flow/views.tcl > $(@D)/views_lef.log
$(SPARE_PARTITION)/dbf_partition_%.lib: $(SPARE_PARTITION)/views.stamp
	$(SPARE_PARTITION_ENV) VIEW=$* openroad -no_init -exit flow/views.tcl > $(@D)/views_$*.log
SPARE_PARTITION_LATENCY := $(SPARE_PARTITION)/dbf_partition_slow.latency $(SPARE_PARTITION)/dbf_partition_fast.latency
$(SPARE_PARTITION)/latency.stamp: $(SPARE_PARTITION)/7_final.odb flow/latency.tcl $(ECO_SETUP) FORCE
	$(call stamp,openroad -version)
$(SPARE_PARTITION)/dbf_partition_%.latency: $(SPARE_PARTITION)/latency.stamp
	$(SPARE_PARTITION_ENV) VIEW=$* openroad -no_init -exit flow/latency.tcl > $(@D)/latency_$*.log

spare-partition: $(SPARE_PARTITION)/final.gds $(SPARE_PARTITION_VIEWS) $(SPARE_PARTITION_LATENCY)

# Top, streamed with the release 1.2 partition's GDS
# The top keeps its layout only while the partition's abstract stays release 1.0's
$(SPARE_TOP)/final.gds: $(SPARE_TOP)/7_final.odb $(SPARE_PARTITION)/final.gds flow/gds.py
	cmp $(PARTITION)/dbf_partition.lef $(SPARE_PARTITION)/dbf_partition.lef \
	  || { echo "the release 1.2 partition's abstract differs from release 1.0's"; exit 1; }
	$(call eco_gds,dbf_top,$(KIT_LEFS) $(SPARE_PARTITION)/dbf_partition.lef,$(SPARE_PARTITION)/final.gds $(KIT_GDS))

spare-top: $(SPARE_TOP)/final.gds

# Sign-off of both levels, the partition first, since the top reads its verdict
signoff-spare: spare-partition spare-top
	signoff run signoff/dbf_partition_spare.toml --out $(SPARE)/signoff/dbf_partition; status=$$?; \
	  signoff run signoff/dbf_top_spare.toml --out $(SPARE)/signoff/dbf_top || status=1; \
	  exit $$status

# The partition's mean register latency against release 1.0's
spare-latency-check:
	$(MAKE) --no-print-directory eco-latency-check LATENCY_CHANGED=$(SPARE_PARTITION)

# Own checks on the release 1.2 databases
# As for release 1.1, the floorplan and the scan chains are checked on the final databases,
# through the cells that repair put on the links, and the benches run on the patched RTL.
# A spread check that fails with its row in signoff/pending leaves the checks open, as
# sign-off's own verdict does.
SPARE_OWN_CHECKS = BUILD=$(SPARE) REPORT_SUFFIX=_spare FLOORPLAN_DATABASE=7_final.odb SCAN_DATABASE=7_final.odb \
  SCAN_LINK_CELLS="sg13g2_buf_* sg13g2_dlygate*" TOP_DESIGN=eco/designs/dbf_top.json TOP_TESTS=$(ECO_SOURCE)/tests
own-checks-spare: eco-source
	MAKE="$(MAKE)" $(SPARE_OWN_CHECKS) scripts/own_checks.sh; status=$$?; open=0; \
	  $(MAKE) --no-print-directory spare-latency-check || status=1; \
	  $(MAKE) --no-print-directory spare-start-wiring || status=1; \
	  for check in spares-spread-partition spares-spread-top; do \
	    $(MAKE) --no-print-directory $$check && continue; \
	    if grep -q "^$$check " signoff/pending; then echo "OPEN $$check, listed in signoff/pending"; open=1; \
	    else status=1; fi; \
	  done; \
	  if [ $$status -ne 0 ]; then echo "OWN CHECKS SPARE FAIL"; exit 1; fi; \
	  if [ $$open -ne 0 ]; then echo "OWN CHECKS SPARE OPEN"; else echo "OWN CHECKS SPARE PASS"; fi

include spare/checks.mk

# Start nets' wiring of release 1.1 against release 1.2, as the DEFs write it
spare-start-wiring:
	$(PYTHON) spare/start_wiring.py $(ECO_PARTITION)/7_final.def $(SPARE_PARTITION)/7_final.def
	$(PYTHON) spare/start_wiring.py $(ECO_TOP)/7_final.def $(SPARE_TOP)/7_final.def

# The same comparison with one start net's first wire segment dropped must fail
SPARE_WIRING_BAD := $(SPARE)/checks/start_wiring_bad
spare-start-wiring-bad:
	mkdir -p $(SPARE_WIRING_BAD)
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  nets = text.index("\nNETS "); match = re.compile(r"\n +NEW Metal[0-9][^\n]*").search(text, nets); \
	  open(sys.argv[2], "w").write(text[:match.start()] + text[match.end():])' \
	  $(SPARE_PARTITION)/7_final.def $(SPARE_WIRING_BAD)/cut.def
	$(PYTHON) spare/start_wiring.py $(ECO_PARTITION)/7_final.def $(SPARE_WIRING_BAD)/cut.def \
	  > $(SPARE_WIRING_BAD)/check.log; status=$$?; cat $(SPARE_WIRING_BAD)/check.log; \
	  if [ $$status -eq 0 ]; then echo "the cut wire passed"; exit 1; fi
	grep -q "^[0-9]* start nets, 1 with changed wiring" $(SPARE_WIRING_BAD)/check.log

# The scan shift bench on the partition's netlist with spare_3_flop's D moved to phase, a
# used spare flop on no chain, must count it and fail
SCAN_SHIFT_SPARE_BAD := $(SPARE)/checks/scan_shift_spare_bad
scan-shift-spare-bad:
	mkdir -p $(SCAN_SHIFT_SPARE_BAD)
	sed '/sg13g2_sdfrbp_1 spare_3_flop /,/;/ s/\.D(spare_3_low[0-9]*)/.D(phase)/' $(SPARE_PARTITION)/7_final.v \
	  > $(SCAN_SHIFT_SPARE_BAD)/used.v
	! cmp -s $(SPARE_PARTITION)/7_final.v $(SCAN_SHIFT_SPARE_BAD)/used.v
	$(PYTHON) tests/scan/scan_shift.py --netlist $(SCAN_SHIFT_SPARE_BAD)/used.v --top dbf_partition \
	  --work $(SCAN_SHIFT_SPARE_BAD)/work > $(SCAN_SHIFT_SPARE_BAD)/check.log; status=$$?; \
	  grep -E '^(Scan flops|FAIL|SCAN SHIFT)' $(SCAN_SHIFT_SPARE_BAD)/check.log; \
	  if [ $$status -eq 0 ]; then echo "the used spare flop passed"; exit 1; fi
	grep -qx "FAIL 1 scan flops are on no traced chain" $(SCAN_SHIFT_SPARE_BAD)/check.log

# Every own check of release 1.2 on its bad inputs
own-checks-spare-bad: spare-checks-bad spare-start-wiring-bad scan-shift-spare-bad
