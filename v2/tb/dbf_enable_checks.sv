// Enable rule checks of release 2.0

// Rule counts shared by every bound check
package enable_rule_counts;
  int generator_checks = 0;
  int delay_checks = 0;
  int pulse_checks = 0;
  int telemetry_checks = 0;
  int generators_expected = 0;
  int violations = 0;

  int allocations = 0;
  longint generator_open_edges = 0;
  longint generator_closed_edges = 0;

  int fetches = 0;
  int ring_reads = 0;
  int ring_writes = 0;
  int reload_reads = 0;
  longint idle_slots = 0;
  longint free_slots = 0;

  int held_edges [2] = '{0, 0};
  longint held_closed [2] = '{0, 0};
  int wdata_edges = 0;
  longint wdata_closed = 0;

  longint valid_open_edges = 0;
  longint valid_closed_edges = 0;

  longint reset_edges = 0;

  int telemetry_event_edges = 0;
  int telemetry_clear_edges = 0;
  longint telemetry_closed_edges = 0;
endpackage

// Report one violation through the bench, so that its verdict becomes BENCH FAIL.
// Each check samples a cycle's signals at the clk edge that ends it and judges its gated
// clock at the next falling edge, because the gated edge and the sampling edge fall in the
// same time step and their order is not fixed.
`define ENABLE_RULE_ERROR(text) \
  begin \
    enable_rule_counts::violations++; \
    dbf_top_tb.report_error($sformatf("enable rule: %s", text)); \
  end

// Generator gate: open exactly for the edges that end cycles a to a + 257 after an
// allocation in cycle a. Like every gate with reset registers behind it, it also passes
// every edge while the core reset is held.
module dbf_generator_gate_check (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic start,
  input logic gated_clk
);
  localparam int LAST_OPEN = 257;

  int gated_edges = 0;
  int edges_seen = 0;
  int since_start = -1;
  bit sampled = 1'b0;
  bit checked = 1'b0;
  bit reset_seen = 1'b0;
  bit reset_before = 1'b0;
  bit open_required = 1'b0;
  bit allowed = 1'b0;

  initial enable_rule_counts::generator_checks++;

  always @(posedge gated_clk) gated_edges++;

  // Sample the cycle that this edge ends
  always @(posedge clk) begin
    if (!rst_n) begin
      since_start = -1;
    end else if (start) begin
      since_start = 0;
      if (reset_seen) begin
        enable_rule_counts::allocations++;
      end
    end else if (since_start >= 0 && since_start <= LAST_OPEN) begin
      since_start++;
    end
    reset_seen |= !rst_n;
    checked = reset_seen && rst_n && !scan_en;
    open_required = scan_en || (!rst_n && reset_before);
    reset_before = !rst_n;
    allowed = since_start >= 0 && since_start <= LAST_OPEN;
    sampled = 1'b1;
  end

  // Compare the edge with the rule in both directions
  always @(negedge clk) begin
    bit passed;
    passed = gated_edges != edges_seen;
    edges_seen = gated_edges;
    if (sampled && open_required && !passed) begin
      `ENABLE_RULE_ERROR($sformatf("%m held the edge ending cycle %0d in reset", dbf_top_tb.cycle - 1))
    end else if (sampled && open_required) begin
      enable_rule_counts::reset_edges++;
    end
    if (sampled && checked) begin
      if (passed && !allowed) begin
        `ENABLE_RULE_ERROR($sformatf("%m passed the edge ending cycle %0d with no allocation in the 258 cycles before it",
                                     dbf_top_tb.cycle - 1))
      end else if (!passed && allowed) begin
        `ENABLE_RULE_ERROR($sformatf("%m held the edge ending cycle %0d, %0d cycles after its allocation",
                                     dbf_top_tb.cycle - 1, since_start))
      end else if (passed) begin
        enable_rule_counts::generator_open_edges++;
      end else begin
        enable_rule_counts::generator_closed_edges++;
      end
    end
    sampled = 1'b0;
  end
