Mountaineer-DBF interface
=========================

This document gives everything that can be seen at the ports and in the registers of
``dbf_top`` and ``dbf_partition``. The numerical processing behind the ports is described
in the plan. Bit 0 is the least significant bit of every field. All samples are two's
complement.

Top-level ports
---------------

========================  =====  ====  ==========  ========================================
Port                      Dir    Bits  Clock       Function
========================  =====  ====  ==========  ========================================
``clk``                   in     1                 core clock, 137 MHz
``rst_n``                 in     1                 core reset, active low
``beam_valid``            in     1     ``clk``     a beam sample is on ``beam_data``
``beam_data``             in     80    ``clk``     four beams, 10-bit I and Q each
``beam_dwell``            in     1     ``clk``     dwell-switch strobe, travels with the sample
``elem_valid``            out    1     ``clk``     an element sample is on ``elem_data``
``elem_data``             out    192   ``clk``     eight elements, 12-bit I and Q each
``ring_clk``              in     1                 register ring clock, 25 MHz
``ring_rst_n``            in     1                 ring reset, active low
``ring_in_valid``         in     1     ring_clk    ring byte valid
``ring_in_data``          in     8     ring_clk    ring byte
``ring_out_valid``        out    1     ring_clk    ring byte valid
``ring_out_data``         out    8     ring_clk    ring byte
``scan_en``               in     1                 scan shift enable
``scan_mode``             in     1                 scan test mode, bypasses the reset synchronizers
``scan_in``               in     25                scan chain inputs
``scan_out``              out    25                scan chain outputs
========================  =====  ====  ==========  ========================================

Beam b occupies ``beam_data[20b+19:20b]``, with I in the low ten bits and Q in the high ten.
Element e occupies ``elem_data[24e+23:24e]``, with I in the low twelve bits and Q in the
high twelve. ``elem_data`` holds its last value while ``elem_valid`` is low.

Scan chains ``scan_in[5k+4:5k]`` and ``scan_out[5k+4:5k]`` belong to ``u_partition<k>``
(bits 0 to 3 of each group are ``clk`` chains, bit 4 the ``ring_clk`` chain). Bits 20 to 23
are the top's own ``clk`` chains and bit 24 its ``ring_clk`` chain. Until scan is inserted
every ``scan_out`` bit is driven low.

Partition ports
---------------

Every partition port is registered at the partition boundary.

=======================================  =======  ====  ============  ====================================
Port                                     Dir      Bits  Clock         Function
=======================================  =======  ====  ============  ====================================
``clk``, ``rst_n``                       in       1                   as at the top, ``rst_n`` unsynchronized
``beam_valid``                           in       1     ``clk``       gained sample valid, even phase only
``beam_data``                            in       80    ``clk``       gained beams, 10-bit I and Q
``beam_dwell``                           in       1     ``clk``       dwell strobe, with its sample
``beam_dwell_next``                      in       7     ``clk``       dwell that the next strobe selects
``elem_valid``                           out      1     ``clk``       element pair valid
``elem_data``                            out      48    ``clk``       element 2k in bits 23:0, 2k+1 in 47:24
``tlm_peak``                             out      4     ``clk``       one-cycle pulse per allocated peak
``tlm_drop``                             out      4     ``clk``       one-cycle pulse per dropped peak
``ring_clk``, ``ring_rst_n``             in       1                   as at the top, ``ring_rst_n`` unsynchronized
``ring_in_valid``, ``ring_in_data``      in       1, 8  ``ring_clk``  ring input
``ring_out_valid``, ``ring_out_data``    out      1, 8  ``ring_clk``  ring output
``scan_en``, ``scan_mode``               in       1                   as at the top
``scan_in``, ``scan_out``                in, out  5                   four ``clk`` chains, then the ``ring_clk`` chain
=======================================  =======  ====  ============  ====================================

``beam_dwell_next`` changes at most every second cycle. A strobe swaps in the dwell that
``beam_dwell_next`` carried five cycles before the strobe sample at the partition ports,
and the partition has fetched both of its words by then.

The telemetry bits are ordered {iteration 2 element 2k+1, iteration 2 element 2k,
iteration 1 element 2k+1, iteration 1 element 2k}, bit 0 last in that list.

Beam input
----------

A sample is taken in every cycle in which ``beam_valid`` is high. The nominal rate is one
sample every second cycle. The block processes samples on its even phase, one sample per
two cycles, through a one-sample alignment register:

* a sample that arrives while a waiting sample is still in the alignment register is
  dropped, and the input overrun counter is incremented, so no sample waits more than one
  cycle;
