// Mountaineer-DBF top-level testbench
`timescale 1ns/1ps

module dbf_top_tb;

  localparam int PROGRAM_DEPTH = 65536;
  localparam int EXPECTED_DEPTH = 65536;
  localparam int INITIAL_RESET_CYCLES = 64;
  localparam int INITIAL_RING_RESET_CYCLES = 12;
  localparam int PROGRAM_START_CYCLE = 200;
  localparam int DRAIN_CYCLES = 400;
  localparam int LATENCY_STRAIGHT = 285;
  localparam int LATENCY_ALIGNED = 286;
  localparam int RING_LATENCY = 11;
  localparam int FRAME_BYTES = 21;
  localparam int MAX_ERRORS = 30;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_OFFSET_NS = 1.733;

  // Inputs near a core reset may or may not come out, so they are neither
  // matched nor missed. The case generator leaves them out.
  localparam int RESET_LOSS_BEFORE = 292;
  localparam int RESET_IGNORE_AFTER = 68;

  // In scan mode both resets come straight from the ports, so a sample 65
  // cycles after the rise of rst_n must be taken, and a frame may start as
  // ring_rst_n rises.
  localparam int RESET_IGNORE_AFTER_SCAN = 65;
  localparam int RING_RESUME_CYCLES = 2;

  // A peak decision's cancellation reaches the decision on the same
  // element's third sample after it, six cycles later
  localparam int LOOP_CYCLES = 6;

  // Read data field sent in every frame, returned unchanged by writes and
  // by reads that are not executed
  localparam logic [63:0] READ_FILL = 64'hC3A5_96F0_0F69_5A3C;

  localparam logic [7:0] OP_CYCLE = 8'h01;
  localparam logic [7:0] OP_FRAME = 8'h02;
  localparam logic [7:0] OP_WAIT_RING = 8'h03;
  localparam logic [7:0] OP_CORE_RESET = 8'h04;
  localparam logic [7:0] OP_RING_RESET = 8'h05;
  localparam logic [7:0] OP_IDLE = 8'h06;
  localparam logic [7:0] OP_FIGURES = 8'h07;
  localparam logic [7:0] OP_END = 8'h0F;

  // Design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic beam_valid = 1'b0;
  logic [79:0] beam_data = '0;
  logic beam_dwell = 1'b0;
  logic elem_valid;
  logic [191:0] elem_data;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [24:0] scan_in = '0;
  logic [24:0] scan_out;

  dbf_top dut(
    .clk(clk),
    .rst_n(rst_n),
    .beam_valid(beam_valid),
    .beam_data(beam_data),
    .beam_dwell(beam_dwell),
    .elem_valid(elem_valid),
    .elem_data(elem_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  real period_ns;
  real clk_high_ns;
  real clk_low_ns;
  longint watchdog_ns;
  int reset_ignore_after = RESET_IGNORE_AFTER;
  int ring_resume_cycles = RING_RESUME_CYCLES;
  int initial_reset_cycles = INITIAL_RESET_CYCLES;
  int initial_ring_reset_cycles = INITIAL_RING_RESET_CYCLES;
  int loop_cycles = LOOP_CYCLES;

  logic [127:0] program_memory [PROGRAM_DEPTH];
  logic [195:0] expected_memory [EXPECTED_DEPTH];
  int expected_count;

  // Bookkeeping shared by the processes
  int cycle = 0;
  int ring_cycle = 0;
  int errors = 0;
  bit finishing = 1'b0;

  typedef struct {
    int number;
    logic [7:0] hop;
    logic [7:0] command;
    logic [15:0] address;
    logic [63:0] data;
    logic [7:0] status_expected;
    bit compare;
    bit early;
    bit either;
    bit loop_check;
    int loop_expected;
    int start_ring_cycle;
  } frame_t;

  frame_t frame_queue[$];
  frame_t frame_flight[$];
  int frames_issued = 0;
  int frames_checked = 0;
  int frames_lost = 0;

  typedef struct {
    int fall;
    int rise;
    int ignore_after;
  } reset_window_t;

  reset_window_t core_resets[$];
  int core_reset_left = 0;
  int ring_reset_length = 0;
  int ring_reset_left = 0;
  event ring_reset_start;
  bit ring_released = 1'b0;

  // ring_out_data must be 0 from each ring reset until the first byte leaves.
  // The initial check starts after two ring_clk edges, because a netlist
  // starts from a random state.
  bit ring_out_quiet = 1'b1;
  real ring_quiet_from_ns = 2.0 * RING_PERIOD_NS;

  int input_queue[$];
  int outputs_seen = 0;
  int samples_compared = 0;
  int samples_skipped = 0;
  int drops_seen = 0;
  int latency_max = 0;
  int latency_min = 1 << 30;
  int last_matched_input = -10;
  int output_parity = 0;
  bit output_parity_known = 1'b0;
  int previous_output_cycle = -10;
  logic [191:0] previous_elem_data;
  bit hold_check_armed = 1'b0;

  // Samples that a reset must keep out, by beam cycle
  bit must_ignore [int];

  // Last value read from each word, by hop and address, for reads after an open write
  logic [63:0] last_read [int];
  int open_writes_kept = 0;
  int open_writes_done = 0;

  // Cancellation loop probes, counted per block of probes
  int loop_peak_cycle = -1000;
  int loop_probes = 0;
  int loop_probes_open = 0;
  bit loop_block_closed = 1'b0;
  int loop_checks = 0;

  int window_start = -1;
  int window_end = -1;
  int window_outputs = 0;
  int window_first_output = 0;
  int window_last_output = 0;

  // Report and count one error
  function automatic void report_error(string text);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // Finish with figures and the verdict
  task automatic finish_run(string reason);
    real element_msps;
    finishing = 1'b1;
    if (outputs_seen > 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    if (window_outputs > 1 && window_last_output > window_first_output) begin
      element_msps = 1000.0 * real'(window_outputs - 1) / (real'(window_last_output - window_first_output) * period_ns);
      $display("FIGURE element_msps %0.3f", element_msps);
    end
    $display("summary: %0d outputs (%0d compared, %0d not compared), %0d inputs dropped, latency %0d to %0d",
             outputs_seen, samples_compared, samples_skipped, drops_seen,
             outputs_seen > 0 ? latency_min : 0, latency_max);
    $display("summary: %0d frames issued, %0d checked, %0d lost to ring resets", frames_issued, frames_checked, frames_lost);
    if (open_writes_done + open_writes_kept > 0) begin
      $display("summary: %0d writes cut by a reset were performed, %0d left their word as it was", open_writes_done, open_writes_kept);
    end
    if (loop_checks > 0) begin
      $display("summary: %0d cancellation loop checks, loop taken as %0d cycles", loop_checks, loop_cycles);
    end
    if (reason != "") begin
      $display("BENCH FAIL: %s", reason);
    end else if (errors > 0) begin
      $display("BENCH FAIL: %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Whether an input sample lies where a core reset may lose it
  function automatic bit near_core_reset(int input_cycle);
    foreach (core_resets[i]) begin
      if (input_cycle >= core_resets[i].fall - RESET_LOSS_BEFORE && input_cycle < core_resets[i].rise + core_resets[i].ignore_after) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Whether elem_data may change with elem_valid low
  function automatic bit in_reset_span(int at_cycle);
    foreach (core_resets[i]) begin
      if (at_cycle >= core_resets[i].fall && at_cycle <= core_resets[i].rise + 8) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Select scan mode, with scan_en low
  initial begin
    int scan_setting;
    if ($value$plusargs("scan_mode=%d", scan_setting) && scan_setting != 0) begin
      scan_mode = 1'b1;
      reset_ignore_after = RESET_IGNORE_AFTER_SCAN;
      ring_resume_cycles = 0;
    end
  end

  // Shorten the initial resets, and move the expected loop cycle
  initial begin
    void'($value$plusargs("initial_reset=%d", initial_reset_cycles));
    void'($value$plusargs("initial_ring_reset=%d", initial_ring_reset_cycles));
    void'($value$plusargs("loop_cycles=%d", loop_cycles));
  end

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.299;
    end
    clk_high_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // Start the ring clock off the core clock's grid so that the two drift
  initial begin
    #(RING_OFFSET_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
    end
  end

  // Watchdog
  initial begin
    longint limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us)) begin
      limit_us = 3000;
    end
    watchdog_ns = limit_us * 1000;
    #(watchdog_ns * 1.0ns);
    if (!finishing) begin
      finish_run($sformatf("watchdog after %0d us at cycle %0d, program still running", limit_us, cycle));
    end
  end

  // Ring reset, asserted at once; the sender releases it on a falling edge
  initial begin
    forever begin
      @(ring_reset_start);
      if (frame_flight.size() > 0) begin
        $display("cycle %0d: ring reset loses %0d frames in flight (first %0d)", cycle, frame_flight.size(), frame_flight[0].number);
      end else begin
        $display("cycle %0d: ring reset, no frame in flight", cycle);
      end
      frames_lost += frame_flight.size();
      frame_flight.delete();
      ring_rst_n = 1'b0;
      ring_out_quiet = 1'b1;
      ring_quiet_from_ns = $realtime;
      ring_reset_left = ring_reset_length + 1;
    end
  end

  // Ring sender, driving between rising edges
  initial begin
    logic [7:0] frame_bytes [FRAME_BYTES];
    int byte_index;
    int hold;
    frame_t current;
    byte_index = -1;
    hold = 0;
    ring_rst_n = 1'b0;
    ring_reset_left = initial_ring_reset_cycles;
    forever begin
      @(posedge ring_clk);
      ring_cycle++;
      @(negedge ring_clk);

      // Release, then wait out the reset synchronizer, which scan mode bypasses
      if (ring_reset_left > 0) begin
        ring_reset_left--;
        if (ring_reset_left == 0) begin
          ring_rst_n = 1'b1;
          hold = ring_resume_cycles;
          ring_released = 1'b1;

          // A frame marked early starts one cycle sooner, so its first byte
          // meets the ring still in reset
          if (frame_queue.size() > 0 && frame_queue[0].early) begin
            hold--;
          end
        end
      end

      if (!ring_rst_n) begin
        ring_in_valid = 1'b0;
        ring_in_data = '0;
        byte_index = -1;
      end else if (hold > 0) begin
        hold--;
        ring_in_valid = 1'b0;
        ring_in_data = '0;
      end else begin
        if (byte_index < 0 && frame_queue.size() > 0) begin
          current = frame_queue.pop_front();
          if (current.early && !ring_released) begin
            finish_run($sformatf("frame %0d is marked early but does not follow a ring reset", current.number));
          end
          ring_released = 1'b0;
          current.start_ring_cycle = ring_cycle;
          frame_flight.push_back(current);
          frame_bytes[0] = current.hop;
          frame_bytes[1] = current.command;
          frame_bytes[2] = current.address[15:8];
          frame_bytes[3] = current.address[7:0];
          for (int i = 0; i < 8; i++) begin
            frame_bytes[4 + i] = current.command[7] ? current.data[8 * i +: 8] : 8'h00;
            frame_bytes[12 + i] = READ_FILL[8 * i +: 8];
          end
          frame_bytes[20] = 8'h00;
          byte_index = 0;
        end
        if (byte_index >= 0) begin
          ring_in_valid = 1'b1;
          ring_in_data = frame_bytes[byte_index];
          byte_index++;
          if (byte_index == FRAME_BYTES) begin
            byte_index = -1;

            // Leave a gap after an early frame, which the ring sees one byte short
            if (current.early) begin
              hold = 1;
            end
          end
        end else begin
          ring_in_valid = 1'b0;
          ring_in_data = '0;
          ring_released = 1'b0;
        end
      end
    end
  end

  // Check one returned frame against the one sent
  function automatic void check_frame(frame_t sent, logic [7:0] received [FRAME_BYTES]);
    logic [63:0] write_data;
    logic [63:0] read_data;
    logic [7:0] hop_expected;
    string name;
    name = $sformatf("frame %0d (hop %0d, command %02h, address %04h)", sent.number, sent.hop, sent.command, sent.address);
    hop_expected = sent.hop - 8'd5;
    for (int i = 0; i < 8; i++) begin
      write_data[8 * i +: 8] = received[4 + i];
      read_data[8 * i +: 8] = received[12 + i];
    end
    if (received[0] !== hop_expected) begin
      report_error($sformatf("%s: hop %0d returned, expected %0d", name, received[0], hop_expected));
    end
    if (received[1] !== sent.command || {received[2], received[3]} !== sent.address) begin
      report_error($sformatf("%s: command %02h address %02h%02h returned", name, received[1], received[2], received[3]));
    end
    if (write_data !== (sent.command[7] ? sent.data : 64'h0)) begin
      report_error($sformatf("%s: write data changed to %016h", name, write_data));
    end
    if (sent.command[7] && read_data !== READ_FILL) begin
      report_error($sformatf("%s: read data field of a write changed to %016h", name, read_data));
    end
    if (!sent.command[7] && sent.compare && read_data !== sent.data) begin
      report_error($sformatf("%s: read %016h, expected %016h", name, read_data, sent.data));
    end

    // After a write whose outcome is open, the word holds its old value or the new one
    if (!sent.command[7] && sent.either) begin
      if (!last_read.exists({sent.hop, sent.address})) begin
        report_error($sformatf("%s: no earlier read gives the old value", name));
      end else if (read_data === sent.data) begin
        open_writes_done++;
        $display("ring cycle %0d: %s: the write cut by the reset was performed", ring_cycle, name);
      end else if (read_data === last_read[{sent.hop, sent.address}]) begin
        open_writes_kept++;
        $display("ring cycle %0d: %s: the word kept its value through the reset", ring_cycle, name);
      end else begin
        report_error($sformatf("%s: read %016h, expected the old %016h or the written %016h",
                               name, read_data, last_read[{sent.hop, sent.address}], sent.data));
      end
    end
    if (!sent.command[7] && received[20] === 8'h01 && (sent.compare || sent.either)) begin
      last_read[{sent.hop, sent.address}] = read_data;
    end
    if (sent.status_expected != 8'hFF && received[20] !== sent.status_expected) begin
      report_error($sformatf("%s: status %02h, expected %02h", name, received[20], sent.status_expected));
    end

    // Check the cancellation loop on a drop counter read after a block of probes
    if (sent.loop_check) begin
      loop_checks++;
      assert (received[20] === 8'h01 && read_data === 64'(sent.loop_expected))
      else report_error($sformatf("%s: cancellation loop: %0d probe samples taken as peaks, expected %0d with the cancellation %0d cycles after the decision",
                                  name, read_data, sent.loop_expected, loop_cycles));
    end
    frames_checked++;
  endfunction

  // Check a frame whose first byte met the ring in reset. The ring takes its
  // command byte as the hop of a frame one byte short, which passes every node.
  function automatic void check_early_frame(frame_t sent, logic [7:0] received [FRAME_BYTES]);
    logic [7:0] expected [FRAME_BYTES - 1];
    string name;
    name = $sformatf("early frame %0d (command %02h, address %04h)", sent.number, sent.command, sent.address);
    expected[0] = sent.command - 8'd5;
    expected[1] = sent.address[15:8];
    expected[2] = sent.address[7:0];
    for (int i = 0; i < 8; i++) begin
      expected[3 + i] = sent.command[7] ? sent.data[8 * i +: 8] : 8'h00;
      expected[11 + i] = READ_FILL[8 * i +: 8];
    end
    expected[19] = 8'h00;
    for (int i = 0; i < FRAME_BYTES - 1; i++) begin
      if (received[i] !== expected[i]) begin
        report_error($sformatf("%s: byte %0d out is %02h, expected %02h (the first byte must be lost)",
                               name, i, received[i], expected[i]));
      end
    end
    frames_checked++;
  endfunction

  // Ring receiver, sampling between edges
  initial begin
    logic [7:0] received [FRAME_BYTES];
    int rx_index;
    int rx_length;
    int latency;
    frame_t expected_frame;
    rx_index = 0;
    forever begin
      @(negedge ring_clk);

      // Check the idle output after a ring reset
      if (ring_out_valid === 1'b1) begin
        ring_out_quiet = 1'b0;
      end else if (ring_out_quiet && $realtime > ring_quiet_from_ns && ring_out_data !== 8'h00) begin
        report_error($sformatf("ring_out_data %02h with ring_out_valid low after a ring reset", ring_out_data));
      end

      if (!ring_rst_n) begin
        rx_index = 0;
      end else if (ring_out_valid === 1'b1) begin
        rx_length = FRAME_BYTES;
        latency = RING_LATENCY;
        if (frame_flight.size() > 0 && frame_flight[0].early) begin
          rx_length = FRAME_BYTES - 1;
          latency = RING_LATENCY + 1;
        end
        if (rx_index == 0) begin
          if (frame_flight.size() == 0) begin
            report_error($sformatf("ring byte %02h out with no frame in flight", ring_out_data));
          end else if (ring_cycle != frame_flight[0].start_ring_cycle + latency) begin
            report_error($sformatf("frame %0d came out %0d ring cycles after it went in, expected %0d",
                                   frame_flight[0].number, ring_cycle - frame_flight[0].start_ring_cycle, latency));
          end
        end
        received[rx_index] = ring_out_data;
        rx_index++;
        if (rx_index == rx_length) begin
          rx_index = 0;
          if (frame_flight.size() > 0) begin
            expected_frame = frame_flight.pop_front();
            if (expected_frame.early) begin
              check_early_frame(expected_frame, received);
            end else begin
              check_frame(expected_frame, received);
            end
          end
        end
      end else begin
        if (rx_index != 0) begin
          report_error($sformatf("ring_out_valid low inside a frame, after byte %0d", rx_index));
          rx_index = 0;
          if (frame_flight.size() > 0) begin
            void'(frame_flight.pop_front());
          end
        end
        if (frame_flight.size() > 0 && ring_cycle > frame_flight[0].start_ring_cycle + RING_LATENCY + 2) begin
          report_error($sformatf("frame %0d did not come back", frame_flight[0].number));
          void'(frame_flight.pop_front());
        end
      end
    end
  end

  // Match one output sample to its input and compare its data
  function automatic void take_output(int output_cycle);
    int input_cycle;
    int latency;
    logic [195:0] expected_word;
    logic [11:0] expected_i;
    logic [11:0] expected_q;
    logic [11:0] got_i;
    logic [11:0] got_q;

    if (!output_parity_known) begin
      output_parity = output_cycle % 2;
      output_parity_known = 1'b1;
    end else if (output_cycle % 2 != output_parity) begin
      report_error("elem_valid on the other phase than the outputs before it");
    end
    if (output_cycle - previous_output_cycle < 2) begin
      report_error("elem_valid high in two cycles in a row");
    end
    previous_output_cycle = output_cycle;

    // Match the oldest input 285 or 286 cycles back, passing over drops
    input_cycle = -1;
    while (input_queue.size() > 0) begin
      if (input_queue[0] < output_cycle - LATENCY_ALIGNED) begin
        if (!near_core_reset(input_queue[0])) begin
          if (input_queue[0] % 2 != output_parity && last_matched_input == input_queue[0] - 1) begin
            drops_seen++;
          end else begin
            report_error($sformatf("beam sample of cycle %0d gave no element sample", input_queue[0]));
          end
        end
        void'(input_queue.pop_front());
      end else begin
        if (input_queue[0] <= output_cycle - LATENCY_STRAIGHT) begin
          input_cycle = input_queue.pop_front();
        end
        break;
      end
    end
    if (input_cycle >= 0 && must_ignore.exists(input_cycle)) begin
      report_error($sformatf("beam sample of cycle %0d came out, but a reset must have kept it out", input_cycle));
    end
    if (input_cycle < 0) begin
      report_error($sformatf("element sample with no beam sample 285 or 286 cycles before it (next waiting beam sample: cycle %0d, last matched: cycle %0d)",
                             input_queue.size() > 0 ? input_queue[0] : -1, last_matched_input));
      latency = 0;
    end else begin
      latency = output_cycle - input_cycle;
      last_matched_input = input_cycle;
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency < latency_min) begin
        latency_min = latency;
      end
      if (window_start >= 0 && input_cycle >= window_start && (window_end < 0 || input_cycle < window_end)) begin
        if (window_outputs == 0) begin
          window_first_output = output_cycle;
        end
        window_last_output = output_cycle;
        window_outputs++;
      end
    end

    // Compare with the model
    if (outputs_seen >= expected_count) begin
      report_error($sformatf("element sample %0d is beyond the %0d expected", outputs_seen, expected_count));
    end else begin
      expected_word = expected_memory[outputs_seen];
      if (expected_word[192]) begin
        samples_skipped++;
      end else begin
        samples_compared++;
        for (int e = 0; e < 8; e++) begin
          expected_i = expected_word[24 * e +: 12];
          expected_q = expected_word[24 * e + 12 +: 12];
          got_i = elem_data[24 * e +: 12];
          got_q = elem_data[24 * e + 12 +: 12];
          if (got_i !== expected_i || got_q !== expected_q) begin
            report_error($sformatf("sample %0d (beam cycle %0d) element %0d: expected I %0d Q %0d, got I %0d Q %0d",
                                   outputs_seen, input_cycle, e, $signed(expected_i), $signed(expected_q),
                                   $signed(got_i), $signed(got_q)));
          end
        end
      end
    end
    outputs_seen++;
    if (outputs_seen % 2000 == 0) begin
      $display("cycle %0d: %0d element samples checked", cycle, outputs_seen);
    end
  endfunction

  // Element output monitor, from the end of the initial reset, since a
  // netlist starts from a random state
  initial begin
    forever begin
      @(negedge clk);
      if (cycle < INITIAL_RESET_CYCLES) begin
        previous_elem_data = elem_data;
        continue;
      end
      if (elem_valid === 1'b1) begin
        take_output(cycle);
      end else if (elem_valid !== 1'b0 && cycle > INITIAL_RESET_CYCLES + 8) begin
        report_error("elem_valid unknown");
      end else if (hold_check_armed && !in_reset_span(cycle) && elem_data !== previous_elem_data) begin
        report_error("elem_data changed while elem_valid was low");
      end
      previous_elem_data = elem_data;
      hold_check_armed = cycle > INITIAL_RESET_CYCLES + 8;
    end
  end

  // Drive one clk cycle of the beam ports and advance. Inputs change on the
  // falling edge, so that no gated clock in the design can race them.
  task automatic step(logic valid, logic dwell, logic [79:0] data, logic [2:0] marks = 3'b000);
    rst_n = core_reset_left == 0;
    if (core_reset_left > 0) begin
      core_reset_left--;
    end
    beam_valid = valid;
    beam_dwell = dwell;
    beam_data = data;
    if (valid) begin
      input_queue.push_back(cycle);
      if (marks[0]) begin
        must_ignore[cycle] = 1'b1;
      end
      if (marks[1]) begin
        mark_loop_peak();
      end
      if (marks[2]) begin
        mark_loop_probe();
      end
    end
    @(posedge clk);
    cycle++;
    @(negedge clk);
  endtask

  // Start a block of loop probes at its first peak
  function automatic void mark_loop_peak();
    if (loop_block_closed) begin
      loop_probes = 0;
      loop_probes_open = 0;
      loop_block_closed = 1'b0;
    end
    loop_peak_cycle = cycle;
  endfunction

  // Count a probe sample, which the program places six cycles after its peak.
  // It stays a peak unless the cancellation arrives in that cycle.
  function automatic void mark_loop_probe();
    if (cycle - loop_peak_cycle != LOOP_CYCLES) begin
      report_error($sformatf("loop probe at cycle %0d is %0d cycles after its peak, not %0d", cycle, cycle - loop_peak_cycle, LOOP_CYCLES));
    end
    loop_probes++;
    if (cycle - loop_peak_cycle != loop_cycles) begin
      loop_probes_open++;
    end
  endfunction

  // Hold the program until every frame is back
  task automatic wait_ring(int limit_cycles, string what);
    int waited;
    waited = 0;
    while (frame_queue.size() > 0 || frame_flight.size() > 0) begin
      step(1'b0, 1'b0, '0);
      waited++;
      if (waited > limit_cycles) begin
        finish_run($sformatf("%s: %0d frames still queued and %0d in flight after %0d cycles",
                             what, frame_queue.size(), frame_flight.size(), waited));
      end
    end
  endtask

  // Program
  initial begin
    logic [127:0] word;
    logic [7:0] opcode;
    frame_t frame;
    int pc;
    int count;
    int waits;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    for (int i = 0; i < PROGRAM_DEPTH; i++) begin
      program_memory[i] = {8'hFF, 120'h0};
    end
    for (int i = 0; i < EXPECTED_DEPTH; i++) begin
      expected_memory[i] = {1'b1, 195'h0};
    end
    $readmemh({"tests/cases/", test_name, "/program.hex"}, program_memory);
    $readmemh({"tests/cases/", test_name, "/expected.hex"}, expected_memory);
    expected_count = 0;
    while (expected_count < EXPECTED_DEPTH && !expected_memory[expected_count][195]) begin
      expected_count++;
    end
    count = 0;
    while (count < PROGRAM_DEPTH && program_memory[count][127:120] != 8'hFF) begin
      count++;
    end
    $display("test %s: %0d program words, %0d expected element samples, clk period %0.3f ns, scan_mode %0d",
             test_name, count, expected_count, period_ns, scan_mode);
    if (count == 0 || program_memory[count - 1][127:120] != OP_END) begin
      finish_run("the program is missing or does not end with END");
    end

    // Initial reset of both domains
    $display("initial resets: rst_n low for %0d cycles, ring_rst_n for %0d ring cycles", initial_reset_cycles, initial_ring_reset_cycles);
    rst_n = 1'b0;
    core_reset_left = initial_reset_cycles;
    while (cycle < PROGRAM_START_CYCLE) begin
      step(1'b0, 1'b0, '0);
    end

    pc = 0;
    waits = 0;
    forever begin
      word = program_memory[pc];
      opcode = word[127:120];
      pc++;
      case (opcode)
        OP_CYCLE: begin
          step(word[80], word[81], word[79:0], word[84:82]);
        end

        OP_FRAME: begin
          frame.number = frames_issued;
          frame.hop = word[95:88];
          frame.command = word[87:80];
          frame.address = word[79:64];
          frame.data = word[63:0];
          frame.status_expected = word[103:96];
          frame.compare = word[104];
          frame.early = word[105];
          frame.loop_check = word[106];
          frame.either = word[107];
          frame.loop_expected = 0;
          frame.start_ring_cycle = 0;
          if (frame.early && ring_resume_cycles == 0) begin
            finish_run("an early frame needs the ring reset synchronizer, which scan mode bypasses");
          end
          if (frame.loop_check) begin
            if (loop_probes == 0) begin
              finish_run($sformatf("loop check at program word %0d follows no probe", pc - 1));
            end
            frame.loop_expected = loop_probes_open;
            loop_block_closed = 1'b1;
          end
          frames_issued++;
          frame_queue.push_back(frame);
        end

        OP_WAIT_RING: begin
          waits++;
          wait_ring(200 * (frame_queue.size() + frame_flight.size() + 2), $sformatf("WAIT_RING %0d", waits));
          $display("cycle %0d: ring idle after %0d frames", cycle, frames_issued);
        end

        OP_CORE_RESET: begin
          core_resets.push_back('{fall: cycle, rise: cycle + int'(word[15:0]),
                                  ignore_after: word[31:16] != 0 ? int'(word[31:16]) : reset_ignore_after});
          core_reset_left = int'(word[15:0]);
          output_parity_known = 1'b0;
          $display("cycle %0d: rst_n low for %0d cycles", cycle, word[15:0]);
        end

        OP_RING_RESET: begin
          if (!ring_rst_n) begin
            report_error("RING_RESET while the ring is still in reset");
          end
          ring_reset_length = int'(word[15:0]);
          -> ring_reset_start;
          $display("cycle %0d: ring_rst_n low for %0d ring cycles", cycle, word[15:0]);
        end

        OP_IDLE: begin
          for (longint i = 0; i < longint'(word[31:0]); i++) begin
            step(1'b0, 1'b0, '0);
          end
        end

        OP_FIGURES: begin
          if (word[0]) begin
            window_end = cycle;
          end else begin
            window_start = cycle;
          end
        end

        OP_END: begin
          repeat (DRAIN_CYCLES) step(1'b0, 1'b0, '0);
          wait_ring(200 * (frame_queue.size() + frame_flight.size() + 2), "END");
          repeat (4) step(1'b0, 1'b0, '0);
          break;
        end

        default: begin
          finish_run($sformatf("unknown opcode %02h at program word %0d", opcode, pc - 1));
        end
      endcase
    end

    // Account for inputs still waiting
    while (input_queue.size() > 0) begin
      if (!near_core_reset(input_queue[0])) begin
        if (output_parity_known && input_queue[0] % 2 != output_parity && last_matched_input == input_queue[0] - 1) begin
          drops_seen++;
        end else begin
          report_error($sformatf("beam sample of cycle %0d gave no element sample", input_queue[0]));
        end
      end
      void'(input_queue.pop_front());
    end
    if (outputs_seen != expected_count) begin
      report_error($sformatf("%0d element samples came out, %0d expected", outputs_seen, expected_count));
    end
    if (window_start >= 0 && window_outputs < 2) begin
      report_error("the FIGURES window holds fewer than two element samples");
    end
    finish_run("");
  end

endmodule
