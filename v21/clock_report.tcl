# Clock tree report
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "dbf_partition"}]
source flow/settings/$level.tcl
source flow/kit.tcl
set database $::env(CLOCK_DATABASE)
set corner $::env(CLOCK_CORNER)
set report_file $::env(CLOCK_OUT)
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set cells [expr {[info exists ::env(CLOCK_CELLS)] ? $::env(CLOCK_CELLS) : "signoff"}]
set port_driver [expr {[info exists ::env(CLOCK_PORT_DRIVER)] && $::env(CLOCK_PORT_DRIVER)}]
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 1}]
foreach file [concat $database $spef] {
  if {![file readable $file]} {
    puts "Error: $file is missing"
    exit 1
  }
}
if {$corner ni {slow typ fast} || $cells ni {signoff flow}} {
  puts "Error: CLOCK_CORNER must be slow, typ or fast, CLOCK_CELLS signoff or flow"
  exit 1
}
set parasitics [expr {$spef eq "" ? "placement estimates" : "[file tail $spef]"}]
set title "Clock report of $database at $corner, $cells cells, $parasitics"
if {$port_driver} {
  append title ", port driver kept"
}
puts $title

# Read views, database and constraints
# Sign-off's cell views are read unless CLOCK_CELLS=flow asks for the kit's, which the
# tree stage builds with. The clock port's driving cell is dropped and no derate applied,
# as v2/latency.tcl does, unless CLOCK_PORT_DRIVER=1 keeps the driver as sign-off does
# (about 0.14 ns later at slow).
read_lef $tech_lef
read_lef $std_lef
foreach lef [macro_lefs] {
  read_lef $lef
}
if {$cells eq "signoff"} {
  read_liberty $signoff_std_lib($corner)
} else {
  read_liberty $std_lib($corner)
}
foreach lib [macro_libs $corner] {
  read_liberty $lib
}
read_db $database
if {!$port_driver} {
  rename set_driving_cell set_driving_cell_unused
  proc set_driving_cell {args} {}
}
set ::clock_tree_built 1
foreach file $sdc_func {
  read_sdc $file
}
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Estimate from placement, or spread the nominal extraction to the corner
if {$spef eq ""} {
  source flow/rc.tcl
  estimate_parasitics -placement
} else {
  set spread [dict get {slow 1.12 typ 1 fast 0.88} $corner]
  set scaled_spef [file rootname $report_file].spef
  set nominal [open $spef]
  set scaled [open $scaled_spef w]
  set spread_written 0
  while {[gets $nominal line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF$} $line]} {
      set line "*C_UNIT $spread PF"
      set spread_written 1
    }
    puts $scaled $line
  }
  close $nominal
  close $scaled
  if {!$spread_written} {
    file delete $scaled_spef
    puts "Error: $spef has no *C_UNIT 1 PF line to scale"
    exit 1
  }
  read_spef $scaled_spef
  file delete $scaled_spef
}

set block [ord::get_db_block]
set clock [get_clocks clk]
set start [get_property [lindex [get_property $clock sources] 0] arrival_max_rise]
if {$start eq "" || $start eq "INF" || $start eq "-INF"} {
  set start 0.0
}

proc latency {pin} {
  global start
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || $time eq "INF" || $time eq "-INF"} {
    puts "Error: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  expr {$time - $start}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Return the extreme entry of a dict of times, as {name time}
proc extreme {times which} {
  set best {}
  dict for {name time} $times {
    if {$best eq "" || ($which eq "max" ? $time > [lindex $best 1] : $time < [lindex $best 1])} {
      set best [list $name $time]
    }
  }
  return $best
}

# Classify the clock network's cells
proc is_sram {inst} {
  global macros
  expr {[[$inst getMaster] getName] in $macros}
}
proc is_clock_gate {inst} {
  string match *lgcp* [[$inst getMaster] getName]
}
proc is_buffer {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}
}

# Return a clock cell's clock input, or nothing for a cell the clock does not pass
proc clock_input {inst} {
  if {[is_clock_gate $inst]} {
    return [$inst findITerm CLK]
  }
  if {![is_buffer $inst]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Return the branch above a net as {gate buffers delay_buffers}, with the nearest clock
# gate above and the buffers up to the clock port
proc branch {net} {
  global branches
  set name [$net getName]
  if {[dict exists $branches $name]} {
    return [dict get $branches $name]
  }
  set result {{} 0 0}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set input [clock_input $inst]
    if {$input eq "" || [$input getNet] eq "NULL"} break
    lassign [branch [$input getNet]] gate buffers delays
    if {[is_clock_gate $inst]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
    } else {
      incr buffers
      if {[string match delaybuf_* [$inst getName]]} {
        incr delays
      }
    }
    set result [list $gate $buffers $delays]
  }
  dict set branches $name $result
  return $result
}
set branches {}

# Time every clk register, SRAMs left out, and sort them by clock gate
set registers {}
set groups {}
foreach pin [get_pins [all_registers -clock clk -clock_pins]] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $macros} continue
  set name [get_full_name $pin]
  set time [latency $pin]
  dict set registers $name $time
  set iterm [sta::sta_to_db_pin $pin]
  lassign [branch [$iterm getNet]] gate buffers delays
  if {$gate eq ""} {
    set gate ungated
  }
  dict lappend groups $gate [list $name $time $buffers $delays]
}
if {![dict size $registers]} {
  puts "Error: no clk registers found"
  exit 1
}
set mean [mean [dict values $registers]]
lassign [extreme $registers min] earliest_pin earliest
lassign [extreme $registers max] latest_pin latest

