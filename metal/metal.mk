# Release 1.3: a muted element's telemetry held low, as a metal-only change with release
# 1.2's spares

METAL := $(BUILD)/metal
METAL_SOURCE := $(METAL)/src
METAL_PATCHES := $(ECO_PATCHES) eco/telemetry.patch
METAL_PARTITION := $(METAL)/dbf_partition
METAL_TOP := $(METAL)/dbf_top

.PHONY: metal-source metal-synth

# Patched copy of the frozen sources, with release 1.1's patches and then release 1.3's
metal-source: $(METAL_SOURCE)/patched.stamp
$(METAL)/source.stamp: $(METAL_PATCHES) $(FLOW_RTL) $(wildcard tb/*.sv) $(wildcard tests/fourstate/*.sv) \
  $(wildcard tests/latency/*.sv) $(wildcard tests/scan/*) FORCE
	$(call stamp,patch --version | head -n 1)
$(METAL_SOURCE)/patched.stamp: $(METAL)/source.stamp
	rm -rf $(METAL_SOURCE)
	mkdir -p $(METAL_SOURCE)/tests
	cp -r rtl tb $(METAL_SOURCE)/
	cp -r tests/fourstate tests/latency tests/scan $(METAL_SOURCE)/tests/
	for file in $(METAL_PATCHES); do \
	  echo "Applying $$file"; \
	  patch -p1 --no-backup-if-mismatch -d $(METAL_SOURCE) < $$file || exit 1; \
	done
	touch $@

# Synthesis of the release 1.3 RTL at the partition level, sign-off's files.synth
# The top's RTL is release 1.1's, so its netlist stays build/eco/dbf_top/1_synth.v.
METAL_RTL = $(sort $(wildcard $(METAL_SOURCE)/rtl/*.sv))
$(METAL_PARTITION)/synth.stamp: $(METAL_SOURCE)/patched.stamp flow/synth.tcl flow/kit.tcl flow/abc.script \
  flow/settings/dbf_partition.tcl FORCE
	$(call stamp,yosys -V; sha256sum $(METAL_RTL))
$(METAL_PARTITION)/1_synth.v: $(METAL_PARTITION)/synth.stamp
	LEVEL=dbf_partition BUILD_DIR=$(@D) NUM_CORES=$(FLOW_THREADS) RTL_FILES="$(METAL_RTL)" TMPDIR=/tmp \
	  yosys -c flow/synth.tcl > $(@D)/synth.log
metal-synth: $(METAL_PARTITION)/1_synth.v
include metal/checks.mk

.PHONY: metal-partition metal-top signoff-metal metal-latency-check metal-paths

# Wire the telemetry gates from spares of release 1.2's final partition
METAL_SCRIPTS := metal/stage.sh metal/choose.py metal/edit.py metal/changed_nets.py metal/route.py \
  metal/obstruct.py metal/diodes.py metal/splice.py metal/check.tcl metal/verify.py flow/extract.tcl
METAL_PARTITION_ENV = LEVEL=dbf_partition BUILD_DIR=$(METAL_PARTITION) NUM_CORES=$(FLOW_THREADS)
$(METAL_PARTITION)/metal.stamp: $(SPARE_PARTITION)/7_final.odb $(METAL_SCRIPTS) spare/spares.tcl $(ECO_SETUP) FORCE
	$(call stamp,openroad -version)
$(METAL_PARTITION)/6_eco.odb: $(METAL_PARTITION)/metal.stamp
	PYTHON=$(PYTHON) metal/stage.sh $(SPARE_PARTITION)/7_final.odb $(@D) $(FLOW_THREADS)
$(METAL_PARTITION)/changed_nets.txt: $(METAL_PARTITION)/6_eco.odb ;

# List the used spares and the nets they serve, for the spare table of the hand-off
$(METAL_PARTITION)/used_spares.tsv: $(METAL_PARTITION)/6_eco.odb metal/used_spares.py
	$(METAL_PARTITION_ENV) openroad -python -exit metal/used_spares.py > $(@D)/used_spares.log 2>&1 \
	  || { tail -n 3 $(@D)/used_spares.log; exit 1; }
	grep '^Metal:' $(@D)/used_spares.log

# Final database, DEF, netlist and parasitics
# Fill is already complete, so the finish stage places none
$(METAL_PARTITION)/finish.stamp: $(METAL_PARTITION)/6_eco.odb flow/finish.tcl $(ECO_SETUP) FORCE
	$(call stamp,openroad -version)
$(METAL_PARTITION)/7_final.odb: $(METAL_PARTITION)/finish.stamp
	$(METAL_PARTITION_ENV) openroad -no_init -exit flow/finish.tcl > $(@D)/finish.log
$(METAL_PARTITION)/7_final.def $(METAL_PARTITION)/7_final.v $(METAL_PARTITION)/7_final.spef: \
  $(METAL_PARTITION)/7_final.odb ;

# GDS, abstract, timing models, one corner a session, and latency
$(METAL_PARTITION)/final.gds: $(METAL_PARTITION)/7_final.odb flow/gds.py
	$(call eco_gds,dbf_partition,$(KIT_LEFS),$(KIT_GDS))
METAL_PARTITION_VIEWS := $(METAL_PARTITION)/dbf_partition.lef $(METAL_PARTITION)/dbf_partition_slow.lib \
  $(METAL_PARTITION)/dbf_partition_typ.lib $(METAL_PARTITION)/dbf_partition_fast.lib
$(METAL_PARTITION)/views.stamp: $(METAL_PARTITION)/7_final.odb flow/views.tcl $(ECO_SETUP) FORCE
	$(call stamp,openroad -version)
$(METAL_PARTITION)/dbf_partition.lef: $(METAL_PARTITION)/views.stamp
	$(METAL_PARTITION_ENV) VIEW=lef openroad -no_init -exit flow/views.tcl > $(@D)/views_lef.log
$(METAL_PARTITION)/dbf_partition_%.lib: $(METAL_PARTITION)/views.stamp
	$(METAL_PARTITION_ENV) VIEW=$* openroad -no_init -exit flow/views.tcl > $(@D)/views_$*.log
METAL_PARTITION_LATENCY := $(METAL_PARTITION)/dbf_partition_slow.latency $(METAL_PARTITION)/dbf_partition_fast.latency
$(METAL_PARTITION)/latency.stamp: $(METAL_PARTITION)/7_final.odb flow/latency.tcl $(ECO_SETUP) FORCE
	$(call stamp,openroad -version)
$(METAL_PARTITION)/dbf_partition_%.latency: $(METAL_PARTITION)/latency.stamp
	$(METAL_PARTITION_ENV) VIEW=$* openroad -no_init -exit flow/latency.tcl > $(@D)/latency_$*.log

metal-partition: $(METAL_PARTITION)/1_synth.v $(METAL_PARTITION)/final.gds $(METAL_PARTITION_VIEWS) \
  $(METAL_PARTITION_LATENCY) $(METAL_PARTITION)/used_spares.tsv

# Top: release 1.2's final top written again, streamed with the release 1.3 partition's GDS
# The frozen check refuses a start that equals the final database byte for byte (run t22),
# so eco/top.tcl reads release 1.2's final DEF on the release 1.3 partition's abstract and
# writes a database of its own, as release 1.1 did (run t14)
$(METAL_TOP)/top.stamp: $(SPARE_TOP)/7_final.def $(PARTITION)/dbf_partition.lef $(METAL_PARTITION)/dbf_partition.lef \
  eco/top.tcl $(FLOW_COMMON) flow/settings/dbf_top.tcl FORCE
	$(call stamp,openroad -version)
$(METAL_TOP)/7_final.odb: $(METAL_TOP)/top.stamp
	cmp $(PARTITION)/dbf_partition.lef $(METAL_PARTITION)/dbf_partition.lef \
	  || { echo "the release 1.3 partition's abstract differs from release 1.0's"; exit 1; }
	LEVEL=dbf_top BUILD_DIR=$(@D) NUM_CORES=$(FLOW_THREADS) START_DIR=$(SPARE_TOP) \
	  PARTITION_LEF=$(METAL_PARTITION)/dbf_partition.lef openroad -no_init -exit eco/top.tcl > $(@D)/top.log
$(METAL_TOP)/7_final.def $(METAL_TOP)/7_final.v $(METAL_TOP)/7_final.spef: $(METAL_TOP)/7_final.odb ;
$(METAL_TOP)/final.gds: $(METAL_TOP)/7_final.odb $(METAL_PARTITION)/final.gds $(METAL_PARTITION)/dbf_partition.lef \
  flow/gds.py
	cmp $(PARTITION)/dbf_partition.lef $(METAL_PARTITION)/dbf_partition.lef \
	  || { echo "the release 1.3 partition's abstract differs from release 1.0's"; exit 1; }
	$(call eco_gds,dbf_top,$(KIT_LEFS) $(METAL_PARTITION)/dbf_partition.lef,$(METAL_PARTITION)/final.gds $(KIT_GDS))

metal-top: $(METAL_TOP)/final.gds

# Sign-off of both levels, the partition first, since the top reads its verdict
signoff-metal: metal-partition metal-top
	signoff run signoff/dbf_partition_metal.toml --out $(METAL)/signoff/dbf_partition; status=$$?; \
	  signoff run signoff/dbf_top_metal.toml --out $(METAL)/signoff/dbf_top || status=1; \
	  exit $$status

# Worst paths through the telemetry gates and their slews, on the partition's sign-off
# parasitics, at each corner
metal-paths:
	for corner in slow fast; do \
	  $(METAL_PARTITION_ENV) VIEW=$$corner SIGNOFF_DIR=$(METAL)/signoff/dbf_partition \
	    openroad -no_init -exit metal/paths.tcl > $(METAL_PARTITION)/paths_$$corner.log 2>&1 || exit 1; \
	  grep '^PATHS' $(METAL_PARTITION)/paths_$$corner.log; \
	  grep -q '^PATHS ERROR' $(METAL_PARTITION)/paths_$$corner.log && exit 1; \
	done; true

# The partition's mean register latency against release 1.0's
metal-latency-check:
	$(MAKE) --no-print-directory eco-latency-check LATENCY_CHANGED=$(METAL_PARTITION)

include metal/tests.mk

# Release 1.3 rebuilt
# Its files must equal those of the fresh-clone build of runs p31 and t24
# (metal/release_1.3.sha256): the change's and the final databases, the final DEF, netlist and
# GDS of both levels, and the partition's abstract, timing models, latency files and
# parasitics by corner. make release-1.3-sums wrote the list from that build.
.PHONY: release-1.3-check release-1.3 release-1.3-sums release-1.3-check-bad releases
RELEASE_1.3_SUMS := $(CURDIR)/metal/release_1.3.sha256
release-1.3-check:
	@$(call release_check,1.3,$(RELEASE_1.3_SUMS))
	@echo "RELEASE 1.3 CHECK PASS"

release-1.3: metal-partition metal-top
	$(MAKE) --no-print-directory release-1.3-check

RELEASE_1.3_FILES := $(addprefix metal/dbf_partition/,6_eco.odb 7_final.odb 7_final.v 7_final.def final.gds \
  dbf_partition.lef dbf_partition_slow.lib dbf_partition_typ.lib dbf_partition_fast.lib \
  dbf_partition_slow.latency dbf_partition_fast.latency 7_final.spef 7_final_slow.spef 7_final_typ.spef \
  7_final_fast.spef) \
  $(addprefix metal/dbf_top/,7_final.odb 7_final.v 7_final.def final.gds 7_final.spef)
RELEASE_1.3_LIST ?= $(CURDIR)/build/release_1.3/release_1.3.sha256
release-1.3-sums:
	mkdir -p $(dir $(RELEASE_1.3_LIST))
	cd $(BUILD) && for path in $(RELEASE_1.3_FILES); do \
	  test -s $$path || { echo "no file $$path in $(BUILD)"; exit 1; }; \
	  case $$path in \
	    *.spef) echo "$$(sed '3{/^\*DATE /d}' $$path | sha256sum | cut -c1-64)  $$path" ;; \
	    *) sha256sum $$path ;; \
	  esac; \
	done > $(RELEASE_1.3_LIST)
	@echo "Listed $$(wc -l < $(RELEASE_1.3_LIST)) files of $(BUILD) in $(RELEASE_1.3_LIST)"

# The check on a scratch folder that links every listed file of the build, with the
# partition's slow timing model changed and the top's netlist missing
RELEASE_1.3_BAD ?= $(BUILD)/release_1.3_bad
release-1.3-check-bad:
	rm -rf $(RELEASE_1.3_BAD)
	mkdir -p $(RELEASE_1.3_BAD)/metal/dbf_partition $(RELEASE_1.3_BAD)/metal/dbf_top
	for path in $$(awk '{ print $$2 }' $(RELEASE_1.3_SUMS)); do \
	  ln -s $(abspath $(BUILD))/$$path $(RELEASE_1.3_BAD)/$$path || exit 1; \
	done
	rm $(RELEASE_1.3_BAD)/metal/dbf_partition/dbf_partition_slow.lib $(RELEASE_1.3_BAD)/metal/dbf_top/7_final.v
	sed '0,/values("[-0-9.]*")/s//values("0.10000")/' $(BUILD)/metal/dbf_partition/dbf_partition_slow.lib \
	  > $(RELEASE_1.3_BAD)/metal/dbf_partition/dbf_partition_slow.lib
	! cmp -s $(BUILD)/metal/dbf_partition/dbf_partition_slow.lib $(RELEASE_1.3_BAD)/metal/dbf_partition/dbf_partition_slow.lib
	$(MAKE) --no-print-directory release-1.3-check BUILD=$(RELEASE_1.3_BAD) > $(RELEASE_1.3_BAD)/check.log 2>&1 \
	  && { echo "the changed files passed"; exit 1; }; grep FAILED $(RELEASE_1.3_BAD)/check.log
	test "$$(grep -c 'FAILED' $(RELEASE_1.3_BAD)/check.log)" = 2
	grep -qx "metal/dbf_partition/dbf_partition_slow.lib: FAILED" $(RELEASE_1.3_BAD)/check.log
	grep -qx "metal/dbf_top/7_final.v: FAILED open or read" $(RELEASE_1.3_BAD)/check.log
	@echo "RELEASE 1.3 BAD INPUT REJECTED"

# Releases 1.0 to 2.0 rebuilt in turn, each compared with its release build
releases:
	$(MAKE) finish-partition views-partition finish-top
	$(MAKE) --no-print-directory release-1.0-check
	$(MAKE) eco-partition eco-top
	$(MAKE) --no-print-directory release-1.1-check
	$(MAKE) spare-partition spare-top
	$(MAKE) --no-print-directory release-1.2-check
	$(MAKE) metal-partition metal-top
	$(MAKE) --no-print-directory release-1.3-check
	$(MAKE) v2-partition v2-top
	$(MAKE) --no-print-directory release-2.0-check
	@echo "RELEASES 1.0 TO 2.0 CHECK PASS"

# Release 1.3's own sign-off: releases 1.0 to 1.2 built, release 1.3 judged and checked as
# at its release
.PHONY: signoff-1.3
signoff-1.3:
	FLOW_THREADS=$(FLOW_THREADS) scripts/signoff.sh 1.3
