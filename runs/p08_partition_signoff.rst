p08: partition with buffered scan ports and reset anchors
=========================================================

Run p08 took the fixes of p07 into a rebuild from synthesis: a buffer at every scan port,
routing repair with 20% slew and 30% capacitance margin, the resets anchored to the ideal
clock edge, and ``scan_en``'s own paths cut in the flow (both sign-off modes hold it
constant). The whole sign-off run took 8 minutes once DRC ran the main rules only.

.. code-block:: text

    SIGNOFF FAIL dbf_partition (not signed off): 25 passed; failed: rtl, crossings,
      electrical, record
    FAIL  electrical   17 of 19 items passed
      fail capacitance/func/slow_1p08V_125C: 3 pins over; worst cmd_wdata[38]_reg/Q 323.7 fF
        (at most 300), cmd_wdata[17]_reg/Q 306.4 fF (at most 300)
    PASS  drc          3 of 3 items passed, 477 s
    PASS  lvs          11 of 11 items passed, 479 s

==========================================  ============  ============
Figure (sign-off)                           p07           p08
==========================================  ============  ============
Setup slack, func, slow                     +0.210 ns     +0.426 ns
Hold slack, func, fast                      +0.053 ns     +0.102 ns
Setup slack, shift, slow                    +2.356 ns     +2.211 ns
Clock latency / skew (clk, slow)            2.187/0.270   2.184/0.268
Power (workload)                            52.8 mW       52.8 mW
IR drop                                     0.10%         0.10%
DRC markers, router violations              0, 0          0, 0
Failed checks                               size, rtl,    rtl,
                                            crossings,    crossings,
                                            electrical    electrical
==========================================  ============  ============

Diagnosis
---------

- The port buffers and the slew misses are gone. Three ``cmd_wdata`` flops still drive
  nets of 1.15 mm (six loads from x = 816 to 1,960 um) that global-route parasitics kept
  under the flops' 300 fF limit and extraction does not.
- ``crossings`` and ``rtl`` ran with the entries and register names of p07, so their
  failures repeat (see p07).
- A metal-only electrical repair on the extracted database was tried on a copy of this
  run's routed database and stopped in detailed routing (``DRT-1010 Unsupported
  non-orthogonal wire``) on a net that the repair had not touched. It was not tried
  again.

Fixes for the next run (p09)
----------------------------

- routing repair buffers every net over 600 um, whatever its estimate;
- registers keep their RTL names (renamed before the purge);
- crossing entries by the netlist's names, and the pulse store's write data qualified in
  the RTL;
- a two-port SRAM's clock pins on different leaves get a buffer each (the first p09 attempt
  stopped at the clock tree on this, ``ODB-1200``).
