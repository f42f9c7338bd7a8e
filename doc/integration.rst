Mountaineer-DBF integration notes
=================================

``dbf_top`` is the transmit beamformer of one eight-element subarray. It takes four beams
of 10-bit I/Q samples at 68.5 MS/s on its west edge and delivers 12-bit I/Q samples for
eight elements on its east edge, with a core clock of 137 MHz. You place it in the
beamforming ASIC as one hard block. It contains four instances of the hardened partition
``dbf_partition`` (``u_partition0`` to ``u_partition3``) and the top's own logic. The
ports, registers and ring protocol are specified in the Mountaineer-DBF interface
document, and the processing and floorplan in the Mountaineer-DBF plan.

Every figure here names the run that made it. Runs t12 (top), p15 (partition, equal to
p12 to p14) and f08 (flat timing across both levels) come from one ``make signoff`` of a
fresh clone of the release commit, which signed off both levels and passed every own
check.

Outline and pins
----------------

The block is a rectangle of 4,634.40 um by 2,317.14 um (about 10.74 mm2, 2:1), with its
origin at the south-west corner. The outline is fixed in the top's settings and does not
move when either level is built again. The south-east corner, a fifth of the width by two
fifths of the height, is kept free for the ASIC's clock synthesizer. The block places no
cell there and has no wire, via or pin shape in it on any layer, so the corner is
entirely yours.

=====================  ===============================================================
Quantity               Value
=====================  ===============================================================
Outline                4,634.40 x 2,317.14 um
Keep-out, x            3,707.52 to 4,634.40 um
Keep-out, y            0 to 926.86 um
Keep-out, layers       placement and every layer from Metal1 to TopMetal2 with its vias
Signal routing         Metal2 to TopMetal1
Supply pins            ``VDD`` and ``VSS`` on TopMetal2
=====================  ===============================================================

The signal pins sit on the four edges as the data flows. Positions are pin centres in
the routed layout of run t04, and runs t05, t08 and t12 have every pin in the same place. Pins on the west and east edges are 0.72 um by 0.2 um shapes on Metal3, and pins
on the north and south edges are 0.2 um by 0.72 um shapes on Metal2. Within a group the
order of the bits is the pin placer's, so take each pin's exact place from the block's
abstract.

