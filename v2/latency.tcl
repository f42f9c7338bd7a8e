# Partition clock latency by register group
# Times one routed partition at one corner as flow/latency.tcl does: sign-off's cell views,
# no derate, no port driver and the finish stage's extraction spread by corner. Writes one
# line "GROUP MEAN_NS REGISTERS" for every clk register, the registers that capture the
# clk input ports and the registers that launch the clk output ports.
source flow/settings/dbf_partition.tcl
source flow/kit.tcl
set database $::env(LATENCY_DATABASE)
set nominal_spef $::env(LATENCY_SPEF)
set corner $::env(LATENCY_CORNER)
set result_file $::env(LATENCY_OUT)
foreach file [list $database $nominal_spef] {
  if {![file readable $file]} {
    puts "Error: $file is missing"
    exit 1
  }
}
puts "Timing $database at $corner"

# Read views, database and constraints
read_lef $tech_lef
read_lef $std_lef
foreach lef [macro_lefs] {
  read_lef $lef
}
read_liberty $signoff_std_lib($corner)
foreach lib [macro_libs $corner] {
  read_liberty $lib
}
read_db $database
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
set ::clock_tree_built 1
foreach file $sdc_func {
  read_sdc $file
}
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Spread the nominal extraction to the corner
set spread [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set scaled_spef [file rootname $result_file].spef
set nominal [open $nominal_spef]
set scaled [open $scaled_spef w]
while {[gets $nominal line] >= 0} {
  if {[regexp {^\*C_UNIT 1 PF$} $line]} {
    set line "*C_UNIT $spread PF"
    set spread_written 1
  }
  puts $scaled $line
}
close $nominal
close $scaled
if {![info exists spread_written]} {
  puts "Error: $nominal_spef has no *C_UNIT 1 PF line to scale"
  exit 1
}
read_spef $scaled_spef
file delete $scaled_spef

set clock [get_clocks clk]
set start [get_property [lindex [get_property $clock sources] 0] arrival_max_rise]
if {$start eq "" || $start eq "INF" || $start eq "-INF"} {
  set start 0.0
}

# Return the clock arrival at a register's clock pin, in ns after the clock port
proc latency {pin} {
  global start
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || $time eq "INF" || $time eq "-INF"} {
    puts "Error: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  expr {$time - $start}
}

# Return the clock pin of the register that owns a data pin
proc clock_pin {pin} {
  set cell [get_cells -of_objects $pin]
  foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $candidate is_register_clock]} {
      return $candidate
    }
  }
  return ""
}

# Every clk register, SRAMs left out
set groups {}
foreach pin [get_pins [all_registers -clock clk -clock_pins]] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} continue
  dict set groups registers [get_full_name $pin] [latency $pin]
}

# Port registers
# The clk data ports are every port but the clocks, resets, ring and scan ports. The port
# registers are the first registers that each input reaches through logic, and the last
# ones that reach each output.
set skipped {clk ring_clk rst_n ring_rst_n ring_* scan_*}
proc data_ports {direction} {
  global skipped
  set ports {}
  foreach port [get_ports -filter "direction == $direction"] {
    set name [get_full_name $port]
    set keep 1
    foreach pattern $skipped {
      if {[string match $pattern $name]} {
        set keep 0
      }
    }
    if {$keep} {
      lappend ports $name
    }
  }
  return $ports
}

# Walk the logic from nets to registers, forward to data pins or back to outputs
proc port_registers {nets direction} {
  global macros
  set registers {}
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
      set clock_pin [clock_pin $pin]
      if {$clock_pin ne ""} {
        if {$direction eq "backward" || ![get_property $pin is_register_clock]} {
          dict set registers [get_full_name $clock_pin] 1
        }
        continue
      }
      foreach other [get_pins -quiet -of_objects $cell -filter "direction == $next_direction"] {
        lappend next [get_nets -of_objects $other]
      }
    }
    set nets $next
  }
  dict keys $registers
}

foreach {group direction ports} [list input_registers forward [data_ports input] \
    output_registers backward [data_ports output]] {
  set nets [lmap port $ports { get_nets $port }]
  foreach clock_pin [port_registers $nets $direction] {
    dict set groups $group $clock_pin [latency [get_pins $clock_pin]]
  }
}

# Write the means
set result [open $result_file w]
foreach group {registers input_registers output_registers} {
  if {![dict exists $groups $group]} {
    puts "Error: no $group found"
    exit 1
  }
  set times [dict values [dict get $groups $group]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $result [format "%s %.4f %d" $group $mean [llength $times]]
  puts [format "%s at %s: mean clk latency %.4f ns over %d" $group $corner $mean [llength $times]]
}
close $result
