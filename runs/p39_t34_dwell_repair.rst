Runs p39, t33, t34 and f16: release 2.1 with the dwell repair
=============================================================

The dwell repair (``v21/rtl/dwell.patch``) changes the top's dwell sequencer and the
partition's weight fetch, so both levels were laid out again. A clean clone with build/
empty ran ``make signoff FLOW_THREADS=8`` at f334601. It stopped twice at the route stage's
global-route floor, and each time the clone was pulled and ``make signoff`` went on from the
stage that changed:

=========  ==========  ==========================================================================
Commit     Run         What happened
=========  ==========  ==========================================================================
f334601    p39         partition stopped at global route, -0.374 ns against the -0.15 ns floor
5b3e3a1    p39, t33    partition routed and signed off; the top stopped at global route, -0.448 ns
4df53ea    p39, t34    partition synthesis rerun with an equal netlist; top routed, both judged
3925a50    f16         own checks, including the dwell sweep, its mutants and flat timing
=========  ==========  ==========================================================================

Release 1.0's placed partition, which the speed grade's placement reads for its pins, was
built in the same clone. The four-state, latency and bench runs use the sources of each
commit's ``make v21-source``.

.. image:: images/p39_partition.png

Partition (p39)
---------------

The netlist of the repair maps differently in ABC, and the flow's figures came out below
p37's from the tree stage on:

========================  =================  =================  =================
Stage                     p37 setup (ns)     p39 setup (ns)     p39 hold (ns)
========================  =================  =================  =================
tree (5_cts)              -0.010             -0.287             +0.097
global route, built       -0.577             -0.789             -0.057
global route, repaired    -0.126             -0.374             +0.100
routed, extracted         -                  +0.164             +0.087
sign-off, slow            +0.345             +0.164             -
sign-off, fast            -                  -                  +0.092
========================  =================  =================  =================

At the tree stage the worst path is ``u_beamformer.weights_held[19]_reg`` to
``product_ii[52]_reg`` with its clock 0.325 ns late against the capture (before the balance
after routing). At global route it is a generator product,
``u_cfr.u_iteration2.g_generator[0].u_generator.tap_double[3]_reg`` to ``pulse_q[12]_reg``, with
6.43 ns of logic::

    Error: route.tcl, 170 global route: setup slack -0.374 ns is below -0.150 ns, detailed routing not started

Global routing read these products about 0.45 ns slower than extraction in p37, so the
speed grade now has route settings of its own (``flow/settings/dbf_partition_150.route.tcl``)
that start detailed routing from -0.40 ns. Only the route stage reran. Detailed routing
ended with no violation, and the extracted slack at the clock balance was +0.164 ns, which
sign-off matched.

The clock balance after routing ran its two rounds (44 and 14 resizes)::

    Clock ECO: start mean 2.0173 0.8543 ns, skew 0.3092 0.1132 ns (slow, fast)
    Clock ECO: round 2 mean 1.9930 0.8485 ns, skew 0.2360 0.1145 ns (slow, fast)
    Clock ECO: start mean 1.9936 0.8484 ns, skew 0.2505 0.1139 ns (slow, fast)
    Clock ECO: round 2 mean 1.9815 0.8466 ns, skew 0.2169 0.1102 ns (slow, fast)

============================  ===========  ===========  ===========  ==========
Figure                        1.0          p38          p39          Target
============================  ===========  ===========  ===========  ==========
skew, slow (sign-off)         0.298        0.235        0.216        0.298
port skew (sign-off)          0.192        0.118        0.111        0.192
mean latency, slow            1.9815       1.9832       1.9875       +-5 ps
mean latency, fast            0.8475       0.8501       0.8493       +-5 ps
============================  ===========  ===========  ===========  ==========

``make v21-partition-latency`` reads +6.0 ps at slow and +1.8 ps at fast over 3,613
registers (``V21 LATENCY FAIL``). The balance planned 1.9815 ns on its own extraction, and the
resized leaves' rerouted wires added 6 ps (p38: 1.5 ps). A third round on the routed
result would correct it. It was not run in this build, and the miss stood in
``signoff/pending`` as ``v21-partition-latency`` until run p40 added the round.

``SIGNOFF PASS dbf_partition_150: 29 passed``: setup +0.164 ns at slow, hold +0.092 ns at
fast, 48.01 mW at the workload (p38 47.72), 75.008 MS/s, 37,175 synthesized cells, IR drop
0.100%. The partition was judged twice, on the top RTL of 5b3e3a1 and of 4df53ea, with the
same verdict.

Top (t33 and t34)
-----------------

.. image:: images/t34_top.png

