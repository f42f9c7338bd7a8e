# Partition views for the top
source flow/common.tcl

# Abstract
if {$::env(VIEW) eq "lef"} {
  read_lef $tech_lef
  read_lef $std_lef
  foreach lef [macro_lefs] {
    read_lef $lef
  }
  read_db $out/4_place.odb
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  exit
}

# Timing model at one corner
# Only this corner's Liberty is loaded, since with several the fast model takes the slow
# corner's clock-to-output
set corner $::env(VIEW)
read_lef $tech_lef
read_lef $std_lef
foreach lef [macro_lefs] {
  read_lef $lef
}
read_liberty $std_lib($corner)
foreach lib [macro_libs $corner] {
  read_liberty $lib
}
read_db $out/4_place.odb

# Read the constraints without input drivers, which the model would add to every arc
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
foreach file $sdc_func {
  read_sdc $file
}
source flow/rc.tcl
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
