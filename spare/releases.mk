# Releases 1.1 and 1.2: rebuild checks, hand-offs and sign-off

SPARE ?= $(BUILD)/spare

.PHONY: release-1.1-check release-1.1 release-1.1-check-bad signoff-1.1 handoff-spare spare-table-bad
.PHONY: release-1.2-check release-1.2 release-1.2-sums release-1.2-check-bad signoff-1.2

# Compare a release's files in $(BUILD) with its list of sums (release, list)
# The list's paths count from the build folder. The sum of a parasitics file leaves out
# its *DATE line, since the flow writes the time of extraction there.
release_check = echo "Comparing release $(1)'s files in $(BUILD) with the release build"; \
  cd $(BUILD) || exit 1; status=0; \
  grep -v '\.spef$$' $(2) | sha256sum --check --strict || status=1; \
  for path in $$(awk '/\.spef$$/ { print $$2 }' $(2)); do \
    listed=$$(awk -v path=$$path '$$2 == path { print $$1 }' $(2)); \
    found=$$(sed '3{/^\*DATE /d}' $$path | sha256sum | cut -c1-64); \
    if [ -s $$path ] && [ "$$found" = "$$listed" ]; then echo "$$path: OK without its date line"; \
    else echo "$$path: FAILED"; status=1; fi; \
  done; \
  exit $$status

# Release 1.1 rebuilt
# Its files must equal those of the release build (eco/release_1.1.sha256, runs p19 and t15).
RELEASE_1.1_SUMS := $(CURDIR)/eco/release_1.1.sha256
release-1.1-check:
	@$(call release_check,1.1,$(RELEASE_1.1_SUMS))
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

# Release 1.2 rebuilt
# Its files must equal those of the fresh-clone build of runs p26 and t19
# (spare/release_1.2.sha256): every database of the spare stage, the final DEF, netlist and
# GDS of both levels, and the partition's abstract, timing models, latency files and
# parasitics by corner. make release-1.2-sums wrote the list from that build.
RELEASE_1.2_SUMS := $(CURDIR)/spare/release_1.2.sha256
release-1.2-check:
	@$(call release_check,1.2,$(RELEASE_1.2_SUMS))
	@echo "RELEASE 1.2 CHECK PASS"

release-1.2: spare-partition spare-top
	$(MAKE) --no-print-directory release-1.2-check

# Write the list of sums from a build, parasitics without their date line
RELEASE_1.2_FILES := $(addprefix spare/dbf_partition/,6_1_placed.odb 6_2_routed_scratch.odb 6_eco.odb \
  7_final.odb 7_final.v 7_final.def final.gds dbf_partition.lef dbf_partition_slow.lib dbf_partition_typ.lib \
  dbf_partition_fast.lib dbf_partition_slow.latency dbf_partition_fast.latency 7_final.spef 7_final_slow.spef \
  7_final_typ.spef 7_final_fast.spef) \
  $(addprefix spare/dbf_top/,6_1_placed.odb 6_2_routed_scratch.odb 6_eco.odb 7_final.odb 7_final.v \
  7_final.def final.gds 7_final.spef)
RELEASE_1.2_LIST ?= $(CURDIR)/build/release_1.2/release_1.2.sha256
release-1.2-sums:
	mkdir -p $(dir $(RELEASE_1.2_LIST))
	cd $(BUILD) && for path in $(RELEASE_1.2_FILES); do \
	  test -s $$path || { echo "no file $$path in $(BUILD)"; exit 1; }; \
	  case $$path in \
	    *.spef) echo "$$(sed '3{/^\*DATE /d}' $$path | sha256sum | cut -c1-64)  $$path" ;; \
	    *) sha256sum $$path ;; \
	  esac; \
	done > $(RELEASE_1.2_LIST)
	@echo "Listed $$(wc -l < $(RELEASE_1.2_LIST)) files of $(BUILD) in $(RELEASE_1.2_LIST)"

