t10, t11, f06 and f07: the top's clock aligned to the partitions on the routed database
=========================================================================================

Runs t09 and f05 left three output minimums over the frozen budgets at slow, because the
top's registers came 0.55 ns after the partitions' (record t08). These runs add a scripted
stage after routing at the top, ``flow/clock_align.tcl``, and fix the flat timing script's
reference. All four were made in the clean checkout that holds p14 and t09, brought
forward by ``make finish-top`` (t10 at 2a063cf, t11 at 92cefbe) with the partition's views
held (``-o``): by content, only the new partition latency files, the top's ECO stage,
finish and GDS ran, on t09's routed database. The partition is p14, unchanged.

What the stage does
-------------------

- ``flow/latency.tcl`` writes the partition's mean register latency at each corner, from
  the routed partition with the finish stage's extraction spread by corner, at nominal
  delay: clk 1.9815 ns at slow and 0.8475 ns at fast (3,507 registers), ring_clk 0.8090
  and 0.3538 ns. The timing model carries only the earliest and latest sink.
- ``flow/extract.tcl`` extracts the routed top in a session of its own, since extraction
  drops the router's patches from the database that it works on.
- ``flow/clock_align.tcl`` reads that extraction at both corners with sign-off's cell views
  and measures, at nominal delay, each partition's mean (its clock pin's arrival plus the
  latency), the top's mean, and the top registers that launch into each partition's
  inputs (89 a partition) or capture its outputs (8). It adds and removes
  ``sg13g2_buf_2`` pads only (0.106 ns at slow and 0.045 ns at fast, the mean of 374 pads
  in the tree), in four steps: early feeds padded to the latest partition; pads between
  the clock port and the register tree removed or added until the top's mean comes
  ``align_offset`` (0.25 ns) after the partitions' at slow; leaves of launching registers
  more than 0.1 ns before the top's mean padded to it, within the hold and setup slack of
  every register on the leaf; and feeds of partitions whose capturing registers come more
  than 0.22 ns after their mean at slow padded, as long as the launching registers stay no
  more than 0.02 ns before it at fast. Settings and their reasons are in
  ``flow/settings/dbf_top.align.tcl``. The changed nets are routed again; the antenna
  ECO stage follows.

The measurement before the change agrees with flat timing at nominal delay: the top's
mean read 4.333 ns at slow in both.

A fault in the flat timing script
---------------------------------

``scripts/flat_timing.tcl`` gathered each level's register arrivals with ``dict lappend``
under the level only, and then read them back as a dictionary of clocks, which returns
the last value for a key: every level's "mean" was one register's arrival, the last read.
For t09 at slow it gave the top 4.426 ns, where the mean over its 3,216 registers is
4.333 ns. The figures of runs f01 to f05, and so the measured slacks behind the one budget
revision (run f03), counted from that register, not the mean; the budgets themselves stay
frozen. The script now keeps one list per level and clock, stops if a level has none, and
counts a falling edge's arrival from the clock's fall. Runs f06 and f07 are the first with
the mean.

Run t10 and flat run f06 (2a063cf)
----------------------------------

The first version padded the leaves of every facing register, capturing ones too. Its
report (excerpt, slow):

.. code-block:: text

    Clock clk before alignment
      slow: top registers' mean 4.333 ns
        u_partition0   mean 3.858 ns, top's mean +0.475 ns after it
        u_partition1   mean 3.834 ns, top's mean +0.499 ns after it
        u_partition2   mean 3.942 ns, top's mean +0.391 ns after it
        u_partition3   mean 3.831 ns, top's mean +0.502 ns after it
    Step 1, u_partition0/clk: 1 pads ahead of feed_u_partition0_clk_8
    Step 1, u_partition1/clk: 1 pads ahead of feed_u_partition1_clk_9
    Step 1, u_partition3/clk: 1 pads ahead of feed_u_partition3_clk_9
    Step 2: tree_clk_pad321 removed
    Step 3: 15 leaves of facing registers early, 31 pads

Sign-off of t10: SIGNOFF PASS, setup +0.162 ns, hold +0.024 ns. Flat run f06 passed every
budget but one:

.. code-block:: text

    Budget exceeded: tlm_* min -0.269 ns under -0.20 (u_partition1, func slow)
    FLAT FAIL: 0 port groups violate, 1 budgets are exceeded, 0 sessions miss in the whole design

The telemetry minimum follows the latest capturing register: u_partition1's came 0.33 ns
after the partition's mean. Padding capturing registers' leaves had made that worse.

Run t11 and flat run f07 (92cefbe)
----------------------------------

Step 3 now pads launching registers only, and step 4 pads the feeds of partitions whose
capturing registers come late:

.. code-block:: text

    Step 3: 11 leaves of launching registers early, 25 pads
    Step 4, u_partition0/clk: capture up to +0.262 ns at slow, launch from +0.033 ns at fast: 1 pads wanted, 1 allowed
    Step 4, u_partition1/clk: capture up to +0.331 ns at slow, launch from +0.029 ns at fast: 2 pads wanted, 1 allowed
    Step 4, u_partition2/clk: capture up to +0.346 ns at slow, launch from +0.034 ns at fast: 2 pads wanted, 1 allowed
    Step 4, u_partition3/clk: capture up to +0.345 ns at slow, launch from +0.016 ns at fast: 2 pads wanted, 0 allowed
    Clock clk after alignment, expected
      slow: top registers' mean 4.230 ns
        u_partition0   mean 4.071 ns, top's mean +0.160 ns after it, 89 launch +0.120 to +0.319 ns, 8 capture -0.064 to +0.155 ns
        u_partition1   mean 4.046 ns, top's mean +0.184 ns after it, 89 launch +0.109 to +0.181 ns, 8 capture +0.134 to +0.225 ns
        u_partition2   mean 4.048 ns, top's mean +0.182 ns after it, 89 launch +0.116 to +0.304 ns, 8 capture +0.076 to +0.240 ns
        u_partition3   mean 3.937 ns, top's mean +0.293 ns after it, 89 launch +0.222 to +0.405 ns, 8 capture +0.187 to +0.345 ns
      fast: top registers' mean 1.773 ns
        u_partition0   mean 1.772 ns, top's mean +0.001 ns after it, 89 launch -0.012 to +0.061 ns, 8 capture -0.090 to +0.001 ns
        u_partition1   mean 1.760 ns, top's mean +0.013 ns after it, 89 launch -0.016 to +0.017 ns, 8 capture -0.004 to +0.033 ns
        u_partition2   mean 1.760 ns, top's mean +0.013 ns after it, 89 launch -0.011 to +0.054 ns, 8 capture -0.029 to +0.044 ns
        u_partition3   mean 1.718 ns, top's mean +0.055 ns after it, 89 launch +0.016 to +0.091 ns, 8 capture +0.013 to +0.081 ns

The ECO stage then found two antenna gates and put a ``sg13g2_buf_16`` beside each
(``wire13432/A`` as in t09, and ``align_clk_leaf_pad28/A`` on a padded leaf); the router
ended with 0 violations. Sign-off of t11:

.. code-block:: text

    figures: ... synth_cells=24610 die_area_um2=1.0739e+07 core_area_um2=1.0646e+07 cell_area_um2=4.7054e+05
      wire_length_um=1.9302e+06 power_mw=242.51 period_ns=7.299 setup_slack_ns=0.16288 hold_slack_ns=0.023882
      timed_endpoints=24675 exceptions=11 excepted_endpoints=7290 max_delays_ns=59.78
    SIGNOFF PASS dbf_top: 31 passed; not applicable: frozen, rebuilt, faults

The clk mean arrival is 4.234 ns at slow and 1.775 ns at fast (t09: 4.333 ns at slow),
port skew 0.169 ns at slow against 0.5, clock-pin slew 56.6 ps, clock power 15.1 mW. The
stage added 31 pads (6 in feeds, 25 at leaves) and removed one; placed cells rose from
29,075 to 29,106. Hold at fast fell from +0.051 to +0.024 ns: the padded leaves take time
from the paths into their registers.

Flat run f07 on p14 and t11:

.. code-block:: text

    Ports           Budget min  Budget max  Flat min                          Flat max
    beam_*          0.00        2.50        0.044 (u_partition1, func fast)   1.514 (u_partition2, shift slow)
    elem_*          0.00        4.40        0.134 (u_partition1, func fast)   4.018 (u_partition3, func slow)
    tlm_*           -0.20       2.00        -0.173 (u_partition1, func slow)  1.619 (u_partition3, func slow)
    ring_in_*       0.00        18.00       0.074 (u_partition0, func fast)   3.388 (u_partition2, func slow)
    ring_out_*      0.00        18.00       0.181 (u_partition3, func fast)   3.381 (u_partition1, func slow)
    scan_in*        0.00        3.50        0.092 (u_partition3, func fast)   3.124 (u_partition0, func slow)
    scan_out*       0.00        3.20        0.090 (u_partition3, func slow)   2.756 (u_partition0, func slow)
    scan_en         0.05        6.00        0.663 (u_partition3, shift fast)  4.676 (u_partition1, shift slow)
    func slow   setup worst 0.163 ns, hold worst 0.154 ns
    func fast   setup worst 1.940 ns, hold worst 0.024 ns
    shift slow  setup worst 2.270 ns, hold worst 0.154 ns
    shift fast  setup worst 5.263 ns, hold worst 0.024 ns
    FLAT PASS

Every budget holds at every instance, in both modes at both corners, and the whole design
has no violation. The margins are thin: the telemetry minimum keeps 0.027 ns at slow and
the beam minimum 0.044 ns at fast. Both move with the same clock offset in opposite
directions, and the top's pads scale by 0.42 from slow to fast where the partitions'
trees and feeds scale by about 0.44, so one offset cannot give both much more.

Weaknesses
----------

- The clock tree stage still balances on placement estimates; the alignment corrects it
  after routing, by pads only, and reroutes their nets.
- The stage's thresholds (``align_offset``, ``align_capture_late``,
  ``align_launch_early``) were set from runs f05 and f06, not derived from the budgets in
  closed form.
- ``ring_clk`` is not aligned; its ports kept their budgets in f04 to f07.

.. image:: images/t11_top_routed.png
   :width: 700
