# Clock alignment at the top, on the routed database
#
# The flat budgets count every partition port time from the mean clock arrival at the
# partition's registers, and the top's port budgets from the mean at the top's own. The
# clock tree stage balances the top's register tree against the partitions' pins on
# placement estimates at the slow corner. In run t09 those read the long feeds 0.6 ns and
# the register tree 0.3 ns late against the extraction, and the tree aimed at the model's
# latest register, not the mean, so that after routing the top's registers came 0.55 ns
# after the partitions' at slow and 0.17 ns at fast: three output minimums exceeded their
# budgets in flat timing (runs f04, f05). Its beam registers also came up to 0.4 ns before
# the top's mean, which left the beam minimum no room for the shift.
#
# This stage measures the routed clock trees on the extraction (flow/extract.tcl), spread
# by corner as sign-off spreads it, and the partitions' mean register latency from their
# latency files (flow/latency.tcl), both at nominal delay. It then adds and removes pad
# buffers only, each clock in three steps:
#   1. the feeds of early partitions are padded to the latest partition's mean;
#   2. the pads between the clock port and the register tree are removed or added until
#      the top's mean comes align_offset after the partitions' mean at slow;
#   3. the leaves of top registers that launch into a partition input and come more than
#      align_window before the top's mean are padded to the mean, as far as the hold slack
#      of their inputs and the setup slack of their outputs allow;
#   4. the feed of a partition whose capturing registers still come more than
#      align_capture_late after its mean at slow is padded, as far as its launching
#      registers stay align_launch_early after its mean at fast.
# The changed nets are routed again. Figures before and the expected figures after are
# written to reports/clock_align.txt; the finish stage and sign-off measure the result.
source flow/common.tcl
source flow/cts_top.tcl
source flow/settings/$::env(LEVEL).align.tcl

# Sign-off's cell views at both corners, as the timing models and flat timing read them
read_lef $tech_lef
read_lef $std_lef
foreach lef [list {*}[macro_lefs] {*}$block_lefs] {
  read_lef $lef
}
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $signoff_std_lib($corner)
  foreach lib [list {*}[macro_libs $corner] {*}[dict get $block_libs_by_corner $corner]] {
    read_liberty -corner $corner $lib
  }
}
read_db $out/6_route.odb
set ::clock_tree_built 1
read_flow_sdc
source flow/rc.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $routing_layers -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $out/reports/clock_align.txt w]
proc note {text} {
  global report
  puts $text
  puts $report $text
}

# The extraction, spread by corner
foreach corner {slow fast} {
  set spread [dict get {slow 1.12 fast 0.88} $corner]
  set nominal [open $out/6_route.spef]
  set scaled [open $out/6_route_$corner.spef w]
  set written 0
  while {[gets $nominal line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF$} $line]} {
      set line "*C_UNIT $spread PF"
      set written 1
    }
    puts $scaled $line
  }
  close $nominal
  close $scaled
  if {!$written} {
    error "$out/6_route.spef has no *C_UNIT 1 PF line to scale"
  }
  read_spef -corner $corner $out/6_route_$corner.spef
}

# Partition latency by corner
proc block_latency {clock corner} {
  global block_latency_by_corner
  set file [open [dict get $block_latency_by_corner $corner]]
  set text [read $file]
  close $file
  if {![regexp -line "^$clock (\\S+) \\d+\$" $text -> value]} {
    error "partition latency file for $corner has no line for $clock"
  }
  return $value
}

