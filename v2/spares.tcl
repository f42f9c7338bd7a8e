# Spare groups before the clock tree
source flow/common.tcl
source spare/spares.tcl
load_stage 4_1_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cover rules
# As in release 1.2's partition: every logic cell within 250 um of a group, groups on a
# 200 um grid over the logic, and each group's cells centred within a 20 um box
set radius [expr {250 * $dbu}]
set pitch [expr {200 * $dbu}]
set half_box [expr {10 * $dbu}]
set search_step [expr {4 * $dbu}]
set search_reach [expr {200 * $dbu}]
set macro_halo_dbu [expr {round($macro_halo * $dbu)}]

# Nets the spare flops join
# Each flop is clocked by the clk tree and reset by the core reset tree, so the tree
# builder and repair see it as a register. SCD and SCE stay open for the scan stage.
set clock_net [[$block findBTerm clk] getNet]
set reset_source [$block findInst u_core_reset_sync.stage2_reg]
if {$reset_source eq "NULL"} {
  error "no instance u_core_reset_sync.stage2_reg"
}

# Collect the core reset nets
# Synthesis gate-maps the scan bypass and placement buffers its output, so the walk goes
# from the synchronizer's last stage through buffers and inverters and at most two other
# gates, and keeps each net that reaches a register's RESET_B
set walk [list [list [[$reset_source findITerm Q] getNet] 0]]
set seen {}
set reset_nets {}
for {set i 0} {$i < [llength $walk]} {incr i} {
  lassign [lindex $walk $i] net depth
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set loads 0
  set resets 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr resets
      continue
    }
    if {[$master isBlock] || [$master isSequential]} continue
    set step [expr {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]] ? 0 : 1}]
    if {$depth + $step > 2} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend walk [list [$output getNet] [expr {$depth + $step}]]
      }
    }
  }
  if {$resets} {
    dict set reset_nets [$net getName] [list {*}[spare_center [[$net getFirstOutput] getInst]] $loads]
  }
}
puts "Spares: [dict size $reset_nets] core reset nets reach register resets"

# Logic cells to cover
set logic {}
foreach inst [$block getInsts] {
  if {[spare_is_logic $inst]} {
    lappend logic [spare_center $inst]
  }
}
puts "Spares: [llength $logic] logic cells"

# Occupied stretches of each row
# Rows are keyed by their lower edge. Cells, macros with a halo and placement blockages
# occupy them.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] [$box yMax]]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [expr {[lindex [lindex [dict get $rows [lindex $row_ys 0]] 0] 4] - [lindex $row_ys 0]}]
set occupied {}

proc occupy {x0 y0 x1 y1} {
  global row_ys occupied
  foreach y $row_ys {
    if {$y >= $y1} break
    if {$y + $::row_height <= $y0} continue
    dict lappend occupied $y [list $x0 $x1]
  }
}

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set halo [expr {[[$inst getMaster] isBlock] ? $macro_halo_dbu : 0}]
  occupy [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc merge {intervals} {
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval left right
    if {[llength $merged] && $left <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $right)}]
    } else {
      lappend merged [list $left $right]
    }
  }
  return $merged
}
foreach y $row_ys {
  dict set occupied $y [merge [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]]
}

# Group members, widest first
set members {}
foreach {kind cell} $spare_kinds {
  lappend members [list $kind $cell]
}
for {set n 0} {$n < $spare_tie_count} {incr n} {
  lappend members [list tie$n $spare_tie_cell]
}
set widths {}
foreach member $members {
  set master [[ord::get_db] findMaster [lindex $member 1]]
  if {$master eq "NULL"} {
    error "no cell [lindex $member 1] in the library"
  }
  dict set widths [lindex $member 0] [$master getWidth]
}
set members [lsort -command {apply {{a b} {
  expr {[dict get $::widths [lindex $b 0]] - [dict get $::widths [lindex $a 0]]}
}}} $members]

# Find the best free place for a width in a row segment near x
proc free_spot {y segment taken cx width} {
  global occupied half_box
  lassign $segment row_x0 row_x1 site
  set low [expr {max($row_x0, $cx - $half_box - $width / 2)}]
  set high [expr {min($row_x1, $cx + $half_box + ($width + 1) / 2)}]
  set best {}
  set cursor $low
  foreach interval [merge [concat [dict get $occupied $y] $taken]] {
    lassign $interval left right
    if {$right <= $cursor} continue
    if {$left >= $high} break
    lappend runs [list $cursor $left]
    set cursor $right
  }
  lappend runs [list $cursor $high]
  foreach run $runs {
    lassign $run left right
    set x [expr {$cx - $width / 2}]
    set x [expr {max($left, min($x, $right - $width))}]
    set x [expr {$row_x0 + (($x - $row_x0 + $site - 1) / $site) * $site}]
    if {$x + $width > $right} continue
    set cost [expr {abs($x + $width / 2 - $cx)}]
    if {![llength $best] || $cost < [lindex $best 0]} {
      set best [list $cost $x]
    }
  }
  return $best
}

