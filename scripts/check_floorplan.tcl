# Floorplan and scan check
# Holds a level's database and its flow settings to the floorplan and scan targets
set level $::env(LEVEL)
set settings $::env(SETTINGS)
set build build/$level
# DATABASE selects a later database than the placed one, such as the final one
set database $build/4_place.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
puts "Checking $database against $settings"

source $settings
source flow/kit.tcl
set failures 0
set checks 0

proc verdict {name problems {detail ""}} {
  global failures checks
  incr checks
  if {[llength $problems]} {
    incr failures
    puts "FAIL $name"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
  } else {
    puts "PASS $name $detail"
  }
}

# Targets
# The port tables and floorplan of the plan, independent of the settings under test
set target_layers {dbf_partition {Metal5 TopMetal1} dbf_top {TopMetal1 TopMetal2}}
lassign [dict get $target_layers $level] target_top_layer target_supply_layer
if {$level eq "dbf_partition"} {
  set target_sides {clk south rst_n west beam_* west tlm_* west ring_* west scan_* west elem_* east}
  set target_order {u_weights u_delay1 u_pulses u_delay2}
  set target_chains {clk 4 ring_clk 1}
} else {
  set target_sides {clk west rst_n west beam_* west elem_* east ring_* north scan_* south}
  set target_chains {clk 4 ring_clk 1}
}
set target_utilization 53.0
set utilization_tolerance 2.0
# Chains are balanced to about 1,000 flops, taken as within 5%
set target_max_chain 1050
set target_max_channel 30.0

# Load the placed design with one corner for the netlist queries
read_lef $tech_lef
read_lef $std_lef
foreach lef [list {*}[macro_lefs] {*}$block_lefs] {
  read_lef $lef
}
read_liberty $std_lib(slow)
foreach lib [list {*}[macro_libs slow] {*}[dict get $block_libs_by_corner slow]] {
  read_liberty $lib
}
read_db $database
foreach file $sdc_func {
  read_sdc $file
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [expr {[$die dx] / $dbu}]
set die_h [expr {[$die dy] / $dbu}]

# Settings against the targets
set problems {}
if {[lindex $routing_layers end] ne $target_top_layer} {
  lappend problems "signal routing ends on [lindex $routing_layers end], not $target_top_layer"
}
if {$supply_pin_layer ne $target_supply_layer} {
  lappend problems "supply pins on $supply_pin_layer, not $target_supply_layer"
}
if {[info exists die_width] && abs($die_width - $die_w) > 0.01} {
  lappend problems "width $die_width in the settings, $die_w in the database"
}
if {[info exists aspect_ratio] && abs($aspect_ratio - 2.0) > 0.01} {
  lappend problems "settings ask for an outline of $aspect_ratio:1, target 2:1"
}
if {$level eq "dbf_top" && abs($die_w / $die_h - 2.0) > 0.05} {
  lappend problems [format "outline %.0f x %.0f um is %.2f:1, target 2:1" $die_w $die_h [expr {$die_w / $die_h}]]
}
foreach {patterns side from to} $pin_sides {
  foreach pattern $patterns {
    if {![dict exists $target_sides $pattern]} {
      lappend problems "$pattern has no side in the port table"
    } elseif {[dict get $target_sides $pattern] ne $side} {
      lappend problems "$pattern set on the $side edge, the port table says [dict get $target_sides $pattern]"
    }
  }
}
verdict "settings: layers, outline and pin sides" $problems

# Utilization at the start of placement
# The partitions start at 53%, and the top's figure is reported only. Cells and macros over the core, without the buffers that placement repair adds (the
# synthesis buffers were removed at the floorplan)
# Fill and hold repair's delay cells are left out as well, so that a final database gives
# about the placed figures.
set start_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set placed_area [expr {$placed_area + $area}]
  if {[$inst getSourceType] eq "TIMING" && [string match sg13g2_buf_* [$master getName]]} continue
  if {[$inst getSourceType] eq "TIMING" && [string match sg13g2_dlygate* [$master getName]]} continue
  set start_area [expr {$start_area + $area}]
}
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set start [expr {100 * $start_area / $core_area}]
set placed [expr {100 * $placed_area / $core_area}]
set problems {}
if {$level eq "dbf_partition" && abs($start - $target_utilization) > $utilization_tolerance} {
  lappend problems [format "start %.1f%%, target %.0f%% +- %.0f" $start $target_utilization $utilization_tolerance]
}
verdict "utilization" $problems [format "(start %.1f%%, placed %.1f%%)" $start $placed]

