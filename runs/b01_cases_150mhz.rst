Run b01: bench cases at 150 MHz
===============================

Release 2.1 runs ``clk`` at 6.666 ns, where a ``ring_clk`` cycle is 6.0 ``clk`` cycles. The
locked cases were written for 7.299 ns and 5.48 cycles, so the reference model and the three
case generators now take the clock period as an input (``--period-ns``, 7.299 ns by
default). A ring cycle in ``clk`` cycles is 40 ns over the period. The minimum ``rst_n`` is
320 ns at the speed grade's clock frequency, rounded up to whole ``clk`` cycles. The
frequency is taken as 1000 over the period rounded to 0.1 MHz, because a period is quoted
cut to the picosecond (6.666 ns for 150 MHz). That gives 44 cycles at 7.299 ns, 48 at
6.666 ns and 50 at 6.5 ns. Reset points that were laid out in ``clk`` cycles against a ring
frame are scaled to the same time at the new period, and the ring sweeps of ``reset_sweep``
are placed at the real clock ratio.

Cases
-----

======================  ========  ========================================
Folder                  Period    Runs
======================  ========  ========================================
``tests/cases``         7.299 ns  the 16 locked runs, unchanged
``tests/cases/150mhz``  6.666 ns  the twelve runs of the release 2.0 bench
``tests/cases/6p5ns``   6.5 ns    ``tlm_ring`` and the six reset runs
======================  ========  ========================================

At 6.666 ns six ``clk`` cycles are 39.996 ns, so the ``ring_clk`` edge moves by only 4 ps
against ``clk`` from one ring cycle to the next. At 6.5 ns it moves by 1.000 ns. ``ring``
and ``mute_ring`` are not written at 6.5 ns. They use the register maps of releases 1.0 and
1.1, are not runs of the release 2.0 bench, and ``tlm_ring`` contains both of them. Every new
README gives its command, its period, the phase step and the minimum reset.

``make v21-cases-137`` regenerated the 16 locked runs at the default period into
``build/v21/cases/137mhz``. All 48 files equal those in ``tests/cases`` (``diff -r``). The
model's ring cycle moved from 137/25 = 5.48 to 40/7.299 = 5.4802 ``clk`` cycles, which
changes no locked file. ``make v21-cases`` regenerates both new folders and finds them equal
to the committed ones.

Reset points
------------

The case generator prints the ring cycle of each reset point of ``reset_sweep`` and
``reset_both``, counted from the issue of the open frame before it to the fall of the reset,
and their READMEs list them. A point covers ring cycle c when it lies within half a ring
cycle of c. The generator fails if the ``ring_rst_n`` points of ``reset_sweep`` leave any of
ring cycles 8 to 28 uncovered, or its points of both resets any of 8 to 32. ``reset_both``
adds six points of both resets.

======================  ========  ====================  ======  ==============
Run                     Period    Reset                 Points  Ring cycles
======================  ========  ====================  ======  ==============
``reset_sweep``         6.666 ns  ``ring_rst_n`` alone  21      8.00 to 28.00
``reset_sweep``         6.666 ns  both                  25      8.00 to 32.00
``reset_sweep``         6.666 ns  ``rst_n`` alone       62      14.67 to 24.83
``reset_both``          6.666 ns  both                  6       0.00 to 29.00
``reset_sweep``         6.5 ns    ``ring_rst_n`` alone  21      7.96 to 27.95
``reset_sweep``         6.5 ns    both                  25      7.96 to 32.01
``reset_sweep``         6.5 ns    ``rst_n`` alone       64      14.62 to 24.86
``reset_both``          6.5 ns    both                  6       0.00 to 29.25
locked ``reset_sweep``  6.666 ns  ``ring_rst_n`` alone  21      7.33 to 25.50
locked ``reset_sweep``  6.666 ns  both                  25      7.33 to 29.16
======================  ========  ====================  ======  ==============

The last two rows are the bad input of the check. ``make v21-cases`` runs it on the locked
sweep at 6.666 ns and requires it to fail::

    FAIL reset_sweep: at 6.666 ns ring_rst_n alone misses ring cycles 26 27 28 of 8 to 28; both misses ring cycles 30 31 32 of 8 to 32

The locked sweep still passes the bench at 6.666 ns, with 50 cut writes performed and 53
kept, because the bench accepts either outcome. The new sweep performs 65 and keeps 43.

Bench runs
----------

