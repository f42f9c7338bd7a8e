# Clock balance plan on the routed partition
source flow/settings/$::env(LEVEL).tcl
source flow/kit.tcl
set out $::env(BUILD_DIR)
set input $::env(CLOCK_ECO_INPUT)
set plan_file $out/$::env(CLOCK_ECO_PLAN)
set_thread_count $::env(NUM_CORES)

# Read sign-off's cell views at both corners
read_lef $tech_lef
read_lef $std_lef
foreach lef [macro_lefs] {
  read_lef $lef
}
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $signoff_std_lib($corner)
  foreach lib [macro_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $out/$input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the constraints as the latency files are written
# No port driver and no derate, so that the slow corner's late arrival and the fast
# corner's early arrival are the two latencies that the targets name
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
set ::clock_tree_built 1
foreach file $sdc_func {
  read_sdc $file
}
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Extract as the finish stage does, and spread by corner
# This session only plans. Extraction drops the router's patches, so the changes are
# written to a file and made on a fresh copy of the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/clock_eco.spef
foreach {corner spread} {slow 1.12 fast 0.88} {
  set nominal [open $out/clock_eco.spef]
  set scaled [open $out/clock_eco_$corner.spef w]
  while {[gets $nominal line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF$} $line]} {
      set line "*C_UNIT $spread PF"
    }
    puts $scaled $line
  }
  close $nominal
  close $scaled
  read_spef -corner $corner $out/clock_eco_$corner.spef
  file delete $out/clock_eco_$corner.spef
}

# Targets
# Release 1.0's mean register latency at each corner, from its latency files
foreach corner {slow fast} {
  set figures [open v2/latency_1.0/$corner.txt]
  foreach line [split [read $figures] "\n"] {
    if {[lindex $line 0] eq "registers"} {
      set target($corner) [lindex $line 1]
    }
  }
  close $figures
}
set skew_aim 0.230

# Slack floors
# This session times without the port driver and read setup 0.04 ns above sign-off in a
# trial, and hold within 1 ps. A resize that takes either below its floor, or below the
# start where that is lower, is undone.
set setup_floor 0.370
set hold_floor 0.070

# Balance settings
# A resize that leaves a register clock pin over 150 ps of slew at slow is not offered,
# which keeps sign-off's typical limit of 150 ps well clear
set slew_limit 0.150
set buffer_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set balance_rounds 2
set balance_moves 200
puts [format "Clock ECO: targets %.4f ns at slow, %.4f ns at fast" $target(slow) $target(fast)]

# Return a pin's arrival at slow (late) or fast (early)
proc arrival {pin corner} {
  set time [get_property $pin [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]]
  if {$time eq "" || $time eq "INF" || $time eq "-INF"} {
    puts "Error: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  return $time
}

# Return a buffer's or gate's clock input
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master] && ![string match sg13g2_*lgcp* $master]
      && ![string match sg13g2_dlygate* $master]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Walk the clk tree
# Every buffer gets the indices of the registers below it, and every register its
# clock pin. SRAM clock pins are left out of the figures, as the latency files do.
set register_pins {}
proc walk {net gated} {
  global register_pins below gated_buffers macros
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[clock_input $inst] eq $iterm && [output_net $inst] ne "NULL"} {
      set master [[$inst getMaster] getName]
      set inner [walk [output_net $inst] [expr {$gated || [string match *lgcp* $master]}]]
      if {[string match sg13g2_buf_* $master]} {
        dict set below [$inst getName] $inner
        if {$gated} {
          dict set gated_buffers [$inst getName] 1
        }
      }
      lappend found {*}$inner
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] getName] ni $macros} {
      lappend register_pins [get_pins [$inst getName]/CLK]
      lappend found [expr {[llength $register_pins] - 1}]
    }
  }
  return $found
}
set below {}
set gated_buffers {}
walk [$block findNet clk] 0
set count [llength $register_pins]
puts "Clock ECO: $count clk registers below [dict size $below] buffers"

# Read every register's arrival at both corners
proc read_arrivals {} {
  global register_pins times
  foreach corner {slow fast} {
    set times($corner) [lmap pin $register_pins { arrival $pin $corner }]
  }
}

