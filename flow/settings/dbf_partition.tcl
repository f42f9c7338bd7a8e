# dbf_partition settings

set design dbf_partition
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set block_modules {}
set block_lefs {}
set block_libs {}
set block_libs_by_corner {slow {} fast {}}
set sdc_func {sdc/dbf_partition.func.sdc sdc/dbf_partition.ports.sdc}
set sdc_shift {sdc/dbf_partition.shift.sdc sdc/dbf_partition.ports.sdc}

# Synthesis
set abc_period_ps 7299
set synth_keep_modules {}

# Outline
# The strip keeps the plan's 3.1 mm, which holds the SRAM row (2,974.6 um of macros and
# three 15 um gaps) with 35 um to spare at each end. Its height was set once from 53% at
# the start of placement, for the netlist at RTL freeze (plan, section Floorplan). The
# floorplan stops if a netlist starts outside 50% to 56%. Two rows of margin at each edge
# hold the pins.
set die_width 3100.0
set die_height 536.76
set utilization_window {50 56}
set core_margin_x 4.8
set core_margin_y 7.56

# Macros
# One row against the north edge, R0, pins facing the logic band below
set macro_order {u_weights u_delay1 u_pulses u_delay2}
set macro_orientation R0
set macro_gap 15.0
set macro_halo 4.0

# Pins
# The west edge of the logic band takes beams, telemetry, ring, scan and rst_n. Elements
# leave at the east end, in the northern half of the logic band. clk enters at the
# middle of the south edge, where its tree starts. Each stretch is in um from the edge's
# south or west end, and logic_top is the lowest SRAM's south edge less its halo.
set pin_layers {Metal3 Metal2}
set pin_sides {
  clk south {$die_w / 2 - 10} {$die_w / 2 + 10}
  {rst_n beam_* tlm_* ring_* scan_*} west {$core_y0} {$logic_top}
  elem_* east {$logic_top / 2} {$logic_top}
}

# Routing
# Signals stay on Metal2 to Metal5, with Metal1 for the cells' own pins
set routing_layers {Metal2 Metal5}

# Scan
# Four clk chains and one ring_clk chain, none mixing clocks. The first netlist has 4,053
# clk flops, so four chains need 1,014 each: the limit of 1,050 keeps the count at four.
set scan_max_length 1050
set scan_chains {clk 4 ring_clk 1}
set scan_port_buffer sg13g2_buf_4
# The chains use scan ports 0 to 4
set scan_port_base 0

# Power grid
# TopMetal1 straps at 75.6 um feed the Metal1 rails, whose longest run to a strap is then
# 38 um (well under 1 mV at the partition's current). Metal5 straps at a 12 um pitch cross
# each SRAM's Metal4 supply pins at least three times per net in its 38.8 um periphery
# band and six times over its array.
set supply_pin_layer TopMetal1
set rail_width 0.44
set top_strap_width 2.2
set top_strap_spacing 4.0
set top_strap_pitch 75.6
set top_strap_offset 13.6
set sram_strap_width 2.0
set sram_strap_spacing 2.0
set sram_strap_pitch 12.0
set sram_strap_offset 2.0

# Placement
# The logic band holds the cells at about 42%, so a target density of 0.62 leaves room
# for repair buffers without spreading the pipelines across the strip
set place_density 0.62
set max_utilization 70
set pin_spacing 2
set place_dont_use {sg13g2_*lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn*
  sg13g2_antennanp sg13g2_dlygate*}

# Clock tree
# Liberty's fanout limit of 8 binds the tree, so leaf clusters hold 8 sinks within 50 um
# and the trunk from the south edge gets a buffer every 100 um
set cts_cluster_size 8
set cts_cluster_diameter 50
set cts_buffer_distance 100
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_8
set cts_sram_buffer sg13g2_buf_8
# Setup repair after the tree aims 0.3 ns above zero: global routing reads the generators'
# multiply paths up to 0.37 ns worse than the tree stage did (run p09, first attempt), and
# their launch registers were clocked 0.34 ns after their capture registers
set cts_setup_margin 0.3
set cts_hold_margin 0.1
set cts_hold_buffer_percent 20
# Estimated parasitics read the SRAM inputs' hold about 0.25 ns better than extraction,
# so the flow times the SRAMs' clock pins with 0.3 ns of hold uncertainty (the SDC has 0.05)
set sram_hold_uncertainty 0.3
set cts_hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# An SRAM output whose net spans more than 100 um gets a buffer beside the pin
set sram_output_reach 100
set sram_output_buffer sg13g2_buf_4
# SRAM inputs driven from farther than this get a buffer beside the pin after hold repair
set sram_input_reach 100
set sram_input_buffer sg13g2_buf_2

# Routing
# Global routing holds back 65% of Metal2 and 50% of Metal3 for the cells' pin access,
# and 15% above. Global-route parasitics read setup about 0.4 ns worse than extraction
# here, so detailed routing starts when setup is within 0.15 ns. Hold keeps a smaller
# margin than at the tree, since the wires are now known.
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_congestion_iterations 50
set route_setup_margin 0.1
set route_cap_margin 30
set route_slew_margin 20
set route_hold_margin 0.05
set route_setup_floor -0.15
set route_end_iteration 64
set antenna_diode {sg13g2_antennanp A}
set antenna_iterations 5
set antenna_margin 10
set antenna_rounds 3

# Finish
# Rows are filled with plain fill cells only, and extraction uses the kit's nominal rules
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
