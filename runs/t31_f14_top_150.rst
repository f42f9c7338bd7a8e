Runs t31 and f14: the 150 MHz top and its flat timing
======================================================

``make v21-top`` (eight threads) built the speed grade's top from the release 2.0 RTL on the
views of partition p37, at commit feb4770, and ``signoff run signoff/dbf_top_150.toml``
judged it: SIGNOFF PASS (30 checks passed, the levels check reading p37's report). The
floorplan, pins and partition places are release 1.0's. ``make v21-flat-timing`` then timed
both levels flat (f14).

.. image:: images/t31_top.png

The tree
--------

Release 2.0's top tree (``flow/cts_top.tcl``) took each clock gate as one sink of its
bisection and hung the gate's registers on leaf buffers below it, so the 34 telemetry
counter groups came 0.58 ns after the other units on average (trial t30). The speed grade's
tree stage (``v21/top_cts.tcl``, ``v21/top_tree.tcl``) measures the gate-and-leaf delay of
each gate on a first build, hangs the gate at the tree height whose ungated delay matches it
(128 dwell sequencer gates at height 1, the 34 telemetry and 4 register-read gates at height
2), and builds the tree again. The north-west block and the west channel with the south
margin get a tree each from the port, leaves hold at most seven registers, and early units
are padded to the register-weighted mean rather than to the latest. The partitions' feeds and
the clock alignment are release 2.0's, with a pad taken as 0.1 ns at slow (the 0.08 ns of
release 2.0 overshot a shorter tree by 0.4 ns in the study).

At the tree stage (slow, placement estimates) the top's 3,249 ``clk`` registers arrive
between 4.465 and 4.690 ns (spread 0.225 ns, trial t30 1.280 ns), the gated ones between
4.465 and 4.628 ns. Sign-off's figures of the top:

=====================  ==================  ==================
Figure                 t28 (7.299 ns)      t31 (6.666 ns)
=====================  ==================  ==================
setup, slow            +0.426 ns           +0.184 ns
hold, fast             +0.034 ns           +0.049 ns
clock skew             1.180 ns            0.317 ns
port skew              0.721 ns            0.211 ns
clock latency (mean)   4.261 ns            4.024 ns
clock pin slew, typ    81.4 ps             80.1 ps
power, whole design    197.19 mW           213.65 mW
partitions' share      175.42 mW           191.21 mW
top's clock power      11.87 mW            10.10 mW
element rate           68.503 MS/s         75.008 MS/s
=====================  ==================  ==================

The power goal is 226.7 mW. The whole design's power rose 8.3% for a 9.5% faster clock,
because the top's clock power fell by 1.8 mW with the rebuilt tree.

Timing by stage (the flow's own figures, slow setup and fast hold):

=========================  ==============  ==============
Stage                      Setup, ns       Hold, ns
=========================  ==============  ==============
place                      -1.095          -0.481
tree                       +0.321          +0.055
global route, built        -0.200          +0.040
global route, repaired     +0.000          +0.050
final, after alignment     +0.322          +0.026
sign-off                   +0.184          +0.049
=========================  ==============  ==============

Setup is repaired to 0.32 ns at the tree stage, and hold repair keeps that margin and uses
``sg13g2_dlygate4sd1_1`` alone: the beam inputs need about 0.1 ns more at fast, and the
``sg13g2_dlygate4sd3_1`` that repair chose for them in the study costs 0.66 ns at slow.

Spares and channels
-------------------

``v21/top_spares.py`` is release 2.0's spare stage with tied groups added at points along
every feed path that the settings fix (``block_clock_feeds``), placed before the tree. The top
now holds 55 groups, 33 clocked and stitched in the register regions and 22 tied. Repair
at the tree stage runs with the three closed channels between partitions made hard
blockages, their feed cells held in place (``v21/top_channels.tcl``).

``make v21-spares-cover-top`` passes on the final database: 0 of 28,151 counted cells lie
beyond 300 um of a group (worst 241.8 um, ``input11859``), 55 of 55 groups are complete, and
the 26 feed buffers and pads in the closed channels are left out by name as before. One
other cell stands in a closed channel, listed here by name: ``place11209``, a
``sg13g2_buf_4`` that global placement's repair put on a gained beam bit
(``partition_data[93]``) where it splits to ``u_broadcast2`` and ``u_broadcast3``, 2.9 um inside
the west mouth of the channel between ``u_partition2`` and ``u_partition3``. Placement runs
before the channels are closed to repair, and the buffer lies 94.1 um from a group.

The flop key fails as the plan expects, on the 22 tied groups: 6 in the south margin
(4 of them on the feed paths), 6 between ``u_partition3`` and the keep-out, 6 above the
keep-out, 3 in the east channel and 1 feed-path group in the north-west block, 35.2 to
3,256.5 um from a free ``clk`` leaf. It stands in ``signoff/pending``.

Flat timing (f14)
-----------------

Both levels' sign-off netlists and parasitics, linked, in both modes at both corners:

==============  ==============  =======================  =================================
Ports           Budget, ns      Flat min / max, ns       Worst instance
==============  ==============  =======================  =================================
``beam_*``      0.0 to 2.5      0.037 / 1.307            ``u_partition1`` min, ``u_partition3`` max
``elem_*``      0.0 to 4.4      0.119 / 4.010            ``u_partition0`` min, ``u_partition3`` max
``tlm_*``       -0.2 to 2.6     -0.063 / 1.691           ``u_partition1`` min, ``u_partition3`` max
``scan_out*``   0.0 to 3.2      -0.047 / 2.146           ``u_partition3`` min, ``u_partition1`` max
``scan_in*``    0.0 to 3.5      0.049 / 2.888            ``u_partition3`` min, ``u_partition0`` max
``scan_en``     0.05 to 6.0     0.524 / 4.124            shift mode
==============  ==============  =======================  =================================

The whole design meets setup and hold in every session: func slow setup +0.033 ns, on the
3.0 ns reset bound from ``ring_rst_n`` to ``u_partition3``'s ring reset synchronizer (the
top's share is 2.473 ns), and hold +0.049 ns at fast. No
port violates. Against the derived budgets f14 fails once: ``u_partition3``'s ``scan_out``
bits must be held 0.047 ns past the partition's mean clock edge in ``func`` at slow, and the
budget's minimum was 0.0 ns. This is the one revision of the set that the plan allows: the
minimum becomes -0.1 ns (plan, Partition budgets at 150 MHz), and the same sessions judged
again against the revised set give FLAT PASS. ``tlm_*`` now keeps 0.909 ns under its maximum
at ``u_partition3`` (f13: 0.062 ns against 2.0).

p37 and t31 were built with the set before the revision. The partition's timing was judged
again with the revised constraints on p37's database (``signoff run ... --only timing``):
all 8 timing checks passed, with setup +0.345 ns and hold +0.084 ns as before. The next
build of both levels starts from the revised set.

Open and weak
-------------

* The flop key of the top's spare spread, as above.
* The reset bound keeps 33 ps in flat timing at ``u_partition3``'s ring reset synchronizer,
  which stands 885 um from its ``ring_clk`` driver inside the partition.
* Setup at the top's sign-off is +0.184 ns against +0.321 at its tree stage; release 2.0's
  top gained 0.24 ns over the same steps. Not looked into.
