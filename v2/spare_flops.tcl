# Spare flops on the scan chains
# From release 2.0 a spare flop is clocked and reset by the trees and stitched into a chain
# of its clock, with D tied. It stays unused while D is on its group's tie net and every
# output reaches scan inputs alone. Repair may put buffers and delay cells on such a link.
set spare_link_masters {sg13g2_buf_* sg13g2_dlygate*}

# Count stitched flops as unused
# Release 1.2's rule becomes spare_is_tied, and spare_is_unused accepts a stitched flop too
if {![llength [info procs spare_is_tied]]} {
  rename spare_is_unused spare_is_tied
}
proc spare_is_unused {inst} {
  if {[spare_is_tied $inst]} {
    return 1
  }
  expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [spare_flop_state $inst] eq "stitched"}
}

# List the loads that a net reaches through link cells, other than scan inputs
proc spare_functional_loads {net} {
  global spare_link_masters
  set loads {}
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set current [lindex $nets $i]
    foreach bterm [$current getBTerms] {
      if {![string match scan_out* [$bterm getName]]} {
        lappend loads "port [$bterm getName]"
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} continue

      # Antenna diodes that routing adds are no load of the function
      if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
      set link 0
      foreach pattern $spare_link_masters {
        if {[string match $pattern [[$inst getMaster] getName]]} {
          set link 1
        }
      }
      if {!$link} {
        lappend loads "[$inst getName]/$pin"
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $loads
}

# Name a spare flop's state
# tied: every input on the group's tie nets and no output load (release 1.2's form)
# stitched: D tied and the outputs on scan inputs alone, which is unused too
# half: D tied while an output drives a functional load, which no change leaves behind
# used: D on a functional net
proc spare_flop_state {inst} {
  if {[spare_is_tied $inst]} {
    return tied
  }
  set group [spare_group [$inst getName]]
  if {![spare_is_tie_net [[$inst findITerm D] getNet] $group]} {
    return used
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[llength [spare_functional_loads [$iterm getNet]]]} {
      return half
    }
  }
  return stitched
}

# List a half-used flop's functional loads, for a report
proc spare_flop_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    lappend loads {*}[spare_functional_loads [$iterm getNet]]
  }
  return $loads
}
