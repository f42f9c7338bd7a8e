p26, t19, f11, h04, p27 and t20: release 1.2 from a fresh clone
================================================================

A fresh clone of e6b94af, with build/ a link to an empty folder, built release 1.0 (``make
release-1.0``, 62 minutes at six threads while development ran beside it) and release 1.1
(``make eco-partition eco-top``, 12 minutes). Both builds started from nothing. The clone
was then pulled to c1359d4, and ``make signoff`` at eight threads ran for 38.5 minutes and
ended with exit 0. The release 1.0 scan stages reran, since the scan check that they call
changed, and both wrote their ``4_scan.odb`` byte for byte again. The patched sources of
release 1.1 were copied again, since the scan bench that the copy carries changed; no
stage of release 1.0 or 1.1 after these reran.

.. code-block:: text

    RELEASE 1.0 CHECK PASS
    RELEASE 1.1 CHECK PASS
    spare stage: dbf_partition done in round 2
    spare stage: dbf_top done in round 2
    signoff: summary
      release 1.0 rebuilt byte for byte: PASS
      release 1.1 rebuilt byte for byte: PASS
      dbf_partition_spare: SIGNOFF PASS dbf_partition_spare: 30 passed; not applicable: rebuilt, levels, faults, record
      dbf_top_spare: SIGNOFF PASS dbf_top_spare: 31 passed; not applicable: rebuilt, faults, record
      own checks: PASS

The summary's last line read the own checks' exit status only, although they ended
``OWN CHECKS SPARE OPEN`` with the two spread checks listed in ``signoff/pending``. The
driver now reports them as open. Release 1.1's check compares 22 files, the 5 parasitics
files without their date line.

Both levels of the clone are byte for byte the databases of runs p25 and t18 (``6_eco.odb``,
``7_final.odb``, ``7_final.def``, ``final.gds``, the abstract, the timing models and the
latency files), although the top's stage ran at four threads in t18 and at eight here.

Runs p26 and t19
----------------

.. code-block:: text

    PASS  frozen       8 of 8 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS dbf_partition_spare: 30 passed; not applicable: rebuilt, levels, faults, record

    PASS  frozen       8 of 8 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        6 of 6 items passed
    figures: ... cell_area_um2=4.8317e+05 wire_length_um=1.9358e+06 power_mw=242.42
      setup_slack_ns=0.16287 hold_slack_ns=0.023884 ...
    SIGNOFF PASS dbf_top_spare: 31 passed; not applicable: rebuilt, faults, record

======================================  ============================  ============================
Frozen check against release 1.1        Partition (p26 against p19)   Top (t19 against t15)
======================================  ============================  ============================
cells_added (diodes not counted)        528                           928
cells_removed, cells_resized, moved     0, 0, 0                       0, 0, 0
nets_rerouted (all of them tie nets)    132                           232
======================================  ============================  ============================

==================================  ======================  ======================
Figure                              Release 1.1             Release 1.2
==================================  ======================  ======================
Partition setup, slow               +0.27227 ns             +0.27171 ns
Partition hold, slow / fast         +0.30874 / +0.09869 ns  +0.30753 / +0.09833 ns
Partition clk latency, slow / fast  1.9838 / 0.8483 ns      1.9845 / 0.8485 ns
Partition cell area                 561,355 um2             568,540 um2
Partition power, IR drop            53.201 mW, 0.0878%      53.204 mW, 0.0872%
Top setup, slow                     +0.162884 ns            +0.16287 ns
Top hold, fast                      +0.023882 ns            +0.023884 ns
Top power, IR drop                  242.40 mW, 0.1258%      242.42 mW, 0.1258%
==================================  ======================  ======================

Own checks
----------

Every own check passed on the release 1.2 databases but the two spread checks, whose
misses of the flop rule are in ``signoff/pending`` (record p21):

.. code-block:: text

    FLOORPLAN CHECK PASS: 8 checks
    FLOORPLAN CHECK PASS: 10 checks
    SCAN CHECK PASSED
    SCAN CHECK PASSED
    FOURSTATE PASS
    IR LEVELS PASS
    LATENCY PASS
    SRAM RESETS PASS
    SRAM RESETS PASS
    SCAN SHIFT PASS
    SCAN SHIFT PASS
    FLAT PASS
    LATENCY SHIFT PASS
    START WIRING PASS
    START WIRING PASS
    OPEN spares-spread-partition, listed in signoff/pending
    OPEN spares-spread-top, listed in signoff/pending
    OWN CHECKS SPARE OPEN

