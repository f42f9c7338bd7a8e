# Power grid
source flow/common.tcl
load_stage 2_floorplan.odb

# Supply nets
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) supplies both go to VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Cell rails and top straps
define_pdn_grid -name core -voltage_domains Core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -spacing $top_strap_spacing \
  -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM straps
# Metal5 crosses the SRAMs' upright Metal4 supply pins and reaches up to TopMetal1
if {[info exists sram_strap_width]} {
  define_pdn_grid -name sram -macro -cells $macros -grid_over_boundary -voltage_domains Core \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -spacing $sram_strap_spacing \
    -pitch $sram_strap_pitch -offset $sram_strap_offset
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
}

# Die straps and partitions
# TopMetal2 runs across the die and drops onto the partitions' TopMetal1 supply pins
if {[info exists upper_strap_width]} {
  add_pdn_stripe -grid core -layer TopMetal2 -width $upper_strap_width -spacing $upper_strap_spacing \
    -pitch $upper_strap_pitch -offset $upper_strap_offset
  add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
  define_pdn_grid -name partitions -macro -cells $block_modules -grid_over_boundary -voltage_domains Core
  add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
}

pdngen

# Check every supply
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $out/3_pdn.odb
