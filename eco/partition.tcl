# Element mute on release 1.0's routed partition
source flow/common.tcl
read_views
set start $::env(START_DIR)
read_db $start/7_final.odb
set ::clock_tree_built 1
read_flow_sdc
source flow/rc.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $routing_layers -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix eco_mute_

# Time the start on its own parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $start/7_final_$corner.spef
}
report_stage_timing eco_start

# Find an object by the name that a netlist gives it
# Hierarchical names hold escaped brackets in the database, and port bits plain ones
proc database_name {name} {
  string map {[ \\[ ] \\]} $name
}
proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [database_name $name]]
  }
  if {$net eq "NULL"} {
    error "no net $name in the start database"
  }
  return $net
}
proc find_inst {name} {
  global block
  set inst [$block findInst [database_name $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  return $inst
}
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "net [$net getName] has no driver"
}

# Read the edits
# eco/cones.py lists the new nets, registers and gates, and each pin's net: a new one, or
# candidates of the start that carry the same function
set new_nets {}
set new_registers {}
set new_gates {}
set connections {}
set rewires {}
set clock_pins {}
proc eco_net {name} {
  global new_nets
  lappend new_nets $name
}
proc eco_register {name cell} {
  global new_registers
  lappend new_registers $name $cell
}
proc eco_anchor {name names} {
  global anchors
  dict lappend anchors $name $names
}
proc eco_gate {name cell owner} {
  global new_gates
  lappend new_gates $name $cell $owner
}
proc eco_connect {inst pin kind names} {
  global connections
  lappend connections $inst $pin $kind $names
}
proc eco_rewire {inst pin kind names} {
  global rewires
  lappend rewires $inst $pin $kind $names
}
proc eco_clock {inst pin net} {
  global clock_pins
  lappend clock_pins $inst $pin $net
}
source $out/cones.tcl
puts "ECO: [llength $new_nets] nets, [expr {[llength $new_registers] / 2}] registers,\
  [expr {[llength $new_gates] / 3}] gates, [expr {[llength $rewires] / 4}] register inputs rewired"

# Note the pins of every routed net, to find the nets that the change touches
proc pin_list {net} {
  lsort [lmap iterm [$net getITerms] { expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"} }]
}
set routed_pins {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set routed_pins [$net getName] [pin_list $net]
  }
}

# Remove the fillers and hold every start cell
remove_fillers
set start_insts {}
set start_names {}
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend start_insts $inst
  }
}
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Create the nets
foreach name $new_nets {
  dict set net_of $name [odb::dbNet_create $block $name]
}

# Create the registers as scan flops of the start's kind
# A new register takes the scan twin of its cell, as the floorplan's swap gave every
# register of release 1.0
set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set db [ord::get_db]
foreach {name cell} $new_registers {
  if {![dict exists $scan_twin $cell]} {
    error "new register $name has cell $cell, which has no scan twin here"
  }
  set master [$db findMaster [dict get $scan_twin $cell]]
  dict set inst_of $name [odb::dbInst_create $block $master [database_name $name]]
}
foreach {name cell owner} $new_gates {
  dict set inst_of $name [odb::dbInst_create $block [$db findMaster $cell] $name]
  dict set owner_of $name $owner
}

# Place each register's cone beside its register
# A new register goes to the median of the start nets that its own cone reads, which lie
# beside u_regs and the ring node, so that only its output crosses the partition
proc start_candidates {names} {
  lmap name $names { find_net $name }
}
set cone_points {}
dict for {name lists} $anchors {
  foreach names $lists {
    dict lappend cone_points $name [driver_center [lindex [start_candidates $names] 0]]
  }
}
proc median {values} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}
foreach {name cell} $new_registers {
  set points [dict get $cone_points $name]
  dict set position $name [list [median [lmap p $points { lindex $p 0 }]] [median [lmap p $points { lindex $p 1 }]]]
  puts "ECO: $name placed at ([expr {[lindex [dict get $position $name] 0] / double($dbu)}],\
    [expr {[lindex [dict get $position $name] 1] / double($dbu)}]) from [llength $points] cone inputs"
}
foreach {name cell owner} $new_gates {
  if {[dict exists $position $owner]} {
    dict set position $name [dict get $position $owner]
  } else {
    set register [find_inst $owner]
    if {$register eq "NULL"} {
      error "gate $name belongs to $owner, which is not in the start database"
    }
    dict set position $name [center $register]
  }
}

