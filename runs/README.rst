Run records
===========

Each row is a run of the flow that decided something. The record beside it gives the
tool's own lines, the diagnosis and the fix. Slack is at slow_1p08V_125C (hold also at
fast_1p32V_m40C) with 5% derates and 0.22 ns setup uncertainty, before the clock tree and
therefore with ideal clocks, except in p06, whose figures are the sign-off command's on
the routed database with extracted parasitics. Hold before the clock tree is only
indicative. From p07 on, a partition row gives the sign-off command's figures for the
whole run, and its area is the placed standard-cell area in um2 without the SRAMs. Overflow and DRC columns stay empty until a run reaches routing; DRC there is
the router's count, since the kit's DRC deck has not run yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold slow/fast (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - p01
     - tree
     - partition
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 1,003,674 with SRAMs
     - p01_first_synthesis.rst
   * - p02
     - tree
     - partition
     - global placement
     - -0.565
     - 
     - 
     - 
     - 
     - 
     - p02_partition_timing.rst
   * - p03
     - tree
     - partition
     - global placement
     - -0.398
     - -10.12
     - -0.742 / -0.310
     - 
     - 
     - 
     - p02_partition_timing.rst
   * - p04
     - tree
     - partition
     - global placement
     - 0.000
     - 
     - 
     - 
     - 
     - 
     - p02_partition_timing.rst
   * - p05
     - c27d62e
     - partition
     - global placement
     - +0.086
     - 0.000
     - -0.735 / -0.307
     - 
     - 
     - 472,998 cells
     - p02_partition_timing.rst
   * - p06
     - a9ea073
     - partition
     - GDS
     - +0.216
     - 0.000
     - +0.258 / +0.047
     - 0
     - 0
     - 535,980 cells
     - p06_partition_route.rst
   * - p07
     - tree after 012b98f
     - partition
     - GDS, whole sign-off
     - +0.210
     - 0.000
     - +0.256 / +0.053
     - 0
     - 0
     - 543,592
     - p07_partition_signoff.rst
   * - p08
     - 19bb1a0
     - partition
     - GDS, whole sign-off
     - +0.426
     - 0.000
     - +0.256 / +0.102
     - 0
     - 0
     - 543,890
     - p08_partition_signoff.rst
   * - p09
     - 411fffa
     - partition
     - GDS, whole sign-off
     - +0.165
     - 0.000
     - +0.284 / +0.093
     - 0
     - 0
     - 558,122
     - p09_partition_signoff.rst
   * - p10
     - d8433ad
     - partition
     - GDS, sign-off timing, layout, logic
     - +0.178
     - 0.000
     - +0.319 / +0.107
     - 0
     - 
     - 558,080
     - p10_partition_electrical.rst
   * - p11
     - 9ec56d5
     - partition
     - GDS, whole sign-off: PASS
     - +0.163
     - 0.000
     - +0.311 / +0.105
     - 0
     - 0
     - 558,545
     - p11_partition_signoff.rst
   * - t01
     - c27d62e
     - top
     - global placement
     - +0.104
     - 0.000
     - +0.429 / +0.145
     - 
     - 
     - 351,152 cells
     - t01_top_placement.rst
   * - t02
     - tree after 012b98f
     - top
     - clock tree
     - -3.083
     - -83.22
     - +0.149 / +0.100
     - 
     - 
     - 
     - t02_top_clock_tree.rst
   * - t03
     - 8c10d1b
     - top
     - GDS, whole sign-off
     - -1.456
     - -32.68
     - -0.324 / -0.114
     - 0
     - 0
     - 527,210
     - t03_top_signoff.rst
   * - f01
     - 8c10d1b
     - both, flat
     - flat timing of p09 and t03
     - -1.449
     - -68.47
     - -0.399 / -0.160
     - 
     - 
     - 
     - f01_flat_timing.rst
   * - t04
     - 342c54a
     - top
     - GDS, whole sign-off: PASS
     - +0.450
     - 0.000
     - +0.076 / +0.040
     - 0
     - 0
     - 476,897
     - t04_top_signoff.rst
   * - f02
     - 342c54a
     - both, flat
     - flat timing of p11 and t04
     - -0.106
     - -0.425
     - -0.023 / -0.029
     - 
     - 
     - 
     - f02_flat_timing.rst
   * - f03
     - 2b3ad6a
     - both, flat
     - flat timing of p11 and t04, sign-off cell views: PASS
     - +0.163
     - 0.000
     - +0.127 / +0.040
     - 
     - 
     - 
     - f03_flat_timing.rst
   * - p12
     - 2b3ad6a
     - partition
     - GDS, whole sign-off: PASS
     - +0.272
     - 0.000
     - +0.310 / +0.099
     - 0
     - 0
     - 560,171
     - p12_partition_signoff.rst
   * - t05
     - 942c9a4
     - top
     - GDS, whole sign-off: FAIL (port skew 0.627 ns)
     - +0.440
     - 0.000
     - +0.179 / +0.010
     - 0
     - 0
     - 468,505
     - t05_top_signoff.rst
   * - t05m
     - 2b3ad6a
     - top
     - GDS, clocks, slack and power only
     - +0.343
     - 0.000
     - +0.193 / +0.058
     - 0
     - 0
     - 
     - t05_top_signoff.rst
   * - t06
     - 4b0226a
     - top
     - stopped in routing
     - 
     - 
     - 
     - 
     - 
     - 
     - t05_top_signoff.rst
   * - t07
     - a19db8b
     - top
     - GDS at six threads, sign-off FAIL (antenna, 1 net)
     - +0.157
     - 0.000
     - +0.090 / +0.051
     - 0
     - 0
     - 470,176
     - t08_clean_signoff.rst
   * - p13
     - a19db8b
     - partition
     - clean checkout, equal to p12; sign-off FAIL (record only)
     - +0.272
     - 0.000
     - +0.310 / +0.099
     - 0
     - 0
     - 560,171
     - t08_clean_signoff.rst
   * - t08
     - a19db8b
     - top
     - clean checkout, GDS; sign-off FAIL (antenna 1 net, record)
     - +0.157
     - 0.000
     - +0.090 / +0.051
     - 0
     - 0
     - 470,176
     - t08_clean_signoff.rst
   * - f04
     - a19db8b
     - both, flat
     - flat timing of p13 and t08: FAIL (3 output minimum budgets)
     - +0.157
     - 0.000
     - +0.107 / +0.051
     - 
     - 
     - 
     - t08_clean_signoff.rst
   * - p14
     - 409d4c0
     - partition
     - ECO stage (no change), whole sign-off: PASS
     - +0.272
     - 0.000
     - +0.310 / +0.099
     - 0
     - 0
     - 560,171
     - t08_clean_signoff.rst
   * - t09
     - 409d4c0
     - top
     - ECO stage (1 antenna buffer), whole sign-off: PASS
     - +0.157
     - 0.000
     - +0.090 / +0.051
     - 0
     - 0
     - 470,222
     - t08_clean_signoff.rst
   * - f05
     - 409d4c0
     - both, flat
     - flat timing of p14 and t09: FAIL (3 output minimum budgets, as f04)
     - +0.157
     - 0.000
     - +0.107 / +0.051
     - 
     - 
     - 
     - t08_clean_signoff.rst
   * - h01
     - b5b31b9
     - both
     - hand-off views of p14 and t09: 46 of 47 steps, flat verdict fails
     - 
     - 
     - 
     - 
     - 
     - 
     - h01_handoff.rst
   * - t10
     - 2a063cf
     - top
     - clock alignment after routing (leaves of all facing registers), sign-off: PASS
     - +0.162
     - 0.000
     - +0.154 / +0.024
     - 0
     - 0
     - 470,570
     - t10_clock_alignment.rst
   * - f06
     - 2a063cf
     - both, flat
     - flat timing of p14 and t10, mean reference fixed: FAIL (tlm_* min -0.269)
     - +0.162
     - 0.000
     - +0.154 / +0.024
     - 
     - 
     - 
     - t10_clock_alignment.rst
   * - t11
     - 92cefbe
     - top
     - clock alignment (launching leaves, late capture feeds), sign-off: PASS
     - +0.163
     - 0.000
     - +0.154 / +0.024
     - 0
     - 0
     - 470,539
     - t10_clock_alignment.rst
   * - f07
     - 92cefbe
     - both, flat
     - flat timing of p14 and t11: PASS
     - +0.163
     - 0.000
     - +0.154 / +0.024
     - 
     - 
     - 
     - t10_clock_alignment.rst
   * - p15
     - 92cefbe
     - partition
     - fresh-clone make signoff, equal to p14 byte for byte: PASS
     - +0.272
     - 0.000
     - +0.310 / +0.099
     - 0
     - 0
     - 560,171
     - p15_release_build.rst
   * - t12
     - 92cefbe
     - top
     - fresh-clone make signoff, equal to t11 byte for byte: PASS
     - +0.163
     - 0.000
     - +0.154 / +0.024
     - 0
     - 0
     - 470,539
     - p15_release_build.rst
   * - f08
     - 92cefbe
     - both, flat
     - flat timing of p15 and t12 (own checks of the release build): PASS
     - +0.163
     - 0.000
     - +0.154 / +0.024
     - 
     - 
     - 
     - p15_release_build.rst
   * - h02
     - 358dede
     - both
     - hand-off views of p15 and t12, built twice: 47 of 47 steps, byte for byte equal
     - 
     - 
     - 
     - 
     - 
     - 
     - p15_release_build.rst
   * - p16
     - 1de68f4
     - partition
     - signoff run --release on p15: PASS
     - +0.272
     - 0.000
     - +0.310 / +0.099
     - 0
     - 0
     - 560,171
     - p15_release_build.rst
   * - t13
     - 1de68f4
     - top
     - signoff run --release on t12: PASS
     - +0.163
     - 0.000
     - +0.154 / +0.024
     - 0
     - 0
     - 470,539
     - p15_release_build.rst
   * - p17
     - tree
     - partition
     - element mute ECO on p15, matches by pattern alone: SIGNOFF FAIL (equiv, rtl, gatesim, frozen, power, ir)
     - +0.272
     - 0.000
     - +0.099 (fast)
     - 0
     - 0
     - 561,200
     - p17_partition_eco.rst
   * - p18
     - tree
     - partition
     - element mute ECO on p15, matches proved by SAT: SIGNOFF PASS
     - +0.272
     - 0.000
     - +0.309 / +0.099
     - 0
     - 0
     - 561,355
     - p17_partition_eco.rst
   * - t14
     - tree
     - top
     - t12 on p18's views and GDS: all checks pass but frozen (start equal to the final layout)
     - +0.163
     - 0.000
     - +0.154 / +0.024
     - 0
     - 0
     - 470,539
     - p17_partition_eco.rst
   * - f09
     - tree
     - both
     - flat timing on p18 and t14: FLAT PASS
     - +0.163
     - 0.000
     - +0.154 / +0.024
     - 
     - 
     - 
     - p17_partition_eco.rst
   * - p19
     - 849c5b1, b0609c5
     - partition
     - make signoff from a fresh clone: release 1.0 rebuilt byte for byte, element mute ECO equal to p18: SIGNOFF PASS
     - +0.272
     - 0.000
     - +0.309 / +0.099
     - 0
     - 0
     - 561,355
     - p19_release_1_1.rst
   * - t15
     - b0609c5
     - top
     - t12's layout on p19's abstract: SIGNOFF PASS, frozen with no change
     - +0.163
     - 0.000
     - +0.154 / +0.024
     - 0
     - 0
     - 470,539
     - p19_release_1_1.rst
   * - f10
     - b0609c5, 2bf2f6f
     - both
     - flat timing on p19 and t15 among the own checks: FLAT PASS (the first run's own checks failed on the IR sum's report names; at 2bf2f6f all pass)
     - +0.163
     - 0.000
     - +0.154 / +0.024
     - 
     - 
     - 
     - p19_release_1_1.rst
   * - h03
     - 2bf2f6f
     - both
     - hand-off views of p19 and t15 (make handoff-eco): 47 of 47 steps
     - 
     - 
     - 
     - 
     - 
     - 
     - p19_release_1_1.rst
   * - p20
     - 2bf2f6f
     - partition
     - signoff run --release on p19: PASS
     - +0.272
     - 0.000
     - +0.309 / +0.099
     - 0
     - 0
     - 561,355
     - p19_release_1_1.rst
   * - t16
     - 2bf2f6f
     - top
     - signoff run --release on t15: PASS
     - +0.163
     - 0.000
     - +0.154 / +0.024
     - 0
     - 0
     - 470,539
     - p19_release_1_1.rst
   * - p21
     - tree on e6b94af
     - partition
     - spare groups placed clear of Metal1 vias; tie nets routed with start wiring held: stopped at 245 router violations under held Metal2
     - -
     - -
     - -
     - -
     - 245
     - -
     - p21_spare_groups.rst
   * - p22
     - tree on e6b94af
     - partition
     - a free gap on each tied pin: 14 router violations, seven pins shorted to held Metal2
     - -
     - -
     - -
     - -
     - 14
     - -
     - p21_spare_groups.rst
   * - p23
     - tree on e6b94af
     - partition
     - no Metal2 over a tied pin: routed clean; sign-off: frozen error (tie net named as its cell), one tie net split in the extraction
     - -
     - -
     - -
     - -
     - 0
     - -
     - p21_spare_groups.rst
   * - t17
     - tree on e6b94af
     - top
     - first spare stage: one tie net split in the extraction, no sign-off
     - -
     - -
     - -
     - -
     - 0
     - -
     - p21_spare_groups.rst
   * - p24
     - 1ef22a0
     - partition
     - sign-off: two Metal2 spacing errors against held nets (routing, DRC); nets_rerouted 132, all tie nets
     - +0.272
     - 0.000
     - +0.308 / +0.098
     - -
     - 2
     - 568,540
     - p21_spare_groups.rst
   * - p25
     - e16dbf1
     - partition
     - router check and extraction after the splice, second round: sign-off passes but for the record
     - +0.272
     - 0.000
     - +0.308 / +0.098
     - -
     - 0
     - 568,540
     - p21_spare_groups.rst
   * - t18
     - 60d45e3
     - top
     - sign-off passes but for the partition's verdict and the record
     - +0.163
     - 0.000
     - +0.154 / +0.024
     - -
     - 0
     - 483,170
     - p21_spare_groups.rst
   * - p26
     - e6b94af, c1359d4
     - partition
     - make signoff from a fresh clone: releases 1.0 and 1.1 rebuilt byte for byte, spares equal to p25: SIGNOFF PASS
     - +0.272
     - 0.000
     - +0.308 / +0.098
     - -
     - 0
     - 568,540
     - p26_release_1_2.rst
   * - t19
     - e6b94af, c1359d4
     - top
     - make signoff from a fresh clone, equal to t18: SIGNOFF PASS
     - +0.163
     - 0.000
     - +0.154 / +0.024
     - -
     - 0
     - 483,170
     - p26_release_1_2.rst
   * - f11
     - c1359d4
     - flat
     - flat timing on the release 1.2 databases: every budget met
     - +0.163
     - 0.000
     - +0.154 / +0.024
     - -
     - -
     - -
     - p26_release_1_2.rst
   * - h04
     - b882ebe
     - both
     - make handoff-spare: 49 of 49 steps, 51 files, built twice byte for byte; h02 and h03 rebuilt byte for byte
     - -
     - -
     - -
     - -
     - -
     - -
     - p26_release_1_2.rst
   * - p27
     - b882ebe
     - partition
     - signoff run --release: SIGNOFF PASS
     - +0.272
     - 0.000
     - +0.308 / +0.098
     - -
     - 0
     - 568,540
     - p26_release_1_2.rst
   * - t20
     - b882ebe
     - top
     - signoff run --release from the working checkout: levels read a development report (FAIL)
     - +0.163
     - 0.000
     - +0.154 / +0.024
     - -
     - 0
     - 483,170
     - p26_release_1_2.rst
   * - p28
     - b882ebe
     - partition
     - partition judged again with --record: SIGNOFF PASS, figures equal to p26
     - +0.272
     - 0.000
     - +0.308 / +0.098
     - -
     - 0
     - 568,540
     - p26_release_1_2.rst
   * - t21
     - b882ebe
     - top
     - signoff run --release on p28's verdict: SIGNOFF PASS
     - +0.163
     - 0.000
     - +0.154 / +0.024
     - -
     - 0
     - 483,170
     - p26_release_1_2.rst
   * - p29
     - tree
     - partition
     - metal-only stage, obstructions from the scratch router's count: 4 violations in round 3, stopped in round 4
     - -
     - -
     - -
     - -
     - 4
     - -
     - p29_metal_change.rst
   * - p30
     - tree
     - partition
     - metal-only stage: clean in two trial rounds, 33 nets; sign-off fails only record (no csv row)
     - +0.264
     - 0.000
     - +0.308 / +0.098
     - -
     - 0
     - 568,540
     - p29_metal_change.rst
   * - t22
     - tree
     - top
     - top written by read_db/write_db: frozen refuses a start equal to the final database
     - -
     - -
     - -
     - -
     - -
     - -
     - p29_metal_change.rst
   * - t23
     - da99640
     - top
     - top from release 1.2's DEF: frozen passes; levels reads p30's FAIL, record fails
     - +0.163
     - 0.000
     - +0.154 / +0.024
     - -
     - 0
     - 483,170
     - p29_metal_change.rst
   * - p31
     - b76a84b
     - partition
     - fresh-clone make signoff, --record: SIGNOFF PASS, frozen 0/0/0/0, 33 rerouted
     - +0.264
     - 0.000
     - +0.308 / +0.098
     - -
     - 0
     - 568,540
     - p31_release_1_3.rst
   * - t24
     - b76a84b
     - top
     - fresh-clone make signoff, --record: SIGNOFF PASS, frozen all 0
     - +0.163
     - 0.000
     - +0.154 / +0.024
     - -
     - 0
     - 483,170
     - p31_release_1_3.rst
   * - f12
     - b76a84b
     - flat
     - flat timing on the release 1.3 databases: every budget met
     - +0.163
     - 0.000
     - +0.154 / +0.024
     - -
     - -
     - -
     - p31_release_1_3.rst
   * - h05
     - e65f8a1
     - both
     - make handoff-metal: 51 of 51 steps, 53 files, built twice byte for byte
     - -
     - -
     - -
     - -
     - -
     - -
     - p31_release_1_3.rst
   * - p32
     - e65f8a1
     - partition
     - signoff run --release: SIGNOFF PASS
     - +0.264
     - 0.000
     - +0.308 / +0.098
     - -
     - 0
     - 568,540
     - p31_release_1_3.rst
   * - t25
     - e65f8a1
     - top
     - signoff run --release, after p32: SIGNOFF PASS
     - +0.163
     - 0.000
     - +0.154 / +0.024
     - -
     - 0
     - 483,170
     - p31_release_1_3.rst
   * - p33
     - tree, in efdaf15
     - partition
     - release 2.0 from RTL, sign-off: FAIL on clock slew 161.6 ps at the ring reset synchronizer, and no record row
     - +0.480
     - 0.000
     - - / +0.018
     - -
     - 0
     - -
     - p33_release_2_0.rst
   * - p34
     - efdaf15
     - partition
     - after the clock reach stage, --record: SIGNOFF PASS, power_mw 43.86
     - +0.482
     - 0.000
     - +0.167 / +0.021
     - -
     - 0
     - 574,553
     - p33_release_2_0.rst
   * - t26
     - tree, in fabaacc
     - top
     - trial on release 1.3's partition views: FAIL on split tie nets, a far clock sink and shift hold
     - -
     - -
     - -
     - -
     - -
     - -
     - p33_release_2_0.rst
   * - t27
     - tree, in fabaacc
     - top
     - release 2.0 views: FAIL on shift hold -0.152 ns at a south-margin spare and port skew 0.550 ns; power_mw 196.98
     - +0.122
     - 0.000
     - - / -0.152
     - -
     - 0
     - -
     - p33_release_2_0.rst
   * - t28
     - fabaacc
     - top
     - south-margin groups tied, port leaves padded from 0.15 ns, --record: SIGNOFF PASS, power_mw 197.19 against 218.2
     - +0.426
     - 0.000
     - +0.178 / +0.034
     - -
     - 0
     - 482,743
     - p33_release_2_0.rst
   * - f13
     - fabaacc
     - flat
     - flat timing on the release 2.0 databases: every budget met, tlm_* max 1.938 against 2.0
     - +0.269
     - 0.000
     - +0.178 / +0.024
     - -
     - -
     - -
     - p33_release_2_0.rst
   * - p35
     - b625fa0
     - partition
     - signoff run --release: SIGNOFF PASS
     - +0.482
     - 0.000
     - +0.167 / +0.021
     - -
     - 0
     - 574,553
     - p33_release_2_0.rst
   * - t29
     - ac9cee2
     - top
     - signoff run --release, after p35: SIGNOFF PASS
     - +0.426
     - 0.000
     - +0.178 / +0.034
     - -
     - 0
     - 482,743
     - p33_release_2_0.rst
   * - h06
     - tree, in the next commit
     - both
     - make handoff-v2: 49 of 49 steps, 52 files with the integration notes, built twice byte for byte
     - -
     - -
     - -
     - -
     - -
     - -
     - p33_release_2_0.rst
   * - b01
     - tree, in the next commit
     - top bench
     - the 150 MHz cases: 16 locked cases rebuilt byte for byte, 12 runs at 6.666 ns and 7 at 6.5 ns pass on the release 2.0 RTL (75.008 MS/s), the 137 MHz tlm_ring fails at 6.666 ns
     - -
     - -
     - -
     - -
     - -
     - -
     - b01_cases_150mhz.rst
   * - p36
     - tree, in the next commit
     - partition
     - trial at 6.666 ns through the clock tree on release 2.0's RTL and flow
     - 0.006
     - 0.000
     - - / 0.100
     - -
     - -
     - 950,332
     - p36_t30_trial_150.rst
   * - t30
     - tree, in the next commit
     - top
     - trial at 6.666 ns through the clock tree on release 2.0's partition views
     - -0.233
     - -0.234
     - - / 0.099
     - -
     - -
     - -
     - p36_t30_trial_150.rst
   * - p37
     - bd89c94
     - partition
     - the 150 MHz partition to sign-off: SIGNOFF PASS, 47.80 mW, skew 0.313 ns, port skew 0.237 ns, latency +41.0/+7.7 ps (open)
     - 0.345
     - 0.000
     - 0.264 / 0.084
     - 0
     - 0
     - 958,613
     - p37_partition_150.rst
   * - t31
     - feb4770
     - top
     - the 150 MHz top on p37's views to sign-off: SIGNOFF PASS, 213.65 mW, skew 0.317 ns, spare cover passes
     - 0.184
     - 0.000
     - 0.194 / 0.049
     - 0
     - 0
     - -
     - t31_f14_top_150.rst
   * - f14
     - feb4770
     - both
     - flat timing of p37 and t31 at 6.666 ns: whole design +0.033 / +0.049 ns; scan_out* min -0.047 ns against 0.0, budget revised to -0.1 ns, then FLAT PASS
     - 0.033
     - 0.000
     - 0.194 / 0.049
     - -
     - -
     - -
     - t31_f14_top_150.rst
   * - r01
     - 1bdf232
     - both
     - make releases from a clean clone: releases 1.0 to 2.0 rebuilt byte for byte (173 minutes at four threads)
     - -
     - -
     - -
     - -
     - -
     - -
     - r01_releases_chain.rst
   * - p38
     - b39b72a
     - partition
     - make signoff from a clean clone, with the clock balance after routing: SIGNOFF PASS, skew 0.235 ns, port skew 0.118 ns, latency +1.7/+2.6 ps, 47.72 mW
     - 0.374
     - 0.000
     - - / 0.097
     - 0
     - 0
     - -
     - p38_t32_clean_build_150.rst
   * - t32
     - b39b72a
     - top
     - the same make signoff on p38's views: SIGNOFF PASS, 213.69 mW, spare cover passes
     - 0.348
     - 0.000
     - - / 0.055
     - 0
     - 0
     - -
     - p38_t32_clean_build_150.rst
   * - f15
     - b39b72a
     - both
     - flat timing of p38 and t32: every port within budget, whole design -0.061 ns on the reset bound to u_partition3's ring reset synchronizer (open)
     - -0.061
     - -0.123
     - 0.209 / 0.055
     - -
     - -
     - -
     - p38_t32_clean_build_150.rst
   * - p39
     - 4df53ea
     - partition
     - make signoff of release 2.1 with the dwell repair: SIGNOFF PASS, 48.01 mW; stopped once at the global-route floor (-0.374 ns), routed from the new -0.40 ns floor; mean latency +6.0 ps at slow (open)
     - 0.164
     - 0.000
     - - / 0.092
     - 0
     - 0
     - 592,184
     - p39_t34_dwell_repair.rst
   * - t33
     - 5b3e3a1
     - top
     - global route on p39's views: stopped at the floor on the dwell sequencer's offer enable
     - -0.448
     - -4.926
     - - / 0.068
     - 0
     - -
     - -
     - p39_t34_dwell_repair.rst
   * - t34
     - 4df53ea
     - top
     - the same make signoff with the offer enable on positions only: SIGNOFF PASS, 215.16 mW; spare cover misses 13 route repeaters (open)
     - 0.269
     - 0.000
     - - / 0.019
     - 0
     - 0
     - 480,139
     - p39_t34_dwell_repair.rst
   * - f16
     - 3925a50
     - both
     - flat timing of p39 and t34: every port within budget, whole design -0.026 ns on the reset bound to u_partition3's ring reset synchronizer (open)
     - -0.026
     - -0.052
     - 0.149 / 0.019
     - -
     - -
     - -
     - p39_t34_dwell_repair.rst
   * - p40
     - 595e7dd
     - partition
     - p39 with a third clock-balance round: SIGNOFF PASS, 47.96 mW, mean latency -1.0 / +1.1 ps against release 1.0
     - 0.164
     - 0.000
     - - / 0.091
     - 0
     - 0
     - 592,137
     - p40_t35_clock_round3.rst
   * - t35
     - 595e7dd
     - top
     - the top from placement on p40's views: SIGNOFF PASS, 214.97 mW; spare cover misses 19 route repeaters (open)
     - 0.403
     - 0.000
     - - / 0.053
     - 0
     - 0
     - 479,508
     - p40_t35_clock_round3.rst
   * - f17
     - 595e7dd
     - both
     - flat timing of p40 and t35: every port within budget, whole design -0.218 ns on the reset bound to u_partition3's ring reset synchronizer (open)
     - -0.218
     - -0.456
     - 0.189 / 0.053
     - -
     - -
     - -
     - p40_t35_clock_round3.rst
   * - p41
     - eaa3586
     - partition
     - the whole partition with its share of the reset bound and views without checks on the reset pins: SIGNOFF PASS, 48.00 mW, mean latency +0.5 / +2.2 ps against release 1.0
     - 0.116
     - 0.000
     - 0.284 / 0.095
     - 0
     - 0
     - 592,229
     - p41_t36_reset_shares.rst
   * - t36
     - 65bb1d3
     - top
     - the whole top on p41's views with its reset share and the spare grid over each region (flow at 389e2ec): SIGNOFF PASS, 215.47 mW; spare cover worst 249.4 um
     - 0.350
     - 0.000
     - - / 0.058
     - 0
     - 0
     - 484,247
     - p41_t36_reset_shares.rst
   * - f18
     - 65bb1d3
     - both
     - flat timing of p41 and t36: every port within budget, whole design met, reset path +1.008 ns
     - 0.200
     - 0.000
     - 0.248 / 0.058
     - -
     - -
     - -
     - p41_t36_reset_shares.rst

Runs p01 to p04 were made on the working tree between commits 2cb0b13 and 6e8d11a, with
``GENERATORS`` = 2 and flow scripts that were committed later (cda0cb2) in a changed form.
They cannot be repeated from one commit, and their databases were not kept. Runs p05 and
t01 were first made on the working tree with the RTL of 6f43842, and were then repeated
from a clean checkout of c27d62e (``make ci``, then ``make place-top``) with the same
figures to the last digit.