# The check on a scratch folder that links every listed file of the build, with one latency
# file changed, one parasitics file swapped for another corner's, the top's final database
# missing, and the top's parasitics copied with another date, which alone must pass
RELEASE_1.2_BAD ?= $(BUILD)/release_1.2_bad
release-1.2-check-bad:
	rm -rf $(RELEASE_1.2_BAD)
	mkdir -p $(RELEASE_1.2_BAD)/spare/dbf_partition $(RELEASE_1.2_BAD)/spare/dbf_top
	for path in $$(awk '{ print $$2 }' $(RELEASE_1.2_SUMS)); do \
	  ln -s $(abspath $(BUILD))/$$path $(RELEASE_1.2_BAD)/$$path || exit 1; \
	done
	rm $(RELEASE_1.2_BAD)/spare/dbf_partition/dbf_partition_fast.latency
	awk '$$1 == "clk" { $$2 = sprintf("%.4f", $$2 - 0.001) } 1' $(BUILD)/spare/dbf_partition/dbf_partition_fast.latency \
	  > $(RELEASE_1.2_BAD)/spare/dbf_partition/dbf_partition_fast.latency
	ln -sfn $(abspath $(BUILD))/spare/dbf_partition/7_final_slow.spef $(RELEASE_1.2_BAD)/spare/dbf_partition/7_final_typ.spef
	rm $(RELEASE_1.2_BAD)/spare/dbf_top/7_final.odb
	rm $(RELEASE_1.2_BAD)/spare/dbf_top/7_final.spef
	sed '3s/^\*DATE .*/*DATE "00:00:00 Thursday January 1, 2026"/' $(BUILD)/spare/dbf_top/7_final.spef \
	  > $(RELEASE_1.2_BAD)/spare/dbf_top/7_final.spef
	! cmp -s $(BUILD)/spare/dbf_top/7_final.spef $(RELEASE_1.2_BAD)/spare/dbf_top/7_final.spef
	$(MAKE) --no-print-directory release-1.2-check BUILD=$(RELEASE_1.2_BAD) > $(RELEASE_1.2_BAD)/check.log 2>&1 \
	  && { echo "the changed files passed"; exit 1; }; grep FAILED $(RELEASE_1.2_BAD)/check.log
	test "$$(grep -c 'FAILED' $(RELEASE_1.2_BAD)/check.log)" = 3
	grep -qx "spare/dbf_partition/dbf_partition_fast.latency: FAILED" $(RELEASE_1.2_BAD)/check.log
	grep -qx "spare/dbf_partition/7_final_typ.spef: FAILED" $(RELEASE_1.2_BAD)/check.log
	grep -qx "spare/dbf_top/7_final.odb: FAILED open or read" $(RELEASE_1.2_BAD)/check.log
	grep -qx "spare/dbf_top/7_final.spef: OK without its date line" $(RELEASE_1.2_BAD)/check.log
	@echo "RELEASE 1.2 BAD INPUT REJECTED"

# Release 1.2's own sign-off: releases 1.0 to 1.2 built, release 1.2 judged and checked as
# at its release
signoff-1.2:
	FLOW_THREADS=$(FLOW_THREADS) scripts/signoff.sh 1.2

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

# Hand-offs of releases 1.0 to 1.2 rebuilt
# Each release's own target builds its hand-off into its folder of the build, and the
# folder's SHA256SUMS must equal the released one, kept as a list below the comment line:
# h02 in eco/handoff_1.0.sha256, h03 in eco/handoff_1.1.sha256, h04 in spare/handoff_1.2.sha256.
# A hand-off that fails any step fails the check too. The flat reports hold each session's
# run time, and release 1.0's and 1.1's parasitics hold the time of extraction, so a hand-off
# equals the released one only when built from the release build's flat run and extraction.
.PHONY: handoff-releases-inputs handoff-releases-check handoff-releases-compare handoff-releases-check-bad
.PHONY: handoff-releases-compare-timestamps handoff-releases-compare-timestamps-bad
HANDOFF_RELEASES_LOGS ?= $(BUILD)/release_handoffs
HANDOFF_FOLDER_1.0 ?= $(HANDOFF)
HANDOFF_FOLDER_1.1 ?= $(ECO)/handoff
HANDOFF_FOLDER_1.2 ?= $(HANDOFF_SPARE)
HANDOFF_RELEASES = 1.0:handoff:$(HANDOFF_FOLDER_1.0):eco/handoff_1.0.sha256 \
  1.1:handoff-eco:$(HANDOFF_FOLDER_1.1):eco/handoff_1.1.sha256 \
  1.2:handoff-spare:$(HANDOFF_FOLDER_1.2):spare/handoff_1.2.sha256

