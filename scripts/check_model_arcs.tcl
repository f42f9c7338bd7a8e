# Boundary arcs of a level, for its timing model check

proc stop {message} {
  puts "ARCS ERROR: $message"
  exit 1
}

foreach name {LEVEL CORNER DATABASE SPEF ARCS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set level $::env(LEVEL)
set corner $::env(CORNER)
set start_time [clock milliseconds]
source flow/settings/$level.tcl
source flow/kit.tcl
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 1}]

# Read the corner's views as the level's sign-off reads them
if {![info exists signoff_std_lib($corner)]} {
  stop "no sign-off cell library for the corner $corner"
}
set libraries [list $signoff_std_lib($corner) {*}[macro_libs $corner]]
if {[info exists ::env(BLOCK_MODEL)] && $::env(BLOCK_MODEL) ne ""} {
  lappend libraries $::env(BLOCK_MODEL)
}
foreach path [list {*}$libraries $::env(DATABASE) $::env(SPEF)] {
  if {![file isfile $path]} {
    stop "$path is missing"
  }
}
puts "Timing the boundary of $level at $corner"
foreach path $libraries {
  read_liberty $path
}
read_db $::env(DATABASE)

# Read the functional constraints without drivers and port delays
# The model leaves both to the level above, which drives the pins and gives the delays
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename $command ${command}_kept
  proc $command {args} {}
}
set ::clock_tree_built 1
foreach file $sdc_func {
  read_sdc $file
}
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename $command {}
  rename ${command}_kept $command
}
set_propagated_clock [all_clocks]
# Free scan_en as the models are written, so that its arcs are timed too
unset_case_analysis [get_ports scan_en]
read_spef $::env(SPEF)
set_clock_uncertainty 0 [all_clocks]

# Sort the ports
set clocks [lmap clock [all_clocks] { expr {[$clock is_virtual] ? [continue] : $clock}}]
set inputs {}
foreach port [all_inputs] {
  if {![sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend inputs $port
  }
}
set outputs [all_outputs]

# Find the net that drives an output port
proc port_load {port} {
  set iterator [[sta::get_port_pin $port] connected_pin_iterator]
  set load ""
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_driver] && [$pin is_leaf]} {
      set load [[$pin net] capacitance [sta::cmd_scene] max]
    }
  }
  $iterator finish
  return $load
}

# Time every boundary arc
# An input's setup margin is its data arrival less the capture clock's latency, plus the
# register's own setup time, and its hold margin the reverse, as the model's check arcs
# count them. An output's delay is its arrival after the launching clock edge at the pin.
proc ns {seconds} {
  format %.5f [expr {$seconds * 1e9}]
}
proc time_arcs {} {
  global clocks inputs outputs
  set found {}
  foreach clock $clocks {
    set name [get_name $clock]
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    foreach port $inputs {
      foreach transition {rise fall} {
        foreach side {max min} {
          set ends [sta::find_timing_paths -path_delay $side -${transition}_from $port -to $clock \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
          foreach end $ends {
            set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            set delay [expr {[$end data_arrival_time] - [$end target_clk_delay]}]
            set margin [expr {($side eq "max" ? $delay : -$delay) + [$end margin]}]
            set key [list input [get_name $port] $name ${check}_$edge $transition]
            if {![dict exists $found $key] || $margin > [dict get $found $key]} {
              dict set found $key $margin
            }
          }
        }
        set ends [sta::find_timing_paths -path_delay max -${transition}_from $port -to $outputs \
          -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach end $ends {
          set key [list through [get_name $port] [get_full_name [$end pin]] [$end end_transition] $transition]
          dict set found $key [$end data_arrival_time]
        }
      }
    }
    set waveform [$clock waveform]
    foreach port $outputs {
      foreach launch {rise fall} edge {rising falling} offset $waveform {
        foreach transition {rise fall} {
          set ends [sta::find_timing_paths -path_delay max -${launch}_from $clock -${transition}_to $port \
            -group_path_count 1 -endpoint_path_count 1]
          foreach end $ends {
            set key [list output [get_name $port] $name ${edge}_edge $transition]
            dict set found $key [expr {[$end data_arrival_time] - $offset}]
          }
        }
      }
    }
  }
  return $found
}

# Find each clock's earliest and latest arrival at the registers
# A hardened partition's clock pins are kept apart by their cell and pin, so that the
# check can add the partition's own insertion delay from its model. SRAMs have none.
proc time_clock_tree {} {
  global clocks block_modules
  set found {}
  foreach clock $clocks {
    set name [get_name $clock]
    set source [get_full_name [lindex [$clock sources] 0]]
    foreach transition {rise fall} offset [$clock waveform] {
      set arrivals {}
      foreach pin [all_registers -clock_pins -clock $name] {
        set reaching [lmap other [get_property $pin clocks] { get_name $other }]
        if {$name ni $reaching} continue
        if {[llength $reaching] > 1} {
          stop "[get_full_name $pin] is reached by the clocks $reaching"
        }
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        set sink [expr {[$master getName] in $block_modules ? [list [$master getName] [$pin port_name]] : {- -}}]
        set early [get_property $pin arrival_min_$transition]
        set late [get_property $pin arrival_max_$transition]
        if {[string is double -strict $early] && [string is double -strict $late]} {
          dict lappend arrivals $sink $early $late
        }
      }
      dict for {sink times} $arrivals {
        set early [expr {[tcl::mathfunc::min {*}$times] - $offset * 1e9}]
        set late [expr {[tcl::mathfunc::max {*}$times] - $offset * 1e9}]
        lappend found [list $source $name $transition {*}$sink [format %.5f $early] [format %.5f $late]]
      }
    }
  }
  return $found
}

# Time the arcs with the constraints' derates, then without them as the model has them
set derated [time_arcs]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set plain [time_arcs]
set clock_tree [time_clock_tree]

# Write the arcs
set arcs [open $::env(ARCS) w]
puts $arcs "LEVEL $level"
puts $arcs "CORNER $corner"
puts $arcs "SPEF $::env(SPEF)"
foreach path $libraries {
  puts $arcs "LIBERTY $path"
}
foreach port [concat [all_inputs] $outputs] {
  puts $arcs "PORT [get_name $port] [sta::port_direction $port]"
}
foreach port $outputs {
  puts $arcs "LOAD [get_name $port] [format %.6f [expr {[port_load $port] * 1e12}]]"
}
dict for {key value} $plain {
  set other [expr {[dict exists $derated $key] ? [ns [dict get $derated $key]] : "-"}]
  puts $arcs "ARC [join $key] [ns $value] $other"
}
foreach line $clock_tree {
  puts $arcs "CLOCKPIN [join $line]"
}
close $arcs
puts "Wrote [dict size $plain] arcs of [llength $inputs] inputs and [llength $outputs] outputs to $::env(ARCS)\
  in [expr {([clock milliseconds] - $start_time) / 1000}] s"