# Pin sides in the database
proc edge_of {box} {
  global die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set problems {}
set placed_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected ""
  dict for {pattern side} $target_sides {
    if {[string match $pattern $name]} { set expected $side }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend problems "$name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set edge [edge_of $box]
  incr placed_pins
  if {$edge ne $expected} {
    lappend problems "$name on the $edge edge, expected $expected"
  }
}
verdict "pin sides" $problems "($placed_pins pins)"

# Macros
set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_insts $inst
  }
}
set macro_insts [lsort -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} $macro_insts]

# SRAM row: order, orientation, north edge, pins facing the logic
if {$level eq "dbf_partition"} {
  set problems {}
  set order [lmap inst $macro_insts { lindex [split [$inst getName] ./] 0 }]
  if {$order ne $target_order} {
    lappend problems "west to east: $order, target $target_order"
  }
  if {$macro_order ne $target_order} {
    lappend problems "settings order $macro_order, target $target_order"
  }
  foreach inst $macro_insts {
    set name [$inst getName]
    if {[$inst getOrient] ne "R0"} {
      lappend problems "$name is [$inst getOrient], not R0"
    }
    if {[$core yMax] - [[$inst getBBox] yMax] > 3.78 * $dbu} {
      lappend problems "$name stands [expr {([$core yMax] - [[$inst getBBox] yMax]) / $dbu}] um below the north edge"
    }
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set box [$mterm getBBox]
      if {[$box yMax] > 1.0 * $dbu} {
        lappend problems "$name/[$mterm getName] is not on the south edge of the SRAM"
        break
      }
    }
  }
  verdict "SRAM row" $problems "([llength $macro_insts] SRAMs, $order)"
}

# Routing and supply layers
set tech [ord::get_db_tech]
set top_number [[$tech findLayer $target_top_layer] getRoutingLevel]
set supply_number [[$tech findLayer $target_supply_layer] getRoutingLevel]
set problems {}
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set number [[$box getTechLayer] getRoutingLevel]
      if {$supply && $layer ne $target_supply_layer} {
        lappend problems "supply pin [$bterm getName] on $layer"
      } elseif {!$supply && $number > $top_number} {
        lappend problems "signal pin [$bterm getName] on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $supply_number} {
        lappend problems "[$net getName] has a strap on [$layer getName]"
        break
      }
    }
  }
}
verdict "routing layers" $problems "(signals to $target_top_layer, supply pins on $target_supply_layer)"

# Scan
# Every flop is a scan flop, and each clock's flops fit its chains
set problems {}
if {$scan_max_length > $target_max_chain} {
  lappend problems "settings allow chains of $scan_max_length"
}
if {$scan_chains ne $target_chains} {
  lappend problems "settings declare chains $scan_chains, target $target_chains"
}
set plain {}
set registers {}
set macro_names [lmap inst $macro_insts { $inst getName }]
foreach cell [all_registers -cells -edge_triggered] {
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {[get_full_name $cell] in $macro_names} continue
  dict set registers [get_full_name $cell] 1
  if {![string match sg13g2_sdf* $master]} {
    lappend plain [get_full_name $cell]
  }
}
if {[llength $plain]} {
  lappend problems "[llength $plain] flops without scan, first [lindex $plain 0]"
}
set chain_counts {}
foreach {clock chains} $target_chains {
  set count 0
  foreach cell [all_registers -cells -edge_triggered -clock $clock] {
    if {[dict exists $registers [get_full_name $cell]]} {
      incr count
    }
  }
  lappend chain_counts "$clock $count flops"
  if {$count > $chains * $target_max_chain} {
    lappend problems "$clock has $count flops for $chains chains of $target_max_chain"
  }
}
verdict "scan configuration" $problems "([join $chain_counts {, }])"

