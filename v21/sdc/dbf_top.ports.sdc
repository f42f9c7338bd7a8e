# dbf_top interfaces, 150 MHz

source /opt/signoff/sdc.tcl

# Drivers and loads
# Inputs are driven like an sg13g2_buf_4 of the surrounding ASIC, outputs see 20 fF
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Beams
# The channelizer is across the die, so the sample arrives 4.0 ns after the clock
set beam_ports [get_ports {beam_valid beam_data[*] beam_dwell}]
set_input_delay {*}$core -max 4.0 $beam_ports
set_input_delay {*}$core -min 0.0 $beam_ports

# Elements
# The DAC interface is adjacent and needs the data 2.9 ns before the clock
set element_ports [get_ports {elem_valid elem_data[*]}]
set_output_delay {*}$core -max 2.9 $element_ports
set_output_delay {*}$core -min 0.0 $element_ports

# Ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 18.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 18.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# Scan
# Bits 4, 9, 14, 19 and 24 are ring_clk chains, the others clk chains. The partitions take
# 2.0 ns at their scan ports and the west channel to u_partition0 is about 2 mm (1.2 ns),
# which leaves the tester 0.5 ns.
for {set bit 0} {$bit < 25} {incr bit} {
  set clock [expr {$bit % 5 == 4 ? $ring : $core}]
  set_input_delay {*}$clock -max 0.5 [get_ports "scan_in\[$bit\]"]
  set_input_delay {*}$clock -min 0.0 [get_ports "scan_in\[$bit\]"]
  set_output_delay {*}$clock -max 0.5 [get_ports "scan_out\[$bit\]"]
  set_output_delay {*}$clock -min 0.0 [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core -max 0.5 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en scan_mode}]
# scan_en also reaches the ring_clk chains. The tester changes it only with both clocks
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
# Bound both resets to the mode's reset_bound, to the top's own synchronizers
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Where the partitions are hard blocks, the top takes its share of the bound to their reset
# pins, and each partition bounds the rest from its pins: the partition 0.6 ns of func's
# 3.0 ns and 5.0 ns of shift's 10.0 ns, the top 2.4 ns and 5.0 ns. The partitions' timing
# views carry no check on these pins, so the pins are the path's ends. A flat netlist has
# the whole path from the port, which the bound above holds.
if {[llength [get_lib_cells -quiet */dbf_partition]]} {
  set reset_top_share [dict get {3.0 2.4 10.0 5.0} $reset_bound]
  # The top's share, from the reset ports to the partitions' reset pins
  set_max_delay $reset_top_share -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] \
    -to [get_pins {u_partition*/rst_n u_partition*/ring_rst_n}]
}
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
