# Spare spread check
source spare/spares.tcl
source v2/spare_flops.tcl

# Limits
set level $::env(LEVEL)
set radius_by_level {dbf_partition 250 dbf_top 300}

# Keys
# SPREAD_KEY judges the cell cover or the flop rule alone, each with its own last line, so
# that a failing cover is never hidden under an open flop rule. Without it every verdict
# counts.
set key_verdicts {
  cover {{spare groups} regions {cell cover} {group span}}
  flops {{flop clock leaves} {flop reset buffers}}
}
set key [expr {[info exists ::env(SPREAD_KEY)] ? $::env(SPREAD_KEY) : ""}]
set last_line [expr {$key eq "" ? "SPARE SPREAD" : "SPARE SPREAD [string toupper $key]"}]
if {$key ne "" && ![dict exists $key_verdicts $key]} {
  puts "FAIL key: no spread key $key (keys: [join [dict keys $key_verdicts] {, }])"
  puts "$last_line FAIL"
  exit 1
}
if {![dict exists $radius_by_level $level]} {
  puts "FAIL level: no spread radius for $level"
  puts "$last_line FAIL"
  exit 1
}
set radius_um [dict get $radius_by_level $level]
set flop_reach_um 100
set span_goal_um 20
set span_limit_um 20
set failures 0
set failed_verdicts {}

proc verdict {name problems {detail ""}} {
  global failures failed_verdicts key key_verdicts
  if {$key ne "" && $name ni [dict get $key_verdicts $key]} {
    if {[llength $problems]} {
      lappend failed_verdicts $name
    }
    puts "Other key: [expr {[llength $problems] ? "FAIL" : "PASS"}] $name $detail"
    return
  }
  if {[llength $problems]} {
    incr failures
    lappend failed_verdicts $name
    puts "FAIL $name $detail"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
    if {[llength $problems] > 20} {
      puts "  and [expr {[llength $problems] - 20}] more"
    }
  } else {
    puts "PASS $name $detail"
  }
}

# Format a distance or a box in um
proc um {value} {
  global dbu
  format %.1f [expr {double($value) / $dbu}]
}
proc box_um {box} {
  join [lmap value $box { um $value }] " "
}

proc inside {box x y} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# Measure the side of the smallest square that holds the centres of a list of instances
proc span {insts} {
  set points [lmap inst $insts { spare_center $inst }]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}
}

# List the centres of named instances
proc centres {block names} {
  set result {}
  foreach name $names {
    dict set result $name [spare_center [$block findInst $name]]
  }
  return $result
}

# Find the nearest of a dict of instances to a point
# Returns the distance in database units and the name, or an empty list
proc nearest {point centres} {
  set best {}
  dict for {name centre} $centres {
    set distance [spare_distance $point $centre]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $name]
    }
  }
  return $best
}

# List a clock's buffers and inverters that lead to standard-cell registers, with their loads
# The walk stops at clock gates, as the leaves' does. Buffers that reach no standard-cell
# register, such as the partitions' feeds, are left out.
proc clock_tree_buffers {block port} {
  set root [[$block findBTerm $port] getNet]
  set nets [list $root]
  set driver_of [list $root ""]
  set parent {}
  set loads {}
  set reaching {}
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set net [lindex $nets $i]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]

      # Mark the path to a register
      if {![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK" && [string match {sg13g2_*df*} [$master getName]]} {
        for {set up [dict get $driver_of $net]} {$up ne "" && ![dict exists $reaching $up]} {set up [dict get $parent $up]} {
          dict set reaching $up 1
        }
        continue
      }

      # Step through a buffer or inverter
      if {![string match {sg13g2_buf_*} [$master getName]] && ![string match {sg13g2_inv_*} [$master getName]]} continue
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set output_net [$output getNet]
        lappend nets $output_net
        dict set driver_of $output_net [$inst getName]
        dict set parent [$inst getName] [dict get $driver_of $net]
        dict set loads [$inst getName] [expr {[llength [$output_net getITerms]] - 1 + [llength [$output_net getBTerms]]}]
      }
    }
  }
  dict filter $loads script {name count} {dict exists $reaching $name}
}

