include = "signoff/dbf_partition.limits.toml"
design = "eco/designs/dbf_partition_bench10.json"

# Release 1.0's bench, runs and cases on the patched RTL, for the bench check alone. Its ring
# run writes 0x0204 as an unlisted address and must fail there, so this configuration is
# never run whole and has no place in sign-off.

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
