# Worst paths through the change, on sign-off's parasitics
# Run with LEVEL, BUILD_DIR (the changed partition), NUM_CORES, VIEW (slow or fast) and
# SIGNOFF_DIR (the sign-off run's folder).
source flow/common.tcl
read_lef $tech_lef
read_lef $std_lef
foreach lef [macro_lefs] {
  read_lef $lef
}
set corner $::env(VIEW)
read_liberty $signoff_std_lib($corner)
foreach lib [macro_libs $corner] {
  read_liberty $lib
}
read_db $out/7_final.odb
set ::clock_tree_built 1
foreach file $sdc_func {
  read_sdc $file
}
set_propagated_clock [all_clocks]
set spef [glob -nocomplain $::env(SIGNOFF_DIR)/parasitics/${corner}_*.spef]
if {[llength $spef] != 1} {
  puts "PATHS ERROR: no single $corner parasitics file in $::env(SIGNOFF_DIR)/parasitics"
  exit 1
}
read_spef $spef
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Collect the change's endpoints and start points
set mute_flops [get_cells {u_regs.mute*}]
set rewired {}
foreach line [split [read [open $out/cones.tcl]] "\n"] {
  if {[regexp {^eco_rewire \{(\S+)\} (\S+)} $line -> register pin]} {
    lappend rewired [get_pins "[string map {[ \\[ ] \\]} $register]/$pin"]
  }
}
puts "PATHS: [llength $rewired] rewired register inputs, [llength $mute_flops] mute flops"

# Report the worst setup and hold paths of each kind
set report $out/reports/eco_paths_$corner.txt
report_checks -path_delay max -from $mute_flops -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -from $mute_flops -group_path_count 3 -digits 3 >> $report
report_checks -path_delay max -to $rewired -group_path_count 3 -digits 3 >> $report
report_checks -path_delay min -to $rewired -group_path_count 3 -digits 3 >> $report
report_checks -path_delay max -to [get_pins -of_objects $mute_flops -filter "direction == input"] -group_path_count 3 -digits 3 >> $report
report_checks -path_delay min -to [get_pins -of_objects $mute_flops -filter "direction == input"] -group_path_count 3 -digits 3 >> $report
foreach {label from to delay} [list "from the mute flops" $mute_flops {} max "into the rewired registers" {} $rewired max \
  "from the mute flops" $mute_flops {} min "into the rewired registers" {} $rewired min] {
  set arguments [list -path_delay $delay]
  if {$from ne ""} { lappend arguments -from $from }
  if {$to ne ""} { lappend arguments -to $to }
  set path [lindex [find_timing_paths {*}$arguments] 0]
  puts [format "PATHS %s %s %s: slack %.3f ns, endpoint %s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
    $label [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]]
}
