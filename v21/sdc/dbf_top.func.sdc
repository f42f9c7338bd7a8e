# dbf_top functional mode, 150 MHz

# Clocks
create_clock -name clk -period 6.666 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan shift off so that only capture and functional paths are timed
set_case_analysis 0 [get_ports scan_en]
# Leave test mode off so that the reset synchronizers are in the path
set_case_analysis 0 [get_ports scan_mode]

# Reset bound
# A 3 ns bound from the reset ports to every level's synchronizers lets each of them see a
# reset edge within one clk period, so all levels leave reset within one cycle of each
# other. The ports constraints share it between the top and the partitions.
set reset_bound 3.0
