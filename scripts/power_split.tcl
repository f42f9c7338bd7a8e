# Register clock-pin power

foreach name {RUN OUT} {
  if {![info exists ::env($name)]} { puts "SPLIT ERROR: $name is not set"; exit 1 }
}
set run $::env(RUN)
set script $run/power/power.tcl
if {![file exists $script]} { puts "SPLIT ERROR: $script is missing"; exit 1 }

# Read the sign-off power run's own inputs from its script
namespace eval ::so {}
set found {}
set handle [open $script]
foreach line [split [read $handle] \n] {
  if {[regexp {^set ::so::(libs|odb|spef|annotate) } $line -> key]} {
    eval $line
    lappend found $key
  }
}
close $handle
foreach key {libs odb spef annotate} {
  if {$key ni $found} { puts "SPLIT ERROR: $script sets no ::so::$key"; exit 1 }
}
foreach file [concat $::so::libs [list $::so::odb $::so::spef $::so::annotate $run/power/ports.sdc]] {
  if {![file exists $file]} { puts "SPLIT ERROR: $file is missing"; exit 1 }
}

foreach lib $::so::libs { read_liberty $lib }
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
source $::so::annotate

# First pass: every instance as the workload drives it
set registers {}
array set power {}
array set is_register {}
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  set power($name) [sta::instance_power $inst [sta::cmd_scene]]
  # Registers and latches of the kit's library, by cell name; clock gates are not among them
  if {[regexp {^sg13g2_(s?df|s?dl[lh])} $cell]} {
    lappend registers $inst
    set is_register($name) 1
  }
}

# Second pass: each register with every pin but its clock held at its mean level. The
# levels are read first, since a change of activity is propagated again at the next read.
set levels {}
foreach inst $registers {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd]} continue
    if {[get_property $pin is_register_clock]} continue
    lappend levels $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin level} $levels { sta::set_power_pin_activity $pin 0 $level }
set held [expr {[llength $levels] / 2}]
set handle [open $::env(OUT) w]
puts $handle "instance\tcell\tinternal_w\tswitching_w\tleakage_w\tclock_pin_w"
set count 0
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  set clock_pin 0.0
  if {[info exists is_register($name)]} {
    set clock_pin [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]
  }
  puts $handle [join [list $name $cell {*}[lrange $power($name) 0 2] $clock_pin] \t]
  incr count
}
close $handle
puts "SPLIT instances $count registers [llength $registers] pins held $held"