``make v21-bench`` built the locked bench on the release 2.0 RTL (``build/v2/src``, Verilator
5.046, four build threads) and ran every case with ``+verilator+seed+1`` and the plusargs of
the release 2.0 configuration. ``reset_first`` takes the new minimum as its initial reset.
All 19 runs print ``BENCH PASS``. The 6.666 ns runs give ``FIGURE element_msps 75.008``
(``tlm_workload``), against the goal of 75.0.

================  ========  ======  ================  ================  ===========
Run               Period    Result  Latency (cycles)  Outputs compared  Frames lost
================  ========  ======  ================  ================  ===========
``tlm_workload``  6.666 ns  pass    285               3600 of 3600      0 of 238
``dwell``         6.666 ns  pass    285 to 286        737 of 1357       0 of 108
``peaks``         6.666 ns  pass    285 to 286        5842 of 14450     0 of 600
``slip``          6.666 ns  pass    285 to 286        416 of 416        0 of 16
``tlm_ring``      6.666 ns  pass    285 to 286        13677 of 14424    0 of 948
``reset_core``    6.666 ns  pass    285 to 286        2781 of 2781      0 of 214
``reset_ring``    6.666 ns  pass    285 to 286        3288 of 3288      11 of 207
``reset_both``    6.666 ns  pass    285 to 286        1938 of 1938      5 of 156
``reset_scan``    6.666 ns  pass    285 to 286        2453 of 2453      2 of 123
``reset_first``   6.666 ns  pass    285 to 286        1404 of 1404      0 of 86
``reset_sweep``   6.666 ns  pass    none              none              45 of 712
``loop``          6.666 ns  pass    285 to 286        2240 of 2240      0 of 224
``tlm_ring``      6.5 ns    pass    285 to 286        13665 of 14424    0 of 948
``reset_core``    6.5 ns    pass    285 to 286        2781 of 2781      0 of 214
``reset_ring``    6.5 ns    pass    285 to 286        3298 of 3298      10 of 207
``reset_both``    6.5 ns    pass    285 to 286        1938 of 1938      5 of 156
``reset_scan``    6.5 ns    pass    285 to 286        2453 of 2453      2 of 123
``reset_first``   6.5 ns    pass    285 to 286        1404 of 1404      0 of 86
``reset_sweep``   6.5 ns    pass    none              none              45 of 724
================  ========  ======  ================  ================  ===========

Frames are lost only to ring resets, as the cases intend. In ``tlm_ring`` the bench checks 39
of the 96 mute writes on both sides of their first pair at 6.666 ns (30 on element 2k's cycle,
9 on the load cycle before) and 46 at 6.5 ns (24 and 22).

The old ``tlm_ring`` at 6.666 ns
--------------------------------

``make v21-bench-old-ring`` runs the locked ``tlm_ring`` at ``+period_ns=6.666`` and passes
only if the bench fails it on element samples. It does::

    ERROR cycle 44412: sample 2253 (beam cycle 44127) element 0: expected I 20 Q 34, got I 0 Q 0
    ERROR cycle 44412: sample 2253 (beam cycle 44127) element 1: expected I 0 Q 0, got I -47 Q 87
    ERROR cycle 44414: sample 2254 (beam cycle 44129) element 0: expected I -44 Q -70, got I 0 Q 0
    ERROR cycle 44414: sample 2254 (beam cycle 44129) element 1: expected I 0 Q 0, got I -51 Q -77
    BENCH FAIL: 1261 errors

The failing write is frame 314, which moves partition 0's mute from element 0 to element 1.
The model places a mute write's request 14.5 ring cycles after the frame starts (2h + 12.5
for node 1), which it took as 79.5 ``clk`` cycles, and leaves the samples open up to one ring
cycle and six ``clk`` cycles later (+90.9). At 6.666 ns the request comes 87 to 93 cycles
after the frame starts and the register loads three edges after it. The bench placed the load
at ``clk`` edge 44418, so the first pair with the new value is sample 2257. The old
``expected.hex`` leaves samples 2248 to 2252 open and mutes element 1 from sample 2253, so
samples 2253 to 2256 are compared against the new value while the RTL still holds the old
one. The 6.666 ns model leaves samples 2252 to 2256 open and mutes element 1 from 2257, as
the RTL does. Later writes fail the same way and further out, because the model also takes a
21-byte frame as 115 ``clk`` cycles instead of 126, so it falls about 4 cycles behind the
bench's ring queue with each of the 24 set and clear writes.

Not run
-------

The release 2.0 enable bench and its mutants were not run on the new cases, and no netlist
or four-state run was made at the new period. ``signoff`` was not run. ``ring`` and
``mute_ring`` have no cases at 6.5 ns, as explained above.