t33 stopped at global route on the repair's own logic::

    u_dwell_sequencer.dwell_next[4]_reg/D (sg13g2_sdfrbpq_2)   10.63   11.08   -0.45 (VIOLATED)
    Error: top_stage.tcl, 55 global route: setup slack -0.448 ns is below -0.150 ns, detailed routing not started

The offer's enable compared the 128-entry table read with the offered dwell, about 2 ns of
logic after the read. 4df53ea notes a write of the next position's entry in a flag instead,
so the enable compares only positions and the read goes straight to the offer registers,
as before the repair. The offer changes at the same edges, and the sweep gave the same
window. t34 reached +0.004 ns at global route (t31: 0.000) and routed clean.

``SIGNOFF PASS dbf_top_150: 30 passed``, the levels check reading p39's report:

=====================  ==================  ==================
Figure                 t32 (on p38)        t34 (on p39)
=====================  ==================  ==================
setup, slow            +0.348 ns           +0.269 ns
hold, fast             +0.055 ns           +0.019 ns
clock skew             0.313 ns            0.401 ns
port skew              0.204 ns            0.233 ns
power, whole design    213.69 mW           215.16 mW
synthesized cells      24,449              24,483
element rate           75.008 MS/s         75.008 MS/s
=====================  ==================  ==================

The worst hold path is ``scan_en`` to ``u_broadcast3.out_data[74]_reg`` in shift mode at fast
(+0.0185 ns). It passes, but with less margin than t32's.

The spare cover fails: 13 of 28,268 counted cells lie beyond 300 um of a group, worst
398.0 um. They are route-stage repeaters (``wire13526`` to ``wire13572``) just west of the
keep-out, and 25 repair cells stand in closed channels (t32: 1). The top placed 52 groups
(t32: 54), 34 of them clocked and stitched. Both items stand in ``signoff/pending``.

Flat timing (f16)
-----------------

Every port group meets its budget in all four instances, both modes and both corners. The
whole design misses the 3.0 ns reset bound to ``u_partition3``'s ring reset synchronizer by
0.026 ns (f15: 0.061 ns), for the cause listed under ``v21-flat-timing``::

    func slow: setup worst -0.026 ns, TNS -0.052 ns, hold worst 0.163 ns, 76 s, 1348 MB
    func fast: setup worst 1.684 ns, TNS 0.000 ns, hold worst 0.032 ns, 76 s, 1356 MB
    shift slow: setup worst 1.280 ns, TNS 0.000 ns, hold worst 0.149 ns, 90 s, 1350 MB
    shift fast: setup worst 4.588 ns, TNS 0.000 ns, hold worst 0.019 ns, 96 s, 1358 MB

``tlm_*`` keeps 0.889 ns under its 2.6 ns maximum (flat max 1.711 ns) and 0.030 ns above its
-0.2 ns minimum.

Own checks
----------

``make own-checks-v21`` ran at 3925a50 and ended ``OWN CHECKS V21 FAIL`` on three checks:

* ``v21-partition-latency``: +6.0 ps at slow, as above.
* ``v21-spares-cover-top``: the 13 route repeaters, as above.
* ``v21-dwell-mutants``: the mutant list still held the offer enable's text from before
  4df53ea, and the runner refused it (``mutants.tsv:9: the original text occurs 0 times``).
  391c332 updates the list and adds case C. On that content the targets were run in the
  working tree, not in this clone: 10 of 10 mutants killed, the three equivalent ones
  surviving in ``v21-dwell-mutants-bad``.

The first two were given rows in ``signoff/pending`` with this record. Two checks were OPEN under their rows,
the top's flop key (17 tied groups) and flat timing. Every other check passed:

* the partition's floorplan (start 54.3%, placed 56.3%), scan structure and shift, spread
  cover (worst 207.7 um) and flop key, and both bad inputs;
* the top's floorplan, scan structure and shift, latency (``LATENCY PASS``) and four-state
  (``FOURSTATE PASS``) benches, and the IR sum over both levels (VDD 0.284%, VSS 0.230%);
* the enable bench (12 of 12 runs) and its mutants (64 of 64 killed), and the power
  breakdown of both levels;
* ``handoff-v21-bad`` (``HANDOFF V21 BAD INPUTS REJECTED``);
* the dwell sweep on release 2.1 (``DWELL SWITCH PASS``) and on release 2.0's RTL, which
  fails it, and ``v21-dwell-mutants-bad``.

``make signoff`` took about 80 minutes at eight threads from the restart at 4df53ea to its summary
(the top, both sign-off runs and the own checks), and ended with exit status 2.

Not checked in this build: ``signoff run --release`` at either level, the hand-off, and a
third clock-balance round.