* any other sample that arrives in the cycle before an even-phase cycle goes straight to
  the gain stage;
* any other sample that arrives in the cycle before an odd-phase cycle waits one cycle in
  the alignment register;
* the ``beam_dwell`` strobe of a dropped sample moves to the next accepted sample and
  merges with that sample's own strobe.

With samples on alternate cycles nothing is dropped, whichever phase they take. With
samples on every cycle, every second one is dropped. After a phase slip (samples at cycles
0, 2, 4, 7, 9, 11) no sample is dropped, and the samples after the slip take one cycle more.

The phase bit toggles in every cycle from the top's reset release. A sample taken at an
odd-numbered edge, counted as in First transfer after a reset, waits one cycle in the
alignment register, so the sample of edge 67 (65 with ``scan_mode``) takes 286 cycles.
Samples are not accepted (they are ignored and not counted) while ``rst_n`` is asserted and
for 64 cycles after the top's synchronized reset is released, while the partitions reload
their register copies of SRAM words.

Dwell strobes
-------------

``beam_dwell`` on an accepted sample steps the dwell sequencer (see the register map) and
makes the new dwell's weights active from that sample on, in all eight elements. Strobes
must be at least 4 accepted samples apart. A strobe that follows the previous accepted
strobe by fewer than 4 accepted samples is ignored (the dwell does not change) and the
early-strobe counter is incremented. The first strobe after reset is always accepted.

Element output
--------------

``elem_valid`` is high for one cycle per processed sample, so at most every second cycle,
and all eight elements are updated together. The latency from a sample on the beam ports
to its elements on the element ports is 285 cycles for a sample that goes straight to the
gain stage, and 286 cycles for one that waits in the alignment register. It is the same
for all eight elements.

Each partition's output stage takes element 2k's sample one cycle before element 2k+1's
and holds it. It loads both words of the pair into the output registers at the ``clk``
edge that takes element 2k+1's sample, and the pair is on ``elem_data`` from that edge on,
with ``elem_valid`` high until the next edge.

Element mute
~~~~~~~~~~~~

Bit j of register 0x0204 of node k + 1 mutes element 2k + j. A muted element's word on
``elem_data`` is zero, I and Q. In release 1.1 nothing else changes: ``elem_valid`` keeps
its cadence, the latency stays 285 or 286 cycles on all eight elements, and the
cancellation iterations, their generators, ``tlm_peak``, ``tlm_drop`` and the top's peak
and drop counters work on the unmuted signal exactly as with the bit clear. A peak of a
muted element still takes a generator, so a peak of its partner that finds no free
generator is still dropped. Release 1.3 also holds a muted element's telemetry low (see
Telemetry of a muted element).

The mute bits are applied as a pair is loaded into the output registers, so both words of
a pair see the same value, the one that the register holds in the cycle before the load
edge. A write to 0x0204 reaches the register as follows, with ``clk`` edges counted as in
Register ring:

1. The write reaches the partition registers at edge 3, and the mute register takes the
   new value at edge 4.
2. The pair loaded at edge 4 still has the old value. Every pair loaded at edge 5 or later
   has the new one.

A write that sets a bit mutes the element from the first pair loaded after edge 4. A write
that clears it leaves the pair loaded at edge 4 muted, and the next pair is the first
unmuted one. The register changes two ``clk`` cycles before the node's ``clk`` side raises
its acknowledge, so every pair loaded after the write's handshake ends has the new value.

Telemetry of a muted element
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.3 a muted element reports no peaks and no drops. While bit j of 0x0204 of
node k + 1 is set, the four telemetry bits of element 2k + j, ``tlm_peak`` and
``tlm_drop`` of both iterations, stay low at the partition ports, and the top's peak and
drop counters of that element stop. The mute bits act on the data side of the telemetry
output registers, in the same way as on the element words. The telemetry bits loaded at
the ``clk`` edge that writes the register (edge 4 in the list above) follow the old value,
and every later load follows the new one. Release 1.1 counts a muted element's peaks and
drops as if the bit were clear.

Nothing else changes from release 1.1. The cancellation still runs on a muted element, and
the element words, ``elem_valid``, the latency, the other elements' counters and the ring
behave as before. A core reset clears the register, so counting resumes after ``rst_n``
until 0x0204 is written again.

A peak or drop is decided long before its sample leaves the block. Its telemetry bit is
loaded ahead of the output pair that carries the sample by the number of cycles below.

