# Register tree of the 150 MHz top

# Free points
# A point is free when it lies in the core, off every partition and outside every
# placement blockage. The obstacles are read once, since the tree adds none.
proc tree_obstacles {} {
  global tree_obstacle_boxes
  if {[info exists tree_obstacle_boxes]} {
    return $tree_obstacle_boxes
  }
  set block [ord::get_db_block]
  set tree_obstacle_boxes {}
  foreach inst [block_instances] {
    set box [$inst getBBox]
    lappend tree_obstacle_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend tree_obstacle_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $tree_obstacle_boxes
}

proc point_is_free {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set core [$block getCoreArea]
  if {$px < [$core xMin] || $px > [$core xMax] || $py < [$core yMin] || $py > [$core yMax]} {
    return 0
  }
  foreach box [tree_obstacles] {
    lassign $box x0 y0 x1 y1
    if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
      return 0
    }
  }
  return 1
}

# The free point nearest to a point, searched on a 5 um grid up to tree_free_reach um
proc nearest_free_point {x y} {
  global tree_free_reach
  if {[point_is_free $x $y]} {
    return [list $x $y]
  }
  set steps [expr {int($tree_free_reach / 5.0)}]
  for {set distance 1} {$distance <= $steps} {incr distance} {
    for {set dx -$distance} {$dx <= $distance} {incr dx} {
      set dy [expr {$distance - abs($dx)}]
      foreach sign [expr {$dy == 0 ? {1} : {1 -1}}] {
        set px [expr {$x + 5.0 * $dx}]
        set py [expr {$y + 5.0 * $dy * $sign}]
        if {[point_is_free $px $py]} {
          return [list $px $py]
        }
      }
    }
  }
  error [format "no free point within %.0f um of (%.1f %.1f)" $tree_free_reach $x $y]
}