# Keep-out and partition channels at the top
if {$level eq "dbf_top"} {
  set keepout [list [expr {0.8 * $die_w}] 0.0 $die_w [expr {0.4 * $die_h}]]
  lassign $keepout kx0 ky0 kx1 ky1
  set problems {}
  if {$keepout_fraction ne {0.8 0.0 1.0 0.4}} {
    lappend problems "settings keep-out $keepout_fraction of the outline, target 0.8 0.0 1.0 0.4"
  }
  proc inside_keepout {box} {
    global kx0 ky0 kx1 ky1 dbu
    expr {[$box xMin] < $kx1 * $dbu && [$box xMax] > $kx0 * $dbu && [$box yMin] < $ky1 * $dbu && [$box yMax] > $ky0 * $dbu}
  }
  proc covers_keepout {box} {
    global kx0 ky0 kx1 ky1 dbu
    expr {[$box xMin] <= round($kx0 * $dbu) && [$box yMin] <= round($ky0 * $dbu) &&
          [$box xMax] >= round($kx1 * $dbu) && [$box yMax] >= round($ky1 * $dbu)}
  }
  foreach inst [$block getInsts] {
    if {[inside_keepout [$inst getBBox]]} {
      lappend problems "[$inst getName] lies in the keep-out"
    }
  }
  set placement_closed 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers_keepout [$blockage getBBox]]} {
      set placement_closed 1
    }
  }
  if {!$placement_closed} {
    lappend problems "no hard placement blockage covers the keep-out"
  }
  set closed_layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[covers_keepout $box]} {
      lappend closed_layers [[$box getTechLayer] getName]
    }
  }
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $closed_layers} {
      lappend problems "[$layer getName] is open over the keep-out"
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [inside_keepout $box]} {
          lappend problems "[$net getName] has a strap in the keep-out"
          break
        }
      }
    }
  }

  # Check signal wires and vias once the level is routed
  set routed_nets 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    incr routed_nets
    $paths begin [$net getWire]
    set inside 0
    while {!$inside && [$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        if {[inside_keepout [$path_shape cget -shape]]} {
          set inside 1
          break
        }
      }
    }
    if {$inside} {
      lappend problems "[$net getName] is routed through the keep-out"
    }
  }
  verdict "keep-out" $problems "([format %.0f [expr {$kx1 - $kx0}]] x [format %.0f [expr {$ky1 - $ky0}]] um, closed on [llength $closed_layers] layers, $routed_nets routed nets)"

  # Element pins above the keep-out
  set problems {}
  set element_pins 0
  foreach bterm [$block getBTerms] {
    if {![string match elem_* [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr element_pins
        if {[$box yMin] < round($ky1 * $dbu)} {
          lappend problems [format "%s at y = %.1f um, the keep-out ends at %.1f um" \
            [$bterm getName] [expr {[$box yMin] / $dbu}] $ky1]
        }
      }
    }
  }
  if {!$element_pins} {
    lappend problems "no elem_* pin"
  }
  verdict "element pins above the keep-out" $problems "($element_pins pins)"

  # Output channel east of the upper partitions
  # Each strip above the keep-out must stop short of the east edge, and the gap must hold
  # cells (the output buffers) and, once routed, every elem_* net
  set problems {}
  set channels {}
  foreach inst $macro_insts {
    set box [$inst getBBox]
    if {[$box yMin] < round($ky1 * $dbu) || [$box xMax] <= round($kx0 * $dbu)} continue
    set gap [expr {([$die xMax] - [$box xMax]) / $dbu}]
    set cells 0
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[[$other getMaster] isBlock] || [$other_box xMin] < [$box xMax] ||
          [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
      if {[[$other getMaster] getType] in {CORE CORE_BUFFER CORE_INVERTER}} {
        incr cells
      }
    }
    lappend channels [format "%s %.1f um, %d cells" [$inst getName] $gap $cells]
    if {$gap <= 0} {
      lappend problems "[$inst getName] reaches the east edge"
    } elseif {!$cells} {
      lappend problems [format "no cell in the %.1f um channel east of %s" $gap [$inst getName]]
    }
  }
  if {![llength $channels]} {
    lappend problems "no partition lies above the keep-out and east of its west edge"
  }
  if {$routed_nets} {
    foreach bterm [$block getBTerms] {
      if {[string match elem_* [$bterm getName]] && [[$bterm getNet] getWire] eq "NULL"} {
        lappend problems "[$bterm getName] is not routed"
      }
    }
  }
  verdict "east output channel" $problems "([join $channels {, }])"

  # Channels between partitions, at most 30 um
  set problems {}
  set widths {}
  foreach first $macro_insts {
    foreach second $macro_insts {
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a yMax] > [$b yMin] || [$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin]} continue
      set below 1
      foreach other $macro_insts {
        set c [$other getBBox]
        if {$other ne $first && $other ne $second && [$c yMin] >= [$a yMax] && [$c yMax] <= [$b yMin]} {
          set below 0
        }
      }
      if {!$below} continue
      set width [expr {([$b yMin] - [$a yMax]) / $dbu}]
      lappend widths [format "%s-%s %.1f" [$first getName] [$second getName] $width]
      if {$width > $target_max_channel} {
        lappend problems [format "%s to %s: %.1f um" [$first getName] [$second getName] $width]
      }
    }
  }
  verdict "partition channels" $problems "([join $widths {, }] um)"
}

