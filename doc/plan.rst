Mountaineer-DBF plan
====================

Mountaineer-DBF is the transmit beamformer of one eight-element subarray. It takes four
beams of 10-bit I/Q samples at 68.5 MS/s, applies a complex gain to each beam, forms each
element's weighted sum of the beams, reduces the crest factor of each element signal by two
iterations of peak cancellation, and delivers 12-bit I/Q samples for eight elements to the
DAC interface. The core clock is 137 MHz, so each element sample takes two cycles.

The design has two levels. ``dbf_top`` holds the beam input, the gains, the dwell
sequencer, the head of the register ring and the telemetry counters. It broadcasts the
gained beams to four instances of the hardened partition ``dbf_partition``
(``u_partition0`` to ``u_partition3``). Partition k serves elements 2k and 2k+1 on
alternate cycles. Ports, registers and the ring protocol are in the interface document.

Number formats
--------------

All samples and coefficients are two's complement. Rounding is always "add half, then
shift right arithmetically" (round half up), written round(x, s) = (x + 2^(s-1)) >> s.
sat(x, n) clips x to the n-bit range [-2^(n-1), 2^(n-1) - 1].

===================  ===========  ===========================================================
Quantity             Format       Notes
===================  ===========  ===========================================================
beam input           10-bit       I and Q
gain coefficient     12-bit       value c / 1024, so 1 + 0j is (1024, 0)
gained beam          10-bit       broadcast to the partitions
weight               8-bit        value w / 128
working sample       16-bit       beamformer output and both iterations
magnitude            17-bit       unsigned
threshold            17-bit       unsigned
pulse tap            16-bit       value p / 32768, tap 64 is the pulse centre
scale factor q       8-bit        unsigned, value q / 256
element output       12-bit       I and Q
===================  ===========  ===========================================================

Gain
----

For each beam b with input (xi, xq) and coefficient (ci, cq):

* gi = sat(round(xi*ci - xq*cq, 10), 10)
* gq = sat(round(xi*cq + xq*ci, 10), 10)

Beamformer
----------

For element e of partition k with the active weights (wi_b, wq_b) of that element:

* si = sum over b of (gi_b*wi_b - gq_b*wq_b)
* sq = sum over b of (gi_b*wq_b + gq_b*wi_b)
* the element's working sample is (sat(round(si, 2), 16), sat(round(sq, 2), 16)).

Peak cancellation
-----------------

Each element passes through two identical iterations. Iteration 1 takes the beamformer
output and iteration 2 takes iteration 1's output. Each iteration has a threshold T, a
selected pulse shape p[0..127] and G pulse generators (G = ``GENERATORS`` = 1, see Size) shared by
the two elements of the partition. The description below is per element, with n the
element's sample index. Samples with their valid low (gaps) travel as zeros and are
processed like any other sample, but are never detected as peaks.

Detector path. The detector sees the corrected sample

* c(n) = sat(x(n) - sum over active pulses g with 3 <= n - n_g <= 8 of
  round(s_g * p[64 + n - n_g], 15), 16), for I and Q separately,

where n_g is the sample at which pulse g was allocated for this element and s_g its
complex scale. Only the main-lobe taps 67 to 72 are subtracted on this path.

Magnitude. ``m(n) = max(|ci|, |cq|) + (min(|ci|, |cq|) >> 1)``, with ``|-32768| = 32768``.

Decision. Sample n is a peak if it is valid, m(n) > T, and no generator was allocated to
this element in this iteration at samples n-1 or n-2. The rule decides on sample n alone,
without waiting for sample n+1.

Allocation. A peak takes the lowest-numbered free generator. If none is free the peak is
dropped: the element's ``tlm_drop`` bit pulses and nothing else happens. Otherwise the
``tlm_peak`` bit pulses. A generator is busy for exactly 256 cycles: one allocated at the
decision cycle t can be allocated again at a decision cycle t + 256 or later, for either
element. The decision cycle of element 2k's sample n is one cycle before that of
element 2k+1's sample n.

Scale. With e = m - T, let z be the number of leading zeros of m as a 17-bit number,
mn = m << z (so bit 16 is set) and i = mn[15:10]. With R[i] = round(16384 / (64.5 + i)) to
the nearest integer (R ranges from 254 down to 129),

* q = min(255, ((e << z) * R[i]) >> 16)
* s = (round(c_i(n) * q, 8), round(c_q(n) * q, 8)), 16-bit each.

q approximates 256 (m - T) / m, so the corrected peak lands near the threshold.

Delayed path. The iteration's output is

* y(n) = sat(x(n) - sum over active pulses g with -64 <= n - n_g <= 63 of
  round(s_g * p[64 + n - n_g], 15), 16), for I and Q separately.

So each pulse starts 64 samples before its peak and ends 63 after it, and a generator
applies all 128 taps. A peak decided at sample n is first subtracted on the detector path
at sample n + 3 of the same element, six cycles later, since the element's samples come
every second cycle. Saturation is applied to the corrected sample on both paths before
it is registered, compared or written to the next delay line.

Element output
--------------

The element output is (sat(round(yi, 4), 12), sat(round(yq, 4), 12)) of iteration 2's
output. From release 1.1 a muted element's output is zero (see Release 1.1).

Dwell sequencer
---------------

The sequencer holds a table of 128 dwell indices and the last index L. After reset its
position is 0, and dwell 0 is active until the first strobe. The top offers the next
position, position + 1 if the position is below L and 0 otherwise, and sends its dwell,
table[next position], to the partitions on ``beam_dwell_next``, so that each partition
fetches that dwell's two weight words into shadow registers before the strobe. The offer
follows the table, L and the position, but changes at most every second cycle. An accepted
strobe moves the position to the one offered three cycles before it, and the partitions
swap in that offer's dwell on the strobe sample (see Dwell switch and prefetch). A write of
the table or of the last index never changes the active dwell, which changes only at an
accepted strobe.