# Sign-off netlists and parasitics and the flat timing that the hand-offs read
# Where a level's sign-off run is missing, its parasitics group alone is run into the folder
# that the whole run uses, since a hand-off reads only its netlist and parasitics. The
# configurations name files under build/, so these rules serve the default build folder.
HANDOFF_SIGNOFF_SPEF := parasitics/slow_1p08V_125C.spef
HANDOFF_SIGNOFF_RUN = signoff run $(1) --only parasitics -j $(HANDOFF_THREADS) --out $(2) \
  > $(HANDOFF_RELEASES_LOGS)/signoff_$(subst /,_,$(2)).log 2>&1; status=$$?; \
  tail -n 1 $(HANDOFF_RELEASES_LOGS)/signoff_$(subst /,_,$(2)).log; exit $$status
$(BUILD)/signoff/%/$(HANDOFF_SIGNOFF_SPEF):
	@mkdir -p $(HANDOFF_RELEASES_LOGS)
	@echo "Running the parasitics of signoff/$*.toml into $(BUILD)/signoff/$*"
	@$(call HANDOFF_SIGNOFF_RUN,signoff/$*.toml,$(BUILD)/signoff/$*)
$(ECO)/signoff/%/$(HANDOFF_SIGNOFF_SPEF):
	@mkdir -p $(HANDOFF_RELEASES_LOGS)
	@echo "Running the parasitics of signoff/$*_eco.toml into $(ECO)/signoff/$*"
	@$(call HANDOFF_SIGNOFF_RUN,signoff/$*_eco.toml,$(ECO)/signoff/$*)
$(SPARE)/signoff/%/$(HANDOFF_SIGNOFF_SPEF):
	@mkdir -p $(HANDOFF_RELEASES_LOGS)
	@echo "Running the parasitics of signoff/$*_spare.toml into $(SPARE)/signoff/$*"
	@$(call HANDOFF_SIGNOFF_RUN,signoff/$*_spare.toml,$(SPARE)/signoff/$*)
$(BUILD)/flat/flat_timing.rst $(ECO)/flat/flat_timing.rst $(SPARE)/flat/flat_timing.rst: %/flat/flat_timing.rst: \
  %/signoff/dbf_partition/$(HANDOFF_SIGNOFF_SPEF) %/signoff/dbf_top/$(HANDOFF_SIGNOFF_SPEF)
	$(MAKE) --no-print-directory flat-timing BUILD=$*
handoff-releases-inputs: $(BUILD)/flat/flat_timing.rst $(ECO)/flat/flat_timing.rst $(SPARE)/flat/flat_timing.rst

# Build the three hand-offs one after the other, then compare them all
handoff-releases-check: handoff-releases-inputs
	@mkdir -p $(HANDOFF_RELEASES_LOGS); status=0; \
	  for release in $(HANDOFF_RELEASES); do \
	    set -- $$(echo $$release | tr : ' '); \
	    echo "Building release $$1's hand-off with make $$2, log in $(HANDOFF_RELEASES_LOGS)/handoff_$$1.log"; \
	    $(MAKE) --no-print-directory $$2 HANDOFF_THREADS=$(HANDOFF_THREADS) > $(HANDOFF_RELEASES_LOGS)/handoff_$$1.log 2>&1 \
	      || { echo "release $$1 hand-off FAILED"; status=1; }; \
	    tail -n 2 $(HANDOFF_RELEASES_LOGS)/handoff_$$1.log; \
	  done; \
	  $(MAKE) --no-print-directory handoff-releases-compare || status=1; \
	  if [ $$status -ne 0 ]; then echo "HANDOFF RELEASES CHECK FAIL"; exit 1; fi
	@echo "HANDOFF RELEASES CHECK PASS"

