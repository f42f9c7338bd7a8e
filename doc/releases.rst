Mountaineer-DBF releases
========================

Mountaineer-DBF is the transmit digital beamformer of one eight-element subarray, with the
top level ``dbf_top`` and four instances of the hardened partition ``dbf_partition``.
Release 1.0 is the base implementation of both levels, built from RTL to GDS. Releases 1.1
to 1.3 are changes on the routed databases of the release before. Release 1.1 adds the
element mute as an engineering change, release 1.2 adds groups of spare cells, and release
1.3 uses 15 of those spares in the metal layers alone to hold a muted element's telemetry
low. Release 2.0 is the next base, built from RTL with those functions and with its power
recovered. Release 2.1 is a 150 MHz speed grade of release 2.0 with the dwell repair, while
release 2.0 stays the 137 MHz part. Every release can still be rebuilt on its own and
compared byte for byte with its release build, as the README describes under Building and
testing.

The releases are listed newest first. Every figure names the run that made it, and the
records of the runs are in ``runs/``.

Release 2.1 (in progress)
-------------------------

Release 2.1 runs ``clk`` at 6.666 ns (150 MHz), 75 MS/s per element (plan, Release 2.1). Its
RTL is release 2.0's with one repair, ``v21/rtl/dwell.patch``: a write of the dwell table
or of the last index shortly before a strobe could swap in a stale or half-fetched weight
set while the position register reported the new dwell. The sequencer now offers the next
position and its dwell at most every second cycle and steps to the position offered three
cycles before the step, and each partition loads both shadow registers in one cycle
(interface, Collisions; plan, Dwell switch and prefetch). Ring, scan shift, the top's port
delays, floorplan, pins, macro places and grid are release 2.0's, and the partition's
abstract is release 1.0's byte for byte. The minimum ``rst_n`` is 48 ``clk`` cycles
(interface, Resets). The speed grade has its own constraint sets (``v21/sdc``), budgets
(plan, Partition budgets at 150 MHz), flow stages, sign-off configurations
(``dbf_partition_150``, ``dbf_top_150``) and bench cases (``tests/cases/150mhz``).

The trial (p36, t30) left the partition's generator and beamformer products at +0.006 and
+0.097 ns at the tree stage, and the top at -0.233 ns with its gated telemetry counters
0.58 ns late. Both trees were rebuilt at their cause. In the partition every clock gate and
SRAM is fed from the register tree at its own delay, with none of the builder's delay
buffers (p37), and the tree is balanced again on extracted parasitics after routing (p38).
At the top each gate hangs at the tree height that matches its delay. Each level takes its
own share of the reset bound, and the top's spare grid covers each region's whole area
(p41, t36).

Closed so far:

* The dwell repair: the sweep of the strobe against a table or last-index write passes on
  all 945 points of release 2.1 and fails on release 2.0's RTL, and its ten mutants are
  killed (``make v21-dwell-switch``, ``v21-dwell-switch-old``, ``v21-dwell-mutants``). The
  locked bench passes the twelve 150 MHz runs and seven at 6.5 ns on the repaired RTL.
* The 137 MHz cases rebuild byte for byte from the model and generators, which take the
  period (b01). The 137 MHz ``tlm_ring`` fails at 6.666 ns, as V1 predicted.
* Both levels give ``SIGNOFF PASS`` with the period, rate and power goals: partition p41
  (setup +0.116 ns, hold +0.095 ns, 48.00 mW) and top t36 (setup +0.350 ns, hold
  +0.058 ns, 215.47 mW against 226.7), built on a copy of the build of p40 and t35 from
  eaa3586 to 65bb1d3.
* The partition's tree meets release 1.0's skew (0.223 ns), port skew (0.124 ns) and mean
  latency (+0.5 ps at slow, +2.2 ps at fast) with three balance rounds (p41), and every
  SRAM capture flop is clocked after its macro.
* Flat timing meets setup (+0.200 ns) and hold (+0.058 ns) over both levels, and every
  port meets its budget after the one revision (``scan_out*`` minimum -0.1 ns, from f14).
  The reset path to ``u_partition3``'s synchronizer keeps +1.008 ns against 3.0 ns, the
  partition bounding 0.6 ns from its reset pins and the top 2.4 ns to them (f18).
* Every counted cell of the top lies within 300 um of a complete spare group (worst
  249.4 um, t36), and the one repair cell in a closed channel is named in its record.
* Releases 1.0 to 2.0 rebuild byte for byte (r01), and the spread check's branch for
  tree-clocked flops fails on its bad input (``make v21-spares-flops-bad``).

Open, each listed in ``signoff/pending`` with its figures:

* The top's flop rule misses the 31 tied groups in regions without registers (t36).
* Not done yet: ``signoff run --release`` at both levels and the hand-off.

Weaknesses found on the way:

* The latency and four-state benches fix ``clk`` at 7.299 ns, so they run the speed grade's
  RTL at release 2.0's period.
