# Release 2.0: the next base release, with power recovered

V2 := $(BUILD)/v2
V2_SOURCE := $(V2)/src
V2_PATCHES := $(METAL_PATCHES) v2/power.patch
V2_PARTITION := $(V2)/dbf_partition
V2_TOP := $(V2)/dbf_top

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