=====  ========================================================  =======  ==========================
Edge   Ports                                                     Layer    Position, um
=====  ========================================================  =======  ==========================
west   ``clk``                                                   Metal3   y = 2,141.2
west   ``rst_n``                                                 Metal3   y = 1,973.2
west   ``beam_valid``, ``beam_dwell``, ``beam_data[79:0]``       Metal3   y = 1,265.0 to 1,830.4
east   ``elem_valid``, ``elem_data[191:0]``                      Metal3   y = 947.5 to 2,117.6
north  ``ring_out_valid``, ``ring_out_data[7:0]``                Metal2   x = 136.3 to 171.8
north  ``ring_in_valid``, ``ring_in_data[7:0]``                  Metal2   x = 855.4 to 902.4
north  ``ring_rst_n``, ``ring_clk``                              Metal2   x = 1,483.2 and 1,484.2
south  ``scan_in`` and ``scan_out`` bits 20 to 24 (the top's)    Metal2   x = 20.2 to 30.7
south  ``scan_in`` and ``scan_out`` bits 10 to 19                Metal2   x = 150.7 to 169.0
south  ``scan_en``, ``scan_mode``                                Metal2   x = 212.2 and 213.1
south  ``scan_in`` and ``scan_out`` bits 0 to 9                  Metal2   x = 541.4 to 559.7
=====  ========================================================  =======  ==========================

Note that ``clk`` enters on the west edge beside the top logic, not next to the keep-out.
The clock route from the synthesizer therefore leaves the keep-out and runs around the
block, about 5.8 mm at the shortest along the south and west edges.

The supply pins are horizontal TopMetal2 straps 5 um wide, 40 for each net, at a 60 um
pitch except for a few over the channels between partitions. ``VSS`` straps are centred
at y = 27.56 um plus multiples of 60 um and ``VDD`` straps 10 um above them. The straps
south of the keep-out's top edge end at x = 3,705.52 um, 2 um short of it, and the others
run to x = 4,629.6 um. TopMetal2 carries power only, and your grid joins the block
there.

Clocks
------

========================  ===================  ============  ================================
Clock and port            ``func``             ``shift``     Relation
========================  ===================  ============  ================================
``clk``                   7.299 ns (137 MHz)   40 ns         none
``ring_clk``              40 ns (25 MHz)       40 ns         asynchronous to ``clk``
========================  ===================  ============  ================================

The block was closed with the following assumptions about what your clock synthesizer
delivers at each clock pin. They hold for both clocks in both modes. The jitter of the
synthesizer and of your clock route must stay within the uncertainty.

=================================  ================================================
Assumption                         Value
=================================  ================================================
Waveform                           rising edge at 0, 50% duty cycle
Setup uncertainty                  0.22 ns
Hold uncertainty                   0.05 ns
Driver at the pin                  ``sg13g2_buf_4`` with an ideal input edge
On-chip variation                  5% derate, early and late, on cells and nets
=================================  ================================================

The block's clock trees are deep. Every port budget below counts from the mean arrival of
the clock at the top's registers, not from the clock pin, so your timing must see the
block's propagated trees, or a timing model of the block that carries them, and never an
ideal clock at the pin. The top's trees are built so that its registers are clocked one
partition insertion delay after the partitions' clock pins, and a stage after routing
aligns them on the extracted layout, at both corners, to the partitions' mean register
arrival (``flow/clock_align.tcl``).

=====================  ====================  ===============  ====================  ===============
Corner (run t12)       ``clk`` insertion,    ``clk`` skew,    ``ring_clk``          ``ring_clk``
                       ns                    ns               insertion, ns         skew, ns
=====================  ====================  ===============  ====================  ===============
slow_1p08V_125C        4.234                 1.157            2.758                 not reported
typ_1p20V_25C          2.636                 not reported     1.716                 not reported
fast_1p32V_m40C        1.775                 not reported     1.159                 not reported
=====================  ====================  ===============  ====================  ===============

Insertion is the mean arrival at the top's registers after the clock pin, from the
top's sign-off run t12. Skew is the sign-off figure at the slow corner, the spread of the
registers' arrivals, which the clock-gated groups widen. Flat timing of t12 with its
partitions (run f08) puts the top's mean 0.17 to 0.29 ns after the partitions' means at
slow_1p08V_125C and 0.01 to 0.06 ns after at fast_1p32V_m40C (4.234 ns against 3.944 to
4.063 ns, and 1.775 ns against 1.717 to 1.766 ns).

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk`` domain. Both are
active low and asynchronous at the pins. In ``func`` mode every level synchronizes both
resets itself, so you need not time them against either clock. You may assert and release
the two resets independently.

Hold each reset low for at least 8 ``ring_clk`` cycles (320 ns). For ``rst_n`` that is 44
``clk`` cycles at 137 MHz and 48 at 150 MHz. This
covers a full handshake between the domains on the slower clock. ``rst_n`` is synchronized
in both edges, so the ``clk`` domain enters reset two to three cycles after ``rst_n``
falls and leaves it two to three cycles after it rises. This lets an SRAM access that is
under way complete. ``ring_rst_n`` is asserted at once and released through two
``ring_clk`` flops.

=======================  ===================================================================
Reset                    Effect
=======================  ===================================================================
``rst_n`` alone          The ``clk`` domain is cleared, its registers go to their reset
                         values and ``elem_valid`` is low. From release 1.1 the element
                         mute is cleared too. SRAM contents are kept. The ring
                         runs on, and every node refuses frames for its ``clk`` side. After
                         the release the partitions reload their register copies of the
                         weights, pulse head words and main-lobe taps from the SRAMs, and
                         the top ignores beam samples for 64 cycles.
``ring_rst_n`` alone     The ring nodes are cleared and a frame in flight is lost. A write
                         that the ``clk`` side has already taken completes, and none is half
                         done. The ``clk`` domain and the beam traffic are not affected.
both                     Both of the above.
=======================  ===================================================================

The first transfer that a port takes after a release is counted in rising edges of the
reset's own clock, with edge 1 the first one after the pin rises, and the pin rising at
least a setup time before edge 1. The Mountaineer-DBF interface document, section
Resets, gives the full rule.

===================  =================  ====================  ======================  =========================
Reset released       Port               Ignored up to edge    First taken at edge     With ``scan_mode`` high
===================  =================  ====================  ======================  =========================
``ring_rst_n``       ``ring_in_*``      2                     3                       taken from edge 1
``rst_n``            ``beam_*``         66                    67                      taken from edge 65
===================  =================  ====================  ======================  =========================

After ``rst_n`` rises, a node executes frames for its ``clk`` side again once it sees that
side out of reset, at the second ``ring_clk`` edge after ``clk`` edge 3. Earlier frames
come back refused.

Start-up
--------

The SRAM contents are not defined after power-up. The registers come up at their reset
values, which leave peak cancellation off and every gain at 1 + 0j. A typical start-up is:

#. Release both resets. The ring takes bytes from the third ``ring_clk`` edge, and the
   block takes beam samples from the 67th ``clk`` edge after ``rst_n`` rises.
#. Over the ring, write the weights of every dwell that you will use into each partition
   (nodes 1 to 4), and the pulse shapes into each partition's pulse SRAM.
#. Write the pulse shape and threshold of each iteration in each partition. Write the
   shape before the beam stream starts, because a shape write blanks allocation for 64
   cycles.
#. Write the dwell table and its last index in node 0, and the beam gains.
#. Start the beam stream. The first dwell strobe moves the sequencer to table entry 1.

Read the status byte of every frame that you send. A frame that comes back with status
bit 1 was refused and must be sent again.

After ``rst_n`` alone, repeat steps 3 and 4, because the registers are back at their reset
values, and write the element mute again if you use it. The weights and pulse shapes
survive in the SRAMs.

Element mute
------------

From release 1.1 each partition node has a register at 0x0204 whose bit j mutes element
2k + j of partition k: the element's word on ``elem_data`` is then zero, while
``elem_valid``, the latency and the telemetry are as without it. Use it to switch off an
element whose RF chain is off, or to drive one element at a time during calibration,
without rewriting the weights. The interface document, section Element mute, gives the
first muted pair after a write. The mute was made as a change on release 1.0's routed
databases: the partition's abstract and the top's layout are release 1.0's byte for byte,
and the partition's GDS, netlist, timing models and parasitics are new. Release 1.1's
runs p19 (partition), t15 (top) and f10 (flat timing) give the figures of these notes
except where the following table gives both.

==================================  ====================  ====================
Figure                              Release 1.0           Release 1.1
==================================  ====================  ====================
Partition cell area                 560,171 um2 (p15)     561,355 um2 (p19)
Partition hold slack at slow        +0.310 ns (p15)       +0.309 ns (p19)
Telemetry minimum at slow           -0.173 ns (f08)       -0.171 ns (f10)
Beam minimum at fast                0.044 ns (f08)        0.043 ns (f10)
Power of both levels                242.5 mW (t12)        242.4 mW (t15)
==================================  ====================  ====================

The partition's timing models of release 1.1 match its timing within 2 ps on every arc
(573 arcs at each corner, run h03).

Beam stream
-----------

Send one sample every second cycle. The block accepts a phase slip without loss. It drops
and counts a sample only when one arrives while its alignment register is full and not
being emptied, which happens when samples arrive on consecutive cycles. Keep dwell strobes
at least 4 samples apart. Element samples appear on ``elem_data`` 285 or 286 cycles after
their beam sample, on all eight elements at once.

Timing at the ports
-------------------

The top's constraints give every port a budget against its clock. An input's maximum is
the latest time at which the signal may reach the pin, and its minimum the earliest time
at which it may change, both counted from the mean clock arrival at the top's registers.
An output's maximum is the time that your receiving logic needs ahead of the next edge,
and its minimum the time for which it needs the data held after the edge, from the same
reference. The functional budgets also stand in ``shift`` mode.

===================================================  =====  ============  ========  ========
Ports                                                Dir    Clock         Min, ns   Max, ns
===================================================  =====  ============  ========  ========
``beam_valid``, ``beam_data``, ``beam_dwell``        in     ``clk``       0.0       4.0
``elem_valid``, ``elem_data``                        out    ``clk``       0.0       2.9
``ring_in_valid``, ``ring_in_data``                  in     ``ring_clk``  0.0       18.0
``ring_out_valid``, ``ring_out_data``                out    ``ring_clk``  0.0       18.0
``scan_in`` bits other than 4, 9, 14, 19 and 24      in     ``clk``       0.0       0.5
``scan_in`` bits 4, 9, 14, 19 and 24                 in     ``ring_clk``  0.0       0.5
``scan_out`` bits other than 4, 9, 14, 19 and 24     out    ``clk``       0.0       0.5
``scan_out`` bits 4, 9, 14, 19 and 24                out    ``ring_clk``  0.0       0.5
``scan_en``                                          in     ``clk``       0.0       0.5
``scan_mode``                                        in     ``clk``       0.0       0.5
===================================================  =====  ============  ========  ========

Every input is driven as by an ``sg13g2_buf_4`` (the clock pins too), and every output
sees 20 fF. If your driver is weaker or your load larger, time the block with your own
figures.

``scan_en`` is held low in ``func`` and timed only in ``shift``, where it also reaches the
``ring_clk`` chains. The constraints bound that path to 39.78 ns, one shift period less the
setup uncertainty, since the tester changes ``scan_en`` only with both clocks stopped for
one shift period. ``scan_mode`` is constant in both modes and is never timed.

The resets carry a bound instead of a budget. Their paths inside the block, from the pin
to every level's synchronizer, are bounded to 3.0 ns in ``func``, so that all levels leave
reset within one ``clk`` cycle of each other, and to 10.0 ns in ``shift``, where they
bypass the synchronizers. Crossings between ``clk`` and ``ring_clk`` inside the block are
bounded to 7.0 ns. Each passes a two-flop synchronizer or is a hold register that a
synchronized request or acknowledge qualifies.

Partition budgets
-----------------

The partition is closed against one constraint set, which holds for all four instances.
Its budgets count from the mean clock arrival at the partition's registers. They were
estimated from the floorplan first and revised once from flat timing of the signed-off
layouts of both levels (run f03, partition p11 and top t04). Each maximum is the latest
figure of any instance plus about 0.3 ns for the top's reclose, and each minimum the
earliest figure less at least 0.04 ns. The partition constraint set is frozen at this
revision, and runs p12, t05 and t08 onwards are built against it. The run f03 figures
below count, for each level, from one register's clock arrival, the last that the flat
timing script read, not from the mean: a fault of that script, found and fixed after run
f05 (run record t10). The budgets were not revised again.

==============  ==============  ==============  =========================  ============================================
Ports           Before, ns      After, ns       Run f03, ns                Margin kept
==============  ==============  ==============  =========================  ============================================
``beam_*``      0.05 to 2.0     0.0 to 2.5      0.054 to 2.174             0.33 late for the top's reclose, 0.054 early
``elem_*``      0.0 to 3.9      0.0 to 4.4      0.115 to 4.121             0.28 late, 0.115 early
``tlm_*``       0.0 to 2.0      -0.2 to 2.0     -0.120 to 1.445            0.08 early, since the top's counters are
                                                                           clocked up to 0.23 ns after the partitions
``ring_in_*``   0.05 to 18.0    0.0 to 18.0     0.038 to 3.450             0.038 early, the ring period leaves 14 ns late
``ring_out_*``  0.0 to 18.0     unchanged       0.335 to 3.631             inside the budget
``scan_in*``    0.05 to 2.0     0.0 to 3.5      0.098 to 3.213             0.29 late, 0.098 early
``scan_out*``   0.0 to 2.0      0.0 to 3.2      0.121 to 2.857             0.34 late, 0.121 early
``scan_en``     0.05 to 2.0     0.05 to 6.0     0.308 to 5.534             0.47 late against the 40 ns shift period
``scan_mode``   0.05 to 2.0     unchanged       no path                    constant in every mode
reset bound     3.0 and 10.0    unchanged       2.221 (top's share)        0.28 ns of setup slack to the synchronizer
==============  ==============  ==============  =========================  ============================================

``beam_*`` includes ``beam_dwell_next``. The run f03 column is the worst figure over the
four instances, both modes and both corners. For an output it is the time that the top
needs after the partition's mean clock edge, so a negative minimum (``tlm_*``) means that
the top needs the output held past the edge. ``scan_en`` is timed only in ``shift``. Its
f03 figure came from a top-level tree that no mode timed, because the partition's timing
models then had no ``scan_en`` arcs, and the models now carry them. The reset bound is
3.0 ns in ``func`` and 10.0 ns in ``shift``.

The instances that bind each figure in run f03:

==============  ===================  ===================
Ports           Maximum              Minimum
==============  ===================  ===================
``beam_*``      ``u_partition3``     ``u_partition0``
``elem_*``      ``u_partition3``     ``u_partition1``
``tlm_*``       ``u_partition3``     ``u_partition1``
``ring_in_*``   ``u_partition2``     ``u_partition0``
``ring_out_*``  ``u_partition1``     ``u_partition3``
``scan_in*``    ``u_partition0``     ``u_partition3``
``scan_out*``   ``u_partition1``     ``u_partition3``
``scan_en``     ``u_partition1``     ``u_partition3``
reset bound     ``u_partition3``
==============  ===================  ===================

Flat timing of runs t12 and p15 against the frozen set (run f08) meets every budget at
every instance, in both modes at both corners. The figures nearest their budgets are the
telemetry minimum of ``u_partition1`` at slow (-0.173 ns against -0.2 ns) and its beam
minimum at fast (0.044 ns against 0.0 ns).

=================  ================  ===============  ================================
Mode and corner    Setup worst, ns   Hold worst, ns   Worst slack at a partition port
=================  ================  ===============  ================================
func slow          +0.163            +0.154           setup +0.265, hold +0.378
func fast          +1.940            +0.024           setup +1.954, hold +0.182
shift slow         +2.270            +0.154           setup +4.367, hold +0.378
shift fast         +5.263            +0.024           setup +7.856, hold +0.182
=================  ================  ===============  ================================

Power and IR drop
-----------------

The static IR-drop limit of 3% a rail is shared between the levels, since their drops
add. The top takes 1.0% from its TopMetal2 pins to the partitions' TopMetal1 supply pins,
and the partition takes 2.0% from those pins to its cells. The figures are static and take
the supply as ideal on every pin shape, so connect your grid to all of the block's
straps.

=====================  ========  ==================  ==================
Level                  Share     ``VDD`` drop        ``VSS`` drop
=====================  ========  ==================  ==================
top                    1.0%      0.146% (t28)        0.166% (t28)
partition              2.0%      0.092% (p34)        0.082% (p34)
both, summed           3.0%      0.238%              0.248%
=====================  ========  ==================  ==================

The power is that of the testbench's sustained workload run, at the full input rate, at
typ_1p20V_25C. Release 2.0's clock gates take it 18.7% below release 1.3's.

==============================  =================  =================
Class                           Release 1.3        Release 2.0
                                (p31, t24), mW     (p34, t28), mW
==============================  =================  =================
partition, clock network        28.56              19.37
partition, registers            2.07               2.06
partition, combinational        6.24               6.09
partition, SRAM macros          16.33              16.33
partition, total                53.22              43.86
top's own, clock network        27.80              19.96
top's own, registers            0.63               0.64
top's own, combinational        1.18               1.17
top's own, total                29.62              21.77
both levels                     242.49             197.19
==============================  =================  =================

The clock network counts the tree cells, the clock gates and each register's clock-pin
share of its internal power. Leakage is under 0.01 mW at each level.

Clock gates of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 adds a clock gate (``sg13g2_slgcp_1`` in ``clock_gate``) ahead of each register
group whose value changes on few cycles. Every gate is opened by ``scan_en``, so scan shift
is not affected, and the gates ahead of reset registers are also open while the level's
core reset is asserted. Port registers and the flops that capture SRAM outputs are not
gated, so the port timing and the partition's views keep release 1.0's form.

========================================================  ===========  =================================================
Gate                                                      Registers    Enable
========================================================  ===========  =================================================
``u_cfr.u_iteration1.g_generator[0].u_generator.``        268 each     the generator's allocation, its pulse, a granted
``u_clock_gate``, and the same in ``u_iteration2``                     word, and two cycles after the pulse's last tap
``u_cfr.u_pulse_store.u_held1_gate``, ``u_held2_gate``    224 each     an update of iteration 1's (2's) held copies, by
                                                                       a reload or a ring write
``u_cfr.u_pulse_store.u_wdata_gate``                      64           a ring write to ``u_pulses``
``u_cfr.u_iteration1.u_delay_line.u_valid_gate``, and     135 each     a stage of the valid delay differs from the
the same in ``u_iteration2``                                           iteration's input valid
``u_telemetry.g_counter[k].u_clock_gate`` (top,           24 each      counter k's event or its clear
k = 0 to 33)
========================================================  ===========  =================================================

The rules that each enable meets are stated in the plan's Release 2.0 section and checked
by the release 2.0 bench (``make v2-bench-enable``).

Antennas
--------

The partition's abstract carries no antenna figures, so neither your router nor your
antenna check can see the gates behind the partitions' pins. The block protects them
itself when it is routed. Every level puts an ``sg13g2_antennanp`` diode beside the first
gate of each input pin, and the top also puts one beside each gate that a partition
output drives. After that the router repairs the remaining antenna violations on its
global routes and in up to three rounds after detailed routing.

Sign-off's antenna check, OpenROAD's check_antennas by the technology LEF's rules, finds
no net over the limit in the partition of run p15 or in the top of run t12. In the top
the router leaves two gates over the limit after its repair (``wire13432/A`` on the
``scan_en`` tree, and a clock pad of the alignment stage), and the flow's ECO stage mends
each with a buffer beside the gate (run record t10). At the top it notes that it cannot judge the partitions' inputs, for want of gate
areas in the abstract. The kit's KLayout antenna deck is not part of sign-off's DRC.

Test modes and scan
-------------------

=========  ===============  ===============================================================
Mode       ``scan_mode``    ``scan_en``
=========  ===============  ===============================================================
``func``   low              low
``shift``  high             high to shift, low to capture, both clocks at 40 ns
=========  ===============  ===============================================================

In ``func`` mode, tie or drive ``scan_mode`` and ``scan_en`` low, since the constraints
hold both at 0. ``scan_mode`` high bypasses the reset synchronizers, so the resets are
then controlled from the pins, and the tester must hold them steady while it clocks.
``scan_en`` high shifts the chains and opens every clock gate. Change ``scan_en`` only
with both clocks stopped for one shift period, as the constraints assume.

No SRAM enable is held off by ``scan_mode`` or ``scan_en``, so a scan test can write SRAM
words. Write the weights and pulse shapes again after a scan test.

The block has 25 chains. Each chain starts at its ``scan_in`` bit and ends at the
``scan_out`` bit with the same index, and each runs on one clock and one edge. Bits
5k to 5k + 4 belong to ``u_partition<k>`` and bits 20 to 24 to the top's own flops. No
chain mixes ``clk`` and ``ring_clk`` flops, and none ends on a synchronizer's first stage.
The lengths are from the scan check of runs p12 and t05, and are the same as in runs p11,
t04, p13, t08, p15 and t12.

===============================  ==================================  ============  ======================
``scan_in`` and ``scan_out``     Flops                               Clock         Flops per chain
===============================  ==================================  ============  ======================
5k, 5k + 1, 5k + 2, 5k + 3       ``u_partition<k>``, k = 0 to 3      ``clk``       876, 877, 877, 877
5k + 4                           ``u_partition<k>``, k = 0 to 3      ``ring_clk``  117
20, 21, 22, 23                   top                                 ``clk``       804 each
24                               top                                 ``ring_clk``  86
===============================  ==================================  ============  ======================

The chains hold 17,798 flops in all. The longest has 877 flops, so a full load takes 877
shift cycles (35.08 us at 40 ns). A shift simulation of the routed netlists of runs t04
and p11 passed a pattern through all 25 chains with no wrong or unknown bit. For the
netlists of runs t08 and p13, and of the release build's t12 and p15, it passed as well.

Spare cells and metal-only changes
----------------------------------

From release 1.2 both levels hold groups of spare cells, so that a later fix can be made
in the metal layers alone. The groups were added as a change on release 1.1's routed
databases, with no release 1.1 cell or wire moved and no change of function. The centres
of a group's cells lie within a 20 um square, and it holds the cells below, where ``<g>`` is the group number.
Every input is tied low through the group's own tie cells, and no output is connected.

============================================  ====================  ==========================
Instances                                     Cell                  Use
============================================  ====================  ==========================
``spare_<g>_inv0``, ``spare_<g>_inv1``        ``sg13g2_inv_2``      logic
``spare_<g>_nand0``, ``spare_<g>_nand1``      ``sg13g2_nand2_1``    logic
``spare_<g>_nor0``, ``spare_<g>_nor1``        ``sg13g2_nor2_1``     logic
``spare_<g>_xor``                             ``sg13g2_xor2_1``     logic
``spare_<g>_mux``                             ``sg13g2_mux2_1``     logic
``spare_<g>_a21oi``                           ``sg13g2_a21oi_1``    logic
``spare_<g>_o21ai``                           ``sg13g2_o21ai_1``    logic
``spare_<g>_buf``                             ``sg13g2_buf_4``      logic or a clock branch
``spare_<g>_flop``                            ``sg13g2_sdfrbp_1``   scan flop with reset
``spare_<g>_diode0``, ``spare_<g>_diode1``    ``sg13g2_antennanp``  antenna diodes
``spare_<g>_tie0`` to ``spare_<g>_tie3``      ``sg13g2_tielo``      tie cells
============================================  ====================  ==========================

Tie cell ``spare_<g>_tie<n>`` drives the tie net ``spare_<g>_low<n>``. A spare is unused
while every input is on its group's tie nets and no output drives a load. A used spare
keeps its name, so look at its connections, or at the spare table, to find out whether it
is free.

Spare table
~~~~~~~~~~~

The hand-off folder holds a spare table for each level,
``dbf_partition/dbf_partition_spares.tsv`` and ``dbf_top/dbf_top_spares.tsv``, written by
``scripts/spare_table.tcl`` from the level's final database. It is tab-separated, with a
header line and one row per spare cell, tie cells included. Positions are in um at the
cell's lower-left corner, as in the DEF, in the level's own coordinates, so place a
partition's spares through the instance's origin and orientation in the top. Distances
are Manhattan, between cell centres, in um. The columns from ``clock_leaf`` on are filled
for flops only and hold ``-`` elsewhere.

===========================================  =====================================================
Columns                                      Contents
===========================================  =====================================================
``instance``, ``cell``, ``group``            the spare, its cell and its group number
``x_um``, ``y_um``                           the lower-left corner
``state``                                    ``unused``, ``used``, or ``tie`` for a tie cell
``clock_leaf``, ``clock_leaf_um``            the nearest ungated ``clk`` leaf buffer with fewer
                                             than eight loads, or ``none``
``clock_buffer``, ``clock_buffer_um``        the nearest other ``clk`` tree buffer with fewer
                                             than eight loads on its output net
``reset_buffer``, ``reset_buffer_um``        the nearest reset buffer with fewer than eight loads
``scan_chain``, ``scan_span_um``             the ``scan_in`` bit of the ``clk`` chain whose span
                                             covers the flop's x, and that span
``scan_neighbour``, ``scan_neighbour_um``    the flop of that chain nearest the spare flop
``nets`` (from release 1.3)                  each signal pin of the spare that is off its
                                             group's tie nets, as ``pin=net``
===========================================  =====================================================

A leaf is a buffer of the ``clk`` tree that drives register clock pins and nothing else,
and it is ungated when no clock gate lies between it and the ``clk`` port. A reset buffer
drives the ``RESET_B`` pins of registers on those leaves, and only such pins and other
buffers. A chain's span runs from its westmost to its eastmost flop. The chains are cut
by x, but in the partition the chains at ``scan_in`` bits 0 and 3 each also hold one of
release 1.1's mute flops beside ``u_regs``, which stretches their spans. Where two spans
cover a flop, the table takes the chain with the nearer flop.

Making a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change may alter the routing layers and the vias between them: Metal1 to
Metal5 in the partition and Metal1 to TopMetal1 at the top. The base layers (Activ,
GatPoly, Cont, the wells and the implants) stay as they are, and so does every cell in its
place, fill included. Sign-off's frozen check with ``base_layers`` compares such a change
with its start. A change inside the partition changes all four instances, since they are
one design.

To use a spare's input, remove the tie net's wire to that pin and connect the pin to the
new net. The tie cell stays, with the group's other tied inputs on it. A spare's outputs
are unconnected, so route them to their new loads.

A spare flop needs its clock, its reset and its place in a scan chain as well as its data
input:

- Clock. Take ``CLK`` off the tie net and connect it to the output net of the leaf in
  ``clock_leaf``. In the partition every ungated leaf already drives eight sinks, the
  fanout limit, so the table gives ``none`` there. Then connect the group's
  ``spare_<g>_buf`` input to the output net of the buffer in ``clock_buffer``, and its
  output to ``CLK``. The flop then takes its clock from higher up the tree and through one
  more buffer than its neighbours, so its clock arrival differs from theirs.
- Reset. Take ``RESET_B`` off the tie net and connect it to the output net of the buffer in
  ``reset_buffer``. The flop is then reset with the registers on the same leaves.
- Scan chain. Insert the flop into the chain in ``scan_chain``, between two adjacent
  flops near ``scan_neighbour``. Cut the link into the second flop's ``SCD``, which may
  pass through buffers and delay cells, connect the first flop's link to the spare's
  ``SCD`` and the spare's ``Q`` to the second flop's ``SCD``, and connect the spare's
  ``SCE`` to its neighbours' scan enable net. The chain's length grows by one, so the
  lengths in Test modes and scan and your test program's shift count for that chain
  change with it.

A metal-only change cannot add a diode, so each group holds two ``sg13g2_antennanp``
diodes on its tie net. Where a new net breaks an antenna rule, cut a diode's pin from the
tie net and join it to the new net at the end of the gate that it protects. The diodes
stay where they are, so use the spares of a group near that gate.

The telemetry change of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 holds a muted element's telemetry low (interface document, Telemetry of a
muted element). It was made in metal only on release 1.2's final partition, with 15
spares of groups 20 and 1 (run p30, repeated byte for byte in the release build of record
p31). The top's own layout is release 1.2's, written again from its DEF on the new
partition's abstract. Each gated function is a telemetry bit and not its mute bit:

=======================  ======================================  ==============================
Register (D pin)         Spares                                  Mute bit
=======================  ======================================  ==============================
``tlm_drop[0]``          ``spare_20_mux``                        ``mute[0]``, from its register
``tlm_drop[2]``          ``spare_20_inv0``, ``spare_20_nor0``    ``mute[0]``
``tlm_peak[0]``          ``spare_20_inv1``, ``spare_20_nor1``    ``mute[0]``
``tlm_peak[2]``          ``spare_20_nand0``, ``spare_20_a21oi``  ``mute[0]``
``tlm_drop[1]``          ``spare_1_mux``                         ``mute[1]``, through
                                                                 ``spare_20_buf``
``tlm_drop[3]``          ``spare_1_inv1``, ``spare_1_nor0``      ``mute[1]``
``tlm_peak[1]``          ``spare_1_nand0``, ``spare_1_nor1``     ``mute[1]``
``tlm_peak[3]``          ``spare_1_nand1``, ``spare_1_a21oi``    ``mute[1]``
=======================  ======================================  ==============================

A ``nand2`` serves as an inverter with both inputs joined, and an ``a21oi`` as a NOR with
A1 and A2 joined. The mux keeps A1 on its tie net. No diode was moved, since no changed net
broke an antenna rule. The spare table of the partition marks these 15 spares ``used`` and
gives the nets of each (``pin=net``), and ``used_spares.tsv`` in the build is the change's
own list.

