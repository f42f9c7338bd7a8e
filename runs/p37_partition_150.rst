Run p37: the 150 MHz partition
==============================

``make v21-partition`` (six threads) built the speed grade's partition from the release 2.0
RTL with the speed grade's settings, constraints and budgets, on the tree stage of commit
bd89c94, and ``signoff run signoff/dbf_partition_150.toml`` judged it: SIGNOFF PASS (29
checks passed). The floorplan, pins, macros, power grid and spares are release 2.0's, and the
abstract is release 1.0's byte for byte, which the views stage checks.

.. image:: images/p37_partition.png

The tree
--------

Release 2.0's tree builder padded the ungated branches to the deepest gated branch: the
whole register tree hung behind one delay buffer (95 ps at slow), and the 14 clock gates sat
on the builder's macro tree beside the SRAMs, padded by 0 to 5 delay buffers each, which
left the iteration 2 generator 0.29 ns early and the weight fetch's write data 0.19 ns late
on the routed database. ``v21/cts.tcl`` runs release 2.0's stage with one step after the
builder (``v21/cts_balance.tcl``): the delay buffers and the macro tree go, and every gate
and every SRAM is fed from the register tree through a ``sg13g2_buf_4`` tap at the point
where its registers come out level with the ungated ones (the SRAMs about 0.5 ns ahead, as
before). The stage inserted no delay buffer and 801 delay cells in all (release 2.0 1,155).

``v21/clock_report.tcl`` measures the clock as sign-off does (with the port's driving cell,
on the final database and its parasitics). On release 2.0's final database it gives sign-off's
skew and port skew exactly (0.6335 and 0.4088 ns).

===========================  ==========  ==========  ==========  ==========  ==========
Figure, ns                   1.0 slow    2.0 slow    p37 slow    p37 fast    Target
===========================  ==========  ==========  ==========  ==========  ==========
skew (``clk``)               0.298       0.633       0.313       0.113       0.298
port skew, ``clk``           0.192       0.409       0.161       0.061       0.192
port skew, ``ring_clk``      -           -           0.237       0.096       0.192
mean ``clk`` latency         1.9815      2.0534      2.0225      0.8552      within 5 ps
===========================  ==========  ==========  ==========  ==========  ==========

The latency row is ``v2/latency.tcl``'s, without the port driver, and release 1.0's fast
figure is 0.8475 ns: p37 is +41.0 ps at slow and +7.7 ps at fast. Release 1.0's column is
release 1.3's sign-off, which the issue quotes. Three figures miss their targets:

* Skew is 0.313 ns at slow against 0.298. The ungated registers alone spread from 1.964 to
  2.257 ns, and the gated groups' means run from 2.040 ns (iteration 2 generator) to
  2.247 ns (pulse store held copy 1) against the ungated mean of 2.098 ns. The feeds were
  balanced on placement estimates, which missed the routed arrivals by up to 0.15 ns a group.
* Sign-off's port skew (0.237 ns) is now set by ``ring_clk``:
  ``u_ring_reset_sync.stage1_reg`` arrives 0.237 ns after the ``ring_clk`` mean, behind the
  halfway buffer that ``v2/clock_reach.tcl`` puts ahead of the reset synchronizer, which
  stands 885 um from its driver. ``clk``'s own port skew is 0.161 ns.
* The mean latency is 41.0 ps late at slow and 7.7 ps at fast. The new tree's fast mean is a
  smaller share of its slow mean than release 1.0's, so moving the whole tree cannot bring
  both corners within 5 ps.

Every SRAM capture flop's clock arrives after its macro's clock pin, by at least 0.376 ns at
slow and 0.183 ns at fast. Clock pin slew at typical is 68.0 ps (2.0: 87.3).

Timing
------

The flow's own figures at slow (hold at fast), then sign-off's:

========================  =================  =================
Stage                     Setup WNS (ns)     Hold (ns)
========================  =================  =================
tree (5_cts)              -0.010             +0.100
global route, built       -0.577             -0.024
global route, repaired    -0.126             +0.100
sign-off, slow            +0.345             +0.264
sign-off, fast            +1.762             +0.084
========================  =================  =================

The worst path at sign-off is ``beam_valid`` to ``sample_data[13]_reg`` against the 2.5 ns
input budget (+0.345 ns). The loop's generator products and the beamformer's products, the
tightest internal paths at the tree stage (-0.010 and +0.137 ns, ``make
v21-paths-partition``), close with margin once extracted, so no RTL change was made. Hold
at fast is +0.084 ns with the 0.1 ns route margin (release 2.0: +0.021 ns), on
``u_ring_node.rdata_hold[5]_reg`` to a generator's ``lobe_i[2]_reg``.

Sign-off figures against release 2.0 (run p34):

====================  ===========  ===========
Figure                p34          p37
====================  ===========  ===========
period                7.299 ns     6.666 ns
setup                 +0.482 ns    +0.345 ns
hold                  +0.021 ns    +0.084 ns
power                 43.86 mW     47.80 mW
clock power           9.50 mW      10.16 mW
bench rate            68.503 MS/s  75.008 MS/s
latency               286          285 to 286
====================  ===========  ===========

Power scales with the clock: 43.86 mW at 137 MHz is 48.02 mW at 150 MHz, and p37 is 0.4%
under that.

Open
----

Skew, port skew and mean latency miss the issue's targets, as listed above. This was the
first attempt: the tree rebuilt at its cause on placement estimates. The own check
``v21-partition-latency`` fails on it and stands in ``signoff/pending``, with the skew
targets beside it.
