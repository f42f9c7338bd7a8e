# Clock trees at the top: the register tree and the partitions' clock feeds
#
# In run t03 the tree builder put the partitions' clock pins and the clock gates on one
# macro tree and padded the register tree by the partitions' insertion delay: the top's
# registers came 5.9 ns after the port with 1.8 ns of skew, leaf buffers stood up to 500 um
# from their sinks, and slews reached 1.3 ns. Here the partitions' pins leave the ports'
# nets first. The script then builds each clock's register tree by bisection (below), and
# gives each partition pin a feed of its own: a chain of buffers every feed_spacing um
# along a path named in the settings, through the channel that holds the pin. The feeds
# are padded to one arrival, and then whichever of feeds and register tree is early is
# padded until the top's registers come one insertion delay (the partition timing model's
# max_clock_tree_path) after the partitions' pins, so that both levels' registers see one
# clock edge. Arrivals are the slow corner's, on placement estimates.

# The hardened partitions placed here
proc block_instances {} {
  global macros
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $macros} {
      lappend result $inst
    }
  }
  return $result
}

# Take each partition pin off the net of a clock port. Returns {clock port instance pin}
# for each, in order.
proc detach_block_clocks {} {
  set block [ord::get_db_block]
  set detached {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [$block findBTerm [get_full_name $source]]
      if {$port eq "NULL"} {
        error "clock [get_name $clock]: source [get_full_name $source] is not a port"
      }
      set net [$port getNet]
      foreach inst [block_instances] {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne $net} continue
          lappend detached [list [get_name $clock] [$port getName] [$inst getName] [[$iterm getMTerm] getName]]
          $iterm disconnect
        }
      }
    }
  }
  if {[llength $detached] == 0} {
    error "no partition clock pin hangs on a clock port"
  }
  puts "Detached [llength $detached] partition clock pins from their ports' nets"
  return $detached
}

# A partition's insertion delay at the slow corner, from its timing model
proc block_insertion_delay {pin} {
  global block_libs_by_corner
  set file [open [dict get $block_libs_by_corner slow]]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "timing model: no pin $pin"
  }
  set end [string first "pin(\"" $text [expr {$start + 1}]]
  set section [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\)} \
      $section -> value]} {
    error "timing model: pin $pin has no max_clock_tree_path rise"
  }
  return $value
}

# Slow-corner arrival at a pin, in ns
proc arrival_ns {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "no clock arrival at $pin"
  }
  return [expr {double($value)}]
}

proc update_arrivals {} {
  estimate_parasitics -placement
}

# Place a new buffer for the legalizer. A channel's hard placement blockage that holds the
# point becomes soft, so that the legalizer may put the buffer there, while global
# placement has already kept other cells out.
proc place_feed_buffer {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax] && ![$blockage isSoft]} {
      $blockage setSoft
      puts "Feed buffer [$inst getName]: blockage ([expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]) made soft"
    }
  }
  $inst setLocation $px $py
  $inst setPlacementStatus PLACED
}

# A new buffer on net `in`, driving a new net; returns the instance
proc add_feed_buffer {name cell in x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "no cell $cell"
  }
  set inst [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$inst findITerm A] connect $in
  [$inst findITerm X] connect $out
  place_feed_buffer $inst $x $y
  return $inst
}

# Points every `spacing` um along a path of waypoints, and its last point
proc path_points {waypoints spacing} {
  set points {}
  set carry 0.0
  for {set i 1} {$i < [llength $waypoints]} {incr i} {
    lassign [lindex $waypoints [expr {$i - 1}]] x0 y0
    lassign [lindex $waypoints $i] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set at [expr {$spacing - $carry}]
    while {$at < $length} {
      set f [expr {$at / $length}]
      lappend points [list [expr {$x0 + ($x1 - $x0) * $f}] [expr {$y0 + ($y1 - $y0) * $f}]]
      set at [expr {$at + $spacing}]
    }
    set carry [expr {$length - ($at - $spacing)}]
  }
  lappend points [lindex $waypoints end]
  return $points
}