# Choose a start net for a pin
# Of the start nets that carry the pin's function, the one whose driver lies nearest is taken
proc resolve {kind names point} {
  global net_of
  if {$kind eq "new"} {
    return [dict get $net_of $names]
  }
  set best ""
  foreach net [start_candidates $names] {
    if {[llength [$net getBTerms]] || [$net getSigType] eq "CLOCK"} continue
    set span [distance [driver_center $net] $point]
    if {$best eq "" || $span < $best_span} {
      set best $net
      set best_span $span
    }
  }
  if {$best eq ""} {
    set best [lindex [start_candidates $names] 0]
  }
  return $best
}
# Spread each gate between the cells that it joins
# A gate starts at its register. In each round it moves to the mean of the start nets'
# drivers that it reads, the registers that it feeds and the new cells on its own nets,
# leaving out the nets with more than eight pins, which are buffered later.
set fixed_points {}
set neighbours {}
set pins_of_net {}
foreach {inst pin kind names} $connections {
  if {$kind eq "new"} {
    dict lappend pins_of_net $names $inst
  }
}
foreach {inst pin kind names} $rewires {
  if {$kind eq "new"} {
    dict lappend pins_of_net $names "register:$inst"
  }
}
foreach {inst pin kind names} $connections {
  if {![dict exists $owner_of $inst]} continue
  if {$kind eq "start"} {
    dict lappend fixed_points $inst [driver_center [resolve $kind $names [dict get $position $inst]]]
  } elseif {[llength [dict get $pins_of_net $names]] <= 8} {
    foreach other [dict get $pins_of_net $names] {
      if {$other eq $inst} continue
      if {[string match register:* $other]} {
        dict lappend fixed_points $inst [center [find_inst [string range $other 9 end]]]
      } else {
        dict lappend neighbours $inst $other
      }
    }
  }
}
for {set round 0} {$round < 30} {incr round} {
  foreach {name cell owner} $new_gates {
    set points {}
    if {[dict exists $fixed_points $name]} {
      set points [dict get $fixed_points $name]
    }
    if {[dict exists $neighbours $name]} {
      foreach other [dict get $neighbours $name] {
        lappend points [dict get $position $other]
      }
    }
    if {![llength $points]} continue
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set position $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

# Connect the pins
foreach {inst pin kind names} $connections {
  if {[dict exists $inst_of $inst]} {
    set target [dict get $inst_of $inst]
  } else {
    error "pin $inst/$pin belongs to no new cell"
  }
  set point [dict get $position $inst]
  set net [resolve $kind $names $point]
  [$target findITerm $pin] connect $net
}

# Rewire the changed registers' inputs, and keep their old nets for the dead-gate sweep
set old_nets {}
foreach {inst pin kind names} $rewires {
  set register [find_inst $inst]
  set iterm [$register findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  set net [resolve $kind $names [center $register]]
  $iterm connect $net
  lappend old_nets $old
}
puts "ECO: [expr {[llength $rewires] / 4}] register inputs rewired"

# Remove the gates that drive nothing now
# The sweep starts at the old inputs of the rewired registers and walks back through
# gates whose every output has lost its loads, stopping at registers and macros
set removed {}
set diode_master [$db findMaster [lindex $antenna_diode 0]]
set queue $old_nets
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[catch {$net getName}]} continue
  set loads 0
  set driver ""
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getInst] getMaster] eq $diode_master} {
      lappend diodes [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} continue
  if {$driver eq ""} continue
  set master [$driver getMaster]
  if {[$master isBlock] || [string match sg13g2_sdf* [$master getName]] || [string match sg13g2_*gcp* [$master getName]]} continue
  set inputs {}
  set busy 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set busy 1
    }
  }
  if {$busy} continue
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed "[$driver getName] [$master getName]"
  odb::dbInst_destroy $driver
  foreach diode $diodes {
    lappend removed "[$diode getName] [[$diode getMaster] getName]"
    odb::dbInst_destroy $diode
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    lappend queue $input
  }
}
set removed_file [open $out/reports/eco_removed.txt w]
puts $removed_file [join [lsort $removed] "\n"]
close $removed_file
puts "ECO: [llength $removed] dead gates removed (reports/eco_removed.txt)"