Latency
-------

Every stage runs every cycle with its valid alongside, so you can count a sample's latency
stage by stage.

=========================================  ==========  ==========
Stage                                      Level       Cycles
=========================================  ==========  ==========
input register                             top         1
alignment register                         top         0 or 1
gain                                       top         2
broadcast                                  top         2
input register                             partition   1
beamformer                                 partition   5
iteration 1                                partition   136
iteration 2                                partition   136
element alignment and output register      partition   2
output                                     top         0
total                                                  285 or 286
=========================================  ==========  ==========

A sample that arrives in the cycle before an odd-phase cycle spends one cycle in the
alignment register and takes 286 cycles. Both totals are within the specification's limit
of 291 cycles. Every partition is fed through its own two broadcast stages, and element 2k
waits one cycle in the element alignment so that both elements of a partition leave
together. The latency is the same on all eight elements, and a dwell switch lands on the
same sample across the array.

The 136 cycles of an iteration are 68 samples of one element, which is the 64-sample half
window plus the detection depth. The delay SRAM has 256 words shared by the two elements,
so each element has 128 entries, of which about 68 are used. The valid cannot be stored in
the 32-bit delay word, so each iteration delays it by the same 136 cycles in registers
beside the SRAM.

Pulse SRAM schedule
-------------------

``u_pulses`` is a single-port SRAM that feeds every generator of both iterations. It is
read on a fixed frame of eight cycles. Slot g belongs to generator g of iteration 1 and
slot 3 + g to generator g of iteration 2. The remaining slots are free for ring accesses
and for the reloads of the held copies.

======  ==================  ==================  ==================
Slot    GENERATORS = 1      GENERATORS = 2      GENERATORS = 3
======  ==================  ==================  ==================
0       iteration 1, g = 0  iteration 1, g = 0  iteration 1, g = 0
1       free                iteration 1, g = 1  iteration 1, g = 1
2       free                free                iteration 1, g = 2
3       iteration 2, g = 0  iteration 2, g = 0  iteration 2, g = 0
4       free                iteration 2, g = 1  iteration 2, g = 1
5       free                free                iteration 2, g = 2
6       free                free                free
7       free                free                free
======  ==================  ==================  ==================

A word holds four taps, which a generator applies to four samples of its element, one
every second cycle. A word therefore lasts eight cycles, and one read a frame keeps a
generator fed whatever the number of generators.

A newly allocated generator starts from the head registers, which hold words 0 and 1 of
its iteration's selected shape. They cover the first 16 cycles of the pulse. The
generator's own slot comes within eight cycles and its read data is captured one cycle
later, so no allocation waits for a slot.

The detector path subtracts taps 67 to 72 of each pulse (see Peak cancellation). The
main-lobe registers hold those taps, taken from words 16 to 18 of the selected shape, so
the detector path never reads the SRAM.

A ring write to a word held in the head or main-lobe registers also writes the held copy.
After ``rst_n`` and after a write to its pulse shape register, an iteration reloads its
five held words in free slots. A ring access takes the first free slot ahead of a reload,
so it never waits more than one frame.

Dwell switch and prefetch
-------------------------

Each partition keeps the weights of two dwells in registers: the active dwell's in the
active registers and the pending dwell's, the one on ``beam_dwell_next``, in the shadow
registers. Dwell d occupies weight SRAM words 2d and 2d + 1, one for each element of the
partition. When ``beam_dwell_next`` changes, the partition reads the new dwell's two words,
holds word 0 until word 1 lands, and loads both shadow registers together, so the shadow
set always holds both words of one dwell. When the strobe sample enters the beamformer, the
shadow registers are copied to the active registers, and that sample is the first to use
the new weights.

The weight SRAM is single-port and shared with ring accesses. The fetch has priority over
them, its two reads take consecutive cycles, and the offer changes at most every second
cycle. Each fetch therefore starts in the cycle in which the offer reaches the partition,
three cycles after the top registers it, and loads the shadow registers at the end of its
fifth cycle. A strobe that steps the sequencer in top cycle t copies the shadow registers
at the end of cycle t + 5. The sequencer steps to the position offered in cycle t - 3,
whose set the partitions have loaded by the end of cycle t + 4, so the position register
and the weights always agree. An offer made after cycle t - 3 loads the shadow registers no
earlier than the edge at which the strobe copies them, so the strobe takes the complete
set from before it, and the later offer counts from the following strobe. This holds
whatever changes the offer, a step of the sequencer or a ring write of the table or the
last index. The strobe and ``beam_dwell_next`` pass the same broadcast stages to every
partition, so all eight elements switch on the same sample.

The minimum strobe spacing of 4 accepted samples follows from the offer. After a step in
cycle t the offer changes to the new position's at t + 2, or at t + 3 if it changed at
t + 1. The next step must come at least three cycles after that offer, at t + 6 or later,
to step from the new position. Accepted samples come at most every second cycle, so a
strobe 4 accepted samples later steps at t + 8 at the earliest. A closer strobe could step
to the old offer's position a second time, so the top ignores it and counts it.

A ring write to a weight word that the active or shadow registers hold also writes that
register, and a write that meets a fetch of the same word is performed after the read and
written through to the shadow register. The interface document states from which sample
each write takes effect.

``rst_n`` clears the dwell table, so dwell 0 is both active and pending after reset. Each
partition then reads its two dwell 0 words into the active and the shadow registers before
the top accepts a sample.

Clocking and resets
-------------------

============  ===================  ===========  ===========================================
Clock         Period, ``func``     ``shift``    Domain
============  ===================  ===========  ===========================================
``clk``       7.299 ns (137 MHz)   40 ns        datapath, configuration, telemetry
``ring_clk``  40 ns (25 MHz)       40 ns        register ring, asynchronous to ``clk``
============  ===================  ===========  ===========================================