* The clock balance's slack floors come from one trial's offset between its own timing and
  sign-off's.
* The interface's answer time of 12 ``clk`` cycles for a ring access looks exceeded for
  pulse-word accesses with three generators, which wait up to six cycles for a free slot.
  This was read from the RTL and not simulated.
* The ``tlm_*`` minimum keeps 12 ps inside its budget of -0.2 ns at ``u_partition1``
  (f18; f17: 47 ps).

Release 2.0
-----------

Release 2.0 is a new base release of both levels, built from RTL through the whole flow.
Its RTL is release 1.3's, with the element mute and the muted telemetry, plus clock gates on
the register groups that change on few cycles (``v2/power.patch``; plan, Release 2.0). The
floorplan, outlines, pins, macro places, grid, constraints and port budgets are release
1.0's, and the partition's abstract is release 1.0's byte for byte.

The power of the whole design at the workload falls from 242.49 mW (t24) to 197.19 mW
(t28), 18.7% lower, against the goal of 218.2 mW. The partition takes 43.86 mW (p34)
against 53.22 mW (p31), and the top's own logic 21.77 mW against 29.62 mW. The breakdown
of both releases is in ``runs/power/`` and the record of runs p33 to p35, t26 to t29, f13
and h06.

=====================================  ===========  ===========
Measure                                Expected     Measured
=====================================  ===========  ===========
generators, both iterations            4.2 mW       4.02 mW a partition
held copies and pulse write data       4.9 mW       4.34 mW a partition
valid delays, both iterations          2.2 mW       2.24 mW a partition
telemetry counters (top)               8.9 mW       7.70 mW
=====================================  ===========  ===========

Closed:

* Both levels give ``SIGNOFF PASS`` (p34 and t28), the top with the power goal, and
  ``signoff run --release`` passes at both levels (p35, t29).
* ``make handoff-v2`` builds the views, both spare tables and the integration notes twice,
  byte for byte (h06, 52 files).
* Flat timing meets every budget in all four instances, both modes and both corners
  (f13), with setup +0.269 ns and hold +0.024 ns over the whole design.
* The locked bench passes all twelve runs on the release 2.0 RTL and netlists (latency 286
  on all eight elements, 68.503 MS/s). The release 2.0 bench checks every enable rule on
  every run (``make v2-bench-enable``) and kills 64 of 64 mutants of the enable logic.
* The partition's own checks pass, with 32 spare flops clocked, reset and stitched. At the
  top, the floorplan, scan, scan shift, IR sum, latency and four-state checks pass.
* ``make signoff`` from a clean clone of b747c28 rebuilds both levels byte for byte and
  gives ``SIGNOFF PASS`` at both, in 66 minutes at eight threads.
* Releases 1.0 to 1.3 rebuild byte for byte from a clean clone of efdaf15 (``make
  releases``, 80 minutes at six threads).

Open, each listed in ``signoff/pending`` with its figures:

* The partition's mean clk latency is +71.9 ps (slow) and +19.3 ps (fast) from release
  1.0's, against 5 ps. The tree builder pads the ungated branches to the deepest gated one.
* The top's spread cover misses 9 cells (u_partition3's clk feed, added by the tree after
  the spare stage, and cells in a closed channel), and its flop rule misses the 16 groups
  that stand in regions without a register.

Weaknesses found on the way:

* ``tlm_*`` keeps 62 ps of flat margin at u_partition3, and an earlier layout missed it.
* The partition's fast hold is +0.021 ns, and its port skew rose from 0.19 to 0.41 ns.
* A gate bypassed in the netlist, with the registers on the ungated clock, cannot be seen
  at the gate's output, so the enable bench does not catch it.
* Two generator mutants of the enable are equivalent and are listed in
  ``v2/mutants_equivalent.tsv``.
* The spread check's branch for flops clocked by the tree has not been seen to fail on a
  bad input.

Release 1.3
-----------

Release 1.3 holds a muted element's telemetry low: while bit j of register 0x0204 of a
partition is set, the four ``tlm_peak`` and ``tlm_drop`` bits of its element 2k + j stay low
(interface, Telemetry of a muted element). The RTL change (``eco/telemetry.patch``) gates
the data side of the eight telemetry registers in ``dbf_element_out``, and the layout makes it
with release 1.2's spares in the metal layers alone, with no cell added, removed, moved or
resized (plan, Release 1.3; integration notes, The telemetry change of release 1.3).

- **Release commit:** e65f8a1. The fresh clone of record p31 built releases 1.0 to 1.2 at
  1d33aee, and at b76a84b ``make signoff`` checked them (``RELEASE 1.0``, ``1.1`` and ``1.2 CHECK
  PASS``, the last with the 25 files of p26 and t19 in ``spare/release_1.2.sha256``), made
  release 1.3 and judged it. Records ``runs/p31_release_1_3.rst`` (release) and
  ``runs/p29_metal_change.rst`` (development runs p29, p30, t22 and t23).
