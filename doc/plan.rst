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
selected pulse shape p[0..127] and G pulse generators (G = ``GENERATORS`` = 2) shared by
the two elements of the partition. The description below is per element, with n the
element's sample index. Samples with their valid low (gaps) travel as zeros and are
processed like any other sample, but are never detected as peaks.

Detector path. The detector sees the corrected sample

* c(n) = sat(x(n) - sum over active pulses g with 3 <= n - n_g <= 8 of
  round(s_g * p[64 + n - n_g], 15), 16), for I and Q separately,

where n_g is the sample at which pulse g was allocated for this element and s_g its
complex scale. Only the main-lobe taps 67 to 72 are subtracted on this path.

Magnitude. m(n) = max(|ci|, |cq|) + (min(|ci|, |cq|) >> 1), with |-32768| = 32768.

Decision. Sample n is a peak if it is valid, m(n) > T, and no generator was allocated to
this element in this iteration at samples n-1 or n-2. The rule decides on sample n alone,
without waiting for sample n+1.

Allocation. A peak takes the lowest-numbered free generator. If none is free the peak is
dropped: the element's ``tlm_drop`` bit pulses and nothing else happens. Otherwise the
``tlm_peak`` bit pulses. A generator is busy for exactly 256 cycles: one allocated at the
decision cycle t can be allocated again at a decision cycle t + 256 or later, for either
element. The decision cycle of element 2k's sample n is two cycles before that of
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
applies all 128 taps. Saturation is applied to the corrected sample on both paths before
it is registered, compared or written to the next delay line.

Element output
--------------

The element output is (sat(round(yi, 4), 12), sat(round(yq, 4), 12)) of iteration 2's
output.

Dwell sequencer
---------------

The sequencer holds a table of 128 dwell indices and the last index L. After reset its
position is 0 and the active dwell is table[0]. An accepted strobe moves the position to
(position + 1) if it is below L, else to 0, and the active dwell becomes table[position].
``beam_dwell_next`` carries table[next position] to the partitions at all times, so that
each partition fetches the pending dwell's two weight words into shadow registers before
the strobe and swaps them in on the strobe sample. After ``rst_n`` every partition starts
with dwell 0 active and fetches the pending dwell.
