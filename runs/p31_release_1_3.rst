p31, t24, f12, h05, p32 and t25: release 1.3 from a fresh clone
===============================================================

These runs made release 1.3 in a fresh clone with build/ empty. The clone was made at
1d33aee and built releases 1.0 to 1.2 there (``make release-1.0 release-1.1 spare-partition
spare-top``, 79 minutes at six threads). It was then pulled to b76a84b, where ``make
signoff`` at eight threads checked the three earlier releases, built release 1.3 and judged
it (28 minutes, most of it for release 1.3):

.. code-block:: text

    signoff: summary
      release 1.0 rebuilt byte for byte: PASS
      release 1.1 rebuilt byte for byte: PASS
      release 1.2 rebuilt byte for byte: PASS
      dbf_partition_metal: SIGNOFF PASS dbf_partition_metal: 30 passed; not applicable: rebuilt, levels, faults, record
      dbf_top_metal: SIGNOFF PASS dbf_top_metal: 31 passed; not applicable: rebuilt, faults, record
      own checks: OPEN, 2 listed in signoff/pending

Release 1.2's check compares the 25 files of p26 and t19 in ``spare/release_1.2.sha256``.
The metal-only stage (``metal/stage.sh``) ran as in record p29 and wrote the same files:
its lists, its databases, the GDS, the abstract and the timing models of both levels are
byte for byte those of the working build's run p30 and its top.

Runs p31 and t24
----------------

Both levels were judged with ``--record``, and their figures are the rows of
``runs/signoff.csv`` committed at e65f8a1, the release commit.

==================  ============================  ==============================
Frozen figure       Partition (p31 against p26)   Top (t24 against t19)
==================  ============================  ==============================
cells_added         0                             0
cells_removed       0                             0
cells_moved         0                             0
cells_resized       0                             0
nets_rerouted       33 (bound 33)                 0
Kept, 0 changes     ports, pins, pin order,       netlist, placement, clock tree,
                    outline, placement, clock     base layers, ports, pins, pin
                    tree, base layers, TopVia1,   order, outline
                    TopMetal1
==================  ============================  ==============================

==========================================  ==================  ==================
Figure                                      Release 1.2         Release 1.3
==========================================  ==================  ==================
Partition setup, hold slow / fast (ns)      +0.272, +0.308 /    +0.264, +0.308 /
                                            +0.098              +0.098
Partition power, static IR drop             53.2 mW, 0.087%     53.2 mW, 0.087%
Top setup, hold slow / fast (ns)            +0.163, +0.154 /    +0.163, +0.154 /
                                            +0.024              +0.024
Top power, static IR drop                   242.42 mW, 0.126%   242.49 mW, 0.126%
Partition ``clk`` latency against 1.0,      +3.0 / +1.0         +3.3 / +1.1
slow / fast (ps)
==========================================  ==================  ==================

The partition's worst setup path, ``u_beamformer.beams_held[45]_reg/Q`` to
``u_beamformer.product_iq[34]_reg/D``, is not on a changed net. It lost 8 ps because the
extraction of unchanged nets moved (below). The new paths keep at least 3.122 ns of
setup at slow and 0.393 ns of hold at fast (``make metal-paths``, record p29).

Own checks
----------

``make own-checks-metal`` ran on the release 1.3 databases and RTL. It ended ``OWN
CHECKS METAL OPEN``. Every check passed except the flop-rule key of the spread at
both levels, and both of those keys are listed in ``signoff/pending``:

.. code-block:: text

    PASS clk at slow: 1.9848 ns, start 1.9815 ns, +3.3 ps
    PASS clk at fast: 0.8486 ns, start 0.8475 ns, +1.1 ps
    START WIRING PASS
    Differing layers: 9 of 34: Metal1.drawing 8/0, Via1.drawing 19/0, Metal2.drawing 10/0, ...
    Metal masks the change needs: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
    Base layers that differ: none
    PASS cell cover (0 of 35290 cells beyond 250 um, worst 246.9 um at _37857_)
    SPARE SPREAD COVER PASS
    OPEN metal-spares-flops-partition, listed in signoff/pending
    OPEN metal-spares-flops-top, listed in signoff/pending
    OWN CHECKS METAL OPEN

The start wiring check allows the 33 nets on the change's list, and finds 18 of them
rewired, 15 new and no other net changed in the partition. It finds no net changed at the
top. The GDS comparison of the partition gives these XOR areas against release 1.2, in
um2: Metal1 0.28, Via1 1.76, Metal2 230.9, Via2 7.23, Metal3 1,220.4, Via3 2.38, Metal4
306.9, Via4 1.26, Metal5 1,157.2. Every base layer, TopVia1 and TopMetal1 are equal, and
the top differs in the same nine layers, inside the partition's cell. The floorplan, scan
structure and scan shift, SRAM reset, four-state, IR sum and latency benches all passed.

The bench checks of item 2 were run in the same clone: ``make metal-mutants`` killed 44 of
44 mutants of the new lines (``TELEMETRY MUTANTS PASS``), and ``metal-mutants-bad`` named
the equivalent mutant ``drop_gated_by_peak`` as a survivor. ``make metal-bench-1.1`` ran
release 1.1's twelve runs on the release 1.3 RTL:

