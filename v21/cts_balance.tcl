# Clock tree balance
source flow/cts_top.tcl

# Return a clock cell's clock input, or nothing where the clock stops
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match *lgcp* $master]} {
    return [$inst findITerm CLK]
  }
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_clock_gate {inst} {
  string match *lgcp* [[$inst getMaster] getName]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc is_register_clock {iterm} {
  set inst [$iterm getInst]
  expr {![[$inst getMaster] isBlock] && ![is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"}
}

# Return a cell's output net, or NULL
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Return a net and the nets below it through buffers, where a gate ends the tree
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst] || [clock_input $inst] ne $iterm} continue
    set below [output_net $inst]
    if {$below ne "NULL"} {
      lappend nets {*}[tree_nets $below]
    }
  }
  return $nets
}

# Return the register clock pins below a net, through buffers but not gates
proc registers_below {net} {
  set found {}
  foreach tree_net [tree_nets $net] {
    foreach iterm [input_loads $tree_net] {
      if {[is_register_clock $iterm]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [arrival_ns [pin_name $iterm]]}]
  }
  expr {$sum / max(1, [llength $iterms])}
}

# Return the nets below a net that feed registers, leaving out branches that feed only
# SRAMs or nothing
proc feeding_nets {net} {
  set nets {}
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst] || [clock_input $inst] ne $iterm} continue
    set below [output_net $inst]
    if {$below ne "NULL"} {
      lappend nets {*}[feeding_nets $below]
    }
  }
  if {[llength $nets] || [lsearch -exact [lmap iterm [input_loads $net] { is_register_clock $iterm }] 1] >= 0} {
    lappend nets $net
  }
  return $nets
}

# Return {net x y arrival} for each pin of a list of nets, gates' clock pins and feeds
# left out
proc tree_points {nets} {
  set points {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match clkfeed_* [[$driver getInst] getName]]} continue
    foreach iterm [$net getITerms] {
      if {[is_clock_gate [$iterm getInst]]} continue
      lappend points [list $net {*}[iterm_point $iterm] [arrival_ns [pin_name $iterm]]]
    }
  }
  return $points
}

# Split a net over the fanout limit into groups by bisection, a buffer each
proc split_clock_net {net} {
  global fanout_limit clock_split_buffer split_index
  set items [lmap iterm [input_loads $net] { list $iterm {*}[iterm_point $iterm] }]
  set groups [bisect $items [bisect_depth [llength $items] $fanout_limit]]
  foreach group $groups {
    if {![llength $group]} continue
    incr split_index
    set buffer [add_feed_buffer clkgroup_$split_index $clock_split_buffer $net {*}[medoid $group]]
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect [[$buffer findITerm X] getNet]
    }
  }
  puts "Split clock net [$net getName]: [llength $items] loads into [llength $groups] groups"
}

