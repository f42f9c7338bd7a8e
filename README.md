# Mountaineer-DBF

Mountaineer-DBF is the transmit digital beamformer of one eight-element subarray in a
multibeam satellite payload, built in IHP SG13G2. It takes four beams of 10-bit I/Q
samples, applies a complex gain per beam, forms each element's weighted sum, reduces the
crest factor with two iterations of peak cancellation, and delivers 12-bit I/Q samples for
eight elements. The two elements of a partition share one pulse generator an iteration,
so where both peak together, element 2k's peak is cancelled and element 2k+1's only by
iteration 2, if at all (Mountaineer-DBF plan, Size). The top level `dbf_top` holds the
gains, the dwell sequencer, the head of the register ring and the telemetry counters, and
broadcasts the beams to four instances of the hardened partition `dbf_partition`, each of
which serves two elements with four SRAMs.

There are two speed grades. Release 2.1 has release 2.0's function, cycle for cycle, except
the dwell switch after a write of the dwell table or the last index, which release 2.1
repairs. Release 2.0 is the 137 MHz part (68.5 MS/s per element), a new base release built
from RTL with the element mute and muted telemetry of releases 1.1 and 1.3 and clock gates
that take its power 18.7% below release 1.3's. Release 2.1, the current work, is the
150 MHz part (75 MS/s per element): release 2.0's RTL with that repair
(`v21/rtl/dwell.patch`), both clock trees rebuilt, its own constraints and budgets, and
cases for the locked bench at the new period.

![Top level of release 2.1 after routing, run t36](doc/images/top_routed_v21.png)

The top level of release 2.1 after routing (run t36, drawn from its GDS by
`flow/image_gds.py`): the top logic in the north-west block,
the west channel and the east of the lower strips, the four partition strips, and the
keep-out for the clock synthesizer in the south-east corner. The floorplan is release 1.0's.

## Targets and results of release 2.1

The figures come from partition p41, top t36 and flat timing f18, built on a copy of the
build of p40 and t35: the partition by `make v21-partition` at eaa3586, the top by
`make signoff` at 389e2ec, and the top's sign-off and the own checks again at 65bb1d3.
Their sign-off figures are the rows of `runs/signoff.csv`. Timing is with extracted
parasitics at slow_1p08V_125C and fast_1p32V_m40C, 5% OCV and the specified uncertainty. Release 2.0's figures are in the releases document.

| Target | Specification | Release 2.1 | Runs |
|---|---|---|---|
| Core clock, setup, slow | 6.666 ns, 5% OCV, 0.22 ns uncertainty | partition +0.116 ns; top +0.350 ns; flat +0.200 ns | p41, t36, f18 |
| Hold, fast | 0.05 ns uncertainty | partition +0.095 ns; top +0.058 ns; flat +0.058 ns | p41, t36, f18 |
| Element rate | at least 75.0 MS/s per element | 75.008 MS/s | p41, t36 (sign-off bench) |
| Latency, beam to element | 285 or 286 cycles, equal on all eight | 285 to 286, equal on all eight | sign-off bench; own latency check |
| Power, workload at 150 MHz | at most 226.7 mW | 215.47 mW; 48.00 mW a partition | t36, p41 |
| Flat timing across both levels | one constraint set, every port within its budget, the reset within 3.0 ns | every port within its budget after the one revision (`scan_out*` min); reset path +1.008 ns | f18 |
| Partition tree against release 1.0 | skew 0.298 ns, port skew 0.192 ns, mean latency within 5 ps | skew 0.223 ns, port skew 0.124 ns, latency +0.5 ps (slow) and +2.2 ps (fast) | p41 |
| SRAM capture flops | clocked no earlier than their macro | at least 0.414 ns (slow) and 0.197 ns (fast) after it | p41 |
| Spare cover at the top (V3) | every cell within 300 um of a group | worst 249.4 um over 28,335 cells; 65 groups | t36 |
| Static IR drop | 3% per rail, shared | partition 0.100%, top 0.124% | p41, t36 |
| DRC, LVS and antennas, kit decks | clean | clean at both levels | p41, t36 |
| Coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | lines 100%, branches 99.4% and 99.2%; mutants 28 and 29 of 30, 17 and 19 of 20 | p41, t36 |
| Dwell switch after a table or last-index write | the position and all eight elements' weights agree | 945 of 945 sweep points, 10 of 10 repair mutants killed | own checks |
| Outline, pins, keep-out, channels, layers | as release 2.0 | release 1.0's floorplan; the abstract is release 1.0's byte for byte | p41, t36 |
| Size | about 17,000 cells a partition, 13,000 at the top, 81,000 in all | missed: 28,525 cells a partition and 22,263 at the top without synthesis buffers, about 136,000 in all; 37,175 and 24,483 synthesized | p12, t05 (without buffers); p41, t36 (synthesized) |

