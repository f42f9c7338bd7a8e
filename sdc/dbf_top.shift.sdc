# dbf_top scan shift mode

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Test mode
# scan_mode is held on, so the resets come from the ports around their synchronizers.
# scan_en is left free and timed as an input, so that both the shift paths and the
# capture edge at the shift clock are checked, with the scan enable tree to every flop.
set_case_analysis 1 [get_ports scan_mode]

# Reset bound
# In test mode the resets bypass their synchronizers and reach every register. A quarter
# of the shift period lets the tester's reset settle well inside one cycle.
set reset_bound 10.0