# Port registers
# The data ports are every port but the clocks, resets, ring and scan ports. The port
# registers are the first registers that each input reaches through logic, and the last
# ones that reach each output.
proc clock_pin {cell} {
  foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $candidate is_register_clock]} {
      return $candidate
    }
  }
  return ""
}
proc port_registers {nets direction} {
  global macros
  set found {}
  set seen {}
  set pin_direction [expr {$direction eq "forward" ? "input" : "output"}]
  set next_direction [expr {$direction eq "forward" ? "output" : "input"}]
  while {[llength $nets]} {
    set next {}
    foreach pin [get_pins -quiet -of_objects $nets -filter "direction == $pin_direction"] {
      set cell [get_cells -of_objects $pin]
      if {[dict exists $seen [get_full_name $cell]]} continue
      dict set seen [get_full_name $cell] 1
      if {[get_property $cell ref_name] in $macros} continue
      set clock_pin [clock_pin $cell]
      if {$clock_pin ne ""} {
        if {$direction eq "backward" || ![get_property $pin is_register_clock]} {
          dict set found [get_full_name $clock_pin] 1
        }
        continue
      }
      foreach other [get_pins -quiet -of_objects $cell -filter "direction == $next_direction"] {
        lappend next [get_nets -of_objects $other]
      }
    }
    set nets $next
  }
  dict keys $found
}
set skipped {clk ring_clk rst_n ring_rst_n ring_* scan_*}
set port_times {}
foreach {direction port_direction} {forward input backward output} {
  set nets {}
  foreach port [get_ports -filter "direction == $port_direction"] {
    set name [get_full_name $port]
    set keep 1
    foreach pattern $skipped {
      if {[string match $pattern $name]} {
        set keep 0
      }
    }
    if {$keep} {
      lappend nets [get_nets $name]
    }
  }
  foreach pin [port_registers $nets $direction] {
    if {[dict exists $registers $pin]} {
      dict set port_times $pin [dict get $registers $pin]
    }
  }
}
if {![dict size $port_times]} {
  puts "Error: no port registers found"
  exit 1
}
proc farthest {times mean} {
  set best {{} 0}
  dict for {name time} $times {
    if {abs($time - $mean) > abs([lindex $best 1])} {
      set best [list $name [expr {$time - $mean}]]
    }
  }
  return $best
}
lassign [farthest $port_times $mean] port_pin port_distance

# Find the register farthest from the mean
# Sign-off's port skew covers the shift mode too, where scan_en makes every scan flop a
# port register, so its figure is this one
lassign [farthest $registers $mean] any_pin any_distance

# Write the summary
set report [open $report_file w]
proc say {line} {
  global report
  puts $line
  puts $report $line
}
say $title
say ""
say [format "%-34s %10s  %s" Figure ns Register]
say [format "%-34s %10.4f  %d registers" "mean clk register latency" $mean [dict size $registers]]
say [format "%-34s %10.4f  %s" "earliest register" $earliest $earliest_pin]
say [format "%-34s %10.4f  %s" "latest register" $latest $latest_pin]
say [format "%-34s %10.4f" "skew (latest less earliest)" [expr {$latest - $earliest}]]
say [format "%-34s %10.4f  %s, of %d" "data port registers, farthest" [expr {abs($port_distance)}] \
  $port_pin [dict size $port_times]]
say [format "%-34s %10.4f  %s" "any register, farthest (port skew)" [expr {abs($any_distance)}] $any_pin]
say [format "%-34s %10.4f" "port register mean" [mean [dict values $port_times]]]

