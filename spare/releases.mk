# Releases 1.1 and 1.2: rebuild checks and the release 1.2 hand-off

SPARE ?= $(BUILD)/spare

.PHONY: release-1.1-check release-1.1 release-1.1-check-bad signoff-1.1 handoff-spare spare-table-bad

# Release 1.1 rebuilt
# Its files must equal those of the release build (eco/release_1.1.sha256, runs p19 and
# t15, paths from the build folder). The sum of a parasitics file leaves out its *DATE
# line, since the flow writes the time of extraction there.
RELEASE_1.1_SUMS := $(CURDIR)/eco/release_1.1.sha256
release-1.1-check:
	@echo "Comparing release 1.1's files in $(BUILD) with the release build"
	@cd $(BUILD) || exit 1; status=0; \
	  grep -v '\.spef$$' $(RELEASE_1.1_SUMS) | sha256sum --check --strict || status=1; \
	  for path in $$(awk '/\.spef$$/ { print $$2 }' $(RELEASE_1.1_SUMS)); do \
	    listed=$$(awk -v path=$$path '$$2 == path { print $$1 }' $(RELEASE_1.1_SUMS)); \
	    found=$$(sed '3{/^\*DATE /d}' $$path | sha256sum | cut -c1-64); \
	    if [ -s $$path ] && [ "$$found" = "$$listed" ]; then echo "$$path: OK without its date line"; \
	    else echo "$$path: FAILED"; status=1; fi; \
	  done; \
	  exit $$status
	@echo "RELEASE 1.1 CHECK PASS"

release-1.1: eco-partition eco-top
	$(MAKE) --no-print-directory release-1.1-check

# The check on a scratch folder that links every listed file of the build, with one latency
# file copied and changed and one parasitics file swapped for another corner's
RELEASE_1.1_BAD ?= $(BUILD)/release_1.1_bad
release-1.1-check-bad:
	rm -rf $(RELEASE_1.1_BAD)
	mkdir -p $(RELEASE_1.1_BAD)/eco/dbf_partition $(RELEASE_1.1_BAD)/eco/dbf_top
	for path in $$(awk '{ print $$2 }' $(RELEASE_1.1_SUMS)); do \
	  ln -s $(abspath $(BUILD))/$$path $(RELEASE_1.1_BAD)/$$path || exit 1; \
	done
	rm $(RELEASE_1.1_BAD)/eco/dbf_partition/dbf_partition_slow.latency
	awk '$$1 == "clk" { $$2 = sprintf("%.4f", $$2 + 0.001) } 1' $(BUILD)/eco/dbf_partition/dbf_partition_slow.latency \
	  > $(RELEASE_1.1_BAD)/eco/dbf_partition/dbf_partition_slow.latency
	ln -sfn $(abspath $(BUILD))/eco/dbf_partition/7_final_fast.spef $(RELEASE_1.1_BAD)/eco/dbf_partition/7_final_slow.spef
	$(MAKE) --no-print-directory release-1.1-check BUILD=$(RELEASE_1.1_BAD) > $(RELEASE_1.1_BAD)/check.log 2>&1 \
	  && { echo "the changed files passed"; exit 1; }; grep FAILED $(RELEASE_1.1_BAD)/check.log
	test "$$(grep -c FAILED$$ $(RELEASE_1.1_BAD)/check.log)" = 2
	grep -qx "eco/dbf_partition/dbf_partition_slow.latency: FAILED" $(RELEASE_1.1_BAD)/check.log
	grep -qx "eco/dbf_partition/7_final_slow.spef: FAILED" $(RELEASE_1.1_BAD)/check.log
	@echo "RELEASE 1.1 BAD INPUT REJECTED"

# Release 1.1's own sign-off: releases 1.0 and 1.1 built, release 1.1 judged and checked as
# at its release
signoff-1.1:
	FLOW_THREADS=$(FLOW_THREADS) scripts/signoff.sh 1.1

