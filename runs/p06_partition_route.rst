p06: partition clock tree, routing and GDS
==========================================

The placed partition of run p05 was taken through clock tree synthesis with repair at
both corners, global and detailed routing with antenna repair, fill and a GDS streamed by
the project's own script (``make finish-partition``). The scan chains are not stitched,
so the scan data and enable pins of the scan flops are still open.

Slack at each stage, from the flow's own reports (ns, slow / fast corner):

==========================================  ================  ==========  ===============
Stage                                       Setup WNS         Setup TNS   Hold WNS
==========================================  ================  ==========  ===============
Tree built, before repair                   -0.076 / +1.733   -0.144      -0.206 / -0.179
Tree repaired (578 hold cells)              +0.039 / +1.730   0           +0.185 / +0.100
Global route, before repair                 -0.522 / +1.701   -20.6       +0.078 / -0.008
Global route, repaired                      -0.094 / +1.701   -0.325      +0.166 / +0.050
Routed, nominal extraction                  +0.318 / +1.839   0           +0.218 / +0.083
==========================================  ================  ==========  ===============

Global routing ended with no overflow:

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          112731         43750           38.81%             0 /  0 /  0
    Metal3          199375         85269           42.77%             0 /  0 /  0
    Metal4          275643         13643            4.95%             0 /  0 /  0
    Metal5          341444         53659           15.72%             0 /  0 /  0
    Total           929193        196321           21.13%             0 /  0 /  0

Detailed routing:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    Design area 914786 um^2 57% utilization.

Setup at global route read -0.094 ns, and extracted routing is 0.3 to 0.4 ns better, so
detailed routing started there. The flow's Metal5 capacitance (``flow/rc.tcl``) is about a
third of the extracted value for bus wires, which makes global-route estimates
pessimistic by that much and hid the SRAM output loads until extraction.

Diagnosis and fixes
-------------------

The stock tree delayed the SRAMs' clocks with buffer chains to line them up with the
registers, and the SRAM inputs then missed hold after extraction (-0.174 ns slow, -0.028 ns
fast, with 681 hold cells). The chains were removed and each SRAM clock pin got its own
buffer, so the SRAMs are clocked about 0.5 ns early and their inputs, which had over 3 ns
of setup to spare, hold without chains. During repair only, the SRAM clock pins carry
0.3 ns of extra hold uncertainty, since the estimates read their hold about 0.25 ns better
than extraction. The SDC is unchanged.

The first sign-off run found five ``u_delay1`` outputs at 92 fF against a 64 fF limit.
Each SRAM output whose net spans more than 100 um now gets a buffer beside the macro (38
of them, 3c2278d).

.. image:: images/p06_partition_routed.png
   :width: 100%

Sign-off
--------

``signoff run signoff/dbf_partition.toml --only timing,layout`` on this database (commit
a9ea073):

.. code-block:: text

    PASS  placement, antenna, grid, macros, parasitics, corners, slack, electrical,
          clocks, exceptions, sdc, routing, power, ir
    FAIL  constrained  17 of 19 items passed, 79 s
            fail endpoints/func: 7248 endpoints are unconstrained: cfr_ready_reg/SCD,
            cfr_ready_reg/SCE, cmd_address[0]_reg/SCD, ...
    figures: power_mw=73.135 setup_slack_ns=0.21631 hold_slack_ns=0.04671

==========================================  ==============================================
Figure                                      Value
==========================================  ==============================================
Setup slack, func, slow / typical / fast    +0.216 / +1.272 / +1.857 ns
Hold slack, func, slow / typical / fast     +0.258 / +0.127 / +0.047 ns
Setup slack, shift, slow                    +2.467 ns
Clock latency, skew, slew at typical        2.18 ns, 0.337 ns, 107 ps
Port registers from the mean arrival        79 ps
Cell area, utilization                      535,980 um2, 56.8%
Power (workload run), of which clock        73.1 mW, 11.9 mW
Static IR drop, fed at its TopMetal1 pins   0.11% (1.35 mV), against 2%
==========================================  ==============================================

The only failing check is constrained, on the 7,248 scan data and enable pins that stay
open until the chains are stitched. Lock, function, logic checks, DRC and LVS were not
part of this run.

Open: the scan chains, which will add about 3,600 nets and another routing pass; the
hand-off views, which are still written from the placed database; DRC and LVS, not run;
fast-corner hold margin; 314 SRAM pins of ``u_pulses`` and ``u_weights`` off the routing
grid (DRT-0418 warnings, routed all the same); and ``u_delay1``'s read registers, placed up
to 300 um from its pins.
