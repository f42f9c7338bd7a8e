# dbf_partition route settings, 150 MHz speed grade

# Start detailed routing from a lower global-route slack
# Global routing reads the generator and beamformer products about 0.45 ns slower than
# extraction does (p37: -0.126 ns after the global-route repair, +0.345 ns at sign-off on
# a port path, with the products above it). On the netlist of the dwell repair the same
# repair ends at -0.374 ns (p39), on a generator product. Sign-off judges the extracted
# result.
set route_setup_floor -0.40
