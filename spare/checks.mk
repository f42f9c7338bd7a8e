# Own checks of the spare cells

SPARE ?= $(BUILD)/spare
SPARE_CHECKS ?= $(SPARE)/checks
SPARE_LINK_CELLS := sg13g2_buf_* sg13g2_dlygate*

.PHONY: spares-spread-partition spares-spread-top spares-spread-bad scan-spare-bad spare-checks-bad

# Spread of the unused spares over each level's own cells
spare_spread = LEVEL=$(1) BUILD_DIR=$(SPARE)/$(1) NUM_CORES=1 SPARE_ODB=$(2) \
  openroad -no_init -exit scripts/check_spares.tcl > $(3)
spares-spread-partition spares-spread-top: spares-spread-%:
	mkdir -p $(SPARE_CHECKS)
	$(call spare_spread,dbf_$*,$(SPARE)/dbf_$*/7_final.odb,$(SPARE_CHECKS)/spread_$*.log); status=$$?; \
	  sed -n '/^\(PASS\|FAIL\) /,$$p' $(SPARE_CHECKS)/spread_$*.log; \
	  echo "Report in $(SPARE_CHECKS)/spread_$*.log"; exit $$status

# The partition without the group that alone covers the most cells must fail the cover
# rule on exactly those cells. The start database must pass that rule, whatever the others
# give, and the group's cells and nets are deleted by the database's own calls. A missing
# database, release 1.1's partition without groups and a top whose u_partition3 is renamed,
# so that its regions cannot be named, must fail too.
SPREAD_BAD := $(SPARE_CHECKS)/spread_bad
spares-spread-bad:
	rm -rf $(SPREAD_BAD)
	mkdir -p $(SPREAD_BAD)
	$(call spare_spread,dbf_partition,$(SPARE)/dbf_partition/7_final.odb,$(SPREAD_BAD)/start.log) || true
	grep "^PASS cell cover" $(SPREAD_BAD)/start.log || { echo "the start database fails the cover rule"; exit 1; }
	grep "alone covers the most cells" $(SPREAD_BAD)/start.log
	group=$$(sed -n 's/^Group \([0-9]*\) alone covers the most cells (\([0-9]*\))$$/\1/p' $(SPREAD_BAD)/start.log); \
	  cells=$$(sed -n 's/^Group \([0-9]*\) alone covers the most cells (\([0-9]*\))$$/\2/p' $(SPREAD_BAD)/start.log); \
	  test -n "$$group" || { echo "no group covers a cell alone"; exit 1; }; \
	  echo 'set block [ord::get_db_block]; \
	    foreach inst [$$block getInsts] { if {[string match spare_$$::env(SPARE_GROUP)_* [$$inst getName]]} { odb::dbInst_destroy $$inst } }; \
	    foreach net [$$block getNets] { if {[string match spare_$$::env(SPARE_GROUP)_* [$$net getName]]} { odb::dbNet_destroy $$net } }; \
	    write_db $(SPREAD_BAD)/removed.odb' \
	    | SPARE_GROUP=$$group openroad -no_init -exit -db $(SPARE)/dbf_partition/7_final.odb > $(SPREAD_BAD)/remove.log 2>&1; \
	  echo "Removed group $$group, which alone covers $$cells cells"; \
	  $(call spare_spread,dbf_partition,$(SPREAD_BAD)/removed.odb,$(SPREAD_BAD)/check.log) \
	    && { echo "the partition without group $$group passed"; exit 1; }; \
	  sed -n '/^\(PASS\|FAIL\) /,$$p' $(SPREAD_BAD)/check.log; \
	  grep -q "^FAIL cell cover ($$cells of " $(SPREAD_BAD)/check.log
	tail -n 1 $(SPREAD_BAD)/check.log | grep -qx "SPARE SPREAD FAIL"
	$(call spare_spread,dbf_partition,$(SPREAD_BAD)/absent.odb,$(SPREAD_BAD)/absent.log) \
	  && { echo "the missing database passed"; exit 1; }; tail -n 2 $(SPREAD_BAD)/absent.log
	grep -qx "FAIL database: '$(SPREAD_BAD)/absent.odb' is missing" $(SPREAD_BAD)/absent.log
	$(call spare_spread,dbf_partition,$(ECO_PARTITION)/7_final.odb,$(SPREAD_BAD)/no_groups.log) \
	  && { echo "release 1.1's partition passed"; exit 1; }; grep -A1 "^FAIL spare groups" $(SPREAD_BAD)/no_groups.log
	grep -qx "  no spare group in the database" $(SPREAD_BAD)/no_groups.log
	echo 'set block [ord::get_db_block]; [$$block findInst u_partition3] rename u_partition9; \
	  write_db $(SPREAD_BAD)/renamed.odb' | openroad -no_init -exit -db $(SPARE)/dbf_top/7_final.odb > $(SPREAD_BAD)/rename.log 2>&1
	$(call spare_spread,dbf_top,$(SPREAD_BAD)/renamed.odb,$(SPREAD_BAD)/renamed.log) \
	  && { echo "the top without u_partition3 passed"; exit 1; }; tail -n 2 $(SPREAD_BAD)/renamed.log
	grep -qx "FAIL regions: no u_partition3 in the top" $(SPREAD_BAD)/renamed.log
	@echo "SPARE SPREAD BAD INPUTS REJECTED"

