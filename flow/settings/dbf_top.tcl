# dbf_top settings

set design dbf_top
# The kit SRAMs are read only so that the partition's wrappers elaborate, none is placed here
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set block_modules {dbf_partition}
set block_lefs {build/dbf_partition/dbf_partition.lef}
set block_libs {}
set block_libs_by_corner {
  slow build/dbf_partition/dbf_partition_slow.lib
  fast build/dbf_partition/dbf_partition_fast.lib
}
set sdc_func {sdc/dbf_top.func.sdc sdc/dbf_top.ports.sdc}
set sdc_shift {sdc/dbf_top.shift.sdc sdc/dbf_top.ports.sdc}

# Synthesis
set abc_period_ps 7299
# Each partition has its own two beam broadcast stages, placed beside it
set synth_keep_modules {dbf_broadcast}

# Outline
# The four partition strips stand one above the other with 29.5 um channels, so that
# snapping each strip to the 0.42 um track grid keeps every channel within the 30 um
# allowed for a plain channel, and 40 um at the north and south edges for the ring and scan
# pins and their buffers. The die was set once from that stack, rounded up to whole rows,
# and twice its height in width (plan, section Floorplan). The floorplan stops if the
# partition's abstract no longer fits.
set die_width 4634.40
set die_height 2317.14
set partition_channel 29.5
set north_margin 40.0
set south_margin 40.0
set core_margin_x 4.8
set core_margin_y 7.56

# Partitions
# u_partition0 and u_partition1 end 30 um short of the east edge, a channel for their
# output buffers and the elem_* pins. u_partition2 and u_partition3 start after a 160 um
# west channel, which carries the beam broadcast, telemetry, ring and scan of both lower
# strips north. At 80 um global routing overflowed beside u_partition2's pins.
set east_channel 30.0
set west_channel 160.0
set macro_gap 5.0
set macro_halo 5.0

# Keep-out
# The clock synthesizer's corner: the east fifth of the width, the south two fifths of
# the height, as fractions of the outline
set keepout_fraction {0.8 0.0 1.0 0.4}

# Pins
# Beams, clk and rst_n enter on the west edge beside the top logic, in the northern half.
# Elements leave on the east edge above the keep-out. The ring sits on the north edge
# over the top logic, west of the upper partitions, and scan on the south edge at its
# west end, at the mouth of the west channel.
set pin_layers {Metal3 Metal2}
set pin_sides {
  {clk rst_n beam_*} west {$die_h / 2} {$die_h - $core_y0}
  elem_* east {$keepout_top + 20} {$die_h - $core_y0}
  ring_* north {20} {$upper_west - 20}
  scan_* south {20} {$west_channel + 400}
}

# Routing
# Signals may use TopMetal1, which the partitions leave free between their straps
set routing_layers {Metal2 TopMetal1}

# Scan
# The top's own flops form four clk chains and one ring_clk chain on scan ports 20 to 24;
# ports 0 to 19 belong to the four partitions, five each
set scan_max_length 1050
set scan_chains {clk 4 ring_clk 1}
set scan_port_buffer sg13g2_buf_4
set scan_port_base 20

# Power grid
# TopMetal1 straps over the top logic and TopMetal2 straps across the die, which also
# cross every partition's TopMetal1 supply pins. The drop budget between the TopMetal2
# pins and the partition pins is 1%.
set supply_pin_layer TopMetal2
set rail_width 0.44
set top_strap_width 2.2
set top_strap_spacing 4.0
set top_strap_pitch 75.6
set top_strap_offset 13.6
set upper_strap_width 5.0
set upper_strap_spacing 5.0
set upper_strap_pitch 60.0
set upper_strap_offset 20.0

# Placement
set place_density 0.5
# Utilization counts the four partitions as placed area, so the top reads 66% with its
# own cells at about a tenth of the free rows. Repair is limited at 95% of the core; at
# 70% hold repair stopped after 35 of 2,178 endpoints (trial on run p08's views).
set max_utilization 95
set pin_spacing 2
set place_dont_use {sg13g2_*lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn*
  sg13g2_antennanp sg13g2_dlygate*}

# Clock tree
# As in the partition, leaf clusters hold at most 8 sinks for Liberty's fanout limit. The
# partitions' clock pins are balanced by the insertion delay that their timing models give.
set cts_cluster_size 8
set cts_cluster_diameter 50
set cts_buffer_distance 100
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_8
set cts_setup_margin 0.0
set cts_hold_margin 0.1
set cts_hold_buffer_percent 20
set cts_hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Register tree (flow/cts_top.tcl)
# Leaf groups of at most 8 sinks for Liberty's fanout limit, a sg13g2_buf_8 at each leaf
# and below each clock gate, a sg13g2_buf_16 at each parent of eight, and a sg13g2_buf_8
# repeater every 250 um on longer edges
set tree_leaf_size 8
set tree_leaf_buffer sg13g2_buf_8
set tree_node_buffer sg13g2_buf_16
set tree_repeater sg13g2_buf_8
set tree_spacing 250

# Partition clock feeds (flow/cts_top.tcl)
# Each partition's clk pin sits mid-strip on its south edge, inside a channel that is kept
# free of placement: u_partition0's and u_partition1's come in from the west end of their
# channels, u_partition2's from the west channel, u_partition3's along the south margin.
# The ring_clk pins sit on the strips' west edges. Each path runs from its root beside the
# clock port, in um, with a sg13g2_buf_16 every 400 um; the buffers inside the channels are
# fixed on their rows. Pads are sg13g2_buf_2, about 0.08 ns each at the slow corner.
set block_clock_feeds {
  clk {
    root {30 2141}
    u_partition0/clk {{30 1725} {3040 1725}}
    u_partition1/clk {{30 1158} {3040 1158}}
    u_partition2/clk {{30 592} {1695 592}}
    u_partition3/clk {{30 24} {1695 24}}
  }
  ring_clk {
    root {1484 2296}
    u_partition0/ring_clk {{1490 2110}}
    u_partition1/ring_clk {{1490 1543}}
    u_partition2/ring_clk {{150 2290} {150 976}}
    u_partition3/ring_clk {{150 2290} {150 410}}
  }
}
set feed_spacing 400
set feed_buffer sg13g2_buf_16
set feed_pad_buffer sg13g2_buf_2
set feed_pad_delay 0.08
# Half a pad's delay
set feed_tolerance 0.05
# Leaves of port registers more than this far ahead of the clock's mean arrival are padded,
# against sign-off's 0.5 ns, which leaves room for the step from placement estimates to
# extraction
set port_register_window 0.3
# No SRAM is placed at the top; the route stage's far-input rule needs its figures all the same
set sram_input_reach 100
set sram_input_buffer sg13g2_buf_2

# Routing
# The top's cells sit in two open regions, so Metal2 and Metal3 keep the partition's
# reserve for pin access, and TopMetal1 carries the long channel wires
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set route_congestion_iterations 50
set route_setup_margin 0.0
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
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
