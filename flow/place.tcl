# Placement
source flow/common.tcl
load_stage 3_pdn.odb
set_dont_use $place_dont_use

# Place the logic once without pins
global_placement -skip_io -density $place_density

# Pins
# Each group of ports takes a stretch of one edge, given in the settings in terms of the
# outline, the macros and the keep-out
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die_w [expr {[[$block getDieArea] xMax] / $dbu}]
set die_h [expr {[[$block getDieArea] yMax] / $dbu}]
set core_y0 [expr {[[$block getCoreArea] yMin] / $dbu}]
set logic_top $die_h
set upper_west 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set logic_top [expr {min($logic_top, [[$inst getBBox] yMin] / $dbu - $macro_halo)}]
    set upper_west [expr {max($upper_west, [[$inst getBBox] xMin] / $dbu)}]
  }
}
if {[info exists keepout_fraction]} {
  set keepout_top [expr {[lindex $keepout_fraction 3] * $die_h}]
}
set edges {west left east right north top south bottom}
foreach {patterns side from to} $pin_sides {
  set names [lmap port [get_ports $patterns] { get_full_name $port }]
  set from [format %.2f [expr $from]]
  set to [format %.2f [expr $to]]
  set_io_pin_constraint -pin_names $names -region [dict get $edges $side]:$from-$to
}
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] \
  -min_distance $pin_spacing -min_distance_in_tracks

# Place the logic against the pins
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# Buffer the ports and repair
buffer_ports
repair_design
# Repair setup by sizing, swapping and cloning only. With buffering allowed, repair_timing
# strings chains of a dozen rebuffer cells on one path and then fails on it (-0.57 ns
# against -0.40 ns without, on the first netlist).
repair_timing -setup -repair_tns 100 -max_utilization $max_utilization -skip_buffering
detailed_placement
check_placement -verbose

# Connect the supplies of the cells that repair added
global_connect
estimate_parasitics -placement

# Report
report_design_area
report_stage_timing place
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/place_electrical.txt

write_db $out/4_place.odb
write_def $out/4_place.def
