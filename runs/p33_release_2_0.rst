Runs p33 and p34: the release 2.0 partition
===========================================

Release 2.0's partition is built from the release 2.0 RTL (``v2/power.patch`` after release
1.3's patches) through the whole flow, with release 1.0's floorplan, pins, macro places,
grid, constraints and settings (``v2/partition.mk``, six threads). The spare groups of
release 1.2 are placed after global placement, their flops clocked by the tree, reset from
the core reset and stitched into the clk chains with D tied (``v2/spares.tcl``).

Two setbacks came before the first sign-off run and were fixed in the stage scripts:

* The pin placer followed the new netlist and moved most west-edge pins, so the abstract
  differed from release 1.0's. ``v2/place.tcl`` now copies every signal pin from release
  1.0's placed database. The final abstract equals release 1.0's (``cmp``).
* Legalization after the clock tree spread eight spare groups to as much as 37.8 um across.
  The groups are now placed FIRM, and every group stays within 19.9 um.

Run p33 failed
--------------

The first sign-off run failed on two checks::

    FAIL  clocks       clock slew 161.6 ps at typ_1p20V_25C against 150 (u_ring_reset_sync.stage1_reg/CLK, 2 pins)
    FAIL  record       runs/signoff.csv has no row for dbf_partition_v2

The ring reset synchronizer's clock leaf buffer stood 840 um from its two flops. The
scripted stage ``v2/clock_reach.tcl`` puts a ``buf_8`` halfway to every register clock pin
more than 500 um from its driver (the two synchronizer flops and spare flops 7 and 8) and
reroutes those nets. Setup was +0.480 ns, hold +0.018 ns and ``power_mw`` 43.84.

Run p34 passed
--------------

The run after the fix, with ``--record``, gave ``SIGNOFF PASS`` (29 checks passed; frozen,
rebuilt, levels, faults and record had nothing to judge).

=================================  ==================  ==================
Figure                             Release 1.3 (p31)   Release 2.0 (p34)
=================================  ==================  ==================
setup slack, slow                  +0.264 ns           +0.482 ns
hold slack, slow / fast            +0.308 / +0.098 ns  +0.167 / +0.021 ns
``power_mw``                       53.22               43.86
clock / sequential                 12.27 / 18.60 mW    9.50 / 12.15 mW
combinational / macros             6.02 / 16.33 mW     5.88 / 16.33 mW
logic cells                        28,826              29,203
utilization                        58.8%               59.1%
wire length                        1.612 m             1.649 m
clock slew                         129.6 ps            87.3 ps
clock skew / port skew             0.298 / 0.192 ns    0.633 / 0.409 ns
IR drop                            0.087%              0.092%
mutants, all / control             93.3% / 95.0%       93.3% / 95.0%
=================================  ==================  ==================

.. image:: images/p34_partition.png

The breakdown (``make power-breakdown``, ``scripts/power_breakdown.py``) puts the savings
where the plan expected them:

====================================  ===========  ===========  ==========  ==========
Unit                                  p31 (mW)     p34 (mW)     Saved       Expected
====================================  ===========  ===========  ==========  ==========
generators, both iterations           5.62         1.60         4.02        4.2
``u_pulse_store``                     6.02         1.67         4.34        4.9
delay lines, both iterations          4.26         2.02         2.24        2.2
rest of the partition                 37.32        38.57        -1.25       0
total                                 53.22        43.86        9.36        11.3
====================================  ===========  ===========  ==========  ==========

The rest grows by 1.25 mW, mostly in the tree's clock buffers ahead of the beamformer and
detectors, since the tree is rebuilt around the gates.

Clock latency
-------------

``make v2-partition-latency`` times every clk register and the port registers of both
releases' final databases the same way:

=============================  ==========================  ==========================
Registers                      Slow, 1.0 to 2.0            Fast, 1.0 to 2.0
=============================  ==========================  ==========================
all clk registers              1.9815 to 2.0534 ns, +71.9  0.8475 to 0.8668 ns, +19.3
input-port registers (89)      1.9774 to 2.0743 ns, +96.9  0.8490 to 0.8882 ns, +39.2
output-port registers (57)     1.9787 to 2.0917 ns, +113   0.8482 to 0.8951 ns, +46.9
=============================  ==========================  ==========================

The gated groups are balanced into the tree, but the tree builder pads the ungated
branches to the deepest gated branch, so the whole tree sits later than release 1.0's. A
tree aimed at release 1.0's insertion delay was not built, so this stays open. The top's
clock alignment runs on the new latency files.

Own checks
----------

``make v2-partition-checks`` passed: the floorplan and scan targets (8 of 8), the chains
(887, 887, 887, 888 and 117 flops, 32 spare flops unused and stitched), the scan shift bench
(3,666 flops), the spread's cover (worst cell 199.9 um from a group) and flop keys (32 of 32
flops clocked and reset by the trees), and the bad input, on which a stitched spare flop
that also drives ``phase_reg/D`` fails the chain trace. The flop key's new branch has not
been seen to fail on a bad input.

The changed scan check is an input of release 1.0's scan stages. They were rerun on copies
and gave release 1.0's stitched databases byte for byte.
