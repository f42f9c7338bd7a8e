p29, p30, t22 and t23: the telemetry change in metal only
========================================================

Release 1.3 holds a muted element's telemetry low (plan, Release 1.3). These runs were
made in a working build whose releases 1.0 to 1.2 pass their release checks
(``make release-1.2-check``: 25 files of p26 and t19 equal). Each run of
``metal/stage.sh`` starts from release 1.2's final partition, so no earlier run's result
carries over.

Choice of the groups
--------------------

The telemetry registers stand at the partition's west edge, and the mute registers about
1.1 mm east of them, beside ``u_regs``. ``metal/choose.py`` read on release 1.2's
partition:

.. code-block:: text

    Metal: u_element_out.tlm_peak[2]_reg at (32.4 164.4), D on peak[2]
    Metal: u_regs.mute[0]_reg at (1110.5 292.9), Q on eco_mute_net_2
      group  0 at (100.3 106.9): 143.6 um, 199 cells uncovered without it
      group 16 at (118.9 307.0): 218.9 um, 130 cells uncovered without it
      group  1 at (293.2 46.7): 396.7 um, 0 cells uncovered without it
      group 17 at (286.0 347.8): 426.8 um, 9 cells uncovered without it
      group 18 at (442.4 274.6): 510.0 um, 0 cells uncovered without it
      group 20 at (840.1 290.0): 923.1 um, 0 cells uncovered without it
    Metal: not clear, spare_18_inv0: Y under u_beamformer.beam_i[18]
    Metal: not clear, spare_18_buf: X under net10431
    Metal: groups 1 and 2 together would uncover 159 cells, first rebuffer13839
    Metal: groups 20 at (840.1 290.0) and 1 at (293.2 46.7) chosen, ...
    Metal: 0 connected pins under held Metal2

The two nearest groups, 0 and 16, are the only cover of 199 and 130 cells. Group 18
gives three functions, since both its inverters and its buffer have an output under
held Metal2, and group 3 gives three for the same reason. Groups 1 and 2 together uncover
159 cells. The pair is therefore groups 20 and 1, whose removal uncovers no cell (the
spread check of release 1.2 gives both an alone count of 0). Group 20 stands 270 um from
the mute registers and takes ``mute[0]`` straight from its register. It repeats
``mute[1]`` through ``spare_20_buf`` to group 1, since a register drives at most 0.3 pF and
the mute nets already carry 0.085 pF.

=====================  =========================  ==================================
Function               Group 20 (element 2k)      Group 1 (element 2k+1)
=====================  =========================  ==================================
``mux2``               ``tlm_drop[0]``            ``tlm_drop[1]``
``nor0`` + inverter    ``tlm_drop[2]``, ``inv0``  ``tlm_drop[3]``, ``inv1``
``nor1`` + inverter    ``tlm_peak[0]``, ``inv1``  ``tlm_peak[1]``, ``nand0``
``a21oi`` + inverter   ``tlm_peak[2]``, ``nand0`` ``tlm_peak[3]``, ``nand1``
mute bit               ``mute[0]`` from its       ``mute[1]`` through
                       register                   ``spare_20_buf``
=====================  =========================  ==================================

Run p29: obstructions from the router's own count
-------------------------------------------------

The first stage turned every violation that the router reported in its scratch session
into a Metal2 obstruction for the next round. The router reported one spacing error at
the D pin of ``tlm_peak[3]_reg``:

.. code-block:: text

    violation type: Metal Spacing
        srcs: net:net11497 net:telemetry_peak3_gated
        bbox = (15.9400, 175.6250) - (16.1200, 175.6600) on Layer Metal2

The held wire of ``net11497`` lies 0.27 um from the new via's landing there, wider than
the 0.21 um rule, and the router's check of the spliced database did not report it. Its
own report, and each obstruction around the pin, then grew to four violations in the
third round, shorts against the obstructions included. The stage was stopped in its fourth
round. The router sees the held wiring as special wiring, so its count is not the one to
act on.

Run p30: the check of the spliced database decides
--------------------------------------------------

The stage now splices each trial route and runs the router's check on the database
itself. Only a violation that this check finds on a changed net becomes an obstruction.
The first trial gave one:

.. code-block:: text

    Metal Spacing between clknet_leaf_17_clk_regs telemetry_drop0_gated on Metal2
      at (32.540 201.745) (32.740 201.870)

