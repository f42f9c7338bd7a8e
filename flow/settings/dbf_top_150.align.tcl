# dbf_top clock alignment settings, 150 MHz speed grade

source flow/settings/dbf_top.align.tcl