# Return the mean and skew at both corners
proc figures {slow fast} {
  set count [llength $slow]
  list [expr {[tcl::mathop::+ {*}$slow] / $count}] [expr {[tcl::mathop::+ {*}$fast] / $count}] \
    [expr {[tcl::mathfunc::max {*}$slow] - [tcl::mathfunc::min {*}$slow]}] \
    [expr {[tcl::mathfunc::max {*}$fast] - [tcl::mathfunc::min {*}$fast]}]
}

proc report_state {label} {
  global times
  lassign [figures $times(slow) $times(fast)] mean_slow mean_fast skew_slow skew_fast
  puts [format "Clock ECO: %s mean %.4f %.4f ns, skew %.4f %.4f ns (slow, fast)" $label \
    $mean_slow $mean_fast $skew_slow $skew_fast]
}

# Return the worst setup slack at slow and hold slack at fast, derated as sign-off does
proc worst_slack {} {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set slack [list [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}] \
    [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]]
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  return $slack
}

proc report_slack {label} {
  lassign [worst_slack] setup hold
  puts [format "Clock ECO: %s worst setup slack at slow %.4f ns, hold slack at fast %.4f ns" $label $setup $hold]
}

read_arrivals
report_state "start"
report_slack "start"
lassign [worst_slack] setup hold
set setup_floor [expr {min($setup_floor, $setup)}]
set hold_floor [expr {min($hold_floor, $hold)}]

# Ring synchronizer
# v2/clock_reach.tcl hangs the far ring_clk sinks on a buffer halfway from their leaf,
# which puts them a leaf and a buffer late. The buffer is fed instead from the ring_clk
# tree net whose own arrival leaves the sinks nearest the mean of the ring_clk registers.
set ring_pins [get_pins [all_registers -clock ring_clk -clock_pins]]
set ring_mean [expr {[tcl::mathop::+ {*}[lmap pin $ring_pins { arrival $pin slow }]] / [llength $ring_pins]}]
proc distance {iterm box} {
  global dbu
  set other [$iterm getBBox]
  expr {(abs([$other xCenter] - ([$box xMin] + [$box xMax]) / 2) + abs([$other yCenter] - ([$box yMin] + [$box yMax]) / 2)) / double($dbu)}
}
set plan [open $plan_file w]
foreach inst [$block getInsts] {
  if {![string match clock_reach_* [$inst getName]]} continue
  set input [clock_input $inst]
  set old_net [$input getNet]
  set sinks [lmap iterm [[output_net $inst] getITerms] {
    expr {[$iterm isInputSignal] ? [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] : [continue]}
  }]
  set sink_time [tcl::mathfunc::max {*}[lmap pin $sinks { arrival $pin slow }]]
  set old_driver [$old_net getFirstOutput]
  set old_time [arrival [get_pins [[$old_driver getInst] getName]/[[$old_driver getMTerm] getName]] slow]
  set stage [expr {$sink_time - $old_time}]
  set box [$inst getBBox]
  set reach [expr {[distance $old_driver $box] + 100.0}]
  puts [format "Clock ECO: %s drives sinks at %.4f ns, %.4f ns after %s, against the ring_clk mean %.4f ns" \
    [$inst getName] $sink_time $stage [$old_net getName] $ring_mean]
  set best ""
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match *ring_clk* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] > 7 || [distance $driver $box] > $reach} continue
    set time [arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slow]
    set miss [expr {$time + $stage - $ring_mean}]
    if {$best eq "" || abs($miss) < abs([lindex $best 1])} {
      set best [list $net $miss]
    }
  }
  lassign $best net miss
  if {$net eq $old_net} {
    puts [format "Clock ECO: %s stays on %s, sinks %+.4f ns from the mean" [$inst getName] [$net getName] \
      [expr {$sink_time - $ring_mean}]]
    continue
  }
  puts [format "Clock ECO: %s moves from %s to %s, sinks expected %+.4f ns from the mean" \
    [$inst getName] [$old_net getName] [$net getName] $miss]
  puts $plan [list move_input [$inst getName] [$net getName]]
}

