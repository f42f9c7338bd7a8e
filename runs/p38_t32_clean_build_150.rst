Runs p38 and t32: release 2.1 from a clean clone
================================================

A clean clone of ec36c22 with build/ empty ran ``make signoff FLOW_THREADS=6``, which builds
release 2.1 at both levels from its RTL, judges each level and runs the own checks. When
the partition had been routed, the clone was pulled to b39b72a, which adds the clock
balance after routing (second attempt at the tree's targets), and ``make signoff
FLOW_THREADS=7`` went on from the stage that changed: the content stamps kept synthesis to
detailed routing, and the clock reach buffer, the balance, finish, views, the partition's
sign-off and the whole top ran at b39b72a. Both runs used the revised budgets. The
partition's figures up to routing equal p37's (start mean 2.0225 / 0.8552 ns, skew
0.3125 ns), since the revised ``scan_out*`` minimum changed no repair.

.. image:: images/p38_partition.png

The clock balance (second attempt)
----------------------------------

The tree stage balances on placement estimates, which missed the routed arrivals by up to
0.15 ns a gated group in p37. ``v21/clock_eco_plan.tcl`` extracts the routed database as the
finish stage does, times every ``clk`` buffer at ``sg13g2_buf_4``, ``_8`` and ``_16`` at
both corners, and chooses resizes until both corners' means come to release 1.0's and the
skew to 0.23 ns, keeping setup above 0.37 ns, hold above 0.07 ns and the clock power no
higher than before. A larger trunk buffer sharpens the next stage's input edge, which moves
the slow corner much more than the fast one (``clkbuf_1_1_1_clk_regs`` to ``buf_16``:
-17.6 ps at slow, -2.4 ps at fast over 1,886 registers), while a smaller leaf moves both
in the usual ratio of about 2.5. So the two corners can be set apart, which no shift of the
whole tree could do. The halfway buffer ahead of the ring reset synchronizer is fed from a
``ring_clk`` tree net whose arrival brings the synchronizer to the ``ring_clk`` mean, and the
two flops stay where they are. ``v21/clock_eco.tcl`` makes each round's changes on a fresh
copy and routes the touched nets again.

The first round's plan chose 33 resizes and the ring feed, the second round's 11 more::

    Clock ECO: start mean 2.0225 0.8552 ns, skew 0.3125 0.1128 ns (slow, fast)
    Clock ECO: round 1 mean 1.9792 0.8477 ns, skew 0.2286 0.1012 ns (slow, fast)
    Clock ECO: round 2 mean 1.9817 0.8494 ns, skew 0.2277 0.0969 ns (slow, fast)

The same stage on a copy of p37, made while it was written, gave the same figures to the
last digit.

============================  ===========  ===========  ===========  ===========  ==========
Figure                        1.0          2.0 (p34)    p37          p38          Target
============================  ===========  ===========  ===========  ===========  ==========
skew, slow (sign-off)         0.298        0.633        0.313        0.235        0.298
skew, fast                    -            0.264        0.113        0.097        0.298
port skew (sign-off)          0.192        0.409        0.237        0.118        0.192
port skew, fast               -            -            0.096        0.057        0.192
mean latency, slow            1.9815       2.0534       2.0225       1.9832       +-5 ps
mean latency, fast            0.8475       0.8668       0.8552       0.8501       +-5 ps
SRAM capture margin, slow     -            -            0.376        0.377        0 or more
SRAM capture margin, fast     -            -            0.183        0.184        0 or more
clock pin slew, typical (ps)  -            87.3         68.0         80.8         150
============================  ===========  ===========  ===========  ===========  ==========

The latency rows are ``make v21-partition-latency`` (``V21 LATENCY PASS``, +1.7 ps at slow
and +2.6 ps at fast) and the skew rows sign-off's figures or ``v21/clock_report.tcl`` with
the port driver. Sign-off's port skew is now set by ``clk`` in the shift mode; the ring
synchronizer sits 0.016 ns from the ``ring_clk`` mean (p37: 0.237 ns).

Partition sign-off (p38)
------------------------

``SIGNOFF PASS dbf_partition_150: 29 passed``: setup +0.374 ns at slow, hold +0.097 ns at
fast, 47.72 mW at the workload (clock 10.08 mW, p37 10.16), 75.008 MS/s, latency 285 to 286
cycles, mutants 28 of 30 and 19 of 20, IR drop 0.094%.

Top sign-off (t32)
------------------

.. image:: images/t32_top.png

``SIGNOFF PASS dbf_top_150: 30 passed``, the levels check reading p38's report:

=====================  ==================  ==================
Figure                 t31 (on p37)        t32 (on p38)
=====================  ==================  ==================
setup, slow            +0.184 ns           +0.348 ns
hold, fast             +0.049 ns           +0.055 ns
clock skew             0.317 ns            0.313 ns
port skew              0.211 ns            0.204 ns
power, whole design    213.65 mW           213.69 mW
top's clock power      10.10 mW            10.46 mW
element rate           75.008 MS/s         75.008 MS/s
=====================  ==================  ==================

The spare cover passes: 0 of 28,192 counted cells lie beyond 300 um of a group (worst
243.5 um), 54 of 54 groups are complete. One cell other than the feeds stands in a closed
channel, listed here by name: ``wire13872``, one of the repeaters that the route stage's
repair puts every 600 um on ``scan_in[3]``'s run from the south edge to ``u_partition0``.
That repair comes after the tree stage has opened the channels again.

Flat timing (f15) and the own checks
------------------------------------

Flat timing on p38 and t32 meets every port group's budget in all four instances, both modes
and both corners, but the whole design misses setup in ``func`` at slow::

    Violation at the partition ports: reset setup -0.061 ns (u_partition3, func slow)
    Violation in the whole design: func slow setup -0.061 ns
    FLAT FAIL: 1 port groups violate, 0 budgets are exceeded, 1 sessions miss in the whole design

The path runs from ``ring_rst_n`` to ``u_partition3``'s ring reset synchronizer against the
3.0 ns reset bound. Each level bounds its own part of that path to the whole 3.0 ns, and the
flat path adds the two: the top's share grew from 2.473 ns (t31, where f14 kept +0.033 ns)
to 2.567 ns here, and the partition's is about 0.49 ns from its west-edge pin to the
synchronizer. f14's 33 ps was listed as a weakness and this build lost it. The fix, not run
yet, gives each level its own share of the bound, so that each level's repair keeps the sum
inside 3.0 ns. It stands in ``signoff/pending`` as ``v21-flat-timing``.

The own checks ended ``OWN CHECKS V21 FAIL`` on that check alone, since the clone's pending
list had no row for it. Every other check passed: the partition's floorplan, scan structure
and shift, spread under both keys, both bad inputs (stitched spare with a functional load,
tree-clocked spare flop clocked from a gated leaf) and the latency against release 1.0
(``V21 LATENCY PASS``); the top's floorplan, scan structure and shift, spread cover, IR sum
over both levels, latency and four-state benches; the enable bench (12 of 12 runs on the
150 MHz cases) and its mutants (64 of 64 killed); the power breakdown of both levels. The
top's flop key is OPEN under its pending row. ``make signoff`` took 61 minutes at seven
threads after the pull, and ended with exit status 2 for the failed own check.