=====================  ===========================  ==========================================
Iteration              Element                      Telemetry load before the pair's load
=====================  ===========================  ==========================================
1                      2k                           269 cycles
1                      2k + 1                       268 cycles
2                      2k                           133 cycles
2                      2k + 1                       132 cycles
=====================  ===========================  ==========================================

Two effects follow, and you must allow for both when you read the counters.

* Around a mute change, the samples whose telemetry was loaded before the write's edge
  and whose pair is loaded after it are counted under the other state. These are about
  134 samples of the element for iteration 1 and about 66 for iteration 2. After a write
  that sets the bit, their words are zero while their peaks were counted. After a write
  that clears it, they are transmitted while their peaks were not counted.
* A muted element's peaks still take its iteration's generator, as in release 1.1, so
  that the element comes back clean when its mute is cleared. With one generator an
  iteration, a peak of the other element of the pair that finds the generator taken is
  dropped and counted as that element's drop, while the peak that took the generator is
  counted nowhere. Such drops have no cause that the counters show.

Register ring
-------------

The ring is eight bits wide with a valid and is clocked by ``ring_clk``. It passes through
five nodes in this order: node 0 in the top (the head), then ``u_partition0`` to
``u_partition3`` (nodes 1 to 4), and back through the top to ``ring_out_*``. The head adds
two ``ring_clk`` cycles, each partition two, and the return path one, so a byte leaves
``ring_out_data`` 11 cycles after it entered ``ring_in_data``.

A frame is 21 bytes with ``ring_in_valid`` high on each. Consecutive frames may follow
with no gap. A byte with ``ring_in_valid`` low between frames is ignored, and valid low
inside a frame is not allowed (the frame is then broken off and the node waits for the
next byte with valid high as the start of a frame). ``ring_rst_n`` clears ``ring_out_valid``
and ``ring_out_data``, and ``ring_out_data`` stays 0 until the first byte after the reset
leaves the ring. This holds when ``ring_in_data`` is 0 whenever ``ring_in_valid`` is low,
because the nodes pass the data of idle cycles along unchanged.

=======  =================  ==============================================================
Byte     Field              Meaning
=======  =================  ==============================================================
0        hop                decremented by every node; the node that receives 0 executes
1        command            bit 7: 1 write, 0 read; bits 6:0 are passed unchanged
2        address high       register or word address within the node, bits 15:8
3        address low        bits 7:0
4 - 11   write data         64 bits, least significant byte first; passed unchanged
12 - 19  read data          replaced by the target on a read that is executed
20       status             the target ORs in bit 0 (executed) or bit 1 (refused)
=======  =================  ==============================================================

Every node decrements the hop byte modulo 256 as it passes, so a frame sent with hop h is
executed by node h and leaves the ring with hop h-5. A frame sent with a hop of 5 or more
passes through unexecuted. Registers narrower than 64 bits take the low bits of the write
data and return zeros in the upper bits of the read data.

A node hands each frame to its ``clk`` domain by a four-phase request and acknowledge
handshake. Reads are requested when byte 3 has been received and writes when byte 11 has
been received. The ``clk`` side answers within 12 ``clk`` cycles, so at 137 MHz a
handshake finishes within six ``ring_clk`` cycles and back-to-back frames to one node are
all executed.

The timing of a register access is given in ``clk`` edges counted from its request. Count
``ring_clk`` edges from the one at which ``ring_in_*`` takes byte 0 of the frame. Node h
raises the request of a read at edge 2h + 4, after taking byte 3, and that of a write at
edge 2h + 12, after taking byte 11. ``clk`` edge 1 is the first rising edge of ``clk``
after that ``ring_clk`` edge, and the request leaves the node's synchronizer at ``clk``
edge 2. If the ``ring_clk`` edge comes less than a setup time before ``clk`` edge 1, the
synchronizer may take the request one edge later, and every later edge moves by one.

The node refuses a frame (status bit 1, read data passed unchanged) if at byte 1 its
``clk`` domain is in reset or the previous handshake has not finished, or if the ``clk``
side has not acknowledged the request by the time the read data (byte 12, reads) or the
status byte (byte 20, writes) reaches the node. Status bit 0 is set only when the ``clk``
side has acknowledged. A write is performed exactly once or not at all. A refused write
whose request had already reached the ``clk`` side may still be performed once, with the
frame's own address and data, and never on another word.

Resets
------

``rst_n`` resets the ``clk`` domain of every level and ``ring_rst_n`` the ``ring_clk``
domain. ``rst_n`` is synchronized in both edges in each level, so the ``clk`` domain enters
reset two to three cycles after ``rst_n`` falls and leaves it two to three cycles after it
rises. This lets an SRAM access that is under way complete. ``ring_rst_n`` is asserted
asynchronously and released through a two-flop synchronizer.

