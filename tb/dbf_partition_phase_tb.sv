// Partition interleave phase testbench
`timescale 1ns/1ps

module dbf_partition_phase_tb;

  localparam int LATENCY = 280;
  localparam int RING_LATENCY = 2;

  // The top can release two cycles after rst_n rises, ignores samples for 64
  // cycles and takes five more to reach the partition ports. No sample comes
  // earlier than this, whichever level leaves reset first.
  localparam int FIRST_SAMPLE_AFTER_RELEASE = 71;

  // The partition takes no sample until its reload has ended, and its reset
  // synchronizer releases two to three cycles after rst_n rises. Samples in
  // between may or may not be taken.
  localparam int RELOAD_FIRST_TAKEN = 3;
  localparam int RELOAD_LAST_IGNORED = 35;

  // Samples this close to a fall of rst_n may be cut off in the pipeline
  localparam int LOSS_BEFORE_FALL = 288;

  localparam int DRAIN_CYCLES = 300;
  localparam int FRAME_BYTES = 21;
  localparam int RING_RESET_CYCLES = 12;
  localparam int RING_RESET_MIN_CYCLES = 8;
  localparam int MAX_ERRORS = 30;
  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_OFFSET_NS = 1.733;
  localparam longint WATCHDOG_NS = 200000;

  // Read data field sent in every frame
  localparam logic [63:0] READ_FILL = 64'hC3A5_96F0_0F69_5A3C;

  // Dwell 0 weights, one word for each element
  localparam logic [63:0] WEIGHTS_EVEN = 64'hBEF7_7F1E_0CB9_E92D;
  localparam logic [63:0] WEIGHTS_ODD = 64'h1C4D_FBC0_8013_25CC;

  // Weights of an unused dwell, which must never reach the elements
  localparam logic [63:0] WEIGHTS_UNUSED_EVEN = 64'h8181_7F7F_8080_7F01;
  localparam logic [63:0] WEIGHTS_UNUSED_ODD = 64'h7F80_017F_8101_80FF;

  // Design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic beam_valid = 1'b0;
  logic [79:0] beam_data = '0;
  logic beam_dwell = 1'b0;
  logic [6:0] beam_dwell_next = '0;
  logic elem_valid;
  logic [47:0] elem_data;
  logic [3:0] tlm_peak;
  logic [3:0] tlm_drop;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [4:0] scan_in = '0;
  logic [4:0] scan_out;

  dbf_partition dut(
    .clk(clk),
    .rst_n(rst_n),
    .beam_valid(beam_valid),
    .beam_data(beam_data),
    .beam_dwell(beam_dwell),
    .beam_dwell_next(beam_dwell_next),
    .elem_valid(elem_valid),
    .elem_data(elem_data),
    .tlm_peak(tlm_peak),
    .tlm_drop(tlm_drop),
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
  int skew;
  real period_ns;
  real clk_high_ns;
  real clk_low_ns;

  // Bookkeeping
  int cycle = 0;
  int errors = 0;
  bit finishing = 1'b0;
  logic [31:0] random_state;

  typedef struct {
    logic [79:0] beams;
    logic [47:0] expected;
    bit optional;
  } sample_t;

  sample_t samples_sent[int];
  int samples_driven = 0;
  int samples_matched = 0;
  int samples_lost_to_reset = 0;

  typedef struct {
    int fall;
    int rise;
  } reset_window_t;

  reset_window_t core_resets[$];
  logic [47:0] previous_elem_data;
  int last_valid_cycle = -1;
  bit hold_check_armed = 1'b0;

  typedef struct {
    logic [7:0] command;
    logic [15:0] address;
    logic [63:0] data;
    bit early;
    int start_ring_cycle;
  } frame_t;

  frame_t frames_waiting[$];
  frame_t frames_in_flight[$];
  int frames_checked = 0;
  int ring_cycle = 0;
  int ring_reset_left = RING_RESET_CYCLES;

  // Report and count one error
  function automatic void report_error(string text);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // Finish with the verdict
  task automatic finish_run(string reason);
    finishing = 1'b1;
    $display("summary: %0d beam samples driven, %0d element pairs matched, %0d lost to core resets, %0d frames checked",
             samples_driven, samples_matched, samples_lost_to_reset, frames_checked);
    if (reason != "") begin
      $display("BENCH FAIL: %s", reason);
    end else if (errors > 0) begin
      $display("BENCH FAIL: %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Deterministic stimulus, independent of the simulator's seed
  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Draw four beams, with a full-scale value in about one field of sixteen
  function automatic logic [79:0] next_beams();
    logic [79:0] beams;
    logic [31:0] draw;
    for (int field = 0; field < 8; field++) begin
      draw = next_random();
      case (draw[3:0])
        4'h0: beams[10 * field +: 10] = 10'h200;
        4'h1: beams[10 * field +: 10] = 10'h1FF;
        default: beams[10 * field +: 10] = draw[13:4];
      endcase
    end
    return beams;
  endfunction

  function automatic longint round_shift(longint value, int shift);
    return (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high;
    high = (longint'(1) << (bits - 1)) - 1;
    if (value > high) begin
      return high;
    end
    if (value < -high - 1) begin
      return -high - 1;
    end
    return value;
  endfunction

  // Compute one element's output from its beams and weight word. With the
  // thresholds at their reset value no sample is a peak, so both iterations
  // pass the beamformer output unchanged.
  function automatic logic [23:0] element_sample(logic [79:0] beams, logic [63:0] weights);
    longint sum_i;
    longint sum_q;
    longint beam_i;
    longint beam_q;
    longint weight_i;
    longint weight_q;
    longint work_i;
    longint work_q;
    logic [11:0] out_i;
    logic [11:0] out_q;
    sum_i = 0;
    sum_q = 0;
    for (int b = 0; b < 4; b++) begin
      beam_i = longint'($signed(beams[20 * b +: 10]));
      beam_q = longint'($signed(beams[20 * b + 10 +: 10]));
      weight_i = longint'($signed(weights[16 * b +: 8]));
      weight_q = longint'($signed(weights[16 * b + 8 +: 8]));
      sum_i += beam_i * weight_i - beam_q * weight_q;
      sum_q += beam_i * weight_q + beam_q * weight_i;
    end
    work_i = saturate(round_shift(sum_i, 2), 16);
    work_q = saturate(round_shift(sum_q, 2), 16);
    out_i = 12'(saturate(round_shift(work_i, 4), 12));
    out_q = 12'(saturate(round_shift(work_q, 4), 12));
    return {out_q, out_i};
  endfunction

  function automatic logic [47:0] element_pair(logic [79:0] beams);
    return {element_sample(beams, WEIGHTS_ODD), element_sample(beams, WEIGHTS_EVEN)};
  endfunction

  // Pick one of two words for a message
  function automatic string choose(bit condition, string when_true, string when_false);
    if (condition) begin
      return when_true;
    end
    return when_false;
  endfunction

  function automatic string format_pair(logic [47:0] pair);
    return $sformatf("2k (%0d, %0d) 2k+1 (%0d, %0d)", $signed(pair[11:0]), $signed(pair[23:12]),
                     $signed(pair[35:24]), $signed(pair[47:36]));
  endfunction

  // Name what a wrong pair looks like, to tell a swap from a shifted sample
  function automatic string describe_mismatch(int input_cycle, logic [47:0] got);
    logic [79:0] beams;
    beams = samples_sent[input_cycle].beams;
    if (got[23:0] == element_sample(beams, WEIGHTS_ODD) && got[47:24] == element_sample(beams, WEIGHTS_EVEN)) begin
      return "each element carries the other element's weights";
    end
    if (got[23:0] == got[47:24]) begin
      return "both elements carry the same value";
    end
    for (int offset = -4; offset <= 4; offset += 2) begin
      if (offset != 0 && samples_sent.exists(input_cycle + offset)) begin
        if (got == samples_sent[input_cycle + offset].expected) begin
          return $sformatf("the pair belongs to the beam sample of cycle %0d", input_cycle + offset);
        end
      end
    end
    return "no nearby sample or weight swap explains it";
  endfunction

  // Whether elem_data may change with elem_valid low
  function automatic bit in_reset_span(int at_cycle);
    foreach (core_resets[i]) begin
      if (at_cycle >= core_resets[i].fall && (core_resets[i].rise < 0 || at_cycle <= core_resets[i].rise + 8)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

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

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Start the ring clock off the core clock's grid so that the two drift
  initial begin
    #(RING_OFFSET_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS * 1.0ns);
    if (!finishing) begin
      finish_run($sformatf("watchdog after %0d ns at cycle %0d", WATCHDOG_NS, cycle));
    end
  end

  // Ring sender, driving on the falling edge
  initial begin
    logic [7:0] frame_bytes [FRAME_BYTES];
    int byte_index;
    int hold;
    frame_t current;
    byte_index = -1;
    hold = 0;
    forever begin
      @(negedge ring_clk);

      // Release the ring reset, then wait out its synchronizer. A frame marked
      // early starts one cycle sooner, so its first byte meets the node in reset.
      if (ring_reset_left > 0) begin
        ring_rst_n = 1'b0;
        byte_index = -1;
        ring_reset_left--;
        hold = 2;
      end else begin
        if (!ring_rst_n && frames_waiting.size() > 0 && frames_waiting[0].early) begin
          hold--;
        end
        ring_rst_n = 1'b1;
      end

      if (!ring_rst_n || hold > 0) begin
        if (ring_rst_n) begin
          hold--;
        end
        ring_in_valid = 1'b0;
        ring_in_data = '0;
      end else begin
        if (byte_index < 0 && frames_waiting.size() > 0) begin
          current = frames_waiting.pop_front();
          current.start_ring_cycle = ring_cycle;
          frames_in_flight.push_back(current);
          frame_bytes[0] = 8'h00;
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

            // Leave a gap after an early frame, which the node sees one byte short
            if (current.early) begin
              hold = 1;
            end
          end
        end else begin
          ring_in_valid = 1'b0;
          ring_in_data = '0;
        end
      end
    end
  end

  // Check one returned frame. The partition is the only node, so the hop
  // byte comes back as 0xFF.
  function automatic void check_frame(frame_t sent, logic [7:0] received [FRAME_BYTES]);
    logic [63:0] write_data;
    logic [63:0] read_data;
    string name;
    name = $sformatf("frame (command %02h, address %04h)", sent.command, sent.address);
    for (int i = 0; i < 8; i++) begin
      write_data[8 * i +: 8] = received[4 + i];
      read_data[8 * i +: 8] = received[12 + i];
    end
    if (received[0] !== 8'hFF) begin
      report_error($sformatf("%s: hop %02h returned, expected ff", name, received[0]));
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
    if (!sent.command[7] && read_data !== sent.data) begin
      report_error($sformatf("%s: read %016h, expected %016h", name, read_data, sent.data));
    end
    if (received[20] !== 8'h01) begin
      report_error($sformatf("%s: status %02h, expected 01 (executed)", name, received[20]));
    end
    frames_checked++;
  endfunction

  // Check a frame whose first byte met the node in reset. The node takes the
  // command byte as the hop of a frame one byte short.
  function automatic void check_early_frame(frame_t sent, logic [7:0] received [FRAME_BYTES]);
    logic [7:0] expected [FRAME_BYTES - 1];
    expected[0] = sent.command - 8'd1;
    expected[1] = sent.address[15:8];
    expected[2] = sent.address[7:0];
    for (int i = 0; i < 8; i++) begin
      expected[3 + i] = sent.command[7] ? sent.data[8 * i +: 8] : 8'h00;
      expected[11 + i] = READ_FILL[8 * i +: 8];
    end
    expected[19] = 8'h00;
    for (int i = 0; i < FRAME_BYTES - 1; i++) begin
      if (received[i] !== expected[i]) begin
        report_error($sformatf("early frame (command %02h): byte %0d out is %02h, expected %02h (the first byte must be lost)",
                               sent.command, i, received[i], expected[i]));
      end
    end
    frames_checked++;
  endfunction

  // Ring receiver, sampling on the falling edge
  initial begin
    logic [7:0] received [FRAME_BYTES];
    int receive_index;
    int receive_length;
    int latency;
    frame_t sent;
    receive_index = 0;
    forever begin
      @(negedge ring_clk);
      if (!ring_rst_n) begin
        receive_index = 0;
      end else if (ring_out_valid === 1'b1) begin
        receive_length = FRAME_BYTES;
        latency = RING_LATENCY;
        if (frames_in_flight.size() > 0 && frames_in_flight[0].early) begin
          receive_length = FRAME_BYTES - 1;
          latency = RING_LATENCY + 1;
        end
        if (receive_index == 0 && frames_in_flight.size() > 0 && ring_cycle != frames_in_flight[0].start_ring_cycle + latency) begin
          report_error($sformatf("frame came out %0d ring cycles after it went in, expected %0d",
                                 ring_cycle - frames_in_flight[0].start_ring_cycle, latency));
        end
        received[receive_index] = ring_out_data;
        receive_index++;
        if (receive_index == receive_length) begin
          receive_index = 0;
          if (frames_in_flight.size() == 0) begin
            report_error("a frame came back that was never sent");
          end else begin
            sent = frames_in_flight.pop_front();
            if (sent.early) begin
              check_early_frame(sent, received);
            end else begin
              check_frame(sent, received);
            end
          end
        end
      end else if (receive_index != 0) begin
        report_error($sformatf("ring_out_valid low inside a frame, after byte %0d", receive_index));
        receive_index = 0;
      end
    end
  end

  // Element output monitor. Every element pair must come exactly 280
  // cycles after its beam sample.
  initial begin
    int input_cycle;
    forever begin
      @(negedge clk);
      input_cycle = cycle - LATENCY;
      if (cycle < 16) begin
        previous_elem_data = elem_data;
        continue;
      end

      if (elem_valid === 1'b1) begin
        if (!samples_sent.exists(input_cycle)) begin
          report_error($sformatf("element pair %s with no beam sample %0d cycles before it (samples %0s at cycle %0d, %0s at cycle %0d)",
                                 format_pair(elem_data), LATENCY,
                                 choose(samples_sent.exists(input_cycle - 1), "present", "absent"), input_cycle - 1,
                                 choose(samples_sent.exists(input_cycle + 1), "present", "absent"), input_cycle + 1));
        end else begin
          if (elem_data !== samples_sent[input_cycle].expected) begin
            report_error($sformatf("beam sample of cycle %0d: expected %s, got %s, %s", input_cycle,
                                   format_pair(samples_sent[input_cycle].expected), format_pair(elem_data),
                                   describe_mismatch(input_cycle, elem_data)));
          end
          samples_matched++;
          samples_sent.delete(input_cycle);
        end
        last_valid_cycle = cycle;
      end else begin
        if (elem_valid !== 1'b0) begin
          report_error("elem_valid unknown");
        end
        if (samples_sent.exists(input_cycle)) begin
          if (samples_sent[input_cycle].optional) begin
            samples_lost_to_reset++;
          end else begin
            report_error($sformatf("beam sample of cycle %0d gave no element pair at cycle %0d (last elem_valid at cycle %0d)",
                                   input_cycle, cycle, last_valid_cycle));
          end
          samples_sent.delete(input_cycle);
        end
        if (hold_check_armed && !in_reset_span(cycle) && elem_data !== previous_elem_data) begin
          report_error("elem_data changed while elem_valid was low");
        end
      end

      // No peaks can be found, so the telemetry stays low
      if (tlm_peak !== 4'h0 || tlm_drop !== 4'h0) begin
        report_error($sformatf("tlm_peak %04b tlm_drop %04b with the thresholds at their reset value", tlm_peak, tlm_drop));
      end

      previous_elem_data = elem_data;
      hold_check_armed = 1'b1;
    end
  end

  // Drive the beam ports for one cycle, changing inputs on the falling edge
  task automatic step(logic valid, logic [79:0] beams);
    beam_valid = valid;
    beam_data = beams;
    if (valid) begin
      samples_sent[cycle] = '{beams: beams, expected: element_pair(beams), optional: 1'b0};
      samples_driven++;
    end
    @(negedge clk);
  endtask

  // Drive a sample with its dwell strobe
  task automatic step_strobe(logic [79:0] beams);
    beam_dwell = 1'b1;
    step(1'b1, beams);
    beam_dwell = 1'b0;
  endtask

  // Drive a sample that the partition must ignore. It is not recorded, so
  // an element pair that it produced has no beam sample and is reported.
  task automatic step_ignored(logic [79:0] beams);
    beam_valid = 1'b1;
    beam_data = beams;
    samples_driven++;
    @(negedge clk);
  endtask

  // Drive no sample until the given cycle. Data still changes, so that a
  // sample taken in the wrong cycle shows.
  task automatic idle_until(int target);
    while (cycle < target) begin
      step(1'b0, next_beams());
    end
  endtask

  // Send samples on one parity of cycles, leaving a gap in about one slot of gap_one_in
  task automatic send_stream(int parity, int slots, int gap_one_in);
    int slots_done;
    bit gap;
    slots_done = 0;
    while (slots_done < slots) begin
      if (cycle % 2 == parity) begin
        gap = gap_one_in > 0 && next_random() % gap_one_in == 0;
        step(!gap, next_beams());
        slots_done++;
      end else begin
        step(1'b0, next_beams());
      end
    end
  endtask

  // Lower rst_n now and raise it after at least low_cycles, on a cycle whose
  // parity against the next stream is the skew under test
  task automatic core_reset(int low_cycles, int stream_parity, bit with_ring);
    int fall;
    int rise;
    string resets;
    resets = choose(with_ring, "rst_n and ring_rst_n", "rst_n");
    fall = cycle;
    foreach (samples_sent[key]) begin
      if (key >= fall - LOSS_BEFORE_FALL) begin
        samples_sent[key].optional = 1'b1;
      end
    end
    core_resets.push_back('{fall: fall, rise: -1});
    rst_n = 1'b0;
    if (with_ring) begin
      ring_reset_left = RING_RESET_CYCLES;
    end
    rise = fall + low_cycles;
    if (rise % 2 != (stream_parity + skew) % 2) begin
      rise++;
    end
    idle_until(rise);
    rst_n = 1'b1;
    core_resets[core_resets.size() - 1].rise = rise;
    $display("cycle %0d: %s low from cycle %0d, released at cycle %0d, next stream on %0s cycles",
             cycle, resets, fall, rise, choose(stream_parity == 0, "even", "odd"));
  endtask

  // Start a stream no earlier than the top could deliver one after the release
  task automatic stream_after_release(int extra_cycles, int parity, int slots, int gap_one_in);
    int rise;
    rise = core_resets[core_resets.size() - 1].rise;
    idle_until(rise + FIRST_SAMPLE_AFTER_RELEASE + extra_cycles);
    if (cycle % 2 != parity) begin
      step(1'b0, next_beams());
    end
    $display("cycle %0d: stream starts %0d cycles after the release (%0s offset)",
             cycle, cycle - rise, choose((cycle - rise) % 2 == 0, "even", "odd"));
    send_stream(parity, slots, gap_one_in);
  endtask

  function automatic void queue_frame(logic [7:0] command, logic [15:0] address, logic [63:0] data, bit early = 1'b0);
    frames_waiting.push_back('{command: command, address: address, data: data, early: early, start_ring_cycle: 0});
  endfunction

  // Hold ring_rst_n low for the minimum length with frames queued for its release.
  // An early frame's command byte 0x45 passes the node as the hop of a frame one
  // byte short, while the frame taken whole would be executed.
  task automatic ring_reset_with_frames(bit early);
    $display("cycle %0d: ring_rst_n alone, next frame %0s", cycle,
             choose(early, "one cycle before the first that takes a byte", "in the first cycle that takes a byte"));
    ring_reset_left = RING_RESET_MIN_CYCLES;
    if (early) begin
      queue_frame(8'h45, 16'h0000, 64'h0, 1'b1);
    end
    queue_frame(8'h00, 16'h0000, WEIGHTS_EVEN);
    queue_frame(8'h00, 16'h0001, WEIGHTS_ODD);
    wait_ring("frames after ring_rst_n");
  endtask

  // Wait until every frame is back
  task automatic wait_ring(string what);
    int waited;
    waited = 0;
    while (frames_waiting.size() > 0 || frames_in_flight.size() > 0) begin
      step(1'b0, next_beams());
      waited++;
      if (waited > 2000) begin
        finish_run($sformatf("%s: %0d frames queued and %0d in flight after %0d cycles",
                             what, frames_waiting.size(), frames_in_flight.size(), waited));
      end
    end
    $display("cycle %0d: %s done, %0d frames checked", cycle, what, frames_checked);
  endtask

  // Send samples on alternate cycles from the release of rst_n on. Those
  // before the reset synchronizer can release must be ignored, those after
  // the longest reload must be taken, and those in between may be taken.
  task automatic stream_through_reload(int slots);
    int rise;
    int offset;
    rise = core_resets[core_resets.size() - 1].rise;
    $display("cycle %0d: samples from the release on, ignored before %0d cycles and taken from %0d",
             cycle, RELOAD_FIRST_TAKEN, RELOAD_LAST_IGNORED + 1);
    for (int slot = 0; slot < slots; slot++) begin
      offset = cycle - rise;
      if (offset < RELOAD_FIRST_TAKEN) begin
        step_ignored(next_beams());
      end else begin
        step(1'b1, next_beams());
        if (offset <= RELOAD_LAST_IGNORED) begin
          samples_sent[cycle - 1].optional = 1'b1;
        end
      end
      step(1'b0, next_beams());
    end
  endtask

  task automatic drain(string what);
    idle_until(cycle + DRAIN_CYCLES);
    $display("cycle %0d: %s drained, %0d element pairs matched", cycle, what, samples_matched);
  endtask

  // Program
  initial begin
    int initial_rise;
    if (!$value$plusargs("skew=%d", skew)) begin
      skew = 0;
    end
    random_state = 32'h1234_5678 + 32'(skew);
    $display("skew %0d: rst_n released on %0s cycles of the stream, clk period %0.3f ns",
             skew, choose(skew == 0, "the same parity as", "the other parity from"), period_ns);

    // Initial reset of both domains
    initial_rise = 64 + skew;
    core_resets.push_back('{fall: 0, rise: -1});
    idle_until(initial_rise);
    rst_n = 1'b1;
    core_resets[0].rise = initial_rise;
    $display("cycle %0d: initial rst_n released", cycle);
    idle_until(initial_rise + 8);

    // Configure dwell 0 and read back the thresholds
    queue_frame(8'h80, 16'h0000, WEIGHTS_EVEN);
    queue_frame(8'h80, 16'h0001, WEIGHTS_ODD);
    queue_frame(8'h00, 16'h0000, WEIGHTS_EVEN);
    queue_frame(8'h00, 16'h0001, WEIGHTS_ODD);
    queue_frame(8'h00, 16'h0200, 64'h1FFFF);
    queue_frame(8'h00, 16'h0201, 64'h1FFFF);
    wait_ring("configuration");

    // Frames around the release of ring_rst_n alone
    ring_reset_with_frames(1'b1);
    ring_reset_with_frames(1'b0);

    // Stream on even cycles long after the initial release
    stream_after_release(0, 0, 300, 8);

    // Core reset in mid-traffic, stream resumes on odd cycles
    core_reset(48, 1, 1'b0);
    stream_after_release(0, 1, 300, 0);
    drain("second stream");

    // Both resets, later start with gaps
    core_reset(70, 0, 1'b1);
    stream_after_release(10, 0, 300, 6);
    drain("third stream");

    // Minimum-length core reset, stream on odd cycles
    core_reset(44, 1, 1'b0);
    stream_after_release(0, 1, 200, 5);
    drain("fourth stream");

    // Samples that arrive while the partition reloads after a reset
    core_reset(44, 0, 1'b0);
    stream_through_reload(60);
    drain("samples through the reload");

    // Write an unused dwell twice, then strobes that keep dwell 0, which
    // must swap in the same weights again
    queue_frame(8'h80, 16'h0010, WEIGHTS_UNUSED_EVEN);
    queue_frame(8'h80, 16'h0011, WEIGHTS_UNUSED_ODD);
    queue_frame(8'h80, 16'h0010, WEIGHTS_UNUSED_EVEN);
    queue_frame(8'h80, 16'h0011, WEIGHTS_UNUSED_ODD);
    wait_ring("unused dwell writes");
    for (int slot = 0; slot < 40; slot++) begin
      if (slot % 8 == 1) begin
        step_strobe(next_beams());
      end else begin
        step(1'b1, next_beams());
      end
      step(1'b0, next_beams());
    end
    drain("strobes on dwell 0");

    // Read the weights back after the resets
    queue_frame(8'h00, 16'h0000, WEIGHTS_EVEN);
    queue_frame(8'h00, 16'h0001, WEIGHTS_ODD);
    queue_frame(8'h00, 16'h0010, WEIGHTS_UNUSED_EVEN);
    queue_frame(8'h00, 16'h0011, WEIGHTS_UNUSED_ODD);
    wait_ring("read-back");

    foreach (samples_sent[key]) begin
      if (!samples_sent[key].optional) begin
        report_error($sformatf("beam sample of cycle %0d never came out", key));
      end
    end
    if (samples_matched == 0) begin
      report_error("no element pair came out");
    end
    finish_run("");
  end

endmodule
