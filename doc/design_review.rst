Mountaineer-DBF design review
=============================

The plan was reviewed before design work by working concrete cases through it, and the
changed architecture was reviewed again the same way. Each row below is a fault that a
case showed, with the fix as now specified in the plan and the interface document (cited
by section) and the testbench run or implementation run that covers it. Rows R, L and B
come from the first review, rows C1 to C3 from the second, row B5 from the review of
the floorplan after the first synthesis, rows E1 to E5 from the review of the element
mute of release 1.1 as a change on release 1.0's routed databases, rows S1 to S5 from
the review of release 1.2's spare cells, added by a change on release 1.1's routed
databases, rows M1 to M4 from the review of release 1.3's telemetry change, made in
metal only with those spares, rows P1 to P5 from the review of release 2.0, the new
base release with power recovered, and rows V1 to V3 from the review of release 2.1, the
150 MHz speed grade. The bench runs named in the last column pass on
the RTL of the commit that the README names. Runs marked planned have not been made.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - ID
     - Case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The pending dwell's weights are prefetched after reset, the ring then writes them,
       and the first strobe swaps in the old words for a whole dwell. Pulse head words
       and main-lobe taps go stale the same way.
     - serious
     - A ring write to a word held in the active, shadow, head or main-lobe registers
       also writes the register (interface, Collisions).
     - ring (pending dwell's weights after the prefetch, a weight word in use, and a head
       word of the shape in use, each checked against the model), passes
   * - R2
     - The 32-bit delay word has no room for the valid, so a one-sample gap leaves the
       delay SRAM as ordinary data.
     - minor
     - Each iteration delays the valid beside the SRAM by exactly its delay cycles (plan,
       Latency).
     - slip, which checks that ``elem_valid`` is low for the gap, passes
   * - R3
     - A pulse SRAM write waits for its slot while a second frame to the same node
       overwrites the held data.
     - minor
     - A frame that finds a handshake outstanding is refused with status bit 1
       (interface, Register ring).
     - ring (back-to-back frames to one node), passes
   * - L1
     - ``ring_rst_n`` alone clears a request and hold register that the ``clk`` side has
       already synchronized, and the ``clk`` side writes a word that no frame named.
       ``rst_n`` alone clears read data that the ring side is about to forward.
     - serious
     - Crossing hold registers have no reset, each node refuses frames while the other
       side is in reset, and both resets last at least one full handshake (interface,
       Register ring and Resets).
     - reset_core, reset_ring and reset_both (each reset in every cycle of a ring write
       and read) and ring, pass
   * - L2
     - With valids at cycles 0, 2, 4, 7, 9, 11, either every sample after the slip is
       dropped or element 2k moves to odd cycles under running generators. A strobe on a
       dropped sample is lost.
     - serious
     - The top aligns each accepted sample to its even phase through a one-sample
       register, drops and counts a sample that finds it full, and moves that sample's
       strobe on (interface, Beam input).
     - slip (phase slip, back-to-back valids, strobe on a dropped sample), passes
   * - L3
     - A sidelobe tap of -0.2 on a sample of 30,000 with a scale near 21,056 gives
       34,211, which a 16-bit adder wraps to -31,325.
     - serious
     - Both paths of each iteration saturate the corrected sample to 16 bits, and the
       magnitude has 17 bits (plan, Peak cancellation).
     - peaks (full-scale input with sidelobes), passes
   * - L4
     - ``rst_n`` alone zeroes the active weights and the pulse copies while the SRAMs
       keep their contents, so a static dwell transmits zeros.
     - serious
     - The partitions reload the weights and pulse copies after ``rst_n``, and the top
       ignores samples meanwhile (plan, Clocking and resets).
     - reset_core (mid-traffic on a static dwell), passes
   * - L5
     - ``rst_n`` asserted 0.3 ns after a write edge clears the SRAM address flops inside
       the macro's hold window.
     - minor
     - Flops that drive SRAM address, data and mask pins have no reset (plan, Clocking
       and resets).
     - netlist query ``scripts/check_sram_resets.py`` (``make own-checks``) on the final
       netlists of runs p15 and t12 (the fresh-clone ``make signoff``): passes, 236
       registers with their resets tied off, traced through the buffers beside the far SRAM
       inputs. No simulation covers it because the SRAM model has no hold window.
   * - B1
     - A 3.1 mm by 0.42 mm strip leaves 4.4 um2 for each of 13,000 cells and would start
       at 59%, not 53%.
     - serious
     - The strip is about 3.1 mm by 0.47 mm, with its height derived from the first
       synthesis (plan, Floorplan).
     - run p15 (the fresh-clone ``make signoff``, equal to p12 to p14): the floorplan check on
       its placed database passes with 53.3% at the start of placement (54.8% placed) on
       the fixed 3,100 by 536.76 um strip (see B5), and the floorplan stage reads 52.7%
       inside its 50% to 56% window
   * - B2
     - ``u_partition0`` and ``u_partition1`` reach the east edge and leave no place for
       the top's ``elem_*`` pins and buffers.
     - serious
     - Both strips end about 30 um short of the east edge, and that channel holds the
       output buffers and pins (plan, Floorplan).
     - run t12 (routed top, fresh-clone ``make signoff``): the floorplan check on its
       final database passes, with the 30 um east channel holding cells, ``elem_*`` on the
       east edge above the keep-out and no wire in the keep-out
   * - B3
     - A delay of 128 samples an iteration is 256 cycles, and two iterations alone
       exceed the 291-cycle limit.
     - minor
     - The delay SRAM has room for 128 samples an element, of which about 68 are used
       (plan, Latency).
     - workload (latency 286 cycles); 66 of the 128 samples an element are used
   * - B4
     - Minimum budgets taken from ``u_partition3`` leave flat hold misses at
       ``u_partition0`` and ``u_partition1``, whose ports sit next to the top's
       registers while their own clock arrives latest.
     - minor
     - ``u_partition3`` sets the maximum budgets, ``u_partition0`` and ``u_partition1``
       the minimum (plan, Partition budgets).
     - run f08 (flat timing of p15 and t12, the fresh-clone ``make signoff`` at the release
       commit, both modes at slow and fast, after the top's clock alignment): every port
       group of ``u_partition0`` and ``u_partition1`` holds, and so does every budget. Their
       worst port hold is +0.182 ns (``u_partition1``, ``elem_*``, fast) and +0.378 ns at
       slow; by group at fast, ``u_partition0`` / ``u_partition1``: beams +0.336 / +0.345,
       elements +0.192 / +0.182, telemetry +0.338 / +0.270, ``ring_in_*`` +0.293 / +0.704,
       ``ring_out_*`` +0.704 / +0.966, ``scan_in*`` +0.739 / +0.677, ``scan_out*``
       +1.050 / +0.932 ns. The binding minimums are ``tlm_*`` of ``u_partition1`` at slow
       (-0.173 ns against -0.2) and ``beam_*`` of ``u_partition1`` at fast (0.044 ns
       against 0.0) (run record t10). Runs f01 to f05 counted each level's figures from
       one register's clock arrival instead of the mean (a fault of the flat timing
       script, fixed for f06)
   * - C1
     - A partition that leaves reset one cycle after the others starts its free-running
       phase bit inverted and applies each element's weights to the other element's
       samples.
     - serious
     - The partition takes its interleave phase from every ``beam_valid`` (plan,
       Clocking and resets).
     - partition phase testbench (``+skew=0`` and ``+skew=1``, reset released on either
       parity of the beam stream), passes; with a free-running phase bit it fails
   * - C2
     - An asynchronous ``rst_n`` that falls just after the clock edge of an SRAM write
       clears the enables inside the macro's hold window and can corrupt the word.
     - minor
     - ``rst_n`` is synchronized in both edges in every level's ``clk`` domain, so an
       access under way completes, and address and data flops have no reset (interface,
       Resets).
     - reset_core and reset_both (``rst_n`` in every cycle of a ring write, read back
       afterwards), pass, and the floorplan check's query that ``rst_n`` reaches the
       ``clk`` domain only through a sampling register, passes on run p05
   * - C3
     - Strobes on consecutive accepted samples come two cycles apart, before the pending
       dwell's fetch has ended, so the second strobe swaps in a half-fetched shadow set.
     - serious
     - Strobes closer than 4 accepted samples are ignored and counted by the top
       (interface, Dwell strobes).
     - dwell (strobes 1 to 4 samples apart, early-strobe counter checked), passes
   * - B5
     - The first synthesis gave 28,464 partition cells with one generator, not 17,000.
       At 53% a 3.1 mm strip is then 0.54 mm tall, four strips need 2.32 mm of height,
       and a 4.1 mm by 2.05 mm die cannot hold them. Widening the strips instead runs the
       lower two into the keep-out.
     - serious
     - The die follows from the strips: 4.63 mm by 2.32 mm at 2:1, with the keep-out
       scaled to a fifth by two fifths (plan, Floorplan). ``GENERATORS`` is 1, the
       setting nearest the planned size (plan, Size).
     - runs p01, p05 and t01; the synthesized sizes, 28,523 and 22,261 logic cells, are
       the planned sizes since runs p13 and t08, and are the same in p15 and t12 (plan,
       Size)
   * - E1
     - The new cells all sit beside ``u_element_out`` at the east end, while the decode of
       0x0204 starts at the ring node's hold registers and the read-back ends at
       ``cmd_rdata`` in ``u_regs``, about 3 mm west: some 20 unbuffered 3 mm nets, a mute
       bit with a fanout of 24 against 8, and no hold repair on the re-stitched scan link.
     - serious
     - The mute flops and their decode go to the median of the start nets that their
       cones read, so only the two mute nets and one scan link each run east; one round
       of ``repair_design`` and ``repair_timing`` (setup, hold at both corners) runs with
       every start cell locked and every untouched start net held (``eco/partition.tcl``).
     - runs p18 and p19 (slack, electrical and the worst paths through the change in the
       record), pass
   * - E2
     - The frozen placement check counts every removed start cell, and the change removes
       the dead gates of the old output and read-back cones.
     - minor
     - The removed gates (``reports/eco_removed.txt`` of the ECO stage) and the two mute
       flops are listed under the partition's ``except`` with their reason; fill is not
       counted and is not listed.
     - ``frozen`` of runs p18 and p19: cells_moved 0, cells_removed 84, pass
   * - E3
     - The change moves the partition's latency, flat timing misses on its 0.027 and
       0.044 ns margins, and a clock alignment rerun changes the top's netlist, placement
       and clock tree; a rebuilt view would also send the top back through its flow.
     - serious
     - The partition's mean register latency must stay within 5 ps of release 1.0's at
       both corners (``make eco-latency-check``); the ECO top reads release 1.0's final
       layout on the changed abstract, outside the 1.0 stamp chain, after a byte
       comparison of the two abstracts.
     - latency +2.3 ps (slow) and +0.8 ps (fast) in p18 and p19; flat timing f09 and f10
       pass every budget; the top's ``frozen`` check in t15, pass
   * - E4
     - Both mute flops on one chain break the equal share per chain, and the scan checks
       run as for release 1.0 read ``4_scan.odb``, which the change does not touch.
     - minor
     - One flop joins each of the two ``clk`` chains whose share grows (chains 0 and 3),
       each by re-stitching one link; the scan structure check and the shift simulation
       run on the ECO's final database and netlist, stepping through repair cells.
     - own checks of p19 (scan structure and scan shift) and their bad inputs
       (``make own-checks-eco-bad``), pass
   * - E5
     - With the mute in ``rtl/``, every synthesis stamp changes and release 1.0 could no
       longer be rebuilt.
     - serious
     - ``rtl/`` and the release 1.0 sources stay as they were; the RTL and bench changes
       are patches in ``eco/`` applied to a copy (``make eco-source``), with
       configurations of their own.
     - ``make signoff`` from a fresh clone: release 1.0 rebuilt byte for byte
       (``make release-1.0-check``), then the change, runs p19 and t15
   * - S1
     - The incremental route moves start wiring, clock trunks included, and with the
       netlist frozen no hold or antenna fix and no clock realignment could follow.
     - serious
     - Only the tie nets are routed, in a scratch session that holds every start net as
       special wiring, and their wiring is copied into the placed database; spares stand
       only where no Metal1 via and, over a tied pin, no Metal2 wire of the start lies
       (plan, Release 1.2). A group whose tie net then fails the router's check of the
       spliced database, or splits in the extraction, is placed again.
     - frozen checks of p25 and t18 (no cell moved or removed; the only rerouted nets are
       the 132 and 232 tie nets), ``spare/start_wiring.py`` on both levels (every start
       net's DEF wiring unchanged), latency within 3.0 ps of release 1.0 (``make
       spare-latency-check``) and flat run f11
   * - S2
     - The top's clock feeds stand in the closed channels between partitions, far from
       any open region, so a rule over all of the top's cells fails there or is measured
       elsewhere.
     - minor
     - The top's regions are named from its floorplan, and only the cells named as
       partition feeds or alignment pads in the closed channels are left out, each listed
       with its reason; any other cell in a channel counts.
     - spread check of t18 (every region with its cells and worst distance, 30 feeds left
       out by name, 2 other channel cells covered at 284.2 um at most)
   * - S3
     - A spare flop that no metal change can clock, reset or stitch: leaves are full,
       resets are far and chains are cut by x.
     - serious
     - Each group's flop is placed within 100 um of an ungated ``clk`` leaf with room
       and a reset buffer with a free load where one exists, and the spare table names
       the nearest of each, the nearest tree buffer with room and the chain whose span
       covers the flop.
     - open: spread checks of p25 and t18 and the spare tables of the hand-off (below
       and ``signoff/pending``)
   * - S4
     - A metal-only change can add no diode, so a long new net to a spare breaks the
       antenna rule with no fix.
     - serious
     - Two ``sg13g2_antennanp`` diodes in every group, on a tie net, ready to be cut
       over to the new net's gate end.
     - antenna, DRC and LVS checks of p25 and t18; the spare tables list the diodes
   * - S5
     - Rules that find spares by name break at first use: a used spare flop on no chain
       passes, or a chain is one over its share.
     - serious
     - A spare is unused while every input is on its group's tie nets and no output
       drives a load (``spare/spares.tcl``); the scan check, the scan shift bench and
       the spread check leave out or count only unused spares.
     - ``make own-checks-spare-bad``: a used spare flop on no chain fails the scan check
       and the shift bench, a functional flop cut from its chain fails, and the
       partition with group 25 removed fails the spread check
   * - M1
     - A spare output under held Metal2: the router picks its access point without seeing
       held wiring, stalls or shorts the pin (runs p21 and p22).
     - serious
     - Every pin that the change connects, outputs included, is checked against the
       Metal2 of every net that stays held, tie nets included, before a group is taken,
       and a spare with a covered pin is not used (plan, Release 1.3). The router's
       check of the spliced database decides each trial.
     - ``metal/choose.py`` in p30 (seven spares refused, 0 connected pins covered); the
       database check of p30's trial and recorded routes (0 violations), frozen and start
       wiring results of p31
   * - M2
     - The change uses up two groups, and a lost cover would show under the old pending
       row of the flop rule.
     - serious
     - The two groups are taken among those whose removal, alone and together, leaves
       every logic cell covered, and the spread check reports its cover and its flop
       rule under separate keys.
     - ``metal/choose.py`` in p30 (groups 20 and 1, 0 cells uncovered); the spread
       check of release 1.3 on both keys, with its bad input (``make own-checks-metal``,
       ``make own-checks-metal-bad``)
   * - M3
     - The list of changed nets is fixed before the antenna check can move a diode, so a
       diode on another tie net breaks the bound and the start wiring check.
     - serious
     - A trial route with the antenna check decides the diodes, the list is written from
       the connectivity against release 1.2 afterwards, and only then is the change
       routed for the record.
     - p30: no net broke an antenna rule, the 33-net list equals the trial's, and
       ``nets_rerouted`` is 33 against a bound of 33; the start wiring check with its
       bad input
   * - M4
     - A muted element's peaks still take its iteration's generator, so the other
       element of the pair sees drops whose cause no counter shows.
     - minor
     - Cancellation keeps running on a muted element, and the interface document states
       the cost (Element mute, Telemetry of a muted element).
     - tlm_ring (one element of a pair muted, the other's drops read back against the
       model), passes
   * - P1
     - Clock gates put their registers a gate delay later. Balanced into the tree, they
       make every register later than release 1.0's, and the top's alignment and 5% OCV
       take the difference out of the flat margins.
     - serious
     - The partition's tree keeps release 1.0's insertion delay as its target with the
       gated groups balanced into it, port registers and SRAM capture flops stay
       ungated, the latencies are reported against release 1.0's at both corners, and
       the top's alignment runs again (plan, Release 2.0).
     - ``make v2-partition-latency`` on p34: the mean is +71.9 ps (slow) and +19.3 ps
       (fast) against release 1.0's, against a limit of 5 ps, so the target is missed
       and listed in ``signoff/pending``; the top's alignment on the new latency files
       and flat timing of release 2.0 (record p33)
   * - P2
     - A downsizing stage at the top shrinks the broadcast and telemetry repeaters until
       the slack that the partition budgets reserve is gone, and flat timing fails.
     - serious
     - A top downsizing stage leaves every cell on a path to or from a partition port
       alone, and flat timing runs after it.
     - No downsizing stage is run at either level: the breakdown puts combinational
       power at 6.24 mW a partition and 1.18 mW at the top (plan, Power measures).
       Flat timing of release 2.0 is still run
   * - P3
     - Clocked spare flops count as used under release 1.2's rule, so the scan check
       fails on unstitched spare flops and the spread finds no complete group.
     - serious
     - Each clocked spare flop is stitched into a chain of its clock with D tied, and an
       unused spare flop is one whose D is tied and whose Q drives only a scan input.
       Top groups in regions without registers keep release 1.2's form.
     - ``make v2-partition-checks`` on p34 (32 spare flops stitched, spread cover and
       flop keys pass), ``make v2-scan-spare-bad`` (a stitched spare flop that drives a
       functional load fails), and the top's own checks
   * - P4
     - A stuck-open enable gives release 1.3's function with more power, so the locked
       bench cannot kill it.
     - serious
     - The plan states each enable's rule at the gate's output, and a bench of release
       2.0's own, written apart from the RTL, checks them on every locked run.
     - ``make v2-bench-enable`` (12 of 12 runs, 0 violations), ``make v2-mutants`` (64 of
       64 killed), ``make v2-mutants-bad`` (stuck-open generator and ``u_pulses``
       enables survive the locked bench alone and fail with the checks); sign-off's
       mutant check on p34 (28 of 30, 19 of 20)
   * - P5
     - Reading the pulse SRAM only in active slots would stop the reset reload and the
       ring's reads of pulse words.
     - serious
     - ``u_pulses`` is enabled in an active generator's slot, in each reload step and for
       a ring access in a free slot, as since release 1.0, and the plan states the rule.
     - The locked reset and ring runs (reset_core, reset_both, reset_first, reset_sweep,
       tlm_ring) pass on release 2.0; the enable bench's ``u_pulses`` rule saw 5,160
       reload reads, 65 ring reads and 729 ring writes and no idle-slot enable
   * - V1
     - The locked cases time the ring at 137 MHz, so ``tlm_ring`` fails at 6.666 ns on
       correct RTL: the bench's ring queue falls about four cycles further behind with
       each mute write.
     - serious
     - The model and the case generators take the clock period as an input, rebuild the
       locked cases byte for byte and write the speed grade's twelve cases into
       ``tests/cases/150mhz`` (plan, Release 2.1).
     - ``make v21-cases-137`` (16 locked cases byte for byte), ``make v21-bench`` (12
       runs at 6.666 ns and 7 at 6.5 ns pass on the release 2.0 RTL, 75.008 MS/s),
       ``make v21-bench-old-ring`` (the 137 MHz ``tlm_ring`` fails at 6.666 ns), record
       b01
   * - V2
     - The minimum reset of 44 ``clk`` cycles is 7.33 ring cycles at 150 MHz, and the
       reset sweeps stop short of the handshake's last ring cycles.
     - serious
     - The interface document gives each speed grade's minimum reset (48 ``clk`` cycles
       at 150 MHz, section Resets), and the speed grade's cases use it and place the
       sweep points at the real clock ratio.
     - ``make v21-cases``: ``reset_sweep`` covers ring cycles 8 to 28 with
       ``ring_rst_n`` alone and 8 to 32 with both resets, and the locked sweep fails the
       same check at 6.666 ns (record b01)
   * - V3
     - A spare stage before the tree cannot see the feed pads and repair buffers added
       later, so the top's cover misses cells along the south margin and in a closed
       channel.
     - serious
     - Each region's grid covers the region's whole area, tied groups stand along the
       partitions' clock feed paths where that grid leaves them uncovered, and the tree
       stage's repair keeps out of the closed channels (plan, Release 2.1).
     - ``make v21-spares-cover-top`` on t36 (worst 249.4 um), with the one route-stage
       repair cell in a closed channel named in its record (record p41)