- **Runs:** partition p31 and top t24 (``SIGNOFF PASS``), flat timing f12, hand-off h05,
  release runs p32 and t25 (``SIGNOFF PASS`` with ``--release``, the partition's run first,
  both in the clone).
- **Spares used:** 15, in groups 20 (``mux``, ``nor0``, ``nor1``, ``a21oi``, ``inv0``, ``inv1``,
  ``nand0``, and ``buf`` to repeat ``mute[1]``) and 1 (``mux``, ``nor0``, ``nor1``, ``a21oi``, ``inv1``,
  ``nand0``, ``nand1``). No diode was needed. Groups 0 and 16, nearer the telemetry registers,
  are the only cover of 199 and 130 cells, and groups 18 and 3 have inverter outputs under
  held Metal2.
- **Masks:** Metal1 to Metal5 and Via1 to Via4 at both levels. Every base layer, TopVia1
  and TopMetal1 equal release 1.2's (``make metal-gds-layers``).
- **After the release commit:** the hand-off's date and budget notes are pinned at
  e65f8a1; the later commits change records, documents and CI only.
- **Open:** the spread's flop rule at both levels (``metal-spares-flops-partition``,
  ``metal-spares-flops-top`` in ``signoff/pending``); the cover passes on its own key.

.. list-table::
   :header-rows: 1

   * - Frozen check against release 1.2
     - Partition (p31 against p26)
     - Top (t24 against t19)
   * - cells_added, cells_removed, cells_moved, cells_resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets_rerouted (bound)
     - 33 (33, the change's list)
     - 0 (0)
   * - Kept with no change
     - ports, pins, pin order, outline, placement, clock tree, base layers, TopVia1, TopMetal1
     - netlist, placement, clock tree, base layers, ports, pins, pin order, outline

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (p26, t19, f11)
     - Release 1.3 (p31, t24, f12)
   * - Partition setup, hold slow / fast
     - +0.272, +0.308 / +0.098 ns
     - +0.264, +0.308 / +0.098 ns
   * - New paths: setup at slow, hold at fast (``make metal-paths``)
     - -
     - +3.122, +0.393 ns
   * - Slowest edge at a gated register's D, slow (limit 2.507 ns)
     - -
     - 2.466 ns
   * - Partition clk mean register latency, slow / fast, against release 1.0
     - +3.0 / +1.0 ps
     - +3.3 / +1.1 ps (limit 5 ps)
   * - Top setup, hold slow / fast
     - +0.163, +0.154 / +0.024 ns
     - +0.163, +0.154 / +0.024 ns
   * - Flat ``tlm_*`` min (budget -0.2 ns), ``beam_*`` min (budget 0.0 ns)
     - -0.170, 0.043 ns
     - -0.170, 0.043 ns
   * - Farthest logic cell from a complete unused group, partition (limit 250 um)
     - 240.6 um
     - 246.9 um
   * - Static IR drop, partition and top
     - 0.087%, 0.126%
     - 0.087%, 0.126%
   * - Power, workload
     - 53.2 mW a partition, 242.4 mW in all
     - 53.2 mW a partition, 242.5 mW in all

.. image:: ../runs/images/p30_partition_change.png
   :alt: Changed area of the partition, run p30

The west third of the partition in run p30, equal to p31: the 33 changed nets in green,
groups 20 and 1 in yellow, the telemetry registers at the west edge in magenta and the
mute registers in cyan.

- **Function and bench:** the rule, its timing and its two effects are in the interface
  document, with a collision row for a mute write at a telemetry load. The bench runs
  tlm_workload and tlm_ring check it against the model, with mute writes pinned at, one
  cycle before and one cycle after the edge that loads a telemetry pulse; coverage of
  the partition is 100/100. ``make metal-mutants`` kills all 44 mutants of the new lines,
  and release 1.1's bench on the release 1.3 RTL fails only mute_workload and mute_ring,
  on the counters of muted elements (``make metal-bench-1.1``).
- **Hand-off folder** (``make handoff-metal``, build/metal/handoff): release 1.2's files for
  the release 1.3 databases, with a layer table per level and the used spares marked in
  the partition's spare table with their nets, 53 files. Every one of its 51 steps passed,
  and a second build was equal file for file (run h05).
- **Earlier hand-offs:** rebuilt from their own release builds with today's rules, h02, h03
  and h04 are byte for byte equal to their lists (``eco/handoff_1.0.sha256``,
  ``eco/handoff_1.1.sha256``, ``spare/handoff_1.2.sha256``). Rebuilt from another build they
  differ only in extraction dates and flat run times (``make
  handoff-releases-compare-timestamps``).

Closed in release 1.3
~~~~~~~~~~~~~~~~~~~~~

- the telemetry of a muted element held low, specified, modelled and tested (runs
  tlm_workload and tlm_ring, coverage 100/100, 44 of 44 mutants killed), and release 1.1's
  bench on the new RTL failing only where a muted element's telemetry is counted;
- the change in metal only on release 1.2's partition (``metal/``): two groups that keep
  every cell covered, every connected pin clear of held Metal2, trial routes judged by the
  router's check and the antenna check of the spliced database, the list of changed nets
  written from the connectivity, and a recorded route (runs p30, p31);
- frozen checks with base layers at both levels, the start wiring allowing exactly the
  change's 33 nets, a layer-by-layer GDS comparison (nine masks, no base layer), and the
  spread's cover under a key of its own;
- releases 1.0 to 1.2 rebuilt byte for byte before release 1.3, release 1.2 with its own
  list of sums; the cause of release 1.2's failed run t20, which ran in the wrong checkout
  (record p26).

Open in release 1.3
~~~~~~~~~~~~~~~~~~~

The first item is listed in ``signoff/pending``, and the others are weaknesses.

- the spread's flop rule: 11 of the partition's 31 unused group flops lie more than 100 um
  from an ungated ``clk`` leaf with room, and 1 from a reset buffer with a free load; at the
  top 33 of 58 lie beyond both, as in release 1.2;
- group 20 stands about 900 um from the telemetry registers, so the gated registers take
  rising edges of up to 2.466 ns at slow against the library's 2.507 ns;
- the plan asked for two groups and the change uses two, but the second takes its mute bit
  through the first's ``buf_4``, since the mute registers stand 1.1 mm from the telemetry
  registers and a register drives at most 0.3 pF;
- the scratch router's own count of spacing errors against held wiring is not trusted
  (run p29); the check of the spliced database decides, and one obstruction was needed;
- ``u_ring_node.address_hold[2]_reg/Q`` drives nine loads against the fanout limit of eight
  in releases 1.1 to 1.3, which OpenSTA's check reports and sign-off's electrical check
  does not; it is not on a changed net.

Release 1.2
-----------

Release 1.2 adds groups of spare cells to both levels of release 1.1, so that a later fix
can be made in the metal layers alone. No function changes, and no cell or wire of release
1.1 moves (plan, Release 1.2; integration notes, Spare cells and metal-only changes).

- **Release commit:** b882ebe. A fresh clone of e6b94af with build/ empty built releases
  1.0 and 1.1; pulled to c1359d4, ``make signoff`` reran only the release 1.0 scan stages,
  whose check script had changed and whose databases came out byte for byte, and the copy of
  the patched sources; it found release 1.0 byte for byte (``RELEASE 1.0 CHECK PASS``, 25 files) and
  release 1.1 byte for byte (``RELEASE 1.1 CHECK PASS``, the 22 files of p19 and t15 in
  ``eco/release_1.1.sha256``), then added the spares. Record ``runs/p26_release_1_2.rst``;
  the development runs are in ``runs/p21_spare_groups.rst``.
- **Runs:** partition p26 and top t19 (``SIGNOFF PASS``), flat timing f11, hand-off h04,
  release runs p27 (``dbf_partition_spare``) and t21 (``dbf_top_spare``): both ``SIGNOFF PASS``
  with ``--release``. The top's first release run t20 was started from the working checkout by
  mistake and read a development report of the partition (FAIL on ``record``); from the
  clone, after the partition was judged again (p28, same figures), t21 passed.
- **After the release commit:** 7fef975 fixes release 1.2's hand-off date and budget notes
  at h04's values and makes the sign-off driver report open own checks as open; the
  commits after it change records and documents only.
- **Open:** the flop rule of the spread (review row S3) at both levels, in
  ``signoff/pending``; see Open in release 1.2 below.

.. list-table::
   :header-rows: 1

   * - Spares
     - Partition (p26)
     - Top (t19)
   * - Groups, on a grid of
     - 33, 200 um
     - 58, 250 um
   * - Cells (14 a group and 4 tie cells)
     - 594
     - 1,044
   * - Area
     - 7,185 um2
     - 12,628 um2
   * - Share of the level's cells, of their area
     - 1.59%, 1.26%
     - 3.46%, 2.61%
   * - Farthest logic cell from a complete group (limit)
     - 240.6 um (250)
     - 284.2 um (300)
   * - Widest group, side of the square of cell centres
     - 19.9 um
     - 19.9 um
   * - Flops within 100 um of a free ``clk`` leaf and reset buffer
     - 20 of 33
     - 25 of 58

.. list-table::
   :header-rows: 1

   * - Frozen check against release 1.1
     - Partition (p26 against p19)
     - Top (t19 against t15)
   * - cells_moved, cells_removed, cells_resized
     - 0, 0, 0
     - 0, 0, 0
   * - cells_added (diodes not counted)
     - 528
     - 928
   * - nets_rerouted (each a new tie net; every start net's wiring unchanged)
     - 132
     - 232
   * - Ports, pins, pin order, outline, placement, clock tree, netlist
     - no change but ``spare_*``
     - no change but ``spare_*``

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (p19, t15, f10)
     - Release 1.2 (p26, t19, f11)
   * - Partition setup, hold slow / fast
     - +0.272, +0.309 / +0.099 ns
     - +0.272, +0.308 / +0.098 ns
   * - Partition clk mean register latency, slow / fast, against release 1.0
     - +2.3 / +0.8 ps
     - +3.0 / +1.0 ps (limit 5 ps)
   * - Partition cell area
     - 561,355 um2
     - 568,540 um2
   * - Top setup, hold slow / fast
     - +0.163, +0.154 / +0.024 ns
     - +0.163, +0.154 / +0.024 ns
   * - Flat ``tlm_*`` min (budget -0.2 ns), ``beam_*`` min (budget 0.0 ns)
     - -0.171, 0.043 ns
     - -0.170, 0.043 ns
   * - Static IR drop, partition and top
     - 0.088%, 0.126%
     - 0.087%, 0.126%
   * - Power, workload
     - 53.2 mW a partition, 242.4 mW in all
     - 53.2 mW a partition, 242.4 mW in all

.. image:: ../runs/images/t18_top_spares.png
   :alt: Top with spare groups, run t18

The top of run t18, equal to t19: the 58 groups in red with their flops in yellow. The
groups of the north-west block follow its grid into its northern rows, where the top has
few cells and no register.

- **Hand-off folder** (``make handoff-spare``, build/spare/handoff): the files of release
  1.1's folder for the release 1.2 databases and a spare table per level
  (``dbf_partition_spares.tsv``, ``dbf_top_spares.tsv``), 51 files in all. Every one of its
  49 steps passed, and a second build was equal file for file (run h04). Rebuilt with the
  committed make rules, the hand-offs of releases 1.0 and 1.1 are byte for byte h02 and
  h03 (``SHA256SUMS`` equal, 49 of 49 files each).

Closed in release 1.2
~~~~~~~~~~~~~~~~~~~~~

- spare groups at both levels as a change on release 1.1's routed databases
  (``spare/``): 33 groups in the partition and 58 at the top, every logic cell within the
  spread radius of a complete group, every group within a 20 um square, and no start cell
  or start wire moved (frozen checks, ``spare/start_wiring.py``);
- the tie nets routed in a session that holds every start net as special wiring, checked
  after the splice by the router's own check and the extraction, with a failing group
  placed again (runs p23 to p25);
- the partition's abstract byte for byte release 1.0's and its latency within 3.0 ps of
  release 1.0's, so that the top keeps its netlist, placement and clock tree;
- the scan check and the scan shift bench leave out only unused spare flops, and fail on
  a used one that is on no chain; a spare table per level in the hand-off, and a section on
  metal-only changes in the integration notes;
- releases 1.0 and 1.1 rebuilt byte for byte before release 1.2, with each release's
  hand-off keeping its own GDS date and budget notes.

Open in release 1.2
~~~~~~~~~~~~~~~~~~~

Both items are listed in ``signoff/pending``.

- the spread's flop rule (review row S3): 13 of the partition's 33 group flops lie more
  than 100 um from an ungated ``clk`` leaf with room (only 24 of its 394 ungated leaves have
  room, since the tree holds eight sinks a leaf), and 2 from a reset buffer with a free
  load; at the top 33 of 58 lie beyond both, since the top's registers stand only in the
  north-west block and the west channel. A metal change can still clock such a flop
  through the group's ``buf_4`` from the tree buffer that the spare table names;
- the spare placement leans on rules found by trial: no Metal2 over a tied pin (run p22),
  and a second round where the router's check or the extraction finds fault (p23, p24).
  The scratch router's own count is not trusted alone.

Release 1.1
-----------

Release 1.1 adds a mute for each element, set in register 0x0204 of each partition
(interface, Element mute). The RTL and bench changes are the patches in ``eco/``, and the
layout change is made as an ECO on release 1.0's routed databases.

- **Release commit:** 2bf2f6f. The databases were built by ``make signoff`` from a fresh
  clone of 849c5b1, brought to b0609c5 while release 1.0 was rebuilt; at 2bf2f6f the same
  clone rebuilt nothing by content and ``make signoff`` ended with exit 0. The commits after
  it change records, documents and ``runs/signoff.csv``, add the repeat option of ``make
  handoff-eco`` (6f92518), and drop unused lines from the ECO stage (bc705e9), which rerun
  at eight threads wrote p19's ``6_eco.odb`` byte for byte. Record
  ``runs/p19_release_1_1.rst``.
- **Runs:** release 1.0 rebuilt byte for byte (p15 and t12's 25 files in
  ``eco/release_1.0.sha256``), partition ECO p19, top t15, flat timing f10, hand-off h03,
  release runs p20 (``dbf_partition_eco``) and t16 (``dbf_top_eco``): both ``SIGNOFF PASS`` with
  ``--release``.
- **What the ECO changed** (partition, frozen check of p19 against p15): 236 cells added
  (208 copied gates, 2 mute flops, 26 repair buffers; the stage also lists 2 antenna
  diodes that the check does not count), 84 dead gates removed, 0 moved, 0 resized, 641
  nets rerouted. The abstract is p15's byte for byte. The top's netlist, placement and
  clock tree are t12's (frozen check of t15: no change), its DEF byte for byte t12's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (p15, t12, f08)
     - Release 1.1 (p19, t15, f10)
   * - Partition setup slack, slow
     - +0.272 ns
     - +0.272 ns
   * - Partition hold slack, slow / fast
     - +0.310 / +0.099 ns
     - +0.309 / +0.099 ns
   * - Partition setup slack in ``shift`` (worst of the mode)
     - +2.270 ns
     - +0.655 ns: the new read-back from the ring node's address hold registers to ``cmd_rdata[1]``, against the 7.0 ns crossing bound
   * - Partition logic cells, registers (synthesis)
     - 28,523, 3,624
     - 28,801, 3,626 (patched RTL)
   * - Partition clock skew, port skew, mean latency (sign-off)
     - 0.285, 0.190, 2.109 ns
     - 0.297, 0.191, 2.111 ns
   * - Partition cell area
     - 560,171 um2
     - 561,355 um2
   * - Partition clk mean register latency, slow / fast
     - 1.9815 / 0.8475 ns
     - 1.9838 / 0.8483 ns (+2.3 / +0.8 ps, limit 5 ps)
   * - Top setup, hold slow / fast
     - +0.163, +0.154 / +0.024 ns
     - +0.163, +0.154 / +0.024 ns
   * - Flat ``tlm_*`` min (budget -0.2 ns)
     - -0.173 ns
     - -0.171 ns
   * - Flat ``beam_*`` min (budget 0.0 ns)
     - 0.044 ns
     - 0.043 ns
   * - Power, workload
     - 53.2 mW a partition, 242.5 mW in all
     - 53.2 mW a partition (mute_workload), 242.4 mW in all

.. image:: ../runs/images/p19_partition_change.png
   :alt: Partition change, run p19

The partition after the change (run p19): added cells in red, the two mute flops in
yellow beside the ring node and ``u_regs``, removed dead gates in cyan; the gating sits
among the output registers at the east end.

- **Open:** the weaknesses listed below; nothing is pending.
- **Hand-off folder** (``make handoff-eco``, build/eco/handoff): the same 49 files as
  release 1.0's for the changed databases, with ``SHA256SUMS`` and ``CHECKS``; every step
  passed, the models match each level's timing within 2 ps (573 and 937 arcs), and a
  second build was equal file for file (run h03).

Closed in release 1.1
~~~~~~~~~~~~~~~~~~~~~

- the element mute (interface, Element mute): specified, modelled, tested by the bench
  runs mute_ring and mute_workload with coverage at 100/100, with all 169 mutants of the
  new lines killed (``make eco-mutants``) and release 1.0's bench run on the patched RTL
  (only ``ring``, which takes 0x0204 as an unlisted address, fails: ``make eco-bench-1.0``);
- the change made as an ECO on release 1.0's routed partition (``eco/cones.py``,
  ``eco/partition.tcl``): 52 changed registers, 208 gates copied with every match to
  release 1.0's nets proved by SAT, 84 dead gates removed, no start cell moved or sized,
  the partition's abstract unchanged and its latency within 2.3 ps of release 1.0's;
- the top on the changed partition with its netlist, placement and clock tree frozen,
  and flat timing on the changed databases (runs t15 and f10);
- release 1.0 rebuilt byte for byte by ``make signoff`` before the change.

Open in release 1.1
~~~~~~~~~~~~~~~~~~~

These are weaknesses, none of them a sign-off miss.

- the read-back of 0x0204 runs from the ring node's address hold registers
  through copied gates to ``cmd_rdata`` with 0.655 ns to spare against the 7.0 ns crossing
  bound, the partition's nearest path after the functional +0.272 ns;
- each mute flop's scan link runs across the strip (731 and 1,855 um,
  buffered), because the chains are cut by x and the two chains whose share grows are
  the westmost and the eastmost;