# Write the groups by clock gate
say ""
say "Registers by clock gate (buffers and delay buffers from the clock port)"
say [format "%-62s %5s %8s %8s %8s %8s %6s %6s" Gate Count Gate_CLK Earliest Mean Latest Bufs Delays]
set rows {}
dict for {gate members} $groups {
  set times [lmap member $members { lindex $member 1 }]
  set buffers [lsort -integer -unique [lmap member $members { lindex $member 2 }]]
  set delays [lsort -integer -unique [lmap member $members { lindex $member 3 }]]
  set gate_clock --
  if {$gate ne "ungated"} {
    set gate_clock [format %.4f [latency [get_pins $gate/CLK]]]
  }
  lappend rows [list $gate [llength $members] $gate_clock [tcl::mathfunc::min {*}$times] [mean $times] \
    [tcl::mathfunc::max {*}$times] [lindex $buffers 0]-[lindex $buffers end] [lindex $delays 0]-[lindex $delays end]]
}
foreach row [lsort -index 4 -real $rows] {
  lassign $row gate count gate_clock low average high buffers delays
  say [format "%-62s %5d %8s %8.4f %8.4f %8.4f %6s %6s" [string map {\\ {}} $gate] $count $gate_clock $low $average $high $buffers $delays]
}

# Write the earliest and latest registers with their place and leaf buffer
set dbu [$block getDbUnitsPerMicron]
set sorted [lsort -real -stride 2 -index 1 $registers]
set count [expr {min(10, [dict size $registers] / 2)}]
say ""
say "Earliest and latest registers"
say [format "%-62s %8s %8s %8s  %s" Register Latency X_um Y_um "Leaf driver"]
foreach {name time} [concat [lrange $sorted 0 [expr {2 * $count - 1}]] [lrange $sorted end-[expr {2 * $count - 1}] end]] {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set box [$iterm getBBox]
  set driver [[$iterm getNet] getFirstOutput]
  set driver_name [expr {$driver eq "NULL" ? "--" : [[$driver getInst] getName]}]
  say [format "%-62s %8.4f %8.1f %8.1f  %s" $name $time [expr {[$box xCenter] / double($dbu)}] \
    [expr {[$box yCenter] / double($dbu)}] [string map {\\ {}} $driver_name]]
}

# Write every register to CLOCK_DUMP where it is set
if {[info exists ::env(CLOCK_DUMP)]} {
  set dump [open $::env(CLOCK_DUMP) w]
  puts $dump "register\tlatency_ns\tgate\tbuffers\tdelay_buffers\tx_um\ty_um\tleaf"
  dict for {gate members} $groups {
    foreach member $members {
      lassign $member name time buffers delays
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      set box [$iterm getBBox]
      set driver [[$iterm getNet] getFirstOutput]
      set driver_name [expr {$driver eq "NULL" ? "--" : [[$driver getInst] getName]}]
      puts $dump [format "%s\t%.4f\t%s\t%d\t%d\t%.1f\t%.1f\t%s" $name $time $gate $buffers $delays \
        [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}] $driver_name]
    }
  }
  close $dump
}

# Write each SRAM's clock pin against the flops that capture its outputs
# A capture flop is reached from an output pin through buffers only. The output pins of
# port A go with A_CLK, those of port B with B_CLK.
proc capture_flops {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_sram $inst]} continue
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[capture_flops [$output getNet]]
        }
      }
      continue
    }
    set clock_pin [clock_pin [get_cells [$inst getName]]]
    if {$clock_pin ne ""} {
      lappend found [get_full_name $clock_pin]
    }
  }
  return $found
}
say ""
say "SRAM clock pins against their capture flops"
say [format "%-26s %-6s %8s %6s %8s %8s  %s" SRAM Pin Arrival Flops Earliest Margin "Earliest flop"]
set worst_margin {}
foreach inst [$block getInsts] {
  if {![is_sram $inst]} continue
  foreach port {A B} {
    set clock_iterm [$inst findITerm ${port}_CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
    if {[[$clock_iterm getNet] getSigType] ne "CLOCK"} continue
    set pin_time [latency [get_pins [$inst getName]/${port}_CLK]]
    set flops {}
    foreach iterm [$inst getITerms] {
      if {![string match ${port}_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      lappend flops {*}[capture_flops [$iterm getNet]]
    }
    set flops [lsort -unique $flops]
    if {![llength $flops]} {
      say [format "%-26s %-6s %8.4f %6d" [$inst getName] ${port}_CLK $pin_time 0]
      continue
    }
    set times {}
    foreach flop $flops {
      dict set times $flop [latency [get_pins $flop]]
    }
    lassign [extreme $times min] flop flop_time
    set margin [expr {$flop_time - $pin_time}]
    if {$worst_margin eq "" || $margin < $worst_margin} {
      set worst_margin $margin
    }
    say [format "%-26s %-6s %8.4f %6d %8.4f %8.4f  %s" [$inst getName] ${port}_CLK $pin_time [llength $flops] \
      $flop_time $margin $flop]
  }
}

# Walk a clock's network from its port through buffers and gates
# Returns a dict of cell counts by master and of the largest fanout and slews, with the
# net or pin where each stands. A buffer that drives nothing is a dummy load.
proc clock_network {port_net} {
  set figures [dict create masters {} delay_buffers 0 dummy_loads 0 fanout {0 --} slew {0 --} \
    clock_pin_slew {0 --}]
  set nets [list $port_net]
  set visited {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set name [$inst getName]/[[$iterm getMTerm] getName]
      set pin [get_pins $name]
      set slew [get_property $pin slew_max]
      if {$slew > [lindex [dict get $figures slew] 0]} {
        dict set figures slew [list $slew $name]
      }
      if {[clock_input $inst] ne $iterm} {
        if {[get_property $pin is_register_clock] && $slew > [lindex [dict get $figures clock_pin_slew] 0]} {
          dict set figures clock_pin_slew [list $slew $name]
        }
        continue
      }
      set driven 0
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          set driven 1
        }
      }
      if {!$driven} {
        dict incr figures dummy_loads
        continue
      }
      set masters [dict get $figures masters]
      dict incr masters [[$inst getMaster] getName]
      dict set figures masters $masters
      if {[string match delaybuf_* [$inst getName]]} {
        dict incr figures delay_buffers
      }
    }
    if {$loads > [lindex [dict get $figures fanout] 0]} {
      dict set figures fanout [list $loads [$net getName]]
    }
  }
  return $figures
}

