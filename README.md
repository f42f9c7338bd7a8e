# Mountaineer-DBF

Mountaineer-DBF is the transmit digital beamformer of one eight-element subarray in a
multibeam satellite payload, built in IHP SG13G2 at 137 MHz. It takes four beams of 10-bit
I/Q samples at 68.5 MS/s, applies a complex gain per beam, forms each element's weighted
sum, reduces each element's crest factor with two iterations of peak cancellation, and
delivers 12-bit I/Q samples for eight elements. The top level `dbf_top` holds the gains,
the dwell sequencer, the head of the register ring and the telemetry counters, and
broadcasts the beams to four instances of the hardened partition `dbf_partition`, each of
which serves two elements with four SRAMs. The current release, 1.3, is release 1.0's
layout with a mute for each element, groups of spare cells at both levels, and a muted
element's telemetry held low by a change in the metal layers alone. Release 2.0, a new base
release with lower power, is being built.

![Top level after routing, run t12](doc/images/top_routed.png)

The top level after routing (run t12): the top logic in the north-west and east of the
lower strips, the four partition strips, the 160 um west channel, and the keep-out for the
clock synthesizer in the south-east corner. Releases 1.1 to 1.3 keep this floorplan.

## Targets and results of release 1.3

The figures are release 1.3's, from the fresh-clone `make signoff` at b76a84b: partition
p31, top t24 and flat timing f12, whose sign-off figures are the rows of `runs/signoff.csv`
at the release commit e65f8a1. Timing is with extracted parasitics at slow_1p08V_125C and
fast_1p32V_m40C, 5% OCV and the specified uncertainty. Rows marked "release 1.0" hold
figures that the frozen checks of every later release keep unchanged.

| Target | Specification | Release 1.3 | Runs |
|---|---|---|---|
| Element rate | at least 68.5 MS/s per element | 68.503 MS/s | p31, t24 (sign-off bench) |
| Latency, beam to element | at most 291 cycles, equal on all eight | 286, equal on all eight | t24; own latency check of p31 |
| Cancellation loop | visible at the same element's third sample, six cycles later | checked by assertion in the loop run | p31, t24 (sign-off bench) |
| Core clock, setup, slow | 7.299 ns, 5% OCV, 0.22 ns uncertainty | partition +0.264 ns; top +0.163 ns; flat +0.163 ns | p31, t24, f12 |
| Hold, slow and fast | 0.05 ns uncertainty | partition +0.308 / +0.098 ns; top +0.154 / +0.024 ns; flat +0.154 / +0.024 ns | p31, t24, f12 |
| Flat timing across both levels | no violation at any partition port, one constraint set | every budget met at every instance, both modes and corners; nearest `tlm_*` min -0.170 ns against -0.2, `beam_*` min 0.043 ns against 0.0 | f12 |
| Clock tree | fanout 8; clock-pin slew 150 ps typical; port registers near the mean | partition 129.6 ps; top 56.6 ps, port skew 0.169 ns against 0.5 | p31, t24 |
| Static IR drop | 3% per rail, shared | partition 0.087%; top 0.126%; the sum over both levels passes its own check | p31, t24 |
| Power, workload | reported | 53.2 mW a partition, 242.49 mW in all | p31, t24 |
| DRC, LVS and antennas, kit decks | clean | clean at both levels | p31, t24 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | p31, t24 |
| Mutants | 26 of 30, 14 of 20 in control logic | partition 28 of 30 and 19 of 20; top 30 of 30 and 20 of 20 | p31, t24 |
| Metal-only change | no cell added, removed, moved or resized; base layers unchanged | 0, 0, 0, 0 at both levels; 33 nets rerouted in the partition, none at the top; nine masks | p31, t24; `make metal-gds-layers` |
| Outline | about 2:1, die area goals 1,665,000 and 10,740,000 um2 | partition 3,100 x 536.76 um (1,663,956 um2); top 4,634.40 x 2,317.14 um (10,738,554 um2) | release 1.0, p15, t12 |
| Keep-out, south-east | a fifth of the width by two fifths of the height, closed | 927 x 927 um, no cell, wire or pin | release 1.0, t12 |
| Channels between partitions | at most 30 um | 29.8 um | release 1.0, t12 |
| Partition utilization at start | 53% | 52.7% at the floorplan, 53.3% in the floorplan check | release 1.0, p15 |
| Routing layers | partition Metal1 to Metal5, top to TopMetal1 | as specified; the change's masks are Metal1 to Metal5 and Via1 to Via4 | release 1.0, p15, t12; p31, t24 |

## Closed and open

Release 1.3 is at e65f8a1. Both levels gave `SIGNOFF PASS` (runs p31 and t24), and
`signoff run --release` passed at both levels at e65f8a1, the partition's run first (p32
and t25). Every own check passed on the release 1.3 databases, flat timing included (f12),
except the flop rule of the spare spread at both levels, which is listed in
`signoff/pending` with its figures. 11 of the partition's 31 unused group flops lie more
than 100 um from a free `clk` leaf and 1 from a free reset buffer, and 33 of the top's 58
lie beyond both. Releases 1.2 and 1.3 are therefore not signed off in full, and releases
1.0 and 1.1 are. At 0b9b3dc, `make ci` gave 15 passed, 0 failed from a clean clone with an
empty HOME at two threads, in 641 s.

The release notes of releases 1.0 to 1.3, with every closed and open item and its run, are
in the Mountaineer-DBF releases document. The RTL of release 1.0 is frozen at 95c5603 and
held by the lock. The RTL and bench changes of releases 1.1 and 1.3 are the patches in
`eco/`, and releases 1.2 and 1.3 change the layout only where the patches require it.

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
release 1.3 partition and `--only lock,design` on its top, the partition flow through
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
| `make own-checks`, `-eco`, `-spare`, `-metal` | all below on the databases of release 1.0, 1.1, 1.2 or 1.3 |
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
| `v2/` | release 2.0, being built |
| `tb/`, `tests/` | testbenches, stimulus programs and expected outputs, own benches, bad inputs |
| `model/` | bit-exact reference model and its tests |
| `sdc/`, `flow/` | constraints by level and mode; Yosys and OpenROAD scripts, one a stage |
| `scripts/` | CI, sign-off driver and the own checks |
| `signoff/`, `designs/` | sign-off configurations, locked limits, the pending list, design descriptions |
| `doc/` | plan (specification), interface, integration notes, design review, releases |
| `runs/` | run table, run records and `signoff.csv` |