# The partition with a spare flop put to use, its D on a functional net, and left off the
# chains must fail the chain trace, which names it. The start database must pass.
SCAN_SPARE_BAD := $(SPARE_CHECKS)/scan_spare_bad
SCAN_SPARE_SOURCE ?= phase_reg
spare_scan = LEVEL=dbf_partition BUILD_DIR=$(SPARE)/dbf_partition NUM_CORES=1 SCAN_ODB=$(1) \
  SCAN_LINK_CELLS="$(SPARE_LINK_CELLS)" openroad -no_init -exit scripts/check_scan.tcl > $(2)
scan-spare-bad:
	rm -rf $(SCAN_SPARE_BAD)
	mkdir -p $(SCAN_SPARE_BAD)
	$(call spare_scan,$(SPARE)/dbf_partition/7_final.odb,$(SCAN_SPARE_BAD)/start.log) \
	  || { tail -n 20 $(SCAN_SPARE_BAD)/start.log; echo "the start database fails the chain trace"; exit 1; }
	grep -E '^(Spare flops|PASS|SCAN)' $(SCAN_SPARE_BAD)/start.log
	echo 'source spare/spares.tcl; set block [ord::get_db_block]; \
	  set flop [$$block findInst spare_[lindex [dict keys [spare_complete_groups $$block]] 0]_flop]; \
	  [$$flop findITerm D] disconnect; \
	  [$$flop findITerm D] connect [[[$$block findInst $(SCAN_SPARE_SOURCE)] findITerm Q] getNet]; \
	  puts "Used spare flop [$$flop getName]"; write_db $(SCAN_SPARE_BAD)/used.odb' \
	  | openroad -no_init -exit -db $(SPARE)/dbf_partition/7_final.odb > $(SCAN_SPARE_BAD)/use.log 2>&1
	grep "^Used spare flop" $(SCAN_SPARE_BAD)/use.log
	$(call spare_scan,$(SCAN_SPARE_BAD)/used.odb,$(SCAN_SPARE_BAD)/check.log); status=$$?; \
	  grep -E '^(Spare flops|Chain|PASS|FAIL|SCAN|  )' $(SCAN_SPARE_BAD)/check.log; \
	  if [ $$status -eq 0 ]; then echo "the used spare flop off the chains passed"; exit 1; fi
	flop=$$(sed -n 's/^Used spare flop //p' $(SCAN_SPARE_BAD)/use.log); \
	  grep -qxF "  $$flop is on no chain" $(SCAN_SPARE_BAD)/check.log
	tail -n 1 $(SCAN_SPARE_BAD)/check.log | grep -qx "SCAN CHECK FAILED"

# Every spare check on its bad inputs, and the chain trace on a functional flop cut from its
# chain in the spare partition
spare-checks-bad: spares-spread-bad scan-spare-bad
	$(MAKE) --no-print-directory scan-structure-bad BUILD=$(SPARE)
