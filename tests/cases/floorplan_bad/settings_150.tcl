# Deliberately bad dbf_partition settings, 150 MHz speed grade
# The same broken floorplan and scan targets as settings.tcl, on the speed grade's constraints

source tests/cases/floorplan_bad/settings.tcl

# Constraints at 6.666 ns
set sdc_func {v21/sdc/dbf_partition.func.sdc v21/sdc/dbf_partition.ports.sdc}
set sdc_shift {sdc/dbf_partition.shift.sdc v21/sdc/dbf_partition.ports.sdc}

# Synthesis
set abc_period_ps 6666
