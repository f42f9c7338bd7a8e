# Partition views for the top, from the routed partition
source flow/common.tcl
read_lef $tech_lef
read_lef $std_lef
foreach lef [macro_lefs] {
  read_lef $lef
}

# Abstract
if {$::env(VIEW) eq "lef"} {
  read_db $out/7_final.odb
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  exit
}

# Timing model at one corner
# Only this corner's Liberty is loaded, since with several the fast model takes the slow
# corner's clock-to-output. The cells are timed with sign-off's views.
set corner $::env(VIEW)
read_liberty $signoff_std_lib($corner)
foreach lib [macro_libs $corner] {
  read_liberty $lib
}
read_db $out/7_final.odb

# Read the constraints without input drivers, which the model would add to every arc
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
set ::clock_tree_built 1
foreach file $sdc_func {
  read_sdc $file
}
set_propagated_clock [all_clocks]

# Scale the extracted capacitance to the corner
# Sign-off spreads the nominal extraction by corner, at 1.12 times the capacitance for
# slow and 0.88 for fast, with resistance unchanged. The parasitics are read after the
# constraints, since a load set after them is timed wrongly until they are read again
# (92 ps late on every output arc at slow).
set spread [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set nominal [open $out/7_final.spef]
set scaled [open $out/7_final_$corner.spef w]
while {[gets $nominal line] >= 0} {
  if {[regexp {^\*C_UNIT 1 PF$} $line]} {
    set line "*C_UNIT $spread PF"
    set spread_written 1
  }
  puts $scaled $line
}
close $nominal
close $scaled
if {![info exists spread_written]} {
  puts "Error: $out/7_final.spef has no *C_UNIT 1 PF line to scale"
  exit 1
}
read_spef $out/7_final_$corner.spef

# Free scan_en, as the flow's repair does, so that the model carries its arcs
unset_case_analysis [get_ports scan_en]
# Leave out the checks on inputs that the level's settings name, with their reason there
if {[info exists view_unchecked_inputs]} {
  # The level bounds these inputs' paths itself, and the model is to carry no check on them
  set_false_path -from [get_ports $view_unchecked_inputs]
}
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
