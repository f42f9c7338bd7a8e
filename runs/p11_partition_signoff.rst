p11: partition signed off
=========================

Run p11 rebuilt the partition from synthesis at commit 9ec56d5
(``make finish-partition views-partition``, eight threads, 40 minutes) with the two fixes
that runs p09 and p10 called for: clock nets over eight loads are split after the tree
(commit d8433ad, tried in p10), and the route stage now buffers every SRAM input whose
driver lies more than 100 um away, after hold repair. The route log reads::

    Buffered 50 SRAM inputs driven from over 100 um

The first sign-off run failed only because the two pending rows for slew and fanout no
longer had anything under them:

.. code-block:: text

    FAIL  electrical   19 of 21 items passed
      fail pending/slew/*: nothing fails under the pending row dbf_partition:electrical:slew/*
      fail pending/fanout/*: nothing fails under the pending row dbf_partition:electrical:fanout/*

With both rows removed from ``signoff/pending``, the second run (``signoff run
signoff/dbf_partition.toml --record``, on the same build) gave:

.. code-block:: text

    SIGNOFF PASS dbf_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals,
      faults, record

Its figures are the last row for ``dbf_partition`` in ``runs/signoff.csv``.

==========================================  ============  ============
Figure (sign-off)                           p09           p11
==========================================  ============  ============
Setup slack, func, slow                     +0.165 ns     +0.163 ns
Hold slack, func, slow / fast               +0.284/+0.093 +0.311/+0.105
Setup slack, shift, slow                    +2.231 ns     +2.258 ns
Clock latency / skew (clk, slow)            2.164/0.382   2.171/0.363
Port skew                                   0.108 ns      0.123 ns
Clock-pin slew, typical                                   125 ps
SRAM data-pin slew over the limit           2             0
Clock-net fanout over 8                     1             0
Power (workload)                            53.2 mW       53.2 mW
IR drop                                     0.11%         0.12%
Placed cells / cell area (um2)                            36,491 / 558,545
Utilization                                               58.2%
DRC markers, router violations              0, 0          0, 0
==========================================  ============  ============

.. image:: images/p11_partition_routed.png
   :width: 100%

The top of run t04 is built on this partition's views (LEF abstract and one timing model
a corner, each written in a session of its own). Later flow commits (342c54a onwards)
change ``flow/cts.tcl`` only in the top's branch, but the stage stamps hash the whole file,
so ``make`` at a later commit rebuilds the partition from its clock tree on.