The second trial, with that box obstructed, was clean, and no net broke an antenna rule,
so no diode was moved. The list of changed nets, written from the connectivity against
release 1.2 after the trial, has 33 nets: 15 new (eight gated outputs, six inverter
outputs and the repeated ``mute[1]``), the eight telemetry data nets, the two mute nets and
the eight tie nets of the two groups. The recorded route gave the same database check
(0 violations), and the extraction held all 33 nets in one piece each. The stage took
8 minutes at eight threads. The fill stage placed no cell (``Placed 0 filler instances``),
and the abstract is byte for byte release 1.0's.

Sign-off of the partition (``signoff/dbf_partition_metal.toml``) passed every check but
``record``, which a configuration without a row in ``runs/signoff.csv`` fails:

.. code-block:: text

    PASS  equiv        6 of 6 items passed
    PASS  frozen       9 of 9 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL dbf_partition_metal (not signed off): 30 passed; failed: record

==================  ======  =========================================
Frozen figure       Value   Goal
==================  ======  =========================================
cells_added         0       at most 0
cells_removed       0       at most 0
cells_moved         0       at most 0
cells_resized       0       at most 0
nets_rerouted       33      at most 33, the length of the change's list
==================  ======  =========================================

The kept items were ports, pins, pin order, outline, placement, clock tree, base layers,
TopVia1 and TopMetal1, each with 0 changes. Setup slack is +0.264 ns (release 1.2: +0.272),
hold +0.098 ns, and power 53.22 mW. ``make metal-paths`` reads the new paths on
sign-off's parasitics:

.. code-block:: text

    PATHS slow setup into the gated registers: slack 3.122 ns, endpoint u_element_out.tlm_peak[2]_reg/D
    PATHS slow setup from the mute flops: slack 2.577 ns, endpoint u_element_out.elem_data[35]_reg/D
    PATHS fast hold into the gated registers: slack 0.393 ns, endpoint u_element_out.tlm_drop[3]_reg/D
    PATHS fast hold from the mute flops: slack 0.337 ns, endpoint u_beamformer.pair_i[21]_reg/SCD
    PATHS slow slew u_element_out.tlm_peak[2]_reg/D: 2.466 ns rise, 1.804 ns fall

Group 20's outputs run about 900 um back to the telemetry registers, and its NOR-type
cells drive them slowly: the rising edge at ``tlm_peak[2]_reg/D`` takes 2.466 ns at slow,
against the library's limit of 2.507 ns. The electrical check passes it, with 41 ps to
spare. The same report flags ``u_ring_node.address_hold[2]_reg/Q`` with 9 loads against
the fanout limit of 8. That net is unchanged since release 1.1 (the same nine loads in the
netlists of releases 1.1, 1.2 and 1.3), and sign-off's electrical check does not report it.

.. image:: images/p30_partition_change.png
   :width: 100%

The picture shows the west third of the partition with the changed nets (green), groups 20
and 1 (yellow), the telemetry registers at the west edge (magenta) and the mute registers
(cyan, right).

Runs t22 and t23: the top
-------------------------

The first top stage wrote release 1.2's final top again with ``read_db`` and ``write_db``.
Its database equals release 1.2's byte for byte, and run t22 stopped at the frozen check:

.. code-block:: text

    ERROR frozen       0 of 1 items passed
            error run: frozen.start is the final layout itself

As in release 1.1 (run t14), the top is now read from release 1.2's final DEF on the
release 1.3 abstract by ``eco/top.tcl``. Run t23 then passed the frozen check with every
kept item unchanged (``PASS frozen 8 of 8 items passed``), with all five figures at 0.
Its levels check read p30's report, whose verdict is FAIL for want of a
``runs/signoff.csv`` row, so t23 is not a sign-off run either:

.. code-block:: text

    FAIL  levels       0 of 1 items passed
            fail dbf_partition: build/metal/signoff/dbf_partition/report.json says FAIL
    SIGNOFF FAIL dbf_top_metal (not signed off): 30 passed; failed: levels, record

Every other check passed, DRC, LVS, gate simulation and mutants included, with setup
slack +0.163 ns, hold +0.024 ns and 242.49 mW, as t19 gave for release 1.2 (+0.163 ns,
+0.024 ns, 242.42 mW). Both levels are signed off from a fresh clone in record p31.
