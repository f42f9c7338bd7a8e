# Spare tie nets that the extraction splits, routed again
#
# In the first release 2.0 trial, two groups above the keep-out were packed alike, and the
# router wired the tie net spare_<group>_low3 of each the same way. The extraction left the
# tie cell's output apart from the rest of that wiring, so sign-off's parasitics check
# failed on both nets, and routing them again alone gave the same wiring. Each such net
# therefore swaps tie cells with the next net of its group, and both are routed again.
source flow/common.tcl
source spare/spares.tcl
read_views
read_db $out/6_route.odb
set ::clock_tree_built 1
read_flow_sdc
source flow/rc.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $routing_layers -]
set block [ord::get_db_block]

# Read the split nets
set file [open $::env(SPLIT_NETS)]
set names [lsearch -all -inline -not [split [read $file] "\n"] {}]
close $file
foreach name $names {
  if {![regexp {^spare_[0-9]+_low[0-9]+$} $name]} {
    puts "Error: $name is split and is no spare tie net"
    exit 1
  }
}

# Swap each net's tie cell with the next tie net's
proc tie_output {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$net getName] has no driver"
}

global_route -start_incremental
set touched {}
foreach name $names {
  regexp {^spare_([0-9]+)_low([0-9]+)$} $name -> group index
  set net [$block findNet $name]
  set other [$block findNet spare_${group}_low[expr {($index + 1) % $spare_tie_count}]]
  if {$other eq "NULL"} {
    set other [$block findNet spare_${group}_low[expr {($index + $spare_tie_count - 1) % $spare_tie_count}]]
  }
  set output [tie_output $net]
  set other_output [tie_output $other]
  $output disconnect
  $other_output disconnect
  $output connect $other
  $other_output connect $net
  puts "Tie routes: $name now from [[$other_output getInst] getName], [$other getName] from [[$output getInst] getName]"
  lappend touched $net $other
}
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $out/reports/tie_routes_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
if {[check_antennas -report_file $out/reports/tie_routes_antennas.txt]} {
  puts "Error: antenna violations after the tie nets were routed again"
  exit 1
}
write_db $out/6_route.odb