# Place a new buffer
# The partitions' feeds keep release 2.0's rule, which opens a channel's blockage under a
# feed buffer. Every other clock buffer moves to the nearest free point instead, so that it
# neither opens a channel nor lands on a partition, where the legalizer put release 2.0's
# tree repeaters and pads into the channels.
rename place_feed_buffer place_feed_buffer_in_channels
proc place_feed_buffer {inst x y} {
  if {[string match feed_* [$inst getName]]} {
    place_feed_buffer_in_channels $inst $x $y
    return
  }
  lassign [nearest_free_point $x $y] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Count the points of a list that are not free
proc blocked_points {points} {
  set count 0
  foreach point $points {
    if {![point_is_free {*}$point]} {
      incr count
    }
  }
  return $count
}

proc path_length {waypoints} {
  set length 0.0
  foreach from [lrange $waypoints 0 end-1] to [lrange $waypoints 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

# Connect an input pin at `to` to a net driven at `from`, with repeaters on the longer wire
# Both L bends are tried, and a detour through each column of tree_detour_columns, so that
# a branch to the south margin runs down the west channel instead of across the lower
# partitions. The path with the fewest repeaters off free rows wins, then the shortest.
proc attach {iterm net from to prefix} {
  global tree_spacing tree_repeater tree_index tree_detour_columns
  lassign $from x0 y0
  lassign $to x1 y1
  set candidates [list [list $from [list $x1 $y0] $to] [list $from [list $x0 $y1] $to]]
  foreach column $tree_detour_columns {
    lappend candidates [list $from [list $column $y0] [list $column $y1] $to]
  }
  set best_cost {}
  foreach waypoints $candidates {
    set points [lrange [path_points $waypoints $tree_spacing] 0 end-1]
    set cost [list [blocked_points $points] [path_length $waypoints]]
    if {![llength $best_cost] || [lindex $cost 0] < [lindex $best_cost 0] ||
        ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
      set best $points
      set best_cost $cost
    }
  }
  foreach point $best {
    incr tree_index
    set repeater [add_feed_buffer ${prefix}_rep$tree_index $tree_repeater $net {*}$point]
    set net [[$repeater findITerm X] getNet]
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# The clock input of a tree unit: a buffer's A or a gate's CLK
proc unit_input {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  if {$input eq "NULL"} {
    error "[$inst getName] has no clock input"
  }
  return $input
}

# The step between pads in a row from a point: toward the middle of the region that holds
# the point, so that a row of pads stays among the cells that the spare groups cover. The
# ring_clk tree's root pads ran 110 um east from the feeds' root into the north margin in
# the first run, one of them 301 um from a group.
proc pad_step {x y count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step ""
  foreach {region box} [spare_regions $block] {
    lassign $box x0 y0 x1 y1
    if {$x * $dbu >= $x0 && $x * $dbu <= $x1 && $y * $dbu >= $y0 && $y * $dbu <= $y1} {
      set step [expr {$x * $dbu < ($x0 + $x1) / 2.0 ? 6.0 : -6.0}]
      break
    }
  }
  if {$step eq ""} {
    set core [$block getCoreArea]
    set step [expr {$x - [$core xMin] / double($dbu) < [$core xMax] / double($dbu) - $x ? 6.0 : -6.0}]
  }
  if {[blocked_points [list [list [expr {$x + $step * $count}] $y]]]} {
    set step [expr {-$step}]
  }
  return $step
}

# Put `count` buffers in series ahead of `inst`'s clock input, beside it: returns the first
# A feed's pads keep release 2.0's rule.
rename pad_ahead pad_ahead_in_channels
proc pad_ahead {inst count cell prefix} {
  global pad_index
  if {[string match feed_* $prefix]} {
    return [pad_ahead_in_channels $inst $count $cell $prefix]
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set input [unit_input $inst]
  set net [$input getNet]
  set x [expr {[[$inst getBBox] xMin] / double($dbu)}]
  set y [expr {[[$inst getBBox] yMin] / double($dbu) + 1.0}]
  set step [pad_step $x $y $count]
  for {set i 0} {$i < $count} {incr i} {
    incr pad_index
    set x [expr {$x + $step}]
    set pad [add_feed_buffer ${prefix}_pad$pad_index $cell $net $x $y]
    $input disconnect
    $input connect [[$pad findITerm X] getNet]
    set input [$pad findITerm A]
  }
  return $pad
}

# Put `count` buffers in series between a net's driver and all its loads
proc pad_net {net count cell prefix x y} {
  global pad_index
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set step [pad_step $x $y $count]
  for {set i 0} {$i < $count} {incr i} {
    incr pad_index
    set pad [add_feed_buffer ${prefix}_pad$pad_index $cell $net [expr {$x + $step * $i}] $y]
    foreach load $loads {
      $load disconnect
      $load connect [[$pad findITerm X] getNet]
    }
    set loads [list [$pad findITerm A]]
  }
}

# Mean slow-corner arrival over a list of pins
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival_ns [get_full_name $pin]]}]
  }
  expr {$sum / max(1, [llength $pins])}
}

# Split items {name x y} into `count` groups at the median of the longer side, in
# proportion to the groups on each side, so that every group holds at most `size` items.
# Release 2.0's bisection made a power of two of groups, which left most leaves and nodes
# at four to six children, each a buffer that toggles every cycle.
proc bisect_groups {items count size} {
  if {$count <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $items]
  set total [llength $sorted]
  set left_count [expr {$count / 2}]
  set right_count [expr {$count - $left_count}]
  set split [expr {round(double($total) * $left_count / $count)}]
  set split [expr {min(max($split, $total - $size * $right_count), $size * $left_count)}]
  return [list {*}[bisect_groups [lrange $sorted 0 [expr {$split - 1}]] $left_count $size] \
    {*}[bisect_groups [lrange $sorted $split end] $right_count $size]]
}

# The middle of the box around a list {name x y}
# A node stands there, not at its middle child, so that its longest edge is as short as
# it can be: the latest children set how far the others are padded.
proc box_centre {items} {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
}

# Build the nodes above a list of units, up to the port
# A unit is {inst x y registers height}. Units of height h and the gates given height h
# are grouped by bisection into nodes of height h + 1 until one root is left, which hangs
# on the port's net. Returns the nodes as units and the names of the instances created.
proc build_levels {clock port units gates} {
  global tree_fanout tree_node_buffer tree_index
  set source [$port getNet]
  set created {}
  set nodes {}
  set height 0
  set level [concat $units [lsearch -all -inline -index 4 $gates 0]]
  while {[llength $level] > 1 || [llength [lsearch -all -inline -index 4 $gates [expr {$height + 1}]]]} {
    set next {}
    set count [expr {([llength $level] + $tree_fanout - 1) / $tree_fanout}]
    foreach group [bisect_groups $level $count $tree_fanout] {
      if {[llength $group] == 0} continue
      incr tree_index
      set point [box_centre $group]
      set buffer [add_feed_buffer tree_${clock}_node$tree_index $tree_node_buffer $source {*}$point]
      lappend created [$buffer getName]
      set net [[$buffer findITerm X] getNet]
      set registers {}
      foreach child $group {
        lassign $child child_inst cx cy child_registers
        set first [expr {$tree_index + 1}]
        attach [unit_input $child_inst] $net $point [list $cx $cy] tree_$clock
        for {set index $first} {$index <= $tree_index} {incr index} {
          lappend created tree_${clock}_rep$index
        }
        lappend registers {*}$child_registers
      }
      lappend next [list $buffer {*}$point $registers [expr {$height + 1}]]
    }
    lappend nodes {*}$next
    incr height
    set level [concat $next [lsearch -all -inline -index 4 $gates $height]]
  }
  lassign [lindex $level 0] root rx ry
  set first [expr {$tree_index + 1}]
  attach [unit_input $root] $source [iterm_point_bterm $port] [list $rx $ry] tree_$clock
  for {set index $first} {$index <= $tree_index} {incr index} {
    lappend created tree_${clock}_rep$index
  }
  return [list $nodes $created]
}

# Remove the nodes and repeaters of a build
proc remove_levels {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }
}