Both resets must be held low for at least 8 ``ring_clk`` cycles (320 ns). That covers a
full handshake on the slower clock. In ``clk`` cycles the minimum is 320 ns rounded to the
nearest whole cycle of the speed grade's clock:

===========  =============  =======================  ===========================
Speed grade  ``clk``        ``rst_n`` low at least   ``ring_rst_n`` low at least
===========  =============  =======================  ===========================
137 MHz      7.299 ns       44 ``clk`` cycles        8 ``ring_clk`` cycles
150 MHz      6.666 ns       48 ``clk`` cycles        8 ``ring_clk`` cycles
===========  =============  =======================  ===========================

========================  ===============================================================
Reset                     Effect
========================  ===============================================================
``rst_n`` alone           ``clk``-domain registers, counters and pipelines cleared,
                          registers to their reset values, ``elem_valid`` low and
                          ``elem_data`` zero until the first pair after the reset. The
                          mute register is cleared, so every element transmits again
                          until 0x0204 is written. SRAM contents are kept. Frames for a
                          ``clk`` domain in reset are refused. After release the
                          partitions reload the active and pending weights, the pulse
                          head words and the main-lobe taps from the SRAMs, and beam
                          samples are ignored for 64 cycles.
``ring_rst_n`` alone      ring nodes cleared; a frame in flight is lost. A write that the
                          ``clk`` side had already taken completes; none is half done.
                          ``clk``-domain registers (the mute register among them) and
                          traffic are not affected.
both                      both of the above
========================  ===============================================================

A partition ignores ``beam_valid`` until its own reload has ended. It takes its first
sample at most 20 cycles after its synchronized reset release with one generator, 28 with
two and 52 with three.

First transfer after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Count the rising edges of a reset's own clock from its release, with edge 1 the first
rising edge after the reset pin rises. A port takes a byte or a sample at edge k when it
captures the value driven in the cycle that ends with edge k. The counts below hold when
the pin rises at least a setup time before edge 1, for example with the falling edge of
the clock. A release closer to edge 1 may be seen one edge later, and every count then
moves by one edge.

==============  =================  =====================  =====================  ==============
Reset released  Port               Ignored up to edge     First taken at edge    ``scan_mode``
==============  =================  =====================  =====================  ==============
``ring_rst_n``  ``ring_in_*``      2                      3                      1
``rst_n``       ``beam_*``         66                     67                     65
==============  =================  =====================  =====================  ==============

The ring synchronizer takes the released pin at edge 1 and passes it on at edge 2, so the
nodes leave reset after edge 2 and the head takes its first byte at edge 3. Every level
releases its nodes at the same edge, so a partition never sees a byte that the head did
not take. A frame whose first byte is driven for edge 2 loses that byte. The head then
takes the command byte as the hop of a frame one byte short, so a command byte of 5 or
more passes every node unexecuted.

The ``rst_n`` synchronizer releases the ``clk`` domain after edge 2. The top then ignores
samples at the 64 edges 3 to 66 while the partitions reload, and takes the sample driven
for edge 67. With ``scan_mode`` high both synchronizers are bypassed, so the nodes take a
byte from edge 1 and the top ignores the samples of edges 1 to 64.

After ``rst_n`` rises, a node executes frames for its ``clk`` side again once it sees that
side out of reset. It sees this at the second rising edge of ``ring_clk`` after ``clk``
edge 3. A frame whose byte 1 the node takes at that ``ring_clk`` edge or later is executed,
and a frame whose byte 1 it takes earlier is refused. Node h takes byte 1 at 2h + 1
``ring_clk`` edges after byte 0 is taken at ``ring_in_*``.

Register map
------------

Addresses are 16-bit word addresses within a node. Data is up to 64 bits.

Node 0, the top (``dbf_top``):

==============  ====  =====  =============  ==============================================
Address         Bits  Reset  Access         Function
==============  ====  =====  =============  ==============================================
0x0000-0x007F   7     0      read, write    dwell table entry 0 to 127
0x0080          7     0      read, write    last table index (the sequence length less 1)
0x0081          7     0      read           sequencer position
0x0100-0x0103   24    0x400  read, write    beam 0 to 3 gain, I coefficient in bits 11:0,
                                            Q coefficient in bits 23:12 (reset is 1 + 0j)
0x0200-0x020F   24    0      read, clear    peak counters, index 2e + (iteration - 1)
0x0210-0x021F   24    0      read, clear    drop counters, index 2e + (iteration - 1)
0x0220          24    0      read, clear    input overrun counter
0x0221          24    0      read, clear    early-strobe counter
==============  ====  =====  =============  ==============================================

