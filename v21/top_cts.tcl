# Clock tree stage of the 150 MHz top
source v21/top_channels.tcl
source spare/spares.tcl

# Replace the tree builder's procs as soon as flow/cts.tcl has read them
proc use_speed_grade_tree {command code result operation} {
  if {[lindex $command end] eq "flow/cts_top.tcl"} {
    uplevel #0 {source v21/top_tree.tcl}
  }
}
trace add execution source leave use_speed_grade_tree

# Close the channels when repair starts
rename repair_design repair_design_anywhere
proc repair_design {args} {
  close_channels
  repair_design_anywhere {*}$args
}

# Size for setup once more before the placement check, then open the channels
# Legalizing the hold cells took back up to 0.03 ns of setup on the beam inputs.
rename check_placement check_placement_with_channels
proc check_placement {args} {
  estimate_parasitics -placement
  repair_timing_to_zero -setup -setup_margin $::cts_setup_margin -repair_tns 100 \
    -max_utilization $::max_utilization -skip_buffering
  detailed_placement
  open_channels
  check_placement_with_channels {*}$args
}

# List the cells left in the channels before the database is written
rename write_db write_db_with_channels
proc write_db {args} {
  open_channels
  report_channel_cells $::out/reports/[file rootname [file tail [lindex $args end]]]_channel_cells.txt
  write_db_with_channels {*}$args
}

# Keep the setup margin through hold repair, then read the port budgets again
# Hold repair only keeps setup slack above zero by default, so it spent the margin that
# setup repair had reached on the beam inputs, whose hold at fast and setup at slow leave
# little room between them. The budgets count from the register nearest the mean clock
# arrival, which the finished tree may have changed.
rename repair_timing repair_timing_to_zero
proc repair_timing {args} {
  if {"-hold" ni $args} {
    repair_timing_to_zero {*}$args
    return
  }
  if {"-setup_margin" ni $args} {
    lappend args -setup_margin $::cts_setup_margin
  }
  repair_timing_to_zero {*}$args
  read_flow_sdc
  set_propagated_clock [all_clocks]
}

source flow/cts.tcl