# Pack one group around a centre, or return an empty list
proc pack {cx cy} {
  global row_ys rows members widths half_box row_height
  set taken {}
  set placed {}
  foreach member $members {
    lassign $member kind cell
    set width [dict get $widths $kind]
    set best {}
    foreach y $row_ys {
      set row_centre [expr {$y + $row_height / 2}]
      if {abs($row_centre - $cy) > $half_box} continue
      foreach segment [dict get $rows $y] {
        set row_taken [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
        set spot [free_spot $y $segment $row_taken $cx $width]
        if {![llength $spot]} continue
        set cost [expr {[lindex $spot 0] + abs($row_centre - $cy)}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $y [lindex $spot 1] [lindex $segment 3]]
        }
      }
    }
    if {![llength $best]} {
      return {}
    }
    lassign $best cost y x orient
    dict lappend taken $y [list $x [expr {$x + $width}]]
    dict set placed $kind [list $cell $x $y $orient]
  }
  return $placed
}

# Search outward from a point for room
proc find_room {point} {
  global search_step search_reach
  lassign $point px py
  set reach [expr {$search_reach / $search_step}]
  set spots {}
  for {set dx -$reach} {$dx <= $reach} {incr dx} {
    for {set dy -$reach} {$dy <= $reach} {incr dy} {
      if {abs($dx) + abs($dy) <= $reach} {
        lappend spots [list [expr {abs($dx) + abs($dy)}] $dx $dy]
      }
    }
  }
  foreach spot [lsort -integer -index 0 $spots] {
    lassign $spot distance dx dy
    set cx [expr {$px + $dx * $search_step}]
    set cy [expr {$py + $dy * $search_step}]
    set placed [pack $cx $cy]
    if {[llength $placed]} {
      return $placed
    }
  }
  return {}
}

proc nearest {point points} {
  set best -1
  foreach other $points {
    set distance [spare_distance $point $other]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Place and connect a group
proc create_group {group placed} {
  global block spare_tie_count spare_max_fanout clock_net reset_nets occupied
  set insts {}
  dict for {kind spot} $placed {
    lassign $spot cell x y orient
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] spare_${group}_$kind]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend occupied $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
    dict set occupied $y [merge [dict get $occupied $y]]
    dict set insts $kind $inst
  }

  # Tie nets
  set ties {}
  for {set n 0} {$n < $spare_tie_count} {incr n} {
    set net [odb::dbNet_create $block spare_${group}_low$n]
    [[dict get $insts tie$n] findITerm L_LO] connect $net
    lappend ties [list [dict get $insts tie$n] $net 0]
  }

  # Tie each input to the nearest tie cell with room, the flop's D among them
  dict for {kind inst} $insts {
    if {[string match tie* $kind] || [string match diode* $kind]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$kind eq "flop" && $pin ne "D"} continue
      set pin_point [list [[$iterm getBBox] xCenter] [[$iterm getBBox] yCenter]]
      set choice -1
      set best -1
      for {set n 0} {$n < [llength $ties]} {incr n} {
        lassign [lindex $ties $n] tie net loads
        if {$loads >= $spare_max_fanout - 1} continue
        set distance [spare_distance $pin_point [spare_center $tie]]
        if {$best < 0 || $distance < $best} {
          set best $distance
          set choice $n
        }
      }
      $iterm connect [lindex $ties $choice 1]
      lset ties $choice 2 [expr {[lindex $ties $choice 2] + 1}]
    }
  }

  # Hang both diodes on the least loaded tie net
  set least [lindex [lsort -integer -index 2 $ties] 0]
  foreach kind {diode0 diode1} {
    [[dict get $insts $kind] findITerm A] connect [lindex $least 1]
  }

  # Clock and reset the flop from the trees
  # The reset net is the nearest core reset net with a free load, or the nearest of all,
  # which repair then splits
  set flop [dict get $insts flop]
  [$flop findITerm CLK] connect $clock_net
  set point [spare_center $flop]
  set best {}
  foreach full {0 1} {
    dict for {name entry} $reset_nets {
      lassign $entry x y loads
      if {!$full && $loads >= $spare_max_fanout} continue
      set distance [spare_distance $point [list $x $y]]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $name]
      }
    }
    if {[llength $best]} break
  }
  lassign $best distance reset_name
  [$flop findITerm RESET_B] connect [$block findNet $reset_name]
  dict set reset_nets $reset_name [lreplace [dict get $reset_nets $reset_name] 2 2 \
    [expr {[lindex [dict get $reset_nets $reset_name] 2] + 1}]]
  return [list $insts $reset_name $distance]
}

