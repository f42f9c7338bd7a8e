# Engineering change on the routed database
source flow/common.tcl
read_views
# The routed database, or at the top the clock alignment's (flow/clock_align.tcl)
read_db $out/$::env(ECO_INPUT)
set ::clock_tree_built 1
read_flow_sdc
source flow/rc.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $routing_layers -]
set block [ord::get_db_block]

# Find the gates that still break an antenna rule
# The route stage's repair puts diodes on the net, but the router can join them above the
# layer that breaks the rule (run t08: a ratio of 221 on Metal2 at wire13432/A, with
# three diodes on its net). A large buffer beside such a gate takes the long wire on a gate
# area several times larger.
check_antennas -report_file $out/reports/eco_antennas.txt
set report_file [open $out/reports/eco_antennas.txt]
set violated {}
foreach line [split [read $report_file] "\n"] {
  if {[regexp {^Net:\s+(\S+)} $line -> net]} {
    set pin ""
  } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
  } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
    dict set violated $pin $net
  }
}
close $report_file
puts "ECO: [dict size $violated] gates break an antenna rule"

if {[dict size $violated]} {
  # Hold every placed cell, so that only the new buffers move
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }

  # Put a buffer beside each gate
  set eco_antenna_buffer sg13g2_buf_16
  global_route -start_incremental
  set index 0
  set touched {}
  dict for {pin net} $violated {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    set box [$inst getBBox]
    set dbu [$block getDbUnitsPerMicron]
    incr index
    insert_buffer -buffer_cell $eco_antenna_buffer -net $net -load_pins [get_pins $pin] \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] \
      -buffer_name eco_antenna_$index -net_name eco_antenna_${index}_net
    set gate [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
    set buffer [[[$gate getNet] getFirstOutput] getInst]
    puts "ECO: [$buffer getName] ($eco_antenna_buffer) drives $pin, which net $net reached"
    lappend touched $net [[$gate getNet] getName]
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Route the changed nets again
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $out/reports/eco_drc.rpt -drc_report_iter_step 10 \
    -droute_end_iter $route_end_iteration -verbose 1
  if {[check_antennas -report_file $out/reports/eco_antennas.txt]} {
    puts "Error: antenna violations remain after the change"
    exit 1
  }
}

write_db $out/6_eco.odb
