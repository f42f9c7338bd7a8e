t08, t09 and f04: make signoff from a clean checkout, and the ECO stage
=======================================================================

``make signoff`` ran once from a fresh clone of a19db8b with build/ empty, at eight
threads, in 64 minutes (3,822 s): the partition to GDS and its views, the partition's
sign-off beside the top's build, the top to GDS and its sign-off, then the own checks. The
partition came out byte for byte equal to run p12 (synthesis netlist, final netlist and
timing models compared), so its figures are p12's. The top is run t08, and flat timing
on both is run f04.

.. code-block:: text

    signoff: summary
      dbf_partition: SIGNOFF FAIL dbf_partition (not signed off): 29 passed; failed: record
      dbf_top: SIGNOFF FAIL dbf_top (not signed off): 28 passed; failed: antenna, levels, record
      own checks: FAIL
    make signoff exit 2 after 3822 s

Three causes:

- ``record``: the committed ``runs/signoff.csv`` still held p11's and t04's figures at
  a19db8b (p12 and t05 were recorded in the working tree and committed later). The timed
  endpoints rose from 21,640 to 25,271 because the ``shift`` mode now times ``scan_en``.
  ``make signoff`` now records both levels' figures (2d4c6e0), and the record is committed
  with the run.
- ``antenna`` at the top, and ``levels``, which follows from the partition's verdict:

  .. code-block:: text

      fail nets: 1 nets break an antenna rule: net2952 on Metal2 at wire13432/A
      (ratio 221.39, at most 200.00)

  ``net2952`` is the top's ``scan_en`` tree behind ``fanout2952``. The route stage's
  repair had put three diodes on it, but the router joined them above Metal2, so the
  Metal2 segment on ``wire13432/A`` stayed unprotected. Run t07 (the same commit, built at six
  threads in a worktree) failed on the same net, with the same timing and area figures.
- own checks: every check passed but flat timing (run f04), which failed on three
  budgets and on nothing else (below).

The new ECO stage (``flow/eco.tcl``, 409d4c0) reads the routed database, finds the gates
that still break an antenna rule, puts an ``sg13g2_buf_16`` beside each (gate area
1.45 um2 against the ``sg13g2_buf_4``'s 0.31 um2), routes the changed nets again and stops
if any antenna net remains. On t08's routed database it took 8 minutes and left 0 router
violations and 0 antenna nets. ``make signoff`` was then run again in the same checkout,
pulled to 409d4c0: by content, only the ECO stage, finish, views and GDS of each level
reran before the sign-off runs (runs p14 and t09, below).

Top t08 against t04
-------------------

=================================  ===============  ===============
Figure                             t04              t08
=================================  ===============  ===============
Setup, func slow                   +0.450 ns        +0.157 ns
Hold, func slow and fast           +0.076 / +0.040  +0.090 / +0.051
Setup, shift slow                  not timed        +4.840 ns
Clock latency, slow                4.17 ns          4.33 ns
Clock skew, slow                   0.815 ns         1.153 ns
Clock-pin slew                     109 ps           57 ps
Tree and feed buffers              1,640            1,350
``sg13g2_buf_2`` among them        754              470
Clock power, top alone             16.2 mW          15.0 mW
Placed cells, cell area            29,631,          29,074,
                                   476,897 um2      470,176 um2
Static IR drop                     0.153%           0.126%
Power, workload, both levels       243.6 mW         242.4 mW
=================================  ===============  ===============

The tree stage padded 15 port-register leaves with 86 pads, and none of the 92 port
registers is late. Skew grew, since those leaves now come at the mean while the gated
groups stay late.

Flat timing f04
---------------

The whole design has positive slack in both modes at both corners (setup +0.157 ns at
slow, hold +0.051 ns at fast), and every port group of every instance has positive setup
and hold slack. Three output minimums exceed the revised budgets, all at slow:

.. code-block:: text

    Budget exceeded: elem_* min -0.089 ns under 0.00 (u_partition1, func slow)
    Budget exceeded: tlm_* min -0.458 ns under -0.20 (u_partition1, func slow)
    Budget exceeded: scan_out* min -0.088 ns under 0.00 (u_partition3, func slow)
    FLAT FAIL: 0 port groups violate, 3 budgets are exceeded, 0 sessions miss in the whole design

The top's registers are clocked 0.55 ns after the partitions' at slow (mean 4.426 against
3.859 to 3.971 ns) and 0.17 ns after at fast (1.860 against 1.683 to 1.729 ns). In f03
(t04 on p11) the gap was 0.11 to 0.23 ns at slow. The top's registers that take the
partitions' outputs therefore need them held up to 0.458 ns past the partitions' edge.
The partition's outputs hold that long in fact (port hold slack +0.066 ns and more), but
the partition was closed against the frozen budgets, which promise less.

The cause is the target of the top's tree, which balances on placement estimates at the
slow corner. Its log reads partition pins at 2.384 to 2.514 ns plus 2.237 ns of insertion,
and the top's registers at 4.703 ns. After extraction the pins come at about 1.75 to
1.86 ns (the partitions' means less p12's mean latency of 2.109 ns) and the registers at
4.426 ns: the estimate makes the long feeds 0.6 ns slow and the register tree 0.28 ns
slow. The insertion delay is also the model's ``max_clock_tree_path``, the partition's
latest register, 0.13 ns after its mean. The gap is smaller at fast (0.17 ns), since the
top's tree carries 470 ``sg13g2_buf_2`` pads, whose delay grows more from fast to slow
than the partitions' ``sg13g2_buf_8`` tree. A uniform shift of the feeds cannot close both
corners: 0.4 ns more on the feeds would bring ``tlm_*`` inside its budget at slow but put
``beam_*`` (0.038 ns at fast) under its minimum. The next step is to balance on extracted
arrivals at both corners, aim at the partitions' mean latency, and pad with the
partitions' buffer. It was not made in this session.

Runs p14 and t09: the same checkout at 409d4c0
-----------------------------------------------

``make signoff`` in the checkout of a19db8b, pulled to 409d4c0, reran only the ECO stage,
finish, views and GDS of both levels (the partition's ECO stage found no antenna net and
changed nothing), then both sign-off runs with ``--record``:

.. code-block:: text

    ECO: 1 gates break an antenna rule
    ECO: eco_antenna_113518 (sg13g2_buf_16) drives wire13432/A, which net net2952 reached
    PASS  antenna      1 of 1 items passed, 58 s
    SIGNOFF PASS dbf_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Every figure of t09 equals t08's but the placed cells (29,075, one more) and the cell
area (470,222 um2). The own checks then passed again except flat timing (run f05), which
repeats f04's figures to the last digit, with the same three output minimums over budget.
``make signoff`` exited with 2 after 2,557 s. A fresh clone of 2d4c6e0, which already had the recording change but
not the ECO stage, gave ``SIGNOFF PASS dbf_partition`` as well before it was stopped in
the top's routing, since its top would have repeated t08's antenna net.

.. image:: images/t08_top_routed.png
   :width: 100%