# Compare each hand-off folder's SHA256SUMS with its release's list
handoff-releases-compare:
	@mkdir -p $(HANDOFF_RELEASES_LOGS); status=0; \
	  for release in $(HANDOFF_RELEASES); do \
	    set -- $$(echo $$release | tr : ' '); \
	    difference=$(HANDOFF_RELEASES_LOGS)/handoff_$$1.diff; \
	    if [ ! -s $$3/SHA256SUMS ]; then \
	      echo "release $$1 hand-off: FAILED, no $$3/SHA256SUMS"; status=1; \
	    elif grep -v '^#' $$4 | diff - $$3/SHA256SUMS > $$difference; then \
	      echo "release $$1 hand-off: $$(wc -l < $$3/SHA256SUMS) files equal to $$4"; \
	    else \
	      echo "release $$1 hand-off: FAILED against $$4 in $$(awk '/^[<>]/ { print $$3 }' $$difference | sort -u | wc -l)" \
	        "of $$(grep -vc '^#' $$4) files"; \
	      awk '/^[<>]/ { print "    " $$3 }' $$difference | sort -u; status=1; \
	    fi; \
	  done; \
	  exit $$status

# The comparison on scratch folders made from the lists: release 1.0's with one sum
# changed, release 1.1's with no SHA256SUMS and release 1.2's equal, which alone must pass
HANDOFF_RELEASES_BAD ?= $(BUILD)/release_handoffs_bad
handoff-releases-check-bad:
	rm -rf $(HANDOFF_RELEASES_BAD)
	mkdir -p $(HANDOFF_RELEASES_BAD)/1.0 $(HANDOFF_RELEASES_BAD)/1.1 $(HANDOFF_RELEASES_BAD)/1.2
	grep -v '^#' eco/handoff_1.0.sha256 | sed '/  budgets.rst$$/ s/^./0/' > $(HANDOFF_RELEASES_BAD)/1.0/SHA256SUMS
	! grep -v '^#' eco/handoff_1.0.sha256 | cmp -s - $(HANDOFF_RELEASES_BAD)/1.0/SHA256SUMS
	grep -v '^#' spare/handoff_1.2.sha256 > $(HANDOFF_RELEASES_BAD)/1.2/SHA256SUMS
	$(MAKE) --no-print-directory handoff-releases-compare HANDOFF_RELEASES_LOGS=$(HANDOFF_RELEASES_BAD) \
	  HANDOFF_FOLDER_1.0=$(HANDOFF_RELEASES_BAD)/1.0 HANDOFF_FOLDER_1.1=$(HANDOFF_RELEASES_BAD)/1.1 \
	  HANDOFF_FOLDER_1.2=$(HANDOFF_RELEASES_BAD)/1.2 > $(HANDOFF_RELEASES_BAD)/compare.log 2>&1 \
	  && { echo "the changed hand-offs passed"; exit 1; }; grep "^release" $(HANDOFF_RELEASES_BAD)/compare.log
	grep -qx "release 1.0 hand-off: FAILED against eco/handoff_1.0.sha256 in 1 of 49 files" $(HANDOFF_RELEASES_BAD)/compare.log
	grep -qx "    budgets.rst" $(HANDOFF_RELEASES_BAD)/compare.log
	grep -qx "release 1.1 hand-off: FAILED, no $(HANDOFF_RELEASES_BAD)/1.1/SHA256SUMS" $(HANDOFF_RELEASES_BAD)/compare.log
	grep -qx "release 1.2 hand-off: 51 files equal to spare/handoff_1.2.sha256" $(HANDOFF_RELEASES_BAD)/compare.log
	@echo "HANDOFF RELEASES BAD INPUT REJECTED"

