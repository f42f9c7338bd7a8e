# dbf_top clock alignment settings (flow/clock_align.tcl)
# Kept apart from the level's settings, which every stage reads, so that a change here
# reruns only the alignment and what follows it.

# The partitions' mean register latency by corner, written from the routed partition
set block_latency_by_corner {
  slow build/dbf_partition/dbf_partition_slow.latency
  fast build/dbf_partition/dbf_partition_fast.latency
}

# Only clk is aligned: ring_clk's partition ports kept their budgets in runs f04 and f05
set align_clocks {clk}
set align_pad_buffer sg13g2_buf_2

# The top's mean register arrival after the partitions' mean at slow
# Against the frozen budgets, run f05's flat figures bound it at slow from above by the
# telemetry registers (tlm_* minimum -0.2 ns: they come about 0.05 ns before the top's
# mean) and the element and scan outputs (at most 0.47 ns), and at fast from below by the
# beam and scan inputs, whose minimum of 0.0 ns needs the top's registers at least as late
# as the partitions'. Both corners move together, at 0.42 ns at fast for each ns at slow,
# and 0.25 ns at slow leaves about 0.05 ns at fast.
set align_offset 0.25

# Launching registers more than this before the top's mean are padded to it
set align_window 0.1

# A partition whose capturing registers come later than align_capture_late after its mean
# at slow gets feed pads, as long as its earliest launching register stays at least
# align_launch_early after its mean at fast. In run f06 the telemetry minimum of
# u_partition1 read -0.269 ns against -0.2 ns with its latest capturing register about
# 0.33 ns after the partition's mean: the figure moves one for one with that register.
# Its beam minimum read 0.085 ns at fast with the earliest launching register about
# 0.03 ns after the mean.
set align_capture_late 0.22
set align_launch_early -0.02

# A leaf's pads stop where a register on it would keep less hold slack at fast, or less
# setup slack at slow on the paths that it launches
set align_hold_floor 0.03
set align_setup_floor 0.05