.. code-block:: text

    passed: test=dwell test=peaks test=slip test=reset_core ... test=reset_sweep test=loop
    failed: test=mute_workload test=mute_ring
    RELEASE 1.1 BENCH PASS: 12 of 12 runs reported, test=mute_workload test=mute_ring fail on counter reads alone

Both fail on the counters of muted elements only. In mute_workload, elements 3 and 6 are
muted for most of the traffic, so their peak and drop counters of both iterations
(0x0206, 0x0207, 0x020C, 0x020D, 0x0216, 0x0217, 0x021C and 0x021D) read lower than release
1.1 counts. In mute_ring, elements 0 and 1 are muted in turn under peaks, so their
iteration 1 counters (0x0200, 0x0202, 0x0210 and 0x0212) read lower. These two checks are
make targets of their own and are not part of ``own-checks-metal``.

Run f12: flat timing
--------------------

Flat timing on the release 1.3 databases of both levels, both modes and both corners met
every budget. The whole design's worst setup and hold are those of f11 (func slow +0.163
and +0.154 ns, func fast hold +0.024 ns). At the ports, f12 differs from f11 by up to
40 ps:

==========================================================  ========  ========
Figure (func, slow)                                         f11       f12
==========================================================  ========  ========
``ring_in_*`` of ``u_partition3``, hold slack (ns)           2.154     2.114
``ring_in_*`` of ``u_partition3``, flat min (ns)             1.240     1.200
reset of ``u_partition3``, setup slack (ns)                 0.264     0.243
reset of ``u_partition3``, flat max (bound 3.0 ns)          2.307     2.327
``tlm_*`` of ``u_partition0``, hold slack (ns)               0.805     0.815
``tlm_*`` flat min, worst instance (budget -0.2 ns)         -0.170    -0.170
``beam_*`` flat min, worst instance (budget 0.0 ns)         0.043     0.043
==========================================================  ========  ========

The two levels differ only by the 33 changed nets, but the partition's extraction
differs on 538 nets that are not on the list, by more than 0.1 fF each and by up to
21.1 fF. These nets run beside wiring that was added or removed, so their coupling to it
changed. The start wiring check shows that their own wiring is unchanged. Among them are
the partition's ``ring_rst_n`` input net (8.95 to 10.90 fF) and ring clock branches such as
``clknet_5_6_0_ring_clk`` (12.57 to 17.05 fF) and ``clknet_4_2_0_ring_clk`` (4.92 to 7.15
fF). They lie where the rewired mute nets leave the mute registers beside the ring node,
and they account for the ring and reset figures above. The telemetry ports' changes come
from the gated registers' new D-side wiring beside their output nets. The paths were not
traced one by one.

Run h05: hand-off
-----------------

``make handoff-metal HANDOFF_REPEAT=build/metal/handoff_repeat`` at e65f8a1 passed every
one of its 51 steps twice, and the two folders are equal in all 53 files (``HANDOFF
COMPARE PASS``). The folder adds a layer table for each level (``dbf_partition_layers.txt``,
``dbf_top_layers.txt``) to release 1.2's files, and the partition's spare table marks the 15
used spares with their nets, for example:

.. code-block:: text

    spare_20_a21oi  used  A1=telemetry_peak2_inverted A2=telemetry_peak2_inverted B1=eco_mute_net_2 Y=telemetry_peak2_gated
    spare_20_buf    used  A=eco_mute_net_13 X=telemetry_mute1_repeated

The hand-off's date and budget notes are now pinned at e65f8a1, whose commit time h05
used, and its ``SHA256SUMS`` is kept in ``metal/handoff_1.3.sha256``. Built again in the
clone at 0b9b3dc with the pinned values, the folder equals h05 in all 53 files
(``HANDOFF COMPARE PASS``). In the working build,
the hand-offs of releases 1.0 to 1.2 were rebuilt from their own release builds and equal
h02, h03 and h04 in all 49, 49 and 51 files (``make handoff-releases-compare``). Rebuilt
from the working build's own extraction and flat runs, h03 is equal too. h02 differs in the
date lines of six parasitics files and in the run times of its flat reports, and h04 in
run times alone (``make handoff-releases-compare-timestamps`` lists each line).

Runs p32 and t25: release
-------------------------

``signoff run --release`` ran in the clone at e65f8a1, first for the partition and then,
after it had ended, for the top. Each wrote its own folder, and the top read p31's report.
Run t20 of release 1.2 failed because it was started from the working checkout (record
p26).

.. code-block:: text

    SIGNOFF PASS dbf_partition_metal: 31 passed; not applicable: rebuilt, levels, faults
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS dbf_top_metal: 32 passed; not applicable: rebuilt, faults

The partition's release run took 13.7 minutes and the top's 22 minutes at four jobs,
started when the partition's had ended. The top's levels check read
``build/metal/signoff/dbf_partition/report.json`` of the clone, p31's report.
