# Routing check of the spliced database
read_db $::env(BUILD_DIR)/6_eco.odb
set_thread_count $::env(NUM_CORES)
close [open $::env(BUILD_DIR)/reports/spare_check_drc.rpt w]
drt::check_drc -output_file $::env(BUILD_DIR)/reports/spare_check_drc.rpt -marker_name spare_check
puts "Spares: [[[ord::get_db_block] findMarkerCategory spare_check] getMarkerCount] routing violations"
