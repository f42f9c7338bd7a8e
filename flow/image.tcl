# Layout picture
# Run as QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit flow/image.tcl with
# IMAGE_ODB and IMAGE_PNG set. The GUI writes only to an absolute path, so the path is
# normalized first.

read_db $::env(IMAGE_ODB)

# Hide signal and clock wires so that cells, macros and the grid show
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false

# Width in pixels, 1600 unless IMAGE_WIDTH says otherwise
set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width [file normalize $::env(IMAGE_PNG)]
puts "image: wrote $::env(IMAGE_PNG)"
