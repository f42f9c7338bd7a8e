Runs p33 to p35, t26 to t29, f13 and h06: release 2.0
======================================================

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

The top
-------

The top is built from the release 2.0 RTL through its whole flow on the partition's views
(``v2/top.mk``, ``v2/top_stage.tcl``, eight threads). Candidate 4 and the downsizing stage
are not taken (plan, Power measures), so the tree and the clock alignment follow release
1.0's method. The stage order is placement, scan (``flow/scan.tcl``), spares
(``v2/top_spares.py``), tree, route, alignment, antenna change and finish, because
``flow/scan.tcl`` stops on a scan flop whose clock is tied. The 33 groups in the north-west
block and the west channel have their flops clocked, reset and spliced into the clk chains
(812, 812, 812 and 813 flops, and 86 on ``ring_clk``). The 16 groups in regions without a
register keep release 1.2's form.

Run t26 was a trial on release 1.3's partition views, from a scratch copy of the
configuration. It failed on spare tie nets that the extraction split, on a clock sink that
hung 1,169 um from its leaf (360 ps slew), and on shift hold at a clocked spare in the south
margin. The route stage now reroutes split tie nets after a tie cell swap
(``v2/tie_routes.tcl``), and the tree stage moves sinks over 600 um out to a leaf with room
(``v2/clock_leaves.tcl``). Repair also sized a stitched spare flop to ``sg13g2_sdfrbp_2``
over its neighbour, so that cell is kept out of repair at the top, where no other flop uses
it.

Run t27, the first on the release 2.0 views, failed on two checks::

    FAIL  slack        shift hold -0.152 ns at fast, scan_en to spare_34_flop/SCE
    FAIL  clocks       port skew 0.55 ns (at most 0.5), u_beam_input.input_data[68]_reg/CLK at 3.792, mean 4.342

The south-margin groups now keep the tied form, and the tree pads port-register leaves
from 0.15 ns ahead of the clock's mean instead of 0.3 ns. Run t28 then gave ``SIGNOFF PASS``
(30 checks passed) with the power goal met::

    PASS  goals        power_mw: 196.98 ... (at most 218.2)   [t27]
    PASS  goals        power_mw: 197.19 (at most 218.2)       [t28]

=================================  ==================  ==================
Figure                             Release 1.3 (t24)   Release 2.0 (t28)
=================================  ==================  ==================
setup slack, slow                  +0.163 ns           +0.426 ns
hold slack, slow / fast            +0.154 / +0.024 ns  +0.178 / +0.034 ns
``power_mw``, whole design         242.49              197.19
four partitions                    212.87              175.42
the top's own                      29.62               21.77
the top's clock / sequential       15.14 / 13.29 mW    11.87 / 8.73 mW
logic cells                        22,261              22,119
clock slew / port skew             56.6 ps / 0.830 ns  81.4 ps / 0.721 ns
IR drop                            0.126%              0.166%
mutants, all / control             100% / 100%         96.7% / 95.0%
=================================  ==================  ==================

The telemetry counters' unit falls from 9.09 mW to 1.39 mW (7.70 mW saved, 8.9 expected),
and the top's own power from 29.62 to 21.77 mW. The whole design is 45.3 mW (18.7%) below
release 1.3, and 21.0 mW below the goal.

.. image:: images/t28_top.png

Flat timing, run f13
--------------------

``make v2-flat-timing`` on the release 2.0 databases of t28 and p34 met every budget in all
four instances, both modes and both corners (FLAT PASS):

==============  ==============  =========================  =========================
Ports           Budget, ns      f12 min / max, ns          f13 min / max, ns
==============  ==============  =========================  =========================
``beam_*``      0 to 2.5        0.043 / 1.510              0.027 / 1.487
``elem_*``      0 to 4.4        0.135 / 4.025              0.123 / 3.906
``tlm_*``       -0.2 to 2.0     -0.170 / 1.625             -0.132 / 1.938
``scan_out*``   0 to 3.2        0.096 / 2.750              0.051 / 2.609
``scan_en``     0.05 to 6.0     0.662 / 4.678              0.744 / 5.318
==============  ==============  =========================  =========================

The whole design's setup is +0.269 ns at slow (f12 +0.163) and its hold +0.024 ns at fast,
as in f12. ``tlm_*`` keeps only 62 ps: ``u_partition3``'s pins stand about 1,000 um from
``u_telemetry`` in the north-west block, and a dry run on t27's layout read 2.156 ns, over
the budget, so this margin depends on placement. The top's mean clock arrival is 0.22 to
0.29 ns after the partitions' at slow and 0.03 to 0.06 ns at fast.

Own checks of the top
---------------------

The floorplan (10 checks), the chains of the stitched database (33 spare flops stitched, 16
tied), the scan shift bench on both final netlists, the IR drop summed over both levels
(VDD 0.238%, VSS 0.248% against 3%), the latency bench (286 on all eight elements) and the
four-state bench passed. The spread fails under both keys, and both are listed in
``signoff/pending``:

* Cover: 9 of 28,776 cells lie beyond 300 um of a group, six of them ``u_partition3``'s
  clk feed along the south margin, which the tree adds after the spare stage, and a repair
  buffer in the closed channel between ``u_partition3`` and ``u_partition2``.
* Flops: the 16 tied groups lie 182.5 to 3,277.8 um from a free clk leaf.

A first count put three groups in use, since routing's antenna repair put a diode on their
stitched flops' outputs. The spare rule now leaves antenna diodes out, as sign-off's fanout
count does, and all 49 groups are complete.

Release runs
------------

``signoff run --release`` passed at both levels, the partition's first: p35 (30 checks
passed; gate-level simulation took 22 minutes) and t29 (31 passed, its levels check reading
p34's report).

Own checks and hand-off
-----------------------

``make own-checks-v2`` ended ``OWN CHECKS V2 OPEN``. Every check passed except the three
that are listed in ``signoff/pending``: the partition's latency against release 1.0
(``V2 LATENCY FAIL``, +71.9 and +19.3 ps) and the top's spread cover and flop keys. It
included the enable bench (12 of 12 runs), the enable mutants (64 of 64 killed), flat timing
again (FLAT PASS) and both levels' power breakdowns.

``make handoff-v2`` (h06) passed 49 of 49 steps and wrote 52 files, the whole integration
notes of f19c547 among them, twice and byte for byte.

Releases 1.0 to 1.3 were rebuilt from a clean clone of efdaf15 with ``make releases`` at six
threads in 80 minutes, each compared with its release build (``RELEASES 1.0 TO 1.3 CHECK
PASS``). ``make signoff`` of release 2.0 from a clean clone, started at ac9cee2, stopped at
the partition's placement, because the stage read release 1.0's placed partition for its
pins and a clone that builds only release 2.0 has none. Since b747c28 the stage builds it
first, and both levels hold the abstract to release 1.0's listed sum. Started again at
b747c28 with build/ empty, ``make signoff`` took 66 minutes at eight threads. Both levels
gave ``SIGNOFF PASS`` with the figures of p34 and t28 (``power_mw`` 197.19, setup +0.426 ns,
hold +0.034 ns at the top), and the own checks ended ``OWN CHECKS V2 OPEN`` with the same
three listed items. The final databases, netlists, abstract, slow timing model and GDS of
both levels are byte for byte those of the working build.
