p21 to p25, t17 and t18: spare groups on release 1.1
====================================================

Release 1.2 adds groups of spare cells to both levels of release 1.1 (plan, Release 1.2).
These runs were made in a working build whose release 1.0 and 1.1 databases were copies of
the fresh-clone build of record p19. Each run placed the groups with ``spare/insert.py``,
routed their tie nets with ``spare/route.py`` in a session that holds every start net as
special wiring, and copied their wiring into the placed database with
``spare/splice.py``. The runs differ in where a spare may stand and in the checks that
follow the splice.

Run p21: spares under Metal2
----------------------------

The first placement kept each spare clear of cells, macros, blockages and every via whose
bottom layer is Metal1, so that no routed shape crosses a spare's own shapes. The router
could not reach many tie pins under the held Metal2 wiring and stalled:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 345.
    [INFO DRT-0199]   Number of violations = 290.
    ...
    [INFO DRT-0199]   Number of violations = 245.

The run was stopped after the seventh iteration. The report listed Metal2 spacing errors
at the pins of every group.

Run p22: a free gap on each pin
-------------------------------

The placement then asked for a gap of one via landing free of Metal2 somewhere along each
tied pin. The router came down to 14 violations and stayed there for three iterations:
seven pins shorted to a held Metal2 wire that crossed them, as at ``spare_5_mux``, where
the router reached the pin under the wire of ``_10934_``. The router chooses its access
points without the held wiring.

Run p23: no Metal2 over a tied pin
----------------------------------

With no Metal2 shape allowed over any tied pin, the tie nets of all 33 groups routed in
52 s with no violation (88, 7, 4, then 0). Sign-off then found two faults:

.. code-block:: text

    ERROR frozen       0 of 1 items passed
            error run: yosys exited with 1: ... ERROR: Cannot add cell `\spare_0_tie0'
            because a signal with the same name was already created
    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 1 of 36971 loaded nets have no or partial parasitics
            (unrouted or open?): spare_4_low3

The tie nets carried their tie cells' names, which a Verilog reader refuses; they are now
``spare_<group>_low<n>``. The extraction of ``spare_4_low3`` left the tie cell's output on
a node of its own, although the wire reaches the pin: the router writes every segment as
a path of its own, and the extraction did not join the tie pin's via to the segment that
ends on it. The same happened to ``spare_50_low3`` at the top (run t17). The stage now
extracts the spliced database and places such a group elsewhere in a second round
(``spare/stage.sh``, ``spare/verify.py``).

Run p24: two spacing errors against held wiring
-----------------------------------------------

With the new names and the second round, sign-off passed frozen and parasitics and failed
on routing and DRC:

.. code-block:: text

    FAIL  routing      5 of 6 items passed
            fail rules/Metal_Spacing/Metal2: 2 in .../routing/violations.txt: _10983_ and
            spare_5_low0 at 1062.737 87.125 um, clknet_5_13_0_ring_clk and spare_20_low3
            at 882.720 284.967 um
    FAIL  drc          3 of 4 items passed
            fail rule/M2.b: 2 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.'
    FAIL  goals        3 of 4 items passed
            fail nets_rerouted: 132 (at most 0)

The scratch router had passed both spacings, since it sees the held wiring as special
wires. The stage now runs the router's own check (``drt::check_drc``, 38 s) on the spliced
database, which finds exactly these two, and the verification moves their groups in the
next round.

The frozen check counted 132 rerouted nets. The NETS sections of the check's start and
final DEFs show that these are the 132 new tie nets and that none of the 36,839 start nets
changes its wiring; ``spare/start_wiring.py`` makes that comparison an own check, and the
goal is bounded at the number of tie nets, as the issue allows.

Run p25 and t18
---------------

The stage ended in its second round at both levels, having moved groups 4, 5 and 20 of
the partition and group 50 of the top:

.. code-block:: text

    spare stage: dbf_partition round 1
      Spares: 132 spare nets spliced, 3231 shapes, each equal to its route
      Spares: 2 routing violations
    open: spare_4_low3 falls apart into 2 parts in the extraction
    spare stage: dbf_partition round 2
      Spares: 132 spare nets spliced, 3225 shapes, each equal to its route
      Spares: 0 routing violations
    Spares: 132 spare nets extracted, 0 open
    spare stage: dbf_partition done in round 2

Sign-off of p25 passed every check but the record, which wants a run with ``--record``:

.. code-block:: text

    PASS  frozen       8 of 8 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  goals        4 of 4 items passed
    figures: ... cell_area_um2=5.6854e+05 ... power_mw=53.204 setup_slack_ns=0.27171
      hold_slack_ns=0.098328 ...
    SIGNOFF FAIL dbf_partition_spare (not signed off): 30 passed; failed: record

Frozen figures against p19: cells_added 528 (the 66 diodes are not counted),
cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 132. The abstract is
release 1.0's byte for byte, and the clk latency moved +3.0 ps (slow) and +1.0 ps (fast)
from release 1.0's, against +2.3 and +0.8 ps in release 1.1.

.. image:: images/p25_partition_spares.png

The partition of run p25: spares in red, each group's flop in yellow, over the cells of
release 1.1.

.. image:: images/t18_top_spares.png

The top of run t18: 58 groups over the north-west block, the west channel, the south
margin, the area between ``u_partition3`` and the keep-out, the strip above the keep-out,
the east channel and the north margin.

Spread checks
-------------

``make spares-spread-partition`` on p25 and ``make spares-spread-top`` on t18:

.. code-block:: text

    PASS spare groups (33 groups, 33 complete and unused)
    PASS regions (35290 logic cells: 35290 in regions, 0 in closed channels, 0 elsewhere)
    PASS cell cover (0 of 35290 cells beyond 250 um, worst 240.6 um at hold13260)
    FAIL flop clock leaves (within 100 um; 24 of 394 ungated clk leaves have room under
      the fanout limit of 8)
    FAIL flop reset buffers (within 100 um; 260 reset buffers with a free load)
    PASS group span (limit 20 um, worst 19.9 um, ...)

    PASS spare groups (58 groups, 58 complete and unused)
    PASS regions (28587 logic cells: 28557 in regions, 30 in closed channels, 0 elsewhere)
    PASS cell cover (0 of 28557 cells beyond 300 um, worst 284.2 um at wire11722)
    FAIL flop clock leaves (within 100 um; 477 of 477 ungated clk leaves have room ...)
    FAIL flop reset buffers (within 100 um; 196 reset buffers with a free load)
    PASS group span (limit 20 um, worst 19.9 um, ...)

At the partition 13 of 33 flops have no free leaf within 100 um and 2 no free reset
buffer. The partition's tree was built with eight sinks a leaf, so only the 24 leaves
with a dummy load or fewer sinks have room, and the frozen clock tree can make no more.
At the top the registers stand in the north-west block and the west channel, and 33 of 58
flops lie beyond 100 um of both a free leaf and a free reset buffer (151 to 3,255 um).
Both misses are in ``signoff/pending``.

Not run or not checked
----------------------

The scratch router's result is judged by the router's check and sign-off's routing and
DRC checks of the final database, not by the router itself. The group placement searches
a fixed set of spots around each grid point, so another build tool version could place
differently; two builds at eight threads gave the same databases byte for byte.