# Hand-offs of releases 1.0 to 1.2 against their released lines
# A hand-off that is not built from its own release build differs from its list in its
# dates and run times. spare/handoff_stamps.tsv holds every such line of h02, h03 and h04
# (release, path, line number, text), so this comparison reads no released folder. Each
# differing file is read with its listed lines put back at their numbers, and that text
# must have the listed sum. Every listed line that the rebuilt file changes is printed, and
# it must pair with its released line as one of these:
#   a parasitics file's line 3, both lines matching
#     ^\*DATE "[0-9][0-9]:[0-9][0-9]:[0-9][0-9] [A-Z][a-z]+ [A-Z][a-z]+ [0-9][0-9]?, [0-9][0-9][0-9][0-9]"$
#   flat/<mode>_<corner>/summary.txt, both lines matching ^RUNTIME_S [0-9]+$
#   flat/flat_timing.rst, both lines rows of the whole-design table, matching
#     ^(func|shift) (slow|fast)( +-?[0-9]+\.[0-9]+){4} +[0-9]+ +[0-9]+$
#     and equal in every field but the seventh, the run time
# The check stays handoff-releases-compare, byte for byte.
.PHONY: handoff-releases-stamps
HANDOFF_STAMPS ?= spare/handoff_stamps.tsv
define HANDOFF_LINE_PATTERNS
BEGIN {
  date = "^\\*DATE \"[0-9][0-9]:[0-9][0-9]:[0-9][0-9] [A-Z][a-z]+ [A-Z][a-z]+ [0-9][0-9]?, [0-9][0-9][0-9][0-9]\"$$"
  decimal = "-?[0-9]+\\.[0-9]+"
  row = "^(func|shift) (slow|fast) +" decimal " +" decimal " +" decimal " +" decimal " +[0-9]+ +[0-9]+$$"
  summary = "^flat/(func|shift)_(slow|fast)/summary\\.txt$$"
}
endef

define HANDOFF_RELEASE_LINES
$(HANDOFF_LINE_PATTERNS)
function show(number, verdict, released, rebuilt) {
  print "    " path ":" number " " verdict > verdicts
  print "      released " released > verdicts
  print "      rebuilt  " rebuilt > verdicts
}
function judge(number, released, rebuilt,    verdict, first, second, count, field) {
  verdict = ""
  if (path ~ /\.spef$$/ && number == 3 && released ~ date && rebuilt ~ date) {
    verdict = "extraction date"
  } else if (path ~ summary && released ~ /^RUNTIME_S [0-9]+$$/ && rebuilt ~ /^RUNTIME_S [0-9]+$$/) {
    verdict = "run time"
  } else if (path == "flat/flat_timing.rst" && released ~ row && rebuilt ~ row) {
    count = split(released, first, " ")
    split(rebuilt, second, " ")
    verdict = "run time"
    for (field = 1; field <= count; field++) {
      if (field != 7 && first[field] != second[field]) {
        verdict = ""
      }
    }
  }
  if (verdict == "") {
    verdict = "FAILED, another difference"
  }
  show(number, verdict, released, rebuilt)
}

# read the released lines of this file
FNR == NR {
  if ($$1 == release && $$2 == path) {
    text = $$0
    for (tab = 1; tab <= 3; tab++) {
      text = substr(text, index(text, "\t") + 1)
    }
    released[$$3] = text
  }
  next
}

# write the rebuilt file with its released lines
FNR in released {
  if ($$0 != released[FNR]) {
    judge(FNR, released[FNR], $$0)
  }
  print released[FNR]
  placed[FNR] = 1
  next
}
{ print }

END {
  for (number in released) {
    if (!(number in placed)) {
      print "    " path ":" number " FAILED, the rebuilt file ends before this line" > verdicts
    }
  }
}
endef
export HANDOFF_RELEASE_LINES

