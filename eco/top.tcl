# Release 1.0's top on the changed partition
source flow/common.tcl
set start $::env(START_DIR)

# Read the kit and the changed partition's abstract
read_lef $tech_lef
read_lef $std_lef
foreach lef [macro_lefs] {
  read_lef $lef
}
read_lef $::env(PARTITION_LEF)

# Read release 1.0's final layout on the changed partition's abstract
read_def $start/7_final.def
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dbf_partition"} {
    puts "[$inst getName] at [$inst getOrient] on the changed partition's abstract"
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