The change was made by ``metal/stage.sh`` in these steps:

1. Choose the two groups nearest the telemetry registers whose removal, alone and
   together, uncovers no logic cell, and whose connected pins are clear of the Metal2 of
   every held net. Groups 0 and 16 are the only cover of 199 and 130 cells, and groups 18
   and 3 have inverter outputs under held Metal2.
2. Connect the spares' pins and the registers' D pins in a copy of release 1.2's database,
   and list the changed nets from the connectivity against it: 33 nets, 15 of them new.
3. Route the listed nets in a scratch session from the DEF, every other net held as
   special wiring, splice the wiring in, and run the router's check and the antenna check
   on the spliced database. The first trial gave one Metal2 spacing error against
   ``clknet_leaf_17_clk_regs``, and the second, with that place obstructed, was clean.
4. Write the list again, compare it with the trial's, route for the record, and extract
   the changed nets (33 of 33 in one piece).
5. Run the finish stage, which placed no fill, then the GDS, the abstract (byte for byte
   release 1.0's), the three timing models and the latency files.

The change needs nine masks at each level: Metal1 to Metal5 and Via1 to Via4. Every base
layer, TopVia1 and TopMetal1 equal release 1.2's (``make metal-gds-layers``, and the
``dbf_partition_layers.txt`` and ``dbf_top_layers.txt`` tables of the hand-off). The mean
``clk`` register latency moved by +3.3 ps at slow and +1.1 ps at fast against release 1.0.