# Take an input pin off its net, with any feed repeaters that served it alone
proc detach_feed {input} {
  set net [$input getNet]
  $input disconnect
  while {$net ne "NULL" && ![llength [input_loads $net]] && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkfeed_* [[$driver getInst] getName]]} break
    set inst [$driver getInst]
    set above [[clock_input $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

# Feed an input pin from the tree point and number of stages whose arrival comes nearest
# the wanted one, and return {net arrival distance stages}, or nothing. The tap buffer at
# the point keeps the long wire off the tree net, which would otherwise slow every
# register below it. A pin already on the tree moves only if that comes clock_feed_gain
# nearer, unless it is far from its driver.
proc feed {input wanted points {far 0}} {
  global fanout_limit clock_feed_spacing clock_feed_stage clock_feed_wire clock_feed_cost clock_feed_reach
  global clock_leaf_reach clock_direct_reach clock_taps clock_feed_gain feed_log feed_bias
  lassign [iterm_point $input] x y
  set bias [expr {[dict exists $feed_bias $input] ? [dict get $feed_bias $input] : 0.0}]
  set inst [$input getInst]
  set gate_or_sram [expr {[is_clock_gate $inst] || [[$inst getMaster] isBlock]}]
  set reach [expr {$gate_or_sram ? $clock_feed_reach : $clock_leaf_reach}]
  set below {}
  if {!$gate_or_sram && ![is_register_clock $input]} {
    set below [tree_nets [output_net $inst]]
  }
  set best ""
  foreach point $points {
    lassign $point net px py time
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$net in $below || $distance > $reach} continue
    set own [expr {$net eq [$input getNet]}]
    if {!$own && [llength [input_loads $net]] >= $fanout_limit} continue
    set options {}
    if {!$gate_or_sram && !$own && $distance <= $clock_direct_reach} {
      lappend options 0
    }
    if {[taps $net] < $clock_taps} {
      lappend options [expr {max(1 + int($distance / $clock_feed_spacing), \
        round(($wanted - $time - $distance * $clock_feed_wire - $bias) / $clock_feed_stage))}]
    }
    foreach stages $options {
      set arrival [expr {$time + ($stages ? $stages * $clock_feed_stage + $distance * $clock_feed_wire + $bias : 0)}]
      set cost [expr {abs($arrival - $wanted) + $clock_feed_cost * $stages}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $net $px $py $arrival $distance $stages]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    return {}
  }
  lassign $best net px py arrival distance stages
  if {[$input getNet] ne "NULL"} {
    set now [expr {abs([arrival_ns [pin_name $input]] - $wanted)}]
    if {!$far && abs($arrival - $wanted) > $now - $clock_feed_gain} {
      return {}
    }
    detach_feed $input
  }
  set source $net
  if {$stages} {
    set net [feed_chain $net $px $py $x $y $stages]
    dict set feed_log $input [list $stages $distance $arrival]
  }
  $input connect $net
  list [$source getName] $arrival $distance $stages
}

# Return the tap buffer at the head of a pin's feed, or nothing
proc feed_tap {input} {
  set net [$input getNet]
  set tap ""
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkfeed_* [[$driver getInst] getName]]} break
    set tap [$driver getInst]
    set net [[clock_input $tap] getNet]
  }
  return $tap
}

# Trim the groups still off their aim
# The tap of each steps along clock_trim_cells, slower for an early group and faster for
# a late one, and each step that brings its group nearer is kept.
proc trim_groups {groups} {
  global clock_gate_tolerance clock_trim_cells clock_trim_rounds
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk] getNet]
  for {set round 1} {$round <= $clock_trim_rounds} {incr round} {
    estimate_parasitics -placement
    set target [mean_arrival [registers_below $port_net]]
    set errors [lmap group $groups { group_error $group $target }]
    set trials {}
    foreach group $groups error $errors {
      set tap [feed_tap [lindex $group 1 0]]
      if {abs($error) <= $clock_gate_tolerance || $tap eq ""} continue
      set index [lsearch -exact $clock_trim_cells [[$tap getMaster] getName]]
      set step [expr {$index + ($error > 0 ? 1 : -1)}]
      if {$index < 0 || $step < 0 || $step >= [llength $clock_trim_cells]} continue
      $tap swapMaster [[ord::get_db] findMaster [lindex $clock_trim_cells $step]]
      lappend trials $group $tap [lindex $clock_trim_cells $index] $error
    }
    if {![llength $trials]} break
    estimate_parasitics -placement
    set target [mean_arrival [registers_below $port_net]]
    foreach {group tap old error} $trials {
      set now [group_error $group $target]
      if {abs($now) >= abs($error)} {
        $tap swapMaster [[ord::get_db] findMaster $old]
        set now $error
      }
      puts [format "Clock trim round %d: %s tap %s, %+.3f ns from its aim (was %+.3f ns)" \
        $round [lindex $group 0] [[$tap getMaster] getName] $now $error]
    }
  }
}

