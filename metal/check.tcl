# Routing and antenna check of the spliced database
read_db $::env(BUILD_DIR)/6_eco.odb
set_thread_count $::env(NUM_CORES)
set name $::env(ROUTE_NAME)

# Run the router's own check
close [open $::env(BUILD_DIR)/reports/${name}_check_drc.rpt w]
drt::check_drc -output_file $::env(BUILD_DIR)/reports/${name}_check_drc.rpt -marker_name ${name}_check
puts "Metal: [[[ord::get_db_block] findMarkerCategory ${name}_check] getMarkerCount] routing violations in the spliced database"

# Check the antenna rules
check_antennas -report_file $::env(BUILD_DIR)/reports/${name}_check_antennas.txt