# SRAM-facing flops without reset
# An asynchronous reset that clears an address, data or mask register inside the SRAM's
# hold window can move a write to another word, so no register in the fan-in of those
# pins may have a live reset
proc live_reset {cell} {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {RESET_B SET_B}} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return 1 }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {![string match sg13g2_tiehi [get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] name]]} {
        return 1
      }
    }
  }
  return 0
}
set problems {}
set traced 0
set srams 0
foreach inst $macro_insts {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  incr srams
  set pins [get_pins -quiet [list [$inst getName]/A_ADDR* [$inst getName]/A_DIN* [$inst getName]/A_BM* \
    [$inst getName]/B_ADDR* [$inst getName]/B_DIN* [$inst getName]/B_BM*]]
  foreach cell [get_fanin -to $pins -flat -only_cells -startpoints_only] {
    if {![dict exists $registers [get_full_name $cell]]} continue
    incr traced
    if {[live_reset $cell]} {
      lappend problems "[get_full_name $cell] has a reset and drives [$inst getName]"
    }
  }
}
if {$srams && !$traced} {
  lappend problems "no register found in front of any SRAM pin"
}
if {$srams} {
  verdict "SRAM address, data and mask registers without reset" $problems "($traced registers)"
}

# Core reset assertion
# The clk domain takes rst_n only through flops that sample it, so a reset asserted
# between clock edges can't clear an SRAM enable inside the macro's hold window. Every
# register input that rst_n reaches in functional mode must therefore be a data input.
# Paths that stop at the scan bypass, held by case analysis, end on no register.
# CORE_RESET_PORT names another port, to show the check failing on an asynchronous one.
set reset_port rst_n
if {[info exists ::env(CORE_RESET_PORT)]} {
  set reset_port $::env(CORE_RESET_PORT)
}
set_case_analysis 0 [get_ports scan_mode]
set problems {}
set samplers 0
foreach path [find_timing_paths -from [get_ports $reset_port] -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_property $path endpoint]
  set pin_name [get_property $pin lib_pin_name]
  if {$pin_name eq "D"} {
    incr samplers
  } elseif {$pin_name in {RESET_B SET_B}} {
    lappend problems "$reset_port reaches [get_full_name $pin] without a register"
  }
}
if {!$samplers} {
  lappend problems "$reset_port reaches no sampling register"
}
verdict "$reset_port sampled before it resets the clk domain" $problems "($samplers sampling registers)"

if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures of $checks"
  exit 1
}
puts "FLOORPLAN CHECK PASS: $checks checks"
