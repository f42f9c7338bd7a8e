Runs p41, t36 and f18: reset shares and a spare grid over each region
======================================================================

Two changes, each at the stage that caused its miss:

* The reset bound. Both levels had bounded their own part of the path from the top's reset
  ports to a partition's reset synchronizer to the whole 3.0 ns, and the partition's timing
  view gave ``ring_rst_n`` a setup check of -0.455 ns at slow, which folded the partition's
  path and its ``ring_clk`` latency into the top's bound. The top read 3.455 ns where flat
  timing allows 3.0 ns, and f17 missed by 0.218 ns. Now the partition bounds its reset pins
  to 0.6 ns in ``func`` and 5.0 ns in ``shift`` (``v21/sdc/dbf_partition.ports.sdc``), the
  top bounds its ports to the partitions' reset pins to 2.4 ns and 5.0 ns where the
  partitions are hard blocks (``v21/sdc/dbf_top.ports.sdc``), and the partition's views carry
  no check on ``rst_n`` and ``ring_rst_n`` (``view_unchecked_inputs`` in
  ``flow/settings/dbf_partition_150.tcl``). Before the run, the top's share was read on
  t35's database with views edited that way: -0.225 ns to ``u_partition3/ring_rst_n``,
  the miss that f17 found. A ``set_disable_timing`` on the view's check was tried first on
  the same database and left the pin unconstrained, so the check is left out of the view.
* The top's spare groups. The spare stage laid each region's grid over the logic that
  placement had put there, so the route stage's repeaters in the empty part of the area
  between ``u_partition3`` and the keep-out stood up to 387.3 um from a group (t35). The
  grid now covers each region's whole box, with the fewest points whose grid cells reach no
  farther than 250 um from their centre (``v21/top_spares.py``). On t35's placed database
  the stage placed 65 groups (t35: 52) and needed none for the feeds; measured against t35's
  final cells, the farthest lay 241 um from a group.

The build was a copy of p40's and t35's build, with ``make v21-partition FLOW_THREADS=8``
at eaa3586 and then ``make signoff FLOW_THREADS=8`` at 389e2ec. The content stamps reran
the whole partition from synthesis, since its constraints changed, and the whole top. The
top's first sign-off failed one check (see Top), and ``make signoff`` was stopped there,
before its own checks. 65bb1d3 mended the top's configuration, and the top's sign-off and
``make own-checks-v21`` then ran by hand on the same databases, with the commands that
``make signoff`` uses.

Partition (p41)
---------------

.. image:: images/p41_partition.png

Synthesis gave the same 37,175 cells as p40, placement and the tree stage read the same
slack as p40 (-0.144 and -0.287 ns at slow), and global route ended at -0.376 ns after
repair, above the route floor of -0.40 ns. The routed arrivals from which the clock
balance planned its three rounds (``clock_eco_plan_1.log`` to ``_3.log``)::

    Clock ECO: start mean 2.0209 0.8552 ns, skew 0.3056 0.1130 ns (slow, fast)
    Clock ECO: start mean 1.9825 0.8494 ns, skew 0.2237 0.1011 ns (slow, fast)
    Clock ECO: start mean 1.9818 0.8492 ns, skew 0.2237 0.1010 ns (slow, fast)

============================  ===========  ===========  ===========  ==========
Figure                        1.0          p40          p41          Target
============================  ===========  ===========  ===========  ==========
skew, slow (sign-off)         0.298        0.221        0.223        0.298
port skew (sign-off)          0.192        0.110        0.124        0.192
mean latency, slow            1.9815       1.9805       1.9820       +-5 ps
mean latency, fast            0.8475       0.8486       0.8497       +-5 ps
SRAM capture margin, slow     -            0.377        0.414        0 or more
SRAM capture margin, fast     -            0.186        0.197        0 or more
============================  ===========  ===========  ===========  ==========

The SRAM rows are ``v21/clock_report.tcl`` on the final database and parasitics, the
latency rows ``make v21-partition-latency`` (``V21 LATENCY PASS``, +0.5 ps at slow
and +2.2 ps at fast). ``SIGNOFF PASS dbf_partition_150: 29 passed``: setup +0.116 ns at
slow, hold +0.095 ns at fast, 48.00 mW (clock 10.11 mW), 75.008 MS/s, mutants 28 of 30 and
17 of 20, lines 100% and branches 99.4%, IR drop 0.100%. The worst setup path is now the
partition's reset share, ``rst_n`` to ``u_core_reset_sync.stage1_reg/D`` (0.484 ns of
0.6 ns); the worst data path, a generator's product, keeps +0.200 ns (p40: +0.164 ns). The
reset synchronizers on ``ring_rst_n`` keep +0.261 ns of recovery. The views have no check
on the reset pins and are otherwise written as before.

Top (t36)
---------

.. image:: images/t36_top.png

