# Flat timing across both levels

proc stop {message} {
  puts "FLAT ERROR: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc require_file {path what} {
  if {![file isfile $path]} {
    stop "$what $path is missing"
  }
}

# Capture a command's messages and stop on an error or a warning
proc checked {what command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    stop "$what: $result"
  }
  if {[regexp -line {^(Warning|Error).*$} $messages line]} {
    stop "$what: $line"
  }
  return $result
}

# Settings
set start_time [clock milliseconds]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set out [setting FLAT_OUT]
set top_netlist [setting FLAT_TOP_NETLIST]
set top_parasitics [setting FLAT_TOP_PARASITICS]
set partition_netlist [setting FLAT_PARTITION_NETLIST]
set partition_spef [setting FLAT_PARTITION_SPEF]
set instances {u_partition0 u_partition1 u_partition2 u_partition3}
puts "Flat timing of dbf_top in $mode mode at the $corner corner"
if {$top_parasitics ni {extracted estimated skipped}} {
  stop "FLAT_TOP_PARASITICS is $top_parasitics, not extracted, estimated or skipped"
}
if {$top_parasitics ne "extracted"} {
  puts "Development run: the top's parasitics are $top_parasitics, so this run is no sign-off result"
}

# Kit views and the mode's constraints
# FLAT_SETTINGS names another speed grade's settings of the top
set settings [expr {[info exists ::env(FLAT_SETTINGS)] ? $::env(FLAT_SETTINGS) : "flow/settings/dbf_top.tcl"}]
source $settings
source flow/kit.tcl
if {$mode ni {func shift} || ![info exists signoff_std_lib($corner)] || $corner eq "typ"} {
  stop "no mode $mode or corner $corner"
}
set sdc_files [expr {$mode eq "func" ? $sdc_func : $sdc_shift}]
set libraries [list $signoff_std_lib($corner) {*}[macro_libs $corner]]

# Check the inputs
foreach path $libraries {
  require_file $path "Liberty"
}
foreach path $sdc_files {
  require_file $path "constraint file"
}
require_file $top_netlist "top netlist"
require_file $partition_netlist "partition netlist"
require_file $partition_spef "partition parasitics"
if {$top_parasitics ne "skipped"} {
  set top_spef [setting FLAT_TOP_SPEF]
  require_file $top_spef "top parasitics"
}
file mkdir $out

# Read the cells and SRAMs of this corner only
puts "Reading [llength $libraries] Liberty files"
foreach path $libraries {
  checked "reading $path" {read_liberty $path}
}

