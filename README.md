# Mountaineer-DBF

Mountaineer-DBF is the transmit digital beamformer of one eight-element subarray in a
multibeam satellite payload, built in IHP SG13G2 at 137 MHz. It takes four beams of 10-bit
I/Q samples at 68.5 MS/s, applies a complex gain per beam, forms each element's weighted
sum, reduces each element's crest factor with two iterations of peak cancellation, and
delivers 12-bit I/Q samples for eight elements. The top level `dbf_top` holds the gains,
the dwell sequencer, the head of the register ring and the telemetry counters, and
broadcasts the beams to four instances of the hardened partition `dbf_partition`, each of
which serves two elements with four SRAMs.

![Top level at placement, run t01](doc/images/top_place.png)

The top level at global placement (run t01): the top logic in the north-west, the four
partition strips, and the keep-out for the clock synthesizer in the south-east corner.

**Status: not signed off.** This is the trial netlist. Both levels exist at full size as
RTL, pass the self-checking testbench against the reference model, and are placed at
137 MHz. The partition has also been routed to a GDS, with its scan chains still open, and
meets setup and hold there. The top's clock tree and routing, DRC, LVS and the logic checks
are open.

## Targets and results

Bench, mutant and placement figures come from `make ci` at commit c27d62e, and the
routed partition's from run p06 at commit a9ea073. Timing is at slow_1p08V_125C (hold also at
fast_1p32V_m40C) with 5% OCV and the specified uncertainty. Top-level figures are from
placement, before the clock tree, with the partition represented by views of its placed
database, so they are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Element rate | at least 68.5 MS/s per element | 68.503 MS/s | bench, workload run |
| Latency, beam to element | at most 291 cycles, equal on all eight | 285 or 286, equal on all eight | bench, every run |
| Core clock, setup at slow corner | 7.299 ns, 5% OCV, 0.22 ns uncertainty | partition routed +0.216 ns; top placed +0.104 ns | runs p06, t01 |
| Hold, slow and fast | 0.05 ns uncertainty | partition routed +0.258 / +0.047 ns; top open | run p06 |
| Partition utilization at start | 53% | 53.4% | run p05, floorplan check |
| Outline | about 2:1 | 4,634.4 x 2,317.1 um | run t01 |
| Keep-out, south-east | a fifth of the width by two fifths of the height, closed on every layer | 927 x 927 um, no cell, strap or pin; blockages on every layer | run t01 |
| Channels between partitions | at most 30 um | 29.8 um | run t01 |
| Partition size | about 17,000 cells | 28,464 cells without synthesis buffers | run p01 |
| Top size | about 13,000 cells | 21,614 cells without synthesis buffers | run t01 |
| Routing layers | partition Metal1 to Metal5, top to TopMetal1 | partition routed on Metal2 to Metal5; top not routed | run p06 |
| Static IR drop | 3% per rail (top 1%, partition 2%) | partition 0.11%; top not run | run p06 |
| Partition routing and antennas | no violation | 0 router violations, 0 antenna violations, no global-route overflow | run p06 |
| Mutants | 26 of 30, 14 of 20 in control logic | top 30 of 30 and 20 of 20, partition 27 of 30 and 19 of 20 | `signoff run --only mutants` |
| DRC and LVS with the kit's decks, flat timing | clean | not run | |

## Closed and open

Closed in this version:

- the specification (the plan and the interface document), the design review table and
  the integration notes, all in `doc/`;
- the reference model and its known-answer tests;
- the full RTL of both levels, with `GENERATORS` = 1, the setting nearest the planned size
  (plan, Size);
- the testbench: eight runs of the top bench against the model and two runs of a partition
  phase bench, all passing; mutants at both levels above the bars;
- constraints by level and mode, and the flow through global placement at both levels,
  met at 137 MHz at placement;
- the partition's clock tree, routing, fill and GDS (`make finish-partition`), with setup,
  hold, clocks, electrical, routing, antenna, grid, power and IR drop passing in
  `signoff run --only timing,layout` (run p06);
- CI (`.ci/run`, `make ci`): `signoff run --only lock,design,bench,mutants` and
  `--early` at both levels, the partition flow with its checks, the floorplan check on a
  bad input, and the four-state reset simulation.

Open:

- scan: the partition's stitching stage (`make scan-partition`, five chains checked from
  port to port) is not yet wired into the clock tree stage, so the routed partition still
  has 7,248 open scan pins; the top's chains and the scan shift simulation are not written;
- the top's clock tree, routing and GDS, and hand-off views written from the routed
  partition;
- DRC, LVS, equivalence, crossings, gate-level simulation, coverage in CI, and a whole
  `signoff run` at either level;
- flat timing across both levels and the one revision of the partition budgets;
- the partition and the top are each about 1.7 times their planned cell counts, and the die
  is 4.63 mm by 2.32 mm instead of about 4.1 mm by 2.05 mm (design review, B5);
- the mutant survivors listed in the testbench notes (`tb/`), section Mutants.

## Building and testing

The project needs the tools of this machine as installed: Yosys (with read_slang),
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, GNU make, Python 3 with pytest, the
IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, and the `signoff` command, which is the
project's sign-off and is not part of this repository.

The test command, which continuous integration runs, is:

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,mutants` at
both levels, the partition flow through global placement with its constraint, macro,
supply and floorplan checks, the floorplan check on a deliberately bad input (which must
fail), `signoff run --early` on both levels, and a short four-state simulation in Icarus
in which no control output may be unknown after reset (`make fourstate`). It ends with one line that counts the
passed and failed steps. `make help` lists the flow targets.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | testbenches, stimulus programs and expected outputs with their generator |
| `model/` | bit-exact reference model and its tests |
| `sdc/` | constraints by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and per-level settings |
| `scripts/` | CI steps and the floorplan and scan check |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | plan (specification), interface, integration notes, design review |
| `runs/` | run table and records |
