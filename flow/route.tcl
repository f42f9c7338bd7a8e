# Routing
source flow/common.tcl

# Take the level's own route settings, where it has them
set route_settings flow/settings/$::env(LEVEL).route.tcl
if {[file exists $route_settings]} {
  source $route_settings
}
read_views
read_db $out/5_cts.odb
set ::clock_tree_built 1
read_flow_sdc
source flow/rc.tcl
set_propagated_clock [all_clocks]
set_dont_use $place_dont_use
unset_dont_use $cts_hold_cells
set_routing_layers -signal [join $routing_layers -]

# Widen the SRAMs' hold uncertainty for repair
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $macros} continue
  foreach iterm [$inst getITerms] {
    if {[string match *_CLK [[$iterm getMTerm] getName]]} {
      lappend sram_clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
if {[llength $sram_clock_pins]} {
  set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clock_pins
}

# Protect the input ports
# The partition's abstract carries no antenna figures, so the top cannot see the gates
# behind these pins. A diode beside each input's first gate covers the top's wire.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster [lindex $antenna_diode 0]]
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} continue
  set net [$port getNet]
  set gate ""
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set gate $iterm
      break
    }
  }
  if {$gate eq ""} continue
  set diode [odb::dbInst_create $block $diode_master diode_[regsub -all {\W} [$port getName] _]]
  set box [[$gate getInst] getBBox]
  $diode setLocation [$box xMin] [$box yMin]
  $diode setPlacementStatus PLACED
  [$diode findITerm [lindex $antenna_diode 1]] connect $net
}

# Protect the gates that a partition drives
# The partition's abstract has no diffusion figures for its outputs either, so each gate
# on a partition output gets a diode beside it as well
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $macros} continue
  foreach output [$inst getITerms] {
    set net [$output getNet]
    if {![$output isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach gate [$net getITerms] {
      if {![$gate isInputSignal] || [[[$gate getInst] getMaster] isBlock]} continue
      set name diode_[regsub -all {\W} "[[$gate getInst] getName]_[[$gate getMTerm] getName]" _]
      set diode [odb::dbInst_create $block $diode_master $name]
      set box [[$gate getInst] getBBox]
      $diode setLocation [$box xMin] [$box yMin]
      $diode setPlacementStatus PLACED
      [$diode findITerm [lindex $antenna_diode 1]] connect $net
    }
  }
}
detailed_placement
global_connect

# Global route
# Metal2 and Metal3 carry the cells' pin access, so the global router keeps more of their
# tracks in reserve. That halves detailed routing here, against one flat adjustment.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $out/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing global_route_built

# Repair on global-route parasitics
# Capacitance keeps a margin, since extraction reads a long net from an SRAM output above
# the pin's 60 fF limit where global-route parasitics read it below. Nets longer than
# 600 um are buffered whatever their estimate: run p08's extraction read a 1.15 mm net from
# a flop at 324 fF against the 300 fF limit that global-route parasitics kept it under.
set max_wire_length 600
repair_design -cap_margin $route_cap_margin -slew_margin $route_slew_margin -max_wire_length $max_wire_length
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/route_congestion_repair.rpt
# Setup repair here may buffer. With sizing only, the generators' multiply paths stayed at
# -0.387 ns (run p09), whose launch registers are clocked 0.34 ns after their capture
# registers; with buffering the same start reached -0.050 ns with 244 buffers.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 \
  -max_utilization $max_utilization
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $cts_hold_buffer_percent \
  -max_utilization $max_utilization
# Repair slew once more after hold repair: run p09's sign-off read 0.626 ns at an SRAM data
# pin (limit 0.595 ns) behind the delay cells that hold repair had just added
repair_design -cap_margin $route_cap_margin -slew_margin $route_slew_margin -max_wire_length $max_wire_length

# Drive far SRAM inputs from beside the pin
# That slew repair left run p10's two SRAM data pins over the limit: each hangs 270 um from
# the sg13g2_dlygate4sd3_1 that hold repair placed on the register's side, and global-route
# parasitics read the weak cell's wire under the limit. An input whose driver lies farther
# than sram_input_reach gets a buffer just below the pin, as the SRAM outputs do at the
# clock tree. The SRAM inputs' setup has over 3 ns to spare (run p09).
set dbu [$block getDbUnitsPerMicron]
set far_inputs 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macros} continue
  foreach input [$inst getITerms] {
    set net [$input getNet]
    if {![$input isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    set reach [expr {(abs([[$driver getBBox] xCenter] - [[$input getBBox] xCenter]) + \
      abs([[$driver getBBox] yCenter] - [[$input getBBox] yCenter])) / double($dbu)}]
    if {$reach < $sram_input_reach} continue
    set x [expr {[[$input getBBox] xCenter] / double($dbu)}]
    set y [expr {[[$inst getBBox] yMin] / double($dbu) - $macro_halo - 2.0}]
    insert_buffer -buffer_cell $sram_input_buffer -net [$net getName] \
      -load_pins [get_pins [$inst getName]/[[$input getMTerm] getName]] -location [list $x $y] \
      -buffer_name sram_input
    incr far_inputs
  }
}
puts "Buffered $far_inputs SRAM inputs driven from over $sram_input_reach um"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/route_congestion_timing.rpt

# Repair setup once more on the legalized routes
# Legalizing the first round's resized cells gave back 60 ps on the partition's worst
# paths (-0.105 to -0.166 ns), so a second round sizes against the rerouted nets
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 \
  -max_utilization $max_utilization -skip_buffering
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/route_congestion_second.rpt

# Repair antennas on the global routes
repair_antennas [lindex $antenna_diode 0] -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose
global_connect
if {[llength $sram_clock_pins]} {
  unset_clock_uncertainty -hold $sram_clock_pins
}
estimate_parasitics -global_routing
report_stage_timing global_route
write_guides $out/route.guide
write_db $out/6_global_route.odb

# Start detailed routing only when global routing nearly meets setup
set worst [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]
if {$worst < $route_setup_floor} {
  error [format "global route: setup slack %.3f ns is below %.3f ns, detailed routing not started" \
    $worst $route_setup_floor]
}

# Detailed route
detailed_route -output_drc $out/reports/route_drc.rpt -drc_report_iter_step 10 \
  -droute_end_iter $route_end_iteration -verbose 1

# Repair the antennas that remain, each round with a fresh route of the changed nets
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  if {![check_antennas -report_file $out/reports/route_antennas.txt]} break
  repair_antennas [lindex $antenna_diode 0] -iterations $antenna_iterations -ratio_margin $antenna_margin
  global_connect
  detailed_route -output_drc $out/reports/route_drc.rpt -drc_report_iter_step 10 \
    -droute_end_iter $route_end_iteration -verbose 1
}
check_antennas -report_file $out/reports/route_antennas.txt
check_placement -verbose

# Report
report_design_area
write_db $out/6_route.odb
