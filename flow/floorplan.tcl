# Floorplan
source flow/common.tcl
read_views
read_verilog $out/1_synth.v
link_design $design
read_flow_sdc
source flow/rc.tcl

# Remove synthesis buffers
# ABC's buffers are sized for a guessed load, so they go before placement and the repair
# after placement buffers the real wires. With no argument remove_buffers takes every
# buffer, which is right only here, before any clock tree exists.
remove_buffers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Swap in scan flops
# The swap must come before the power grid, since scan_replace crashes on a gridded IHP block
set_dft_config -max_length $scan_max_length -clock_mixing no_mix \
  -scan_enable_name_pattern scan_en -scan_in_name_pattern "scan_in\[{}\]" \
  -scan_out_name_pattern "scan_out\[{}\]"
report_dft_config
scan_replace

# Measure the start area
# Cells count without synthesis buffers and with scan flops, as placement starts
set cell_count 0
set cell_area 0.0
set macro_area 0.0
set macro_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macro_insts $inst
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# Both outlines are fixed in the settings. A partition's netlist must start placement
# inside its utilization window, and the top's stack of strips must fit its height.
set row_height 3.78
proc snap {value grid} {
  expr {int(floor($value / $grid + 1e-9)) * $grid}
}
set start_utilization [expr {100 * ($cell_area + $macro_area) / \
  (($die_width - 2 * $core_margin_x) * ($die_height - 2 * $core_margin_y))}]
if {[info exists utilization_window]} {
  lassign $utilization_window lowest highest
  if {$start_utilization < $lowest || $start_utilization > $highest} {
    puts [format "Error: the netlist starts at %.1f%% utilization, outside %s%% to %s%%" \
      $start_utilization $lowest $highest]
    exit 1
  }
}
if {[llength $block_modules]} {
  set strip [[lindex $macro_insts 0] getMaster]
  set strip_width [expr {[$strip getWidth] / double($dbu)}]
  set strip_height [expr {[$strip getHeight] / double($dbu)}]
  set stack [expr {4 * $strip_height + 3 * $partition_channel + $north_margin + $south_margin}]
  if {$stack > $die_height + 1e-6} {
    puts [format "Error: four strips of %.2f um with their channels need %.2f um, the die is %.2f um" \
      $strip_height $stack $die_height]
    exit 1
  }
}
set core_area [list $core_margin_x $core_margin_y \
  [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_area -site CoreSite
set core_area_um2 [expr {($die_width - 2 * $core_margin_x) * ($die_height - 2 * $core_margin_y)}]
set report [open $out/reports/floorplan_cells.txt w]
puts $report [format "cells %d\ncell_area_um2 %.0f\nmacro_area_um2 %.0f\ndie_um %.2f %.2f\ncore_area_um2 %.0f\nutilization_pct %.1f" \
  $cell_count $cell_area $macro_area $die_width $die_height $core_area_um2 \
  [expr {100 * ($cell_area + $macro_area) / $core_area_um2}]]
close $report
puts [format "Start: %d cells, %.0f um2; macros %.0f um2; die %.2f x %.2f um; utilization %.1f%%" \
  $cell_count $cell_area $macro_area $die_width $die_height [expr {100 * ($cell_area + $macro_area) / $core_area_um2}]]

# Tracks
# Metal1 to Metal5 share one 0.48 um by 0.42 um grid, which matches the cells' pin grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal [join $routing_layers -]

# Give each tie cell at most eight loads
repair_tie_fanout -separation 5 -max_fanout 8 [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
repair_tie_fanout -separation 5 -max_fanout 8 [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]

# Place the SRAM row
# The SRAMs stand west to east in the order given, against the north edge of the core in
# R0, so that their pins on the south edge face the logic band
if {[info exists macro_order]} {
  set row {}
  foreach wrapper $macro_order {
    set match [lsearch -all -inline -glob [lmap inst $macro_insts { $inst getName }] "$wrapper*"]
    if {[llength $match] != 1} {
      error "SRAM row: $wrapper matches [llength $match] macros"
    }
    lappend row [$block findInst [lindex $match 0]]
  }
  if {[llength $row] != [llength $macro_insts]} {
    error "SRAM row: [llength $macro_insts] macros found, [llength $row] placed"
  }
  set row_width [expr {($macro_gap * ([llength $row] - 1))}]
  foreach inst $row {
    set row_width [expr {$row_width + [[$inst getMaster] getWidth] / double($dbu)}]
  }
  set core_width [expr {$die_width - 2 * $core_margin_x}]
  set x [snap [expr {$core_margin_x + ($core_width - $row_width) / 2}] 0.48]
  set top [expr {$die_height - $core_margin_y}]
  foreach inst $row {
    set master [$inst getMaster]
    set y [snap [expr {$top - [$master getHeight] / double($dbu)}] 0.005]
    $inst setOrient $macro_orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "Placed %s at %.2f %.2f" [$inst getName] $x $y]
    set x [snap [expr {$x + [$master getWidth] / double($dbu) + $macro_gap + 0.479}] 0.48]
  }

  # Block the narrow gaps between SRAMs, which only invite congestion at their mouths
  set lowest $top
  foreach inst $row {
    set lowest [expr {min($lowest, [[$inst getBBox] yMin] / double($dbu))}]
  }
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set x0 [expr {[[$west getBBox] xMax] / double($dbu)}]
    set x1 [expr {[[$east getBBox] xMin] / double($dbu)}]
    odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($lowest * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($top * $dbu)}]
  }
}

