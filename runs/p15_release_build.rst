p15, t12 and f08: make signoff from a fresh clone, the hand-off build h02 and the release runs
=============================================================================================

The release build
-----------------

``make signoff`` ran from a fresh clone of 92cefbe with build/ a link to an
empty folder, at eight threads. It built the partition to GDS and its views, judged it
with ``--record`` while the top was built on those views, judged the top, and ran the own
checks, in 4,234 s (71 minutes). Both levels came out byte for byte equal to the runs
made in the clean checkout: the partition's final database, netlist, timing models and GDS
to run p14, and the top's synthesis netlist, scan and tree databases, routed, aligned,
ECO and final databases and GDS to run t11. The clock alignment and ECO reports are the
same to the last digit (record t10). These are runs p15 (partition), t12 (top) and f08
(flat timing, among the own checks).

.. code-block:: text

    signoff: summary
      dbf_partition: SIGNOFF PASS dbf_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
      dbf_top: SIGNOFF PASS dbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
      own checks: PASS
    make: *** [Makefile:29: signoff] Error 1
    exit 2 after 4234 s

Every verdict passed, but ``scripts/signoff.sh`` compared the verdict line with the bare
words ``SIGNOFF PASS``, while the command writes the level's name and counts after them,
so the driver failed a passing run. It now accepts ``SIGNOFF PASS`` followed by a space
and the rest of the line, and nothing else (358dede). Fed lines from a file, its verdict
function gave status 0 for ``SIGNOFF PASS dbf_top: 30 passed`` and 1 for
``SIGNOFF FAIL dbf_top (not signed off): 28 passed; failed: antenna``, ``SIGNOFF OPEN
dbf_top`` and ``SIGNOFF PASSED x``.

The same clone, pulled to 358dede, ran ``make signoff`` again. By content no stage
reran; both sign-off runs and the own checks did, with the same verdicts and figures
(``runs/signoff.csv`` byte for byte equal to the first run's):

.. code-block:: text

    signoff: summary
      dbf_partition: SIGNOFF PASS dbf_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
      dbf_top: SIGNOFF PASS dbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record
      own checks: PASS
    exit 0 after 2062 s

Own checks of the release build
-------------------------------

.. code-block:: text

    PASS floorplan-partition
    PASS floorplan-top
    PASS scan-structure-partition
    PASS scan-structure-top
    PASS fourstate
    PASS ir-levels
    PASS latency
    PASS sram-resets-partition
    PASS sram-resets-top
    PASS scan-shift-partition
    PASS scan-shift-top
    PASS flat-timing
    OWN CHECKS PASS

    VDD: partition 0.08783 % + top 0.11650 % = 0.20433 %, within 3.0 %
    VSS: partition 0.07650 % + top 0.12583 % = 0.20233 %, within 3.0 %

Flat timing f08 equals f07 in every figure but the run times: every budget holds at every
instance in both modes at both corners, and the whole design has no violation
(setup +0.163 ns at func slow, hold +0.024 ns at fast). The nearest figures are the
telemetry minimum of ``u_partition1`` at slow, -0.173 ns against -0.2 ns, and its beam
minimum at fast, 0.044 ns against 0.0 ns.

Top figures of t12
------------------

.. code-block:: text

    figures: bench_latency_cycles=286 bench_element_msps=68.503 synth_cells=24610 die_area_um2=1.0739e+07
      core_area_um2=1.0646e+07 cell_area_um2=4.7054e+05 wire_length_um=1.9302e+06 power_mw=242.51
      period_ns=7.299 setup_slack_ns=0.16288 hold_slack_ns=0.023882 timed_endpoints=24675 exceptions=11
      excepted_endpoints=7290 max_delays_ns=59.78

Hand-off build h02
------------------

In the same clone at 358dede, ``make handoff HANDOFF_REPEAT=build/handoff_repeat`` built
the hand-off folder twice from p15, t12, their sign-off runs and f08, at four threads, and
compared the two file for file; ``make handoff-bad`` then fed each check its bad input.

.. code-block:: text

    handoff: 47 passed, 0 failed, logs in build/handoff_work/logs
    HANDOFF PASS build/handoff
    handoff: 47 passed, 0 failed, logs in build/handoff_repeat_work/logs
    HANDOFF PASS build/handoff_repeat
    HANDOFF COMPARE PASS
    MODEL PASS build/handoff/dbf_partition/dbf_partition_slow_1p08V_125C.lib: 573 arcs within 2 ps
    MODEL PASS build/handoff/dbf_top/dbf_top_slow_1p08V_125C.lib: 937 arcs within 2 ps
    ABSTRACT PASS build/handoff/dbf_top/dbf_top.lef
    GDS PASS build/handoff/dbf_top/dbf_top.gds
    HANDOFF BAD INPUTS REJECTED

The folder holds 49 files with their checksums (``SHA256SUMS``) and the list of checks
(``CHECKS``): for each level its GDS, LEF abstract, netlist, and a Liberty model and SPEF
for each of slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C; the constraints of both
levels by mode; the budget table before and after the revision (``budgets.rst``); and the
flat timing report with each session's summary, port figures and worst paths
(``flat/``). The budget section was taken from the integration notes at 358dede. Its table
is the same at the release commit; the sentences above the table on run f03's reference
to one register's clock arrival came later and are not in the folder.

Release runs p16 and t13
------------------------

The clone was pulled to 1de68f4, which changes only records, documents, the committed
sign-off record and the pending list (now empty) after 358dede, and ``signoff run
--release`` ran at both levels side by side, each at six jobs into a folder of its own
(``--out build/signoff/release_dbf_partition`` and ``release_dbf_top``), on the databases
of p15 and t12:

.. code-block:: text

    PASS  record       17 of 17 items passed, 0 s
    figures: bench_latency_cycles=286 bench_element_msps=68.503 synth_cells=36613 die_area_um2=1.664e+06
      core_area_um2=1.612e+06 cell_area_um2=5.6017e+05 wire_length_um=1.5752e+06 power_mw=53.202
      period_ns=7.299 setup_slack_ns=0.27227 hold_slack_ns=0.098927 timed_endpoints=25271 exceptions=10
      excepted_endpoints=9717 max_delays_ns=59.78
    SIGNOFF PASS dbf_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  record       17 of 17 items passed, 0 s
    figures: ... setup_slack_ns=0.16288 hold_slack_ns=0.023882 ...
    SIGNOFF PASS dbf_top: 31 passed; not applicable: frozen, rebuilt, faults

Both reports read ``"release": true`` with nothing left unrun. Each level notes that the
kit's extra DRC rules were not run, as for a release of over 10,000 cells.
