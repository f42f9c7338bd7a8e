# Worst setup paths by group
source flow/common.tcl
load_stage $::env(PATHS_INPUT)
# The port budgets count from the mean clock arrival, which the SDC measures when it is read
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report_dir $out/reports/paths
file mkdir $report_dir

# Name the groups of this level
# A group is a list of report_checks options; an empty match leaves the group out
set srams [lsort [lmap inst [get_cells -quiet -hierarchical *u_macro] { get_full_name $inst }]]
set groups {}
foreach sram $srams {
  set name [string map {. _} [regsub {\.u_macro$} $sram {}]]
  dict set groups read_$name [list -from [get_cells $sram]]
  dict set groups write_$name [list -to [get_cells $sram]]
}
if {$design eq "dbf_partition"} {
  dict set groups loop [list -from [get_cells -quiet -hierarchical u_cfr.*] -to [get_cells -quiet -hierarchical u_cfr.*]]
  dict set groups beamformer [list -from [get_cells -quiet -hierarchical u_beamformer.*] \
    -to [get_cells -quiet -hierarchical u_beamformer.*]]
  dict set groups weight_fetch [list -from [get_cells -quiet -hierarchical u_weight_fetch.*] \
    -to [get_cells -quiet -hierarchical {u_weight_fetch.* u_beamformer.*}]]
  dict set groups reset_release [list -from [get_cells -quiet -hierarchical *reset_sync.stage2_reg]]
} else {
  dict set groups broadcast [list -from [get_cells -quiet -hierarchical u_broadcast*] \
    -to [get_cells -quiet -hierarchical u_broadcast*]]
  dict set groups telemetry [list -to [get_cells -quiet -hierarchical u_telemetry.*]]
  dict set groups gain [list -to [get_cells -quiet -hierarchical u_gain.*]]
  dict set groups dwell [list -to [get_cells -quiet -hierarchical u_dwell_sequencer.*]]
  dict set groups top_regs [list -to [get_cells -quiet -hierarchical u_top_regs.*]]
  dict set groups partition_beams [list -to [get_pins -quiet u_partition*/beam_*]]
  dict set groups partition_elements [list -from [get_pins -quiet u_partition*/elem_*]]
  dict set groups partition_telemetry [list -from [get_pins -quiet u_partition*/tlm_*]]
}
foreach {group pattern} {beam_inputs beam_* tlm_outputs tlm_* element_outputs elem_* scan_outputs scan_out*} {
  set ports [get_ports -quiet $pattern]
  if {![llength $ports]} continue
  set option [expr {[string match *inputs $group] ? "-from" : "-to"}]
  dict set groups $group [list $option $ports]
}
dict set groups all {}

# Report each group at the slow corner
dict for {group options} $groups {
  if {[llength $options] && ![llength [lindex $options 1]]} {
    puts "Paths $group: no match"
    continue
  }
  report_checks -path_delay max -scenes slow {*}$options -group_path_count 1 -sort_by_slack -format full_clock_expanded \
    -fields {cap slew fanout} -digits 3 > $report_dir/$group.txt
  puts "Paths $group: [file size $report_dir/$group.txt] bytes"
}