# Delay from a unit's clock input to the mean of its registers
proc unit_delay {unit} {
  lassign $unit inst - - registers
  set input [unit_input $inst]
  expr {[mean_arrival $registers] - [arrival_ns "[$inst getName]/[[$input getMTerm] getName]"]}
}

# Build the tree of one group of sinks below the port's net
# Items are {iterm x y pin} for ungated sinks and gates {inst x y registers height}.
# Returns the root unit and, for each height above the leaves, {unit registers ...}.
proc build_group_tree {clock port group items gates} {
  global tree_leaf_size tree_leaf_buffer tree_index
  set source [$port getNet]
  # Fill each leaf to one below the fanout limit, so that a metal change finds a free load
  set fill [expr {$tree_leaf_size - 1}]
  set count [expr {([llength $items] + $fill - 1) / $fill}]
  puts "Clock $clock, $group: [llength $items] sinks and [llength $gates] gates, $count leaf groups"

  # Leaves of the ungated sinks
  set leaves {}
  foreach leaf_items [bisect_groups $items $count $fill] {
    if {[llength $leaf_items] == 0} continue
    incr tree_index
    set point [medoid $leaf_items]
    set buffer [add_feed_buffer tree_${clock}_leaf$tree_index $tree_leaf_buffer $source {*}$point]
    set net [[$buffer findITerm X] getNet]
    set registers {}
    foreach item $leaf_items {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
      lappend registers [lindex $item 3]
    }
    lappend leaves [list $buffer {*}$point $registers 0]
  }

  # Build with every gate at the height from the settings
  lassign [build_levels $clock $port $leaves $gates] nodes created

  # Move each gate to the height whose ungated delay is nearest its own, and build again
  # Release 2.0's builder hung a gate on a leaf like a register, so its registers came a
  # gate and a leaf buffer after the ungated ones (the telemetry counters 0.6 ns after the
  # mean in the trial), and the balancing then padded whole ungated subtrees to them. A
  # gate is timed from its clock input to the mean of its registers on the first build.
  if {[llength $gates]} {
    update_arrivals
    set units [concat $leaves $nodes]
    set root_height [lindex $nodes end 4]
    set ungated_delay {}
    for {set height 0} {$height < $root_height} {incr height} {
      set delays [lmap unit [lsearch -all -inline -index 4 $units $height] { unit_delay $unit }]
      if {[llength $delays]} {
        dict set ungated_delay $height [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
      }
    }
    set moved {}
    set gate_delays {}
    foreach gate $gates {
      set delay [unit_delay $gate]
      lappend gate_delays $delay
      set best ""
      dict for {height mean} $ungated_delay {
        if {$best eq "" || abs($mean - $delay) < abs([dict get $ungated_delay $best] - $delay)} {
          set best $height
        }
      }
      lappend moved [lreplace $gate 4 4 $best]
    }
    set text {}
    dict for {height mean} $ungated_delay {
      lappend text [format "%d %.3f ns (%d gates)" $height $mean [llength [lsearch -all -index 4 $moved $height]]]
    }
    puts [format "Clock %s, %s: gate and leaf delays %.3f to %.3f ns; ungated delay below each height: %s" \
      $clock $group [tcl::mathfunc::min {*}$gate_delays] [tcl::mathfunc::max {*}$gate_delays] [join $text {, }]]
    set gates $moved
    remove_levels $created
    lassign [build_levels $clock $port $leaves $gates] nodes created
  }

  # Units by height, for balancing
  set balance {}
  foreach unit [concat $leaves $nodes $gates] {
    lassign $unit inst - - registers height
    dict lappend balance $height $inst $registers
  }
  set root [expr {[llength $nodes] ? [lindex $nodes end] : [lindex $leaves 0]}]
  return [list $root $balance]
}

# Pad the early units of one height to the mean arrival of their registers
# Units earlier than the mean by more than feed_tolerance are padded to it. Padding each
# to the latest unit, as release 2.0 did, padded every subtree by the furthest branch.
proc balance_units {clock title units} {
  global feed_pad_buffer feed_pad_delay feed_tolerance
  update_arrivals
  set means {}
  set sum 0.0
  set count 0
  foreach {inst registers} $units {
    set mean [mean_arrival $registers]
    lappend means $inst $mean
    set sum [expr {$sum + $mean * [llength $registers]}]
    incr count [llength $registers]
  }
  set target [expr {$sum / max(1, $count)}]
  set pads 0
  dict for {inst mean} $means {
    if {$target - $mean <= $feed_tolerance} continue
    set number [expr {int(floor(($target - $mean) / $feed_pad_delay + 0.5))}]
    if {$number > 0} {
      pad_ahead $inst $number $feed_pad_buffer tree_$clock
      incr pads $number
    }
  }
  puts [format "Clock %s, %s: %d units, mean register arrivals %.3f to %.3f ns, target %.3f ns, %d pads" \
    $clock $title [dict size $means] [tcl::mathfunc::min {*}[dict values $means]] \
    [tcl::mathfunc::max {*}[dict values $means]] $target $pads]
}

# Build every clock's tree at the top
# The sinks are split into the groups of regions that tree_groups names, and each group
# gets a tree of its own from the port's net: the west channel's registers stand up to
# 1,800 um from the north-west block's, and one tree over both padded the whole block to
# the length of that branch. Each group is balanced from its root's children down, and the
# groups are then padded at their roots to the latest one.
proc build_top_clock_trees {} {
  global tree_index pad_index
  set tree_index 0
  set pad_index 0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set_propagated_clock [all_clocks]
  set regions [spare_regions $block]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach source [get_property $clock sources] {
      set port [$block findBTerm [get_full_name $source]]

      # Sort the sinks into groups by the region they stand in
      set members {}
      foreach iterm [[$port getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set gate {}
        if {[$inst findITerm GCLK] ne "NULL"} {
          set registers [rebuild_gate $inst]
          if {[llength $registers]} {
            set gate [list $inst {*}[iterm_point $iterm] $registers $::tree_gate_height]
          }
        }
        if {![llength $gate]} {
          set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
          if {[llength $cell] && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            error "clock $clock_name: [$inst getName] buffers the clock ahead of the tree"
          }
        }
        lassign [iterm_point $iterm] x y
        set group [tree_group_of $regions [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
        if {[llength $gate]} {
          dict lappend members $group gate $gate
        } else {
          dict lappend members $group item \
            [list $iterm $x $y [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
        }
      }

      # Build each group's tree, then balance it
      set trees {}
      dict for {group entries} $members {
        set items {}
        set gates {}
        foreach {kind entry} $entries {
          if {$kind eq "gate"} {
            lappend gates $entry
          } else {
            lappend items $entry
          }
        }
        dict set trees $group [build_group_tree $clock_name $port $group $items $gates]
      }
      # The pads of the lower heights raise the mean, so the heights are balanced twice
      set roots {}
      dict for {group tree} $trees {
        lassign $tree root balance
        foreach pass {1 2} {
          foreach height [lsort -integer -decreasing [dict keys $balance]] {
            set units [dict get $balance $height]
            if {[llength $units] > 2} {
              balance_units $clock_name "$group height $height, pass $pass" $units
            }
          }
        }
        lappend roots [lindex $root 0] [lindex $root 3]
      }

      # Pad the early groups at their roots to the latest, in rounds of four fifths of the gap
      for {set round 0} {$round < 4 && [llength $roots] > 2} {incr round} {
        update_arrivals
        set means {}
        foreach {inst registers} $roots {
          lappend means $inst [mean_arrival $registers]
        }
        set latest [tcl::mathfunc::max {*}[dict values $means]]
        set pads 0
        dict for {inst mean} $means {
          if {$latest - $mean <= $::feed_tolerance} continue
          set number [expr {max(1, int(floor(($latest - $mean) / $::feed_pad_delay * 0.8)))}]
          set roots [lreplace $roots [lsearch -exact $roots $inst] [lsearch -exact $roots $inst] \
            [pad_ahead $inst $number $::feed_pad_buffer tree_$clock_name]]
          incr pads $number
        }
        puts [format "Clock %s: %d groups, mean register arrivals %.3f to %.3f ns, %d pads at their roots" \
          $clock_name [dict size $means] [tcl::mathfunc::min {*}[dict values $means]] $latest $pads]
        if {!$pads} break
      }
    }
  }
}

# The tree group of a point, by the nearest region of the groups
proc tree_group_of {regions x y} {
  global tree_groups
  set best ""
  dict for {group names} $tree_groups {
    foreach {region box} $regions {
      if {$region ni $names} continue
      lassign $box x0 y0 x1 y1
      set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $group
        set best_distance $distance
      }
    }
  }
  return $best
}
