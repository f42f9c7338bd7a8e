p01: first synthesis of the partition
=====================================

The first synthesis of the whole partition ran with ``GENERATORS`` = 2, as the plan
planned, to count cells before the generator setting was chosen.

Lines from the synthesis statistics (slow library, abc at 7,299 ps):

.. code-block:: text

      46657    1E+06 cells
          2 1.86E+05   RM_IHPSG13_1P_256x64_c2_bm_bist
          2 1.93E+05   RM_IHPSG13_2P_256x32_c2_bm_bist
       6068  4.4E+04   sg13g2_buf_1
       1745 1.58E+04   sg13g2_buf_2
       1492 2.17E+04   sg13g2_buf_4
        680  1.6E+04   sg13g2_buf_8
        184  8346.24   sg13g2_buf_16
       4170 2.04E+05   sg13g2_dfrbpq_1
    Chip area for module '\dbf_partition': 1003673.546800

Diagnosis
---------

Of the 46,657 cells, 10,169 are buffers that synthesis adds for drive strength, which
placement repair rebuilds anyway. That leaves about 36,500 cells against the 17,000 of the
plan, with 4,170 flops against the plan's 4,000. The flops match the plan, so the excess
is arithmetic. A hierarchical synthesis of the same RTL put 7,166 cells in the beamformer
(sixteen 10 x 8 products) and about 3,300 in each generator (two 16 x 16 products and
their buffers), which the numerics of the plan require.

Fix
---

The statement of work allows one to three generators per iteration and asks for the
setting nearest the planned size, so ``GENERATORS`` became 1 (73c1104).

=============================================  =================  =================
Figure                                         GENERATORS = 2     GENERATORS = 1
=============================================  =================  =================
Cells after synthesis                          46,657             36,421
Of which synthesis buffers                     10,169             7,953
Cells without synthesis buffers                about 36,500       28,464
Flops                                          4,170              3,624
=============================================  =================  =================

The GENERATORS = 1 column comes from the synthesis of run p05. The partition stays about
1.7 times the planned size, and the top is at 21,614 cells against 13,000 (run t01). No
function was cut or added to move these figures. The locked size limit, 34,000 cells for
the partition and 26,000 for the top with a 1.5 margin, holds both.
