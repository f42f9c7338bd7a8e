# Spare cell groups

# Group contents
# Each group holds these cells, named spare_<group>_<kind>, and the tie cells
# spare_<group>_tie<n>, each driving the tie net spare_<group>_low<n>. A net may not share
# its cell's name, which a Verilog reader refuses.
set spare_kinds {
  inv0 sg13g2_inv_2
  inv1 sg13g2_inv_2
  nand0 sg13g2_nand2_1
  nand1 sg13g2_nand2_1
  nor0 sg13g2_nor2_1
  nor1 sg13g2_nor2_1
  xor sg13g2_xor2_1
  mux sg13g2_mux2_1
  a21oi sg13g2_a21oi_1
  o21ai sg13g2_o21ai_1
  buf sg13g2_buf_4
  flop sg13g2_sdfrbp_1
  diode0 sg13g2_antennanp
  diode1 sg13g2_antennanp
}
set spare_tie_cell sg13g2_tielo
set spare_tie_count 4
set spare_max_fanout 8

# Cells that are not logic
# Physical cells, ties and macros are left out of the spread rule
set spare_physical_masters {sg13g2_fill_* sg13g2_decap_* sg13g2_tielo sg13g2_tiehi sg13g2_antennanp}

# Clock feeds of the partitions
# Where they stand in the closed channels between partitions, they are left out of the
# spread rule
set spare_feed_patterns {feed_u_partition*_clk* align_clk_feed_pad*}

proc spare_group {name} {
  if {[regexp {^spare_([0-9]+)_} $name -> group]} {
    return $group
  }
  return ""
}

proc spare_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc spare_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc spare_is_logic {inst} {
  global spare_physical_masters
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  foreach pattern $spare_physical_masters {
    if {[string match $pattern [$master getName]]} {
      return 0
    }
  }
  return 1
}

# Return 1 if a net is driven by a tie cell of the group
proc spare_is_tie_net {net group} {
  global spare_tie_cell
  if {$net eq "NULL" || ![string match "spare_${group}_low*" [$net getName]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [spare_group [$inst getName]] eq $group
        && [[$inst getMaster] getName] eq $spare_tie_cell} {
      return 1
    }
  }
  return 0
}

# Return 1 for an unused spare
# A spare is unused while every input is on its group's tie nets and no output drives a
# load. A used spare keeps its name.
proc spare_is_unused {inst} {
  set group [spare_group [$inst getName]]
  if {$group eq ""} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        return 0
      }
    } elseif {![spare_is_tie_net $net $group]} {
      return 0
    }
  }
  return 1
}

# List the complete groups of unused spares, with their centres
# A group is complete when every kind is present and unused. Its centre is the mean of its
# cells' centres.
proc spare_complete_groups {block} {
  global spare_kinds
  set members {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set group [spare_group $name]
    if {$group eq ""} continue
    set kind [string range $name [string length "spare_${group}_"] end]
    if {[dict exists $spare_kinds $kind] && [[$inst getMaster] getName] eq [dict get $spare_kinds $kind]
        && [spare_is_unused $inst]} {
      dict set members $group $kind $inst
    }
  }
  set groups {}
  dict for {group kinds} $members {
    if {[dict size $kinds] != [dict size $spare_kinds]} continue
    set x 0
    set y 0
    dict for {kind inst} $kinds {
      lassign [spare_center $inst] cx cy
      incr x $cx
      incr y $cy
    }
    set count [dict size $kinds]
    dict set groups $group [list [expr {$x / $count}] [expr {$y / $count}]]
  }
  return $groups
}

# Return 1 for a dummy load of the clock tree, a buffer or inverter that drives nothing
proc spare_is_dummy_load {inst} {
  set master [[$inst getMaster] getName]
  if {![string match {sg13g2_buf_*} $master] && ![string match {sg13g2_inv_*} $master]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# List the buffers and inverters of a clock's ungated tree, with their loads and sinks
# The tree is walked from the clock port through buffers and inverters. A clock gate ends
# the walk, since its branch stops with the gate. A sink is a register clock pin of a
# standard cell, and a leaf drives sinks and nothing else.
proc spare_clock_buffers {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set nets [list [$bterm getNet]]
  set buffers {}
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set net [lindex $nets $i]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match {sg13g2_buf_*} $master] && ![string match {sg13g2_inv_*} $master]} continue
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set load_net [$output getNet]
        lappend nets $load_net
        set loads [llength [$load_net getBTerms]]
        set sinks 0
        set dummies 0
        foreach load [$load_net getITerms] {
          if {$load eq $output} continue
          incr loads
          set load_master [[$load getInst] getMaster]
          if {![$load_master isBlock] && [[$load getMTerm] getName] eq "CLK"
              && [string match {sg13g2_*df*} [$load_master getName]]} {
            incr sinks
          } elseif {[spare_is_dummy_load [$load getInst]]} {
            incr dummies
          }
        }
        dict set buffers [$inst getName] [list $loads $sinks $dummies]
      }
    }
  }
  return $buffers
}

