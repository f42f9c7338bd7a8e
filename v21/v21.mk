# Release 2.1: the 150 MHz speed grade of release 2.0

V21 := $(BUILD)/v21
V21_SOURCE := $(V21)/src
V21_PATCHES := $(V2_PATCHES) $(sort $(wildcard v21/rtl/*.patch))
V21_PARTITION := $(V21)/dbf_partition
V21_TOP := $(V21)/dbf_top

.PHONY: v21-source

# Patched copy of the frozen sources: release 2.0's patches, then the speed grade's
v21-source: $(V21_SOURCE)/patched.stamp
$(V21)/source.stamp: $(V21_PATCHES) $(FLOW_RTL) $(wildcard tb/*.sv) $(wildcard tests/fourstate/*.sv) \
  $(wildcard tests/latency/*.sv) $(wildcard tests/scan/*) FORCE
	$(call stamp,patch --version | head -n 1)
$(V21_SOURCE)/patched.stamp: $(V21)/source.stamp
	rm -rf $(V21_SOURCE)
	mkdir -p $(V21_SOURCE)/tests
	cp -r rtl tb $(V21_SOURCE)/
	cp -r tests/fourstate tests/latency tests/scan $(V21_SOURCE)/tests/
	for file in $(V21_PATCHES); do \
	  echo "Applying $$file"; \
	  patch -p1 --no-backup-if-mismatch -d $(V21_SOURCE) < $$file || exit 1; \
	done
	touch $@

-include v21/partition.mk
-include v21/top.mk

# Flat timing on both levels' sign-off netlists and parasitics, against the speed grade's
# budgets
.PHONY: v21-flat-timing
v21-flat-timing:
	$(MAKE) --no-print-directory flat-timing BUILD=$(V21) FLAT_JOBS=$(FLAT_JOBS) \
	  FLAT_SETTINGS=flow/settings/dbf_top_150.tcl FLAT_SECTION="Partition budgets at 150 MHz"

-include v21/checks.mk

-include v21/dwell.mk
-include v21/ci.mk