handoff-releases-compare-timestamps:
	@mkdir -p $(HANDOFF_RELEASES_LOGS); status=0; \
	  if [ ! -s $(HANDOFF_STAMPS) ]; then \
	    echo "no list of released lines $(HANDOFF_STAMPS)"; echo "HANDOFF RELEASES TIMESTAMPS FAIL"; exit 1; \
	  fi; \
	  for release in $(HANDOFF_RELEASES); do \
	    set -- $$(echo $$release | tr : ' '); \
	    listed=$(HANDOFF_RELEASES_LOGS)/handoff_$$1.listed; \
	    verdicts=$(HANDOFF_RELEASES_LOGS)/handoff_$$1.lines; \
	    grep -v '^#' $$4 > $$listed; \
	    if [ ! -s $$3/SHA256SUMS ]; then \
	      echo "release $$1 hand-off: FAILED, no $$3/SHA256SUMS"; status=1; continue; \
	    fi; \
	    if cmp -s $$listed $$3/SHA256SUMS; then \
	      echo "release $$1 hand-off: $$(wc -l < $$listed) files equal to $$4"; continue; \
	    fi; \
	    if [ "$$(awk '{ print $$2 }' $$listed)" != "$$(awk '{ print $$2 }' $$3/SHA256SUMS)" ]; then \
	      echo "release $$1 hand-off: FAILED, $$3 does not hold the files of $$4"; status=1; continue; \
	    fi; \
	    differing=$$(paste -d ' ' $$listed $$3/SHA256SUMS | awk '$$1 != $$3 { print $$2 }'); \
	    echo "release $$1 hand-off: $$(echo $$differing | wc -w) of $$(wc -l < $$listed) files differ from $$4," \
	      "judged against the released lines in $(HANDOFF_STAMPS)"; \
	    for path in $$differing; do \
	      sum=$$(awk -v path=$$path '$$2 == path { print $$1 }' $$listed); \
	      if ! awk -F '\t' -v release=$$1 -v path=$$path '$$1 == release && $$2 == path { found = 1 } END { exit !found }' \
	          $(HANDOFF_STAMPS); then \
	        echo "    $$path: FAILED, differs and holds no date or run time line"; status=1; continue; \
	      fi; \
	      : > $$verdicts; \
	      found=$$(awk -F '\t' -v release=$$1 -v path=$$path -v verdicts=$$verdicts "$$HANDOFF_RELEASE_LINES" \
	        $(HANDOFF_STAMPS) $$3/$$path | sha256sum | cut -c1-64); \
	      cat $$verdicts; \
	      if grep -q FAILED $$verdicts; then status=1; fi; \
	      if [ "$$found" != "$$sum" ]; then \
	        echo "    $$path: FAILED, differs from the released file beyond its dates and run times"; status=1; \
	      fi; \
	    done; \
	  done; \
	  if [ $$status -ne 0 ]; then echo "HANDOFF RELEASES TIMESTAMPS FAIL"; exit 1; fi; \
	  echo "HANDOFF RELEASES TIMESTAMPS PASS"

# Write the list of released lines from the released hand-offs
# Name the released folders on the command line (HANDOFF_RELEASED_1.0 to 1.2). Each must
# hold exactly the files and sums of its list. The list is copied to spare/handoff_stamps.tsv
# by hand, as it was from h02, h03 and h04.
define HANDOFF_STAMP_LINES
$(HANDOFF_LINE_PATTERNS)
path ~ /\.spef$$/ && FNR > 3 { exit }
(path ~ /\.spef$$/ && FNR == 3 && $$0 ~ date) || (path ~ summary && /^RUNTIME_S [0-9]+$$/) ||
  (path == "flat/flat_timing.rst" && $$0 ~ row) {
  print release "\t" path "\t" FNR "\t" $$0
}
endef
export HANDOFF_STAMP_LINES

HANDOFF_STAMPS_NEW ?= $(HANDOFF_RELEASES_LOGS)/handoff_stamps.tsv
HANDOFF_STAMPS_FROM = 1.0:eco/handoff_1.0.sha256:$(HANDOFF_RELEASED_1.0) \
  1.1:eco/handoff_1.1.sha256:$(HANDOFF_RELEASED_1.1) 1.2:spare/handoff_1.2.sha256:$(HANDOFF_RELEASED_1.2)