You run the block in one of two modes, ``func`` and ``shift``, and every constraint set
and sign-off configuration uses these names. Clock gates are the kit's
``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with their test enable on
``scan_en``.

Each level synchronizes both raw resets itself, with one synchronizer for each domain. In
``scan_mode`` the synchronizers are bypassed and the resets come straight from the ports.

==============  ==========================================================================
Reset           Synchronizer in every level
==============  ==========================================================================
``rst_n``       two flops in the ``clk`` domain for both edges, with no asynchronous clear
``ring_rst_n``  asserted asynchronously, released through two ``ring_clk`` flops
==============  ==========================================================================

``rst_n`` is synchronized in both edges because an asynchronous assertion could change an
SRAM enable inside the macro's hold window after a clock edge and corrupt the word being
written. With the synchronized reset the enables fall on a clock edge, so an SRAM access
under way completes. Flops that drive SRAM address, data and mask pins have no reset, and
neither do the hold registers of the ring crossing. The ring domain drives no SRAM pin and
keeps its asynchronous assertion.

======================  ===============================  ================================
Reset                   ``clk`` domain                   ``ring_clk`` domain
======================  ===============================  ================================
``rst_n`` alone         cleared, SRAMs kept, register    runs on, and every node refuses
                        copies reloaded after release    frames for its ``clk`` side
``ring_rst_n`` alone    runs on, and a ring write that   cleared, a frame in flight is
                        it has taken completes           lost
both                    as for ``rst_n`` alone           as for ``ring_rst_n`` alone
======================  ===============================  ================================

Both resets must be held for at least 8 ``ring_clk`` cycles (320 ns). For ``rst_n`` that is
320 ns rounded to the nearest whole ``clk`` cycle, 44 cycles at 137 MHz and 48 at 150 MHz.
A handshake between the domains finishes within six ``ring_clk`` cycles, and a node needs
up to two more to see the other side's reset through its synchronizer. A reset of that
length therefore outlasts every handshake that was under way when it began, and both sides
see it.

The top ignores beam samples for 64 cycles after its synchronized release, while the
partitions reload their register copies. The weight reload is four reads of the weight
SRAM in cycles 1 to 4 after the release. The pulse reload is ten words, five for each
iteration, read in the free slots of the pulse SRAM (see Pulse SRAM schedule). The slot
counter is at slot 0 in cycle 1. A word read in the slot of cycle n is written to its held
copy at the end of cycle n + 3, the partition's ready flag rises at the end of cycle n + 4,
and the sample of cycle n + 5 is the first that the partition takes. A ring frame lasts 21
``ring_clk`` cycles (840 ns), so at most one ring access takes a free slot during the
reload and delays the last word by one free slot:

==============  ===========  ===============  ===========================  ==============
``GENERATORS``  Free slots   First free slot  Last word, with one ring     First sample
                a frame                       access                       taken
==============  ===========  ===============  ===========================  ==============
1               6            cycle 2          cycle 15                     cycle 20
2               4            cycle 3          cycle 23                     cycle 28
3               2            cycle 7          cycle 47                     cycle 52
==============  ===========  ===============  ===========================  ==============

Without the ring access the first sample is taken in cycle 19, 27 or 45. Every setting
ends its reload ahead of the 64 cycles.

The five levels can leave reset up to one cycle apart, because each samples the
asynchronous ``rst_n`` with its own synchronizer. A free-running interleave phase in a
partition could then start inverted and apply one element's weights to the other's
samples. The partition takes its phase from ``beam_valid`` instead. The cycle after a
registered ``beam_valid`` is element 2k's beamformer cycle and the next is element 2k+1's.
The phase bit toggles in between and is aligned again by every valid.

Size
----

``GENERATORS`` may be 1 to 3 and is set in ``dbf_partition`` itself. The first synthesis
with two generators gave 36,500 cells in the partition without synthesis buffers (record
in runs/), against a planned 17,000. One generator removes about 7,000 cells, so the
partition is built with ``GENERATORS`` = 1, the setting nearest the plan. Throughput does
not change with the setting. Only the number of peaks that can be cancelled within one
pulse length (128 samples) does: one per iteration for both elements of a partition
together. A peak that both elements reach together is cancelled on element 2k. Element
2k+1's is cancelled only by iteration 2, and only where element 2k's sample leaves
iteration 1 at or below the iteration 2 threshold.

The planned sizes are the statement of work's: about 17,000 cells a partition, 13,000 at
the top and 81,000 in all. The design does not meet them. The numerics' products account
for the excess, and ``GENERATORS`` = 1 is already the smallest setting, so the sizes cannot
be met without cutting function. The measured sizes are below. The floorplan stage counts
cells without synthesis buffers and with scan flops (run p12 for the partition, run t05 for
the top), and sign-off counts the synthesized cells of release 2.1 (runs p41 and t36):

==========================================  ============  ============  =============
Quantity                                    Partition     Top           Whole design
==========================================  ============  ============  =============
Cells, without synthesis buffers            28,525        22,263        about 136,000
Cells, synthesized, release 2.1             37,175        24,483
Flip-flops                                  3,624         3,302
Cell area                                   470,782 um2   385,905 um2
==========================================  ============  ============  =============

The flat netlist keeps no module boundaries, so the split of the partition comes from a
synthesis of the same RTL with its hierarchy kept (each module mapped alone, 36,141 cells
with the pass buffers that synthesis adds between modules). The generators and the
detectors of both iterations take more than half:

==========================================  ============  ============
Partition unit, hierarchical synthesis      Cells         Flip-flops
==========================================  ============  ============
Beamformer                                  8,956         594
Generators, both iterations                 10,148        536
Detectors, both iterations                  9,916         424
Rest of the peak cancellation               3,187         1,164
Weight fetch                                1,890         463
Ring node, registers, element output, rest  2,044         474
Total                                       36,141        3,655
==========================================  ============  ============

