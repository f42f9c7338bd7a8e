t01: top placement with four partitions
=======================================

The top was floorplanned around four instances of the partition's abstract, written from
run p05's placed database, and placed with repair at both corners. The partition's
timing came from Liberty views written from that placed, pre-clock-tree database, one
corner a session, so every figure at the top is an estimate.

.. code-block:: text

    slow setup_wns_ns 0.104 setup_tns_ns 0.000 hold_wns_ns 0.429
    fast setup_wns_ns 1.626 setup_tns_ns 0.000 hold_wns_ns 0.145

The worst path is node 0's register read multiplexer (``counter_index[0]_reg`` to
``cmd_rdata[6]_reg``), followed by the telemetry counters at +0.145 ns.

===========================================  ===================================
Figure                                       Value
===========================================  ===================================
Die                                          4,634.4 x 2,317.1 um
Keep-out, south-east                         927 x 927 um, no cell, strap or pin
Channels between strips                      29.8 um
East channel of u_partition0 and 1           30 um
Top cells without synthesis buffers          21,614 (plan: 13,000)
Top cell area                                351,152 um2
===========================================  ===================================

The floorplan check on this database
(``LEVEL=dbf_top SETTINGS=flow/settings/dbf_top.tcl openroad -exit scripts/check_floorplan.tcl``):

.. code-block:: text

    PASS settings: layers, outline and pin sides
    PASS utilization (start 65.8%, placed 66.1%)
    PASS pin sides (349 pins)
    PASS routing layers (signals to TopMetal1, supply pins on TopMetal2)
    PASS scan configuration (clk 2682 flops, ring_clk 86 flops)
    PASS keep-out (927 x 927 um, closed on 14 layers)
    PASS partition channels (u_partition2-u_partition1 29.8, u_partition3-u_partition2 29.8, u_partition1-u_partition0 29.8 um)
    PASS rst_n sampled before it resets the clk domain (1 sampling registers)
    FLOORPLAN CHECK PASS: 8 checks

The top's utilization counts the four partitions as macros over its core, so it is
reported and not held to 53%.

.. image:: images/t01_top_place.png
   :width: 100%

Diagnosis
---------

The die is larger than the plan's 4.1 mm by 2.05 mm because each partition strip is
0.54 mm tall (run p05). The top itself is 1.7 times its planned cell count. Most of it is
the gain's sixteen 10 x 12 products (about 9,000 cells) and the 34 telemetry counters.

Not run yet: the clock tree, routing, flat timing against the partitions' netlists, and
the top's scan chains.