The new paths meet timing with spares and wire alone, with at least 3.12 ns of setup
slack at slow and 0.39 ns of hold slack at fast on the sign-off parasitics (``make
metal-paths``). Group 20 stands about 900 um from the telemetry registers, so its gates
drive long wires. The slowest edge, at ``u_element_out.tlm_peak[2]_reg/D``, takes 2.466 ns
at slow against the library's limit of 2.507 ns. A later change on these nets should not
add load to them.

The 150 MHz speed grade, release 2.1
------------------------------------

Release 2.1 is release 2.0's RTL with the dwell repair, at a ``clk`` period of 6.666 ns. No
RTL change was made for timing: the trial's tightest paths, a generator's product
(``tap_double`` to ``pulse_q``, +0.006 ns at the tree stage) and the beamformer's product
(``weights_held`` to ``product_qi``, +0.097 ns), closed once the partition's tree was
rebuilt (+0.200 ns at sign-off on the generator's product, run p41). Latency and the
register map are release 2.0's, and so is every function but the dwell switch below. What
differs for you:

=========================  =========================  ================================
Item                       Release 2.0 (137 MHz)      Release 2.1 (150 MHz)
=========================  =========================  ================================
``clk`` in ``func``        7.299 ns                   6.666 ns
element rate               68.5 MS/s                  75.0 MS/s
minimum ``rst_n`` low      44 ``clk`` cycles          48 ``clk`` cycles
crossing bound             7.0 ns                     6.446 ns
``tlm_*`` budget           -0.2 to 2.0 ns             -0.2 to 2.6 ns
``scan_out*`` budget       0.0 to 3.2 ns              -0.1 to 3.2 ns
constraint sets            ``sdc/``                   ``v21/sdc/`` (``shift`` as before)
partition mean latency     2.0534 / 0.8668 ns         1.9820 / 0.8497 ns (slow / fast)
power at the workload      197.19 mW                  215.47 mW
reset bound in the block   3.0 ns (``func``),         0.6 ns (``func``), 5.0 ns
                           10.0 ns (``shift``)        (``shift``); no check on the
                                                      reset pins in the timing views
reset bound to the         3.0 ns (``func``),         2.4 ns (``func``), 5.0 ns
block's reset pins         10.0 ns (``shift``)        (``shift``)
strobe after a table or    can swap in a stale or     before or after the write, the
last-index write           half-fetched weight set    same in all eight elements
                                                      (interface, Collisions)
=========================  =========================  ================================

Every other budget, the top's port delays, the ring at 25 MHz, the outlines, pins and the
abstract stay as in release 2.0. The top's register tree now hangs each clock gate at the
height that matches its delay, and its spare groups stand on a grid over each region's
whole area. Release 2.1's hand-off and its own sign-off from a clean build are
still to come.

Not run or not checked
----------------------

- The flat budgets hold with thin margins: 0.027 ns on the telemetry minimum at slow and
  0.044 ns on the beam minimum at fast (run f08). They move in opposite directions with
  the offset between the top's clock and the partitions', and the top's pads scale by
  0.42 from slow to fast where the partitions' trees and feeds scale by about 0.44, so a
  rebuild of the top must repeat the clock alignment stage and flat timing.
- The top's clock tree stage balances on placement estimates; the alignment after
  routing corrects it with pads only, and its thresholds come from runs f05 and f06
  rather than from the budgets in closed form. ``ring_clk`` is not aligned.
- In release 1.1 the read-back of the element mute, from the ring node's address hold
  registers to ``cmd_rdata``, keeps 0.655 ns against the 7.0 ns bound of the ring-to-``clk``
  crossing (run p19), and the two mute flops' scan links cross the partition (731 and
  1,855 um, buffered). The bench places mute writes at one fixed offset between the two
  clocks.
