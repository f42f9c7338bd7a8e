# Clock tree
source flow/common.tcl
load_stage 4_scan.odb
set_dont_use $place_dont_use

# Build the tree
# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters take at most 8
# sinks and the trunk gets a buffer at a fixed distance
repair_clock_inverters
if {[llength $block_modules]} {
  # At the top the project builds the tree and feeds the partitions' clock pins apart
  # from it (flow/cts_top.tcl): the tree builder gave run t03 1.8 ns of skew
  source flow/cts_top.tcl
  set block_clock_pins [detach_block_clocks]
  build_top_clock_trees
} else {
  clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
    -buf_list $cts_buffers -root_buf $cts_root_buffer -repair_clock_nets
}

# Clock the SRAMs early
# Only the SRAMs are handled here: a partition at the top is balanced by its view's
# insertion delay. The tree builder balances the SRAMs' clock pins against the registers with chains of
# delay buffers. Without them each SRAM is clocked about 0.5 ns early, which its inputs
# (over 3 ns of setup slack) can afford. Their hold, about 1 ns at the slow corner, then
# needs far fewer delay cells, and the read paths gain the same time.
proc is_sram {inst} {
  global macros
  expr {[[$inst getMaster] getName] in $macros}
}
proc feeds_only_macros {inst} {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal]} continue
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set sink [$load getInst]
      if {[is_sram $sink]} continue
      if {![string match delaybuf_* [$sink getName]] || ![feeds_only_macros $sink]} {
        return 0
      }
    }
  }
  return 1
}
set block [ord::get_db_block]
set sram_delays {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]] && [feeds_only_macros $inst]} {
    lappend sram_delays [$inst getName]
  }
}
puts "Removing [llength $sram_delays] delay buffers ahead of the SRAMs"
if {[llength $sram_delays]} {
  remove_buffers {*}$sram_delays
}

# Drive each SRAM's clock pins from a buffer just below them, so that the long wire from
# the tree does not reach the pins themselves. A two-port SRAM's two clock pins can hang
# on different leaves, so each leaf net gets its own buffer.
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![is_sram $inst]} continue
  set pins_by_net {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
    dict lappend pins_by_net [[$iterm getNet] getName] $iterm
  }
  set index 0
  dict for {net iterms} $pins_by_net {
    set pins [lmap iterm $iterms { get_pins [$inst getName]/[[$iterm getMTerm] getName] }]
    set x 0
    foreach iterm $iterms {
      set x [expr {$x + [[$iterm getBBox] xCenter]}]
    }
    set x [expr {$x / [llength $iterms] / double($dbu)}]
    set y [expr {[[$inst getBBox] yMin] / double($dbu) - $macro_halo - 2.0}]
    set net_option [expr {[llength $pins] > 1 ? [list -net $net] : {}}]
    insert_buffer -buffer_cell $cts_sram_buffer {*}$net_option -load_pins $pins -location [list $x $y] \
      -buffer_name clkbuf_[regsub -all {\W} [$inst getName] _]_$index
    incr index
  }
}

# Split clock nets over the fanout limit
# The tree builder can leave a gated clock's first buffer driving 16 leaf buffers (run
# p09), so every clock net with more than eight loads gets one buffer for each group of
# eight, which keeps its branches at equal depth
set fanout_limit 8
set cts_split_buffer sg13g2_buf_4
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $fanout_limit} continue
  set loads [lsort -command {apply {{a b} { expr {[[$a getBBox] xCenter] - [[$b getBBox] xCenter]} }}} $loads]
  set group 0
  for {set first 0} {$first < [llength $loads]} {incr first $fanout_limit} {
    set members [lrange $loads $first [expr {$first + $fanout_limit - 1}]]
    set x 0
    set y 0
    foreach iterm $members {
      set x [expr {$x + [[$iterm getBBox] xCenter]}]
      set y [expr {$y + [[$iterm getBBox] yCenter]}]
    }
    set location [list [expr {$x / [llength $members] / double($dbu)}] [expr {$y / [llength $members] / double($dbu)}]]
    set pins [lmap iterm $members { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    insert_buffer -buffer_cell $cts_split_buffer -net [$net getName] -load_pins $pins -location $location \
      -buffer_name clksplit_[regsub -all {\W} [$net getName] _]_$group
    incr group
  }
  puts "Split clock net [$net getName]: [llength $loads] loads into $group groups"
}

if {[llength $block_modules]} {
  feed_block_clocks $block_clock_pins
  align_port_registers
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
report_clock_skew -setup > $out/reports/cts_skew.txt
report_clock_skew -hold >> $out/reports/cts_skew.txt

# Read the constraints against the tree
# The port budgets count from the mean clock arrival at the registers, which the SDC
# measures only once the tree is marked as built
set ::clock_tree_built 1
estimate_parasitics -placement
read_flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing cts_built

# Widen the SRAMs' hold uncertainty for repair
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_sram $inst]} continue
  foreach iterm [$inst getITerms] {
    if {[string match *_CLK [[$iterm getMTerm] getName]]} {
      lappend sram_clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
if {[llength $sram_clock_pins]} {
  set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clock_pins
}

# Buffer the SRAM outputs that run far
# Some read registers sit 300 um from their SRAM. Extraction reads such a wire at about
# 80 fF against the output pin's 60 fF limit, where estimates give 35 fF, so a buffer
# beside the pin takes the wire.
foreach inst [$block getInsts] {
  if {![is_sram $inst]} continue
  foreach output [$inst getITerms] {
    set net [$output getNet]
    if {![$output isOutputSignal] || $net eq "NULL"} continue
    set x0 [[$output getBBox] xCenter]
    set x1 $x0
    set y0 [[$output getBBox] yCenter]
    set y1 $y0
    foreach load [$net getITerms] {
      set box [$load getBBox]
      set x0 [expr {min($x0, [$box xCenter])}]
      set x1 [expr {max($x1, [$box xCenter])}]
      set y0 [expr {min($y0, [$box yCenter])}]
      set y1 [expr {max($y1, [$box yCenter])}]
    }
    if {($x1 - $x0 + $y1 - $y0) / double($dbu) < $sram_output_reach} continue
    set x [expr {[[$output getBBox] xCenter] / double($dbu)}]
    set y [expr {[[$inst getBBox] yMin] / double($dbu) - $macro_halo - 2.0}]
    insert_buffer -buffer_cell $sram_output_buffer -net [$net getName] -location [list $x $y] \
      -buffer_name sram_output
  }
}

# Repair setup, then hold in both corners
# Setup repair keeps to sizing, swapping and cloning, as at placement. Hold repair may
# use the delay cells, since each SRAM data input needs about 1 ns at the slow corner.
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 \
  -max_utilization $max_utilization -skip_buffering
unset_dont_use $cts_hold_cells
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent \
  -max_utilization $max_utilization
detailed_placement
check_placement -verbose
if {[llength $sram_clock_pins]} {
  unset_clock_uncertainty -hold $sram_clock_pins
}

# Connect the supplies of the new cells
global_connect
estimate_parasitics -placement

# Report
report_design_area
report_stage_timing cts
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/cts_electrical.txt

write_db $out/5_cts.odb
