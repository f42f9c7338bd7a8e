# Far clock sinks moved to a nearer leaf
#
# The register tree cuts its sinks by bisection, and a group that straddles two regions
# can leave one register far from its leaf buffer. In the first release 2.0 trial, leaf
# tree_clk_leaf346 in the north-west block also clocked u_broadcast3.out_data[76]_reg in
# the south margin, 1,170 um away, with a slew of 360 ps at its clock pin against the
# limit of 150 ps, while sinks up to 530 um away stayed within it. A sink more than
# 600 um from its leaf moves to the nearest leaf of its clock within 150 um that has room
# under the fanout limit. Only pins change, so the placement stands.
set out $::env(BUILD_DIR)
read_db $out/5_cts.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set far_reach [expr {600 * $dbu}]
set sink_reach [expr {150 * $dbu}]
set fanout_limit 8

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc loads {inst} {
  set result {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

# List the ungated leaves by clock
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^tree_(.+)_leaf[0-9]+$} [$inst getName] -> clock]} {
    dict lappend leaves $clock $inst
  }
}
if {![dict size $leaves]} {
  puts "Error: no clock leaf in $out/5_cts.odb"
  exit 1
}

# Move each far sink
set moved 0
set stranded 0
dict for {clock members} $leaves {
  foreach leaf $members {
    set origin [centre $leaf]
    foreach iterm [loads $leaf] {
      set sink [$iterm getInst]
      set point [centre $sink]
      set far [distance $origin $point]
      if {$far <= $far_reach} continue
      set best ""
      foreach other $members {
        if {$other eq $leaf || [llength [loads $other]] >= $fanout_limit} continue
        set near [distance [centre $other] $point]
        if {$near <= $sink_reach && ($best eq "" || $near < $best_distance)} {
          set best $other
          set best_distance $near
        }
      }
      if {$best eq ""} {
        puts [format "Clock leaves: %s/%s stays %.0f um from %s, no leaf of %s with room within %.0f um" \
          [$sink getName] [[$iterm getMTerm] getName] [expr {$far / double($dbu)}] [$leaf getName] $clock \
          [expr {$sink_reach / double($dbu)}]]
        incr stranded
        continue
      }
      $iterm disconnect
      $iterm connect [[$best findITerm X] getNet]
      puts [format "Clock leaves: %s/%s moved from %s (%.0f um) to %s (%.0f um)" [$sink getName] \
        [[$iterm getMTerm] getName] [$leaf getName] [expr {$far / double($dbu)}] [$best getName] \
        [expr {$best_distance / double($dbu)}]]
      incr moved
    }
  }
}
puts "Clock leaves: $moved sinks moved, $stranded left beyond [expr {$far_reach / $dbu}] um"
write_db $out/5_cts.odb