- In release 1.3 the gated telemetry registers take rising edges of up to 2.466 ns at
  slow, against the library's 2.507 ns (run p30, ``tlm_peak[2]_reg/D``), since group 20's
  NOR-type spares drive about 900 um of wire. The pulses of a mute write at the edge of a
  telemetry load are placed by the bench at one fixed offset between the clocks, as for
  release 1.1.
- The flop rule of the spare spread is not met: 11 of the partition's 31 unused group
  flops lie beyond 100 um of an ungated ``clk`` leaf with room, and 1 beyond 100 um of a
  reset buffer with a free load; at the top 33 of 58 lie beyond both. A metal change can
  clock such a flop through its group's ``buf_4`` from the tree buffer that the spare
  table names.
- Only two modes are timed: ``func`` with ``scan_mode`` low, and ``shift`` at 40 ns.
  Capture at the functional clock with ``scan_mode`` high is not timed.
- No test patterns or fault coverage are produced. The scan chains are checked by
  tracing them in the database and by the shift simulation only.
- Sign-off's equivalence check compares the levels with ``scan_en`` low and leaves the
  ``scan_out`` bits out, and its crossing check does not search along the scan chains.
- A stricter copy of the kit's antenna deck, in which a diode counts only on the gate's
  own net segment, was run once on the GDS of run t04. It found two gates just inside
  ``u_partition3``'s west edge at a ratio of 207.3 against 200. Run record t04 states that
  the kit's own deck passes them, but no log of that run is kept, and neither deck has
  been run on t12.
