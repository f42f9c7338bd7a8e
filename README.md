# Mountaineer-DBF

Mountaineer-DBF is the transmit digital beamformer of one eight-element subarray in a
multibeam satellite payload, built in IHP SG13G2 at 137 MHz. It takes four beams of 10-bit
I/Q samples at 68.5 MS/s, applies a complex gain per beam, forms each element's weighted
sum, reduces each element's crest factor with two iterations of peak cancellation, and
delivers 12-bit I/Q samples for eight elements. The top level `dbf_top` holds the gains,
the dwell sequencer, the head of the register ring and the telemetry counters, and
broadcasts the beams to four instances of the hardened partition `dbf_partition`, each of
which serves two elements with four SRAMs.

![Top level after routing, run t04](doc/images/top_routed.png)

The top level after routing (run t04): the top logic in the north-west and east of the
lower strips, the four partition strips, the 160 um west channel, and the keep-out for the
clock synthesizer in the south-east corner.

**Status: both levels signed off by their last whole runs: `dbf_partition` SIGNOFF PASS
(run p11) and `dbf_top` SIGNOFF PASS (run t04, on p11's views).** Open items remain at the
flat level and in the hand-off (see Open).
Both levels have been taken through scan, clock tree, routing and GDS by `make`, and
through a whole `signoff run`. The RTL is frozen at commit 95c5603. `make signoff` has not
been run end to end from a clean checkout (see Open).

## Targets and results

The partition's figures come from the sign-off command's whole run of p11 (built at
commit 9ec56d5, recorded in `runs/signoff.csv`), the top's from run t04 (built at commit
342c54a on p11's views). Timing is with extracted parasitics at slow_1p08V_125C and
fast_1p32V_m40C, 5% OCV and the specified uncertainty. Bench figures are the sign-off
command's bench check on the same commits; the own checks ran on the same builds.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Element rate | at least 68.5 MS/s per element | 68.503 MS/s | bench, workload run |
| Latency, beam to element | at most 291 cycles, equal on all eight | 285 or 286, equal on all eight | bench; `make latency` |
| Core clock, setup, slow | 7.299 ns, 5% OCV, 0.22 ns uncertainty | partition +0.163 ns; top +0.450 ns | p11, t04 |
| Hold, slow and fast | 0.05 ns uncertainty | partition +0.311 / +0.105 ns; top +0.076 / +0.040 ns | p11, t04 |
| Clock tree | fanout 8; clock-pin slew 150 ps typical; port registers within 0.5 ns of the mean | partition 125 ps, port skew 0.123 ns; top 109 ps, port skew 0.176 ns, latency 4.17 ns | p11, t04 |
| Partition utilization at start | 53% | 53.3% (54.8% placed) | p11, floorplan check |
| Outline | about 2:1 | 4,634.4 x 2,317.1 um | t04 |
| Keep-out, south-east | a fifth of the width by two fifths of the height, closed | 927 x 927 um, no cell, wire or pin | t04, floorplan check |
| Channels between partitions | at most 30 um | 29.8 um | t04, floorplan check |
| Partition size | about 17,000 cells | 28,523 logic cells | p11 |
| Top size | about 13,000 cells | 22,261 logic cells | t04 |
| Routing layers | partition Metal1 to Metal5, top to TopMetal1 | as specified | p11, t04 |
| Static IR drop | 3% per rail, shared | partition 0.12%; top 0.15%; sum per rail 0.27% (VDD) and 0.23% (VSS) | p11, t04; `scripts/check_ir_levels.py` |
| Power, workload | reported | 243.6 mW for both levels (each partition 53.2 mW) | t04 |
| DRC and LVS, kit decks | clean | partition 0 markers, LVS clean; top 0 markers, LVS clean | p11, t04 |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage check |
| Mutants | 26 of 30, 14 of 20 in control logic | top 30 of 30 and 20 of 20, partition 27 of 30 and 19 of 20 | sign-off mutants check |
| Scan | every flop on a chain, chains intact | partition 5 chains, top 25 chains through the four partitions and the top; both shift simulations pass | `make scan-shift-partition`, `scan-shift-top` on p11 and t04 |
| Flat timing across both levels | reported by port group | every port group of all four instances positive at both corners (worst port hold +0.008 ns); whole design -0.106 ns setup and -0.029 ns hold on two paths that pass at each level alone; budgets exceeded, not yet revised | `make flat-timing`, run f02 |

## Closed and open

Closed:

- the specification (the plan and the interface document), the design review table and
  the integration notes, all in `doc/`;
- the reference model and its known-answer tests;
- the full RTL of both levels, frozen at 95c5603;
- the testbench: nine runs of the top bench against the model and two runs of a partition
  phase bench, all passing, with 100% line and branch coverage and mutants above the bars;
- scan at both levels: flops swapped at the floorplan, chains stitched by location with
  a buffer at every scan port, checked from port to port, and flushed in a shift
  simulation of the routed netlists;
- both levels to GDS by `make`, with the partition's hand-off views (abstract, a timing
  model for each corner written in a session of its own, netlist, parasitics, the
  committed constraints) written from its routed database;
