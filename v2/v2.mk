# Release 2.0: the next base release, with power recovered

V2 := $(BUILD)/v2
V2_SOURCE := $(V2)/src
V2_PATCHES := $(METAL_PATCHES) v2/power.patch
V2_PARTITION := $(V2)/dbf_partition
V2_TOP := $(V2)/dbf_top

# Release 1.0's abstract by its listed sum, so that a build of release 2.0 alone can hold
# its abstract to it (release_1_0_lef,FILE)
V2_START_LEF_SUM := $(shell awk '$$2 == "dbf_partition/dbf_partition.lef" { print $$1 }' eco/release_1.0.sha256)
release_1_0_lef = test -n "$(V2_START_LEF_SUM)" && test "$$(sha256sum < $(1) | cut -c1-64)" = "$(V2_START_LEF_SUM)"

.PHONY: v2-source

# Patched copy of the frozen sources: release 1.1's and 1.3's patches, then the power changes
v2-source: $(V2_SOURCE)/patched.stamp
$(V2)/source.stamp: $(V2_PATCHES) $(FLOW_RTL) $(wildcard tb/*.sv) $(wildcard tests/fourstate/*.sv) \
  $(wildcard tests/latency/*.sv) $(wildcard tests/scan/*) FORCE
	$(call stamp,patch --version | head -n 1)
$(V2_SOURCE)/patched.stamp: $(V2)/source.stamp
	rm -rf $(V2_SOURCE)
	mkdir -p $(V2_SOURCE)/tests
	cp -r rtl tb $(V2_SOURCE)/
	cp -r tests/fourstate tests/latency tests/scan $(V2_SOURCE)/tests/
	for file in $(V2_PATCHES); do \
	  echo "Applying $$file"; \
	  patch -p1 --no-backup-if-mismatch -d $(V2_SOURCE) < $$file || exit 1; \
	done
	touch $@

-include v2/partition.mk
-include v2/top.mk
-include v2/bench.mk

# Power breakdown of a level from its sign-off run: LEVEL_RUN names the run's folder
.PHONY: power-breakdown power-breakdown-bad
POWER := $(V2)/power
LEVEL_RUN ?= $(V2)/signoff/dbf_partition
LEVEL_NAME ?= $(notdir $(LEVEL_RUN))
POWER_PERIOD ?= 7.299
power-breakdown:
	mkdir -p $(POWER)
	RUN=$(abspath $(LEVEL_RUN)) OUT=$(abspath $(POWER))/$(LEVEL_NAME)_split.tsv \
	  openroad -no_init -exit scripts/power_split.tcl > $(POWER)/$(LEVEL_NAME)_split.log 2>&1 \
	  || { tail -n 3 $(POWER)/$(LEVEL_NAME)_split.log; exit 1; }
	grep '^SPLIT' $(POWER)/$(LEVEL_NAME)_split.log
	$(PYTHON) scripts/power_breakdown.py --run $(LEVEL_RUN) --split $(POWER)/$(LEVEL_NAME)_split.tsv \
	  --period $(POWER_PERIOD) --depth u_cfr=3 --json $(POWER)/$(LEVEL_NAME).json > $(POWER)/$(LEVEL_NAME).txt
	head -n 10 $(POWER)/$(LEVEL_NAME).txt

# The breakdown on a small hand-written run, then with a split table that disagrees with the
# run's instance powers, a run figure that its instances do not sum to, and an activity line
# that cannot be read, each of which must stop it
POWER_CASES := tests/cases/power_breakdown
power-breakdown-bad:
	mkdir -p $(POWER)/bad
	$(PYTHON) scripts/power_breakdown.py --run $(POWER_CASES)/run --split $(POWER_CASES)/split.tsv \
	  --period 7.299 > $(POWER)/bad/good.log
	grep -q "^u_first .* 0.035$$" $(POWER)/bad/good.log
	$(PYTHON) scripts/power_breakdown.py --run $(POWER_CASES)/run --split $(POWER_CASES)/split_changed.tsv \
	  --period 7.299 > $(POWER)/bad/changed.log && { echo "the changed split passed"; exit 1; }; tail -n 1 $(POWER)/bad/changed.log
	$(PYTHON) scripts/power_breakdown.py --run $(POWER_CASES)/bad_report --split $(POWER_CASES)/split.tsv \
	  --period 7.299 > $(POWER)/bad/report.log && { echo "the wrong figure passed"; exit 1; }; tail -n 1 $(POWER)/bad/report.log
	$(PYTHON) scripts/power_breakdown.py --run $(POWER_CASES)/bad_activity --split $(POWER_CASES)/split.tsv \
	  --period 7.299 > $(POWER)/bad/activity.log && { echo "the cut activity passed"; exit 1; }; tail -n 1 $(POWER)/bad/activity.log
	grep -q "^BREAKDOWN ERROR: u_second.value_reg: split power" $(POWER)/bad/changed.log
	grep -q "^BREAKDOWN ERROR: the instances sum to 0.045 mW, sign-off gives 0.046" $(POWER)/bad/report.log
	grep -q "^BREAKDOWN ERROR: .*activity.tcl:3: cannot read the line" $(POWER)/bad/activity.log
	@echo "POWER BREAKDOWN BAD INPUTS REJECTED"

# Own checks of release 2.0
# The partition's and the top's checks, flat timing among them, the bench of the enable
# rules and its mutants, the latency against release 1.0 and the breakdown of both levels.
# A top check that fails with its row in signoff/pending leaves the checks open.
.PHONY: own-checks-v2
own-checks-v2: v2-source
	@status=0; open=0; \
	$(MAKE) --no-print-directory v2-partition-checks || status=1; \
	$(MAKE) --no-print-directory v2-top-checks > $(V2)/top_checks.log 2>&1; top=$$?; cat $(V2)/top_checks.log; \
	if [ $$top -ne 0 ]; then status=1; elif grep -qx "V2 TOP CHECKS OPEN" $(V2)/top_checks.log; then open=1; \
	elif ! grep -qx "V2 TOP CHECKS PASS" $(V2)/top_checks.log; then status=1; fi; \
	for check in v2-bench-enable v2-mutants v2-partition-latency; do \
	  $(MAKE) --no-print-directory $$check && continue; \
	  if grep -q "^$$check " signoff/pending; then echo "OPEN $$check, listed in signoff/pending"; open=1; \
	  else echo "FAIL $$check"; status=1; fi; \
	done; \
	$(MAKE) --no-print-directory power-breakdown LEVEL_RUN=$(V2)/signoff/dbf_partition || status=1; \
	$(MAKE) --no-print-directory power-breakdown LEVEL_RUN=$(V2)/signoff/dbf_top || status=1; \
	if [ $$status -ne 0 ]; then echo "OWN CHECKS V2 FAIL"; exit 1; fi; \
	if [ $$open -ne 0 ]; then echo "OWN CHECKS V2 OPEN"; else echo "OWN CHECKS V2 PASS"; fi

# Hand-off views of release 2.0
# As for release 1.0, with both levels' spare tables and the parasitics dated like the GDS.
# The GDS and parasitics headers take the date of the commit at which both levels were
# signed off (runs p34 and t28), and HANDOFF_REPEAT names a second folder that is built
# again and compared.
.PHONY: handoff-v2
HANDOFF_DATE_2.0 := 1798245307
# The budgets and power tables come from the notes of f19c547, so that later edits of the notes
# leave the hand-off as it was built.
HANDOFF_NOTES_2.0 := f19c547
HANDOFF_BUDGETS_2.0 := $(V2)/handoff_budgets_2.0.rst
$(HANDOFF_BUDGETS_2.0): FORCE
	@mkdir -p $(@D)
	git show $(HANDOFF_NOTES_2.0):doc/integration.rst > $@
HANDOFF_V2 ?= $(V2)/handoff
HANDOFF_V2_RUN = BUILD=$(V2) FLAT=$(V2)/flat HANDOFF_BUDGETS=$(HANDOFF_BUDGETS_2.0) HANDOFF_THREADS=$(HANDOFF_THREADS) \
  PYTHON=$(PYTHON) HANDOFF_SPARE_TABLES=1 HANDOFF_SPEF_DATE=1 SOURCE_DATE_EPOCH=$(HANDOFF_DATE_2.0) scripts/handoff.sh
# The whole integration notes go with the views, since they give the power before and after
# and each clock gate with its enable
handoff_v2_notes = cp $(HANDOFF_BUDGETS_2.0) $(1)/integration.rst && cd $(1) && sha256sum integration.rst >> SHA256SUMS \
  && sort -k 2 -o SHA256SUMS SHA256SUMS
handoff-v2: $(HANDOFF_BUDGETS_2.0)
	HANDOFF=$(HANDOFF_V2) $(HANDOFF_V2_RUN)
	$(call handoff_v2_notes,$(HANDOFF_V2))
	$(if $(HANDOFF_REPEAT),HANDOFF=$(HANDOFF_REPEAT) $(HANDOFF_V2_RUN))
	$(if $(HANDOFF_REPEAT),$(call handoff_v2_notes,$(HANDOFF_REPEAT)))
	$(if $(HANDOFF_REPEAT),$(PYTHON) scripts/check_handoff.py compare $(HANDOFF_V2) $(HANDOFF_REPEAT))

# Release 2.0 rebuilt
# Its files must equal those of the clean-clone build of runs p34 and t28 at b747c28
# (v2/release_2.0.sha256): the final databases, DEF, netlist, GDS and parasitics of both
# levels, and the partition's abstract, timing models, latency files and parasitics by
# corner. make release-2.0-sums wrote the list from that build.
.PHONY: release-2.0-check release-2.0 release-2.0-sums release-2.0-check-bad
RELEASE_2.0_SUMS := $(CURDIR)/v2/release_2.0.sha256
release-2.0-check:
	@$(call release_check,2.0,$(RELEASE_2.0_SUMS))
	@echo "RELEASE 2.0 CHECK PASS"

release-2.0: v2-partition v2-top
	$(MAKE) --no-print-directory release-2.0-check

RELEASE_2.0_FILES := $(addprefix v2/dbf_partition/,6_eco.odb 7_final.odb 7_final.v 7_final.def final.gds \
  dbf_partition.lef dbf_partition_slow.lib dbf_partition_typ.lib dbf_partition_fast.lib \
  dbf_partition_slow.latency dbf_partition_fast.latency 7_final.spef 7_final_slow.spef 7_final_typ.spef \
  7_final_fast.spef) \
  $(addprefix v2/dbf_top/,6_eco.odb 7_final.odb 7_final.v 7_final.def final.gds 7_final.spef)
RELEASE_2.0_LIST ?= $(CURDIR)/build/release_2.0/release_2.0.sha256
release-2.0-sums:
	mkdir -p $(dir $(RELEASE_2.0_LIST))
	cd $(BUILD) && for path in $(RELEASE_2.0_FILES); do \
	  test -s $$path || { echo "no file $$path in $(BUILD)"; exit 1; }; \
	  case $$path in \
	    *.spef) echo "$$(sed '3{/^\*DATE /d}' $$path | sha256sum | cut -c1-64)  $$path" ;; \
	    *) sha256sum $$path ;; \
	  esac; \
	done > $(RELEASE_2.0_LIST)
	@echo "Listed $$(wc -l < $(RELEASE_2.0_LIST)) files of $(BUILD) in $(RELEASE_2.0_LIST)"

# The check on a scratch folder that links every listed file of the build, with the
# partition's slow timing model changed and the top's netlist missing
RELEASE_2.0_BAD ?= $(BUILD)/release_2.0_bad
release-2.0-check-bad:
	rm -rf $(RELEASE_2.0_BAD)
	mkdir -p $(RELEASE_2.0_BAD)/v2/dbf_partition $(RELEASE_2.0_BAD)/v2/dbf_top
	for path in $$(awk '{ print $$2 }' $(RELEASE_2.0_SUMS)); do \
	  ln -s $(abspath $(BUILD))/$$path $(RELEASE_2.0_BAD)/$$path || exit 1; \
	done
	rm $(RELEASE_2.0_BAD)/v2/dbf_partition/dbf_partition_slow.lib $(RELEASE_2.0_BAD)/v2/dbf_top/7_final.v
	sed '0,/values("[-0-9.]*")/s//values("0.10000")/' $(BUILD)/v2/dbf_partition/dbf_partition_slow.lib \
	  > $(RELEASE_2.0_BAD)/v2/dbf_partition/dbf_partition_slow.lib
	! cmp -s $(BUILD)/v2/dbf_partition/dbf_partition_slow.lib $(RELEASE_2.0_BAD)/v2/dbf_partition/dbf_partition_slow.lib
	$(MAKE) --no-print-directory release-2.0-check BUILD=$(RELEASE_2.0_BAD) > $(RELEASE_2.0_BAD)/check.log 2>&1 \
	  && { echo "the changed files passed"; exit 1; }; grep FAILED $(RELEASE_2.0_BAD)/check.log
	test "$$(grep -c 'FAILED' $(RELEASE_2.0_BAD)/check.log)" = 2
	grep -qx "v2/dbf_partition/dbf_partition_slow.lib: FAILED" $(RELEASE_2.0_BAD)/check.log
	grep -qx "v2/dbf_top/7_final.v: FAILED open or read" $(RELEASE_2.0_BAD)/check.log
	@echo "RELEASE 2.0 BAD INPUT REJECTED"

# Release 2.0's own sign-off, as at its release
.PHONY: signoff-2.0
signoff-2.0:
	FLOW_THREADS=$(FLOW_THREADS) scripts/signoff.sh 2.0
