# Fill and final views
source flow/common.tcl
read_views
read_db $out/6_eco.odb
set ::clock_tree_built 1
read_flow_sdc
source flow/rc.tcl
set_propagated_clock [all_clocks]

# Fill the rows
# Decap cells are left out, since after routing they can break spacing to the wires
filler_placement $fill_cells
check_placement
global_connect

# Write the final views
# They are written before extraction, which drops the router's patches
write_db $out/7_final.odb
write_def $out/7_final.def
write_verilog -remove_cells $fill_cells $out/7_final.v

# Extract and report
# The kit's nominal rules serve both corners here. Sign-off extracts again and spreads
# them by corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/7_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/7_final.spef
}
report_design_area
report_stage_timing final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/final_electrical.txt
