p17, p18, t14 and f09: the element mute as an ECO on release 1.0's routed databases
====================================================================================

Release 1.1 adds the element mute (interface, Element mute) to the routed databases of
release 1.0 without touching its sources. ``eco/mute.patch`` is applied to a copy of the
RTL, the copy is synthesised with the unchanged synthesis script, and
``eco/partition.tcl`` copies the changed registers' cones into the routed partition of
run p15. These runs were made in the working checkout on a copy of the p15 and t12 build
folders, between commits 1e4d809 and 849c5b1, while the scripts took their final form.
The clean build of the release is recorded in ``p19_release_1_1.rst``.

Finding the change
------------------

The first comparison matched the two synthesis netlists gate by gate. Synthesis is flat,
and ABC restructured logic far from the change: 27,185 gates of the patched netlist had
no structural twin in release 1.0's, down to buffer trees and a ``nor4`` mapped as a
``nor3``. That was dropped before any layout.

``eco/cones.py`` now compares functions instead. It simulates the patched synthesis
netlist and release 1.0's final netlist (``7_final.v``) on 16,384 patterns, with every
register, SRAM output and port a shared free input. A register whose input pattern
differs, or whose input the new registers reach, has changed: the 48 ``elem_data``
registers, ``cmd_rdata[0]`` and ``cmd_rdata[1]``, and the two new mute flops. The
``cmd_rdata`` bits came in only by the second rule, since no random pattern hit the
decode of 0x0204. Walking back from each changed register, a net whose pattern equals a
start net's is taken from the start, and a gate is copied otherwise.

Run p17: matches by pattern alone
---------------------------------

