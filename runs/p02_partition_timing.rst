p02 to p05: partition timing at placement
=========================================

These runs took the partition through floorplan, scan flop swap, power grid and global
placement with repair at both corners, and judged setup at the slow corner against the
goal of -0.37 ns (5% of the period).

p02: first placement
--------------------

The first real netlist placed at -0.565 ns. The run's log showed that ``repair_timing``
had strung buffer chains of up to 16 cells on single paths, and that Yosys's default adder
mapping had left the generators' multiply-and-add paths as ripple carries. This report was
not kept, so the figure is the one that the run printed.

p03: repair without buffer chains
---------------------------------

Repair ran with ``-skip_buffering`` after ``repair_design``, and the chains were gone:

.. code-block:: text

    slow setup_wns_ns -0.398 setup_tns_ns -10.123 hold_wns_ns -0.742
    fast setup_wns_ns 1.399 setup_tns_ns 0.000 hold_wns_ns -0.310

The worst paths were still the generators' Booth multipliers ending in a ripple adder.

p04: Booth multipliers and Kogge-Stone adders
---------------------------------------------

Synthesis then used ``synth -booth`` and Yosys's Kogge-Stone carry map. The run reached
0.000 ns with about 10% less area than p03. Its report was not kept.

p05: one generator per iteration
--------------------------------

With ``GENERATORS`` = 1 (see p01) the strip was derived again from the netlist:

.. code-block:: text

    cells 28464
    cell_area_um2 472998
    macro_area_um2 378894
    die_um 3100.00 536.76
    utilization_pct 52.8

    slow setup_wns_ns 0.086 setup_tns_ns 0.000 hold_wns_ns -0.735
    fast setup_wns_ns 2.805 setup_tns_ns 0.000 hold_wns_ns -0.307

The worst path runs from a registered tap digit of iteration 2's generator through its
Booth product into the main-lobe register:

.. code-block:: text

    Startpoint: u_cfr.u_iteration2.g_generator[0].u_generator.tap_double[3]_reg
    Endpoint: u_cfr.u_iteration2.g_generator[0].u_generator.lobe_q[14]_reg
       6.647   data arrival time
       7.079   data required (7.299 less 0.220 uncertainty)

The floorplan check on this database:

.. code-block:: text

    PASS utilization (start 53.4%, placed 54.8%)
    PASS pin sides (180 pins)
    PASS SRAM row (4 SRAMs, u_weights u_delay1 u_pulses u_delay2)
    PASS routing layers (signals to Metal5, supply pins on TopMetal1)
    PASS scan configuration (clk 3507 flops, ring_clk 117 flops)
    PASS SRAM address, data and mask registers without reset (236 registers)
    FLOORPLAN CHECK PASS: 7 checks

.. image:: images/p05_partition_place.png
   :width: 100%

Setup is met at placement with 86 ps to spare. Hold before the clock tree is -0.735 ns at
the SRAM data inputs (for example ``u_pulses.u_macro/A_DIN[53]``, whose hold requirement at
the slow corner is about 1 ns), which the clock tree and hold repair must cover. Not run
yet: clock tree, routing, extraction, and any sign-off check beyond the early one.