# Stack the partitions
# Each origin sits on the track grid, so the partitions' pins meet the top's tracks. The
# first two by name stand north and end a channel short of the east edge, the other
# two start after the west channel and end west of the keep-out
if {[info exists partition_channel]} {
  set partitions [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $macro_insts]
  set y [expr {$die_height - $north_margin}]
  set index 0
  foreach inst $partitions {
    set y [snap [expr {$y - $strip_height}] 0.42]
    if {$index < 2} {
      set x [snap [expr {$die_width - $east_channel - $strip_width}] 0.48]
    } else {
      set x [snap $west_channel 0.48]
    }
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "Placed %s at %.2f %.2f" [$inst getName] $x $y]
    set y [expr {$y - $partition_channel}]
    incr index
  }

  # Keep cells out of the channels between partitions
  # A buffer placed in such a channel can only leave it at either end, and the first top
  # route overflowed in the west channel on the wires of repair buffers placed there
  set stacked [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $partitions]
  foreach lower [lrange $stacked 0 end-1] upper [lrange $stacked 1 end] {
    set x0 [expr {max([[$lower getBBox] xMin], [[$upper getBBox] xMin])}]
    set x1 [expr {min([[$lower getBBox] xMax], [[$upper getBBox] xMax])}]
    odb::dbBlockage_create $block $x0 [[$lower getBBox] yMax] $x1 [[$upper getBBox] yMin]
  }

  # Close the keep-out
  # A hard placement blockage keeps cells out, and an obstruction on every routing and cut
  # layer keeps signal wires, vias and the power grid out
  lassign $keepout_fraction fx0 fy0 fx1 fy1
  set keepout [lmap value [list [expr {$fx0 * $die_width}] [expr {$fy0 * $die_height}] \
    [expr {$fx1 * $die_width}] [expr {$fy1 * $die_height}]] { expr {round($value * $dbu)} }]
  foreach inst $partitions {
    if {[[$inst getBBox] xMax] > [lindex $keepout 0] && [[$inst getBBox] yMin] < [lindex $keepout 3]} {
      error "[$inst getName] reaches into the keep-out"
    }
  }
  odb::dbBlockage_create $block {*}$keepout
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      odb::dbObstruction_create $block $layer {*}$keepout
    }
  }
}

# Cut rows under macros
# The sideways halo covers the whole gap between two SRAMs, since rows there would form
# channels that no supply strap reaches
cut_rows -halo_width_x $macro_gap -halo_width_y $macro_halo

write_db $out/2_floorplan.odb