## Closed and open

Release 2.1 with the dwell repair gives `SIGNOFF PASS` at both levels (p41, t36) with the
period, rate and power goals. A write of the dwell table or the last index near a strobe
now switches all eight elements to the dwell of the position that the strobe steps to, from
before or after the write by the collision table's window. The sweep of the strobe against
the write passes on the repaired RTL, fails on release 2.0's, and kills every listed mutant
of the repair. The locked bench passes all twelve 150 MHz runs and seven at 6.5 ns on the
repaired RTL, and the 137 MHz cases rebuild byte for byte (b01). The partition's tree meets
release 1.0's skew, port skew and mean latency at both corners. Each level takes its own
share of the 3.0 ns reset bound, and flat timing meets setup and hold with every port
within its budget (f18). Every cell of the top lies within 300 um of a spare group (t36).

Open, each listed in `signoff/pending` with its figures:

- The top's spread keeps 31 tied groups in regions without registers outside its flop rule.
- The size misses the statement of work's (Size in the table above). `GENERATORS` = 1 is
  already the smallest setting, so it cannot be met without cutting function.
- Release 2.1 has not yet been run with `signoff run --release` or handed off.

Release 2.1 is therefore not signed off in full. Release 2.0 keeps the dwell fault, and its
own items stay as its release notes list them. Releases 1.0 to 2.0 rebuild byte for byte
from a clean clone of 1bdf232 (`make releases`, r01), which is the commit at which the ECO
stages of releases 1.1 to 1.3 last ran. At 65bb1d3, `make ci` gave 18 passed, 0 failed
from a clean clone with an empty HOME at two threads, in 1,590 s while the own checks ran
beside it at eight threads, above its 20 minutes (1,528 s on an idle machine at 2527060). The release notes of releases 1.0 to 2.1, with every closed and
open item and its run, are in the Mountaineer-DBF releases document. The RTL of release
1.0 is frozen at 95c5603 and held by the lock. The RTL and bench changes of releases 1.1,
1.3, 2.0 and 2.1 are the patches in `eco/`, `v2/` and `v21/rtl/`.

## Tools