# Weigh each size by its clock power
# One ungated leaf is sized through every size at the default activity, and each resize
# is charged the difference. A gated branch switches only while its enable is on, so a
# smaller buffer there earns nothing, while a larger one is charged in full. A trial
# that credited both kept 0.07 mW by this measure and lost 0.04 mW at the workload.
proc clock_power {} {
  expr {[lindex [sta::design_power [sta::find_scene slow]] 15] * 1e3}
}
set start_power [clock_power]
foreach name [dict keys $below] {
  if {[string match clkbuf_leaf_*_clk_regs $name] && [[[$block findInst $name] getMaster] getName] eq "sg13g2_buf_8"} {
    set probe $name
    break
  }
}
foreach size $buffer_sizes {
  replace_cell $probe $size
  set size_power($size) [expr {[clock_power] - $start_power}]
}
replace_cell $probe sg13g2_buf_8
puts [format "Clock ECO: clock power %.3f mW at the default activity, sizes %s on %s" $start_power \
  [join [lmap size $buffer_sizes { format "%s %+.4f" $size $size_power($size) }] ", "] $probe]

# Measure each resize
# A buffer's new size shifts the registers below it by about the change at its own
# output, so each size is timed once and the balance below works on those shifts
proc measure_moves {} {
  global below gated_buffers barred buffer_sizes register_pins slew_limit times block size_power
  set moves {}
  dict for {name indices} $below {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![llength $indices] || ![info exists size_power($master)] || [dict exists $barred $name]} continue
    set pins [lmap index $indices { lindex $register_pins $index }]
    set before_slow [tcl::mathop::+ {*}[lmap index $indices { lindex $times(slow) $index }]]
    set before_fast [tcl::mathop::+ {*}[lmap index $indices { lindex $times(fast) $index }]]
    foreach size $buffer_sizes {
      if {$size eq $master} continue
      replace_cell $name $size
      set slow [expr {([tcl::mathop::+ {*}[lmap pin $pins { arrival $pin slow }]] - $before_slow) / [llength $pins]}]
      set fast [expr {([tcl::mathop::+ {*}[lmap pin $pins { arrival $pin fast }]] - $before_fast) / [llength $pins]}]
      set slew [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]]
      replace_cell $name $master
      if {$slew <= $slew_limit} {
        set power [expr {$size_power($size) - $size_power($master)}]
        if {[dict exists $gated_buffers $name]} {
          set power [expr {max(0.0, $power)}]
        }
        lappend moves [list $name $size $slow $fast $power]
      }
    }
  }
  return $moves
}

# Score a state: the distance of both means from release 1.0's, skew above the aim, and
# clock power above the start less a small margin
proc cost {mean_slow mean_fast skew_slow skew_fast power} {
  global target skew_aim power_margin
  expr {10.0 * (abs($mean_slow - $target(slow)) + abs($mean_fast - $target(fast)))
    + 3.0 * (max(0.0, $skew_slow - $skew_aim) + max(0.0, $skew_fast - $skew_aim))
    + 2.0 * max(0.0, $power + $power_margin)}
}
set power_margin 0.030

# Return the latest or earliest time among the registers outside a set
proc outside {order times members} {
  foreach index $order {
    if {![dict exists $members $index]} {
      return [lindex $times $index]
    }
  }
  return ""
}

