# Worst paths through the telemetry gates, on sign-off's parasitics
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

# Collect the gated registers and the mute flops
set gated [get_pins -of_objects [get_cells {u_element_out.tlm_*_reg}] -filter "lib_pin_name == D"]
set mute_flops [get_cells {u_regs.mute*}]
puts "PATHS: [llength $gated] gated register inputs, [llength $mute_flops] mute flops"
if {[llength $gated] != 8 || [llength $mute_flops] != 2} {
  puts "PATHS ERROR: expected 8 gated registers and 2 mute flops"
  exit 1
}

# Report the worst setup and hold paths into the gates and from the mute flops
set report $out/reports/metal_paths_$corner.txt
report_checks -path_delay max -to $gated -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -to $gated -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay max -from $mute_flops -group_path_count 3 -digits 3 >> $report
report_checks -path_delay min -from $mute_flops -group_path_count 3 -digits 3 >> $report
foreach {label from to delay} [list "into the gated registers" {} $gated max "from the mute flops" $mute_flops {} max \
  "into the gated registers" {} $gated min "from the mute flops" $mute_flops {} min] {
  set arguments [list -path_delay $delay]
  if {$from ne ""} { lappend arguments -from $from }
  if {$to ne ""} { lappend arguments -to $to }
  set path [lindex [find_timing_paths {*}$arguments] 0]
  puts [format "PATHS %s %s %s: slack %.3f ns, endpoint %s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
    $label [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]]
}

# Report the slowest edge at each gated register's D, which the long spare outputs set
foreach pin $gated {
  puts [format "PATHS %s slew %s: %.3f ns rise, %.3f ns fall" $corner [get_full_name $pin] \
    [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/metal_electrical_$corner.txt
puts "PATHS: electrical violators in reports/metal_electrical_$corner.txt: [file size $out/reports/metal_electrical_$corner.txt] bytes"