# Read the database
set database [expr {[info exists ::env(SPARE_ODB)] ? $::env(SPARE_ODB) : ""}]
puts "Checking spare spread in $database ($level, radius $radius_um um)"
if {$database eq "" || ![file readable $database]} {
  puts "FAIL database: '$database' is missing"
  puts "$last_line FAIL"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set radius [expr {$radius_um * $dbu}]

# Read the regions and the closed channels
if {[catch {spare_regions $block} regions]} {
  puts "FAIL regions: $regions"
  puts "$last_line FAIL"
  exit 1
}
foreach {name box} $regions {
  set numbers [llength [lsearch -all -inline -regexp $box {^-?[0-9]+$}]]
  if {[llength $box] != 4 || $numbers != 4 || [lindex $box 0] >= [lindex $box 2] || [lindex $box 1] >= [lindex $box 3]} {
    puts "FAIL regions: region $name has no readable box ($box)"
    puts "$last_line FAIL"
    exit 1
  }
}
set channels [spare_closed_channels $block]
puts "Read [expr {[llength $regions] / 2}] regions and [llength $channels] closed channels"

# Collect logic cells and spare groups
set cells {}
set group_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    set group [spare_group $name]
    if {$group ne ""} {
      dict lappend group_cells $group $inst
    }
  } elseif {[spare_is_logic $inst]} {
    lappend cells [list $name {*}[spare_center $inst]]
  }
}
set complete [spare_complete_groups $block]
puts "Found [llength $cells] logic cells and [dict size $group_cells] spare groups,\
  [dict size $complete] of them complete and unused"

# Trace the clk tree and the resets of its registers
puts "Tracing the clk tree"
set leaves [spare_clock_leaves $block clk]
set free_leaves [spare_free_leaves $leaves]
set resets [spare_reset_buffers $block [spare_leaf_registers $block $leaves]]
set tree [clock_tree_buffers $block clk]
set clock_buffers [spare_clock_buffers $block clk]
set leaf_loads {}
dict for {name loads} $leaves {
  dict incr leaf_loads $loads
}
set load_counts {}
foreach loads [lsort -integer [dict keys $leaf_loads]] {
  lappend load_counts "[dict get $leaf_loads $loads] with $loads"
}
puts "  [dict size $leaves] ungated leaves, [dict size $free_leaves] with room under the fanout limit of\
  $spare_max_fanout (loads: [join $load_counts {, }])"
puts "  [dict size $resets] reset buffers with a free load"