# List the ungated leaf buffers of a clock, with their loads
# The tree builder's dummy loads count against the fanout limit
proc spare_clock_leaves {block port} {
  set leaves {}
  dict for {name counts} [spare_clock_buffers $block $port] {
    lassign $counts loads sinks dummies
    if {$sinks > 0 && $sinks + $dummies == $loads} {
      dict set leaves $name $loads
    }
  }
  return $leaves
}

# Keep the leaves or tree buffers with room under the fanout limit
proc spare_free_leaves {leaves} {
  global spare_max_fanout
  dict filter $leaves script {name loads} {expr {$loads < $spare_max_fanout}}
}

# List the registers on a clock's ungated leaves
proc spare_leaf_registers {block leaves} {
  set registers {}
  foreach name [dict keys $leaves] {
    foreach output [[$block findInst $name] getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "CLK"} {
          dict set registers [[$load getInst] getName] 1
        }
      }
    }
  }
  return $registers
}

# List the reset buffers with a free load
# A reset buffer drives the RESET_B pin of at least one register on the clock's ungated
# leaves, and only RESET_B pins and other buffers
proc spare_reset_buffers {block clock_registers} {
  global spare_max_fanout
  set buffers {}
  foreach inst [$block getInsts] {
    if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      set loads 0
      set resets 0
      set other 0
      foreach load [$net getITerms] {
        if {$load eq $output} continue
        incr loads
        set load_inst [$load getInst]
        if {[[$load getMTerm] getName] eq "RESET_B" && [dict exists $clock_registers [$load_inst getName]]} {
          incr resets
        } elseif {![string match {sg13g2_buf_*} [[$load_inst getMaster] getName]]} {
          incr other
        }
      }
      incr other [llength [$net getBTerms]]
      if {$resets > 0 && $other == 0 && $loads < $spare_max_fanout} {
        dict set buffers [$inst getName] $loads
      }
    }
  }
  return $buffers
}

# Name the regions that hold a level's own cells
# A partition has one standard-cell area. The top's regions follow its floorplan: the
# partitions' outlines, the keep-out and the core. Each region is {x0 y0 x1 y1} in database
# units.
proc spare_regions {block} {
  set core [$block getCoreArea]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dbf_partition"} {
      set box [$inst getBBox]
      dict set partitions [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![dict size $partitions]} {
    return [list core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
  }
  foreach name {u_partition0 u_partition1 u_partition2 u_partition3} {
    if {![dict exists $partitions $name]} {
      error "no $name in the top"
    }
  }
  set keepout ""
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set keepout [$blockage getBBox]
    }
  }
  if {$keepout eq ""} {
    error "no keep-out in the top"
  }
  lassign [dict get $partitions u_partition0] p0_x0 p0_y0 p0_x1 p0_y1
  lassign [dict get $partitions u_partition1] p1_x0 p1_y0 p1_x1 p1_y1
  lassign [dict get $partitions u_partition2] p2_x0 p2_y0 p2_x1 p2_y1
  lassign [dict get $partitions u_partition3] p3_x0 p3_y0 p3_x1 p3_y1
  set x0 [$core xMin]
  set y0 [$core yMin]
  set x1 [$core xMax]
  set y1 [$core yMax]
  set keepout_x0 [$keepout xMin]
  set keepout_y1 [$keepout yMax]
  return [list \
    north_west [list $x0 $p2_y1 $p1_x0 $y1] \
    west_channel [list $x0 $y0 $p3_x0 $p2_y1] \
    south_margin [list $p3_x0 $y0 $p3_x1 $p3_y0] \
    between_partition3_and_keepout [list $p3_x1 $y0 $keepout_x0 $keepout_y1] \
    above_keepout [list $p2_x1 $keepout_y1 $x1 $p1_y0] \
    east_channel [list $p1_x1 $p1_y0 $x1 $y1] \
    north_margin [list $p0_x0 $p0_y1 $p1_x1 $y1]]
}

# List the closed channels between partitions
# The partitions' clock feeds stand there, and no group can: each channel is 29.5 um wide
# and closed by a placement blockage.
proc spare_closed_channels {block} {
  set channels {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $channels
}