``make own-checks-spare-bad``, run in the development build on the same databases,
rejected every bad input: the partition without group 25 (``FAIL cell cover (441 of
35290 cells beyond 250 um``), a spare flop with its D on a functional net (the scan check:
``spare_32_flop is on no chain``; the shift bench: ``FAIL 1 scan flops are on no traced
chain``), a functional flop cut from its chain, and a start net with one wire segment
dropped (``1 with changed wiring``).

Run f11: flat timing
--------------------

Flat timing passed every budget in both modes and at both corners. The figures differ
from run f10 by a few picoseconds at most:

=================  ===============================  ===============================
Figure             f10                              f11
=================  ===============================  ===============================
func slow setup    0.163 ns                         0.163 ns
shift slow setup   0.655 ns                         0.653 ns
hold slow / fast   0.154 / 0.024 ns                 0.154 / 0.024 ns
``tlm_*`` min      -0.171 ns (budget -0.2)          -0.170 ns
``beam_*`` min     0.043 ns (budget 0.0)            0.043 ns
``beam_*`` max     2.382 ns (u_partition2)          2.373 ns
``elem_*`` max     4.021 ns (u_partition3)          4.024 ns (budget 4.4)
=================  ===============================  ===============================

No start wire, cell or clock buffer differs between the two releases, so the cause lies in
the extraction: the tie wires and the spare cells' pins stand beside start nets, whose
coupling and wire capacitance change by a little, and the partition's clk latency moved
+0.7 ps at slow. The paths were not traced one by one to confirm it.

Run h04: hand-off
-----------------

``make handoff-spare HANDOFF_REPEAT=build/spare/handoff_repeat`` ran in the clone at
b882ebe in 15 minutes:

.. code-block:: text

    handoff: 49 passed, 0 failed, logs in build/spare/handoff_work/logs
    HANDOFF PASS build/spare/handoff
    handoff: 49 passed, 0 failed, logs in build/spare/handoff_repeat_work/logs
    HANDOFF PASS build/spare/handoff_repeat
    All 51 files are equal in build/spare/handoff and build/spare/handoff_repeat
    HANDOFF COMPARE PASS

The folder holds release 1.1's 49 files for the release 1.2 databases and the two spare
tables, with 594 and 1,044 rows. A flop's row names its nearest free leaf, tree buffer
with room, reset buffer with a free load and the chain whose span covers it:

.. code-block:: text

    spare_0_flop  sg13g2_sdfrbp_1  0  93.12  109.62  unused  clkbuf_leaf_5_clk_regs  10.74
      clkbuf_6_8_0_clk_regs  112.56  place9679  39.30  scan_in[0]  13.68..1110.48
      u_beamformer.beams_held\[30\]_reg  16.86

The hand-offs of the earlier releases were then rebuilt with the committed make rules,
whose dates and budget notes are now fixed for each release: ``make handoff`` on release
1.0's build and ``make handoff-eco`` on release 1.1's (record p19) gave ``HANDOFF PASS``
with 47 steps passed, and their ``SHA256SUMS`` equal those of h02 and h03 file for file
(``scripts/check_handoff.py compare``: ``HANDOFF COMPARE PASS`` both). Release 1.2's date
and budget notes were fixed after h04, at 7fef975, to the values that h04 used; built
again in the clone at that commit, the folder was equal to h04's in all 51 files
(``HANDOFF COMPARE PASS``).

Runs p27 and t20: release
-------------------------

``signoff run --release`` for the partition ran in the clone at b882ebe, whose
``runs/signoff.csv`` holds the rows of p26 and t19, and passed (run p27):

.. code-block:: text

    SIGNOFF PASS dbf_partition_spare: 31 passed; not applicable: rebuilt, levels, faults

The top's run t20 was started at the same moment, but from the working checkout, whose
``build`` folder is the development build of record p21. It failed one check:

.. code-block:: text

    FAIL  levels       0 of 1 items passed
            fail dbf_partition: build/spare/signoff/dbf_partition/report.json says FAIL
    SIGNOFF FAIL dbf_top_spare (not signed off): 31 passed; failed: levels

This section first read the failure as a refusal of p26's report, and said that the cause
was not found. The runs' folders, read for release 1.3, show otherwise:

- t20's log names the working build's ``spare/signoff/release_dbf_top`` as its folder, and
  its tools ran in the working checkout, while p27, p28 and t21 ran in the clone.
- The report that t20 lists among its inputs is the working build's
  ``spare/signoff/dbf_partition/report.json``, a development run of the partition that
  ended at 12:54, before b882ebe. Its verdict is FAIL, and its only failing check is
  ``record``, since ``runs/signoff.csv`` had no ``dbf_partition_spare`` row until
  b882ebe (13:33). The file was not written during or after t20.
- t20 and t21 list the same 44 inputs with equal sums except that report, and their checks
  differ only in ``levels``.
- p27 wrote only its own ``release_dbf_partition`` folder, which the top's configuration
  does not name, so the top did not read a report that the partition's release run was
  writing.

The partition was then judged again in the clone with ``--record`` (run p28, the same
figures, ``runs/signoff.csv`` unchanged), and the top's release run in the clone passed
(run t21):

.. code-block:: text

    PASS  levels       1 of 1 items passed
    SIGNOFF PASS dbf_top_spare: 32 passed; not applicable: rebuilt, faults

The cause of t20's failure was therefore the checkout it ran in. Release runs are now
started one after the other from the release checkout, the partition's first.