endmodule

// Valid delay gate: an edge only while a stage of valid_delay differs from the input valid
module dbf_valid_gate_check #(
  parameter int STAGES = 135
) (
  input logic              clk,
  input logic              rst_n,
  input logic              scan_en,
  input logic              in_valid,
  input logic [STAGES-1:0] valid_delay,
  input logic              gated_clk
);
  int gated_edges = 0;
  int edges_seen = 0;
  bit sampled = 1'b0;
  bit checked = 1'b0;
  bit reset_seen = 1'b0;
  bit reset_before = 1'b0;
  bit open_required = 1'b0;
  bit allowed = 1'b0;

  initial enable_rule_counts::delay_checks++;

  always @(posedge gated_clk) gated_edges++;

  always @(posedge clk) begin
    reset_seen |= !rst_n;
    checked = reset_seen && rst_n && !scan_en;
    open_required = scan_en || (!rst_n && reset_before);
    reset_before = !rst_n;
    allowed = valid_delay != {STAGES{in_valid}};
    sampled = 1'b1;
  end

  always @(negedge clk) begin
    bit passed;
    passed = gated_edges != edges_seen;
    edges_seen = gated_edges;
    if (sampled && open_required && !passed) begin
      `ENABLE_RULE_ERROR($sformatf("%m held the edge ending cycle %0d in reset", dbf_top_tb.cycle - 1))
    end else if (sampled && open_required) begin
      enable_rule_counts::reset_edges++;
    end
    if (sampled && checked) begin
      if (passed && !allowed) begin
        `ENABLE_RULE_ERROR($sformatf("%m passed the edge ending cycle %0d while every stage equals the input valid (%0d)",
                                     dbf_top_tb.cycle - 1, in_valid))
      end else if (passed) begin
        enable_rule_counts::valid_open_edges++;
      end else if (!allowed) begin
        enable_rule_counts::valid_closed_edges++;
      end
    end
    sampled = 1'b0;
  end
endmodule

