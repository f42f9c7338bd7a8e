# Telemetry arrivals at the top
source flow/common.tcl
load_stage $::env(TLM_INPUT)
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the worst tlm_* pin of each partition at slow
# The pin's arrival is the partition's clock pin plus the timing model's output delay, and
# the top's share is the rest of the path to the capturing register. The pin is required
# by its arrival plus the slack, which is the latest that the partition's output may come
# after its own clock pin.
set report [open $out/reports/tlm_arrivals.txt w]
set title [format "%-14s %-22s %8s %8s %8s %8s %8s %8s %8s" partition pin clock_pin arrival model top required \
  allowed slack]
puts $title
puts $report $title
foreach inst [lsort [lmap cell [get_cells u_partition*] { get_full_name $cell }]] {
  set pins [get_pins -quiet $inst/tlm_*]
  if {![llength $pins]} {
    puts "Error: $inst has no tlm_* pins"
    exit 1
  }
  set clock_pin [get_property [get_pins $inst/clk] arrival_max_rise]

  # Read the worst path before any other timing query, which would free it
  set path [lindex [find_timing_paths -path_delay max -from $pins -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    puts "Error: no timed path from the tlm_* pins of $inst"
    exit 1
  }
  set start ""
  set arrival ""
  set data ""
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    set data [get_property $point arrival]
    if {[string match $inst/tlm_* $pin]} {
      set start $pin
      set arrival $data
    }
  }
  set slack [get_property $path slack]
  set required [expr {$arrival + $slack}]
  set line [format "%-14s %-22s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" $inst \
    [string range $start [string length $inst/] end] $clock_pin $arrival [expr {$arrival - $clock_pin}] \
    [expr {$data - $arrival}] $required [expr {$required - $clock_pin}] $slack]
  puts $line
  puts $report $line
}
close $report