- The timing models carry no on-chip variation. Sign-off derates cells and nets by 5%,
  which adds 0.1 to 0.23 ns to the partition's setup and hold arcs and 0.14 to 0.41 ns to
  the top's, and your timer derates a model's delay arcs but not its check arcs. Keep that
  margin at the block's inputs.
- The constraint files source the sign-off command's helper for the mean clock arrival
  (``/opt/signoff/sdc.tcl``). Without it, take the resolved constraints that the sign-off
  runs write for each mode and corner.
- The IR drop is static with ideal supplies at the pins. Dynamic drop was not analysed.
- The power comes from activity of a simulation without cell delays, so glitch power is
  left out.
- DRC leaves out the kit's extra rules, as for a design of over 10,000 cells, and does not
  check density. DRC and LVS treat the SRAMs as black boxes.
- Sign-off reads the OpenROAD flow's copy of the kit's cell library (revision 0.1.3),
  while the flow implements against the kit's own (revision 0.1.4), which makes the flow's
  paths about 4% slower. The partition's timing models are written with sign-off's cell
  views.
- The kit's fast view of the SRAMs is characterized at 1.32 V and -55 C, while the cells'
  fast corner is at 1.32 V and -40 C. The flow and the partition's fast timing model
  pair the two as one fast corner.