# Hand-off views of release 1.2
# The GDS and parasitics headers keep the date of c1359d4, the last commit under the design,
# its flow, release 1.1's change and the spares when run h04 was built, and the budgets come
# from the notes of b882ebe, which h04 read. Each level gains its spare table.
# HANDOFF_REPEAT names a second folder that is built again and compared, as for release 1.1.
HANDOFF_DATE_1.2 := 1798203619
HANDOFF_BUDGETS_1.2 := $(BUILD)/handoff_budgets_1.2.rst
$(HANDOFF_BUDGETS_1.2): FORCE
	@mkdir -p $(@D)
	git show b882ebe:doc/integration.rst > $@
HANDOFF_SPARE ?= $(SPARE)/handoff
HANDOFF_SPARE_RUN = BUILD=$(SPARE) FLAT=$(SPARE)/flat HANDOFF_BUDGETS=$(HANDOFF_BUDGETS_1.2) \
  HANDOFF_THREADS=$(HANDOFF_THREADS) PYTHON=$(PYTHON) HANDOFF_SPARE_TABLES=1 HANDOFF_SPEF_DATE=1 \
  SOURCE_DATE_EPOCH=$(HANDOFF_DATE_1.2) scripts/handoff.sh
handoff-spare: $(HANDOFF_BUDGETS_1.2)
	HANDOFF=$(HANDOFF_SPARE) $(HANDOFF_SPARE_RUN)
	$(if $(HANDOFF_REPEAT),HANDOFF=$(HANDOFF_REPEAT) $(HANDOFF_SPARE_RUN))
	$(if $(HANDOFF_REPEAT),$(PYTHON) scripts/check_handoff.py compare $(HANDOFF_SPARE) $(HANDOFF_REPEAT))

# The spare table on release 1.1's partition, which holds no spare, and on the release 1.2
# partition with one scan link cut, each of which must stop the table
SPARE_TABLE_BAD ?= $(BUILD)/spare_table_bad
SPARE_TABLE_DATABASE ?= $(SPARE)/dbf_partition/7_final.odb
spare-table-bad:
	rm -rf $(SPARE_TABLE_BAD)
	mkdir -p $(SPARE_TABLE_BAD)
	LEVEL=dbf_partition DATABASE=$(ECO_PARTITION)/7_final.odb TABLE=$(SPARE_TABLE_BAD)/none.tsv \
	  openroad -no_init -exit scripts/spare_table.tcl > $(SPARE_TABLE_BAD)/none.log \
	  && { echo "a table was written without spares"; exit 1; }; tail -n 1 $(SPARE_TABLE_BAD)/none.log
	test -s $(SPARE_TABLE_DATABASE) || { echo "no database $(SPARE_TABLE_DATABASE)"; exit 1; }
	echo '[[[ord::get_db_block] findInst $(SCAN_CUT_FLOP)] findITerm SCD] disconnect; write_db $(SPARE_TABLE_BAD)/cut.odb' \
	  | openroad -no_init -exit -db $(SPARE_TABLE_DATABASE) > $(SPARE_TABLE_BAD)/cut.log 2>&1
	LEVEL=dbf_partition DATABASE=$(SPARE_TABLE_BAD)/cut.odb TABLE=$(SPARE_TABLE_BAD)/cut.tsv \
	  openroad -no_init -exit scripts/spare_table.tcl > $(SPARE_TABLE_BAD)/table.log \
	  && { echo "a table was written with a chain cut"; exit 1; }; tail -n 1 $(SPARE_TABLE_BAD)/table.log
	grep -qx "SPARE TABLE ERROR: dbf_partition holds no spare cell" $(SPARE_TABLE_BAD)/none.log
	grep -q "^SPARE TABLE ERROR: chain scan_in\[[0-9]\] breaks after [0-9]* flops" $(SPARE_TABLE_BAD)/table.log
	test ! -e $(SPARE_TABLE_BAD)/none.tsv && test ! -e $(SPARE_TABLE_BAD)/cut.tsv
	@echo "SPARE TABLE BAD INPUTS REJECTED"
