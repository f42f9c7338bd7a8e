p19, t15, f10, h03, p20 and t16: release 1.1 from a fresh clone
================================================================

``make signoff`` ran from a fresh clone of 849c5b1 with build/ a link to an empty
folder, at eight threads. The clone was brought to b0609c5 by ``git pull`` while release
1.0 was being rebuilt: that commit adds the mutant and 1.0-bench checks and four accesses
to the mute_ring run, and changes no input of a release 1.0 stage. The run ended after
5,246 s (87 minutes) with both levels signed off and one own check failed (below). Pulled
to 2bf2f6f, the same clone ran ``make signoff`` again: by content nothing was rebuilt, both
sign-off runs and the own checks ran again with the same verdicts and figures
(``runs/signoff.csv`` byte for byte equal to the first run's), every own check passed,
and the run ended with exit 0 after 2,581 s.

Release 1.0 rebuilt
-------------------

Both levels of release 1.0 were built to GDS, views and latency files in 46 minutes, and
``make release-1.0-check`` compared 25 of their files with the SHA-256 sums of runs p15
and t12 (``eco/release_1.0.sha256``):

.. code-block:: text

    dbf_partition/1_synth.v: OK
    dbf_partition/4_scan.odb: OK
    ...
    dbf_partition/dbf_partition_fast.latency: OK
    dbf_top/1_synth.v: OK
    ...
    dbf_top/7_final.odb: OK
    dbf_top/final.gds: OK
    RELEASE 1.0 CHECK PASS

The files are, for the partition, the synthesis netlist, the scan, tree, routed, ECO and
final databases, the final netlist and DEF, the GDS, the abstract, the three timing models
and the two latency files; for the top, the synthesis netlist, the scan, tree, routed,
clock-aligned, ECO and final databases, the final netlist and DEF, and the GDS.

Run p19: the partition ECO
--------------------------

The ECO stage, its finish, GDS, views and latency files came out byte for byte equal to
run p18 (record p17), from the same cone list (``Matches proved by SAT: 294 of 324
tried``). The sign-off run read the changed mute_ring run:

.. code-block:: text

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        2 of 2 items passed
    figures: ... cell_area_um2=5.6136e+05 wire_length_um=1.5969e+06 power_mw=53.201
      setup_slack_ns=0.27227 hold_slack_ns=0.098694 ...
    SIGNOFF PASS dbf_partition_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Frozen figures against p15: cells_added 236, cells_removed 84, cells_resized 0,
cells_moved 0, nets_rerouted 641.

Run t15: the top
----------------

``eco/top.tcl`` read t12's final DEF on p19's abstract, after ``cmp`` found the abstract
equal to p15's. Its DEF is byte for byte t12's; the top's GDS was streamed again with p19's.

.. code-block:: text

    PASS  frozen       7 of 7 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    figures: ... cell_area_um2=4.7054e+05 power_mw=242.4 setup_slack_ns=0.16288
      hold_slack_ns=0.023882 ...
    SIGNOFF PASS dbf_top_eco: 31 passed; not applicable: rebuilt, faults, record

The frozen check found no change (0 cells added, removed, moved or resized, 0 nets
rerouted). Every timing, clock and IR figure equals t12's to the digits printed.

.. image:: images/t15_top_change.png

The top of run t15 (``eco/change_map.py``): its cells as in t12, with no cell added or
removed, and the four partition instances, whose contents changed, in dark red.

Own checks and flat timing (f10)
--------------------------------

On the changed databases and the patched RTL, every own check passed but one:

.. code-block:: text

    FLOORPLAN CHECK PASS: 8 checks          (partition)
    FLOORPLAN CHECK PASS: 10 checks         (top)
    PASS scan chains (877, 877, 877, 878, 117 flops)    (partition, final database)
    PASS scan chains (804, 804, 804, 804, 86 flops)     (top)
    FOURSTATE PASS
    IR LEVELS FAIL
    LATENCY PASS
    SRAM RESETS PASS                        (both levels)
    SCAN SHIFT PASS                         (both levels)
    FLAT PASS

``scripts/check_ir_levels.py`` compared each report's name with ``dbf_partition`` and
``dbf_top``, while the ECO reports are named ``dbf_partition_eco`` and ``dbf_top_eco``;
the drops themselves summed to 0.204% (VDD) and 0.202% (VSS), as in release 1.0. The
script now takes the names' suffix (2bf2f6f). In the second run:

.. code-block:: text

    IR LEVELS PASS
    FLAT PASS
    mute mutants: 169 of 169 killed in 6.5 minutes
    MUTE MUTANTS PASS
    RELEASE 1.0 BENCH PASS: 12 of 12 runs reported, test=ring fails alone
    OWN CHECKS ECO PASS
    signoff: summary
      release 1.0 rebuilt byte for byte: PASS
      dbf_partition_eco: SIGNOFF PASS dbf_partition_eco: 30 passed; not applicable: rebuilt, levels, faults, record
      dbf_top_eco: SIGNOFF PASS dbf_top_eco: 31 passed; not applicable: rebuilt, faults, record
      own checks: PASS
    exit 0 after 2581 s

Flat timing f10 equals f09 (record p17) to the last digit: every budget holds, the
nearest being ``tlm_*`` min -0.171 ns against -0.2 and ``beam_*`` min 0.043 ns against 0.

.. image:: images/p19_partition_change.png

The partition of run p19: added cells in red, the mute flops in yellow, removed dead gates
in cyan, SRAMs in blue. Two views at larger scale follow: the output registers at the east
end, where the 48 gating cones replace the old enable multiplexers, and the mute flops
beside the ring node and ``u_regs`` with the rewired read-back.

.. image:: images/p19_partition_change_east.png

.. image:: images/p19_partition_change_regs.png

Release runs p20 and t16
------------------------

``signoff run --release`` at 2bf2f6f, in the same clone, on p19 and t15:

.. code-block:: text

    SIGNOFF PASS dbf_partition_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dbf_top_eco: 32 passed; not applicable: rebuilt, faults

Both compared their figures with ``runs/signoff.csv`` (``record``) and passed.

Hand-off h03
------------

``make handoff-eco`` at 2bf2f6f built the hand-off views of p19 and t15 into
build/eco/handoff: 49 files with ``SHA256SUMS`` and ``CHECKS``, every step passing.

.. code-block:: text

    MODEL PASS build/eco/handoff/dbf_partition/dbf_partition_slow_1p08V_125C.lib: 573 arcs within 2 ps
    MODEL PASS build/eco/handoff/dbf_top/dbf_top_slow_1p08V_125C.lib: 937 arcs within 2 ps
    handoff: 47 passed, 0 failed, logs in build/eco/handoff_work/logs
    HANDOFF PASS build/eco/handoff

The same script, with the same date, built a second folder (the commit's ``handoff-eco``
had no repeat option yet, and the target now runs both with ``HANDOFF_REPEAT``):

.. code-block:: text

    All 49 files are equal in build/eco/handoff and build/eco/handoff_repeat
    HANDOFF COMPARE PASS

The bad inputs of the ECO's own checks were run in the same clone (``make
own-checks-eco-bad``): a partition latency 6 ps late (``FAIL clk at slow: 1.9875 ns, start
1.9815 ns, +6.0 ps``), the final database with one scan input cut (``chain 0 breaks after
477 flops``, ``SCAN CHECK FAILED``) and the final netlist with one flop's scan enable tied
low (``SCAN SHIFT BENCH FAIL (1 of 5 chains)``) were each rejected.

Not run
-------

``make handoff-bad BUILD=build/eco``, run afterwards in the same clone, rejected every bad
input made from the release 1.1 folder (``HANDOFF BAD INPUTS REJECTED``). The ECO sign-off configurations and design files name build/
directly, so the ECO builds only with ``BUILD=build``.
