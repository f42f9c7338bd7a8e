# Shared stage set-up
source flow/settings/$::env(LEVEL).tcl
source flow/kit.tcl
set out $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

# Read technology, cells, macros and both corners
proc read_views {} {
  global tech_lef std_lef std_lib block_lefs block_libs_by_corner
  read_lef $tech_lef
  read_lef $std_lef
  foreach lef [list {*}[macro_lefs] {*}$block_lefs] {
    read_lef $lef
  }
  define_corners slow fast
  foreach corner {slow fast} {
    read_liberty -corner $corner $std_lib($corner)
    foreach lib [list {*}[macro_libs $corner] {*}[dict get $block_libs_by_corner $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

# Read a checkpoint and its constraints
proc load_stage {checkpoint} {
  global out
  read_views
  read_db $out/$checkpoint
  read_flow_sdc
  source flow/rc.tcl
}

# Read the functional constraints with scan_en left free, so that shift paths get
# repaired too. scan_mode stays off: its reset bypass would otherwise be held to the
# functional reset bound, which no mode has. scan_en is timed in the shift mode only,
# whose budget counts from clk's mean arrival (5 ns at the top) against a 40 ns period.
# At the functional period the flow anchors it to the ideal clock edge instead.
proc read_flow_sdc {} {
  global sdc_func
  foreach file $sdc_func {
    read_sdc $file
  }
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock clk 0.5 [get_ports scan_en]
  # Without a clock latency scan_en arrives before every register's clock, and hold
  # repair would pad its tree by the whole latency
  set_false_path -hold -from [get_ports scan_en]
}

# Write slack by corner and the worst setup paths
proc report_stage_timing {stage} {
  global out
  set summary [open $out/reports/${stage}_timing.txt w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set line [format "%s setup_wns_ns %.3f setup_tns_ns %.3f hold_wns_ns %.3f" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
    puts $line
    puts $summary $line
  }
  close $summary
  report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap fanout} -digits 3 > $out/reports/${stage}_setup_slow.txt
  report_checks -path_delay max -scenes slow -group_path_count 50 -sort_by_slack -format end \
    > $out/reports/${stage}_setup_endpoints.txt
}