The locked ``cells`` limits (34,000 and 26,000) are the ceilings over these sizes.

Floorplan
---------

Each partition is a strip 3,100 um wide. Its four SRAMs stand in one row along the north
edge in R0, so their pins on the south edge face the logic band below: ``u_weights``,
``u_delay1``, ``u_pulses``, ``u_delay2``, west to east. The row is 2,974.6 um of macros
and three 15 um gaps, centred with about 35 um to spare at each end. The gaps are closed
to cells, since rows there would form channels that no supply strap reaches.

The strip's height was derived once, from 53% utilization (cells and SRAMs over the
core) at the start of placement for the first netlist with ``GENERATORS`` = 1. That
netlist without its synthesis buffers and with scan flops, divided by 0.53 and by the
3,090.4 um core width and rounded up to whole 3.78 um rows, with two rows of margin at the
north and south edges, gives 536.76 um. The outline is fixed at 3,100 by 536.76 um
(1,663,956 um2) in the partition's settings, so that a reclose moves neither the strip nor
the top's die and pins. The floorplan stage stops when a netlist starts outside 50% to
56%. You find the figures of each run in ``build/dbf_partition/reports/floorplan_cells.txt``.
The first netlist with ``GENERATORS`` = 1 gave:

==========================================  ===============
Quantity                                    Value
==========================================  ===============
Cells, without synthesis buffers            28,464
Cell area, with scan flops                  472,998 um2
SRAM area                                   378,894 um2
Strip                                       3,100 x 536.76 um
Utilization at the start of placement       52.8% (53.4% once placement has sized cells)
Utilization after placement and repair      54.8%
==========================================  ===============

The strip is therefore 0.54 mm tall, not the 0.47 mm that the plan expected, because the
partition holds 28,000 cells rather than 17,000.

==========================================================  ======  ====================================
Partition ports                                             Edge    Stretch
==========================================================  ======  ====================================
``clk``                                                     south   the middle 20 um
``rst_n``, ``beam_*``, ``tlm_*``, ``ring_*``, ``scan_*``    west    the logic band, below the SRAMs
``elem_*``                                                  east    the northern half of the logic band
==========================================================  ======  ====================================

The partition routes signals on Metal2 to Metal5 (Metal1 carries only the cells' own
pins). Its grid is Metal1 rails, TopMetal1 straps 2.2 um wide at a 75.6 um pitch, and
Metal5 straps 2 um wide at a 12 um pitch over the SRAMs, which cross each SRAM's Metal4
supply pins at least three times per net. The supply pins are the TopMetal1 straps.

The top stacks the four strips with channels of at most 30 um (29.5 um before the strips
snap to the 0.42 um track grid) and 40 um at the north and south edges. Its height is that
stack rounded up to whole rows (2,317.14 um) and its width twice the height, rounded up to
the 0.48 um grid (4,634.40 um). Both are fixed in the top's settings (10,738,554 um2), and
the floorplan stage stops if the partition's abstract no longer fits the stack:

==========================================  ===================================
Quantity                                    Value
==========================================  ===================================
Die                                         4,634.4 x 2,317.1 um (2:1)
Keep-out, south-east                        927 x 927 um, closed on every layer
``u_partition0``, ``u_partition1``          x = 1,504.3 um, 30 um short of the east edge
``u_partition2``, ``u_partition3``          x = 159.8 um, after a 160 um west channel
Channels between strips                     29.8 um
Top logic                                   21,614 cells, 351,152 um2
==========================================  ===================================

The die is larger than the 4.1 mm by 2.05 mm of the plan, since four strips of 0.54 mm
need 2.32 mm of height at this width. The lower strips end 447 um west of the keep-out.
The west channel is 160 um wide, since every port of both lower strips leaves through it
and at 80 um global routing overflowed beside ``u_partition2``'s pins.

Beams, ``clk`` and ``rst_n`` enter on the west edge in its northern half, beside the top
logic. Elements leave on the east edge above the keep-out, the ring sits on the north edge
west of the upper strips, and scan sits on the south edge at the mouth of the west
channel. The top routes signals up to TopMetal1. Its grid is TopMetal1 straps over its
own logic and TopMetal2 straps across the die, which drop onto every partition's TopMetal1
pins, and its supply pins are on TopMetal2.

``make check-floorplan`` holds a placed partition and its settings to these targets, and
``make check-floorplan-bad`` shows that a deliberately wrong settings file fails.

Partition budgets
-----------------

Every partition port is registered inside the partition, so its own share of a path is a
port buffer, at most 0.5 mm of wire and one register, about 1 ns at slow_1p08V_125C. The
top's share comes from the layout. All budgets count from the mean clock arrival at the
partition's registers, and one set holds for all four instances. They were estimated from
the floorplan first, and revised once from flat timing of the signed-off layouts of both
levels (run f03, partition p11 and top t04). Each maximum is the latest figure of any
instance plus about 0.3 ns for the top's reclose, and each minimum the earliest figure
less at least 0.04 ns. The constraint set is frozen at this revision.

=====================  ==========  ==========  ==================================================
Ports                  Min, ns     Max, ns     Binding instance in run f03
=====================  ==========  ==========  ==================================================
``beam_*``             0.0         2.5         ``u_partition3`` max, ``u_partition0`` min
``elem_*``             0.0         4.4         ``u_partition3`` max, ``u_partition1`` min
``tlm_*``              -0.2        2.0         ``u_partition3`` max, ``u_partition1`` min
``ring_in_*``          0.0         18.0        ``u_partition2`` max, ``u_partition0`` min
``ring_out_*``         0.0         18.0        ``u_partition1`` max, ``u_partition3`` min
``scan_in*``           0.0         3.5         ``u_partition0`` max, ``u_partition3`` min
``scan_out*``          0.0         3.2         ``u_partition1`` max, ``u_partition3`` min
``scan_en``            0.05        6.0         ``u_partition1`` max, shift mode only
``scan_mode``          0.05        2.0         held constant in every mode, no path
=====================  ==========  ==========  ==================================================