The top reran from its floorplan on p41's views. At placement the top's share to
``u_partition3/ring_rst_n`` read 1.71 ns of 2.4 ns, and 1.60 ns after routing (t35, with
the view's check: 2.625 ns on sign-off's parasitics). The tree stage read +0.332 ns, global
route +0.004 ns after repair (built -0.297 ns), and routing and antennas were clean.

The first sign-off failed ``crossings`` alone: the configuration's crossing entry for
``rst_n`` and ``ring_rst_n`` into ``u_partition*`` matched nothing, since no crossing ends
at a pin without a check. 65bb1d3 removed the entry with its reason (each partition's own
crossing check covers its reset synchronizers), and the second run gave ``SIGNOFF PASS
dbf_top_150: 30 passed``, the levels check reading p41's report:

=====================  ==================  ==================
Figure                 t35 (on p40)        t36 (on p41)
=====================  ==================  ==================
setup, slow            +0.403 ns           +0.350 ns
hold, fast             +0.053 ns           +0.058 ns
clock skew             0.356 ns            0.271 ns
port skew              0.212 ns            0.145 ns
power, whole design    214.97 mW           215.47 mW
IR drop                0.168%              0.124%
mutants                29/30, 19/20        29/30, 19/20
=====================  ==================  ==================

Spares. ``make v21-spares-cover-top`` passes: 65 of 65 groups are complete and unused, and
0 of 28,335 counted cells lie beyond 300 um of a group (worst 249.4 um, ``wire13354`` in
the north-west block; between ``u_partition3`` and the keep-out 211.0 um). 27 cells stand in
the closed channels. 26 are the partitions' clock feeds and alignment pads, left out by
name. The other is ``wire13730``, an ``sg13g2_buf_8`` that the route stage's repair put on
the ``scan_in[4]`` net from the south edge up the west channel to ``u_partition0``, at
x 162.2 um, 2.4 um inside the west mouth of the channel between ``u_partition2`` and
``u_partition3``; the route stage repairs with the channels open, and the legalizer took
the channel's first row. It counts, 212.8 um from a group.

The same channels in t35's check held 24 cells, every one a feed buffer or pad left out by
name. The records of t34 and t35 and the pending row counted them as repair cells, which
they were not.

The flop key keeps 31 tied groups (t35: 17): 7 in the south margin, 8 between
``u_partition3`` and the keep-out, 6 above the keep-out, 3 in the east channel and 7 in the
north margin, which holds no logic and now gets its grid too. They lie 125.5 to 3,217.1 um
from a free ``clk`` leaf and 396.0 to 3,348.2 um from a free reset buffer. The row stays in
``signoff/pending``.

Flat timing (f18)
-----------------

Every port group meets its budget in all four instances, both modes and both corners, and
the whole design meets setup and hold::

    func slow: setup worst 0.200 ns, TNS 0.000 ns, hold worst 0.248 ns, 97 s, 1353 MB
    func fast: setup worst 1.665 ns, TNS 0.000 ns, hold worst 0.058 ns, 93 s, 1361 MB
    shift slow: setup worst 1.245 ns, TNS 0.000 ns, hold worst 0.248 ns, 102 s, 1355 MB
    shift fast: setup worst 4.576 ns, TNS 0.000 ns, hold worst 0.058 ns, 94 s, 1364 MB

The reset path to ``u_partition3``'s synchronizer keeps +1.008 ns against the 3.0 ns
bound, the top's share being 1.663 ns (f17: -0.218 ns and 2.773 ns). The ``tlm_*``
minimum reads -0.188 ns at ``u_partition1`` against the budget of -0.2 ns, 12 ps inside it
(f17: -0.153 ns).

Own checks
----------

``make own-checks-v21`` ran at 65bb1d3 on p41 and t36, after the top's second sign-off, and
ended ``OWN CHECKS V21 OPEN`` with one check open under its row in ``signoff/pending``: the
top's flop key. Every other check passed:

* the partition's floorplan (start 54.3%, placed 56.3%), scan structure and shift, spread
  cover (worst 207.7 um) and flop key, both bad inputs, and the latency against release 1.0
  (``V21 LATENCY PASS``, +0.5 ps at slow and +2.2 ps at fast);
* the top's floorplan, scan structure and shift, spread cover (worst 249.4 um), latency and
  four-state benches, and the IR sum over both levels (VDD 0.225%, VSS 0.210%);
* flat timing (f18, above);
* the enable bench (12 of 12 runs), its mutants (64 of 64 killed) and their bad inputs, and
  the power breakdown of both levels;
* ``handoff-v21-bad`` (``HANDOFF V21 BAD INPUTS REJECTED``) and the release 2.0 mutants'
  bad input;
* the dwell sweep on release 2.1 (``DWELL SWITCH PASS``), on release 2.0's RTL, which fails
  it, its mutants (10 of 10 killed in 24.6 minutes) and their bad input (the three
  equivalent mutants survive).

``make ci`` at 65bb1d3 gave 18 passed and 0 failed in 1,590 s from a clean clone with an
empty HOME at two threads, while the own checks ran beside it.

Not checked in this build: ``signoff run --release`` at either level and the hand-off.
