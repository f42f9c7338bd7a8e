# Picture of the changed area
read_db $::env(IMAGE_ODB)

# Show cells and the changed nets alone
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
set listing [open $::env(IMAGE_NETS)]
set nets [lsearch -all -inline -not [split [read $listing] "\n"] {}]
close $listing
foreach net $nets {
  select -type Net -name $net -highlight 0
}
foreach pattern $::env(IMAGE_CELLS) {
  select -type Inst -name $pattern -highlight 1
}
select -type Inst -name {u_regs.mute*} -highlight 2
select -type Inst -name {u_element_out.tlm_*} -highlight 3

# Write the area that holds the change
save_image -area $::env(IMAGE_AREA) -width 1400 [file normalize $::env(IMAGE_PNG)]
puts "image: wrote $::env(IMAGE_PNG) with [llength $nets] nets"
