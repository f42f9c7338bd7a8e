# dbf_partition settings, 150 MHz speed grade

source flow/settings/dbf_partition.tcl

# Constraints at 6.666 ns
set sdc_func {v21/sdc/dbf_partition.func.sdc v21/sdc/dbf_partition.ports.sdc}
set sdc_shift {sdc/dbf_partition.shift.sdc v21/sdc/dbf_partition.ports.sdc}

# Timing views without checks on the reset pins
# Each level takes its own share of the reset bound (ports constraints). A model's check on
# a reset pin would fold the partition's path and its clock latency into the top's
# bound (the release 2.1 views gave ring_rst_n a setup of -0.455 ns at slow), so the top
# would not hold its share. Without a check, the top's share ends at the pin.
set view_unchecked_inputs {rst_n ring_rst_n}

# Synthesis
set abc_period_ps 6666

# Routing
# Release 2.0's partition kept 21 ps of hold at the fast corner after routing with a
# 0.05 ns margin, so the speed grade repairs to 0.1 ns
set route_hold_margin 0.1