# Trace the scan chains from their ports
# A link may pass through buffers that hold repair added, so a net without a scan input
# is followed through its one buffer
proc trace_chain {index} {
  global block
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set links {}
  while {$net ne "NULL"} {
    set next ""
    set nets [list $net]
    for {set depth 0} {$depth < 8 && $next eq "" && [llength $nets]} {incr depth} {
      set buffered {}
      foreach current $nets {
        foreach iterm [$current getITerms] {
          if {[$iterm isOutputSignal]} continue
          set master [[$iterm getInst] getMaster]
          if {[[$iterm getMTerm] getName] eq "SCD"} {
            set next $iterm
          } elseif {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
            lappend buffered [[[$iterm getInst] findITerm X] getNet]
          }
        }
      }
      set nets $buffered
    }
    if {$next eq ""} break
    lappend flops [$next getInst]
    lappend links $next
    set net [[[$next getInst] findITerm Q] getNet]
  }
  list $flops $links
}

# Put each new register on a chain whose equal share grows
# Chains are cut by x into equal counts, so two more flops on clk lengthen the two chains
# whose share grows by one. Each register joins its chain at the link that it lengthens
# least, by re-stitching that link through itself.
set clk_chains [dict get $scan_chains clk]
set chain_flops {}
set chain_links {}
set total 0
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  lassign [trace_chain $chain] flops links
  dict set chain_flops $chain $flops
  dict set chain_links $chain $links
  incr total [llength $flops]
}
set grown [expr {$total + [llength $new_registers] / 2}]
set growing {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set before [expr {($chain + 1) * $total / $clk_chains - $chain * $total / $clk_chains}]
  set after [expr {($chain + 1) * $grown / $clk_chains - $chain * $grown / $clk_chains}]
  if {[llength [dict get $chain_flops $chain]] != $before} {
    error "chain $chain holds [llength [dict get $chain_flops $chain]] flops, expected $before"
  }
  if {$after > $before} {
    lappend growing $chain
  }
}
if {[llength $growing] != [llength $new_registers] / 2} {
  error "[llength $growing] chains grow for [expr {[llength $new_registers] / 2}] new registers"
}
foreach {name cell} $new_registers chain $growing {
  set register [dict get $inst_of $name]
  set point [dict get $position $name]
  set best ""
  set previous ""
  foreach link [dict get $chain_links $chain] {
    set here [center [$link getInst]]
    if {$previous eq ""} {
      set previous $here
      continue
    }
    set cost [expr {[distance $previous $point] + [distance $point $here] - [distance $previous $here]}]
    if {$best eq "" || $cost < $best_cost} {
      set best $link
      set best_cost $cost
    }
    set previous $here
  }
  set link_net [$best getNet]
  set q_net [[$register findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    error "new register $name has no output net"
  }
  $best disconnect
  [$register findITerm SCD] connect $link_net
  $best connect $q_net
  [$register findITerm SCE] connect [[[$best getInst] findITerm SCE] getNet]
  puts "ECO: $name joins chain $chain before [[$best getInst] getName], [format %.0f [expr {$best_cost / double($dbu)}]] um longer"
}

# Hang each new register on a nearby leaf of clk's ungated tree
# A leaf counts as ungated when its buffers lead back to the clk port without a clock gate,
# and it takes a register only while it has fewer sinks than Liberty's fanout limit of 8
proc ungated {net} {
  global block
  set clock_port [$block findBTerm clk]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[lsearch -exact [$net getBTerms] $clock_port] >= 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set fanout_limit 8
foreach {name pin port} $clock_pins {
  if {$port ne "clk"} {
    error "new register $name is clocked by $port, not by clk"
  }
  set register [dict get $inst_of $name]
  set point [dict get $position $name]
  set best ""
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_* [$net getName]]} continue
    set sinks [expr {[llength [$net getITerms]] - 1}]
    if {$sinks >= $fanout_limit} continue
    set span [distance [driver_center $net] $point]
    if {$best ne "" && $span >= $best_span} continue
    if {![ungated $net]} continue
    set best $net
    set best_span $span
  }
  if {$best eq ""} {
    error "no ungated clk leaf has room for $name"
  }
  [$register findITerm $pin] connect $best
  puts "ECO: $name on clock leaf [$best getName] ([expr {[llength [$best getITerms]] - 2}] sinks before,\
    driver [format %.0f [expr {$best_span / double($dbu)}]] um away)"
}

