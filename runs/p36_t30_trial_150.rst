Runs p36 and t30: trial of release 2.0 at 6.666 ns
==================================================

The release 2.0 RTL went through synthesis, placement, spares, scan and the clock tree at
both levels with the speed grade's settings (``flow/settings/dbf_partition_150.tcl`` and
``dbf_top_150.tcl``): the clock at 6.666 ns, the crossing bound at 6.446 ns, and the ABC
target and every repair step at the new period. Release 2.0's flow stages were used
unchanged, so the tree is built as in release 2.0. The top ran on release 2.0's partition
views. The commands were::

    make v21-cts-partition V21=build/v21/trial FLOW_THREADS=6
    make v21-top-cts V21=build/v21/trial V21_TOP_VIEWS=build/v2/dbf_partition FLOW_THREADS=4
    make v21-paths-partition v21-paths-top V21=build/v21/trial V21_TOP_VIEWS=build/v2/dbf_partition

ABC's script maps for delay without reading the target, so the partition's netlist is
release 2.0's byte for byte (893,996 um2 of cells before placement).

Slack by stage
--------------

Figures are the flow's own, at slow_1p08V_125C with 5% derates on placement estimates (hold
at fast_1p32V_m40C), against release 2.0's runs at 7.299 ns.

=========  ==================  ===============  ==================  ===============
Stage      p34 (7.299 ns)      p36 (6.666 ns)   t28 (7.299 ns)      t30 (6.666 ns)
=========  ==================  ===============  ==================  ===============
place      +0.213 / -0.309     +0.008 / -0.309  -0.004 / -0.333     -0.595 / -0.333
cts        +0.293 / +0.100     +0.006 / +0.100  +0.185 / +0.100     -0.233 / +0.099
=========  ==================  ===============  ==================  ===============

Each cell gives setup / hold in ns. The partition's tree stage repairs setup towards a
0.3 ns margin, which it reached at 7.299 ns and missed by 0.29 ns at 6.666 ns. The partition
area grew by 0.5% in repair (950,332 against 945,746 um2).

Worst path of each group
------------------------