The revision, group by group, with the flat figure that drove it (worst over the four
instances, both modes and both corners):

==============  ==============  ==============  =========================  ============================================
Ports           Before, ns      After, ns       Run f03, ns                Margin kept
==============  ==============  ==============  =========================  ============================================
``beam_*``      0.05 to 2.0     0.0 to 2.5      0.054 to 2.174             0.33 late for the top's reclose, 0.054 early
``elem_*``      0.0 to 3.9      0.0 to 4.4      0.115 to 4.121             0.28 late, 0.115 early
``tlm_*``       0.0 to 2.0      -0.2 to 2.0     -0.120 to 1.445            0.08 early, the top's counters being clocked
                                                                           up to 0.23 ns after the partitions
``ring_in_*``   0.05 to 18.0    0.0 to 18.0     0.038 to 3.450             0.038 early, the ring period leaves 14 ns late
``ring_out_*``  0.0 to 18.0     unchanged       0.335 to 3.631             inside the budget
``scan_in*``    0.05 to 2.0     0.0 to 3.5      0.098 to 3.213             0.29 late, 0.098 early
``scan_out*``   0.0 to 2.0      0.0 to 3.2      0.121 to 2.857             0.34 late, 0.121 early
``scan_en``     0.05 to 2.0     0.05 to 6.0     0.308 to 5.534             0.47 late against the 40 ns shift period
``scan_mode``   0.05 to 2.0     unchanged       no path                    constant in every mode
reset bound     3.0 and 10.0    unchanged       2.221 (top's share)        0.28 ns of setup slack to the synchronizer
==============  ==============  ==============  =========================  ============================================

For an output, the flat figure is the time that the top needs after the partition's
mean clock edge, so a negative minimum (``tlm_*``) means that the top needs the output held
past the edge. ``scan_en`` is held low in ``func`` and timed only in ``shift``. Its f03
figure came from a top-level tree that no mode timed, because the partition's timing
models had no ``scan_en`` arcs, and the models now carry them.

The resets are asynchronous and carry a bound instead of a budget: 3.0 ns in ``func``, so
that with the top's own 3.0 ns every level's synchronizer sees a reset edge within one
``clk`` period, and 10.0 ns in ``shift``, where they bypass the synchronizers.

Inputs are driven as by an ``sg13g2_buf_4`` and outputs see 20 fF, one buffer input and
about 100 um of top wire. Crossings between ``clk`` and ``ring_clk`` are bounded to 7.0 ns
with their hold checks removed, since every one passes a ``sync_2ff`` or is a hold register
qualified by one.

RTL freeze
----------

The RTL is frozen at commit 95c5603, the last change that the first full pass called for
(the pulse store's SRAM write data taken only with a qualified ring write). From then on
an RTL change needs a reason from a report, a review or a failing test, and its commit
message names that reason.

Release 1.1
-----------

Release 1.1 adds the element mute of the interface document, register 0x0204 of each
partition, as a change on release 1.0's routed databases rather than a new
implementation. The frozen RTL stays in ``rtl/``; the change is ``eco/mute.patch``, applied
to a copy with the bench patch. Two flops and their decode sit in ``u_regs``, and the two
mute bits clear the words on the data side of ``u_element_out``'s output registers, so the
register-to-port paths that the element budget times are those of release 1.0.

In the layout the mute flops and their decode go beside the ring node and ``u_regs``, and
only the two mute nets cross the strip to the gating at the east end. The new flops join
the two ``clk`` scan chains whose equal share grows, on a nearby leaf of the ungated
``clk`` tree. The partition's abstract must stay release 1.0's, and its mean register
latency within 5 ps of release 1.0's at both corners, so that the top, whose clock was
aligned to that latency, keeps its netlist, placement and clock tree. Runs p17 to p19 and
t14 to t15 record the change.

Release 1.2
-----------

Release 1.2 adds groups of spare cells to both levels of release 1.1, so that a later fix can
be made in the metal layers alone. No function changes, and no start cell or start wire of
release 1.1 moves. The change is a stage on release 1.1's routed databases (``spare/``).

Each group holds 14 cells within a 20 um box of cell centres, named
``spare_<group>_<kind>``:

============  =====================  ======
Kind          Cell                   Count
============  =====================  ======
inv0, inv1    ``sg13g2_inv_2``       2
nand0, nand1  ``sg13g2_nand2_1``     2
nor0, nor1    ``sg13g2_nor2_1``      2
xor           ``sg13g2_xor2_1``      1
mux           ``sg13g2_mux2_1``      1
a21oi         ``sg13g2_a21oi_1``     1
o21ai         ``sg13g2_o21ai_1``     1
buf           ``sg13g2_buf_4``       1
flop          ``sg13g2_sdfrbp_1``    1
diode0/1      ``sg13g2_antennanp``   2
============  =====================  ======

Four ``sg13g2_tielo`` cells, ``spare_<group>_tie0`` to ``tie3``, drive the tie nets
``spare_<group>_low0`` to ``low3``. Every input is tied low through them, the flop's clock
and reset included, with at most eight loads a tie net, the Liberty fanout limit. Both
diodes hang on one tie net, since a metal-only change can add no diode of its own. No
output is connected. The design's own scan flop is ``sg13g2_sdfrbpq_1``. The spare flop is
``sg13g2_sdfrbp_1``, which has the same inputs and an inverted output besides.

A spare is unused while every input is on a tie net of its own group and no output drives
a load. A used spare keeps its name. A group is complete when all 14 cells are present and
unused, and its centre is the mean of their centres. Every check that treats spares uses
this definition, which ``spare/spares.tcl`` holds.

The groups stand on a regular grid over each region's logic cells, 200 um apart in the
partition and 250 um at the top, and each moves from its grid point to the nearest place
with room. The rules are:

* Every logic cell (not fill, tie, antenna or decap) lies within 250 um (partition) or
  300 um (top), Manhattan, of a complete group's centre. At the top the regions are taken
  from the floorplan: the north-west block, the west channel, the south margin, the area
  between ``u_partition3`` and the keep-out, the strip above the keep-out, the east channel
  and the north margin above ``u_partition0``, which holds ten of the top's cells. The
  partitions' clock feeds in the closed 29.5 um channels between partitions are left out
  by name, since no group can stand there.
* Each group's flop lies within 100 um of an ungated ``clk`` leaf buffer with room under
  the fanout limit, and of a reset buffer with a free load.
* A spare stands only where no routed wire or via crosses its shapes, and no Metal2 wire
  crosses a pin that its tie wiring uses.

The stage removes the fill, places and ties the groups, and routes only the tie nets in a
scratch session that holds every start net as special wiring. Their wiring is then copied
into the placed database, and the fill, GDS, views and latency files follow as in release
1.1. The partition's abstract must stay release 1.0's, and its mean register latency within
5 ps of release 1.0's.

Release 1.3
-----------

Release 1.3 holds a muted element's telemetry low. While bit j of register 0x0204 of
partition k is set, the four ``tlm_peak`` and ``tlm_drop`` bits of element 2k + j stay low,
so the top's peak and drop counters of that element stop (interface, Element mute). The RTL
change gates the data side of the eight telemetry output registers in ``dbf_element_out``
(``eco/telemetry.patch``, applied after release 1.1's patches). It is made in the metal
layers alone, with release 1.2's spares, on release 1.2's final partition (``metal/``). No
cell is added, removed, moved or resized, fill included.

Each function is a telemetry bit and not its mute bit. Every spare input is tied low, so a
function takes either a group's ``mux2`` (S on the mute bit, A0 on the telemetry bit, A1
left on its tie) or an inverter and a NOR-type cell (a ``nor2``, or the ``a21oi`` with A1
and A2 joined). An ``inv_2`` or a ``nand2`` with joined inputs serves as the inverter. A
group thus gives four functions, and the eight take two groups.

The mute registers stand about 1.1 mm east of the telemetry registers, and a register
output drives at most 0.3 pF, which a 1.1 mm wire alone nearly takes. The group nearer the
mute registers therefore takes its mute bit straight from its register and repeats the other
bit through its ``buf_4`` to the second group. The stage chooses the pair as follows:

* Only groups whose removal, alone and together, leaves every logic cell within 250 um of
  a complete group are taken, and pairs are tried in order of their summed distance from the
  telemetry registers.
* Every pin that the change connects, outputs included, must be clear of the Metal2 of
  every net that stays held, tie nets included, since the router picks access points
  without seeing held wiring. A spare whose pin is covered is not used.

The stage rewires the chosen spares and the registers' D pins, lists the changed nets from
the connectivity against release 1.2, and routes only them in a scratch session that holds
every other net as special wiring. Their wiring is spliced into the database, which the
router's own check and the antenna check then read. A spacing violation in the spliced
database becomes an obstruction for the changed nets in the next round, and a net that
breaks an antenna rule takes a diode of its group, which changes the list. Once a round is
clean, the list is written again and compared with the trial's, and the change is routed
for the record and extracted. The fill, GDS, views and latency files follow as in release
1.2. The partition's abstract must stay release 1.0's, and its mean register latency within
5 ps of release 1.0's.

The top's own layout does not change. Release 1.2's final top is written again as a new
database by ``metal/top.tcl`` and streamed with the release 1.3 partition's GDS.

Release 2.0
-----------

Release 2.0 is a new base at both levels, built from the RTL through the whole flow. Its
RTL is release 1.3's with clock gates on register groups that change on few cycles
(``v2/power.patch``, applied after release 1.3's patches). The target is sign-off's
``power_mw`` of the whole design at the workload run, at most 218.2 mW, which is 10% below
release 1.3's 242.49 mW (run t24). Function, latency, throughput and every budget stay as
in release 1.3.

Power of release 1.3
~~~~~~~~~~~~~~~~~~~~

``scripts/power_split.tcl`` and ``scripts/power_breakdown.py`` break sign-off's power down
from its own runs p31 and t24, with the workload's activity. A register's clock-pin share
is its internal power with every other pin held still. The top's figure holds each
partition instance at the partition's own 53.22 mW.

==================  ==============  ==============
Class               Partition (mW)  Top's own (mW)
==================  ==============  ==============
clock network       28.56           27.80
registers           2.07            0.63
combinational       6.24            1.18
SRAM macros         16.33           0
leakage             0.01            0.01
total               53.22           29.62
==================  ==============  ==============

The whole design is 4 x 53.22 + 29.62 = 242.49 mW. The clock network is over half of each
level, and most of it is the clock pins of registers whose value seldom changes. The two
delay SRAMs take 8.16 mW each, since each is written and read every cycle.

=====================================  ===========  =========  ==============  ==================
Register group                         Bits         Changes a  Clock network   Kept as
                                                    cycle      (mW)
=====================================  ===========  =========  ==============  ==================
each generator, iterations 1 and 2     268 + 268    see below  2.43 + 2.39     measure 1
held copies and pulse write data       448 + 64     0.0004     about 4.9       measure 2
valid delay, iterations 1 and 2        135 + 135    0.0001     about 2.3       measure 3
ring node read hold (partition)        64           0          about 0.6       not kept
telemetry counters (top)               816          0.00002    9.08            measure 4
=====================================  ===========  =========  ==============  ==================

The clock network of a group counts its registers' clock pins and the tree cells that clock
mostly its registers. Each generator of the workload holds a pulse in 12.2% (iteration 1)
and 13.0% (iteration 2) of the cycles. ``u_pulses`` takes 0.010 mW, because it has been
enabled only for the generators' fetches, the reloads and ring accesses since release 1.0,
so the pulse SRAM's reads offer nothing to recover.

OpenSTA reports 9 loads on ``u_ring_node.address_hold[2]_reg/Q`` (net ``cmd_address[2]``)
in releases 1.1 to 1.3, against Liberty's fanout limit of 8, while sign-off's electrical
check passes it. The ninth load is ``ANTENNA_15``, an ``sg13g2_antennanp`` diode that release
1.1's antenna repair put on the net, and sign-off's fanout count leaves antenna diodes out.
The other eight are the six loads that the net has in release 1.0 and release 1.1's mute
inverter and NOR gate (``eco_mute_9``, ``eco_mute_190``).

Power measures
~~~~~~~~~~~~~~

Each kept measure is a clock gate (``clock_gate``, the kit's ``sg13g2_slgcp_1``) ahead of a
register group, opened by the group's own enable and by ``scan_en``. Port registers and the
flops that capture SRAM outputs stay ungated. The expected savings are the groups' clock
network shares times the fraction of cycles that the gate is closed.

==  ===========================================  ============================  ===============
#   Measure                                      Gate opens                    Expected saving
==  ===========================================  ============================  ===============
1   every register of each generator             allocation to 2 cycles after  4.2 mW a
                                                 the last tap                  partition
2   each iteration's held copies, and the pulse  update of that iteration's    4.9 mW a
    SRAM's write data                            copies, a ring write          partition
3   each iteration's valid delay                 a stage differs from the      2.2 mW a
                                                 input valid                   partition
4   each telemetry counter (top)                 its event or its clear        8.9 mW
==  ===========================================  ============================  ===============

Together they are expected to save 4 x 11.3 + 8.9 = 54 mW, to about 188 mW. The plan's
other candidates are not taken:

* Pulse SRAM enables. ``u_pulses`` is already enabled only as the enable rules below state.
* Balancing pads at the top. The 401 tree pads and 31 alignment pads on ``clk`` take
  1.74 mW, 0.7% of the total, and replacing them changes the tree that the flat margins of
  27 to 43 ps rest on.
* Downsizing. Combinational logic is 6.24 mW a partition and 1.18 mW at the top. Downsizing
  after routing saves a few percent of that, about 1 mW in all, at the cost of margin.
* The ring node's read hold. Its gate needs a test enable in ``ring_node``, which both
  levels share, for about 0.6 mW a partition.

The datapath registers (beamformer, detector, delay line data) change on 5 to 10% of the
cycles at the workload, since gaps travel as zeros. Gating them by the valids would change
what gaps carry through the iterations, so it is left for a later release.

Enable rules
~~~~~~~~~~~~

A gate that stays open gives release 1.3's function with more power, so each gate has a
rule, stated at the clock gate's output. Every rule holds while ``scan_en`` is low and the
level's core reset is released. With ``scan_en`` high every gate is open, and during reset
every gate with a reset register behind it is open, so that its registers clear when the
reset shows no falling edge in simulation.

============================================  ==============================================
Gate                                          Passes a rising edge at the end of cycle c only if
============================================  ==============================================
``u_clock_gate`` of each generator            the generator was allocated (``start`` high) in
                                              one of cycles c - 257 to c
``u_held1_gate`` (``u_held2_gate``) of        ``u_pulses`` was enabled in cycle c - 2 to read
``u_pulse_store``                             or write one of the five held words (0, 1, 16,
                                              17 and 18) of iteration 1's (2's) shape
``u_wdata_gate`` of ``u_pulse_store``         ``u_pulses`` is written in cycle c + 1
``u_valid_gate`` of each delay line           a bit of ``valid_delay`` differs from the
                                              iteration's input valid in cycle c
``g_counter[k].u_clock_gate`` of              counter k's partition bit (or overrun or early
``u_telemetry`` (top)                         strobe) was high at ``u_telemetry``'s input in
                                              cycle c - 1, or counter k is cleared in cycle c
============================================  ==============================================

A pulse that is running when its iteration's shape register is written may fetch its
remaining words from either shape, so the ``u_pulses`` rule below allows both.

A generator allocated in cycle a holds its pulse in cycles a + 1 to a + 255 (phases 0 to
254) and flushes its tap and product registers in the two cycles after it, so its gate
passes the edges that end cycles a to a + 257 and no other. Conversely, each gate passes
every edge on which a register behind it would change, which the locked runs show, since a
missed edge changes the outputs.

``u_pulses`` is enabled (its wrapper's ``enable`` high in cycle c) only if cycle c - 1 is
one of these:

* the slot of a generator that holds a pulse and has a fetch granted in it,
* a free slot (see Pulse SRAM schedule) in which a ring access to a pulse word is taken,
* a free slot in which a reload step of a held word is taken, after ``rst_n`` or after a
  write to a pulse shape register.

So ``u_pulses`` is never enabled for the slot of an idle generator. The reload still takes
five free slots for each iteration, and a ring access still waits at most one frame.

Release 2.1
-----------

Release 2.1 is a 150 MHz speed grade of release 2.0. ``clk`` runs at 6.666 ns and every
function stays release 2.0's, cycle for cycle, but for the dwell repair (see Dwell switch
and prefetch), and the same locked bench judges it with the speed grade's cases
(``tests/cases/150mhz``). The ring, the scan shift, the top's port delays, the floorplan
and the partition's abstract stay as in release 2.0. The power goal is 226.7 mW at the
workload, release 2.0's 197.19 mW scaled to 150 MHz plus 5%.

At 6.666 ns every path loses 0.633 ns against release 2.0. In the trial (runs p36 and t30)
the partition's worst paths, a generator's and the beamformer's products, kept +0.006 and
+0.097 ns at the tree stage and are limited by their own logic. The top's worst paths lose
up to 0.38 ns to the offsets between its units and its late gated branches. The speed
grade rebuilds both trees at their cause, and changes the RTL only where the routed layout
cannot close a path.

Partition budgets at 150 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets were derived for 6.666 ns from release 2.0's flat timing (run f13) and the
trial's partition paths (run p36). The top's share of a port path is a time after the
partition's mean clock edge and does not depend on the period, so the budgets of release
2.0 hold for the top. The partition's own share then has 0.633 ns less, which the trial
shows it can afford on every port. Only the telemetry maximum moves, since f13 left it
62 ps and release 2.0's run t27 read 2.156 ns on another placement. The crossing bound
between ``clk`` and ``ring_clk`` becomes 6.446 ns, one period less the setup uncertainty.

=====================  ==========  ==========  =====================  =========================
Ports                  Min, ns     Max, ns     Run f13, ns            Run p36 partition slack, ns
=====================  ==========  ==========  =====================  =========================
``beam_*``             0.0         2.5         0.027 to 1.487         0.413
``elem_*``             0.0         4.4         0.123 to 3.906         0.555
``tlm_*``              -0.2        2.6         -0.132 to 1.938        3.105 at 2.0
``ring_in_*``          0.0         18.0        inside the budget      not limiting
``ring_out_*``         0.0         18.0        inside the budget      not limiting
``scan_in*``           0.0         3.5         inside the budget      not limiting
``scan_out*``          -0.1        3.2         0.051 to 2.609         0.241
``scan_en``            0.05        6.0         0.744 to 5.318         shift mode only
``scan_mode``          0.05        2.0         no path                constant in every mode
=====================  ==========  ==========  =====================  =========================

Against release 2.0 two budgets change, the second in the one revision from the speed
grade's first flat run (f14, on runs p37 and t31), and the reset bound is shared between
the levels:

==================  ==========  ==========  ===================================================
Ports               Before, ns  After, ns   Slack that drove it
==================  ==========  ==========  ===================================================
``tlm_*`` max       2.0         2.6         f13 kept 0.062 ns, t27's layout read 2.156 ns; the
                                            partition keeps 2.5 ns of its own share at 2.6
``scan_out*`` min   0.0         -0.1        f14 needs ``u_partition3``'s outputs held 0.047 ns
                                            past the edge in ``func`` at slow; the minimum
                                            keeps 0.053 ns below that
reset bound         3.0 at      0.6 in the  f17 missed the 3.0 ns bound to ``u_partition3``'s
                    each level  partition,  ring reset synchronizer by 0.218 ns, the top's part
                                2.4 to its  alone taking 2.773 ns
                                pins
==================  ==========  ==========  ===================================================

The reset bound runs from the top's reset ports to every level's synchronizers: 3.0 ns in
``func`` and 10.0 ns in ``shift``, where the resets bypass the synchronizers and reach every
register. Each level takes a share. The partition bounds its reset pins to 0.6 ns in
``func`` and 5.0 ns in ``shift`` (run p40 reached its synchronizers in at most 0.49 ns and
every register in 3.85 ns), and the top bounds its ports to the partitions' reset pins to
the rest, 2.4 ns and 5.0 ns. The partition's timing views carry no check on ``rst_n`` and
``ring_rst_n``, since the check folded the partition's path and its clock latency into the
top's bound, so that the top's share ends at the pin. Flat timing holds the whole path to
the bound.

The set is now frozen for the speed grade.

Clock trees at 150 MHz
~~~~~~~~~~~~~~~~~~~~~~

The partition's tree stage (``v21/cts.tcl``) keeps release 2.0's, with one step after the
tree builder (``v21/cts_balance.tcl``). The builder's delay buffers and macro tree are
removed, and each clock gate and each SRAM is fed from the register tree through a tap at
the point where the gate's registers come out level with the ungated ones, or the SRAM
about 0.5 ns ahead of them. Leaves more than 0.1 ns from their tree's mean and registers
more than 300 um from their driver are fed again from a better point. SRAM capture flops
stay on the ungated tree, so they are clocked after their macro.

Those feeds are balanced on placement estimates, which missed the routed arrivals by up to
0.15 ns a group (run p37). A clock balance after routing (``v21/clock_eco_plan.tcl`` and
``v21/clock_eco.tcl``) therefore times every ``clk`` buffer at three sizes on the extracted
database and resizes trunk, feed and leaf buffers until both corners' means come to release
1.0's and the skew below 0.23 ns. It runs three rounds, each planned on the routed result of
the one before, since rerouting a round's resized leaves moved the mean by up to 6 ps from
its plan (run p39). A larger trunk buffer moves the slow corner much more than
the fast one, and a smaller leaf moves both in their usual ratio, so the two corners can be
set apart. The same stage feeds the ring reset synchronizer's halfway buffer from a
``ring_clk`` net whose arrival brings the synchronizer to that clock's mean.

The top's register tree (``v21/top_tree.tcl``) is built twice. The first build measures each
gate's own delay with its leaf buffers, and the second hangs each gate at the tree height
whose ungated delay matches it. The north-west block and the west channel with the south
margin get a tree each from the port. Leaves take at most seven registers, so that every
leaf keeps one load for a metal change, and early units are padded to the register-weighted
mean. The partitions' feeds and the clock alignment after routing are release 2.0's.

Spares at 150 MHz
~~~~~~~~~~~~~~~~~

The top's spare stage (``v21/top_spares.py``) lays each region's grid over the region's whole
area, with the fewest points whose grid cells reach no farther than 250 um from their centre,
so that the repeaters that the route stage's repair adds where placement left no cell stay
within the 300 um cover. It then adds tied groups at points along every feed path that the
settings fix and that the grid leaves farther than 240 um from a group, so that the feed
buffers and pads that the tree and the alignment place later stay within the cover too. Repair at the top's tree stage
runs with the closed channels between partitions as hard blockages. The tied groups stand
under the flop rule's pending key, as the other groups outside register regions do.
