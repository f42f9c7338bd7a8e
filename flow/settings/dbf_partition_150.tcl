# dbf_partition settings, 150 MHz speed grade

source flow/settings/dbf_partition.tcl

# Constraints at 6.666 ns
set sdc_func {v21/sdc/dbf_partition.func.sdc v21/sdc/dbf_partition.ports.sdc}
set sdc_shift {sdc/dbf_partition.shift.sdc v21/sdc/dbf_partition.ports.sdc}

# Synthesis
set abc_period_ps 6666

# Routing
# Release 2.0's partition kept 21 ps of hold at the fast corner after routing with a
# 0.05 ns margin, so the speed grade repairs to 0.1 ns
set route_hold_margin 0.1