# Build a tap and repeaters from a tree point towards a pin along an L path, and return
# the last stage's output net
proc feed_chain {net x0 y0 x1 y1 stages} {
  global clock_tap_buffer clock_feed_buffer feed_index
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set along [expr {$length * $stage / double($stages)}]
    if {$along <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set rest [expr {$along - abs($x1 - $x0)}]
      set y [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]
    }
    incr feed_index
    set cell [expr {$stage == 0 ? $clock_tap_buffer : $clock_feed_buffer}]
    set name [expr {$stage == 0 ? "clkfeed_tap$feed_index" : "clkfeed_rep$feed_index"}]
    set buffer [add_feed_buffer $name $cell $net $x $y]
    set net [[$buffer findITerm X] getNet]
  }
  return $net
}

# Count the taps on a net
proc taps {net} {
  set count 0
  foreach iterm [input_loads $net] {
    if {[string match clkfeed_tap* [[$iterm getInst] getName]]} {
      incr count
    }
  }
  return $count
}

# Fit the feeds' delay from tap to fed pin to a stage delay and a wire delay a um, by
# least squares, and return them, or nothing for too few feeds
proc fit_feed_delay {inputs} {
  global feed_log
  set rows {}
  foreach input $inputs {
    if {![dict exists $feed_log $input]} continue
    lassign [dict get $feed_log $input] stages distance
    set net [$input getNet]
    set tap ""
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match clkfeed_* [[$driver getInst] getName]]} break
      set tap [clock_input [$driver getInst]]
      set net [$tap getNet]
    }
    if {$tap eq ""} continue
    lappend rows [list $stages $distance [expr {[arrival_ns [pin_name $input]] - [arrival_ns [pin_name $tap]]}]]
  }
  if {[llength $rows] < 3} {
    return {}
  }
  set ss 0.0
  set sd 0.0
  set dd 0.0
  set sy 0.0
  set dy 0.0
  foreach row $rows {
    lassign $row stages distance delay
    set ss [expr {$ss + $stages * $stages}]
    set sd [expr {$sd + $stages * $distance}]
    set dd [expr {$dd + $distance * $distance}]
    set sy [expr {$sy + $stages * $delay}]
    set dy [expr {$dy + $distance * $delay}]
  }
  set det [expr {$ss * $dd - $sd * $sd}]
  if {abs($det) < 1e-9} {
    return {}
  }
  list [expr {($sy * $dd - $dy * $sd) / $det}] [expr {($ss * $dy - $sd * $sy) / $det}]
}

# Remove the clock buffers that drive nothing, and return how many
proc remove_idle_buffers {} {
  set block [ord::get_db_block]
  set dropped 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      set output [$inst findITerm X]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      if {[$net getSigType] ne "CLOCK" || [llength [input_loads $net]] || [llength [$net getBTerms]]} continue
      if {[clock_input $inst] eq ""} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr dropped
      set found 1
    }
  }
  return $dropped
}

# Return the misfits of a tree as {input registers far}
# A misfit is a leaf whose registers' mean is off the target by more than the tolerance,
# a register on a branch net that is off by as much, or a register more than
# clock_sink_reach um from its driver.
proc tree_misfits {tree_net target tolerance} {
  global clock_sink_reach
  set misfits {}
  foreach net [tree_nets $tree_net] {
    set registers {}
    set branch 0
    foreach iterm [input_loads $net] {
      if {[is_register_clock $iterm]} {
        lappend registers $iterm
      } elseif {[clock_input [$iterm getInst]] eq $iterm && [output_net [$iterm getInst]] ne "NULL"} {
        set branch 1
      }
    }
    if {![llength $registers]} continue
    set driver [$net getFirstOutput]
    set leaf [expr {!$branch && $driver ne "NULL" && ![is_clock_gate [$driver getInst]] && \
      [clock_input [$driver getInst]] ne ""}]
    set near {}
    foreach iterm $registers {
      if {$driver ne "NULL"} {
        lassign [iterm_point $driver] dx dy
        lassign [iterm_point $iterm] rx ry
        if {abs($rx - $dx) + abs($ry - $dy) > $clock_sink_reach} {
          lappend misfits [list $iterm [list $iterm] 1]
          continue
        }
      }
      lappend near $iterm
      if {!$leaf && abs([arrival_ns [pin_name $iterm]] - $target) > $tolerance} {
        lappend misfits [list $iterm [list $iterm] 0]
      }
    }
    if {$leaf && [llength $near] && abs([mean_arrival $near] - $target) > $tolerance} {
      lappend misfits [list [clock_input [$driver getInst]] $near 0]
    }
  }
  return $misfits
}