// Telemetry counter gates: counter k's gate passes an edge only in a cycle in which the
// counter has its event or is cleared. Counters are in register order: 16 peak, 16 drop,
// overrun and early strobe. The block registers its event inputs once before the counters,
// so a counter has its event in the cycle after the input pulse.
module dbf_telemetry_gate_check #(
  parameter int COUNTERS = 34
) (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic [15:0] partition_peak,
  input logic [15:0] partition_drop,
  input logic        overrun,
  input logic        early,
  input logic        clear,
  input logic [5:0]  clear_index
);
  logic [COUNTERS-1:0] gated_clk;
  int gated_edges [COUNTERS];
  int edges_seen [COUNTERS];
  logic [COUNTERS-1:0] pulses = '0;
  logic [COUNTERS-1:0] events;
  logic [COUNTERS-1:0] clears;
  bit sampled = 1'b0;
  bit checked = 1'b0;
  bit reset_seen = 1'b0;
  bit reset_before = 1'b0;
  bit open_required = 1'b0;

  initial begin
    enable_rule_counts::telemetry_checks++;
    if (COUNTERS != 34) begin
      $display("enable rules: %m has %0d counters, the register map gives 34", COUNTERS);
    end
  end

  // Counter 2e + (iteration - 1) of partition k takes bit 2 (iteration - 1) + e of its
  // four port bits, so the two middle bits of each group are crossed
  function automatic int port_bit(int index);
    return (index & ~3) | ((index & 1) << 1) | ((index >> 1) & 1);
  endfunction

  // Tap every counter's gate and count its edges
  for (genvar k = 0; k < COUNTERS; k++) begin : g_tap
    assign gated_clk[k] = g_counter[k].u_clock_gate.gated_clk;
    initial begin
      gated_edges[k] = 0;
      edges_seen[k] = 0;
    end
    always @(posedge gated_clk[k]) gated_edges[k]++;
  end

  always @(posedge clk) begin
    events = pulses;
    clears = '0;
    for (int k = 0; k < COUNTERS; k++) begin
      if (k < 16) begin
        pulses[k] = partition_peak[port_bit(k)];
      end else if (k < 32) begin
        pulses[k] = partition_drop[port_bit(k - 16)];
      end else begin
        pulses[k] = k == 32 ? overrun : early;
      end
      clears[k] = clear && clear_index == 6'(k);
    end
    reset_seen |= !rst_n;
    checked = reset_seen && rst_n && !scan_en;
    open_required = scan_en || (!rst_n && reset_before);
    reset_before = !rst_n;
    sampled = 1'b1;
  end

  always @(negedge clk) begin
    bit passed;
    for (int k = 0; k < COUNTERS; k++) begin
      passed = gated_edges[k] != edges_seen[k];
      edges_seen[k] = gated_edges[k];
      if (sampled && open_required && !passed) begin
        `ENABLE_RULE_ERROR($sformatf("%m counter %0d held the edge ending cycle %0d in reset", k, dbf_top_tb.cycle - 1))
      end else if (sampled && open_required) begin
        enable_rule_counts::reset_edges++;
      end
      if (sampled && checked) begin
        if (passed && !events[k] && !clears[k]) begin
          `ENABLE_RULE_ERROR($sformatf("%m counter %0d passed the edge ending cycle %0d with no event and no clear",
                                       k, dbf_top_tb.cycle - 1))
        end else if (passed && events[k]) begin
          enable_rule_counts::telemetry_event_edges++;
        end else if (passed) begin
          enable_rule_counts::telemetry_clear_edges++;
        end else begin
          enable_rule_counts::telemetry_closed_edges++;
        end
      end
    end
    sampled = 1'b0;
  end
endmodule