handoff-releases-stamps:
	@mkdir -p $(dir $(HANDOFF_STAMPS_NEW)); \
	  echo "# Dates and run times of the released hand-offs, written by make handoff-releases-stamps" \
	    > $(HANDOFF_STAMPS_NEW).new; \
	  for release in $(HANDOFF_STAMPS_FROM); do \
	    set -- $$(echo $$release | tr : ' '); \
	    if [ -z "$$3" ]; then echo "no released folder: give HANDOFF_RELEASED_$$1"; exit 1; fi; \
	    echo "Listing the released lines of release $$1 from $$3"; \
	    grep -v '^#' $$2 | cmp -s - $$3/SHA256SUMS || { echo "$$3/SHA256SUMS is not the list $$2"; exit 1; }; \
	    (cd $$3 && sha256sum --check --quiet --strict SHA256SUMS) || { echo "$$3 does not hold its listed files"; exit 1; }; \
	    for path in $$(awk '$$2 ~ /\.spef$$|^flat\// { print $$2 }' $$3/SHA256SUMS); do \
	      awk -v release=$$1 -v path=$$path "$$HANDOFF_STAMP_LINES" $$3/$$path || exit 1; \
	    done >> $(HANDOFF_STAMPS_NEW).new; \
	  done; \
	  mv -f $(HANDOFF_STAMPS_NEW).new $(HANDOFF_STAMPS_NEW); \
	  echo "Listed $$(grep -vc '^#' $(HANDOFF_STAMPS_NEW)) released lines in $(HANDOFF_STAMPS_NEW)"

# The comparison on scratch folders that link every file of the build's hand-offs, changed
# by the scripts in tests/cases/handoff_timestamps_bad: release 1.0's with another extraction
# date in one parasitics file and another run time in one session, which must pass, release
# 1.1's with a session's setup slack, the flat report's peak memory beside its run time and
# the budget notes changed, which must fail, and release 1.2's unchanged. Each changed file
# replaces its link, so the build is never written. The build's own hand-offs must pass the
# comparison first. A run without the list of released lines must fail too.
HANDOFF_TIMESTAMPS_BAD ?= $(BUILD)/release_handoffs_timestamps_bad
HANDOFF_TIMESTAMPS_SCRATCH = $(abspath $(HANDOFF_TIMESTAMPS_BAD))
HANDOFF_TIMESTAMPS_BAD_CASES := tests/cases/handoff_timestamps_bad
HANDOFF_TIMESTAMPS_BAD_RUN = $(MAKE) --no-print-directory handoff-releases-compare-timestamps \
  HANDOFF_RELEASES_LOGS=$(HANDOFF_TIMESTAMPS_SCRATCH) HANDOFF_FOLDER_1.0=$(HANDOFF_TIMESTAMPS_SCRATCH)/1.0 \
  HANDOFF_FOLDER_1.1=$(HANDOFF_TIMESTAMPS_SCRATCH)/1.1 HANDOFF_FOLDER_1.2=$(HANDOFF_TIMESTAMPS_SCRATCH)/1.2