# Register tree
#
# The tree is cut by recursive bisection: the sinks are split at the median of the longer
# side of their bounding box until each group holds at most tree_leaf_size, which puts
# every sink at the same depth. Each group gets a leaf buffer, and each run of eight
# groups in bisection order (three halvings) a parent, up to one root, which the clock
# port drives. A buffer sits at the member nearest its children's centroid, so that it
# lands on free rows, and an edge longer than tree_spacing gets repeaters on an L path,
# the bend chosen to cross fewer partitions. A clock gate moves to the centroid of its
# registers and drives buffers beside them, so that its weak output carries no long wire.

# Split items {name x y} into 2^levels groups in tree order; a group too small to split
# leaves empty places, so that each run of eight stays one subtree
proc bisect {items levels} {
  if {$levels == 0} {
    return [list $items]
  }
  if {[llength $items] <= 1} {
    return [list $items {*}[lrepeat [expr {(1 << $levels) - 1}] {}]]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  incr levels -1
  return [list {*}[bisect [lrange $sorted 0 [expr {$half - 1}]] $levels] \
    {*}[bisect [lrange $sorted $half end] $levels]]
}

# The point of a list {name x y} nearest the centroid
proc medoid {items} {
  set cx 0.0
  set cy 0.0
  foreach item $items {
    set cx [expr {$cx + [lindex $item 1]}]
    set cy [expr {$cy + [lindex $item 2]}]
  }
  set cx [expr {$cx / [llength $items]}]
  set cy [expr {$cy / [llength $items]}]
  set best ""
  foreach item $items {
    set d [expr {abs([lindex $item 1] - $cx) + abs([lindex $item 2] - $cy)}]
    if {$best eq "" || $d < $best_d} {
      set best [lrange $item 1 2]
      set best_d $d
    }
  }
  return $best
}

# How many points of a list fall on a partition
proc points_on_blocks {points} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [block_instances] {
    set box [$inst getBBox]
    foreach point $points {
      lassign $point x y
      if {$x * $dbu > [$box xMin] && $x * $dbu < [$box xMax] && $y * $dbu > [$box yMin] && $y * $dbu < [$box yMax]} {
        incr count
      }
    }
  }
  return $count
}

