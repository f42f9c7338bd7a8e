# Clock balance on the routed partition
source flow/common.tcl
read_views
read_db $out/$::env(CLOCK_ECO_INPUT)
set ::clock_tree_built 1
read_flow_sdc
source flow/rc.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $routing_layers -]
set block [ord::get_db_block]

# Read the plan that v21/clock_eco_plan.tcl wrote on the same database
set plan_file $out/$::env(CLOCK_ECO_PLAN)
if {![file readable $plan_file]} {
  puts "Error: $plan_file is missing"
  exit 1
}
set touched {}
set changed {}

# Return a cell's output net
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Feed a buffer from another net
proc move_input {name net_name} {
  global block touched changed
  set inst [$block findInst $name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    puts "Error: the plan names $name or $net_name, which the database lacks"
    exit 1
  }
  set input [$inst findITerm A]
  lappend touched [[$input getNet] getName] $net_name
  $input disconnect
  $input connect $net
  lappend changed $inst
  puts "Clock ECO: $name now fed from $net_name"
}

# Give a buffer another size
proc resize {name master_name} {
  global block touched changed
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    puts "Error: the plan names $name or $master_name, which the database lacks"
    exit 1
  }
  set old [[$inst getMaster] getName]
  $inst swapMaster $master
  lappend touched [[[$inst findITerm A] getNet] getName] [[output_net $inst] getName]
  lappend changed $inst
  puts "Clock ECO: $name $old to $master_name"
}

# Hold every placed cell, so that only the changed buffers and their neighbours move
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
global_route -start_incremental
source $plan_file

# Free the cells beside each changed buffer
# A larger buffer alone found its nearest gap up to 46 um away in a trial, which moved
# trunk buffers and their wires enough to shift their registers by 10 ps. Cells within
# clock_eco_window um may shift instead, and their nets are routed again too.
set clock_eco_window 6.0
set dbu [$block getDbUnitsPerMicron]
set window [expr {round($clock_eco_window * $dbu)}]
set freed {}
foreach inst [lsort -unique $changed] {
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $window}]
  set right [expr {[$box xMax] + $window}]
  set bottom [expr {[$box yMin] - $window}]
  set top [expr {[$box yMax] + $window}]
  foreach other [$block getInsts] {
    if {[$other getPlacementStatus] ne "LOCKED"} continue
    set other_box [$other getBBox]
    if {[$other_box xMax] < $left || [$other_box xMin] > $right
        || [$other_box yMax] < $bottom || [$other_box yMin] > $top} continue
    dict set freed [$other getName] [list [$other_box xMin] [$other_box yMin]]
    $other setPlacementStatus PLACED
  }
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set moved 0
dict for {name place} $freed {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[list [$box xMin] [$box yMin]] ne $place} {
    incr moved
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend touched [[$iterm getNet] getName]
      }
    }
  }
}
puts "Clock ECO: [llength [lsort -unique $changed]] buffers changed, $moved neighbours moved"

# Route the changed nets again
set names [lsort -unique $touched]
foreach name $names {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Clock ECO: [llength $names] nets routed again"
global_route -end_incremental
global_connect
detailed_route -output_drc $out/reports/clock_eco_drc.rpt -drc_report_iter_step 10 \
  -droute_end_iter $route_end_iteration -verbose 1
if {[check_antennas -report_file $out/reports/clock_eco_antennas.txt]} {
  puts "Error: antenna violations after the clock change"
  exit 1
}
check_placement -verbose
write_db $out/$::env(CLOCK_ECO_OUTPUT)