You need the tools of this machine as installed: Yosys (with read_slang), OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, GNU make, jq, patch, Python 3 with pytest and
docutils, and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`. The `signoff` command is the
project's sign-off and is not part of this repository. A level is signed off only when its
run ends with `SIGNOFF PASS`.

## Building and testing

The test command, which continuous integration runs, is:

    make ci

It runs the steps below in this order and ends with one line that counts the passed and
failed steps. The flow, the early sign-off and the four-state simulation run on release 2.1,
the design that is handed over, with its constraint sets and sign-off configurations. Its
placement copies the partition's pins from release 1.0's placed partition, so CI builds that
placement as well. The ECO releases 1.1 to 1.3 are not in CI. Their checks last ran in CI
at 2447460, and `make releases` rebuilds them.

| Steps | Release | What they run |
|---|---|---|
| `model` | all | the reference model's tests |
| `bench-top` | 1.0 | `signoff run --only lock,design,bench` on the top |
| `v2-source`, `bench-top-v2`, `power-breakdown-bad` | 2.0 | `--only lock,design,bench,coverage` on the top, the power breakdown on bad inputs |
| `v21-cases-137`, `v21-cases` | 2.1 | the locked 137 MHz cases and the 150 MHz cases rebuilt and compared |
| `v21-source`, `bench-top-v21`, `bench-partition-v21` | 2.1 | `--only lock,design,bench,mutants,coverage` on the top, whose design holds the partition's RTL, and `--only lock,design,bench` on the partition (`signoff/dbf_top_150.toml`, `signoff/dbf_partition_150.toml`) |
| `fourstate-v21` | 2.1 | the four-state simulation, in which no control output may be unknown after reset |
| `v21-bench-enable` | 2.1 | the enable rules of the clock gates on every locked run |
| `dwell-switch-v21` | 2.1 | the dwell strobe swept against a write of the dwell table and of the last index (`make v21-dwell-switch`) |
| `flow-partition-v21` | 2.1 | the partition through global placement (`make v21-ci-flow`), which fails on a constraint that matches nothing, an unconstrained endpoint, an illegal macro or an unconnected supply pin, then the floorplan and scan targets on that placement |
| `floorplan-bad-v21` | 2.1 | the floorplan check on bad settings, which must fail |
| `early-partition-v21`, `early-top-v21` | 2.1 | `signoff run --early` on the placed partition and on the top's synthesized netlist |
| `handoff-v21-bad` | 2.1 | the hand-off's budget copy on three bad inputs, each of which must fail |

`make signoff` builds release 2.1 from its RTL at both levels, runs the `signoff` command on
each with `--record`, the partition's first, and then the own checks. Commit
`runs/signoff.csv` after it. `make releases` rebuilds releases 1.0 to 2.0 in turn and
compares each with the sums of its release build. Each earlier release can also be rebuilt,
signed off and handed off alone:

| Release | Rebuilt and compared | Own sign-off, as at its release | Hand-off views |
|---|---|---|---|
| 1.0 | `make release-1.0` (`eco/release_1.0.sha256`) | `make signoff-1.0` | `make handoff` |
| 1.1 | `make release-1.1` (`eco/release_1.1.sha256`) | `make signoff-1.1` | `make handoff-eco` |
| 1.2 | `make release-1.2` (`spare/release_1.2.sha256`) | `make signoff-1.2` | `make handoff-spare` |
| 1.3 | `make release-1.3` (`metal/release_1.3.sha256`) | `make signoff-1.3` | `make handoff-metal` |
| 2.0 | `make release-2.0` (`v2/release_2.0.sha256`) | `make signoff-2.0` | `make handoff-v2` |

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
| `make own-checks`, `-eco`, `-spare`, `-metal`, `-v2`, `-v21` | all below on the databases of release 1.0, 1.1, 1.2, 1.3, 2.0 or 2.1 |
| `make v21-cases`, `v21-cases-137`, `v21-bench`, `v21-bench-old-ring` | the 150 MHz cases rebuilt, the locked cases rebuilt byte for byte, the locked bench at 6.666 and 6.5 ns, the 137 MHz `tlm_ring` failing at 6.666 ns |
| `make v21-dwell-switch`, `v21-dwell-switch-old`, `v21-dwell-mutants`, `v21-dwell-mutants-bad` | the dwell strobe swept against a table or last-index write on release 2.1 and on release 2.0's RTL, which must fail, and the repair's mutants |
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
| `v21/` | release 2.1: its constraints, tree stages, spare stage, make rules, own checks and design files |
| `tb/`, `tests/` | testbenches, stimulus programs and expected outputs, own benches, bad inputs |
| `model/` | bit-exact reference model and its tests |
| `sdc/`, `flow/` | constraints by level and mode; Yosys and OpenROAD scripts, one a stage |
| `scripts/` | CI, sign-off driver and the own checks |
| `signoff/`, `designs/` | sign-off configurations, locked limits, the pending list, design descriptions |
| `doc/` | plan (specification), interface, integration notes, design review, releases |
| `runs/` | run table, run records and `signoff.csv` |
