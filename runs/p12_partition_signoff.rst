p12: partition against the revised budgets
==========================================

Run p12 rebuilt the partition from synthesis on the working tree that became commit
2b3ad6a, with the budgets revised
once from run f03, ``scan_en`` timed in the ``shift`` mode, the outline fixed at 3,100 by
536.76 um and timing models written with sign-off's cell views and corner-scaled
parasitics. The netlist is the one of run p11 (28,525 cells at the floorplan, 52.7% at
the start of placement), so the floorplan stage's window of 50% to 56% held. While it
ran, ``scan_en``'s budget and a comment in ``flow/common.tcl`` changed before the commit.
The flow replaces that budget with its own anchor, so neither reaches the layout. Later
commits changed only comments in the constraints and the order of reading in
``flow/views.tcl``, after which the three timing models were written again from this
run's database (f644e1c).

``make finish-partition views-partition`` took 26 minutes at eight threads. Global
routing had no overflow, and detailed routing ended with 0 violations. The sign-off
command's whole run (``--record``, four jobs, 13 minutes) ends:

.. code-block:: text

    PASS  slack        39 of 39 items passed, 505 s
    PASS  ir           2 of 2 items passed, 722 s
    PASS  lvs          11 of 11 items passed, 744 s
    SIGNOFF PASS dbf_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=================================  ===============  ===============
Figure                             p11              p12
=================================  ===============  ===============
Setup, func slow                   +0.163 ns        +0.272 ns
Hold, func slow and fast           +0.311 / +0.105  +0.310 / +0.099
Hold, shift fast                   +0.105 ns        +0.099 ns
Setup, shift slow                  not timed        +2.270 ns
Clock latency, skew, port skew     2.171, 0.363,    2.109, 0.285,
                                   0.123 ns         0.189 ns
Clock-pin slew                     125 ps           129 ps
Placed cells, cell area            36,491,          36,567,
                                   558,545 um2      560,171 um2
Static IR drop                     0.117%           0.088%
Power, workload                    53.2 mW          53.2 mW
=================================  ===============  ===============

The ``shift`` mode now times ``scan_en`` to the scan-enable pins of all 3,624 flops, with
only ``scan_mode`` held. Its setup slack is set by the 40 ns period, and its hold by the
same paths as in ``func``.

.. image:: images/p12_partition_routed.png
   :width: 100%

Not checked here: the partition's timing models against its own timing at the ports
(the hand-off check, ``make handoff``), and flat timing, which follows the top's run.
