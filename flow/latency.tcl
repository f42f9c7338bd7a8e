# Partition clock latency at one corner, for the top's clock alignment
# The flat budgets count every port time from the mean clock arrival at the partition's
# registers (SRAMs left out). The timing model gives only the earliest and latest sink
# (min_ and max_clock_tree_path), and the latest lay 0.13 ns after the mean in run p12 at
# slow. This session writes the mean itself: nominal delay (no derate), the finish stage's
# extraction spread by corner as sign-off and the timing models spread it, one corner a
# session as for the models. Output: one line "CLOCK MEAN_NS SINKS" a clock.
source flow/common.tcl
read_lef $tech_lef
read_lef $std_lef
foreach lef [macro_lefs] {
  read_lef $lef
}
set corner $::env(VIEW)
read_liberty $signoff_std_lib($corner)
foreach lib [macro_libs $corner] {
  read_liberty $lib
}
read_db $out/7_final.odb
# As for the timing models, the ports take no driving cell: the top drives them
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
set ::clock_tree_built 1
foreach file $sdc_func {
  read_sdc $file
}
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# The same spread as the timing models (flow/views.tcl)
set spread [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set nominal [open $out/7_final.spef]
set scaled [open $out/latency_$corner.spef w]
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
  puts "Error: $out/7_final.spef has no *C_UNIT 1 PF line to scale"
  exit 1
}
read_spef $out/latency_$corner.spef
file delete $out/latency_$corner.spef

set result [open $out/${design}_$corner.latency w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set source [lindex [get_property $clock sources] 0]
  set start [get_property $source arrival_max_rise]
  if {$start eq "" || $start eq "INF" || $start eq "-INF"} {
    set start 0.0
  }
  set times {}
  foreach pin [get_pins -quiet [all_registers -clock $name -clock_pins]] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} continue
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || $time eq "INF" || $time eq "-INF"} {
      puts "Error: no clock arrival at [get_full_name $pin]"
      exit 1
    }
    lappend times [expr {$time - $start}]
  }
  if {[llength $times] == 0} {
    puts "Error: clock $name reaches no register"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $result [format "%s %.4f %d" $name $mean [llength $times]]
  puts [format "Partition %s at %s: mean register latency %.4f ns over %d registers" \
    $name $corner $mean [llength $times]]
}
close $result
