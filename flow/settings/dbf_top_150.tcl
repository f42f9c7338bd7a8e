# dbf_top settings, 150 MHz speed grade

source flow/settings/dbf_top.tcl

# Constraints at 6.666 ns
set sdc_func {v21/sdc/dbf_top.func.sdc v21/sdc/dbf_top.ports.sdc}
set sdc_shift {sdc/dbf_top.shift.sdc v21/sdc/dbf_top.ports.sdc}

# Synthesis
set abc_period_ps 6666
