# Closed channels during repair

# Close the channels for repair
# The tree stage makes the blockages of the channels between partitions soft under the
# partitions' feeds, so that the legalizer keeps the feed buffers on the channels' rows.
# Repair then placed its own buffers there too (wire11751 and wire11753 at the tree stage
# of run t28), where no spare group can stand. Each soft blockage is replaced by a hard
# one, and the cells already inside are held FIRM, so that the legalizer moves every new
# cell out.
proc close_channels {} {
  global closed_channels
  if {[info exists closed_channels] && [llength $closed_channels]} {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set closed_channels {}
  set held 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $area x0 y0 x1 y1
    set cells {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED"} continue
      set cell [$inst getBBox]
      if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
        $inst setPlacementStatus FIRM
        lappend cells [$inst getName]
      }
    }
    odb::dbBlockage_destroy $blockage
    odb::dbBlockage_create $block {*}$area
    lappend closed_channels [list $area $cells]
    incr held [llength $cells]
    puts [format "Channel (%.1f %.1f %.1f %.1f) closed for repair, %d cells in it held" \
      [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
      [expr {$y1 / double($dbu)}] [llength $cells]]
  }
  puts "Closed [llength $closed_channels] channels for repair, $held cells held"
}

# Open the channels again
# The blockages become soft and the held cells PLACED, as release 2.0 left them, since
# the later stages and the spread check find the channels by their soft blockages.
proc open_channels {} {
  global closed_channels
  if {![info exists closed_channels] || ![llength $closed_channels]} {
    return
  }
  set block [ord::get_db_block]
  foreach channel $closed_channels {
    lassign $channel area cells
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {![$blockage isSoft] && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $area} {
        odb::dbBlockage_destroy $blockage
        break
      }
    }
    [odb::dbBlockage_create $block {*}$area] setSoft
    foreach name $cells {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
      }
    }
  }
  puts "Opened [llength $closed_channels] channels after repair"
  set closed_channels {}
}

# List the logic cells in the channels other than the partitions' feeds
proc report_channel_cells {file} {
  if {![info exists ::spare_feed_patterns]} {
    uplevel #0 {source spare/spares.tcl}
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report [open $file w]
  set count 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach inst [$block getInsts] {
      if {![spare_is_logic $inst]} continue
      set master [$inst getMaster]
      set name [$inst getName]
      set feed 0
      foreach pattern $::spare_feed_patterns {
        if {[string match $pattern $name]} {
          set feed 1
        }
      }
      if {$feed} continue
      set cell [$inst getBBox]
      set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
      set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        puts $report [format "%s %s %.1f %.1f" $name [$master getName] [expr {$x / double($dbu)}] \
          [expr {$y / double($dbu)}]]
        incr count
      }
    }
  }
  close $report
  puts "Cells in closed channels other than the feeds: $count"
}
