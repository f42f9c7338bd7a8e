# Release 1.2's top as a database of its own
source flow/common.tcl

# Read release 1.2's final top
# Its partition master is release 1.0's abstract, which the release 1.3 partition keeps byte
# for byte, so the top's layout stands as it is
read_db $::env(START_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dbf_partition"} {
    puts "[$inst getName] at [$inst getLocation] [$inst getOrient]"
  }
}

# Write the final views
write_db $out/7_final.odb
write_def $out/7_final.def
write_verilog -remove_cells $fill_cells $out/7_final.v

# Extract as the finish stage does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/7_final.spef
