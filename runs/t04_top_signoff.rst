t04: top with the project's own clock trees
===========================================

Run t04 rebuilt the top from synthesis at commit 342c54a on the views of partition run p11
(``make finish-top`` with the partition's views and GDS passed by ``-o``, since commit
342c54a changes ``flow/cts.tcl`` and with it the stamps of the partition's stages; eight
threads, 24 minutes from synthesis to GDS).

What changed against t03
------------------------

Run t03's diagnosis put every timing miss on the tree builder's top-level tree. Reading
its database (``5_cts.odb`` with placement estimates, and ``7_final.odb`` with the
extracted SPEF) showed why:

- the builder treats the 132 clock gates and the four partition pins as macro sinks and
  pads the register tree with chains of up to 30 delay buffers to match the partitions'
  2.08 ns insertion delay;
- level-six branch buffers of the register tree drove seven loads spread over 1,000 um,
  and leaf buffers stood in the top rows of the die up to 500 um from their sinks;
- each ``sg13g2_slgcp_1`` clock gate drove one buffer up to 670 um away;
- clock-pin slews reached 1.3 ns on estimates, and the top's clk registers spread from
  3.1 to 5.8 ns.

Four trials of the builder on t03's scan database (leaf diameter 50 and 100 um, buffer
distance 100 and 200 um, with and without ``-balance_levels``, ``-obstruction_aware`` and
``-no_insertion_delay``, and with the gates moved to their registers first) all left about
900 clock pins over 250 ps and 1.8 to 2.7 ns of spread. The top's trees are therefore now
built by ``flow/cts_top.tcl``:

- the partitions' ``clk`` and ``ring_clk`` pins leave the ports' nets before the tree;
- each clock's sinks are cut by median bisection into groups of at most eight, every
  sink at the same depth: a ``sg13g2_buf_8`` at each leaf, a ``sg13g2_buf_16`` at each
  parent of eight, a ``sg13g2_buf_8`` repeater every 250 um on longer edges;
- each clock gate moves to the centroid of its registers and drives ``sg13g2_buf_8``
  leaves beside them;
- subtrees are padded with ``sg13g2_buf_2`` level by level to the latest one's mean
  register arrival;
- each partition pin gets a chain of ``sg13g2_buf_16`` every 400 um through the channel
  that holds it (the channels' placement blockages become soft where a chain passes); the
  chains are padded to one arrival, and feeds or register tree are padded until the top's
  registers come one insertion delay (the timing model's ``max_clock_tree_path``) after
  the partitions' pins.

The tree stage's log:

.. code-block:: text

    Clock clk: 2356 sinks, 512 leaf groups
    Clock clk: 8 subtrees, mean register arrivals 1.961 to 2.564 ns, 36 pads
    Clock clk: 64 subtrees, mean register arrivals 2.182 to 3.448 ns, 640 pads
    Clock clk: partition pins 2.524 ns + insertion 2.075 ns, registers' mean 4.604 ns, gap -0.005 ns
    Clock ring_clk: partition pins 2.303 ns + insertion 0.917 ns, registers' mean 3.174 ns, gap 0.045 ns

The final netlist holds 1,640 tree and feed buffers (135 ``sg13g2_buf_16``, 751
``sg13g2_buf_8``, 754 ``sg13g2_buf_2`` pads) and 586 delay cells from hold repair, against
3,354 delay cells in t03. Global routing had no overflow; detailed routing ended with 0
violations and no antenna repair round was needed.

Stage timing (the flow's own figures, slow corner):

====================  ============  ==========  ==========
Stage                 Setup (ns)    Hold slow   Hold fast
====================  ============  ==========  ==========
tree, after repair    +0.120        +0.195      +0.077
global route, first   -0.265        -0.113      -0.080
global route, final   +0.017        +0.052      +0.056
final (extracted)     +0.377        +0.034      +0.038
====================  ============  ==========  ==========

Sign-off
--------

The first whole run (``--out build/signoff/t04``) failed only on the pending rows of t03,
under which nothing failed any more:

.. code-block:: text

    SIGNOFF FAIL dbf_top (not signed off): 27 passed; failed: antenna, slack, clocks;
      open: record
      fail pending/*: nothing fails under the pending row dbf_top:antenna:*: remove the row
      fail pending/setup/*: nothing fails under the pending row dbf_top:slack:setup/*
      fail pending/hold/*: nothing fails under the pending row dbf_top:slack:hold/*
      fail pending/*: nothing fails under the pending row dbf_top:clocks:*: remove the row
    PASS  lvs          10 of 10 items passed, 602 s
    PASS  drc          3 of 3 items passed, 666 s
    PASS  levels       1 of 1 items passed

Those rows, and the record row, were removed from ``signoff/pending``, and the run was
repeated with ``--record`` on the same build (``--out build/signoff/t04b``, 12 cores):

.. code-block:: text

    SIGNOFF PASS dbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures are the last ``dbf_top`` rows of ``runs/signoff.csv``.

==========================================  ==================  ==================
Figure (sign-off)                           t03                 t04
==========================================  ==================  ==================
Setup slack, func, slow                     -1.456 ns           +0.450 ns
Hold slack, func, slow / fast               -0.324 / -0.114 ns  +0.076 / +0.040 ns
Setup slack, shift, slow                    +4.699 ns           +4.605 ns
Clock latency / skew (clk, slow)            5.886 / 1.825 ns    4.170 / 0.815 ns
Port skew                                   0.87 ns             0.176 ns
Clock-pin slew, typical                     314 ps              109 ps
Power (workload, both levels)               251.9 mW            243.6 mW
  of which the top's clock                                      16.2 mW
IR drop (top)                               0.99%               0.15%
Placed cells / logic cells / registers      32,530 / 22,261     29,631 / 22,261
                                            / 3,302             / 3,302
Cell area (um2)                             527,210             476,897
Wire length                                 2.50 m              1.94 m
DRC markers, router violations              0, 0                0, 0
Antenna nets over the ratio                 2                   0
==========================================  ==================  ==================

The scan shift simulation of this netlist with p11's (``make scan-shift-top``) passes on all
25 chains, and so does the partition's own (``make scan-shift-partition``).

.. image:: images/t04_top_routed.png
   :width: 100%

Weaknesses
----------

- The pads are many: 754 ``sg13g2_buf_2`` cells, most of them balancing the 64 subtrees,
  whose mean arrivals spread by 1.27 ns before padding because the repeater chains from
  the root to the far leaves (the west channel's broadcast copies) are long. A root placed
  between the two regions, or parents placed by path length rather than by centroid,
  would need fewer. Not tried.
- ``report_clock_skew``-style skew stays at 0.815 ns (the sign-off figure): the clock
  gates' registers come about one gate delay after their neighbours. The clocks check's
  bounds (slew, and port registers within 0.5 ns of the mean) pass.
- The feed paths are written in micrometres in the top's settings; a floorplan change
  that moves a partition pin needs them rewritten. The script stops if a path ends more
  than a quarter of the spacing from its pin.
- Nets into the partitions' inputs have no diode at the top. A stricter copy of the kit's
  antenna deck (a diode counts only on the gate's own net segment; ``klayout -b -r`` on
  ``final.gds``, 20 minutes) reports two gates, both at a cumulative ratio of 207.3 against
  200 (Metal4 136.5, Metal3 65.6), just inside ``u_partition3``'s west edge at
  (169.6, 328.2) and (169.6, 330.2) um. The kit's own deck, which sign-off runs, passes
  them. A diode beside each partition input pin before global routing has not been tried.
