# Mountaineer-DBF

Mountaineer-DBF is the transmit digital beamformer of one eight-element subarray in a
multibeam satellite payload, built in IHP SG13G2 at 137 MHz. It takes four beams of 10-bit
I/Q samples at 68.5 MS/s, applies a complex gain per beam, forms each element's weighted
sum, reduces each element's crest factor with two iterations of peak cancellation, and
delivers 12-bit I/Q samples for eight elements. The top level `dbf_top` holds the gains,
the dwell sequencer, the head of the register ring and the telemetry counters, and
broadcasts the beams to four instances of the hardened partition `dbf_partition`, each of
which serves two elements with four SRAMs.

![Top level after routing, run t08](doc/images/top_routed.png)

The top level after routing (run t08): the top logic in the north-west and east of the
lower strips, the four partition strips, the 160 um west channel, and the keep-out for the
clock synthesizer in the south-east corner.

**Status: both levels pass sign-off, but the design is not signed off**, because flat
timing fails on three output-minimum budgets (see Open). `make signoff` from a clean
checkout of a19db8b (runs p13, t08 and f04, 64 minutes) failed on a stale sign-off record,
one antenna net at the top and those budgets. After the fixes (2d4c6e0, 409d4c0) the same
checkout, brought to 409d4c0 by `make`, which reran only the new ECO stage, finish, views
and GDS, gave `SIGNOFF PASS` for `dbf_partition` (run p14) and `dbf_top` (run t09), and a
fresh clone of 2d4c6e0 gave `SIGNOFF PASS` for the partition. No fresh clone of the final
commit has been run through `make signoff`. The RTL is frozen at 95c5603.

## Targets and results

The partition's figures are run p14 (equal to p13, the clean-checkout rebuild at a19db8b,
and to run p12). The top's figures are run t09, which is t08 from the same `make signoff`
with one antenna buffer added by the ECO stage, and flat timing is run f04 on p13 and t08. Timing is with extracted
parasitics at slow_1p08V_125C and fast_1p32V_m40C, 5% OCV and the specified uncertainty.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Element rate | at least 68.5 MS/s per element | 68.503 MS/s | bench, workload run |
| Latency, beam to element | at most 291 cycles, equal on all eight | 285 or 286, equal on all eight | bench; `make latency` |
| Cancellation loop | visible at the same element's third sample, six cycles later | checked by assertion in the loop run | bench, loop run |
| Core clock, setup, slow | 7.299 ns, 5% OCV, 0.22 ns uncertainty | partition +0.272 ns; top +0.157 ns; flat +0.157 ns | p14, t09, f04 |
| Hold, slow and fast | 0.05 ns uncertainty | partition +0.310 / +0.099 ns; top +0.090 / +0.051 ns; flat +0.107 / +0.051 ns | p14, t09, f04 |
| Scan shift, 25 MHz | timed with scan_en free | partition setup +2.270 ns; top +4.840 ns | p14, t09 |
| Clock tree | fanout 8; clock-pin slew 150 ps typical; port registers near the mean | partition 129 ps; top 57 ps, latency 4.33 ns, clocks check passes | p14, t09 |
| Partition utilization at start | 53% | 52.7% at the floorplan, 53.3% in the floorplan check | p13 |
| Outline | about 2:1, die area goals 1,665,000 and 10,740,000 um2 | partition 3,100 x 536.76 um (1,663,956 um2); top 4,634.40 x 2,317.14 um (10,738,554 um2) | p13, t08 |
| Keep-out, south-east | a fifth of the width by two fifths of the height, closed | 927 x 927 um, no cell, wire or pin | t08, floorplan check |
| Channels between partitions | at most 30 um | 29.8 um | t08, floorplan check |
| Partition size | about 28,500 cells (ceiling 34,000) | 28,523 logic cells | p13 |
| Top size | about 22,300 cells (ceiling 26,000) | 22,261 logic cells | t08 |
| Routing layers | partition Metal1 to Metal5, top to TopMetal1 | as specified | p13, t08 |
| Static IR drop | 3% per rail, shared | partition 0.088%; top 0.126%; summed per rail 0.204% (VDD) and 0.202% (VSS) | p14, t09; `scripts/check_ir_levels.py` |
| Power, workload | reported | 242.4 mW for both levels (each partition 53.2 mW) | t09 |
| DRC and LVS, kit decks | clean | 0 markers and LVS clean at both levels | p14, t09 |
| Antennas | no net over the rule | partition 0; top 0 after the ECO stage (t08 had 1 net at ratio 221.39) | p14, t09 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage check |
| Mutants | 26 of 30, 14 of 20 in control logic | top 30 of 30 and 20 of 20, partition 28 of 30 and 19 of 20 | sign-off mutants check (tb/README.rst) |
| Scan | every flop on a chain, chains intact | partition 5 chains, top 25 chains; both shift simulations pass | own checks of the clean run |
| Flat timing across both levels | no violation at any partition port, one constraint set | every port group positive at both corners in both modes; whole design positive; three output minimums over budget | f04 |

