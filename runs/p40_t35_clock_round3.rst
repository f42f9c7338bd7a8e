Runs p40, t35 and f17: a third clock-balance round
==================================================

p39's mean register latency missed release 1.0's by 6.0 ps at slow, against 5 ps. The
balance's second round had planned 1.9815 ns on its own extraction, and rerouting its
resized leaves added the rest. A plan run on p39's final database read the same 1.9875 ns
as the latency check, so the plan's timing and the check agree on a routed result. The
balance now takes a third round, planned from the routed result of the second
(``v21/partition.mk``).

The build was a copy of p39's clean build (the clone at 391c332 with the round added, then
committed as 595e7dd), with ``make signoff FLOW_THREADS=8``. The content stamps reran
the balance from its first round: rounds 1 and 2 repeated p39's to the last digit, and the
third chose 14 resizes::

    Clock ECO: start mean 1.9875 0.8493 ns, skew 0.2157 0.1153 ns (slow, fast)
    Clock ECO: round 1 mean 1.9857 0.8501 ns, skew 0.2357 0.1203 ns (slow, fast)
    Clock ECO: round 2 mean 1.9816 0.8494 ns, skew 0.2219 0.1175 ns (slow, fast)

Finish, views, the partition's sign-off and the whole top from placement ran again, since
the partition's timing views changed. The abstract did not.

Partition (p40)
---------------

============================  ===========  ===========  ===========  ==========
Figure                        1.0          p39          p40          Target
============================  ===========  ===========  ===========  ==========
skew, slow (sign-off)         0.298        0.216        0.221        0.298
port skew (sign-off)          0.192        0.111        0.110        0.192
mean latency, slow            1.9815       1.9875       1.9805       +-5 ps
mean latency, fast            0.8475       0.8493       0.8486       +-5 ps
SRAM capture margin, slow     -            0.398        0.377        0 or more
SRAM capture margin, fast     -            0.194        0.186        0 or more
============================  ===========  ===========  ===========  ==========

The latency rows are ``v21/clock_report.tcl`` on the final database and parasitics, which
gave the same means as the latency check in p39. ``SIGNOFF PASS dbf_partition_150: 29
passed``: setup +0.164 ns at slow, hold +0.091 ns at fast, 47.96 mW (clock 10.06 mW),
75.008 MS/s, mutants 28 of 30 and 18 of 20, branches 99.4%.

Top (t35)
---------

.. image:: images/t35_top.png

The top reran from placement on p40's views. Global route reached +0.003 ns after repair
(built -0.160 ns), and routing was clean. ``SIGNOFF PASS dbf_top_150: 30 passed``, the levels
check reading p40's report:

=====================  ==================  ==================
Figure                 t34 (on p39)        t35 (on p40)
=====================  ==================  ==================
setup, slow            +0.269 ns           +0.403 ns
hold, fast             +0.019 ns           +0.053 ns
clock skew             0.401 ns            0.356 ns
port skew              0.233 ns            0.212 ns
power, whole design    215.16 mW           214.97 mW
IR drop                0.184%              0.168%
=====================  ==================  ==================

The spare cover still fails, now on 19 route repeaters just west of the keep-out (x 3,575
to 3,701 um, y 340 to 730 um), worst 387.3 um from a group, with 24 repair cells in closed
channels. The flop key keeps 17 tied groups. Both stay in ``signoff/pending``.

Flat timing (f17)
-----------------

Every port group meets its budget in all four instances, both modes and both corners. The
reset bound to ``u_partition3``'s ring reset synchronizer now misses by 0.218 ns, since the
top's share of that path grew from 2.561 ns (t34) to 2.773 ns::

    func slow: setup worst -0.218 ns, TNS -0.456 ns, hold worst 0.189 ns, 88 s, 1348 MB
    func fast: setup worst 1.698 ns, TNS 0.000 ns, hold worst 0.053 ns, 88 s, 1356 MB
    shift slow: setup worst 1.280 ns, TNS 0.000 ns, hold worst 0.189 ns, 72 s, 1350 MB
    shift fast: setup worst 4.588 ns, TNS 0.000 ns, hold worst 0.053 ns, 79 s, 1358 MB

Each level's repair holds its own part of the path to the whole 3.0 ns, so the sum moves
with every top layout. The fix in ``signoff/pending`` (``v21-flat-timing``) gives each level
its own share; it was not run.

Own checks
----------

``make own-checks-v21`` ran at 595e7dd on p40 and t35. Three checks were OPEN under their
rows in ``signoff/pending``: the top's spare cover, its flop key and flat timing. Every other
check passed:

* the partition's floorplan (start 54.3%, placed 56.3%), scan structure and shift, spread
  cover (worst 207.7 um) and flop key, both bad inputs, and the latency against release 1.0
  (``V21 LATENCY PASS``, -1.0 ps at slow and +1.1 ps at fast);
* the top's floorplan, scan structure and shift, latency and four-state benches, and the IR
  sum over both levels (VDD 0.245%, VSS 0.265%);
* the enable bench (12 of 12 runs), its mutants (64 of 64 killed) and its bad mutants (the
  two stuck-open enables survive the locked bench alone), and the power breakdown of both
  levels;
* ``handoff-v21-bad`` (``HANDOFF V21 BAD INPUTS REJECTED``);
* the dwell sweep on release 2.1 (945 points in cases A, B and C, ``DWELL SWITCH PASS``), on
  release 2.0's RTL, which fails it, its mutants (10 of 10 killed in 24.7 minutes) and their
  bad input (the three equivalent mutants survive).

The own checks ended ``OWN CHECKS V21 OPEN``, and ``make signoff`` ended with the summary
``own checks: OPEN, 3 listed in signoff/pending`` after both ``SIGNOFF PASS`` lines. It took
2 hours 31 minutes at eight threads from the copy, with the clock balance from its first
round, the top from placement and both sign-off runs.

Not checked in this build: ``signoff run --release`` at either level and the hand-off.
