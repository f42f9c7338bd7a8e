# Mountaineer-DBF

Mountaineer-DBF is the transmit digital beamformer of one eight-element subarray in a
multibeam satellite payload, built in IHP SG13G2 at 137 MHz. It takes four beams of 10-bit
I/Q samples at 68.5 MS/s, applies a complex gain per beam, forms each element's weighted
sum, reduces each element's crest factor with two iterations of peak cancellation, and
delivers 12-bit I/Q samples for eight elements. The top level `dbf_top` holds the gains,
the dwell sequencer, the head of the register ring and the telemetry counters, and
broadcasts the beams to four instances of the hardened partition `dbf_partition`, each of
which serves two elements with four SRAMs. The current release, 2.0, is a new base
release of both levels built from RTL. It carries the element mute and the muted element's
telemetry of releases 1.1 and 1.3, and clock gates on the register groups that change on
few cycles, which take the workload's power 18.7% below release 1.3's.

![Top level of release 2.0 after routing, run t28](doc/images/top_routed_v2.png)

The top level of release 2.0 after routing (run t28): the top logic in the north-west block,
the west channel and the east of the lower strips, the four partition strips, and the
keep-out for the clock synthesizer in the south-east corner. The floorplan is release 1.0's.

## Targets and results of release 2.0

The figures are release 2.0's: partition p34, top t28 and flat timing f13, made in the
working build at efdaf15 and fabaacc, whose sign-off figures are the rows of
`runs/signoff.csv`. Timing is with extracted parasitics at slow_1p08V_125C and
fast_1p32V_m40C, 5% OCV and the specified uncertainty.

| Target | Specification | Release 2.0 | Runs |
|---|---|---|---|
| Power, workload | at most 218.2 mW, 10% below release 1.3's 242.49 mW | 197.19 mW; 43.86 mW a partition, 21.77 mW the top's own | t28, p34 |
| Element rate | at least 68.5 MS/s per element | 68.503 MS/s | p34, t28 (sign-off bench) |
| Latency, beam to element | at most 291 cycles, equal on all eight | 286, equal on all eight | t28; own latency check |
| Cancellation loop | visible at the same element's third sample, six cycles later | checked by assertion in the loop run | p34, t28 (sign-off bench) |
| Core clock, setup, slow | 7.299 ns, 5% OCV, 0.22 ns uncertainty | partition +0.482 ns; top +0.426 ns; flat +0.269 ns | p34, t28, f13 |
| Hold, slow and fast | 0.05 ns uncertainty | partition +0.167 / +0.021 ns; top +0.178 / +0.034 ns; flat +0.178 / +0.024 ns | p34, t28, f13 |
| Flat timing across both levels | no violation at any partition port, one constraint set | every budget met at every instance, both modes and corners; nearest `tlm_*` max 1.938 ns against 2.0, `beam_*` min 0.027 ns against 0.0 | f13 |
| Clock tree | fanout 8; clock-pin slew 150 ps typical; port registers near the mean | partition 87.3 ps, `clk` port registers within 0.108 ns of the mean; top 81.4 ps, 0.459 ns, against 0.5 | p34, t28 |
| Partition clock latency | release 1.0's insertion delay kept as the tree's target | +71.9 ps (slow) and +19.3 ps (fast) from release 1.0's; open | p34, `make v2-partition-latency` |
| Static IR drop | 3% per rail, shared | partition 0.092%; top 0.166%; VDD 0.238% and VSS 0.248% over both levels | p34, t28 |
| DRC, LVS and antennas, kit decks | clean | clean at both levels | p34, t28 |
| Coverage | 90% of lines and branches | partition 100% and 99.3%; top 100% and 99.2% | p34, t28 |
| Mutants | 26 of 30, 14 of 20 in control logic | partition 28 of 30 and 19 of 20; top 29 of 30 and 19 of 20; enable logic 64 of 64 in the release 2.0 bench | p34, t28; `make v2-mutants` |
| Outline | about 2:1, die area goals 1,665,000 and 10,740,000 um2 | partition 3,100 x 536.76 um (1,663,956 um2); top 4,634.40 x 2,317.14 um (10,738,554 um2); the abstract is release 1.0's byte for byte | p34, t28 |
| Keep-out, south-east | a fifth of the width by two fifths of the height, closed | 927 x 927 um, no cell, wire or pin | release 1.0's floorplan, t28 |
| Channels between partitions | at most 30 um | 29.8 um | release 1.0's floorplan |
| Partition utilization at start | 53% | 53.2% at the floorplan, 54.2% in the floorplan check | p34 |
| Routing layers | partition Metal1 to Metal5, top to TopMetal1 | as specified | p34, t28 |