# Find the flops that the trees reach
# A stitched spare flop is clocked by an ungated clk tree buffer and reset from a net
# that also resets other registers, directly or through buffers. Such a flop meets the
# flop rule where it stands.
proc tree_clock_driver {flop} {
  global clock_buffers
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return ""
  }
  set driver [[$net getFirstOutput] getInst]
  expr {[dict exists $clock_buffers [$driver getName]] ? [$driver getName] : ""}
}
proc tree_reset_net {flop} {
  set net [[$flop findITerm RESET_B] getNet]
  for {set level 0} {$level < 20 && $net ne "NULL"} {incr level} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "RESET_B" && ![string match spare_* [[$iterm getInst] getName]]} {
        return [$net getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set leaf_centres [centres $block [dict keys $free_leaves]]
set reset_centres [centres $block [dict keys $resets]]
set room_centres [centres $block [dict keys [dict filter $tree script {name loads} {expr {$loads < $spare_max_fanout}}]]]

# Sort the cells into regions and closed channels
# Only the partitions' clock feeds and their alignment pads are left out in the channels.
# Any other cell there counts, as a region of its own.
set region_cells {}
set excluded {}
set lost {}
foreach cell $cells {
  lassign $cell name x y
  set where ""
  foreach {region box} $regions {
    if {[inside $box $x $y]} {
      set where $region
      break
    }
  }
  if {$where ne ""} {
    dict lappend region_cells $where $cell
    continue
  }
  foreach box $channels {
    if {[inside $box $x $y]} {
      set where $box
      break
    }
  }
  set feed 0
  foreach pattern $spare_feed_patterns {
    if {[string match $pattern $name]} {
      set feed 1
    }
  }
  if {$where ne "" && $feed} {
    lappend excluded [list $name $x $y $where]
  } elseif {$where ne ""} {
    dict lappend region_cells closed_channel $cell
  } else {
    lappend lost "$name at ([um $x] [um $y]) is in no region"
  }
}

# Measure every counted cell against the complete groups
puts "Measuring [llength $cells] cells against [dict size $complete] complete groups"
set started [clock milliseconds]
set group_points [lmap {group centre} $complete { list $group {*}$centre }]
set alone {}
set uncovered {}
set region_worst {}
dict for {region members} $region_cells {
  set worst {-1 ""}
  foreach cell $members {
    lassign $cell name x y
    set best -1
    set covering {}
    foreach point $group_points {
      lassign $point group gx gy
      set distance [expr {abs($x - $gx) + abs($y - $gy)}]
      if {$best < 0 || $distance < $best} {
        set best $distance
      }
      if {$distance <= $radius} {
        lappend covering $group
      }
    }
    if {[llength $covering] == 1} {
      dict incr alone [lindex $covering 0]
    }
    if {![llength $covering]} {
      lappend uncovered [list $best $name]
    }
    if {$best > [lindex $worst 0]} {
      set worst [list $best $name]
    }
  }
  dict set region_worst $region $worst
}
puts "  measured in [expr {([clock milliseconds] - $started) / 1000.0}] s"
set uncovered [lmap cell [lsort -integer -decreasing -index 0 $uncovered] {
  lassign $cell distance name
  expr {$distance < 0 ? "$name (no complete group)" : "$name at [um $distance] um"}
}]

# Report the regions
puts ""
puts "Regions (cells and complete groups by centre, worst distance to a complete group)"
puts [format "  %-32s %7s %7s %9s  %s" region cells groups worst_um "farthest cell"]
foreach {region box} $regions {
  set count [expr {[dict exists $region_cells $region] ? [llength [dict get $region_cells $region]] : 0}]
  set inside_groups [dict keys [dict filter $complete script {group centre} {inside $box {*}$centre}]]
  set worst -1
  set farthest ""
  if {[dict exists $region_worst $region]} {
    lassign [dict get $region_worst $region] worst farthest
  }
  puts [format "  %-32s %7d %7d %9s  %s" $region $count [llength $inside_groups] \
    [expr {$worst < 0 ? "-" : [um $worst]}] [expr {$farthest eq "" ? "-" : $farthest}]]
  puts "    box ([box_um $box]) um, groups: [expr {[llength $inside_groups] ? [lsort -integer $inside_groups] : "none"}]"
}
if {[dict exists $region_cells closed_channel]} {
  lassign [dict get $region_worst closed_channel] worst farthest
  puts [format "  %-32s %7d %7d %9s  %s" closed_channel [llength [dict get $region_cells closed_channel]] 0 \
    [um $worst] $farthest]
  puts "    cells other than the clock feeds in the channels between partitions"
}

# Report the cells left out
# The partitions' clock feeds stand in the channels between partitions. Placement blockages
# close those channels, so no group can stand beside them.
puts ""
puts "Cells left out in closed channels: [llength $excluded]"
foreach cell $excluded {
  lassign $cell name x y box
  set inst [$block findInst $name]
  set role [expr {[dict exists $clock_buffers $name] ? "on the clk tree" : "not on the clk tree"}]
  set best [nearest [list $x $y] $complete]
  puts "  $name [[$inst getMaster] getName] [$inst getPlacementStatus] at ([um $x] [um $y]), $role,\
    channel ([box_um $box]) um closed to placement, nearest group\
    [expr {[llength $best] ? "[lindex $best 1] at [um [lindex $best 0]] um" : "none"}]"
}

# Report the groups
puts ""
puts "Groups (distances from the flop's centre, span as the side of the square that holds the spares' centres)"
puts "The column alone counts the cells that no other group covers. The tree buffer with room is\
  information only: a metal change could clock the flop from it through the group's buf_4."
set columns "  %5s %17s  %-30s %-10s %7s %9s %6s  %-26s %7s  %-26s %7s  %s"
puts [format $columns group centre_um region state span_um with_ties alone "free clk leaf" um "reset buffer" um \
  "tree buffer with room, loads, um"]
set leaf_problems {}
set reset_problems {}
set span_problems {}
set spans {}
set leafless 0
set over_goal 0
set clocked_flops 0
set reset_flops 0
foreach group [lsort -integer [dict keys $group_cells]] {
  set members [dict get $group_cells $group]

  # Find the group's state
  set missing {}
  set used {}
  foreach {kind cell} $spare_kinds {
    set inst [$block findInst spare_${group}_$kind]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $cell} {
      lappend missing $kind
    } elseif {![spare_is_unused $inst]} {
      lappend used $kind
    }
  }
  set state [expr {[dict exists $complete $group] ? "complete" : "incomplete"}]

  # Measure the span of the spares, and with the ties as information
  set spares {}
  foreach inst $members {
    if {[dict exists $spare_kinds [string range [$inst getName] [string length spare_${group}_] end]]} {
      lappend spares $inst
    }
  }
  set span [span $spares]
  set span_with_ties [span $members]
  lappend spans $span
  if {$span > $span_limit_um * $dbu} {
    lappend span_problems "group $group spans [um $span] um"
  }
  if {$span > $span_goal_um * $dbu} {
    incr over_goal
  }

  # Place the group
  if {[dict exists $complete $group]} {
    set centre [dict get $complete $group]
  } else {
    set xs [lmap inst [expr {[llength $spares] ? $spares : $members}] { lindex [spare_center $inst] 0 }]
    set ys [lmap inst [expr {[llength $spares] ? $spares : $members}] { lindex [spare_center $inst] 1 }]
    set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  set region "-"
  foreach {name box} $regions {
    if {[inside $box {*}$centre]} {
      set region $name
      break
    }
  }

  # Measure the flop's reach
  set flop [$block findInst spare_${group}_flop]
  set leaf {}
  set reset {}
  set room {}
  if {$flop ne "NULL"} {
    set point [spare_center $flop]
    set leaf [nearest $point $leaf_centres]
    set reset [nearest $point $reset_centres]
    set room [nearest $point $room_centres]
    set clock_driver [tree_clock_driver $flop]
    if {$clock_driver ne ""} {
      set leaf [list 0 "clocked by $clock_driver"]
      incr clocked_flops
    }
    set reset_net [tree_reset_net $flop]
    if {$reset_net ne ""} {
      set reset [list 0 "reset from $reset_net"]
      incr reset_flops
    }
  }
  if {$state eq "complete"} {
    if {![llength $leaf]} {
      incr leafless
    } elseif {[lindex $leaf 0] > $flop_reach_um * $dbu} {
      lappend leaf_problems "group $group: nearest free clk leaf [lindex $leaf 1] at [um [lindex $leaf 0]] um"
    }
    if {![llength $reset]} {
      lappend reset_problems "group $group: no reset buffer with a free load"
    } elseif {[lindex $reset 0] > $flop_reach_um * $dbu} {
      lappend reset_problems "group $group: nearest reset buffer [lindex $reset 1] at [um [lindex $reset 0]] um"
    }
  }
  puts [format $columns $group "[um [lindex $centre 0]] [um [lindex $centre 1]]" $region \
    [expr {[llength $used] ? "used" : $state}] [um $span] [um $span_with_ties] [expr {[dict exists $alone $group] ? [dict get $alone $group] : 0}] \
    [expr {[llength $leaf] ? [lindex $leaf 1] : "none"}] [expr {[llength $leaf] ? [um [lindex $leaf 0]] : "-"}] \
    [expr {[llength $reset] ? [lindex $reset 1] : "none"}] [expr {[llength $reset] ? [um [lindex $reset 0]] : "-"}] \
    [expr {[llength $room] ? "[lindex $room 1] [dict get $tree [lindex $room 1]] [um [lindex $room 0]]" : "none"}]]
  if {[llength $missing]} {
    puts "        missing: [join $missing {, }]"
  }
  if {[llength $used]} {
    puts "        used: [join $used {, }]"
  }
}
set most [lrange [lsort -stride 2 -index 1 -integer -decreasing $alone] 0 1]
if {[llength $most]} {
  puts "Group [lindex $most 0] alone covers the most cells ([lindex $most 1])"
}
if {$leafless} {
  lappend leaf_problems "$leafless complete groups have no free clk leaf at all: [dict size $free_leaves] of\
    [dict size $leaves] ungated clk leaves have room (loads: [join $load_counts {, }])"
}

# Verdicts
puts ""
verdict "spare groups" [expr {[dict size $group_cells] ? {} : {"no spare group in the database"}}] \
  "([dict size $group_cells] groups, [dict size $complete] complete and unused)"
verdict "regions" $lost "([llength $cells] logic cells: [expr {[llength $cells] - [llength $excluded] - [llength $lost]}]\
  in regions, [llength $excluded] in closed channels, [llength $lost] elsewhere)"
set worst_all [lindex [lsort -integer -index 0 [dict values $region_worst]] end]
verdict "cell cover" $uncovered \
  "([llength $uncovered] of [expr {[llength $cells] - [llength $excluded] - [llength $lost]}] cells beyond $radius_um um,\
  worst [expr {[llength $worst_all] && [lindex $worst_all 0] >= 0 ? "[um [lindex $worst_all 0]] um at [lindex $worst_all 1]" : "none"}])"
verdict "flop clock leaves" $leaf_problems "($clocked_flops flops clocked by the tree, the others within\
  $flop_reach_um um; [dict size $free_leaves] of [dict size $leaves] ungated clk leaves have room under the fanout\
  limit of $spare_max_fanout)"
verdict "flop reset buffers" $reset_problems "($reset_flops flops reset by the tree, the others within $flop_reach_um um;\
  [dict size $resets] reset buffers with a free load)"
verdict "group span" $span_problems "(limit $span_limit_um um, worst [expr {[llength $spans] ?
  [um [tcl::mathfunc::max {*}$spans]] : "-"}] um, $over_goal groups over the goal of $span_goal_um um)"

if {$key ne ""} {
  set members [dict get $key_verdicts $key]
  set failed [lmap name $failed_verdicts { if {$name ni $members} continue; set name }]
  puts ""
  puts "Key $key: [join $members {, }]; failed: [expr {[llength $failed] ? [join $failed {, }] : "none"}]"
}
if {$failures} {
  puts "$last_line FAIL"
  exit 1
}
puts "$last_line PASS"
