t03: top to GDS, first whole sign-off run
=========================================

The top was built at commit 8c10d1b on the partition of run p09 (views written from
its routed database, one corner a session), with four broadcast copies kept apart in
synthesis, cells kept out of the channels between strips, a 160 um west channel, repair
allowed up to 95% of the core, and five scan chains of its own (804 x 4 and 86 flops). Its
make run passed the partition's outputs with ``-o``, since later flow commits change the
stamps of the partition's stages (see p09). The global route had no overflow, detailed
routing ended with 0 violations, and three rounds of antenna repair left two nets.

.. code-block:: text

    SIGNOFF FAIL dbf_top (not signed off): 26 passed; failed: antenna, slack, clocks,
      record; open: levels
      fail setup/func/slow_1p08V_125C: -1.4556 ns (at least 0),
        u_broadcast2.out_dwell_next[1]_reg/Q to u_partition2/beam_dwell_next[1];
        43 of 7157 endpoints miss, by 32.68 ns in all
      fail hold/func/slow_1p08V_125C: -0.32403 ns (at least 0),
        u_dwell_sequencer.dwell_next[2]_reg/Q to u_dwell_sequencer.g_entry[97].value[3]_reg/SCD
      fail slew/func/typ_1p20V_25C: 314.43 ps (at most 150), u_telemetry.count[380]_reg/CLK;
        297 of 3302 pins over
      fail port_skew/func/slow_1p08V_125C/clk: 0.86698 ns (at most 0.5)
      fail nets: 2 nets break an antenna rule (ratio 215.66, at most 200.00)
    PASS  drc          3 of 3 items passed, 602 s
    PASS  lvs          10 of 10 items passed, 570 s
    PASS  ir           2 of 2 items passed (0.99% against the top's 1.0%)

==========================================  ==================
Figure (sign-off)                           t03
==========================================  ==================
Setup slack, func, slow                     -1.456 ns
Hold slack, func, slow / fast               -0.324 / -0.114 ns
Setup slack, shift, slow                    +4.699 ns
Clock latency / skew (clk, slow)            5.886 / 1.825 ns
Clock-pin slew, typical                     314 ps
Power (workload, both levels)               251.9 mW
IR drop                                     0.99%
Placed cells / logic cells / registers      32,530 / 22,261 / 3,302
Cell area (um2)                             527,210
Wire length                                 2.50 m
DRC markers, router violations              0, 0
==========================================  ==================

The scan shift simulation of this netlist with the partition's (``make scan-shift-top``)
passes on all 25 chains (877, 877, 877, 876 and 117 flops through each partition, 804 x 4
and 86 at the top) in 248 s.

.. image:: images/t03_top_routed.png
   :width: 100%

Diagnosis
---------

Every timing miss comes from the top's clock tree. Its registers are clocked about 5.9 ns
after the clock port at slow_1p08V_125C, against 4.1 ns at the partitions' ``clk`` pins
plus their 2.07 ns of insertion delay, with 1.8 ns of skew among the top's own registers
and slews up to 314 ps at typical. At the tree stage, estimates read the broadcast
registers' clock well after the partitions' pins, and hold repair put chains of up to ten
``sg13g2_dlygate4sd3_1`` cells on the broadcast-to-partition paths (3,354 delay cells in
the final netlist). After routing, the same paths miss setup by up to 1.46 ns. The
remaining hold misses are scan shift paths inside the dwell sequencer, which global-route
hold repair left because fixing them broke setup.

The tree was built with the partition's settings: a buffer every 100 um, leaf clusters of
eight within 50 um, and ``sg13g2_buf_2`` to ``sg13g2_buf_8``. Over a 4.6 mm die that gives
the long latency and the slow leaves.

Next
----

Not tried before run t04:

- build the top's trunk with ``sg13g2_buf_16`` at a shorter distance and a non-default
  rule on TopMetal1 and Metal5, and smaller leaf clusters, to bring the top's latency and
  slew down and its skew under the port bound;
- judge hold at the tree with the clock wires' global-route parasitics, so that delay
  cells are not added on paths that routing then makes setup-critical;
- clock the broadcast copies from the branch that feeds their partition.
