# dbf_partition interfaces, 150 MHz

source /opt/signoff/sdc.tcl

# Drivers and loads
# Inputs are driven like a top-level sg13g2_buf_4. Outputs see 20 fF, one buffer input and
# about 100 um of top-level wire before the top's first repeater.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Budgets, all counted from the mean clock arrival at this partition's registers. They
# were derived for 6.666 ns from release 2.0's flat timing (run f13) and the speed grade's
# trial (run p36), and may be revised once from its first flat run. The top's share of
# each port path does not depend on the period, so only the telemetry maximum moves. The
# plan (section Partition budgets at 150 MHz) gives the figures.

# Beams
# Run f13 reads at most 1.487 ns and at least 0.027 ns
set beam_ports [get_ports {beam_valid beam_data[*] beam_dwell beam_dwell_next[*]}]
set_input_delay {*}$core -max 2.5 $beam_ports
set_input_delay {*}$core -min 0.0 $beam_ports

# Elements
# Run f13 reads at most 3.906 ns and at least 0.123 ns
set element_ports [get_ports {elem_valid elem_data[*]}]
set_output_delay {*}$core -max 4.4 $element_ports
set_output_delay {*}$core -min 0.0 $element_ports

# Telemetry
# u_partition3's pins stand about 1,000 um from the top's counters. Run f13 read 1.938 ns
# against the former 2.0 ns and release 2.0's run t27 2.156 ns, so the maximum takes
# 0.44 ns above the worse layout. The partition's own share keeps over 2.4 ns (run p36).
# The top needs the outputs held 0.132 ns past the edge (run f13).
set telemetry_ports [get_ports {tlm_peak[*] tlm_drop[*]}]
set_output_delay {*}$core -max 2.6 $telemetry_ports
set_output_delay {*}$core -min -0.2 $telemetry_ports

# Ring
# Neighbouring ring nodes split one 40 ns period: 18 ns on each side leaves 3.8 ns for the
# link between them and the uncertainty, as at the top's ring ports.
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
# u_partition0 binds the minimum (0.038 ns at fast)
set_input_delay {*}$ring -max 18.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 18.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# Scan
# Chains 0 to 3 run on clk and chain 4 on ring_clk. Run f13 reads the outputs at most
# 2.609 ns and at least 0.051 ns. The speed grade's first flat run (f14) needs u_partition3's
# outputs held 0.047 ns past the edge, so their minimum becomes -0.1 ns, the only revision
# of the set. The budgets fit the functional period too, so the same figures serve both
# modes.
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max 3.5 $scan_core_inputs
set_input_delay {*}$core -min 0.0 $scan_core_inputs
set_output_delay {*}$core -max 3.2 $scan_core_outputs
set_output_delay {*}$core -min -0.1 $scan_core_outputs
set_input_delay {*}$ring -max 3.5 [get_ports {scan_in[4]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring -max 3.2 [get_ports {scan_out[4]}]
set_output_delay {*}$ring -min -0.1 [get_ports {scan_out[4]}]

# Scan controls
# scan_en is held low in function and timed only in shift, against the 40 ns shift
# period. Run f13 reads at most 5.318 ns. scan_mode is constant in every mode and keeps
# the plan's figures.
set_input_delay {*}$core -max 6.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.05 [get_ports scan_en]
set_input_delay {*}$core -max 2.0 [get_ports scan_mode]
set_input_delay {*}$core -min 0.05 [get_ports scan_mode]
# scan_en also reaches the ring_clk chain. The tester changes it only with both clocks
# stopped for one shift period, so that crossing is bounded to one shift period less the
# setup uncertainty instead of the 6.446 ns of a functional crossing.
set_max_delay 39.78 -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] \
  -to [get_clocks ring_clk]

# Resets
# rst_n and ring_rst_n are asynchronous. Each is anchored to its clock's ideal edge only
# so that the timer keeps its paths, and the mode's bound replaces that relation. The
# anchor takes no reference pin, since the bound ignores clock latency and a reference
# pin would add the tree's mean arrival (5 ns at the top) to the reset's start.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]
# Bound both resets to the partition's share of the mode's reset_bound
# The bound runs from the top's reset ports to every level's synchronizers, so each level
# takes a share of it: the partition from its reset pins, the top to them (its ports
# constraints hold the rest). In func the resets reach only the two synchronizers, which
# run p40 reached in at most 0.49 ns; in shift they bypass them and reach every register,
# which took at most 3.85 ns.
set reset_partition_share [dict get {3.0 0.6 10.0 5.0} $reset_bound]
set_max_delay $reset_partition_share -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# A reset edge has no hold relation to either clock. In function each side synchronizes
# it, and in test the tester holds it steady while it clocks.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring crossing
# clk and ring_clk are asynchronous. Every crossing goes through a sync_2ff or is a hold
# register that a synchronized request or acknowledge qualifies. Bound each to one clk
# period less the setup uncertainty, so a crossing value settles before the first edge
# that can sample its qualifier.
set_max_delay 6.446 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Same bound in the other direction, ring_clk to clk.
set_max_delay 6.446 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold between the asynchronous clocks has no meaning, the synchronizers take the risk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same in the other direction, ring_clk to clk.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
