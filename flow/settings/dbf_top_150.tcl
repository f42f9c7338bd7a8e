# dbf_top settings, 150 MHz speed grade

source flow/settings/dbf_top.tcl

# Constraints at 6.666 ns
set sdc_func {v21/sdc/dbf_top.func.sdc v21/sdc/dbf_top.ports.sdc}
set sdc_shift {sdc/dbf_top.shift.sdc v21/sdc/dbf_top.ports.sdc}

# Synthesis
set abc_period_ps 6666

# Register tree (v21/top_tree.tcl)
# The north-west block and the registers of the west channel and the south margin get
# trees of their own from the port. Each node drives at most eight children for Liberty's
# fanout limit. Gates start one height above the leaves and then move to the height whose
# ungated delay matches their own. Branches to the lower partitions' sides and the south
# margin may detour down the middle of the west channel, and a tree buffer that falls on
# a partition or a channel moves to the nearest free point within 600 um.
set tree_groups {north_west {north_west north_margin} south_west {west_channel south_margin}}
set tree_fanout 8
set tree_gate_height 1
set tree_detour_columns {80}
set tree_free_reach 600

# Partition clock feeds
# A sg13g2_buf_2 pad in a chain reads about 0.1 ns at slow with the late derate. With
# release 2.0's 0.08 ns, the 25 pads that brought this shorter register tree 2.5 ns up to
# the partitions overshot by 0.4 ns, and the feeds were then padded by as much.
set feed_pad_delay 0.1

# Clock tree repair
# Setup is repaired to 0.3 ns at the tree stage, as in the partition, since the top's setup
# read 0.24 ns better at sign-off than at its tree stage in release 2.0. The repair aims
# 0.02 ns higher, for what the last legalization takes back. Hold repair keeps that
# margin (v21/top_cts.tcl) and uses the smallest delay cell only: the beam inputs need
# about 0.1 ns more at fast, and the sg13g2_dlygate4sd3_1 that repair chose for them
# costs 0.66 ns at slow, more than their setup slack above the margin.
set cts_setup_margin 0.32
set cts_hold_cells {sg13g2_dlygate4sd1_1}
