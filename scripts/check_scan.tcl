# Scan chain check
source flow/common.tcl
source spare/spares.tcl
source v2/spare_flops.tcl
set database [expr {[info exists ::env(SCAN_ODB)] ? $::env(SCAN_ODB) : "$out/4_scan.odb"}]
puts "Checking scan chains in $database"
read_views
read_db $database
read_flow_sdc
set block [ord::get_db_block]
set failures 0

proc verdict {name problems {detail ""}} {
  global failures
  if {[llength $problems]} {
    incr failures
    puts "FAIL $name"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
  } else {
    puts "PASS $name $detail"
  }
}

# Targets
# Four clk chains, then one ring_clk chain, by the port table of the plan
set target_chains {clk 4 ring_clk 1}
set sync_first_stage {*.stage1_reg*}

# Cells that a link may pass through
# The stitched database links flop to flop, with buffers at the scan ports only. Repair,
# the clock tree and hold repair put buffers and delay cells on links later, so a check of
# a final database names their masters in SCAN_LINK_CELLS (sg13g2_buf_* sg13g2_dlygate*).
set link_cells [expr {[info exists ::env(SCAN_LINK_CELLS)] ? $::env(SCAN_LINK_CELLS) : {}}]

# List a net and every net that it reaches through link cells
proc linked_nets {net} {
  global link_cells
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set linked 0
      foreach pattern $link_cells {
        if {[string match $pattern $master]} {
          set linked 1
        }
      }
      if {!$linked} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Collect the scan flops by clock and edge
set clock_of {}
set edge_of {}
set flop_count {}
foreach {clock chains} $target_chains {
  dict set flop_count $clock 0
  foreach edge {rise fall} {
    foreach cell [all_registers -cells -${edge}_clock $clock] {
      set inst [sta::sta_to_db_inst $cell]
      if {[[$inst getMaster] isBlock]} continue
      dict set clock_of [$inst getName] $clock
      dict set edge_of [$inst getName] $edge
      dict incr flop_count $clock
    }
  }
}

# List the scan flops that the chains must hold
# An unused spare flop of release 1.2's form has its clock tied low and stays off the
# chains. One that the trees clock, with D tied and its outputs on scan inputs alone, is
# unused too but must be on a chain. A spare flop that a change has put to use is checked
# like any other, and one with D still tied that drives a functional load is a fault.
set scan_flops {}
set unused_spares 0
set stitched_spares 0
set used_spares 0
set spare_problems {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    set state [spare_flop_state $inst]
    if {$state eq "tied"} {
      incr unused_spares
      continue
    }
    if {$state eq "stitched"} {
      incr stitched_spares
    } else {
      incr used_spares
    }
    if {$state eq "half"} {
      set loads [spare_flop_loads $inst]
      lappend spare_problems "[$inst getName] has D tied and drives [llength $loads] functional loads\
        ([join [lrange $loads 0 2] {, }])"
    }
  }
  lappend scan_flops [$inst getName]
}
if {$unused_spares + $stitched_spares + $used_spares} {
  puts "Spare flops: $unused_spares unused and left out, $stitched_spares unused and stitched,\
    $used_spares used and checked"
  verdict "spare flops" $spare_problems "(none drives a functional load with D tied)"
}

# Find the scan enable, through the port buffer if there is one
set enable_nets [linked_nets [[$block findBTerm scan_en] getNet]]
foreach iterm [[lindex $enable_nets 0] getITerms] {
  set inst [$iterm getInst]
  if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
    lappend enable_nets [[$inst findITerm X] getNet]
  }
}

# Trace each chain from scan_in to scan_out
set problems {}
set lengths {}
set visited {}
set index 0
foreach {clock chains} $target_chains {
  set total [dict get $flop_count $clock]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set expected [expr {($chain + 1) * $total / $chains - $chain * $total / $chains}]
    set net [[$block findBTerm "scan_in\[[expr {$scan_port_base + $index}]\]"] getNet]
    set output [$block findBTerm "scan_out\[[expr {$scan_port_base + $index}]\]"]
    set length 0
    set last ""
    while {1} {
      if {$net eq "NULL"} {
        lappend problems "chain $index breaks after $length flops at an open output"
        break
      }
      set next {}
      set port_buffer ""
      set reached [linked_nets $net]
      foreach iterm [concat {*}[lmap reached_net $reached { $reached_net getITerms }]] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend next [$iterm getInst]
        } elseif {[string match scan_*_buffer_* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
          set port_buffer [$iterm getInst]
        }
      }
      # Step through a scan port buffer
      if {[llength $next] == 0 && $port_buffer ne "" && [$output getNet] ni $reached} {
        set net [[$port_buffer findITerm X] getNet]
        continue
      }
      if {[llength $next] == 0} {
        if {[$output getNet] ni $reached} {
          lappend problems "chain $index breaks after $length flops on net [$net getName]"
        }
        break
      }
      if {[llength $next] > 1} {
        lappend problems "chain $index forks into [llength $next] scan inputs on net [$net getName]"
        break
      }
      set inst [lindex $next 0]
      set name [$inst getName]
      if {[dict exists $visited $name]} {
        lappend problems "chain $index reaches $name a second time"
        break
      }
      dict set visited $name $index
      incr length
      if {![dict exists $clock_of $name] || [dict get $clock_of $name] ne $clock} {
        lappend problems "chain $index on $clock holds $name"
      } elseif {$last ne "" && [dict get $edge_of $name] ne [dict get $edge_of $last]} {
        lappend problems "chain $index changes clock edge at $name without a lockup latch"
      }
      if {[[$inst findITerm SCE] getNet] ni $enable_nets} {
        lappend problems "$name/SCE is not on scan_en"
      }
      set last $name
      set net [[$inst findITerm Q] getNet]
    }
    set drivers 0
    set scan_out_net [$output getNet]
    if {$scan_out_net ne "NULL"} {
      foreach iterm [$scan_out_net getITerms] {
        if {[$iterm isOutputSignal]} {
          incr drivers
        }
      }
    }
    if {$drivers != 1} {
      lappend problems "scan_out\[[expr {$scan_port_base + $index}]\] has $drivers drivers"
    }
    if {$last ne "" && [string match $sync_first_stage $last]} {
      lappend problems "chain $index ends on synchronizer first stage $last"
    }
    if {$length != $expected} {
      lappend problems "chain $index has $length flops, expected $expected"
    }
    puts "Chain $index on $clock: $length flops, expected $expected"
    lappend lengths $length
    incr index
  }
}
if {[dict size $visited] != [llength $scan_flops]} {
  lappend problems "chains hold [dict size $visited] of [llength $scan_flops] scan flops"
}
foreach name $scan_flops {
  if {![dict exists $visited $name]} {
    lappend problems "$name is on no chain"
  }
}
verdict "scan chains" $problems "([join $lengths {, }] flops)"

if {$failures} {
  puts "SCAN CHECK FAILED"
  exit 1
}
puts "SCAN CHECK PASSED"