## Statement of work, item by item

| Item | State | Shown by |
|---|---|---|
| Function: four beams in, 12-bit I/Q for eight elements, gains, dwell sequencer, ring, telemetry | done | bench runs against the reference model |
| Function: two clip-and-cancel iterations, pulse generators, 128-tap pulses | done, with one generator an iteration (accepted range 1 to 3) | peaks and loop runs |
| Function: memories per partition (two 256x64 single-port, two 256x32 two-port) | done | p13 (4 SRAMs a partition, 16 in all) |
| Function: register ring through the top and all partitions | done | ring run; ring node proof (`make ring-taken-proof`) |
| Targets: clocks, uncertainty, corners, modes with full scan and clock gating | done | p13, t08; scan shift simulations |
| Targets: input 4.0 ns, output 2.9 ns, ring 18 ns | constrained as specified | `sdc/dbf_top.ports.sdc`, t08 port check |
| Targets: outline, keep-out, edges, channels, utilization, layers | done | floorplan checks of the clean run |
| Targets: static IR drop 3% per rail | done | p13, t08; `scripts/check_ir_levels.py` |
| Targets: latency at most 291, equal on all eight | done | workload run, `make latency` |
| Targets: cancellation loop six cycles | done | loop run's assertion |
| Constraint closure: one partition constraint set, flat timing in all four instances | partly: slack holds everywhere, three output minimums exceed the budgets | f04 |
| Constraint closure: one budget revision from measured flat slack, recorded per group | done | f03; plan, section Partition budgets; integration notes |
| Known risk: longer beam bus for one instance | `u_partition2` and `u_partition3` take the beams through the 160 um west channel; beams arrive at most 1.716 ns after the partitions' edge | f04 |
| Known risk: beam broadcast and ring across the top | per-partition broadcast registers beside each strip; ring ports on the north edge | t08, f04 |
| Known risk: the six-cycle loop beside the macros and the shared pulse SRAM | SRAM row on the north edge facing the logic band; partition setup +0.272 ns | p13 |
| Acceptance: top GDS, partition GDS and abstract, constraints, budget table, flat reports | built by `make handoff` on p14 and t09; every view check passes, the flat verdict fails | run h01 |
| Acceptance: both levels signed off, no flat violation at any partition port | both levels pass; flat slack holds at every port, budgets do not | p14, t09, f04 |
| Deliverable: repository, docs, runs, Makefile with hand-off views | done | this repository |

## Closed and open

Closed this round:

