f03: flat timing of runs p11 and t04, the two flat-only misses at their cause
=============================================================================

Run f02 found two whole-design misses where each level alone passes sign-off: setup
-0.106 ns inside ``u_partition0`` (``u_beamformer.beams_held[43]_reg`` to
``product_iq[34]_reg``, slow) and hold -0.029 ns from the top's ``scan_in[20]`` to
``u_beam_input.input_data[70]_reg`` (fast). Each path was timed again in the level's own
sign-off setting (its database, its sign-off parasitics, its SDC, one corner) and in the
flat session, with the cell library of each. The sessions were run by hand in OpenROAD
and OpenSTA and are not part of the flow.

Setup path inside ``u_partition0``
----------------------------------

=====================================  ===============  ===============  ===============  ===============
Figure, ns (slow)                      p11 alone,       p11 alone,       flat f02,        flat f03,
                                       sign-off cells   kit cells        kit cells        sign-off cells
=====================================  ===============  ===============  ===============  ===============
Launch clock at ``beams_held[43]``     2.304            2.324            4.141            4.101
Capture clock at ``product_iq[34]``    2.111            2.091            3.694            3.737
Reconvergence credit                   0.115            0.135            0.348            0.286
Data path, clock pin to D              6.397            6.645            6.645            6.397
Library setup                          0.441            0.442            0.442            0.441
Slack                                  +0.163           -0.106           -0.106           +0.163
=====================================  ===============  ===============  ===============  ===============

The derates (5% early and late) and the clock uncertainty (0.22 ns) are the same in both
settings. The clock reaches the partition's ``clk`` pin with a transition of 0.055 ns in
the flat session (the top's ``sg13g2_buf_16`` feed), against 0.168 ns in the partition's
own setting (the ``sg13g2_buf_4`` driver of its constraints), which only adds a common
delay ahead of the partition's tree. The port's input delay does not take part in this
path.

The cause is the cell library. The sign-off command reads the OpenROAD flow's copy of the
kit's standard-cell Liberty (revision 0.1.3), while the flow and flat timing read the
kit's own (0.1.4). The newer one gives input pins a capacitance range, so every net loads
its driver a little more: the same data path is 0.27 ns (4%) slower. The partition alone
with the kit's cells misses by exactly the flat figure, -0.106 ns.

Hold path from ``scan_in[20]``
------------------------------

=====================================  ===============  ===============  ===============  ===============
Figure, ns (fast)                      t04 alone,       t04 alone,       flat f02,        flat f03,
                                       sign-off cells   kit cells        kit cells        sign-off cells
=====================================  ===============  ===============  ===============  ===============
Reference of the input delay (early)   1.657            1.633            1.588            1.657
Capture clock at ``input_data[70]``    1.838            1.859            1.859            1.838
Data path, port to SCD                 0.199            0.198            0.197            0.199
Slack                                  +0.063           +0.016           -0.029           +0.063
=====================================  ===============  ===============  ===============  ===============

Two causes add up here. The cell library accounts for 0.047 ns, as above. The rest
(0.045 ns) is the reference of the top's port delays. The top's constraints count them
from the mean clock arrival at the registers, and in the top's own sign-off the
partitions are macros, so the mean is over the top's 3,216 registers (1.743 ns). In the
flat session the same constraint took the mean over all 17,268 registers (1.699 ns),
since the partitions' 14,052 registers are clocked earlier at this corner.

Neither miss is a constraint that describes a level's surroundings wrongly. Both were in
the flat session.

Changes
-------

- ``flow/kit.tcl`` names sign-off's cell views, and flat timing reads them. The flow still
  implements against the kit's 0.1.4, which keeps its paths about 4% pessimistic.
- Flat timing hides the partitions' registers while it reads the top's constraints, so
  that the top's port delays count from the top's own registers, as in its sign-off.
- The partition's timing models are written with sign-off's cell views, with the
  parasitics scaled by corner as sign-off scales them (capacitance 1.12 at slow, 0.88 at
  fast), and with ``scan_en`` free. The models of run p11 had no ``scan_en`` arcs, so no
  mode timed the top's scan-enable tree into the partitions.
- ``scan_en`` is now timed in the ``shift`` mode of both levels, with only ``scan_mode``
  held by case analysis. The first session of this run failed there: ``scan_en`` is
  referenced to ``clk`` and reaches the ``ring_clk`` chain's flops, where the 7.0 ns
  crossing bound gave -7.491 ns. Both levels now bound that one crossing to one shift
  period less the setup uncertainty (39.78 ns), since the tester changes ``scan_en`` only
  with both clocks stopped.
- ``scan_*`` is split into ``scan_in*``, ``scan_out*``, ``scan_en`` and ``scan_mode``,
  each with its own budget, and a flat run now fails on a budget exceeded and on any miss
  in the whole design, not only on a miss at a partition port.

Result
------

``make flat-timing`` on the sign-off netlists and parasitics of p11 and t04 ends
``FLAT PASS``. The whole-design figures now equal each level's own:

===============  ===============  ==============
Mode and corner  Setup worst, ns  Hold worst, ns
===============  ===============  ==============
func slow        0.163            0.127
func fast        1.947            0.040
shift slow       2.258            0.127
shift fast       5.258            0.040
===============  ===============  ==============

The budgets were revised once from this run, as the plan's section Partition budgets and
the integration notes list them. Run f03's port figures, with the revised budgets:

.. code-block:: text

    Ports           Budget min, ns  Budget max, ns  Flat min, ns                      Flat max, ns
    ``beam_*``      0.00            2.50            0.054 (u_partition0, func fast)   2.174 (u_partition3, func slow)
    ``elem_*``      0.00            4.40            0.115 (u_partition1, func fast)   4.121 (u_partition3, func slow)
    ``tlm_*``       -0.20           2.00            -0.120 (u_partition1, func slow)  1.445 (u_partition3, func slow)
    ``ring_in_*``   0.00            18.00           0.038 (u_partition0, func fast)   3.450 (u_partition2, func slow)
    ``ring_out_*``  0.00            18.00           0.335 (u_partition3, func fast)   3.631 (u_partition1, func slow)
    ``scan_in*``    0.00            3.50            0.098 (u_partition3, func fast)   3.213 (u_partition0, func slow)
    ``scan_out*``   0.00            3.20            0.121 (u_partition3, func fast)   2.857 (u_partition1, func slow)
    ``scan_en``     0.05            6.00            0.308 (u_partition3, shift fast)  5.534 (u_partition1, shift slow)
    ``scan_mode``   0.05            2.00            no path                           no path

The partition of run p11 was built against the earlier budgets, so it does not meet the
revised minimums: timed alone against them it has -0.031 ns of hold at fast. The reclose
of both levels (runs p12 and t05) follows.

Not checked
-----------

- Why the partitions' registers are clocked 0.11 to 0.23 ns earlier than the top's at
  the slow corner, while they lie within 0.03 ns of them at the fast corner, was not
  analysed. The top balances its registers to the partitions' insertion delay from their
  timing models.
