# Top stage on another partition's views
#
# The top's settings name release 1.0's partition views, and every flow script reads them
# when it starts. This script runs the flow script named by STAGE_SCRIPT and replaces the
# views by those in PARTITION_VIEWS as soon as the settings have been read, so that the
# flow scripts and the settings stay as release 1.0 built them.
set views $::env(PARTITION_VIEWS)
foreach view [list dbf_partition.lef dbf_partition_slow.lib dbf_partition_fast.lib \
  dbf_partition_slow.latency dbf_partition_fast.latency] {
  if {![file readable $views/$view]} {
    puts "Error: no partition view $views/$view"
    exit 1
  }
}

# Replace the views after each settings file
# Repair also keeps off the spare flop's larger twin, which no other flop of the top uses:
# the tree stage sized a stitched spare flop up to sg13g2_sdfrbp_2 in place, over its
# neighbour, and a group with another master is no longer complete. The tree stage pads
# the leaves of port registers from 0.15 ns ahead of the clock's mean, not 0.3 ns: on the
# first routed top on the release 2.0 views, u_beam_input.input_data[68]_reg and the chain
# end spare_15_flop came 0.55 and 0.59 ns ahead of it at slow, against sign-off's 0.5 ns.
proc use_release_views {command code result operation} {
  global views
  switch -- [lindex $command end] {
    flow/settings/dbf_top.tcl {
      uplevel #0 [list set block_lefs [list $views/dbf_partition.lef]]
      uplevel #0 [list set block_libs_by_corner [list slow $views/dbf_partition_slow.lib \
        fast $views/dbf_partition_fast.lib]]
      uplevel #0 {lappend place_dont_use sg13g2_sdfrbp_2}
      uplevel #0 {set port_register_window 0.15}
    }
    flow/settings/dbf_top.align.tcl {
      uplevel #0 [list set block_latency_by_corner [list slow $views/dbf_partition_slow.latency \
        fast $views/dbf_partition_fast.latency]]
    }
  }
}
trace add execution source leave use_release_views

# Legalize with a reach of 1000 um across and 400 um up and down
# Release 1.3's telemetry wires run from the partitions' west edges to the top's counters.
# Placement repair put a buffer on one of them inside the closed channel between
# u_partition3 and u_partition2, whose nearest rows lie 275 um away in the west channel,
# beyond the legalizer's default of 500 sites (240 um), and the stage stopped (DPL-0036).
rename detailed_placement detailed_placement_within_default
proc detailed_placement {args} {
  if {"-max_displacement" ni $args} {
    lappend args -max_displacement {1000 400}
  }
  detailed_placement_within_default {*}$args
}

puts "Partition views from $views"
source $::env(STAGE_SCRIPT)