# Link the top with the partition netlist
puts "Linking $top_netlist with $partition_netlist"
checked "reading $top_netlist" {read_verilog $top_netlist}
checked "reading $partition_netlist" {read_verilog $partition_netlist}
if {![checked "linking dbf_top" {link_design -no_black_boxes dbf_top}]} {
  stop "dbf_top does not link"
}
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || [get_property $cell ref_name] ne "dbf_partition"} {
    stop "the top has no dbf_partition instance $instance"
  }
  if {![llength [get_cells -quiet $instance/*]]} {
    stop "$instance is empty after linking"
  }
}
set blocks [get_cells -quiet -filter "ref_name == dbf_partition" *]
if {[llength $blocks] != [llength $instances]} {
  stop "the top holds [llength $blocks] dbf_partition instances, not [llength $instances]"
}

# Read each level's parasitics, the partition's once for every instance
if {$top_parasitics ne "skipped"} {
  puts "Reading the top's parasitics ($top_parasitics) from $top_spef"
  checked "reading $top_spef" {read_spef $top_spef}
}
foreach instance $instances {
  puts "Reading $partition_spef for $instance"
  checked "reading $partition_spef" {read_spef -path $instance $partition_spef}
}

# Count the nets left without parasitics
# Outputs that drive no load (the tree builder's dummy loads, unused SRAM ports) are left
# out. A net that crosses the boundary counts as the top's, so that a run without the
# top's parasitics can still hold the partitions to every net.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {top 0 partition 0}
set unannotated_names {top {} partition {}}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
    set section driver
  } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
    set section load
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
    set driver $name
    if {$section eq "load"} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      stop "cannot find the unannotated driver $name"
    }
    set loaded 0
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
        set loaded 1
      }
    }
    $iterator finish
    if {!$loaded} continue
    set level [expr {[string match u_partition*/* $name] ? "partition" : "top"}]
    dict incr unannotated $level
    dict lappend unannotated_names $level $name
  } elseif {[regexp {^  (\S+)$} $line -> name] && $section eq "load"} {
    set inside [expr {[regexp {^(u_partition\d+)/} $driver -> instance] && [string match $instance/* $name]}]
    set level [expr {$inside ? "partition" : "top"}]
    dict incr unannotated $level
    dict lappend unannotated_names $level $name
  } elseif {$line ne ""} {
    stop "cannot read the annotation report line '$line'"
  }
}
puts "Nets without parasitics: [dict get $unannotated top] in the top, [dict get $unannotated partition] in the partitions"
foreach level {top partition} {
  foreach name [lrange [dict get $unannotated_names $level] 0 9] {
    puts "  $name"
  }
}
if {[dict get $unannotated partition]} {
  stop "[dict get $unannotated partition] partition nets have no parasitics"
}
if {$top_parasitics ne "skipped" && [dict get $unannotated top]} {
  stop "[dict get $unannotated top] top nets have no parasitics"
}

# Read the constraints against the built clock trees
# The SDC measures the mean clock arrival for its port delays only once the trees are
# marked as built. Its warnings are kept for the record: the top's bound to the
# partitions' reset pins names hierarchical pins, which a flat netlist has no paths to.
set ::clock_tree_built 1
set sdc_warnings {}

# Hide the partitions' registers while the constraints are read
# The top's port delays count from the mean clock arrival at the top's own registers, as
# in the top's sign-off, where the partitions are macros. Over every register of the flat
# design that mean was 0.045 ns earlier at the fast corner (run f02).
rename sta::all_registers sta::all_registers_flat
proc sta::all_registers {args} {
  set registers {}
  foreach object [sta::all_registers_flat {*}$args] {
    if {![regexp {^u_partition\d+/} [get_full_name $object]]} {
      lappend registers $object
    }
  }
  return $registers
}
foreach path $sdc_files {
  puts "Reading $path"
  sta::redirect_string_begin
  set failed [catch {read_sdc $path} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    stop "reading $path: $result"
  }
  foreach line [split $messages "\n"] {
    if {[string match Error* $line]} {
      stop "reading $path: $line"
    }
    if {[string match Warning* $line]} {
      lappend sdc_warnings $line
    }
  }
}
rename sta::all_registers {}
rename sta::all_registers_flat sta::all_registers
set_propagated_clock [all_clocks]
if {![info exists reset_bound]} {
  stop "the constraints set no reset_bound"
}

# Check the derates and read the uncertainties as the session holds them
write_sdc -digits 4 $out/constraints.sdc
set constraint_file [open $out/constraints.sdc]
set constraints [read $constraint_file]
close $constraint_file
foreach {side factor} {early 0.9500 late 1.0500} {
  set both [regexp -line "^set_timing_derate -$side $factor\$" $constraints]
  set cells [regexp -line "^set_timing_derate -cell_delay -$side $factor\$" $constraints]
  set nets [regexp -line "^set_timing_derate -net_delay -$side $factor\$" $constraints]
  if {!$both && !($cells && $nets)} {
    stop "the constraints set no $side derate of $factor on cells and nets"
  }
}
foreach clock {clk ring_clk} {
  foreach side {setup hold} {
    if {![regexp -line "^set_clock_uncertainty -$side (\\S+) $clock\$" $constraints -> value]} {
      stop "the constraints give $clock no $side uncertainty"
    }
    dict set uncertainty $clock $side $value
  }
  set period($clock) [expr {[[lindex [get_clocks $clock] 0] period] * 1e9}]
}

# Find the mean clock arrival at each instance's registers
# The port budgets count from this mean, the middle of early and late arrival at every
# register except the SRAMs, as the constraints' own reference does.
puts "Timing the design"
# A register's time is its latency: a falling edge's arrival counts from the clock's fall.
# In runs f01 to f05 each level's figure was one register's, the last read, not the mean.
foreach clock {clk ring_clk} {
  set clock_object [lindex [get_clocks $clock] 0]
  foreach edge {rise fall} {
    set edge_time [expr {$edge eq "fall" ? [lindex [$clock_object waveform] 1] * 1e9 : 0.0}]
    foreach pin [all_registers -clock_pins -${edge}_clock $clock] {
      if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} continue
      set name [get_full_name $pin]
      set level [expr {[regexp {^(u_partition\d+)/} $name -> instance] ? $instance : "dbf_top"}]
      set time [expr {([get_property $pin arrival_min_$edge] + [get_property $pin arrival_max_$edge]) / 2 - $edge_time}]
      dict lappend arrivals [list $level $clock] $time
    }
  }
}
foreach level [concat dbf_top $instances] {
  foreach clock {clk ring_clk} {
    if {![dict exists $arrivals [list $level $clock]]} {
      stop "$level has no register on $clock"
    }
    set times [dict get $arrivals [list $level $clock]]
    dict set mean_arrival $level $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
}

# Sort a partition port into its budget group
proc port_group {port} {
  foreach {pattern group} {
    {^beam_} beam_* {^elem_} elem_* {^tlm_} tlm_* {^ring_in_} ring_in_* {^ring_out_} ring_out_*
    {^scan_in} scan_in* {^scan_out} scan_out* {^scan_en$} scan_en {^scan_mode$} scan_mode
    {^(rst_n|ring_rst_n)$} reset {^(clk|ring_clk)$} clock
  } {
    if {[regexp $pattern $port]} {
      return $group
    }
  }
  stop "partition port $port belongs to no budget group"
}

# Pick a port's clock
proc port_clock {port} {
  expr {[regexp {^(ring_|scan_in\[4\]|scan_out\[4\])} $port] ? "ring_clk" : "clk"}
}

# Worst of a property over pins, none where no path passes
proc worst {pins properties pick} {
  set values {}
  foreach pin $pins {
    foreach property $properties {
      set value [get_property $pin $property]
      if {[string is double -strict $value] && abs($value) < 1e6} {
        lappend values $value
      }
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::$pick {*}$values]
}

proc figure {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.3f $value]
}

# Measure every partition port
# Slack is read on the leaf pins beyond the port (the partition's port buffer for an
# input, the top's loads for an output), which no other path reaches. The boundary time
# is what the budget bounds, counted from the instance's mean clock arrival: the
# arrival at the input buffer, or for an output the time that the top needs after the
# output buffer.
set port_file [open $out/ports.txt w]
foreach instance $instances {
  foreach pin [get_pins $instance/*] {
    set port [get_property $pin name]
    set group [port_group $port]
    set direction [get_property $pin direction]
    set near {}
    set far {}
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {![$other is_leaf]} continue
      set inside [string match $instance/* [get_full_name $other]]
      if {$direction eq "input" && $inside && [$other is_load]} {
        lappend far $other
      } elseif {$direction eq "output" && !$inside && [$other is_load]} {
        lappend far $other
      } elseif {$direction eq "output" && $inside && [$other is_driver]} {
        lappend near $other
      }
    }
    $iterator finish
    set setup [worst $far slack_max min]
    set hold [worst $far slack_min min]
    set late ""
    set early ""
    set clock [port_clock $port]
    set mean [dict get $mean_arrival $instance $clock]
    if {$group eq "clock"} {
      set setup ""
      set hold ""
      set late [dict get $mean_arrival $instance $port]
    } elseif {$group eq "reset"} {
      set start [worst [list [sta::find_pin $port]] {arrival_max_rise arrival_max_fall} max]
      set arrival [worst $far {arrival_max_rise arrival_max_fall} max]
      if {$start ne "" && $arrival ne ""} {
        set late [expr {$arrival - $start}]
      }
    } elseif {$direction eq "input"} {
      set arrival [worst $far {arrival_max_rise arrival_max_fall} max]
      set late [expr {$arrival eq "" ? "" : $arrival - $mean}]
      set arrival [worst $far {arrival_min_rise arrival_min_fall} min]
      set early [expr {$arrival eq "" ? "" : $arrival - $mean}]
    } else {
      set arrival [worst $near {arrival_max_rise arrival_max_fall} max]
      if {$arrival ne "" && $setup ne ""} {
        set late [expr {$period($clock) + $mean - [dict get $uncertainty $clock setup] - $arrival - $setup}]
      }
      set arrival [worst $near {arrival_min_rise arrival_min_fall} min]
      if {$arrival ne "" && $hold ne ""} {
        set early [expr {$mean + [dict get $uncertainty $clock hold] - $arrival + $hold}]
      }
    }
    puts $port_file "PORT $instance $port $group $direction [figure $setup] [figure $hold] [figure $late] [figure $early]"
  }
}
close $port_file

# Report the worst paths, overall and through each group's worst port
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 3 > $out/hold_paths.txt
set port_file [open $out/ports.txt]
set worst_ports {}
foreach line [split [read -nonewline $port_file] "\n"] {
  lassign $line - instance port group - setup hold
  foreach {side slack} [list max $setup min $hold] {
    if {$slack eq "-"} continue
    if {![dict exists $worst_ports $group $side] || $slack < [lindex [dict get $worst_ports $group $side] 0]} {
      dict set worst_ports $group $side [list $slack $instance/$port]
    }
  }
}
close $port_file
set path_file [open $out/port_paths.txt w]
close $path_file
dict for {group sides} $worst_ports {
  dict for {side worst_port} $sides {
    report_checks -path_delay $side -through [get_pins [lindex $worst_port 1]] -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 >> $out/port_paths.txt
  }
}

# Summarize the session
set summary [open $out/summary.txt w]
puts $summary "MODE $mode"
puts $summary "CORNER $corner"
puts $summary "TOP_PARASITICS $top_parasitics"
puts $summary "TOP_NETLIST $top_netlist"
puts $summary "TOP_SPEF [expr {$top_parasitics eq "skipped" ? "-" : $top_spef}]"
puts $summary "PARTITION_NETLIST $partition_netlist"
puts $summary "PARTITION_SPEF $partition_spef"
puts $summary "UNANNOTATED_TOP [dict get $unannotated top]"
puts $summary "UNANNOTATED_PARTITION [dict get $unannotated partition]"
puts $summary "RESET_BOUND [format %.3f $reset_bound]"
foreach level [concat dbf_top $instances] {
  foreach clock {clk ring_clk} {
    puts $summary "MEAN_ARRIVAL $level $clock [format %.3f [dict get $mean_arrival $level $clock]]"
  }
}
foreach side {max min} name {SETUP HOLD} {
  puts $summary "${name}_WORST [format %.3f [expr {[sta::worst_slack_cmd $side] * 1e9}]]"
  puts $summary "${name}_TNS [format %.3f [expr {[sta::total_negative_slack_cmd $side] * 1e9}]]"
}
foreach line $sdc_warnings {
  puts $summary "SDC_WARNING $line"
}
set status_file [open /proc/self/status]
regexp -line {^VmHWM:\s+(\d+) kB} [read $status_file] -> peak
close $status_file
puts $summary "RUNTIME_S [expr {([clock milliseconds] - $start_time) / 1000}]"
puts $summary "PEAK_MEMORY_MB [expr {$peak / 1024}]"
close $summary
puts "Wrote $out/summary.txt and $out/ports.txt"