// Pulse SRAM enable, the held copy gates and the write data gate of one partition. Ring
// accesses are decoded from the partition's own ring input, and each one justifies a single
// SRAM access inside its handshake window.
module dbf_pulse_enable_check #(
  parameter int GENERATORS = 1
) (
  input logic       clk,
  input logic       core_rst_n,
  input logic       scan_en,
  input logic       ring_clk,
  input logic       ring_rst_n,
  input logic       ring_in_valid,
  input logic [7:0] ring_in_data,
  input logic       pulses_enable,
  input logic       pulses_write,
  input logic [7:0] pulses_address,
  input logic [2:0] shape1,
  input logic [2:0] shape2,
  input logic       held1_clk,
  input logic       held2_clk,
  input logic       wdata_clk
);
  localparam int FRAME_SLOTS = 8;
  localparam int PULSE_CYCLES = 255;
  localparam int FETCHED_WORDS = 30;
  localparam int RELOAD_CYCLES = 40;
  localparam int SHAPE_RELOAD_CYCLES = 64;
  localparam real RING_PERIOD_NS = 40.0;

  typedef struct {
    bit write;
    logic [7:0] address;
    real open_ns;
    real close_ns;
    bit used;
  } access_t;

  access_t ring_accesses[$];
  access_t reloads[$];

  // Generator starts, by iteration
  logic [GENERATORS-1:0] start [2];
  for (genvar g = 0; g < GENERATORS; g++) begin : g_tap
    assign start[0][g] = u_cfr.u_iteration1.g_generator[g].u_generator.start;
    assign start[1][g] = u_cfr.u_iteration2.g_generator[g].u_generator.start;
  end

  // Allocation cycle, shape and fetch count of each generator
  int allocated [2][GENERATORS];
  logic [2:0] allocated_shape [2][GENERATORS];
  int fetched [2][GENERATORS];

  int cycle = 0;
  real period_ns = 7.299;
  real last_edge_ns = 0.0;
  bit phase_known = 1'b0;
  int phase = 0;
  bit in_reset = 1'b1;
  bit reset_seen = 1'b0;
  bit released_before = 1'b0;

  // Per cycle history: index 0 is the cycle just sampled
  bit checked_history [3];
  bit reset_history [2] = '{1'b0, 1'b0};
  bit enable_history [3];
  bit write_history [3];
  logic [7:0] address_history [3];
  logic [2:0] shape_history [2][3];

  int held_edges [2] = '{0, 0};
  int held_seen [2] = '{0, 0};
  int wdata_edges = 0;
  int wdata_seen = 0;
  bit wdata_pending = 1'b0;
  int wdata_cycle = 0;

  initial begin
    enable_rule_counts::pulse_checks++;
    enable_rule_counts::generators_expected += 2 * GENERATORS;
    for (int i = 0; i < 2; i++) begin
      for (int g = 0; g < GENERATORS; g++) begin
        allocated[i][g] = -1;
        fetched[i][g] = 0;
      end
      for (int h = 0; h < 3; h++) begin
        shape_history[i][h] = '0;
      end
    end
    for (int h = 0; h < 3; h++) begin
      checked_history[h] = 1'b0;
      enable_history[h] = 1'b0;
      write_history[h] = 1'b0;
      address_history[h] = '0;
    end
  end

  always @(posedge held1_clk) held_edges[0]++;
  always @(posedge held2_clk) held_edges[1]++;
  always @(posedge wdata_clk) wdata_edges++;

  function automatic bit held_word(logic [7:0] address, logic [2:0] shape);
    return address[7:5] == shape && (address[4:0] inside {5'd0, 5'd1, 5'd16, 5'd17, 5'd18});
  endfunction

  // Take one unused entry that matches the access and is open now
  function automatic bit take(ref access_t entries[$], input bit write, input logic [7:0] address, input real now_ns);
    for (int k = 0; k < entries.size(); k++) begin
      if (!entries[k].used && entries[k].write == write && entries[k].address == address
          && entries[k].open_ns <= now_ns && now_ns <= entries[k].close_ns) begin
        entries[k].used = 1'b1;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit match_open(ref access_t entries[$], input bit write, input logic [7:0] address, input real now_ns);
    foreach (entries[k]) begin
      if (!entries[k].used && entries[k].write == write && entries[k].address == address
          && entries[k].open_ns <= now_ns && now_ns <= entries[k].close_ns) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void expire(ref access_t entries[$], input real now_ns);
    while (entries.size() > 0 && (entries[0].used || entries[0].close_ns < now_ns)) begin
      void'(entries.pop_front());
    end
  endfunction

  // Queue the five held words of one iteration's shape for its reload
  function automatic void queue_reload(logic [2:0] shape, real open_ns, real close_ns);
    logic [4:0] words [5] = '{5'd0, 5'd1, 5'd16, 5'd17, 5'd18};
    foreach (words[k]) begin
      reloads.push_back('{write: 1'b0, address: {shape, words[k]}, open_ns: open_ns, close_ns: close_ns, used: 1'b0});
    end
  endfunction

  // Generator slot in the frame: slot g for iteration 1, slot 3 + g for iteration 2
  function automatic int slot_of(int iteration, int g);
    return iteration * 3 + g;
  endfunction

  // The generator whose next word this read is, if it holds a pulse in cycle c - 1. A shape
  // register write during a pulse leaves open which shape the later words come from, so
  // both are taken.
  function automatic int fetching(int iteration, logic [7:0] address, logic [2:0] shape_now);
    for (int g = 0; g < GENERATORS; g++) begin
      if (allocated[iteration][g] >= 0 && cycle - 1 >= allocated[iteration][g] + 1
          && cycle - 1 <= allocated[iteration][g] + PULSE_CYCLES && fetched[iteration][g] < FETCHED_WORDS
          && address[4:0] == 5'(2 + fetched[iteration][g])
          && (address[7:5] == allocated_shape[iteration][g] || address[7:5] == shape_now)) begin
        return g;
      end
    end
    return -1;
  endfunction

  function automatic bit holds_pulse(int iteration, int g);
    return allocated[iteration][g] >= 0 && cycle - 1 >= allocated[iteration][g] + 1
           && cycle - 1 <= allocated[iteration][g] + PULSE_CYCLES;
  endfunction

  // Ring frames at this partition's input. Hop 0 is executed here.
  int byte_index = 0;
  logic [7:0] frame_bytes [12];
  always @(posedge ring_clk) begin
    logic [15:0] address;
    real now_ns;
    now_ns = $realtime;
    if (!ring_rst_n || !ring_in_valid) begin
      byte_index = 0;
    end else begin
      if (byte_index < 12) begin
        frame_bytes[byte_index] = ring_in_data;
      end
      address = {frame_bytes[2], frame_bytes[3]};
      if (frame_bytes[0] == 8'h00 && byte_index == 3 && !frame_bytes[1][7] && address[15:8] == 8'h01) begin
        ring_accesses.push_back('{write: 1'b0, address: address[7:0], open_ns: now_ns,
                                  close_ns: now_ns + 10.0 * RING_PERIOD_NS, used: 1'b0});
      end
      if (frame_bytes[0] == 8'h00 && byte_index == 11 && frame_bytes[1][7]) begin
        if (address[15:8] == 8'h01) begin
          ring_accesses.push_back('{write: 1'b1, address: address[7:0], open_ns: now_ns,
                                    close_ns: now_ns + 30.0 * RING_PERIOD_NS, used: 1'b0});
        end else if (address == 16'h0202 || address == 16'h0203) begin
          queue_reload(frame_bytes[4][2:0], now_ns,
                       now_ns + 10.0 * RING_PERIOD_NS + real'(SHAPE_RELOAD_CYCLES) * period_ns);
        end
      end
      byte_index = byte_index == 20 ? 0 : byte_index + 1;
    end
  end

  // Sample the cycle that this edge ends and judge its SRAM access
  always @(posedge clk) begin
    real now_ns;
    int slot;
    int owner;
    int iteration;
    int g;
    bit ring_match;
    bit reload_match;
    string access;

    now_ns = $realtime;
    if (last_edge_ns > 0.0 && now_ns - last_edge_ns > 1.0 && now_ns - last_edge_ns < 100.0) begin
      period_ns = now_ns - last_edge_ns;
    end
    last_edge_ns = now_ns;
    cycle++;

    for (int h = 2; h > 0; h--) begin
      checked_history[h] = checked_history[h - 1];
      enable_history[h] = enable_history[h - 1];
      write_history[h] = write_history[h - 1];
      address_history[h] = address_history[h - 1];
      shape_history[0][h] = shape_history[0][h - 1];
      shape_history[1][h] = shape_history[1][h - 1];
    end
    reset_seen |= !core_rst_n;
    checked_history[0] = reset_seen && core_rst_n && !scan_en;
    reset_history[1] = reset_history[0];
    reset_history[0] = !core_rst_n;
    enable_history[0] = pulses_enable;
    write_history[0] = pulses_write;
    address_history[0] = pulses_address;
    shape_history[0][0] = shape1;
    shape_history[1][0] = shape2;

    // A core reset clears the generators and the slot phase, and its release starts the
    // reload of both iterations' held words of shape 0
    if (!core_rst_n) begin
      in_reset = 1'b1;
      phase_known = 1'b0;
      reloads.delete();
      for (int i = 0; i < 2; i++) begin
        for (int k = 0; k < GENERATORS; k++) begin
          allocated[i][k] = -1;
        end
      end
    end else if (in_reset) begin
      in_reset = 1'b0;
      queue_reload(3'd0, now_ns - period_ns, now_ns + real'(RELOAD_CYCLES) * period_ns);
      queue_reload(3'd0, now_ns - period_ns, now_ns + real'(RELOAD_CYCLES) * period_ns);
    end

    // Allocations
    if (core_rst_n) begin
      for (int i = 0; i < 2; i++) begin
        for (int k = 0; k < GENERATORS; k++) begin
          if (start[i][k]) begin
            allocated[i][k] = cycle;
            allocated_shape[i][k] = i == 0 ? shape1 : shape2;
            fetched[i][k] = 0;
          end
        end
      end
    end

    // The write data gate's edge one cycle back needs a write in this cycle
    if (wdata_pending) begin
      if (!(pulses_enable && pulses_write)) begin
        `ENABLE_RULE_ERROR($sformatf("%m u_wdata_gate passed the edge ending cycle %0d with no u_pulses write in the cycle after it",
                                     wdata_cycle))
      end else begin
        enable_rule_counts::wdata_edges++;
      end
      wdata_pending = 1'b0;
    end

    expire(ring_accesses, now_ns);
    expire(reloads, now_ns);
    slot = phase_known ? ((cycle - 1 - phase) % FRAME_SLOTS + FRAME_SLOTS) % FRAME_SLOTS : -1;

    // Slot owner in cycle c - 1: iteration * 3 + g, or -1 for a free slot
    owner = -1;
    for (int i = 0; i < 2; i++) begin
      for (int k = 0; k < GENERATORS; k++) begin
        if (slot == slot_of(i, k)) begin
          owner = slot;
        end
      end
    end

    if (checked_history[0] && checked_history[1]) begin
      if (!pulses_enable) begin
        if (owner >= 0 && !holds_pulse(owner / 3, owner % 3)) begin
          enable_rule_counts::idle_slots++;
        end else if (owner < 0 && phase_known) begin
          enable_rule_counts::free_slots++;
        end
      end else begin
        access = $sformatf("%s of word %0d (shape %0d, word %0d)", pulses_write ? "write" : "read",
                           pulses_address, pulses_address[7:5], pulses_address[4:0]);
        ring_match = match_open(ring_accesses, pulses_write, pulses_address, now_ns);
        reload_match = !pulses_write && match_open(reloads, 1'b0, pulses_address, now_ns);

        if (owner >= 0) begin
          // A generator's slot: only its own fetch while it holds a pulse
          iteration = owner / 3;
          g = owner % 3;
          if (!holds_pulse(iteration, g)) begin
            `ENABLE_RULE_ERROR($sformatf("%m u_pulses enabled in the cycle after slot %0d, whose generator %0d of iteration %0d holds no pulse: %s",
                                         slot, g, iteration + 1, access))
          end else if (pulses_write || fetching(iteration, pulses_address, iteration == 0 ? shape1 : shape2) != g) begin
            `ENABLE_RULE_ERROR($sformatf("%m u_pulses enabled in the cycle after slot %0d of generator %0d of iteration %0d for a %s, not its next word %0d",
                                         slot, g, iteration + 1, access, 2 + fetched[iteration][g]))
          end else begin
            fetched[iteration][g]++;
            enable_rule_counts::fetches++;
          end
        end else begin
          // A free slot, or a slot not yet placed: a fetch places the frame
          g = -1;
          iteration = 0;
          if (!phase_known && !pulses_write && !ring_match) begin
            for (int i = 0; i < 2 && g < 0; i++) begin
              g = fetching(i, pulses_address, i == 0 ? shape1 : shape2);
              iteration = i;
            end
            if (g >= 0 && reload_match && held_word(pulses_address, pulses_address[7:5])) begin
              g = -1;
            end
          end
          if (g >= 0) begin
            phase_known = 1'b1;
            phase = ((cycle - 1 - slot_of(iteration, g)) % FRAME_SLOTS + FRAME_SLOTS) % FRAME_SLOTS;
            fetched[iteration][g]++;
            enable_rule_counts::fetches++;
          end else if (ring_match) begin
            void'(take(ring_accesses, pulses_write, pulses_address, now_ns));
            if (pulses_write) begin
              enable_rule_counts::ring_writes++;
            end else begin
              enable_rule_counts::ring_reads++;
            end
          end else if (reload_match) begin
            void'(take(reloads, 1'b0, pulses_address, now_ns));
            enable_rule_counts::reload_reads++;
          end else begin
            `ENABLE_RULE_ERROR($sformatf("%m u_pulses enabled in the cycle after %s for a %s that no ring access, reload step or generator fetch asks for",
                                         phase_known ? $sformatf("free slot %0d", slot) : "a cycle", access))
          end
        end
      end
    end
  end

  // Judge the gate edges that ended the cycle sampled last
  always @(negedge clk) begin
    bit passed;
    for (int i = 0; i < 2; i++) begin
      passed = held_edges[i] != held_seen[i];
      held_seen[i] = held_edges[i];
      if (reset_history[0] && reset_history[1] && !passed) begin
        `ENABLE_RULE_ERROR($sformatf("%m u_held%0d_gate held the edge ending cycle %0d in reset", i + 1, dbf_top_tb.cycle - 1))
      end else if (reset_history[0] && reset_history[1]) begin
        enable_rule_counts::reset_edges++;
      end
      if (checked_history[0]) begin
        if (passed && !(enable_history[2] && checked_history[2] && held_word(address_history[2], shape_history[i][2]))) begin
          `ENABLE_RULE_ERROR($sformatf("%m u_held%0d_gate passed the edge ending cycle %0d with no access to a held word of shape %0d two cycles before",
                                       i + 1, dbf_top_tb.cycle - 1, shape_history[i][2]))
        end else if (passed) begin
          enable_rule_counts::held_edges[i]++;
        end else begin
          enable_rule_counts::held_closed[i]++;
        end
      end
    end
    passed = wdata_edges != wdata_seen;
    wdata_seen = wdata_edges;
    if (checked_history[0]) begin
      if (passed) begin
        wdata_pending = 1'b1;
        wdata_cycle = dbf_top_tb.cycle - 1;
      end else begin
        enable_rule_counts::wdata_closed++;
      end
    end
  end
endmodule

// Counts of every rule and the verdict, printed after the bench's own
module dbf_enable_summary;
  final begin
    longint total_checks;
    bit incomplete;
    total_checks = enable_rule_counts::generator_checks + enable_rule_counts::delay_checks
                   + enable_rule_counts::pulse_checks + enable_rule_counts::telemetry_checks;
    if (total_checks == 0) begin
      $display("enable rules: not checked, since no gate that the rules name is in this build");
    end else begin
      $display("enable rules: %0d generator gates, %0d valid delay gates, %0d pulse SRAMs, %0d telemetry blocks checked",
               enable_rule_counts::generator_checks, enable_rule_counts::delay_checks,
               enable_rule_counts::pulse_checks, enable_rule_counts::telemetry_checks);
      $display("enable rules: generator gates: %0d allocations, %0d edges passed inside them, %0d held outside",
               enable_rule_counts::allocations, enable_rule_counts::generator_open_edges,
               enable_rule_counts::generator_closed_edges);
      $display("enable rules: u_pulses enabled for %0d generator fetches, %0d ring reads, %0d ring writes, %0d reload reads; not enabled in %0d idle generator slots and %0d free slots",
               enable_rule_counts::fetches, enable_rule_counts::ring_reads, enable_rule_counts::ring_writes,
               enable_rule_counts::reload_reads, enable_rule_counts::idle_slots, enable_rule_counts::free_slots);
      $display("enable rules: held copy gates passed %0d and %0d edges (iterations 1 and 2), held %0d and %0d; write data gate passed %0d, held %0d",
               enable_rule_counts::held_edges[0], enable_rule_counts::held_edges[1],
               enable_rule_counts::held_closed[0], enable_rule_counts::held_closed[1],
               enable_rule_counts::wdata_edges, enable_rule_counts::wdata_closed);
      $display("enable rules: valid delay gates passed %0d edges, held %0d",
               enable_rule_counts::valid_open_edges, enable_rule_counts::valid_closed_edges);
      $display("enable rules: telemetry counter gates passed %0d edges on events and %0d on clears, held %0d",
               enable_rule_counts::telemetry_event_edges, enable_rule_counts::telemetry_clear_edges,
               enable_rule_counts::telemetry_closed_edges);

      // Every partition whose pulse SRAM is checked must have its generators and delay lines checked too
      incomplete = enable_rule_counts::generator_checks != enable_rule_counts::generators_expected
                   || enable_rule_counts::delay_checks != 2 * enable_rule_counts::pulse_checks;
      if (incomplete) begin
        enable_rule_counts::violations++;
        dbf_top_tb.errors++;
        $display("ERROR enable rules: %0d generator gates and %0d valid delay gates checked, %0d and %0d expected",
                 enable_rule_counts::generator_checks, enable_rule_counts::delay_checks,
                 enable_rule_counts::generators_expected, 2 * enable_rule_counts::pulse_checks);
      end
      $display("enable rules: gates with reset registers passed %0d edges in reset, each one checked",
               enable_rule_counts::reset_edges);
      $display("enable rules: %0d violations", enable_rule_counts::violations);
    end

    // Repeat the verdict, since these lines follow the bench's own
    if (dbf_top_tb.errors > 0) begin
      $display("BENCH FAIL: %0d errors", dbf_top_tb.errors);
    end else if (dbf_top_tb.outputs_seen != dbf_top_tb.expected_count
                 || dbf_top_tb.frame_queue.size() + dbf_top_tb.frame_flight.size() > 0
                 || $realtime >= real'(dbf_top_tb.watchdog_ns)) begin
      $display("BENCH FAIL: the bench stopped before its program ended");
    end else begin
      $display("BENCH PASS");
    end
  end
endmodule

bind dbf_generator dbf_generator_gate_check u_enable_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .scan_en   (scan_en),
  .start     (start),
  .gated_clk (u_clock_gate.gated_clk)
);

bind dbf_delay_line dbf_valid_gate_check #(
  .STAGES ($bits(valid_delay))
) u_enable_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .scan_en     (scan_en),
  .in_valid    (in_valid),
  .valid_delay (valid_delay),
  .gated_clk   (u_valid_gate.gated_clk)
);

bind dbf_telemetry dbf_telemetry_gate_check #(
  .COUNTERS (COUNTERS)
) u_enable_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .scan_en        (scan_en),
  .partition_peak (partition_peak),
  .partition_drop (partition_drop),
  .overrun        (overrun),
  .early          (early),
  .clear          (clear),
  .clear_index    (clear_index)
);

bind dbf_partition dbf_pulse_enable_check #(
  .GENERATORS (GENERATORS)
) u_enable_check (
  .clk            (clk),
  .core_rst_n     (u_cfr.rst_n),
  .scan_en        (scan_en),
  .ring_clk       (ring_clk),
  .ring_rst_n     (ring_rst_n),
  .ring_in_valid  (ring_in_valid),
  .ring_in_data   (ring_in_data),
  .pulses_enable  (u_pulses.enable),
  .pulses_write   (u_pulses.write),
  .pulses_address (u_pulses.address),
  .shape1         (u_cfr.shape1),
  .shape2         (u_cfr.shape2),
  .held1_clk      (u_cfr.u_pulse_store.u_held1_gate.gated_clk),
  .held2_clk      (u_cfr.u_pulse_store.u_held2_gate.gated_clk),
  .wdata_clk      (u_cfr.u_pulse_store.u_wdata_gate.gated_clk)
);

bind dbf_top_tb dbf_enable_summary u_enable_summary ();