``v21/path_table.py`` splits the worst path of each group at the slow corner: the launch
clock's arrival at the start, the first arc (clock to output, or an input's external
delay), the rest of the data path, the capture clock's arrival with the common path's
derate credited (clock reconvergence pessimism), the offset between the two clocks
(capture less launch), the setup time (or an output's external delay) and the
uncertainty. All times are in ns, and the clock arrivals carry the 5% derates, late at
launch and early at capture. Partition (p36, tree stage):

==================  ======  ======  =====  =====  =======  ======  =====
Group               Slack   Launch  Arc    Rest   Capture  Offset  Setup
==================  ======  ======  =====  =====  =======  ======  =====
loop                 0.006  2.158   0.467  5.612  2.139    -0.019  0.342
beamformer           0.097  2.260   0.519  5.388  2.141    -0.119  0.323
scan outputs         0.241  2.329   0.924  1.930  2.177    -0.152  3.200
beam inputs          0.413  2.177   2.500  3.013  2.008    -0.169  0.352
SRAM read u_delay1   0.498  1.675   5.557  0.420  2.050    +0.375  0.347
element outputs      0.555  2.329   0.924  0.416  2.177    -0.152  4.400
SRAM read u_pulses   0.715  1.787   5.445  0.194  2.031    +0.244  0.336
SRAM read u_delay2   0.815  1.637   5.557  0.163  2.048    +0.411  0.323
weight fetch         1.035  2.306   0.387  4.260  1.921    -0.385  0.378
SRAM read u_weights  1.014  1.683   5.445  0.187  2.217    +0.534  0.334
SRAM writes          2.897  2.265   0.424  1.853  1.495    -0.770  0.502
tlm outputs          3.105  2.299   0.353  0.866  2.177    -0.122  2.000
==================  ======  ======  =====  =====  =======  ======  =====

The loop's worst path runs in ``u_iteration2``'s generator from
``tap_double[1]_reg`` to ``lobe_q[11]_reg``, and the beamformer's from
``weights_held[3]_reg`` to ``product_qi[70]_reg``. Each SRAM read splits as follows (the
uncertainty is 0.22 ns throughout):

=========  =====================  ===========  ====  =====  ===========  =====
SRAM       Macro delay (5% late)  Wire         Setup  Slack  Clock offset  Period
=========  =====================  ===========  ====  =====  ===========  =====
u_delay1   5.557                  0.420        0.347  0.498  +0.375       6.666
u_delay2   5.557                  0.163        0.323  0.815  +0.411       6.666
u_pulses   5.445                  0.194        0.336  0.715  +0.244       6.666
u_weights  5.445                  0.187        0.334  1.014  +0.534       6.666
=========  =====================  ===========  ====  =====  ===========  =====

Every read is captured after its macro's clock pin, by 0.24 to 0.53 ns, so the early SRAM
clock and the capture flops' later leaves give the read paths what the plan expects.
Without that offset ``u_delay1`` would keep only 0.12 ns at this stage. The writes into the
macros pay the same 0.7 to 0.8 ns and keep 2.9 ns or more.

Top (t30, tree stage, on release 2.0's partition views):

=====================  ======  ======  =====  =====  =======  ======  =====
Group                  Slack   Launch  Arc    Rest   Capture  Offset  Setup
=====================  ======  ======  =====  =====  =======  ======  =====
telemetry              -0.233  4.852   0.465  5.643  4.725    -0.127  0.393
dwell                  -0.001  4.985   0.419  5.449  4.682    -0.303  0.345
gain                    0.042  4.760   0.573  5.462  4.675    -0.085  0.348
top_regs                0.044  4.977   0.441  5.237  4.601    -0.376  0.347
beam inputs             0.217  4.883   4.000  1.358  4.369    -0.514  0.357
element outputs         1.215  2.555   3.607  1.052  4.883    +2.328  2.900
partition beams         1.964  4.783   0.362  0.674  2.247    -2.536  0.910
scan outputs            2.102  2.471   4.881  1.375  4.883    +2.412  0.500
partition telemetry     3.121  2.440   3.564  1.114  4.353    +1.913  0.559
broadcast               4.502  4.774   1.310  0.002  4.774    +0.000  0.633
=====================  ======  ======  =====  =====  =======  ======  =====

For a path that leaves a partition, the launch is the partition's clock pin and the first
arc is its timing model's clock-to-output, which holds the partition's own tree.

Clock arrivals
--------------

The clk register arrivals at the tree stage (slow, no derate, placement estimates) show
where the offsets above come from:

==================================  =====  =====  =====  =====
Registers                           Count  Min    Mean   Max
==================================  =====  =====  =====  =====
partition, all clk flops            3549   2.034  2.262  2.544
partition, u_iteration2 generator    270   2.034  2.185  2.347
partition, u_iteration1 detector     205   2.239  2.311  2.544
top, all clk flops                  3249   4.660  5.078  5.941
top, u_telemetry                     850   4.711  5.480  5.941
top, u_top_regs                      163   4.825  5.317  5.646
top, every other unit               2236   4.661  4.900  5.353
==================================  =====  =====  =====  =====

The partition's tree spreads its registers over 0.51 ns, as release 2.0's did, because the
builder pads the ungated branches to the deepest gated one. The worst paths of the
partition sit inside one generator and one beamformer product, whose registers share most
of their tree, so the common path's credit leaves them only 0.02 and 0.12 ns of offset:
these paths are limited by their own logic (6.07 and 5.91 ns from clock to the capture
pin). At the top the telemetry counters, behind release 2.0's 34 clock gates, come 0.58 ns
after the other units on average: the top's tree builder (``flow/cts_top.tcl``) takes each
gate as one sink of its bisection and hangs the gate's registers on leaf buffers below it,
so a gated register is a gate and a leaf buffer later than an ungated one. The top's worst
paths lose 0.09 to 0.38 ns of offset between units whose trees part near the root. On the
telemetry path the data also runs through ``sg13g2_buf_1`` repair buffers that drive eight
loads at 0.4 to 0.5 ns of slew, since the top's tree stage repairs setup with a margin of 0
and without buffering.

Conclusion
----------

No group needs a change to the RTL from this trial alone. Every group within a partition
reaches at least the loop's +0.006 ns at the tree stage, and the tree stage's estimates read
about 0.19 ns (partition) and 0.24 ns (top) worse than sign-off did in release 2.0. The
loop's generator product and the beamformer product are limited by their logic, not by
skew, so they are the candidates for an RTL change if the speed grade's first routed
partition cannot close them. The top loses up to 0.38 ns to the offsets between its units
and to its gated branches. Both trees are rebuilt at their cause before that decision: the
partition's so that skew and port skew return to release 1.0's (0.298 and 0.192 ns), the
top's so that its gated branches are balanced into the register tree. The top's repair then
gets a setup margin.

Not run: routing, extraction and sign-off on the trial databases, and flat timing. The
partition's SRAM read figures are on placement estimates.