- the change's finder matches functions on random patterns before proving
  them, so a change that reaches no new register and shows only under a wide decode
  would be found by sign-off's equivalence check, not by the stage; the ECO sign-off
  configurations and design files name build/ directly, so the ECO builds only with
  ``BUILD=build``.

Release 1.0
-----------

Release 1.0 is the base implementation of both levels at 137 MHz. Its RTL is frozen at
95c5603 and held by the lock.

- **Release commit:** 1de68f4. The databases were built at 92cefbe by ``make signoff`` from
  a fresh clone; every commit after it up to 1de68f4 changes the sign-off driver's verdict
  comparison (358dede), records, documents, the sign-off record and the pending list, and
  ``make`` rebuilt nothing at them by content.
- **Runs:** partition p15 and top t12 (built and signed off), flat timing f08, hand-off
  h02, release runs p16 (``dbf_partition``) and t13 (``dbf_top``): both ``SIGNOFF PASS`` with
  ``--release``. Record ``runs/p15_release_build.rst``.
- **Signed off:** both levels at 137 MHz at the slow, typical and fast corners in the
  ``func`` and ``shift`` modes, with every own check, flat timing across both levels and all
  four instances against the one partition constraint set.
- **Pending:** nothing; ``signoff/pending`` is empty. The weaknesses listed below are not
  misses.