handoff-releases-compare-timestamps-bad:
	rm -rf $(HANDOFF_TIMESTAMPS_SCRATCH)
	for release in $(HANDOFF_RELEASES); do \
	  set -- $$(echo $$release | tr : ' '); \
	  test -s $$3/SHA256SUMS || { echo "no hand-off folder $$3"; exit 1; }; \
	  folder=$$(cd $$3 && pwd); \
	  for path in $$(awk '{ print $$2 }' $$3/SHA256SUMS); do \
	    mkdir -p $$(dirname $(HANDOFF_TIMESTAMPS_SCRATCH)/$$1/$$path); \
	    ln -s $$folder/$$path $(HANDOFF_TIMESTAMPS_SCRATCH)/$$1/$$path || exit 1; \
	  done; \
	done
	cd $(HANDOFF_TIMESTAMPS_BAD_CASES) && for script in $$(find . -name '*.sed' | sort); do \
	  changed=$(HANDOFF_TIMESTAMPS_SCRATCH)/$${script%.sed}; \
	  echo "Changing $${script#./} of the build's hand-off"; \
	  sed -E -f $$script $$changed > $$changed.new && ! cmp -s $$changed $$changed.new \
	    && mv -f $$changed.new $$changed || exit 1; \
	done
	for release in $(HANDOFF_RELEASES); do \
	  set -- $$(echo $$release | tr : ' '); \
	  paths=$$(awk '{ print $$2 }' $$3/SHA256SUMS); test -n "$$paths" || exit 1; \
	  (cd $(HANDOFF_TIMESTAMPS_SCRATCH)/$$1 && sha256sum $$paths > SHA256SUMS) || exit 1; \
	done
	$(HANDOFF_TIMESTAMPS_BAD_RUN) > $(HANDOFF_TIMESTAMPS_SCRATCH)/compare.log 2>&1 \
	  && { echo "the changed hand-offs passed"; exit 1; }; cat $(HANDOFF_TIMESTAMPS_SCRATCH)/compare.log
	grep -q "^release 1.0 hand-off: [0-9]* of 49 files differ from eco/handoff_1.0.sha256," $(HANDOFF_TIMESTAMPS_SCRATCH)/compare.log
	grep -qx "    dbf_top/dbf_top_slow_1p08V_125C.spef:3 extraction date" $(HANDOFF_TIMESTAMPS_SCRATCH)/compare.log
	grep -qxF '      rebuilt  *DATE "12:34:56 Friday December 25, 2026"' $(HANDOFF_TIMESTAMPS_SCRATCH)/compare.log
	grep -qx "    flat/func_slow/summary.txt:33 run time" $(HANDOFF_TIMESTAMPS_SCRATCH)/compare.log
	grep -qx "      rebuilt  RUNTIME_S 999" $(HANDOFF_TIMESTAMPS_SCRATCH)/compare.log
	grep -q "^release 1.1 hand-off: [0-9]* of 49 files differ from eco/handoff_1.1.sha256," $(HANDOFF_TIMESTAMPS_SCRATCH)/compare.log
	grep -qx "    budgets.rst: FAILED, differs and holds no date or run time line" $(HANDOFF_TIMESTAMPS_SCRATCH)/compare.log
	grep -qx "    flat/func_fast/summary.txt: FAILED, differs from the released file beyond its dates and run times" \
	  $(HANDOFF_TIMESTAMPS_SCRATCH)/compare.log
	grep -qx "    flat/flat_timing.rst:35 FAILED, another difference" $(HANDOFF_TIMESTAMPS_SCRATCH)/compare.log
	test "$$(grep -c FAILED $(HANDOFF_TIMESTAMPS_SCRATCH)/compare.log)" = 3
	grep -Eq "^release 1.2 hand-off: (51 files equal to|[0-9]+ of 51 files differ from) spare/handoff_1.2.sha256" \
	  $(HANDOFF_TIMESTAMPS_SCRATCH)/compare.log
	grep -qx "HANDOFF RELEASES TIMESTAMPS FAIL" $(HANDOFF_TIMESTAMPS_SCRATCH)/compare.log
	$(HANDOFF_TIMESTAMPS_BAD_RUN) HANDOFF_STAMPS=$(HANDOFF_TIMESTAMPS_SCRATCH)/absent.tsv \
	  > $(HANDOFF_TIMESTAMPS_SCRATCH)/absent.log 2>&1 \
	  && { echo "the comparison passed without its list"; exit 1; }; head -n 2 $(HANDOFF_TIMESTAMPS_SCRATCH)/absent.log
	grep -qx "no list of released lines $(HANDOFF_TIMESTAMPS_SCRATCH)/absent.tsv" $(HANDOFF_TIMESTAMPS_SCRATCH)/absent.log
	@echo "HANDOFF RELEASES TIMESTAMPS BAD INPUT REJECTED"