# Write the tree's cells, fanout and slew by clock
set clock_power [lindex [sta::design_power [sta::cmd_scene]] 15]
set figures {}
foreach clock_object [all_clocks] {
  foreach source [get_property $clock_object sources] {
    dict set figures [get_name $clock_object] [clock_network [$block findNet [get_full_name $source]]]
  }
}
say ""
say "Clock network"
say [format "  %-28s %s" Figure [join [lmap clock_name [dict keys $figures] { format %12s $clock_name }] ""]]
set masters [lsort -unique [concat {*}[lmap figure [dict values $figures] { dict keys [dict get $figure masters] }]]]
foreach master $masters {
  say [format "  %-28s %s" $master [join [lmap figure [dict values $figures] {
    format %12d [expr {[dict exists [dict get $figure masters] $master] ? [dict get [dict get $figure masters] $master] : 0}]
  }] ""]]
}
foreach {key label} {delay_buffers "delay buffers (delaybuf_*)" dummy_loads "dummy loads"} {
  say [format "  %-28s %s" $label [join [lmap figure [dict values $figures] { format %12d [dict get $figure $key] }] ""]]
}
say [format "  %-28s %s" "largest fanout" [join [lmap figure [dict values $figures] {
  format %12d [lindex [dict get $figure fanout] 0] }] ""]]
foreach {key label} {slew "largest slew (ps)" clock_pin_slew "largest clock pin slew (ps)"} {
  say [format "  %-28s %s" $label [join [lmap figure [dict values $figures] {
    format %12.1f [expr {[lindex [dict get $figure $key] 0] * 1e3}] }] ""]]
}
dict for {clock_name figure} $figures {
  foreach {key label} {fanout "largest fanout" slew "largest slew" clock_pin_slew "largest clock pin slew"} {
    say [format "  %s %s at %s" $clock_name $label [string map {\\ {}} [lindex [dict get $figure $key] 1]]]
  }
}
say [format "  %-28s %12.2f  at the default activity" "clock group power (mW)" [expr {$clock_power * 1e3}]]

# Write the keys for scripts, for clk
set clk_figures [dict get $figures clk]
say ""
say [format "KEY mean_ns %.4f" $mean]
say [format "KEY skew_ns %.4f" [expr {$latest - $earliest}]]
say [format "KEY port_distance_ns %.4f" [expr {abs($port_distance)}]]
say [format "KEY any_distance_ns %.4f" [expr {abs($any_distance)}]]
say [format "KEY sram_margin_ns %s" [expr {$worst_margin eq "" ? "none" : [format %.4f $worst_margin]}]]
say [format "KEY max_slew_ps %.1f" [expr {[lindex [dict get $clk_figures slew] 0] * 1e3}]]
say [format "KEY clock_pin_slew_ps %.1f" [expr {[lindex [dict get $clk_figures clock_pin_slew] 0] * 1e3}]]
say [format "KEY max_fanout %d" [lindex [dict get $clk_figures fanout] 0]]
say [format "KEY buffers %d" [tcl::mathop::+ {*}[lmap {master count} [dict get $clk_figures masters] {
  expr {[string match *lgcp* $master] ? 0 : $count} }]]]
say [format "KEY dummy_loads %d" [dict get $clk_figures dummy_loads]]
say [format "KEY clock_power_mw %.3f" [expr {$clock_power * 1e3}]]
close $report
