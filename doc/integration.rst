Mountaineer-DBF integration notes
=================================

These notes are for you if you place ``dbf_top`` in the beamforming ASIC. The ports,
registers and ring protocol are in the interface document, and the numerical processing
and the floorplan are in the plan.

Clocks and resets
-----------------

Drive ``clk`` at 137 MHz from the clock synthesizer that sits in the reserved corner
south-east of the block. ``ring_clk`` runs at 25 MHz and has no phase relation to
``clk``. In scan shift both clocks run at 25 MHz.

The block's clock trees are deep. In run t04 the top's ``clk`` registers are clocked
4.17 ns after the ``clk`` pin at slow_1p08V_125C and 1.74 ns at fast_1p32V_m40C (mean
arrival, from the sign-off run), and ``ring_clk``'s 2.78 and 1.17 ns. The block's input and
output delays count from that mean arrival, so the chip's timing must see the block's
propagated tree or a timing model that carries it, not an ideal clock at the pin.

Hold ``rst_n`` and ``ring_rst_n`` low for at least 8 ``ring_clk`` cycles (320 ns). The
resets may be asserted and released independently. After ``rst_n`` is released, the block
ignores beam samples for 64 ``clk`` cycles while the partitions reload their register
copies of the SRAM words, so start the beam stream after that.

Start-up sequence
-----------------

The SRAM contents are not defined after power-up, and the registers come up at their reset
values, which leave peak cancellation off and every gain at 1 + 0j. A typical start-up is:

#. Release both resets and wait 64 ``clk`` cycles.
#. Over the ring, write the weights of every dwell that you will use into each partition
   (nodes 1 to 4), and the pulse shapes into each partition's pulse SRAM.
#. Write the pulse shape and threshold of each iteration in each partition. Write the shape
   before the beam stream starts, because a shape write blanks allocation for 64 cycles.
#. Write the dwell table and its last index in node 0, and the beam gains.
#. Start the beam stream. The first dwell strobe moves the sequencer to table entry 1.

Read the status byte of every frame that you send. A frame that comes back with status bit
1 was refused and must be sent again.

After ``rst_n`` alone, repeat steps 3 and 4, because the registers are back at their reset
values. The weights and pulse shapes survive in the SRAMs.

Beam stream
-----------

Send one sample every second cycle. The block accepts a phase slip without loss, and drops
and counts a sample only when two arrive on consecutive cycles while its alignment
register is full. Keep dwell strobes at least 4 samples apart. Element samples appear on
``elem_data`` 285 or 286 cycles after their beam sample, on all eight elements at once.

Physical integration
--------------------

The block is a rectangle of about 2:1 whose south-east corner, a fifth of the width by two
fifths of the height, is kept free of cells and routing on every layer for the clock
synthesizer. Beam pins are on the west edge, element outputs on the east edge above the
corner, ring pins on the north edge and scan pins on the south edge. Connect power to the
TopMetal2 supply pins. The top level routes signals up to TopMetal1.

Scan
----

``scan_in`` and ``scan_out`` are 25 bits wide: five chains for each partition and five for
the top. ``scan_mode`` high bypasses the reset synchronizers, so the resets are then
controlled from the ports. ``scan_en`` high shifts the chains and opens every clock gate.

The chains are not stitched yet in this version of the block, and every ``scan_out`` bit
is driven low.