# Connect an input pin at `to` to a net driven at `from`, with repeaters on the longer wire
proc attach {iterm net from to prefix} {
  global tree_spacing tree_repeater tree_index
  lassign $from x0 y0
  lassign $to x1 y1
  set best ""
  foreach bend [list [list $x1 $y0] [list $x0 $y1]] {
    set points [lrange [path_points [list $from $bend $to] $tree_spacing] 0 end-1]
    set blocked [points_on_blocks $points]
    if {$best eq "" || $blocked < $best_blocked} {
      set best $points
      set best_blocked $blocked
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

proc iterm_point {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

# Depth of bisection that leaves at most `size` in a group
proc bisect_depth {count size} {
  set depth 0
  while {($count + (1 << $depth) - 1) / (1 << $depth) > $size} {
    incr depth
  }
  return $depth
}

# Move a clock gate to its registers and drive them from buffers beside them. Returns the
# registers' clock pins.
proc rebuild_gate {gate} {
  global tree_leaf_size tree_leaf_buffer tree_index
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[iterm_point $iterm]]
    }
  }
  if {[llength $loads] == 0} {
    return {}
  }
  lassign [medoid $loads] gx gy
  $gate setLocation [expr {round($gx * $dbu)}] [expr {round($gy * $dbu)}]
  $gate setPlacementStatus PLACED
  set registers {}
  foreach group [bisect $loads [bisect_depth [llength $loads] $tree_leaf_size]] {
    if {[llength $group] == 0} continue
    incr tree_index
    set buffer [add_feed_buffer tree_gate$tree_index $tree_leaf_buffer $net {*}[medoid $group]]
    set leaf_net [[$buffer findITerm X] getNet]
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $leaf_net
      lappend registers [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $registers
}

# Build the tree of one clock below its port's net. Returns, for each level above the
# leaves (1 for the leaves' parents), {node registers ...} for balancing.
proc build_register_tree {clock port} {
  global tree_leaf_size tree_leaf_buffer tree_node_buffer tree_index
  set source [$port getNet]
  set items {}
  set gated {}
  foreach iterm [$source getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pins {}
    if {[$inst findITerm GCLK] ne "NULL"} {
      set pins [rebuild_gate $inst]
    } else {
      set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
      set cell [lindex $cell 0]
      if {[llength $cell] && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        error "clock $clock: [$inst getName] buffers the clock ahead of the tree"
      }
      set pins [list [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
    }
    lappend items [list $iterm {*}[iterm_point $iterm]]
    dict set gated $iterm $pins
  }
  set depth [bisect_depth [llength $items] $tree_leaf_size]
  puts "Clock $clock: [llength $items] sinks, [expr {1 << $depth}] leaf groups"

  # Leaves
  set level {}
  foreach group [bisect $items $depth] {
    if {[llength $group] == 0} {
      lappend level {}
      continue
    }
    incr tree_index
    set point [medoid $group]
    set buffer [add_feed_buffer tree_${clock}_leaf$tree_index $tree_leaf_buffer $source {*}$point]
    set net [[$buffer findITerm X] getNet]
    set registers {}
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
      lappend registers {*}[dict get $gated $iterm]
    }
    lappend level [list $buffer {*}$point $registers]
  }

  # Parents, eight children each, up to one root
  set balance {}
  set height 0
  while {[llength $level] > 1} {
    incr height
    set next {}
    for {set i 0} {$i < [llength $level]} {incr i 8} {
      set children {}
      foreach child [lrange $level $i [expr {$i + 7}]] {
        if {[llength $child]} {
          lappend children $child
        }
      }
      if {[llength $children] == 0} {
        lappend next {}
        continue
      }
      incr tree_index
      set point [medoid $children]
      set buffer [add_feed_buffer tree_${clock}_node$tree_index $tree_node_buffer $source {*}$point]
      set net [[$buffer findITerm X] getNet]
      set registers {}
      foreach child $children {
        lassign $child child_buffer cx cy child_registers
        attach [$child_buffer findITerm A] $net $point [list $cx $cy] tree_$clock
        lappend registers {*}$child_registers
      }
      dict lappend balance $height $buffer $registers
      lappend next [list $buffer {*}$point $registers]
    }
    set level $next
  }
  # A tree of one leaf group is balanced already
  lassign [lindex $level 0] root rx ry
  attach [$root findITerm A] $source [iterm_point_bterm $port] [list $rx $ry] tree_$clock
  return $balance
}

proc iterm_point_bterm {port} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$port getBBox]
  return [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}

# Pad the early subtrees of one level to the latest one's mean register arrival
proc balance_subtrees {clock balance} {
  global feed_pad_buffer feed_pad_delay
  estimate_parasitics -placement
  set means {}
  foreach {buffer registers} $balance {
    set sum 0.0
    foreach pin $registers {
      set sum [expr {$sum + [arrival_ns [get_full_name $pin]]}]
    }
    lappend means $buffer [expr {$sum / max(1, [llength $registers])}]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set earliest [tcl::mathfunc::min {*}[dict values $means]]
  set pads 0
  dict for {buffer mean} $means {
    set count [expr {int(floor(($latest - $mean) / $feed_pad_delay + 0.5))}]
    if {$count > 0} {
      pad_ahead $buffer $count $feed_pad_buffer tree_$clock
      incr pads $count
    }
  }
  puts [format "Clock %s: %d subtrees, mean register arrivals %.3f to %.3f ns, %d pads" \
    $clock [dict size $means] $earliest $latest $pads]
}

# Build every clock's tree at the top
proc build_top_clock_trees {} {
  global tree_index pad_index
  set tree_index 0
  set pad_index 0
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  set trees {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [$block findBTerm [get_full_name $source]]
      dict set trees [get_name $clock] [build_register_tree [get_name $clock] $port]
    }
  }
  # Balance from the root's children down, so that each pad serves a whole subtree
  dict for {clock levels} $trees {
    foreach height [lsort -integer -decreasing [dict keys $levels]] {
      set nodes [dict get $levels $height]
      if {[llength $nodes] > 2} {
        balance_subtrees $clock $nodes
      }
    }
  }
}

# Put `count` buffers in series ahead of `inst`'s input, beside it: returns the first
proc pad_ahead {inst count cell prefix} {
  global pad_index
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set input [$inst findITerm A]
  set net [$input getNet]
  set x [expr {[[$inst getBBox] xMin] / double($dbu)}]
  set y [expr {[[$inst getBBox] yMin] / double($dbu) + 1.0}]
  # Pads line up away from the nearer side edge of the core
  set core [$block getCoreArea]
  set step [expr {$x - [$core xMin] / double($dbu) < [$core xMax] / double($dbu) - $x ? 6.0 : -6.0}]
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
  for {set i 0} {$i < $count} {incr i} {
    incr pad_index
    set pad [add_feed_buffer ${prefix}_pad$pad_index $cell $net [expr {$x + 6.0 * $i}] $y]
    foreach load $loads {
      $load disconnect
      $load connect [[$pad findITerm X] getNet]
    }
    set loads [list [$pad findITerm A]]
  }
}

proc feed_block_clocks {detached} {
  global block_clock_feeds feed_spacing feed_buffer feed_pad_buffer feed_pad_delay feed_tolerance pad_index
  set block [ord::get_db_block]
  if {![info exists pad_index]} {
    set pad_index 0
  }
  set_propagated_clock [all_clocks]
  foreach clock [lsort -unique [lmap d $detached { lindex $d 0 }]] {
    set pins [lsearch -all -inline -index 0 $detached $clock]
    set port_name [lindex $pins 0 1]
    set port [$block findBTerm $port_name]
    set source [$port getNet]
    set feed [dict get $block_clock_feeds $clock]

    # Registers of this clock at the top, before any feed exists
    set registers [get_pins -quiet [all_registers -clock $clock -clock_pins]]
    if {[llength $registers] == 0} {
      error "clock $clock: no register at the top"
    }

    # The root of the feeds beside the port
    lassign [dict get $feed root] rx ry
    set root [add_feed_buffer feed_${clock}_root $feed_buffer $source $rx $ry]
    set root_net [[$root findITerm X] getNet]
    # The first cell of the feeds on the port's net
    set feed_head $root

    # One chain a partition pin
    set ends {}
    foreach entry $pins {
      lassign $entry - - inst_name pin_name
      set key $inst_name/$pin_name
      set waypoints [list [list $rx $ry] {*}[dict get $feed $key]]
      set iterm [[$block findInst $inst_name] findITerm $pin_name]
      set dbu [$block getDbUnitsPerMicron]
      lassign [lindex $waypoints end] ex ey
      set gap [expr {abs([[$iterm getBBox] xCenter] / double($dbu) - $ex) + \
        abs([[$iterm getBBox] yCenter] / double($dbu) - $ey)}]
      if {$gap > $feed_spacing / 4.0} {
        error "feed $key: the path ends $gap um from the pin"
      }
      set net $root_net
      set index 0
      foreach point [path_points $waypoints $feed_spacing] {
        set buffer [add_feed_buffer feed_[regsub -all {\W} $key _]_$index $feed_buffer $net {*}$point]
        set net [[$buffer findITerm X] getNet]
        incr index
      }
      $iterm connect $net
      dict set ends $key $buffer
      puts "Feed $key: $index buffers"
    }

    # Pad the early feeds to the latest one
    update_arrivals
    for {set round 0} {$round < 6} {incr round} {
      set latest 0.0
      dict for {key buffer} $ends {
        set latest [expr {max($latest, [arrival_ns $key])}]
      }
      set padded 0
      dict for {key buffer} $ends {
        set early [expr {$latest - [arrival_ns $key]}]
        if {$early <= $feed_tolerance} continue
        set count [expr {max(1, int(floor($early / $feed_pad_delay * 0.7)))}]
        pad_ahead $buffer $count $feed_pad_buffer feed_[regsub -all {\W} $key _]
        incr padded
      }
      if {!$padded} break
      update_arrivals
    }

    # Pad the register tree or the feeds until the registers come an insertion delay
    # after the pins
    set step $feed_pad_delay
    set last_gap 0.0
    set last_count 0
    for {set round 0} {$round < 10} {incr round} {
      update_arrivals
      set pin_arrival 0.0
      set pin_insertion 0.0
      dict for {key buffer} $ends {
        set pin_arrival [expr {max($pin_arrival, [arrival_ns $key])}]
        set pin_insertion [expr {max($pin_insertion, [block_insertion_delay [lindex [split $key /] 1]])}]
      }
      set sum 0.0
      foreach pin $registers {
        set sum [expr {$sum + [arrival_ns [get_full_name $pin]]}]
      }
      set register_arrival [expr {$sum / [llength $registers]}]
      set gap [expr {$pin_arrival + $pin_insertion - $register_arrival}]
      puts [format "Clock %s: partition pins %.3f ns + insertion %.3f ns, registers' mean %.3f ns, gap %.3f ns" \
        $clock $pin_arrival $pin_insertion $register_arrival $gap]
      if {abs($gap) <= $feed_tolerance} break
      # Learn the pad's delay from the last round on the same side
      if {$round > 0 && $last_count > 0 && $gap * $last_gap > 0 && abs($last_gap) > abs($gap)} {
        set step [expr {(abs($last_gap) - abs($gap)) / $last_count}]
      }
      set count [expr {max(1, int(floor(abs($gap) / $step * 0.8)))}]
      set last_gap $gap
      set last_count $count
      lassign [dict get $feed root] rx ry
      if {$gap > 0} {
        # The registers are early: pad between the port and the register tree
        set tree_loads {}
        foreach iterm [$source getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne [$feed_head getName]} {
            lappend tree_loads $iterm
          }
        }
        incr pad_index
        set head [add_feed_buffer tree_${clock}_pad$pad_index $feed_pad_buffer $source $rx [expr {$ry - 8.0}]]
        set head_net [[$head findITerm X] getNet]
        foreach iterm $tree_loads {
          $iterm disconnect
          $iterm connect $head_net
        }
        if {$count > 1} {
          pad_net $head_net [expr {$count - 1}] $feed_pad_buffer tree_$clock $rx [expr {$ry - 12.0}]
        }
      } else {
        # The partitions are early: pad ahead of the feeds' root
        set feed_head [pad_ahead $feed_head $count $feed_pad_buffer feed_$clock]
      }
    }
    if {abs($gap) > $feed_tolerance} {
      error [format "clock %s: registers and partitions still %.3f ns apart" $clock $gap]
    }
  }
}

# Pad the leaves of early port registers
# Sign-off holds the registers on port paths within 0.5 ns of the clock's mean arrival.
# A subtree is balanced on its mean, so an ungated register beside a large gated group
# can come early: in run t05 u_beam_input.overrun_reg came 0.63 ns before the mean.
# Each leaf that clocks a port register more than port_register_window early is padded
# to the mean.
proc align_port_registers {} {
  global port_register_window feed_pad_buffer feed_pad_delay
  update_arrivals
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni {rst_n ring_rst_n}} {
      lappend inputs $port
    }
  }
  set port_cells [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set times {}
    foreach pin [get_pins -quiet [all_registers -clock $clock_name -clock_pins]] {
      if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
      dict set times [get_full_name $pin] [arrival_ns [get_full_name $pin]]
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
    set early {}
    set late 0
    foreach cell [get_cells -quiet $port_cells] {
      foreach pin [get_pins -quiet -of_objects $cell] {
        set name [get_full_name $pin]
        if {![dict exists $times $name]} continue
        set offset [expr {[dict get $times $name] - $mean}]
        if {$offset > $port_register_window} {
          incr late
        }
        if {$offset >= -$port_register_window} continue
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
          error "port register $name: its clock driver takes no pad"
        }
        set leaf [$driver getInst]
        if {![dict exists $early $leaf] || $offset < [dict get $early $leaf]} {
          dict set early $leaf $offset
        }
      }
    }
    set pads 0
    dict for {leaf offset} $early {
      set count [expr {max(1, int(floor(-$offset / $feed_pad_delay + 0.5)))}]
      pad_ahead $leaf $count $feed_pad_buffer tree_$clock_name
      incr pads $count
    }
    puts [format "Clock %s: mean %.3f ns, %d port register leaves padded with %d pads, %d port registers late" \
      $clock_name $mean [dict size $early] $pads $late]
  }
}