- the two flat-only misses of f02, found in the flat session (cell library revision and
  the top's port reference) and not in either level's constraints (run f03);
- the one budget revision, from f03, in the plan and the integration notes;
- `scan_en` timed in the `shift` mode of both levels, with its crossing into the
  `ring_clk` chain bounded (p12, t08);
- fixed outlines for both levels, with a start-utilization window at the floorplan;
- the planned sizes, corrected to the synthesized ones, and the two misstated-limit rows
  removed;
- the partition's reclose against the revised budgets: SIGNOFF PASS (run p12), rebuilt
  byte for byte from a clean checkout (p13);
- the partition's timing models, written with sign-off's cell views, corner-scaled
  parasitics and `scan_en` arcs;
- the bench: a test for the ring reset synchronizer survivor, a proof for the ring node's
  frame flag survivor, the loop assertion, and reset runs from a random state and in
  every cycle of a ring write (tb/README.rst);
- an ECO stage for the antenna nets that the route stage leaves: both levels SIGNOFF PASS
  after it (runs p14 and t09);
- GDS written without dates, so that a rebuild gives the same bytes.

Open:

- flat timing f04: `elem_*` (-0.089 ns), `tlm_*` (-0.458 ns) and `scan_out*` (-0.088 ns)
  need the partitions' outputs held longer than the frozen minimum budgets promise, all
  at slow, because the top's tree puts its registers 0.55 ns after the partitions' at slow
  and 0.17 ns at fast (record t08). Slack is positive. The top's tree balances on
  placement estimates, which make the long feeds 0.6 ns slow, and its `sg13g2_buf_2` pads
  scale differently from the partitions' tree between corners;
- `make signoff` from a fresh clone at the final commit (the closing figures come from a
  clean checkout brought forward by `make`), and the release run. The hand-off build
  (run h01) passes every view check but stops on the flat verdict;
- the top's balancing pads: 470 `sg13g2_buf_2` in t08 against 754 in t04, at subtree roots,
  but the count follows the placement (record t05).

## Building and testing

The project needs the tools of this machine as installed: Yosys (with read_slang),
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, GNU make, Python 3 with pytest, the
IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, and the `signoff` command, which is the
project's sign-off and is not part of this repository.

The test command, which continuous integration runs, is:

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,mutants,coverage`
at both levels, the partition flow through global placement with its constraint, macro,
supply and floorplan checks, the floorplan check on a deliberately bad input (which must
fail), `signoff run --early` on both levels, and a short four-state simulation in Icarus
in which no control output may be unknown after reset (`make fourstate`). It ends with one
line that counts the passed and failed steps.

The full sign-off is `make signoff`: it builds the partition to GDS and its views, runs
`signoff run --record` on it while it builds the top on those views, runs `signoff run
--record` on the top, and then `make own-checks`. It took 64 minutes at eight threads from
a clean checkout. Commit `runs/signoff.csv` after it. `make handoff` then builds the
checked hand-off views into build/handoff. The own checks are:

| Target | Checks |
|---|---|
| `make own-checks` | all below, one PASS or FAIL line each |
| floorplan checks | partition utilization at start, pins, channels, keep-out, rst_n sampling (`scripts/check_floorplan.tcl`) |
| `make scan-shift-partition`, `make scan-shift-top` | a pattern flushed through every chain of the routed netlists in shift mode at 25 MHz |
| `make flat-timing` | both levels linked with sign-off's cell views, each instance's parasitics by path, both modes at slow and fast; fails on a miss at any partition port or in the whole design, or a budget exceeded |
| `make latency` | latency from every beam to every element, equal on all eight, at most 291 cycles |
| `scripts/check_ir_levels.py` | each rail's drop summed over both levels, at most 3% |
| `scripts/check_sram_resets.py` | no register in front of an SRAM address, data or mask pin has a reset |
| `make fourstate` | no control output unknown after reset |
| `make own-checks-bad`, `make scan-shift-bad`, `make flat-timing-bad`, `make bench-bad`, `make handoff-bad` | each check on a bad input, which must fail |
| `make ring-taken-proof` | the ring node's frame flag survivor, proved harmless under the specified answer time |

`make help` lists the flow targets. Each stage reruns when the content of its inputs
changes.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbenches, stimulus programs and expected outputs with their generator, scan, latency and four-state benches, bad inputs for the own checks |
| `model/` | bit-exact reference model and its tests |
| `sdc/` | constraints by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and per-level settings |
| `scripts/` | CI, sign-off driver and the own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | plan (specification), interface, integration notes, design review |
| `runs/` | run table, run records and `signoff.csv` |
