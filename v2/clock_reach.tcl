# Clock sinks far from their buffer
source flow/common.tcl
read_views
read_db $out/6_1_eco.odb
set ::clock_tree_built 1
read_flow_sdc
source flow/rc.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $routing_layers -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the far sinks
# The tree builder hung ring_clk's reset synchronizer, at the west edge beside its pin,
# on a leaf 780 um away, and sign-off read 161.6 ps of clock slew there against the
# limit of 150 ps. Register clock pins farther than clock_reach from their driver get a
# buffer halfway. Tree buffers and gates are left alone, since the trunk runs far by design.
set clock_reach 500
set clock_reach_buffer sg13g2_buf_8
set far_groups {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set origin [$driver getBBox]
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"
        || ![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} continue
    set box [$iterm getBBox]
    set reach [expr {(abs([$box xCenter] - [$origin xCenter]) + abs([$box yCenter] - [$origin yCenter])) / double($dbu)}]
    if {$reach > $clock_reach} {
      lappend far $iterm
      puts [format "Clock reach: %s is %.1f um from its driver on %s" [[$iterm getInst] getName] $reach [$net getName]]
    }
  }
  if {[llength $far]} {
    dict set far_groups [$net getName] $far
  }
}
puts "Clock reach: [dict size $far_groups] clock nets have registers beyond $clock_reach um"

# Hold every placed cell, so that only the new buffers move
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# Put a buffer halfway between each driver and its far sinks
global_route -start_incremental
set touched {}
set index 0
dict for {name far} $far_groups {
  set net [$block findNet $name]
  set origin [[$net getFirstOutput] getBBox]
  set x 0
  set y 0
  foreach iterm $far {
    set x [expr {$x + [[$iterm getBBox] xCenter]}]
    set y [expr {$y + [[$iterm getBBox] yCenter]}]
  }
  set x [expr {($x / [llength $far] + [$origin xCenter]) / 2.0 / $dbu}]
  set y [expr {($y / [llength $far] + [$origin yCenter]) / 2.0 / $dbu}]
  set pins [lmap iterm $far { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  insert_buffer -buffer_cell $clock_reach_buffer -net $name -load_pins $pins -location [list $x $y] \
    -buffer_name clock_reach_$index -net_name clock_reach_${index}_net
  puts [format "Clock reach: clock_reach_%d at %.1f %.1f drives %d registers of %s: %s" $index $x $y \
    [llength $far] $name [join [lmap iterm $far { [$iterm getInst] getName }] {, }]]
  lappend touched $name [[[lindex $far 0] getNet] getName]
  incr index
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Route the changed nets again
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
global_connect
detailed_route -output_drc $out/reports/clock_reach_drc.rpt -drc_report_iter_step 10 \
  -droute_end_iter $route_end_iteration -verbose 1
if {[check_antennas -report_file $out/reports/clock_reach_antennas.txt]} {
  puts "Error: antenna violations after the clock reach change"
  exit 1
}
check_placement -verbose
write_db $out/6_eco.odb
