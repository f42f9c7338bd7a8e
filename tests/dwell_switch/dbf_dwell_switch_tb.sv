// Dwell switch sweep testbench
`timescale 1ns/1ps

module dbf_dwell_switch_tb;

  localparam int FRAME_BYTES = 21;
  localparam longint RING_PERIOD_PS = 40000;
  localparam logic [63:0] READ_FILL = 64'hC3A5_96F0_0F69_5A3C;
  localparam int LATENCY_STRAIGHT = 285;
  localparam int LATENCY_ALIGNED = 286;
  localparam int D_FIRST = -12;
  localparam int D_LAST = 50;

  // Point schedule in clk cycles, the first two from the assertion of the resets and the rest
  // from their release
  localparam int RESET_CYCLES = 96;
  localparam int RING_ALIGN_CYCLE = 12;
  localparam int SETUP_FRAMES_CYCLE = 40;
  localparam int SAMPLES_CYCLE = 80;
  localparam int SETUP_STROBE_CYCLE = 4000;
  localparam int STROBE_SPACING = 20;
  localparam int CALIBRATION_SPACING = 320;
  localparam int WRITE_CYCLE = 4400;
  localparam int SAMPLES_END_CYCLE = 4900;
  localparam int PROBE_WAIT_CYCLES = 600;
  localparam int PROBE_SAMPLE_CYCLES = 40;
  localparam int DRAIN_CYCLES = 300;

  // Node 0 takes byte 11 at ring edge 11 and raises the write's request at ring edge 12
  localparam int REQUEST_RING_EDGE = 12;

  // Edges of the interface's collision table: the write counts after a strobe taken at edge 7
  // or earlier, and before one taken at edge 10 or later
  localparam int LAST_EDGE_WRITE_AFTER = 7;
  localparam int FIRST_EDGE_WRITE_BEFORE = 10;

  localparam int DWELL_COUNT = 3;
  localparam int DWELLS [DWELL_COUNT] = '{0, 17, 90};

  // Dwell indices of table[0] to table[2], the second with table[2] = table[0] for case C
  localparam int TABLE_DISTINCT [DWELL_COUNT] = '{0, 1, 2};
  localparam int TABLE_REPEATED [DWELL_COUNT] = '{0, 1, 0};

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
  real period_ns;
  longint period_ps;
  longint clk_high_ps;
  longint clk_low_ps;
  real ring_offset_ns;
  string phase_name;
  string case_list;
  int d_first = D_FIRST;
  int d_last = D_LAST;
  bit disturb = 1'b0;

  int clk_edges = 0;

  typedef struct {
    int id;
    logic [7:0] hop;
    bit write;
    logic [15:0] address;
    logic [63:0] data;
    bit marked;
  } frame_t;

  frame_t frame_queue[$];
  frame_t frame_flight[$];
  int frame_ids = 0;
  bit ring_release = 1'b0;
  logic [63:0] read_result [int];
  logic [7:0] status_result [int];
  string ring_errors[$];

  // Ring clock restart, requested per point while the ring is in reset
  int ring_align_edge = 0;
  longint ring_origin_ps = 0;
  bit ring_align_late = 1'b0;

  // Edge 1 of the write, as seen on the clocks
  longint marked_start_ps = -1;
  int measured_edge1 = -1;
  longint measured_request_ps = -1;

  // Sample stream
  typedef struct {
    int cycle;
    int label;
  } sample_t;

  sample_t sample_queue[$];
  bit sampling = 1'b0;
  int sample_parity = 0;
  int strobe_cycle = -1;
  int strobe_label = 0;
  int strobe_taken = -1;
  int sample_label = 0;
  logic [79:0] beam_word;

  // Outputs of the current point, by label
  logic [191:0] label_words [int][$];
  int label_cycles [int][$];
  string output_errors[$];

  // Expected element words under each dwell, and element 0's word after the probe write
  logic [191:0] dwell_word [DWELL_COUNT];
  logic [23:0] probe_element [DWELL_COUNT];

  // Results per case
  int count_before [string];
  int count_after [string];
  int count_fail [string];
  int count_error [string];
  int largest_after [string];
  int smallest_before [string];

  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  // Time of clk edge m, the edge after which clk_edges reads m
  function automatic longint edge_ps(int m);
    return clk_low_ps + longint'(m - 1) * period_ps;
  endfunction

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 6.666;
    end
    period_ps = longint'(period_ns * 1000.0);
    clk_high_ps = (period_ps + 1) / 2;
    clk_low_ps = period_ps - clk_high_ps;
    forever begin
      #(real'(clk_low_ps) / 1000.0) clk = 1'b1;
      #(real'(clk_high_ps) / 1000.0) clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
  end

  // Restart ring_clk at a set offset after a clk edge, so that every point sees the same phase
  initial begin
    #1.0;
    forever begin
      if (ring_align_edge != 0) begin
        if (clk_edges >= ring_align_edge) begin
          ring_align_late = 1'b1;
        end
        wait (clk_edges >= ring_align_edge);
        #(ring_offset_ns);
        ring_align_edge = 0;
        ring_origin_ps = now_ps();
      end
      ring_clk = 1'b1;
      #20.0;
      ring_clk = 1'b0;
      #20.0;
    end
  end

  // Ring sender, driving on the falling edge
  initial begin
    logic [7:0] frame_bytes [FRAME_BYTES];
    int byte_index;
    frame_t current;
    byte_index = -1;
    forever begin
      @(negedge ring_clk);
      if (ring_release) begin
        ring_rst_n = 1'b1;
        ring_release = 1'b0;
      end
      if (!ring_rst_n) begin
        ring_in_valid = 1'b0;
        ring_in_data = '0;
        byte_index = -1;
        continue;
      end
      if (byte_index < 0 && frame_queue.size() > 0) begin
        current = frame_queue.pop_front();
        frame_flight.push_back(current);
        if (current.marked) begin
          marked_start_ps = now_ps();
        end
        frame_bytes[0] = current.hop;
        frame_bytes[1] = current.write ? 8'h80 : 8'h00;
        frame_bytes[2] = current.address[15:8];
        frame_bytes[3] = current.address[7:0];
        for (int i = 0; i < 8; i++) begin
          frame_bytes[4 + i] = current.write ? current.data[8 * i +: 8] : 8'h00;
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
        end
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = '0;
      end
    end
  end

  // Measure edge 1 from the ring edge that takes byte 0 of the marked write
  initial begin
    forever begin
      wait (marked_start_ps >= 0 && measured_edge1 < 0 && measured_request_ps < 0);
      repeat (REQUEST_RING_EDGE + 1) @(posedge ring_clk);
      measured_request_ps = now_ps();
      @(posedge clk);

      // Count the edge from its time, because clk_edges may not have moved yet
      measured_edge1 = int'((now_ps() - clk_low_ps) / period_ps) + 1;
    end
  end

  // Ring receiver, sampling on the falling edge
  initial begin
    logic [7:0] received [FRAME_BYTES];
    int rx_index;
    frame_t sent;
    logic [63:0] read_data;
    rx_index = 0;
    forever begin
      @(negedge ring_clk);
      if (!ring_rst_n) begin
        rx_index = 0;
      end else if (ring_out_valid === 1'b1) begin
        received[rx_index] = ring_out_data;
        rx_index++;
        if (rx_index == FRAME_BYTES) begin
          rx_index = 0;
          if (frame_flight.size() == 0) begin
            ring_errors.push_back("a frame came back with none in flight");
          end else begin
            sent = frame_flight.pop_front();
            for (int i = 0; i < 8; i++) begin
              read_data[8 * i +: 8] = received[12 + i];
            end
            if (received[0] !== sent.hop - 8'd5 || received[1] !== (sent.write ? 8'h80 : 8'h00)
                || {received[2], received[3]} !== sent.address) begin
              ring_errors.push_back($sformatf("frame to node %0d address %04h came back with header %02h %02h %02h%02h",
                                              sent.hop, sent.address, received[0], received[1], received[2], received[3]));
            end
            read_result[sent.id] = read_data;
            status_result[sent.id] = received[20];
          end
        end
      end else if (rx_index != 0) begin
        ring_errors.push_back($sformatf("ring_out_valid low after byte %0d of a frame", rx_index));
        rx_index = 0;
        if (frame_flight.size() > 0) begin
          void'(frame_flight.pop_front());
        end
      end
    end
  end

  // Element output monitor
  initial begin
    sample_t sample;
    int latency;
    forever begin
      @(negedge clk);
      if (elem_valid !== 1'b1) begin
        continue;
      end
      if (sample_queue.size() == 0) begin
        output_errors.push_back($sformatf("element sample at cycle %0d with no beam sample behind it", clk_edges));
        continue;
      end
      sample = sample_queue.pop_front();
      latency = clk_edges - sample.cycle;
      if (latency != LATENCY_STRAIGHT && latency != LATENCY_ALIGNED) begin
        output_errors.push_back($sformatf("beam sample of cycle %0d came out after %0d cycles", sample.cycle, latency));
      end
      label_words[sample.label].push_back(elem_data);
      label_cycles[sample.label].push_back(sample.cycle);
    end
  end

  // Drive one clk cycle of the beam ports
  // Inputs change on the falling edge, so that no gated clock in the design can race them.
  task automatic step();
    bit valid;
    bit dwell;
    valid = sampling && (clk_edges % 2 == sample_parity);
    dwell = 1'b0;
    if (valid && strobe_cycle >= 0 && clk_edges >= strobe_cycle) begin
      dwell = 1'b1;
      strobe_cycle = -1;
      strobe_taken = clk_edges + 1;
      sample_label = strobe_label;
    end
    beam_valid = valid;
    beam_dwell = dwell;
    beam_data = valid ? beam_word : '0;
    if (valid) begin
      sample_queue.push_back('{cycle: clk_edges, label: sample_label});
    end
    @(posedge clk);
    @(negedge clk);
  endtask

  task automatic step_until(int cycle);
    while (clk_edges < cycle) begin
      step();
    end
  endtask

  function automatic int send_frame(logic [7:0] hop, bit write, logic [15:0] address, logic [63:0] data, bit marked = 1'b0);
    frame_t frame;
    frame.id = frame_ids++;
    frame.hop = hop;
    frame.write = write;
    frame.address = address;
    frame.data = data;
    frame.marked = marked;
    frame_queue.push_back(frame);
    return frame.id;
  endfunction

  function automatic bit ring_idle();
    return frame_queue.size() == 0 && frame_flight.size() == 0;
  endfunction

  // Weight of beam b for element e under dwell n, a multiple of 8 so that the datapath's
  // rounding never acts
  function automatic logic [15:0] weight(int e, int n, int b);
    int wi;
    int wq;
    wi = 8 * ((e * 3 + n * 5 + b * 7) % 15 - 7);
    wq = 8 * ((e * 5 + n * 3 + b * 2 + 4) % 13 - 6);
    return {8'(wq), 8'(wi)};
  endfunction

  function automatic logic [63:0] weight_word(int e, int n);
    logic [63:0] word;
    for (int b = 0; b < 4; b++) begin
      word[16 * b +: 16] = weight(e, n, b);
    end
    return word;
  endfunction

  function automatic int beam_i(int b);
    return 8 * (4 + 3 * b);
  endfunction

  function automatic int beam_q(int b);
    return -8 * (2 + 2 * b);
  endfunction

  // Element 0's word 0 under dwell n after the probe write
  function automatic logic [63:0] probe_word(int n);
    logic [63:0] word;
    for (int b = 0; b < 4; b++) begin
      word[16 * b +: 16] = weight(0, n, b + 4);
    end
    return word;
  endfunction

  // Element word of one weight word with gains at 1 + 0j and nothing cancelled
  function automatic logic [23:0] element_word(logic [63:0] weights);
    int si;
    int sq;
    logic [15:0] w;
    si = 0;
    sq = 0;
    for (int b = 0; b < 4; b++) begin
      w = weights[16 * b +: 16];
      si += beam_i(b) * $signed(w[7:0]) - beam_q(b) * $signed(w[15:8]);
      sq += beam_i(b) * $signed(w[15:8]) + beam_q(b) * $signed(w[7:0]);
    end
    return {12'(sq / 64), 12'(si / 64)};
  endfunction

  function automatic void expect_dwells();
    for (int b = 0; b < 4; b++) begin
      beam_word[20 * b +: 20] = {10'(beam_q(b)), 10'(beam_i(b))};
    end
    for (int n = 0; n < DWELL_COUNT; n++) begin
      for (int e = 0; e < 8; e++) begin
        dwell_word[n][24 * e +: 24] = element_word(weight_word(e, n));
      end
      probe_element[n] = element_word(probe_word(n));
    end
  endfunction

  function automatic string element_text(logic [23:0] word);
    return $sformatf("I %0d Q %0d", $signed(word[11:0]), $signed(word[23:12]));
  endfunction

  // Dwell index whose word element e shows, or -1
  function automatic int classify(logic [191:0] word, int e);
    for (int n = 0; n < DWELL_COUNT; n++) begin
      if (word[24 * e +: 24] === dwell_word[n][24 * e +: 24]) begin
        return n;
      end
    end
    return -1;
  endfunction

  function automatic string dwell_text(int n);
    if (n < 0) begin
      return "none";
    end
    return $sformatf("%0d", DWELLS[n]);
  endfunction

  // Reset both domains, restart ring_clk at the phase and wait for the release
  task automatic reset_point(output int release_cycle);
    sampling = 1'b0;
    strobe_cycle = -1;
    strobe_taken = -1;
    sample_label = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_align_edge = clk_edges + RING_ALIGN_CYCLE;
    marked_start_ps = -1;
    measured_edge1 = -1;
    measured_request_ps = -1;
    frame_queue.delete();
    frame_flight.delete();
    read_result.delete();
    status_result.delete();
    ring_errors.delete();
    output_errors.delete();
    sample_queue.delete();
    label_words.delete();
    label_cycles.delete();
    repeat (RESET_CYCLES) step();
    rst_n = 1'b1;
    ring_release = 1'b1;
    release_cycle = clk_edges;
  endtask

  // Write the weights of all three dwells in every partition, then the table and last index
  task automatic queue_setup(int last_index, int entries[DWELL_COUNT], ref int ids[$]);
    for (int k = 0; k < 4; k++) begin
      for (int n = 0; n < DWELL_COUNT; n++) begin
        for (int j = 0; j < 2; j++) begin
          ids.push_back(send_frame(8'(k + 1), 1'b1, 16'(2 * DWELLS[n] + j), weight_word(2 * k + j, n)));
        end
      end
    end
    for (int n = 0; n < DWELL_COUNT; n++) begin
      ids.push_back(send_frame(8'd0, 1'b1, 16'(n), 64'(DWELLS[entries[n]])));
    end
    ids.push_back(send_frame(8'd0, 1'b1, 16'h0080, 64'(last_index)));
  endtask

  task automatic wait_ring(int limit_cycle, ref string problems[$], input string what);
    while (!ring_idle() && clk_edges < limit_cycle) begin
      step();
    end
    if (!ring_idle()) begin
      problems.push_back($sformatf("%s: frames still out at cycle %0d", what, clk_edges));
    end
  endtask

  // Every frame executed and every read as expected
  function automatic void check_frames(ref int ids[$], ref string problems[$], input string what);
    foreach (ids[i]) begin
      if (!status_result.exists(ids[i])) begin
        problems.push_back($sformatf("%s: frame %0d did not come back", what, ids[i]));
      end else if (status_result[ids[i]] !== 8'h01) begin
        problems.push_back($sformatf("%s: frame %0d came back with status %02h", what, ids[i], status_result[ids[i]]));
      end
    end
  endfunction

  function automatic int read_position(int id, ref string problems[$], input string what);
    logic [63:0] data;
    if (!read_result.exists(id) || status_result[id] !== 8'h01) begin
      problems.push_back($sformatf("%s: the read of 0x0081 was not executed", what));
      return -1;
    end
    data = read_result[id];
    if (data[63:7] !== '0 || $isunknown(data)) begin
      problems.push_back($sformatf("%s: 0x0081 read %016h", what, data));
      return -1;
    end
    return int'(data[6:0]);
  endfunction

  function automatic void collect_errors(ref string problems[$]);
    foreach (ring_errors[i]) problems.push_back(ring_errors[i]);
    foreach (output_errors[i]) problems.push_back(output_errors[i]);
    if (sample_queue.size() > 0) begin
      problems.push_back($sformatf("%0d beam samples gave no element sample, the first from cycle %0d",
                                   sample_queue.size(), sample_queue[0].cycle));
    end
  endfunction

  // Each element's dwell over the samples of one label, or -1 with the reason in problems
  function automatic void label_dwells(int label, ref int dwell_of[8], ref string problems[$], input string what);
    int n;
    int first;
    logic [191:0] words[$];
    int cycles[$];
    for (int e = 0; e < 8; e++) begin
      dwell_of[e] = -2;
    end
    if (!label_words.exists(label) || label_words[label].size() == 0) begin
      problems.push_back($sformatf("%s: no element samples", what));
      for (int e = 0; e < 8; e++) dwell_of[e] = -1;
      return;
    end
    words = label_words[label];
    cycles = label_cycles[label];
    for (int e = 0; e < 8; e++) begin
      first = classify(words[0], e);
      dwell_of[e] = first;
      if (first < 0) begin
        problems.push_back($sformatf("%s: element %0d shows %s, no dwell's word", what, e,
                                     element_text(words[0][24 * e +: 24])));
        continue;
      end
      foreach (words[s]) begin
        n = classify(words[s], e);
        if (n != first) begin
          problems.push_back($sformatf("%s: element %0d mixes dwells, %s from the first sample, then %s (%s) from the sample of cycle %0d",
                                       what, e, dwell_text(first), dwell_text(n),
                                       element_text(words[s][24 * e +: 24]), cycles[s]));
          dwell_of[e] = -1;
          break;
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (dwell_of[2 * k] != dwell_of[2 * k + 1]) begin
        problems.push_back($sformatf("%s: partition %0d disagrees, element %0d on dwell %s and element %0d on dwell %s",
                                     what, k, 2 * k, dwell_text(dwell_of[2 * k]), 2 * k + 1, dwell_text(dwell_of[2 * k + 1])));
      end
    end
  endfunction

  // Element 0 must show the probe word of dwell n, and every other element dwell n's word
  function automatic void check_probe(int label, int n, ref string problems[$]);
    logic [191:0] words[$];
    int cycles[$];
    logic [191:0] word;
    string seen;
    if (!label_words.exists(label) || label_words[label].size() == 0) begin
      problems.push_back("after the probe writes: no element samples");
      return;
    end
    words = label_words[label];
    cycles = label_cycles[label];
    foreach (words[s]) begin
      word = words[s];
      if (word[23:0] !== probe_element[n]) begin
        seen = element_text(word[23:0]);
        for (int m = 0; m < DWELL_COUNT; m++) begin
          if (word[23:0] === probe_element[m]) seen = $sformatf("dwell %0d's probe word", DWELLS[m]);
          if (word[23:0] === dwell_word[m][23:0]) seen = $sformatf("dwell %0d's old word", DWELLS[m]);
        end
        problems.push_back($sformatf("after the probe writes: element 0 shows %s, not dwell %0d's probe word, from the sample of cycle %0d",
                                     seen, DWELLS[n], cycles[s]));
        return;
      end
      for (int e = 1; e < 8; e++) begin
        if (word[24 * e +: 24] !== dwell_word[n][24 * e +: 24]) begin
          problems.push_back($sformatf("after the probe writes: element %0d shows %s, not dwell %0d's word, from the sample of cycle %0d",
                                       e, element_text(word[24 * e +: 24]), DWELLS[n], cycles[s]));
          return;
        end
      end
    end
  endfunction

  function automatic string dwells_text(ref int dwell_of[8]);
    string text;
    text = "";
    for (int e = 0; e < 8; e++) begin
      if (e > 0) begin
        text = {text, " "};
      end
      text = {text, dwell_text(dwell_of[e])};
    end
    return text;
  endfunction

  // Check that every expected word tells its dwell apart, probe words included
  function automatic bit words_distinct();
    bit ok;
    ok = 1'b1;
    for (int n = 0; n < DWELL_COUNT; n++) begin
      for (int m = 0; m < n; m++) begin
        for (int e = 0; e < 8; e++) begin
          if (dwell_word[n][24 * e +: 24] == dwell_word[m][24 * e +: 24]) begin
            $display("ERROR bench: element %0d has the same word under dwells %0d and %0d", e, DWELLS[m], DWELLS[n]);
            ok = 1'b0;
          end
        end
        if (probe_element[n] == probe_element[m]) begin
          $display("ERROR bench: the probe words of dwells %0d and %0d give the same element word", DWELLS[m], DWELLS[n]);
          ok = 1'b0;
        end
      end
      for (int m = 0; m < DWELL_COUNT; m++) begin
        if (probe_element[n] == dwell_word[m][23:0]) begin
          $display("ERROR bench: the probe word of dwell %0d gives element 0's word of dwell %0d", DWELLS[n], DWELLS[m]);
          ok = 1'b0;
        end
      end
    end
    return ok;
  endfunction

  // Calibration: clean switches through dwells 17, 90 and 0 with last index 2
  // A design that fails here fails the sweep, and the points still run.
  task automatic calibrate(output bit ok);
    int release_cycle;
    int ids[$];
    int reads[DWELL_COUNT];
    int dwell_of[8];
    string problems[$];
    int strobe_at;
    int position;

    ok = 1'b1;
    reset_point(release_cycle);
    sample_parity = 0;
    step_until(release_cycle + SETUP_FRAMES_CYCLE);
    queue_setup(2, TABLE_DISTINCT, ids);
    step_until(release_cycle + SAMPLES_CYCLE);
    sampling = 1'b1;
    wait_ring(release_cycle + SETUP_STROBE_CYCLE - 200, problems, "calibration set-up");
    step_until(release_cycle + SETUP_STROBE_CYCLE - 200);
    sample_label = 10;
    for (int n = 1; n <= DWELL_COUNT; n++) begin
      strobe_at = release_cycle + SETUP_STROBE_CYCLE + (n - 1) * CALIBRATION_SPACING;
      step_until(strobe_at);
      strobe_cycle = strobe_at;
      strobe_label = 10 + n % DWELL_COUNT + (n == DWELL_COUNT ? DWELL_COUNT : 0);
      step_until(strobe_at + 40);
      reads[n % DWELL_COUNT] = send_frame(8'd0, 1'b0, 16'h0081, '0);
      wait_ring(strobe_at + CALIBRATION_SPACING - 4, problems, "calibration read");
    end
    step_until(clk_edges + 60);
    sampling = 1'b0;
    step_until(clk_edges + DRAIN_CYCLES);
    check_frames(ids, problems, "calibration set-up");
    collect_errors(problems);

    // Labels 10 and 13 hold dwell 0, before the first strobe and after the third
    for (int label = 10; label <= 13; label++) begin
      int n;
      n = label == 13 ? 0 : label - 10;
      label_dwells(label, dwell_of, problems, $sformatf("calibration, dwell %0d", DWELLS[n]));
      for (int e = 0; e < 8; e++) begin
        if (dwell_of[e] >= 0 && dwell_of[e] != n) begin
          problems.push_back($sformatf("calibration: element %0d shows dwell %0d's word where dwell %0d is active",
                                       e, DWELLS[dwell_of[e]], DWELLS[n]));
        end
      end
      if (label < 13) begin
        position = read_position(reads[(label - 10 + 1) % DWELL_COUNT], problems, "calibration");
        if (position >= 0 && position != (label - 10 + 1) % DWELL_COUNT) begin
          problems.push_back($sformatf("calibration: 0x0081 read %0d after strobe %0d", position, label - 10 + 1));
        end
      end
    end
    if (problems.size() > 0) begin
      ok = 1'b0;
      $display("calibration FAIL: %0d problems in the clean switches", problems.size());
    end else begin
      $display("calibration PASS");
    end
    foreach (problems[i]) begin
      $display("  %s", problems[i]);
    end
    for (int n = 0; n < DWELL_COUNT; n++) begin
      $display("calibration: dwell %0d, element 0 %s, element 7 %s, %0d samples seen", DWELLS[n],
               element_text(dwell_word[n][23:0]), element_text(dwell_word[n][191:168]),
               label_words.exists(10 + n) ? label_words[10 + n].size() : 0);
    end
  endtask

  // Edge 1 of a write queued in the cycle that starts at the falling clk edge of queue_cycle
  function automatic int predict_edge1(int queue_cycle, output longint request_ps, output string problem);
    longint queue_ps;
    longint first_fall_ps;
    longint start_ps;
    longint since;
    problem = "";
    queue_ps = longint'(queue_cycle) * period_ps;
    first_fall_ps = ring_origin_ps + RING_PERIOD_PS / 2;
    if (queue_ps < first_fall_ps) begin
      start_ps = first_fall_ps;
    end else begin
      start_ps = first_fall_ps + ((queue_ps - first_fall_ps) / RING_PERIOD_PS + 1) * RING_PERIOD_PS;
      if ((queue_ps - first_fall_ps) % RING_PERIOD_PS == 0) begin
        problem = "the write is queued on a ring_clk falling edge";
      end
    end
    request_ps = start_ps + RING_PERIOD_PS / 2 + REQUEST_RING_EDGE * RING_PERIOD_PS;
    since = request_ps - clk_low_ps;
    if (since % period_ps == 0) begin
      problem = "the request's ring_clk edge meets a clk edge";
    end
    return int'(since / period_ps) + 2;
  endfunction

  // One point of the sweep
  task automatic run_point(string case_name, int d);
    int release_cycle;
    int ids[$];
    int setup_read;
    int write_id;
    int final_read;
    int edge1;
    longint request_ps;
    string problem;
    string problems[$];
    string errors[$];
    int position;
    int old_dwell;
    int dwell_of[8];
    int expected_position;
    int dwell_seen;
    int probe_dwells[2];
    int disturbed;
    int entries[DWELL_COUNT];
    string result;
    string key;

    reset_point(release_cycle);
    edge1 = predict_edge1(release_cycle + WRITE_CYCLE, request_ps, problem);
    if (problem != "") begin
      errors.push_back(problem);
    end
    if (ring_align_late) begin
      errors.push_back("the ring_clk restart came after its clk edge");
    end

    // Take the strobe sample exactly at edge 1 + d
    sample_parity = (edge1 + d - 1) % 2;
    step_until(release_cycle + SETUP_FRAMES_CYCLE);
    entries = case_name == "C" ? TABLE_REPEATED : TABLE_DISTINCT;
    queue_setup(1, entries, ids);
    step_until(release_cycle + SAMPLES_CYCLE);
    sampling = 1'b1;
    wait_ring(release_cycle + SETUP_STROBE_CYCLE, problems, "set-up");
    step_until(release_cycle + SETUP_STROBE_CYCLE);

    // Strobe to position 1, and on to position 0 for case B
    strobe_cycle = clk_edges;
    strobe_label = case_name == "B" ? 0 : 1;
    if (case_name == "B") begin
      step_until(release_cycle + SETUP_STROBE_CYCLE + STROBE_SPACING);
      strobe_cycle = clk_edges;
      strobe_label = 1;
    end
    step_until(clk_edges + 40);
    setup_read = send_frame(8'd0, 1'b0, 16'h0081, '0);
    wait_ring(release_cycle + WRITE_CYCLE, problems, "set-up read");
    step_until(release_cycle + WRITE_CYCLE);
    if (!ring_idle()) begin
      errors.push_back("the ring is not idle when the write is due");
    end

    // Write and read back the position
    if (case_name == "B") begin
      write_id = send_frame(8'd0, 1'b1, 16'h0001, 64'd90, 1'b1);
    end else begin
      write_id = send_frame(8'd0, 1'b1, 16'h0080, 64'd2, 1'b1);
    end
    final_read = send_frame(8'd0, 1'b0, 16'h0081, '0);

    // Change element 0's dwell 90 word within the dwell, to see the mix check fail
    // Case C never selects dwell 90, so dwell 0's word is changed instead.
    if (disturb) begin
      disturbed = case_name == "C" ? 0 : 2;
      ids.push_back(send_frame(8'd1, 1'b1, 16'(2 * DWELLS[disturbed]), ~weight_word(0, disturbed)));
    end
    step_until(edge1 + d - 1);
    strobe_cycle = clk_edges;
    strobe_label = 2;
    step();
    if (strobe_taken != edge1 + d) begin
      errors.push_back($sformatf("the strobe sample was taken at edge %0d, not %0d", strobe_taken, edge1 + d));
    end
    wait_ring(release_cycle + SAMPLES_END_CYCLE, problems, "write and read");
    step_until(release_cycle + SAMPLES_END_CYCLE);

    // Write a new element 0 word under both dwells that the strobe can select
    // Only the write to the active dwell reaches the elements. Samples taken while the writes
    // are on the ring are not judged.
    sample_label = 3;
    probe_dwells[0] = case_name == "B" ? 1 : 0;
    probe_dwells[1] = 2;
    foreach (probe_dwells[i]) begin
      ids.push_back(send_frame(8'd1, 1'b1, 16'(2 * DWELLS[probe_dwells[i]]), probe_word(probe_dwells[i])));
    end
    wait_ring(release_cycle + SAMPLES_END_CYCLE + PROBE_WAIT_CYCLES, problems, "probe writes");
    sample_label = 4;
    step_until(clk_edges + PROBE_SAMPLE_CYCLES);
    sampling = 1'b0;
    step_until(clk_edges + DRAIN_CYCLES);

    if (measured_edge1 != edge1 || measured_request_ps != request_ps) begin
      errors.push_back($sformatf("edge 1 was predicted at %0d (request at %0d ps) and seen at %0d (request at %0d ps)",
                                 edge1, request_ps, measured_edge1, measured_request_ps));
    end

    // Judge the point
    ids.push_back(setup_read);
    ids.push_back(write_id);
    ids.push_back(final_read);
    check_frames(ids, problems, "ring");
    collect_errors(problems);
    position = read_position(setup_read, problems, "set-up");
    expected_position = case_name == "B" ? 0 : 1;
    if (position >= 0 && position != expected_position) begin
      problems.push_back($sformatf("set-up: 0x0081 read %0d, not %0d", position, expected_position));
    end
    old_dwell = case_name == "B" ? 0 : 1;
    label_dwells(1, dwell_of, problems, "before the strobe");
    for (int e = 0; e < 8; e++) begin
      if (dwell_of[e] >= 0 && dwell_of[e] != old_dwell) begin
        problems.push_back($sformatf("before the strobe: element %0d on dwell %0d, not %0d",
                                     e, DWELLS[dwell_of[e]], DWELLS[old_dwell]));
      end
    end
    position = read_position(final_read, problems, "after the strobe");
    label_dwells(2, dwell_of, problems, "from the strobe");
    dwell_seen = dwell_of[0];
    for (int e = 1; e < 8; e++) begin
      if (dwell_of[e] != dwell_seen) begin
        dwell_seen = -1;
      end
    end

    // Case A: table[2] = 90 if the write counts first, else table[0] = 0 at position 0.
    // Case B: position 1 either way, with the new table[1] = 90 or the old 17.
    // Case C: position 2 if the write counts first, else position 0, on dwell 0 either way.
    result = "FAIL";
    if (problems.size() == 0) begin
      if (case_name == "A" && position == 2 && dwell_seen == 2) begin
        result = "BEFORE";
      end else if (case_name == "A" && position == 0 && dwell_seen == 0) begin
        result = "AFTER";
      end else if (case_name == "B" && position == 1 && dwell_seen == 2) begin
        result = "BEFORE";
      end else if (case_name == "B" && position == 1 && dwell_seen == 1) begin
        result = "AFTER";
      end else if (case_name == "C" && position == 2 && dwell_seen == 0) begin
        result = "BEFORE";
      end else if (case_name == "C" && position == 0 && dwell_seen == 0) begin
        result = "AFTER";
      end else begin
        problems.push_back($sformatf("position %0d with elements 0 to 7 on dwells %s", position, dwells_text(dwell_of)));
      end
    end

    // Check the write-through of the probe words and the edges of the collision table
    if (result != "FAIL") begin
      check_probe(4, dwell_seen, problems);
      if (result == "BEFORE" && d + 1 <= LAST_EDGE_WRITE_AFTER) begin
        problems.push_back($sformatf("the write counted before a strobe taken at edge %0d, which it may only from edge %0d on",
                                     d + 1, LAST_EDGE_WRITE_AFTER + 1));
      end
      if (result == "AFTER" && d + 1 >= FIRST_EDGE_WRITE_BEFORE) begin
        problems.push_back($sformatf("the write counted after a strobe taken at edge %0d, which it may only up to edge %0d",
                                     d + 1, FIRST_EDGE_WRITE_BEFORE - 1));
      end
      if (problems.size() > 0) begin
        result = "FAIL";
      end
    end
    if (errors.size() > 0) begin
      result = "ERROR";
    end
    $display("point %s phase %s d %0d position %0d %s", case_name, phase_name, d, position, result);
    foreach (errors[i]) begin
      $display("  bench: %s", errors[i]);
    end
    foreach (problems[i]) begin
      $display("  %s", problems[i]);
    end
    if (d == d_first) begin
      $display("  edge 1 is clk edge %0d, %0.3f ns after the request's ring_clk edge, %0d edges after the release of rst_n",
               edge1, real'(edge_ps(edge1) - request_ps) / 1000.0, edge1 - release_cycle);
    end

    key = case_name;
    if (result == "BEFORE") begin
      count_before[key]++;
      if (d < smallest_before[key]) smallest_before[key] = d;
    end else if (result == "AFTER") begin
      count_after[key]++;
      if (d > largest_after[key]) largest_after[key] = d;
    end else if (result == "FAIL") begin
      count_fail[key]++;
    end else begin
      count_error[key]++;
    end
  endtask

  // Sweep
  initial begin
    bit calibrated;
    string cases[$];
    bit pass;
    string after_text;
    string before_text;

    if (!$value$plusargs("ring_offset_ns=%f", ring_offset_ns)) begin
      ring_offset_ns = 1.0;
    end
    if (!$value$plusargs("phase=%s", phase_name)) begin
      phase_name = $sformatf("%0.3f", ring_offset_ns);
    end
    if (!$value$plusargs("cases=%s", case_list)) begin
      case_list = "ABC";
    end
    void'($value$plusargs("d_first=%d", d_first));
    void'($value$plusargs("d_last=%d", d_last));
    disturb = $test$plusargs("disturb");
    for (int i = 0; i < case_list.len(); i++) begin
      cases.push_back(case_list.substr(i, i));
    end
    #0.1;
    $display("dwell switch sweep: phase %s, clk %0.3f ns, ring_clk restarted %0.3f ns after a clk edge, d %0d to %0d, cases %s",
             phase_name, period_ns, ring_offset_ns, d_first, d_last, case_list);

    expect_dwells();
    if (!words_distinct()) begin
      $display("DWELL SWITCH ERROR: the expected words do not tell the dwells apart");
      $finish;
    end
    calibrate(calibrated);

    foreach (cases[c]) begin
      count_before[cases[c]] = 0;
      count_after[cases[c]] = 0;
      count_fail[cases[c]] = 0;
      count_error[cases[c]] = 0;
      largest_after[cases[c]] = -1000;
      smallest_before[cases[c]] = 1000;
      for (int d = d_first; d <= d_last; d++) begin
        run_point(cases[c], d);
      end
    end

    pass = calibrated;
    foreach (cases[c]) begin
      after_text = "none";
      before_text = "none";
      if (largest_after[cases[c]] > -1000) begin
        after_text = $sformatf("%0d", largest_after[cases[c]]);
      end
      if (smallest_before[cases[c]] < 1000) begin
        before_text = $sformatf("%0d", smallest_before[cases[c]]);
      end
      $display("summary case %s phase %s: %0d BEFORE, %0d AFTER, %0d FAIL, %0d ERROR, largest AFTER d %s, smallest BEFORE d %s",
               cases[c], phase_name, count_before[cases[c]], count_after[cases[c]], count_fail[cases[c]], count_error[cases[c]],
               after_text, before_text);
      if (count_error[cases[c]] > 0) begin
        $display("DWELL SWITCH ERROR: %0d points of case %s could not be judged", count_error[cases[c]], cases[c]);
        $finish;
      end
      if (count_fail[cases[c]] > 0) begin
        pass = 1'b0;
      end
    end
    if (pass) begin
      $display("DWELL SWITCH PASS");
    end else begin
      $display("DWELL SWITCH FAIL");
    end
    $finish;
  end

endmodule