## Closed and open

Release 2.0's levels gave `SIGNOFF PASS` in runs p34 and t28, the top with the power goal,
and `signoff run --release` passed at both levels, the partition's first (p35, t29). The
hand-off (`make handoff-v2`, h06) was built twice byte for byte. Flat timing met every budget
(f13). The locked bench passes all twelve runs on the release 2.0 RTL and netlists, and the
release 2.0 bench checks every enable rule of the plan on those runs
(`make v2-bench-enable`) and kills 64 of 64 mutants of the enable logic. Releases 1.0 to 1.3
rebuild byte for byte from a clean clone of efdaf15 (`make releases`).

Open, each listed in `signoff/pending` with its figures:

- The partition's tree is +71.9 ps (slow) and +19.3 ps (fast) later than release 1.0's,
  against 5 ps.
- The top's spare spread misses 9 cells in its cover, and the 16 groups in regions without
  a register stay outside its flop rule.

`make own-checks-v2` ends OPEN with these three and nothing else. Release 2.0 is therefore
not signed off in full. `make signoff` from a clean clone of b747c28 with build/ empty
rebuilt both levels byte for byte, gave `SIGNOFF PASS` at both, and ended its own checks
OPEN on the same three items. At c7578c0, `make ci` gave 20
passed, 0 failed from a clean clone with an empty HOME at two threads, in 1,287 s; the later
commits change the release 2.0 make rules for a clean build, records and documents. The release
notes of releases 1.0 to 2.0, with every closed and open item and its run, are in the
Mountaineer-DBF releases document. The RTL of release 1.0 is frozen at 95c5603 and held by
the lock. The RTL and bench changes of releases 1.1, 1.3 and 2.0 are the patches in `eco/`
and `v2/`.

## Tools

You need the tools of this machine as installed: Yosys (with read_slang), OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, GNU make, jq, patch, Python 3 with pytest and
docutils, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`. The `signoff` command is the
project's sign-off and is not part of this repository. A level is signed off only when its
run ends with `SIGNOFF PASS`.

## Building and testing

The test command, which continuous integration runs, is:

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,mutants,coverage`
on both levels of release 1.0 and on the patched partition of release 1.1, `--only
lock,design` on both release 1.2 configurations, `--only lock,design,bench,coverage` on the
release 1.3 partition and `--only lock,design` on its top, `--only lock,design,bench,coverage` on the
release 2.0 top with the enable bench and its bad mutants, the partition flow through
global placement with its constraint, macro, supply and floorplan checks, the floorplan
check on a bad input (which must fail), `signoff run --early` on both levels, and a short
four-state simulation (`make fourstate`). It ends with one line that counts the passed and
failed steps.

`make signoff` builds release 2.0 from its RTL at both levels, runs the `signoff` command on
each with `--record`, the partition's first, and then the own checks. Commit
`runs/signoff.csv` after it. `make releases` rebuilds releases 1.0 to 1.3 in turn and
compares each with the sums of its release build. Each earlier release can also be rebuilt,
signed off and handed off alone:

| Release | Rebuilt and compared | Own sign-off, as at its release | Hand-off views |
|---|---|---|---|
| 1.0 | `make release-1.0` (`eco/release_1.0.sha256`) | `make signoff-1.0` | `make handoff` |
| 1.1 | `make release-1.1` (`eco/release_1.1.sha256`) | `make signoff-1.1` | `make handoff-eco` |
| 1.2 | `make release-1.2` (`spare/release_1.2.sha256`) | `make signoff-1.2` | `make handoff-spare` |
| 1.3 | `make release-1.3` (`metal/release_1.3.sha256`) | `make signoff-1.3` | `make handoff-metal` |

A release's sign-off rebuilds the releases before it and fails if one differs from its
release build. Each hand-off keeps the GDS date and budget notes it was released with, and
`HANDOFF_REPEAT=FOLDER` builds it a second time and compares the two. `make
handoff-releases-check` rebuilds the hand-offs of releases 1.0 to 1.2 and compares each
with its list of sums. They are equal byte for byte only when built from their own release
builds, because the parasitics hold the time of extraction and the flat reports hold run
times. From any other build, `make handoff-releases-compare-timestamps` puts the released
dates and run times (`spare/handoff_stamps.tsv`) back into each differing file and then
requires the listed sum.

The own checks run as one target per release, with one PASS or FAIL line each:

| Target | Checks |
|---|---|
| `make own-checks`, `-eco`, `-spare`, `-metal`, `-v2` | all below on the databases of release 1.0, 1.1, 1.2, 1.3 or 2.0 |
| `make v2-bench-enable`, `v2-mutants`, `v2-partition-latency`, `power-breakdown` | the enable rules on every locked run and their mutants; the latency against release 1.0; the power by unit and class |
| floorplan checks | utilization at start, pins, channels, keep-out, rst_n sampling |
| `make scan-shift-partition`, `make scan-shift-top` | a pattern flushed through every chain at 25 MHz |
| `make flat-timing` | both levels linked, each instance's parasitics, both modes at slow and fast, against the budgets |
| `make latency`, `make fourstate` | latency from every beam to every element; no control output unknown after reset |
| `scripts/check_ir_levels.py`, `scripts/check_sram_resets.py` | each rail's drop summed over both levels; no reset in front of an SRAM pin |
| `make eco-latency-check`, `spare-latency-check`, `metal-latency-check` | the partition's mean register latency within 5 ps of release 1.0's |
| `make eco-mutants`, `make metal-mutants` | every mutant of the mute or telemetry gating fails a bench run |
| `make spare-start-wiring`, `make metal-start-wiring`, `make metal-gds-layers` | no start wire changed but the listed nets; no base layer changed |
| `make spares-spread-partition`, `-top`, `make metal-spares-cover-*`, `metal-spares-flops-*` | the spread of the unused spares, its cover and its flop rule |
| `make ring-taken-proof` | the ring node's frame flag survivor, proved harmless |

The checks are run on bad inputs too, each of which must fail (`make own-checks-bad`, `own-checks-eco-bad`,
`own-checks-spare-bad`, `own-checks-metal-bad`, `handoff-bad`, `handoff-releases-check-bad`,
`handoff-releases-compare-timestamps-bad` and others). `make help` lists the flow targets.
Each stage reruns when the content of its inputs changes.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (release 1.0, frozen) |
| `eco/` | release 1.1: the RTL and bench patches, the ECO stages, their make rules and design files |
| `spare/` | release 1.2: the spare stage, its make rules and own checks, and the earlier hand-offs' checks |
| `metal/` | release 1.3: the metal-only stage, its make rules, own checks and design files |
| `v2/` | release 2.0: the power patch, its flow stages, make rules, own checks, bench additions and design files |
| `tb/`, `tests/` | testbenches, stimulus programs and expected outputs, own benches, bad inputs |
| `model/` | bit-exact reference model and its tests |
| `sdc/`, `flow/` | constraints by level and mode; Yosys and OpenROAD scripts, one a stage |
| `scripts/` | CI, sign-off driver and the own checks |
| `signoff/`, `designs/` | sign-off configurations, locked limits, the pending list, design descriptions |
| `doc/` | plan (specification), interface, integration notes, design review, releases |
| `runs/` | run table, run records and `signoff.csv` |