# Choose resizes greedily on the measured shifts
proc choose_moves {moves limit power} {
  global below times count
  set slow $times(slow)
  set fast $times(fast)
  set members {}
  dict for {name indices} $below {
    set set {}
    foreach index $indices {
      dict set set $index 1
    }
    dict set members $name $set
  }
  set chosen {}
  set used {}
  for {set step 0} {$step < $limit} {incr step} {
    set sum_slow [tcl::mathop::+ {*}$slow]
    set sum_fast [tcl::mathop::+ {*}$fast]
    set current [cost [expr {$sum_slow / $count}] [expr {$sum_fast / $count}] \
      [expr {[tcl::mathfunc::max {*}$slow] - [tcl::mathfunc::min {*}$slow]}] \
      [expr {[tcl::mathfunc::max {*}$fast] - [tcl::mathfunc::min {*}$fast]}] $power]
    set order_slow [lsort -real -decreasing -indices $slow]
    set order_fast [lsort -real -decreasing -indices $fast]
    set rest {}
    set best ""
    foreach move $moves {
      lassign $move name size shift_slow shift_fast shift_power
      if {[dict exists $used $name]} continue
      set indices [dict get $below $name]
      if {![dict exists $rest $name]} {
        set set [dict get $members $name]
        dict set rest $name [list [outside $order_slow $slow $set] [outside [lreverse $order_slow] $slow $set] \
          [outside $order_fast $fast $set] [outside [lreverse $order_fast] $fast $set] \
          [tcl::mathfunc::max {*}[lmap index $indices { lindex $slow $index }]] \
          [tcl::mathfunc::min {*}[lmap index $indices { lindex $slow $index }]] \
          [tcl::mathfunc::max {*}[lmap index $indices { lindex $fast $index }]] \
          [tcl::mathfunc::min {*}[lmap index $indices { lindex $fast $index }]]]
      }
      lassign [dict get $rest $name] late_slow early_slow late_fast early_fast \
        inner_late_slow inner_early_slow inner_late_fast inner_early_fast
      set late_slow [expr {$late_slow eq "" ? $inner_late_slow + $shift_slow : max($late_slow, $inner_late_slow + $shift_slow)}]
      set early_slow [expr {$early_slow eq "" ? $inner_early_slow + $shift_slow : min($early_slow, $inner_early_slow + $shift_slow)}]
      set late_fast [expr {$late_fast eq "" ? $inner_late_fast + $shift_fast : max($late_fast, $inner_late_fast + $shift_fast)}]
      set early_fast [expr {$early_fast eq "" ? $inner_early_fast + $shift_fast : min($early_fast, $inner_early_fast + $shift_fast)}]
      set trial [cost [expr {($sum_slow + $shift_slow * [llength $indices]) / $count}] \
        [expr {($sum_fast + $shift_fast * [llength $indices]) / $count}] \
        [expr {$late_slow - $early_slow}] [expr {$late_fast - $early_fast}] [expr {$power + $shift_power}]]
      if {$trial < $current - 1e-5 && ($best eq "" || $trial < [lindex $best 0])} {
        set best [list $trial $move]
      }
    }
    if {$best eq ""} break
    lassign $best trial move
    lassign $move name size shift_slow shift_fast shift_power
    foreach index [dict get $below $name] {
      lset slow $index [expr {[lindex $slow $index] + $shift_slow}]
      lset fast $index [expr {[lindex $fast $index] + $shift_fast}]
    }
    set power [expr {$power + $shift_power}]
    lappend chosen $move
    dict set used $name 1
  }
  return $chosen
}

# Resize in rounds, each timed afresh, and undo a resize that breaks a slack floor
set barred {}
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set moves [measure_moves]
  set chosen [choose_moves $moves $balance_moves [expr {[clock_power] - $start_power}]]
  puts "Clock ECO: round $round measured [llength $moves] resizes and chose [llength $chosen]"
  if {![llength $chosen]} break
  foreach move $chosen {
    lassign $move name size shift_slow shift_fast shift_power
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    replace_cell $name $size
    lassign [worst_slack] setup hold
    if {$setup < $setup_floor || $hold < $hold_floor} {
      replace_cell $name $master
      dict set barred $name 1
      puts [format "Clock ECO: %s stays %s, since %s would leave setup %.4f ns and hold %.4f ns" $name $master \
        $size $setup $hold]
      continue
    }
    puts [format "Clock ECO: %s %s to %s, %d registers %+.4f %+.4f ns, %+.4f mW" $name \
      $master $size [llength [dict get $below $name]] $shift_slow $shift_fast $shift_power]
    puts $plan [list resize $name $size]
  }
  read_arrivals
  report_state "round $round"
  puts [format "Clock ECO: round %d clock power %.3f mW" $round [clock_power]]
}
close $plan

# Report the planned slack
report_slack "planned"