# Check that every pin of the new cells is connected
foreach inst [dict values $inst_of] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
global_connect

# Place the new cells beside their points, with the start cells held
dict for {key inst} $inst_of {
  set point [dict get $position $key]
  $inst setLocation [lindex $point 0] [lindex $point 1]
  $inst setPlacementStatus PLACED
}
detailed_placement
set moved 0
dict for {key inst} $inst_of {
  set moved [expr {max($moved, [distance [center $inst] [dict get $position $key]])}]
}
puts "ECO: new cells placed, the farthest [format %.1f [expr {$moved / double($dbu)}]] um from its point"
check_placement

# Repair the new logic with every other start net untouched
# Only nets that reach a new cell may be buffered, and no start cell is sized: the start
# cells stay locked, and a larger cell in place would overlap its neighbours
set_dont_use $place_dont_use
unset_dont_use $cts_hold_cells
set eco_nets {}
foreach inst [dict values $inst_of] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set eco_nets [[$iterm getNet] getName] 1
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $eco_nets [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set held_drivers {}
foreach name [dict keys $eco_nets] {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [dict exists $start_names [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend held_drivers $inst
    }
  }
}
puts "ECO: [dict size $eco_nets] nets reach the new cells, [llength $held_nets] held, [llength $held_drivers] start drivers held"
# Estimate the nets that reach new cells, and keep the start's extraction for the rest
set names_file [open $out/reports/eco_nets.txt w]
puts $names_file [join [dict keys $eco_nets] "\n"]
close $names_file
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [exec python3 eco/spef_without.py $start/7_final_$corner.spef $out/reports/eco_nets.txt $out/eco_start_$corner.spef]
  read_spef -corner $corner $out/eco_start_$corner.spef
}
report_stage_timing eco_placed
set cells_before [llength [$block getInsts]]
set max_wire_length 600
repair_design -cap_margin $route_cap_margin -slew_margin $route_slew_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin 0 -max_utilization $max_utilization -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin $route_hold_margin -max_utilization $max_utilization
detailed_placement
check_placement
puts "ECO: repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
report_stage_timing eco_repaired

# Route the nets whose pins changed
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_drivers {
  $inst setDoNotTouch 0
}
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getWire] eq "NULL" || ![dict exists $routed_pins $name]} continue
  if {[pin_list $net] ne [dict get $routed_pins $name]} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![$net isSpecial]} {
    incr unrouted
  }
}
puts "ECO: $rerouted routed nets changed their pins, $unrouted nets to route in all"
global_route -end_incremental -congestion_report_file $out/reports/eco_congestion.rpt
estimate_parasitics -global_routing
foreach corner {slow fast} {
  read_spef -corner $corner $out/eco_start_$corner.spef
}
report_stage_timing eco_global_route
detailed_route -output_drc $out/reports/eco_drc.rpt -drc_report_iter_step 10 \
  -droute_end_iter $route_end_iteration -verbose 1

# Repair the antennas that remain, each round with a fresh route of the changed nets
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  if {![check_antennas -report_file $out/reports/eco_antennas.txt]} break
  repair_antennas [lindex $antenna_diode 0] -iterations $antenna_iterations -ratio_margin $antenna_margin
  global_connect
  detailed_route -output_drc $out/reports/eco_drc.rpt -drc_report_iter_step 10 \
    -droute_end_iter $route_end_iteration -verbose 1
}
if {[check_antennas -report_file $out/reports/eco_antennas.txt]} {
  puts "Error: antenna violations remain after the change"
  exit 1
}
check_placement -verbose

# Count the change
set added {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [$inst getName]] && ![dict exists $start_names [$inst getName]]} {
    lappend added "[$inst getName] [[$inst getMaster] getName]"
  }
}
set added_file [open $out/reports/eco_added.txt w]
puts $added_file [join [lsort $added] "\n"]
close $added_file
puts "ECO: [llength $added] cells added (reports/eco_added.txt), [llength $removed] removed, $rerouted start nets rerouted"
report_design_area
write_db $out/6_eco.odb