- **Hand-off folder** (``make handoff``, build/handoff, 49 files with ``SHA256SUMS`` and
  ``CHECKS``): GDS, LEF abstract, netlist, and Liberty and SPEF at each of the three corners
  for ``dbf_top`` and for ``dbf_partition``; both levels' constraints by mode; the budget
  table before and after the revision; the flat timing report with each session's port
  figures and worst paths. Built twice byte for byte in h02.

Closed in release 1.0
~~~~~~~~~~~~~~~~~~~~~

- flat timing: a stage after routing at the top (``flow/clock_align.tcl``) measures the
  routed clock trees on the extraction at both corners against the partitions' mean
  register latency (``flow/latency.tcl``) and pads the feeds, the register tree's head and
  the leaves of the registers that launch into the partitions. Every budget now holds at
  every instance (runs t11, f07 and f08; record t10);
- a fault in the flat timing script, which took each level's mean clock arrival from one
  register: runs f01 to f05, and so the measured figures behind the one budget revision
  (f03), counted from that register. The budgets stay as revised;
- ``make signoff`` from a fresh clone of the release commit, and the release runs;
- earlier: the two flat-only misses of f02 (run f03), the one budget revision, ``scan_en``
  timed in ``shift``, fixed outlines with a start-utilization window, the planned sizes,
  the partition's reclose (p12, rebuilt byte for byte as p13 to p15), timing models with
  sign-off's views, corner-scaled parasitics and ``scan_en`` arcs, the bench's reset, loop
  and survivor tests, the antenna ECO stage, and GDS without dates.

