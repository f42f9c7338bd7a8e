# Register clock arrivals at the top
source flow/common.tcl
load_stage $::env(ARRIVALS_INPUT)
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_name [expr {[info exists ::env(ARRIVALS_NAME)] ? $::env(ARRIVALS_NAME) : "register_arrivals"}]
set report_dir [expr {[info exists ::env(ARRIVALS_OUT)] ? $::env(ARRIVALS_OUT) : "$out/reports"}]

# Find the gate above a register, if any
# The walk goes up through buffers and stops at a clock gate's output or at anything else
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Name a register's group by its first level of hierarchy
proc register_group {name} {
  if {[string match spare_* $name]} {
    return spare
  }
  set dot [string first . $name]
  expr {$dot < 0 ? "top" : [string range $name 0 [expr {$dot - 1}]]}
}

proc stats {values} {
  set count [llength $values]
  if {!$count} {
    return [list 0 - - -]
  }
  set sorted [lsort -real $values]
  list $count [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / $count}] [lindex $sorted end]
}

# Measure every register of the top on each clock
set table [open $report_dir/$report_name.tsv w]
puts $table "clock\tregister\tgroup\tgate\tdriver\tx_um\ty_um\tarrival_ns"
set summary {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set all {}
  set by_group {}
  set gated {}
  set ungated {}
  foreach pin [get_pins -quiet [all_registers -clock $clock_name -clock_pins]] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
      puts "Error: no clock arrival at [get_full_name $pin]"
      exit 1
    }
    set arrival [expr {double($value)}]
    set name [$inst getName]
    set gate [clock_gate_of $iterm]
    set driver [$iterm getNet]
    set driver [expr {$driver eq "NULL" || [$driver getFirstOutput] eq "NULL" ? "-" : [[[$driver getFirstOutput] getInst] getName]}]
    set box [$inst getBBox]
    puts $table [format "%s\t%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.4f" $clock_name $name [register_group $name] \
      [expr {$gate eq "" ? "-" : $gate}] $driver [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] $arrival]
    lappend all $arrival
    dict lappend by_group [register_group $name] $arrival
    if {$gate eq ""} {
      lappend ungated $arrival
    } else {
      lappend gated $arrival
    }
  }
  lappend summary [list $clock_name all [stats $all]] [list $clock_name ungated [stats $ungated]] \
    [list $clock_name gated [stats $gated]]
  foreach group [lsort [dict keys $by_group]] {
    lappend summary [list $clock_name $group [stats [dict get $by_group $group]]]
  }
}
close $table

# Count the clock buffers by role
set roles {
  leaf tree_*_leaf* node tree_*_node* repeater tree_*_rep* "tree pad" tree_*_pad* "gate leaf" tree_gate*
  split clksplit_* "feed pad" feed_*_pad* feed feed_* "alignment pad" align_*
}
set counts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach {role pattern} $roles {
    if {[string match $pattern $name]} {
      dict incr counts $role
      break
    }
  }
}

# Write the summary
set text [open $report_dir/$report_name.txt w]
foreach channel [list stdout $text] {
  puts $channel "Register clock arrivals, slow corner, late, placement estimates ([file tail $::env(ARRIVALS_INPUT)])"
  puts $channel [format "%-10s %-22s %6s %8s %8s %8s %8s" clock registers count min mean max spread]
  foreach row $summary {
    lassign $row clock_name group figures
    lassign $figures count low mean high
    if {!$count} {
      puts $channel [format "%-10s %-22s %6d" $clock_name $group 0]
      continue
    }
    puts $channel [format "%-10s %-22s %6d %8.3f %8.3f %8.3f %8.3f" $clock_name $group $count $low $mean $high \
      [expr {$high - $low}]]
  }
  puts $channel "Clock buffers by role"
  foreach {role pattern} $roles {
    puts $channel [format "  %-14s %5d" $role [expr {[dict exists $counts $role] ? [dict get $counts $role] : 0}]]
  }
}
close $text
