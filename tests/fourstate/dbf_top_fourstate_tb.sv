// Four-state reset check for dbf_top
`timescale 1ns/1ps

module dbf_top_fourstate_tb;

  localparam real CLK_LOW_NS = 3.650;
  localparam real CLK_HIGH_NS = 3.649;
  localparam real RING_HALF_NS = 20.0;
  localparam real RING_OFFSET_NS = 1.733;
  localparam int RESET_RING_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;
  localparam int CHECK_CYCLES = 2000;
  localparam int SAMPLE_START_CYCLE = 100;
  localparam int SAMPLES = 8;
  localparam int IDLE_RING_CYCLES = 3;
  localparam int FRAME_BYTES = 21;
  localparam int MAX_REPORTS = 10;

  // Design ports
  logic         clk = 1'b0;
  logic         rst_n;
  logic         beam_valid = 1'b0;
  logic [79:0]  beam_data = '0;
  logic         beam_dwell = 1'b0;
  logic         elem_valid;
  logic [191:0] elem_data;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [24:0]  scan_in = '0;
  logic [24:0]  scan_out;

  dbf_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .beam_valid     (beam_valid),
    .beam_data      (beam_data),
    .beam_dwell     (beam_dwell),
    .elem_valid     (elem_valid),
    .elem_data      (elem_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks
  initial begin
    forever begin
      #(CLK_LOW_NS) clk = 1'b1;
      #(CLK_HIGH_NS) clk = 1'b0;
    end
  end

  initial begin
    #(RING_OFFSET_NS);
    forever begin
      #(RING_HALF_NS) ring_clk = 1'b1;
      #(RING_HALF_NS) ring_clk = 1'b0;
    end
  end

  // Run state
  int  reset_cycles;
  bit  check_done;
  int  failures;
  int  reports;
  int  clk_checked;
  int  ring_checked;
  int  elem_unknown_cycles;
  int  elem_unknown_valid;
  int  elem_valid_cycles;
  int  ring_unknown_cycles;
  real elem_known_ns;
  logic [7:0] returned [FRAME_BYTES];
  int  returned_count;

  function automatic void report_unknown(string name, string value);
    failures++;
    if (reports < MAX_REPORTS) begin
      reports++;
      $display("  %0.3f ns: %s is %s", $realtime, name, value);
    end
  endfunction

  // Check clk outputs
  // Data outputs are reported, not failed. The element data comes from the weight
  // and pulse SRAMs, whose kit models start with every bit X and which this run never
  // writes, so elem_data is expected to be X. It can still read as known, because an
  // if statement in the RTL takes its else branch on an X condition.
  task automatic check_clk_outputs();
    repeat (SETTLE_CYCLES) @(posedge clk);
    $display("Checking elem_valid and scan_out for %0d clk cycles from %0.3f ns",
             CHECK_CYCLES, $realtime);
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      clk_checked++;
      if ($isunknown(elem_valid))
        report_unknown("elem_valid", $sformatf("%b", elem_valid));
      if ($isunknown(scan_out))
        report_unknown("scan_out", $sformatf("%b", scan_out));
      if (elem_valid === 1'b1)
        elem_valid_cycles++;
      if ($isunknown(elem_data)) begin
        elem_unknown_cycles++;
        if (elem_valid === 1'b1)
          elem_unknown_valid++;
      end else if (elem_known_ns < 0.0) begin
        elem_known_ns = $realtime;
      end
    end
    check_done = 1'b1;
  endtask

  // Check ring outputs
  task automatic check_ring_outputs();
    repeat (SETTLE_CYCLES) @(posedge ring_clk);
    $display("Checking ring_out_valid every ring_clk cycle from %0.3f ns", $realtime);
    while (!check_done) begin
      @(negedge ring_clk);
      ring_checked++;
      if ($isunknown(ring_out_valid))
        report_unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
      if ($isunknown(ring_out_data))
        ring_unknown_cycles++;
      if (ring_out_valid === 1'b1 && returned_count < FRAME_BYTES) begin
        returned[returned_count] = ring_out_data;
        returned_count++;
      end
    end
  endtask

  // Drive beam samples
  // The samples go on alternate cycles after the 64-cycle reload window, and the first
  // one carries a dwell strobe.
  task automatic drive_beam();
    repeat (SAMPLE_START_CYCLE) @(posedge clk);
    $display("Driving %0d beam samples from %0.3f ns", SAMPLES, $realtime);
    for (int sample = 0; sample < SAMPLES; sample++) begin
      @(negedge clk);
      beam_valid = 1'b1;
      beam_dwell = sample == 0;
      for (int beam = 0; beam < 4; beam++) begin
        beam_data[20*beam +: 10] = 10'(37 * sample + 64 * beam + 5);
        beam_data[20*beam + 10 +: 10] = 10'(-(29 * sample + 48 * beam + 3));
      end
      @(negedge clk);
      beam_valid = 1'b0;
      beam_dwell = 1'b0;
      beam_data = '0;
    end
  endtask

  // Drive ring traffic
  // Idle cycles first, then one read of the beam 0 gain (node 0, address 0x0100),
  // whose reset value 0x400 comes back 11 ring_clk cycles later.
  task automatic drive_ring();
    logic [7:0] frame [FRAME_BYTES];

    repeat (SETTLE_CYCLES) @(posedge ring_clk);
    $display("Driving %0d idle ring cycles", IDLE_RING_CYCLES);
    repeat (IDLE_RING_CYCLES) @(negedge ring_clk);

    foreach (frame[index])
      frame[index] = 8'h00;
    frame[2] = 8'h01;
    $display("Driving a read frame for the beam 0 gain at %0.3f ns", $realtime);
    foreach (frame[index]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[index];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  // Reset and run
  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = RESET_RING_CYCLES;
    elem_known_ns = -1.0;

    // A run with +reset_cycles=0 never asserts either reset, to show that the check fails.
    rst_n = reset_cycles == 0;
    ring_rst_n = reset_cycles == 0;
    $display("Holding rst_n and ring_rst_n low for %0d ring_clk cycles", reset_cycles);
    repeat (reset_cycles) @(posedge ring_clk);
    @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("Released both resets at %0.3f ns", $realtime);

    fork
      check_clk_outputs();
      check_ring_outputs();
      drive_beam();
      drive_ring();
    join

    // Summarize
    $display("Checked %0d clk cycles and %0d ring_clk cycles, %0d unknown control values",
             clk_checked, ring_checked, failures);
    $display("elem_valid was high in %0d cycles", elem_valid_cycles);
    if (elem_unknown_cycles == 0)
      $display("elem_data was known in every checked cycle");
    else
      $display("elem_data was unknown in %0d of %0d checked cycles (%0d of %0d valid), expected while the SRAMs are unwritten",
               elem_unknown_cycles, clk_checked, elem_unknown_valid, elem_valid_cycles);
    if (elem_known_ns >= 0.0)
      $display("elem_data was first fully known at %0.3f ns", elem_known_ns);
    if (ring_unknown_cycles == 0)
      $display("ring_out_data was known in every checked cycle");
    else
      $display("ring_out_data was unknown in %0d of %0d checked cycles",
               ring_unknown_cycles, ring_checked);
    if (returned_count == FRAME_BYTES)
      $display("Returned frame: hop %h, read data %h, status %h", returned[0],
               {returned[19], returned[18], returned[17], returned[16],
                returned[15], returned[14], returned[13], returned[12]},
               returned[20]);
    else
      $display("Returned frame: %0d of %0d bytes", returned_count, FRAME_BYTES);

    if (failures == 0 && clk_checked == CHECK_CYCLES && ring_checked > 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish(0);
  end

endmodule