With matches taken on equal patterns, the stage copied 191 gates. A first layout of it put
each gate beside its register and kept the start nets on release 1.0's extraction. Its
finish stage read ``-3.798 ns`` of setup at slow: the copied gates read nets inside the
rounding logic a few hundred um away, their new wires had 1.3 ns slews, and the repair
never saw them, because the touched nets still carried their old parasitics. The stage
now spreads each gate between the start nets that it reads and the register that it
feeds, and estimates every net that reaches a new cell (``eco/spef_without.py`` leaves
those nets out of the start's parasitics). The finish stage then read +0.253 ns.

The sign-off run of that database failed:

.. code-block:: text

    FAIL  equiv        5 of 6 items passed
            fail registers: 3 of 3626 registers' next states differ from the synthesised
            netlist: u_element_out.elem_data[47]_reg, u_regs.cmd_rdata[0]_reg, u_regs.cmd_rdata[1]_reg
    FAIL  frozen       6 of 7 items passed
            fail listed: 1 frozen.except names that match no change: FILLER*
    FAIL  gatesim      (peaks: 187 errors, mute_ring: 117, and seven more runs)
    ERROR power        the workload test=mute_workload fails on the final netlist
    SIGNOFF FAIL dbf_partition_eco (not signed off): 24 passed; failed: gatesim, equiv,
      rtl, frozen, power, ir, record

Equal patterns do not make equal functions: a net that differs from a start net only
under a wide decode agrees with it on every random pattern. ``eco/cones.py`` now proves
each candidate match by SAT (z3 on the two cones down to the shared registers, outputs
required to differ). On this change 30 of 324 candidates were refuted, and the copy grew
from 191 to 208 gates. Fill is not counted as a change, so ``FILLER*`` left the except
list.

Run p18: the partition ECO
--------------------------

.. code-block:: text

    Changed registers: 52
    Matches proved by SAT: 294 of 324 tried
    New gates: 208, new registers: 2, new nets: 210
    ECO: 84 dead gates removed (reports/eco_removed.txt)
    ECO: u_regs.mute[0]_reg joins chain 0 before u_beamformer.pair_i\[21\]_reg, 731 um longer
    ECO: u_regs.mute[1]_reg joins chain 3 before u_cfr.u_iteration2.g_generator\[0\].u_generator.words\[82\]_reg, 1855 um longer
    ECO: u_regs.mute[0]_reg on clock leaf clknet_leaf_115_clk_regs (4 sinks before, driver 65 um away)
    ECO: u_regs.mute[1]_reg on clock leaf clknet_leaf_115_clk_regs (5 sinks before, driver 65 um away)
    ECO: 371 nets reach the new cells, 36444 held, 159 start drivers held
    ECO: repair added 26 cells
    ECO: 238 cells added (reports/eco_added.txt), 84 removed, 202 start nets rerouted

Both mute flops land at (1101, 289) um, the median of the start nets that their cones
read, beside the ring node's hold registers and ``u_regs``. Only the two mute nets and
one scan link each run east, buffered by the repair (eight ``sg13g2_buf_8``). The 48
gating cones sit among the output registers at the east end, where the dead enable
multiplexers were removed. The scan links are long because the chains are cut by x:
chains 0 and 3 are the two whose equal share grows from 876 and 877 flops to 877 and 878.
The stage's repair held every start net that reaches no new cell and every start cell
that drives one, so no start cell was sized or moved. Detailed routing reached zero
violations in three iterations, with no antenna left.

.. code-block:: text

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        2 of 2 items passed
    figures: cells_added=236 cells_removed=84 cells_resized=0 cells_moved=0 nets_rerouted=641
    SIGNOFF PASS dbf_partition_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check counts 236 cells added: the stage's list of 238 holds two antenna diodes,
which the check does not count. Worst paths through the change, on sign-off's parasitics
with 5% derates (``eco/paths.tcl``):

.. code-block:: text

    PATHS slow setup from the mute flops: slack 2.992 ns, endpoint u_element_out.elem_data[35]_reg/D
    PATHS slow setup into the rewired registers: slack 0.655 ns, endpoint u_regs.cmd_rdata[1]_reg/D
    PATHS fast hold from the mute flops: slack 0.291 ns, endpoint u_beamformer.pair_i[21]_reg/SCD
    PATHS fast hold into the rewired registers: slack 0.250 ns, endpoint u_element_out.elem_data[41]_reg/D

The path into ``cmd_rdata[1]`` starts at ``u_ring_node.address_hold[5]_reg`` and is timed
against the 7.0 ns bound of the ring-to-``clk`` crossing; in ``shift`` it is the
partition's worst path (+0.655 ns, against +2.270 ns for the worst of that mode in p15).

=====================================  ==================  ==================
Figure                                 p15 (release 1.0)   p18 (ECO)
=====================================  ==================  ==================
Setup slack, slow                      +0.272 ns           +0.272 ns
Hold slack, slow / fast                +0.310 / +0.099 ns  +0.309 / +0.099 ns
Cell area                              560,171 um2         561,355 um2
Wire length                            1,575,170 um        1,596,940 um
Power, workload                        53.20 mW            53.20 mW
clk mean register latency, slow        1.9815 ns           1.9838 ns (+2.3 ps)
clk mean register latency, fast        0.8475 ns           0.8483 ns (+0.8 ps)
ring_clk mean latency, slow / fast     0.8090 / 0.3538 ns  0.8107 / 0.3548 ns
Abstract (LEF)                         —                   byte for byte p15's
=====================================  ==================  ==================

The power figure comes from each release's workload run: release 1.0's ``workload``, and
for the ECO ``mute_workload``, the same traffic with elements 3 and 6 muted for part of
it, which takes the workload's place among the bench's twelve runs.

Run t14: the top on the changed partition
-----------------------------------------

The first top was a copy of run t12's database, with the GDS streamed again on p18's.
Every check passed except ``frozen``:

.. code-block:: text

    ERROR frozen       0 of 1 items passed
            error run: frozen.start is the final layout itself

The check refuses a start that equals the final layout byte for byte. A start given as
t12's DEF failed in the check's own session (``cannot file VIA GENERATE rule in
technology (viaTop1Array)``). ``eco/top.tcl`` now reads t12's final DEF on the changed
partition's abstract and writes the ECO top's database, netlist and parasitics; with t12's
database as the start, ``frozen`` passed with no change (run on that database with
``--only frozen`` and in a scratch build with every layout, timing and deck check). The
top's synthesis netlist of the patched RTL is byte for byte t12's, since the partition is
a black box there.

Run f09: flat timing
--------------------

Flat timing on p18 and the top of t14 (``make flat-timing BUILD=build/eco``) passed every
budget, with the nearest as in f08:

.. code-block:: text

    func slow: setup worst 0.163 ns, TNS 0.000 ns, hold worst 0.154 ns
    func fast: setup worst 1.940 ns, TNS 0.000 ns, hold worst 0.024 ns
    tlm_*   flat min -0.171 ns (u_partition1, func slow), budget -0.20   (f08: -0.173)
    beam_*  flat min  0.043 ns (u_partition1, func fast), budget  0.00   (f08:  0.044)
    FLAT PASS

The partition's latency moved by 2.3 ps at slow and 0.8 ps at fast, within the 5 ps that
the top's clock alignment allows, so the alignment stage was not run again.

Not checked here
----------------

The mutant sample of sign-off drew no mutant in the new logic; the mutants of the new
lines are run by ``make eco-mutants`` (``tb/README.rst``). Gate-level simulation of the
ECO runs at one fixed offset between the two clocks.