Open in release 1.0
~~~~~~~~~~~~~~~~~~~

These are weaknesses, none of them a sign-off miss.

- the flat budgets hold with thin margins: ``tlm_*`` of ``u_partition1`` keeps 0.027 ns at
  slow (0.029 ns in release 1.1) and ``beam_*`` of ``u_partition1`` 0.044 ns at fast (0.043
  ns). They move in opposite directions
  with the offset between the two levels' clocks, and the top's pads scale by 0.42 from
  slow to fast against about 0.44 for the partitions' trees and feeds;
- the top's clock tree stage still balances on placement estimates, and the alignment
  thresholds were set from runs f05 and f06; ``ring_clk`` is not aligned;
- the top's balancing pads: 470 ``sg13g2_buf_2`` from the tree stage and 31 more from the
  alignment (records t05 and t10);
- the bench gaps listed in ``tb/README.rst``, and the items under Not run or not checked in
  the integration notes.

Targets and results of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures are from release 1.0's build: partition p15 (byte for byte equal to p12 to
p14), top t12 (byte for byte equal to t11) and flat timing f08, built at commit 92cefbe;
the release runs p16 and t13 at 1de68f4 read the same sign-off figures. Release 1.1's
build (p19, t15 and f10) reads the same figures wherever the table gives them, except the
few that the Release 1.1 section lists with both values. Timing is with extracted parasitics
at slow_1p08V_125C and fast_1p32V_m40C, 5% OCV and the specified uncertainty.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Source
   * - Element rate
     - at least 68.5 MS/s per element
     - 68.503 MS/s
     - bench, workload run
   * - Latency, beam to element
     - at most 291 cycles, equal on all eight
     - 285 or 286, equal on all eight
     - bench; ``make latency``
   * - Cancellation loop
     - visible at the same element's third sample, six cycles later
     - checked by assertion in the loop run
     - bench, loop run
   * - Core clock, setup, slow
     - 7.299 ns, 5% OCV, 0.22 ns uncertainty
     - partition +0.272 ns; top +0.163 ns; flat +0.163 ns
     - p15, t12, f08
   * - Hold, slow and fast
     - 0.05 ns uncertainty
     - partition +0.310 / +0.099 ns; top +0.154 / +0.024 ns; flat +0.154 / +0.024 ns
     - p15, t12, f08
   * - Scan shift, 25 MHz
     - timed with scan_en free
     - partition setup +2.270 ns; top +4.840 ns
     - p15, t12
   * - Clock tree
     - fanout 8; clock-pin slew 150 ps typical; port registers near the mean
     - partition 129 ps; top 57 ps, latency 4.23 ns, port skew 0.17 ns against 0.5
     - p15, t12
   * - Partition utilization at start
     - 53%
     - 52.7% at the floorplan, 53.3% in the floorplan check
     - p15
   * - Outline
     - about 2:1, die area goals 1,665,000 and 10,740,000 um2
     - partition 3,100 x 536.76 um (1,663,956 um2); top 4,634.40 x 2,317.14 um (10,738,554 um2)
     - p15, t12
   * - Keep-out, south-east
     - a fifth of the width by two fifths of the height, closed
     - 927 x 927 um, no cell, wire or pin
     - t12, floorplan check
   * - Channels between partitions
     - at most 30 um
     - 29.8 um
     - t12, floorplan check
   * - Partition size
     - about 28,500 cells (ceiling 34,000)
     - 28,523 logic cells
     - p15
   * - Top size
     - about 22,300 cells (ceiling 26,000)
     - 22,261 logic cells
     - t12
   * - Routing layers
     - partition Metal1 to Metal5, top to TopMetal1
     - as specified
     - p15, t12
   * - Static IR drop
     - 3% per rail, shared
     - partition 0.088%; top 0.126%; summed per rail 0.204% (VDD) and 0.202% (VSS)
     - p15, t12; ``scripts/check_ir_levels.py``
   * - Power, workload
     - reported
     - 242.5 mW for both levels (each partition 53.2 mW)
     - t12
   * - DRC and LVS, kit decks
     - clean
     - 0 markers and LVS clean at both levels
     - p15, t12
   * - Antennas
     - no net over the rule
     - 0 at both levels (the top's ECO stage mends the two gates that the router leaves)
     - p15, t12
   * - Coverage
     - 90% of lines and branches
     - 100% and 100% at both levels
     - sign-off coverage check
   * - Mutants
     - 26 of 30, 14 of 20 in control logic
     - top 30 of 30 and 20 of 20, partition 28 of 30 and 19 of 20
     - sign-off mutants check (tb/README.rst)
   * - Scan
     - every flop on a chain, chains intact
     - partition 5 chains, top 25 chains; both shift simulations pass
     - own checks of the release build
   * - Flat timing across both levels
     - no violation at any partition port, one constraint set
     - every budget met at every instance, both modes and corners; whole design positive; nearest: ``tlm_*`` min -0.173 ns against -0.2, ``beam_*`` min 0.044 ns against 0.0
     - f08

Statement of work at release 1.0, item by item
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - State
     - Shown by
   * - Function: four beams in, 12-bit I/Q for eight elements, gains, dwell sequencer, ring, telemetry
     - done
     - bench runs against the reference model
   * - Function: two clip-and-cancel iterations, pulse generators, 128-tap pulses
     - done, with one generator an iteration (accepted range 1 to 3)
     - peaks and loop runs
   * - Function: memories per partition (two 256x64 single-port, two 256x32 two-port)
     - done
     - p15 (4 SRAMs a partition, 16 in all)
   * - Function: register ring through the top and all partitions
     - done
     - ring run; ring node proof (``make ring-taken-proof``)
   * - Targets: clocks, uncertainty, corners, modes with full scan and clock gating
     - done
     - p15, t12; scan shift simulations
   * - Targets: input 4.0 ns, output 2.9 ns, ring 18 ns
     - constrained as specified
     - ``sdc/dbf_top.ports.sdc``, t12 port check
   * - Targets: outline, keep-out, edges, channels, utilization, layers
     - done
     - floorplan checks of the clean run
   * - Targets: static IR drop 3% per rail
     - done
     - p15, t12; ``scripts/check_ir_levels.py``
   * - Targets: latency at most 291, equal on all eight
     - done
     - workload run, ``make latency``
   * - Targets: cancellation loop six cycles
     - done
     - loop run's assertion
   * - Constraint closure: one partition constraint set, flat timing in all four instances
     - done: every budget and every slack holds, after the top's clock alignment (t10 record)
     - f08
   * - Constraint closure: one budget revision from measured flat slack, recorded per group
     - done
     - f03; plan, section Partition budgets; integration notes
   * - Known risk: longer beam bus for one instance
     - ``u_partition2`` and ``u_partition3`` take the beams through the 160 um west channel; beams arrive at most 1.514 ns after the partitions' edge, against 2.5
     - f08
   * - Known risk: beam broadcast and ring across the top
     - per-partition broadcast registers beside each strip, their clock aligned to the partitions'; ring ports on the north edge
     - t12, f08
   * - Known risk: the six-cycle loop beside the macros and the shared pulse SRAM
     - SRAM row on the north edge facing the logic band; partition setup +0.272 ns
     - p15
   * - Acceptance: top GDS, partition GDS and abstract, constraints, budget table, flat reports
     - built by ``make handoff`` on p15 and t12, every step passing, and built twice byte for byte
     - run h02
   * - Acceptance: both levels signed off, no flat violation at any partition port
     - done
     - p15, t12, f08; release runs p16, t13
   * - Deliverable: repository, docs, runs, Makefile with hand-off views
     - done
     - this repository