# Return a group's sinks
# A group is {name inputs offset}. A clock gate's group holds its clock pin and aims its
# registers at the register tree's mean, and an SRAM's holds its clock pins and aims
# them clock_sram_lead ahead of it.
proc group_sinks {group} {
  lassign $group name inputs
  set inst [[lindex $inputs 0] getInst]
  if {[is_clock_gate $inst]} {
    return [registers_below [[$inst findITerm GCLK] getNet]]
  }
  return $inputs
}

# Return how far a group's sinks are from their aim
proc group_error {group target} {
  expr {[mean_arrival [group_sinks $group]] - ($target - [lindex $group 2])}
}

# Balance the clock gates, the SRAMs and the leaves into the register tree
# Arrivals are the slow corner's on placement estimates. Each gate is fed from a point of
# the register tree one gate and sub-tree delay ahead of the register tree's own sinks,
# and each SRAM from a point clock_sram_lead further ahead.
proc balance_clock_tree {} {
  global macros feed_log feed_bias fanout_limit clock_gate_tolerance clock_leaf_tolerance clock_rounds
  global clock_feed_reach clock_feed_stage clock_feed_wire clock_sram_lead split_index feed_index
  set split_index 0
  set feed_index 0
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk] getNet]

  # Remove the builder's padding
  # The resizer must do this before the first estimate of the session, since it reads
  # parasitics estimated before an edit as stale
  set padding {}
  foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]]} {
      lappend padding [$inst getName]
    }
  }
  if {[llength $padding]} {
    remove_buffers {*}$padding
  }

  # List the gates and SRAMs with the delay from their clock pin to their sinks
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set groups {}
  set insertion {}
  foreach inst [$block getInsts] {
    if {[is_clock_gate $inst]} {
      set input [$inst findITerm CLK]
      if {[$input getNet] eq "NULL" || ![llength [registers_below [[$inst findITerm GCLK] getNet]]]} continue
      set group [list [$inst getName] [list $input] 0.0]
    } elseif {[[$inst getMaster] getName] in $macros} {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {![llength $inputs]} continue
      set group [list [$inst getName] $inputs $clock_sram_lead]
    } else {
      continue
    }
    lappend groups $group
    dict set insertion [lindex $group 0] \
      [expr {[mean_arrival [group_sinks $group]] - [arrival_ns [pin_name [lindex $group 1 0]]]}]
  }

  # Take them off the tree, and remove the buffers left driving nothing
  foreach group $groups {
    foreach input [lindex $group 1] {
      $input disconnect
    }
  }
  set dropped [remove_idle_buffers]
  puts "Clock balance: [llength $groups] gates and SRAMs taken off, [llength $padding] delay buffers\
    and $dropped buffers that fed only them removed"

  # Split the builder's nets over the fanout limit before any is timed
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![llength [$net getBTerms]] && [llength [input_loads $net]] > $fanout_limit} {
      split_clock_net $net
    }
  }

  # Feed the groups, then the misfit leaves and registers, until each is within tolerance
  set moving $groups
  set feed_log {}
  set feed_bias {}
  for {set round 1} {$round <= $clock_rounds} {incr round} {
    set fed {}
    estimate_parasitics -placement
    set target [mean_arrival [registers_below $port_net]]
    set points [tree_points [feeding_nets $port_net]]
    foreach group $moving {
      lassign $group name inputs offset
      set input [lindex $inputs 0]
      set wanted [expr {$target - $offset - [dict get $insertion $name]}]
      set result [feed $input $wanted $points]
      if {![llength $result]} {
        if {[$input getNet] eq "NULL"} {
          error "$name: no register tree net with room within $clock_feed_reach um"
        }
        puts [format "Clock balance round %d: %s wanted at %.3f ns, kept" $round $name $wanted]
        continue
      }
      foreach other [lrange $inputs 1 end] {
        if {[$other getNet] ne "NULL"} {
          $other disconnect
        }
        $other connect [$input getNet]
      }
      lassign $result net arrival distance stages
      lappend fed $input
      puts [format "Clock balance round %d: %s wanted at %.3f ns, fed from %s at %.3f ns, %.0f um, %d stages" \
        $round $name $wanted $net $arrival $distance $stages]
    }

    # Move the misfit leaves and registers of each tree
    estimate_parasitics -placement
    set trees [list $port_net $target]
    foreach group $groups {
      set inst [[lindex $group 1 0] getInst]
      if {[is_clock_gate $inst]} {
        set gated_net [[$inst findITerm GCLK] getNet]
        lappend trees $gated_net [mean_arrival [registers_below $gated_net]]
      }
    }
    foreach {tree_net tree_target} $trees {
      set tree_points [tree_points [feeding_nets $tree_net]]
      foreach misfit [tree_misfits $tree_net $tree_target $clock_leaf_tolerance] {
        lassign $misfit input registers far
        set own [expr {[$input getNet] eq "NULL" ? 0 : [arrival_ns [pin_name $input]]}]
        set wanted [expr {$tree_target - ([mean_arrival $registers] - $own)}]
        set result [feed $input $wanted $tree_points $far]
        if {![llength $result]} {
          puts [format "Clock balance round %d: %s, %d registers, wanted at %.3f ns, kept" \
            $round [pin_name $input] [llength $registers] $wanted]
          continue
        }
        lassign $result net arrival distance stages
        if {$stages} {
          lappend fed $input
        }
        puts [format "Clock balance round %d: %s, %d registers, wanted at %.3f ns, fed from %s at %.3f ns, %.0f um, %d stages" \
          $round [pin_name $input] [llength $registers] $wanted $net $arrival $distance $stages]
      }
    }
    remove_idle_buffers

    # Measure the groups against their aim, and the feeds' delay
    estimate_parasitics -placement
    set target [mean_arrival [registers_below $port_net]]
    set fit [fit_feed_delay $fed]
    if {[llength $fit]} {
      puts [format "Clock balance round %d: feeds took %.3f ns a stage and %.2f ps a um, %.3f ns and %.2f ps assumed" \
        $round [lindex $fit 0] [expr {[lindex $fit 1] * 1e3}] $clock_feed_stage [expr {$clock_feed_wire * 1e3}]]
      lassign $fit clock_feed_stage clock_feed_wire
    }
    foreach input $fed {
      lassign [dict get $feed_log $input] stages distance foreseen
      set bias [expr {[dict exists $feed_bias $input] ? [dict get $feed_bias $input] : 0.0}]
      dict set feed_bias $input [expr {$bias + [arrival_ns [pin_name $input]] - $foreseen}]
    }
    set moving {}
    foreach group $groups {
      lassign $group name inputs offset
      set mean [mean_arrival [group_sinks $group]]
      set arrival [arrival_ns [pin_name [lindex $inputs 0]]]
      dict set insertion $name [expr {$mean - $arrival}]
      set error [expr {$mean - ($target - $offset)}]
      if {abs($error) > $clock_gate_tolerance} {
        lappend moving $group
      }
      puts [format "Clock balance round %d: %s clock pin at %.3f ns, sinks at %.3f ns, %+.3f ns from its aim" \
        $round $name $arrival $mean $error]
    }
    set misfits [llength [tree_misfits $port_net $target $clock_leaf_tolerance]]
    puts [format "Clock balance round %d: register tree at %.3f ns, %d groups and %d register tree misfits left" \
      $round $target [llength $moving] $misfits]
    if {![llength $moving] && !$misfits} break
  }
  trim_groups $groups

  # Leave the estimates current for the resizer, which refuses stale ones
  estimate_parasitics -placement
}