proc group_centre {insts} {
  global spare_kinds
  set x 0
  set y 0
  foreach kind [dict keys $spare_kinds] {
    lassign [spare_center [dict get $insts $kind]] cx cy
    incr x $cx
    incr y $cy
  }
  set count [dict size $spare_kinds]
  list [expr {$x / $count}] [expr {$y / $count}]
}

# Lay the grid over the logic
set x0 [tcl::mathfunc::min {*}[lmap point $logic { lindex $point 0 }]]
set x1 [tcl::mathfunc::max {*}[lmap point $logic { lindex $point 0 }]]
set y0 [tcl::mathfunc::min {*}[lmap point $logic { lindex $point 1 }]]
set y1 [tcl::mathfunc::max {*}[lmap point $logic { lindex $point 1 }]]
set columns [expr {max(1, int(ceil(double($x1 - $x0) / $pitch)))}]
set lines [expr {max(1, int(ceil(double($y1 - $y0) / $pitch)))}]
set points {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set point [list [expr {$x0 + (2 * $column + 1) * ($x1 - $x0) / (2 * $columns)}] \
      [expr {$y0 + (2 * $line + 1) * ($y1 - $y0) / (2 * $lines)}]]
    if {[nearest $point $logic] <= $radius} {
      lappend points $point
    }
  }
}
puts "Spares: grid of $columns x $lines over the logic, [llength $points] points"

# Place a group at each point, then at the farthest cell still uncovered
set centres {}
set report {}
set group 0
proc um {value} {
  format %.1f [expr {double($value) / $::dbu}]
}
proc place_group {point} {
  global group centres report
  set placed [find_room $point]
  if {![llength $placed]} {
    error "no room for a group within 200 um of ([um [lindex $point 0]] [um [lindex $point 1]])"
  }
  lassign [create_group $group $placed] insts reset_name reset_distance
  set centre [group_centre $insts]
  lappend centres $centre
  set moved [spare_distance $point $centre]
  puts "Spares: group $group at ([um [lindex $centre 0]] [um [lindex $centre 1]]), [um $moved] um from its point,\
    reset from $reset_name at [um $reset_distance] um"
  lappend report [format "%d\t%s\t%s\t%s\t%s\t%s" $group [um [lindex $centre 0]] [um [lindex $centre 1]] \
    [um $moved] $reset_name [um $reset_distance]]
  incr group
}
foreach point $points {
  place_group $point
}

proc uncovered {} {
  global logic centres radius
  set cells {}
  foreach cell $logic {
    set distance [nearest $cell $centres]
    if {$distance > $radius} {
      lappend cells [list $distance {*}$cell]
    }
  }
  return $cells
}
for {set extra 0} {$extra < 10} {incr extra} {
  set cells [uncovered]
  if {![llength $cells]} break
  set farthest [lindex [lsort -integer -decreasing -index 0 $cells] 0]
  puts "Spares: [llength $cells] logic cells beyond [um $radius] um, a group goes near\
    ([um [lindex $farthest 1]] [um [lindex $farthest 2]])"
  place_group [lrange $farthest 1 2]
}
if {[llength [uncovered]]} {
  error "[llength [uncovered]] logic cells stay beyond [um $radius] um of a group"
}
set worst 0
foreach cell $logic {
  set worst [expr {max($worst, [nearest $cell $centres])}]
}
puts "Spares: $group groups, every logic cell within [um $radius] um of one, the farthest at [um $worst] um"

set file [open $out/reports/spare_groups.tsv w]
puts $file "group\tx_um\ty_um\tmoved_um\treset_net\treset_um"
puts $file [join $report "\n"]
close $file

# Legalize and connect the supplies
# The groups stand on free sites and are placed FIRM: the legalization after the clock
# tree and repair otherwise spread eight groups over 20 um (up to 37.8 um)
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report
report_design_area
report_stage_timing spares
write_db $out/4_place.odb
write_def $out/4_place.def