- the partition: SIGNOFF PASS (run p11), after the route stage began buffering SRAM
  inputs driven from over 100 um and the tree stage splits clock nets over eight loads;
- the top's clock trees, built by the flow's own script (`flow/cts_top.tcl`): a
  bisection register tree and a buffered feed to each partition clock pin, balanced to
  the partitions' insertion delay. Against t03, setup went from -1.456 to +0.450 ns, the
  clock-pin slew from 314 to 109 ps and port skew from 0.87 to 0.18 ns, and the antenna
  misses are gone (run t04);
- the own checks (`make own-checks`) on p11 and t04: all pass;
- CI (`.ci/run`, `make ci`): 8 passed, 0 failed from a clean clone with an empty HOME at
  f9b3d88, in about 12 minutes at two flow threads (later commits change only records,
  docs and the pending list).

Open:

- `make signoff` from a clean checkout has not been run end to end. Its build half was:
  from a clean clone of 0f9e30d, `make finish-partition views-partition` and then
  `make finish-top` (eight threads, 47 minutes) gave the partition's netlist, LEF and
  three timing models, and the top's netlist and DEF, byte for byte equal to those of
  runs p11 and t04, with equal stage timing reports; the top's GDS is as long but differs
  in 2,034 bytes, the first of them in the library header's date fields (not checked
  further). The sign-off command was not run on that rebuild. p11 was built at 9ec56d5 and
  t04 at 342c54a, whose `flow/cts.tcl` change touches only the top's branch;
- flat timing (run f02): two whole-design paths miss by small amounts (setup -0.106 ns
  inside `u_partition0`'s beamformer at slow, hold -0.029 ns from the top's `scan_in[20]`
  at fast) although each level passes alone, not yet analysed; and the flat port figures
  exceed the plan's budgets for beams, elements, scan, `ring_in_*` and `tlm_*`, whose one
  revision has not been made;
- the top's tree uses 754 `sg13g2_buf_2` pads to balance its subtrees (record t04,
  Weaknesses);
- the nets that enter the partitions' inputs carry no antenna diode at the top, and the
  sign-off antenna check notes that it cannot judge them for want of gate areas in the
  partition's abstract. A stricter copy of the kit's antenna deck (diodes counted only on
  the gate's own net segment) run on t04's GDS finds two gates at a cumulative ratio of
  207.3 against 200, side by side just inside `u_partition3`'s west edge at
  (169.6, 328.2) and (169.6, 330.2) um, with Metal4 carrying 136.5 of it. The kit
  deck itself passes them (sign-off DRC clean);
- the partition and the top are each about 1.7 times their planned cell counts (design
  review, B5), and the locked cells limits are twice the planned sizes (listed in
  `signoff/pending` as misstated);
- the mutant survivors listed in the testbench notes (`tb/`), section Mutants.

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
`signoff run` on it, builds the top on those views, runs `signoff run` on the top, and then
`make own-checks`. It takes about two hours at eight threads. The own checks are:

| Target | Checks |
|---|---|
| `make own-checks` | all below, one PASS or FAIL line each |
| floorplan checks | partition utilization at start, pins, channels, keep-out, rst_n sampling (`scripts/check_floorplan.tcl`) |
| `make scan-shift-partition`, `make scan-shift-top` | a pattern flushed through every chain of the routed netlists in shift mode at 25 MHz |
| `make flat-timing` | both levels linked, each instance's parasitics by path, both modes at slow and fast, slack by port group of all four partitions |
| `make latency` | latency from every beam to every element, equal on all eight, at most 291 cycles |
| `scripts/check_ir_levels.py` | each rail's drop summed over both levels, at most 3% |
| `scripts/check_sram_resets.py` | no register in front of an SRAM address, data or mask pin has a reset |
| `make fourstate` | no control output unknown after reset |
| `make own-checks-bad`, `make scan-shift-bad`, `make flat-timing-bad` | each check on a bad input, which must fail |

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
