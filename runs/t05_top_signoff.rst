t05, t05m and t06: the top's balancing pads
===========================================

Run t04 balanced the top's 64 register subtrees with 754 ``sg13g2_buf_2`` pads. On t04's
placement, two subtrees of registers in the west channel's south end hung 1.3 mm from
their parent (four and six repeaters), because the parent stood at the medoid of its
children, among the top logic. They came 0.5 ns after every other subtree and set the
padding of all 64. Run at the clock tree stage alone on t04's placement, a parent placed
at the point of least greatest distance to its children cut the pads from 677 to 321.

Both runs below were built on p12's views at eight threads (t05, commit 942c9a4, parent
at that centre) and three threads (t05m, commit 2b3ad6a, parent at the medoid), from the
same netlist. t05's whole sign-off run (``--record``) failed one check:

.. code-block:: text

    FAIL  clocks       15 of 16 items passed, 290 s
            fail port_skew/func/slow_1p08V_125C/clk: 0.62666 ns (at most 0.5),
            u_beam_input.overrun_reg/CLK at 3.641, mean 4.267; 1 of 92 port registers over
    SIGNOFF FAIL dbf_top (not signed off): 29 passed; failed: clocks

``overrun_reg`` is an ungated register on the same leaf group as a large clock-gated
group. The subtree's mean follows the gated registers, which come a gate and a buffer
later, so the ungated ones come early. t05m was judged for clocks, slack and power only.

=================================  ===============  ===============  ===============
Figure                             t04 (p11 views)  t05m, medoid     t05, centre
=================================  ===============  ===============  ===============
Balancing pads at the tree stage   677              306              339
``sg13g2_buf_2`` in tree and feeds 754              384              420
Tree and feed buffers              1,640            1,264            1,295
Clock power, top alone             16.2 mW          14.7 mW          14.8 mW
Latency, slow                      4.17 ns          4.31 ns          4.27 ns
Skew, slow                         0.815 ns         0.785 ns         0.904 ns
Port registers' spread             0.176 ns         0.510 ns         0.627 ns
Setup, func slow                   +0.450 ns        +0.343 ns        +0.440 ns
Hold, func fast                    +0.040 ns        +0.058 ns        +0.010 ns
=================================  ===============  ===============  ===============

On p12's placement the medoid tree needs fewer pads than the centre rule, so the gain
measured on t04's placement does not carry over: the count follows the placement of the
few registers far from their parents. The parent stays at the medoid (a19db8b). The pads
stand ahead of each subtree's root, where all its registers share them, and ahead of the
register tree's root, where all registers share them.

After the feeds, the tree stage now pads each leaf of a port register that comes more
than 0.3 ns before the clock's mean arrival, up to the mean. On t05's tree database that
gave 13 leaves and 86 pads. Run t06 (centre rule and this padding) was stopped in routing
when the centre rule was dropped, and run t07 (medoid and this padding, six threads) and
the clean-checkout ``make signoff`` at a19db8b replace it.

.. image:: images/t05_top_routed.png
   :width: 100%

Not compared: the pads' count between t04 and t05m apart from the placement, since the
partition's views changed between them.