# Nominal arrival at a pin: the slow corner's is the latest, the fast corner's the earliest
proc arrival {pin corner} {
  set value [get_property [get_pins $pin] [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "no clock arrival at $pin"
  }
  return [expr {double($value)}]
}

# Worst slack over pins, with the constraints' derates
proc worst_slack {pins side} {
  set worst 1e9
  foreach pin $pins {
    set value [get_property $pin [expr {$side eq "setup" ? "slack_max" : "slack_min"}]]
    if {$value ne "" && $value ne "INF" && $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

# The top's registers of a clock, with their clock pins
proc top_registers {clock} {
  set result {}
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} continue
    dict set result [$inst getName] [get_full_name $pin]
  }
  return $result
}

# Top registers that launch into a partition's inputs or capture its outputs:
# {launch {register {instances}} capture {register {instances}}}
proc facing_registers {clock registers} {
  set facing {launch {} capture {}}
  foreach inst [block_instances] {
    set name [$inst getName]
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set pin [get_pins -quiet $name/[[$iterm getMTerm] getName]]
      if {$pin eq ""} continue
      if {[$iterm isInputSignal]} {
        lappend inputs $pin
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs $pin
      }
    }
    foreach role {launch capture} cells [list [get_fanin -to $inputs -startpoints_only -only_cells -flat] \
      [get_fanout -from $outputs -endpoints_only -only_cells -flat]] {
      foreach cell $cells {
        set db_inst [sta::sta_to_db_inst $cell]
        if {$db_inst eq "NULL"} continue
        set cell_name [$db_inst getName]
        if {[dict exists $registers $cell_name]} {
          dict set facing $role $cell_name [concat [expr {[dict exists $facing $role $cell_name] ? \
            [dict get $facing $role $cell_name] : {}}] $name]
        }
      }
    }
  }
  return $facing
}

# The chain of pads between a clock port and its register tree, from the port on
proc head_pads {clock} {
  global block
  set port [$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
  set net [$port getNet]
  set chain {}
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match tree_${clock}_pad* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    lappend chain $next
    set net [[$next findITerm X] getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1} break
  }
  return $chain
}

# The register tree's first cell on the clock port's net
proc tree_head {clock} {
  global block
  set port [$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
  foreach iterm [[$port getNet] getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && [string match tree_${clock}_* $name]} {
      return [$iterm getInst]
    }
  }
  error "clock $clock: no register tree on the port's net"
}

# Remove one pad: its loads move to its input net. Returns the input net's name.
proc remove_pad {inst} {
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
  return [$in getName]
}

# Mean delay of a pad buffer at each corner, from the pads already in the trees: each pad
# whose driver is a pad of the same cell
proc pad_delay {cell} {
  global block
  set sums {slow 0.0 fast 0.0}
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $cell || ![string match *_pad* [$inst getName]]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set previous [$driver getInst]
    if {[[$previous getMaster] getName] ne $cell || ![string match *_pad* [$previous getName]]} continue
    foreach corner {slow fast} {
      dict set sums $corner [expr {[dict get $sums $corner] + [arrival [$inst getName]/X $corner] \
        - [arrival [$previous getName]/X $corner]}]
    }
    incr count
  }
  if {$count < 10} {
    error "only $count pads of $cell follow another: too few to measure its delay"
  }
  return [dict create slow [expr {[dict get $sums slow] / $count}] fast [expr {[dict get $sums fast] / $count}] count $count]
}

# Figures of one clock: partition means, the top's mean, and each partition's facing
# registers against its mean, at both corners
proc report_clock {clock title partition_means top_arrivals facing} {
  note "$title"
  foreach corner {slow fast} {
    set top_mean [expr {[tcl::mathop::+ {*}[dict values [dict get $top_arrivals $corner]]] / [dict size [dict get $top_arrivals $corner]]}]
    note [format "  %s: top registers' mean %.3f ns" $corner $top_mean]
    dict for {key mean} [dict get $partition_means $corner] {
      set instance [lindex [split $key /] 0]
      set line [format "    %-14s mean %.3f ns, top's mean %+.3f ns after it" $instance $mean [expr {$top_mean - $mean}]]
      foreach role {launch capture} {
        set offsets [lsort -real [facing_offsets $facing $role $instance $top_arrivals $corner $mean]]
        append line [format ", %d %s %+.3f to %+.3f ns" [llength $offsets] $role [lindex $offsets 0] [lindex $offsets end]]
      }
      note $line
    }
  }
}

# Offsets of one partition's facing registers of one role from its mean
proc facing_offsets {facing role instance top_arrivals corner mean} {
  set offsets {}
  dict for {register instances} [dict get $facing $role] {
    if {$instance in $instances} {
      lappend offsets [expr {[dict get $top_arrivals $corner $register] - $mean}]
    }
  }
  return $offsets
}

