# Clock tree, 150 MHz speed grade
source v21/cts_balance.tcl

# Feeds
# A feed runs from a tap beside a register tree pin to a gate, SRAM, leaf or register,
# with a repeater at least every clock_feed_spacing um. Its delay is first taken as
# clock_feed_stage ns a stage and clock_feed_wire ns a um, then fitted on each round.
set clock_tap_buffer sg13g2_buf_4
set clock_feed_buffer sg13g2_buf_4
set clock_feed_spacing 180.0
set clock_feed_stage 0.10
set clock_feed_wire 0.0006
set clock_feed_cost 0.005
set clock_feed_gain 0.010
set clock_taps 3
set clock_split_buffer sg13g2_buf_4
set fanout_limit 8

# Reach
# Gates and SRAMs look for a point within clock_feed_reach um, leaves and registers
# within clock_leaf_reach um, and a register may be wired straight to a net within
# clock_direct_reach um. A register farther than clock_sink_reach um from its driver
# moves even where its arrival is right, since its clock slew would pass the limit.
set clock_feed_reach 700.0
set clock_leaf_reach 250.0
set clock_direct_reach 60.0
set clock_sink_reach 300.0

# Aims
# The SRAMs lead the registers by clock_sram_lead here, which leaves about 0.5 ns once
# flow/cts.tcl has put its buffer beside each SRAM's clock pins
set clock_gate_tolerance 0.020
set clock_leaf_tolerance 0.100
set clock_sram_lead 0.65
set clock_rounds 3
set clock_trim_cells {sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_trim_rounds 4

# Build the tree, then balance it
# flow/cts.tcl calls the builder by name, so the builder is renamed and wrapped here and
# the rest of the stage runs unchanged. It is asked for no dummy loads, since the balance
# times every leaf and the dummies only cost clock power.
rename clock_tree_synthesis build_clock_tree
proc clock_tree_synthesis {args} {
  build_clock_tree {*}$args -dont_use_dummy_load
  balance_clock_tree
}
source flow/cts.tcl
