f02: flat timing of runs p11 and t04
===================================

``make flat-timing`` (four sessions, four at a time) linked the top's sign-off netlist of
run t04 with the partition's of run p11 for its four instances, read each level's sign-off
parasitics (the partition's once for every instance, by path), and timed both modes at
slow_1p08V_125C and fast_1p32V_m40C, one corner a session (90 to 95 s and 1.8 GB each). It
ends ``FLAT PASS``: every port group of every instance was timed and reported. The budget
table below is still the plan's, unrevised, with the flat figures beside it (written by
``scripts/flat_report.py``):

.. code-block:: text

    ==============  ==============  ========================  ================================  ===============================  ================================  ===============================
    Ports           Budget min, ns  Budget max, ns            Flat min, ns                      Flat max, ns                     Setup slack, ns                   Hold slack, ns
    ==============  ==============  ========================  ================================  ===============================  ================================  ===============================
    ``beam_*``      0.05            2.00                      0.031 (u_partition2, func fast)   2.215 (u_partition3, func slow)  1.707 (u_partition3, func slow)   0.306 (u_partition2, func fast)
    ``elem_*``      0.00            3.90                      0.183 (u_partition1, func fast)   4.328 (u_partition3, func slow)  1.699 (u_partition2, func slow)   0.186 (u_partition1, func fast)
    ``tlm_*``       0.00            2.00                      -0.161 (u_partition1, func slow)  1.488 (u_partition3, func slow)  4.453 (u_partition3, func slow)   0.008 (u_partition1, func fast)
    ``ring_in_*``   0.05            18.00                     0.021 (u_partition0, func fast)   3.492 (u_partition2, func slow)  34.459 (u_partition2, func slow)  0.241 (u_partition0, func fast)
    ``ring_out_*``  0.00            18.00                     0.320 (u_partition3, func fast)   3.673 (u_partition1, func slow)  34.459 (u_partition1, func slow)  0.618 (u_partition0, func fast)
    ``scan_*``      0.05            2.00                      0.028 (u_partition3, func fast)   3.022 (u_partition0, func slow)  2.052 (u_partition1, func slow)   0.258 (u_partition2, func fast)
    reset (bound)   -               3.0 (func), 10.0 (shift)  -                                 2.239 (u_partition3, func slow)  0.262 (u_partition3, func slow)   -
    ==============  ==============  ========================  ================================  ===============================  ================================  ===============================

    The reset's flat max is the top's share, from the top's reset port to the partition's reset buffer, against the mode's bound. Its setup slack is that of the whole path to the partition's synchronizer under the constraints as read.

    Whole design
    ------------

    ===============  ===============  =============  ==============  ============  ===========  ===============
    Mode and corner  Setup worst, ns  Setup TNS, ns  Hold worst, ns  Hold TNS, ns  Run time, s  Peak memory, MB
    ===============  ===============  =============  ==============  ============  ===========  ===============
    func slow        -0.106           -0.425         -0.023          -0.023        90           1724
    func fast        1.937            0.000          -0.029          -0.029        93           1783
    shift slow       2.132            0.000          -0.023          -0.023        95           1723
    shift fast       5.189            0.000          -0.029          -0.029        90           1781
    ===============  ===============  =============  ==============  ============  ===========  ===============

Mean clock arrival of clk at the slow corner: 4.156 ns at the top's registers, 3.924 to
4.042 ns at the four partitions' (1.736 and 1.705 to 1.754 ns at the fast corner). Run f01
had the partitions' registers about 0.5 ns after the top's and 10 delay cells on each beam
path.

Findings
--------

- Every partition port group now has positive setup and hold slack at both corners and in
  both modes, against -1.449 ns (beams) and -1.389 ns (scan) in f01. The tightest port
  hold is +0.008 ns at ``u_partition1``'s ``tlm_drop[2]`` (fast).
- The budgets are exceeded where the flat figure is outside the plan's window: beams
  arrive up to 2.215 ns after the mean edge (budget 2.00) and as early as 0.031 ns
  (minimum 0.05), elements need up to 4.328 ns (3.90), scan up to 3.022 ns (2.00) and as
  little as 0.028 ns (0.05), ``ring_in_*`` as early as 0.021 ns (0.05), and ``tlm_*``
  comes as early as -0.161 ns (minimum 0.00). Each level meets its own constraints, so the budgets and the layout disagree
  only on how the period is shared; the one revision of the budgets has not been made.
- The whole design misses by small amounts where each level alone passes:
  setup -0.106 ns (TNS -0.425 ns) at slow inside ``u_partition0``, from
  ``u_beamformer.beams_held[43]_reg`` to ``u_beamformer.product_iq[34]_reg``, and hold
  -0.029 ns at fast from the top's ``scan_in[20]`` port to
  ``u_beam_input.input_data[70]_reg``. The partition alone has +0.163 ns of setup (p11) and
  the top alone +0.040 ns of hold (t04). Why flat timing differs on these two paths was not
  analysed in this session. Read from the flat reports only: on the setup path the launch
  register's clock arrives at 4.141 ns and the capture register's at 3.694 ns, with
  0.348 ns of reconvergence credit and a 0.442 ns library setup time; on the hold path the
  port's input delay counts from the SDC's mean clock arrival, which sign-off put at
  1.744 ns for the top alone at the fast corner and the flat session's report at 1.736 ns
  for the top's registers. The partition's own report of the same setup path was not
  compared.