# Slack first, with the constraints' derates; then nominal delay for the arrivals
set slack_setup {}
set slack_hold {}
foreach clock $align_clocks {
  dict for {register clock_pin} [top_registers $clock] {
    set inputs {}
    set outputs {}
    foreach pin [get_pins -quiet -of_objects [get_cells $register]] {
      if {[get_full_name $pin] eq $clock_pin} continue
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
    dict set slack_hold $register [worst_slack $inputs hold]
    dict set slack_setup $register [worst_slack $outputs setup]
  }
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0

set touched {}
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held [$inst getName]
  }
}
global_route -start_incremental
set pad [pad_delay $align_pad_buffer]
note [format "Pad %s: %.4f ns at slow, %.4f ns at fast (mean of %d pads)" $align_pad_buffer \
  [dict get $pad slow] [dict get $pad fast] [dict get $pad count]]
set pad_index 0

foreach clock $align_clocks {
  set registers [top_registers $clock]
  set facing [facing_registers $clock $registers]
  set keys [lsearch -all -inline -not -exact [dict keys [dict get $block_clock_feeds $clock]] root]
  set means {}
  set top_arrivals {}
  foreach corner {slow fast} {
    set latency [block_latency $clock $corner]
    foreach key $keys {
      dict set means $corner $key [expr {[arrival $key $corner] + $latency}]
    }
    dict for {register clock_pin} $registers {
      dict set top_arrivals $corner $register [arrival $clock_pin $corner]
    }
  }
  report_clock $clock "Clock $clock before alignment" $means $top_arrivals $facing

  # 1. Pad the early partitions' feeds to the latest
  set latest [tcl::mathfunc::max {*}[dict values [dict get $means slow]]]
  foreach key $keys {
    set count [expr {int(floor(($latest - [dict get $means slow $key]) / [dict get $pad slow] + 0.5))}]
    if {$count <= 0} continue
    set iterm [[$block findInst [lindex [split $key /] 0]] findITerm [lindex [split $key /] 1]]
    set last [[[$iterm getNet] getFirstOutput] getInst]
    lappend touched [[[$last findITerm A] getNet] getName]
    pad_ahead $last $count $align_pad_buffer align_${clock}_feed
    foreach corner {slow fast} {
      dict set means $corner $key [expr {[dict get $means $corner $key] + $count * [dict get $pad $corner]}]
    }
    note "Step 1, $key: $count pads ahead of [$last getName]"
  }

  # 2. Bring the top's mean to align_offset after the partitions' mean at slow
  set partition_mean [expr {[tcl::mathop::+ {*}[dict values [dict get $means slow]]] / [llength $keys]}]
  set top_mean [expr {[tcl::mathop::+ {*}[dict values [dict get $top_arrivals slow]]] / [dict size $registers]}]
  set shift [expr {$partition_mean + $align_offset - $top_mean}]
  set count [expr {int(floor(abs($shift) / [dict get $pad slow] + 0.5))}]
  if {$shift < 0 && $count > 0} {
    set chain [head_pads $clock]
    if {[llength $chain] < $count} {
      error [format "clock %s: the top's mean is %.3f ns late, and only %d pads stand ahead of its tree" \
        $clock [expr {-$shift}] [llength $chain]]
    }
    foreach inst [lrange $chain end-[expr {$count - 1}] end] {
      note "Step 2: [$inst getName] removed"
      lappend touched [remove_pad $inst]
    }
    set sign -1
  } elseif {$count > 0} {
    set head [tree_head $clock]
    lappend touched [[[$head findITerm A] getNet] getName]
    pad_ahead $head $count $align_pad_buffer align_${clock}_tree
    note "Step 2: $count pads ahead of [$head getName]"
    set sign 1
  } else {
    set sign 0
  }
  foreach corner {slow fast} {
    dict for {register time} [dict get $top_arrivals $corner] {
      dict set top_arrivals $corner $register [expr {$time + $sign * $count * [dict get $pad $corner]}]
    }
  }
  note [format "Step 2: the top's mean moves %+.3f ns at slow" [expr {$sign * $count * [dict get $pad slow]}]]

  # 3. Pad the leaves of early launching registers to the top's mean
  set top_mean [expr {[tcl::mathop::+ {*}[dict values [dict get $top_arrivals slow]]] / [dict size $registers]}]
  set leaves {}
  dict for {register instances} [dict get $facing launch] {
    set early [expr {$top_mean - [dict get $top_arrivals slow $register]}]
    if {$early <= $align_window} continue
    set clock_iterm [sta::sta_to_db_pin [get_pins [dict get $registers $register]]]
    set driver [[$clock_iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      note [format "Step 3, %s: %.3f ns early, but its clock net has no buffer to pad" $register $early]
      continue
    }
    set leaf [$driver getInst]
    if {![dict exists $leaves [$leaf getName]] || $early > [dict get $leaves [$leaf getName]]} {
      dict set leaves [$leaf getName] $early
    }
  }
  set padded 0
  dict for {leaf_name early} $leaves {
    set leaf [$block findInst $leaf_name]
    set count [expr {int(floor($early / [dict get $pad slow] + 0.5))}]
    # Every register on the leaf moves: keep each one's hold and setup slack
    set sinks {}
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [[$iterm getInst] getName]
      }
    }
    set hold 1e9
    set setup 1e9
    foreach sink $sinks {
      if {[dict exists $slack_hold $sink]} {
        set hold [expr {min($hold, [dict get $slack_hold $sink])}]
        set setup [expr {min($setup, [dict get $slack_setup $sink])}]
      }
    }
    set by_hold [expr {int(floor(($hold - $align_hold_floor) / ([dict get $pad fast] * 1.05)))}]
    set by_setup [expr {int(floor(($setup - $align_setup_floor) / ([dict get $pad slow] * 1.05)))}]
    set allowed [expr {min($count, $by_hold, $by_setup)}]
    if {$allowed < $count} {
      note [format "Step 3, %s: %.3f ns early, %d pads wanted, %d allowed (hold %.3f ns, setup %.3f ns)" \
        $leaf_name $early $count $allowed $hold $setup]
    }
    if {$allowed <= 0} continue
    lappend touched [[[$leaf findITerm A] getNet] getName]
    pad_ahead $leaf $allowed $align_pad_buffer align_${clock}_leaf
    incr padded $allowed
    foreach sink $sinks {
      foreach corner {slow fast} {
        if {[dict exists $top_arrivals $corner $sink]} {
          dict set top_arrivals $corner $sink [expr {[dict get $top_arrivals $corner $sink] + $allowed * [dict get $pad $corner]}]
        }
      }
    }
  }
  note "Step 3: [dict size $leaves] leaves of launching registers early, $padded pads"

  # 4. Pad the feeds of partitions whose capturing registers come late
  # as far as the earliest launching register at fast allows
  foreach key $keys {
    set instance [lindex [split $key /] 0]
    set late [tcl::mathfunc::max {*}[facing_offsets $facing capture $instance $top_arrivals slow [dict get $means slow $key]]]
    set early [tcl::mathfunc::min {*}[facing_offsets $facing launch $instance $top_arrivals fast [dict get $means fast $key]]]
    set wanted [expr {int(ceil(($late - $align_capture_late) / [dict get $pad slow]))}]
    if {$wanted <= 0} continue
    set allowed [expr {min($wanted, int(floor(($early - $align_launch_early) / [dict get $pad fast])))}]
    note [format "Step 4, %s: capture up to %+.3f ns at slow, launch from %+.3f ns at fast: %d pads wanted, %d allowed" \
      $key $late $early $wanted $allowed]
    if {$allowed <= 0} continue
    set iterm [[$block findInst $instance] findITerm [lindex [split $key /] 1]]
    set last [[[$iterm getNet] getFirstOutput] getInst]
    lappend touched [[[$last findITerm A] getNet] getName]
    pad_ahead $last $allowed $align_pad_buffer align_${clock}_feed
    foreach corner {slow fast} {
      dict set means $corner $key [expr {[dict get $means $corner $key] + $allowed * [dict get $pad $corner]}]
    }
  }
  report_clock $clock "Clock $clock after alignment, expected" $means $top_arrivals $facing
}
close $report

# Place the new pads and route the changed nets
detailed_placement
foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
foreach net [$block getNets] {
  if {[string match align_* [$net getName]]} {
    lappend touched [$net getName]
  }
}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $out/reports/clock_align_drc.rpt -drc_report_iter_step 10 \
  -droute_end_iter $route_end_iteration -verbose 1
write_db $out/6_clock.odb