A write of any value to a counter clears it. Counters saturate at 0xFFFFFF. A peak or drop
is counted two ``clk`` cycles after the partition loads its telemetry bit. An input overrun
or an early strobe is counted at most four cycles after the edge at which its sample
arrives.

Nodes 1 to 4, the partitions (``dbf_partition``):

==============  ====  =====  =============  ==============================================
Address         Bits  Reset  Access         Function
==============  ====  =====  =============  ==============================================
0x0000-0x00FF   64    kept   read, write    weight SRAM, word 2d + j for dwell d and
                                            element 2k + j
0x0100-0x01FF   64    kept   read, write    pulse SRAM, word 32s + w for shape s, taps 4w
                                            to 4w + 3
0x0200          17    all 1  read, write    iteration 1 threshold (0x1FFFF)
0x0201          17    all 1  read, write    iteration 2 threshold (0x1FFFF)
0x0202          3     0      read, write    iteration 1 pulse shape
0x0203          3     0      read, write    iteration 2 pulse shape
0x0204          2     0      read, write    element mute, bit j mutes element 2k + j
                                            (see Element mute)
==============  ====  =====  =============  ==============================================

A weight word holds beam b's weight in bits 16b+15:16b, with I in the low byte and Q in the
high byte. A pulse word holds tap 4w + i in bits 16i+15:16i.

With edges counted as in Register ring, a write to a register takes effect at one ``clk``
edge between edge 2 of its request and the end of its handshake, and every sample that
reaches the register's unit after that edge uses the new value. Collisions gives further
rules for the weight and pulse SRAMs, the mute and pulse shape registers, the dwell table
and the last index. A read returns the value held at one ``clk`` edge between edge 2 of its request
and the end of its handshake.

Unlisted addresses read as zero. Writes to read-only registers and unlisted addresses are
ignored, and the frame comes back executed unless it is refused.

Collisions
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - Ring write to a weight word that is active
     - The SRAM and the active registers are written. Samples that enter the beamformer after the write's handshake ends use the new weight.
   * - Ring write to the pending dwell's weight word (already prefetched)
     - The SRAM and the pending registers are written, so the next strobe swaps in the new word.
   * - Ring write to weights during a prefetch read of the same word
     - The write is performed after the read, and the pending register takes the written value.
   * - Ring write to a pulse word held in the head or main-lobe registers
     - The SRAM and the held registers are written. Generators allocated after the handshake ends use the new taps. A generator that is already running keeps the words that it has fetched.
   * - Ring access to a pulse word
     - Waits for a free slot of the eight-cycle schedule, at most eight cycles.
   * - Ring access to a weight word during a prefetch
     - Waits for the prefetch, at most three cycles.
   * - Ring access to a weight word during the reload after ``rst_n``
     - Waits for the reload, at most five cycles.
   * - Strobe closer than 4 samples
     - Ignored and counted (see Dwell strobes).
   * - Ring write to the dwell table or the last index near a strobe
     - The strobe steps either to the position and dwell from before the write or to those from after it, the same in all eight elements, and 0x0081 reads the position that it stepped to. With ``clk`` edges counted from the write's request as in Register ring, a strobe on a sample that the top takes at edge 7 or earlier steps as before the write, and one on a sample taken at edge 10 or later as after it. At edges 8 and 9 it can step either way, depending on the sample's phase and on the edge at which the synchronizer takes the request.
   * - Peak with no free generator
     - Dropped: no pulse, ``tlm_drop`` pulses, and the sample stays as it is.
   * - Write to a pulse shape register
     - The iteration reloads its head and main-lobe registers and allocates no generator for 64 cycles. Peaks in that time are neither allocated nor counted.
   * - Ring write to the mute register
     - Performed without waiting. The pair loaded at the edge that writes the register keeps the old value, and every later pair has the new one, in both of its words (see Element mute).
   * - Ring write to the mute register at the load of a telemetry pulse (release 1.3)
     - A pulse of the muted element loaded at the edge that writes the register, or one edge before it, follows the old value. A pulse loaded one edge after it follows the new value. In release 1.1 the telemetry bits do not depend on the mute.
   * - Mute write during a dwell switch
     - Both take effect independently. The switch lands on its strobe sample in all eight elements, and the mute applies from its pair as above, whichever of the two comes first.
   * - Frame while the other side is in reset
     - Refused, status bit 1.
   * - Frame while a handshake is outstanding
     - Refused, status bit 1.
