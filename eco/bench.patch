diff -ru a/tb/dbf_top_tb.sv b/tb/dbf_top_tb.sv
--- a/tb/dbf_top_tb.sv
+++ b/tb/dbf_top_tb.sv
@@ -36,6 +36,13 @@
   // by reads that are not executed
   localparam logic [63:0] READ_FILL = 64'hC3A5_96F0_0F69_5A3C;
 
+  // A node raises a write's request 2 * hop + 13 ring_clk edges after the
+  // frame's first byte is driven. The mute register takes the new value at the
+  // third clk edge after the first one that follows the request.
+  localparam logic [15:0] MUTE_ADDRESS = 16'h0204;
+  localparam int MUTE_REQUEST_EDGES = 13;
+  localparam int MUTE_LOAD_EDGES = 3;
+
   localparam logic [7:0] OP_CYCLE = 8'h01;
   localparam logic [7:0] OP_FRAME = 8'h02;
   localparam logic [7:0] OP_WAIT_RING = 8'h03;
@@ -96,8 +103,11 @@
   int initial_ring_reset_cycles = INITIAL_RING_RESET_CYCLES;
   int loop_cycles = LOOP_CYCLES;
 
+  // Expected words hold the elements in bits 191:0 and don't-compare in bit
+  // 192. Bits 203:196 flag the elements whose mute may change at that sample,
+  // which the model leaves unmuted. Bit 204 marks an entry that no file filled.
   logic [127:0] program_memory [PROGRAM_DEPTH];
-  logic [195:0] expected_memory [EXPECTED_DEPTH];
+  logic [204:0] expected_memory [EXPECTED_DEPTH];
   int expected_count;
 
   // Bookkeeping shared by the processes
@@ -160,6 +170,11 @@
   logic [191:0] previous_elem_data;
   bit hold_check_armed = 1'b0;
 
+  // elem_data is zero from the time a core reset has acted until the first pair after it
+  bit zero_expected = 1'b1;
+  bit zero_pending = 1'b0;
+  int zero_from = 0;
+
   // Samples that a reset must keep out, by beam cycle
   bit must_ignore [int];
 
@@ -181,6 +196,33 @@
   int window_first_output = 0;
   int window_last_output = 0;
 
+  // Mute writes, followed from the frame to the clk edge that loads the register
+  typedef struct {
+    int partition;
+    logic [1:0] value;
+    int ring_edge;
+    real request_ns;
+    int clk_edge;
+    int frame;
+  } mute_write_t;
+
+  mute_write_t mute_requests[$];
+  mute_write_t mute_crossing[$];
+  mute_write_t mute_loads[$];
+  logic [1:0] mute_state [4] = '{default: 2'b00};
+  int clk_edges = 0;
+  bit strobe_inputs [int];
+  logic [7:0] previous_open = '0;
+  bit previous_compared = 1'b0;
+  int mute_writes = 0;
+  int mute_exact = 0;
+  int mute_on_element = 0;
+  int mute_on_load = 0;
+  int mute_straight = 0;
+  int mute_aligned = 0;
+  int mute_on_switch = 0;
+  int mute_distance = 0;
+
   // Report and count one error
   function automatic void report_error(string text);
     errors++;
@@ -210,6 +252,10 @@
     if (loop_checks > 0) begin
       $display("summary: %0d cancellation loop checks, loop taken as %0d cycles", loop_checks, loop_cycles);
     end
+    if (mute_writes > 0) begin
+      $display("summary: %0d mute writes placed, %0d checked on both sides of their first pair (%0d written on element 2k's cycle of that pair, %0d on the load cycle of the pair before; %0d first pairs of latency 285, %0d of 286; %0d on a dwell switch sample)",
+               mute_writes, mute_exact, mute_on_element, mute_on_load, mute_straight, mute_aligned, mute_on_switch);
+    end
     if (reason != "") begin
       $display("BENCH FAIL: %s", reason);
     end else if (errors > 0) begin
@@ -303,6 +349,11 @@
       end
       frames_lost += frame_flight.size();
       frame_flight.delete();
+      if (mute_requests.size() + mute_crossing.size() > 0) begin
+        report_error("ring reset while a mute write is on its way, so the bench cannot place it");
+        mute_requests.delete();
+        mute_crossing.delete();
+      end
       ring_rst_n = 1'b0;
       ring_out_quiet = 1'b1;
       ring_quiet_from_ns = $realtime;
@@ -323,6 +374,12 @@
     forever begin
       @(posedge ring_clk);
       ring_cycle++;
+
+      // Note when a node raises a mute write's request
+      while (mute_requests.size() > 0 && mute_requests[0].ring_edge <= ring_cycle) begin
+        mute_requests[0].request_ns = $realtime;
+        mute_crossing.push_back(mute_requests.pop_front());
+      end
       @(negedge ring_clk);
 
       // Release, then wait out the reset synchronizer, which scan mode bypasses
@@ -358,6 +415,9 @@
           ring_released = 1'b0;
           current.start_ring_cycle = ring_cycle;
           frame_flight.push_back(current);
+          if (current.command[7] && current.address == MUTE_ADDRESS && current.hop >= 1 && current.hop <= 4 && !current.early) begin
+            follow_mute_write(current);
+          end
           frame_bytes[0] = current.hop;
           frame_bytes[1] = current.command;
           frame_bytes[2] = current.address[15:8];
@@ -390,6 +450,67 @@
     end
   end
 
+  // Follow a mute write that the program expects to be executed
+  function automatic void follow_mute_write(frame_t sent);
+    mute_write_t request;
+    if (sent.status_expected != 8'h01) begin
+      report_error($sformatf("frame %0d: a mute write must be expected to execute, so that the bench can place it", sent.number));
+      return;
+    end
+    request.partition = int'(sent.hop) - 1;
+    request.value = sent.data[1:0];
+    request.ring_edge = sent.start_ring_cycle + MUTE_REQUEST_EDGES + 2 * int'(sent.hop);
+    request.request_ns = 0.0;
+    request.clk_edge = 0;
+    request.frame = sent.number;
+    mute_requests.push_back(request);
+  endfunction
+
+  // Queue a change of a mute register in the order of its clk edges
+  function automatic void queue_mute_load(mute_write_t load);
+    int index;
+    index = mute_loads.size();
+    while (index > 0 && mute_loads[index - 1].clk_edge > load.clk_edge) begin
+      index--;
+    end
+    mute_loads.insert(index, load);
+  endfunction
+
+  // Apply the changes loaded before the pair of this cycle, and return the
+  // elements whose mute changed
+  function automatic logic [7:0] apply_mute(int output_cycle, int input_cycle, int latency);
+    logic [7:0] changed;
+    mute_write_t load;
+    string place;
+    string switch_note;
+    changed = '0;
+    while (mute_loads.size() > 0 && mute_loads[0].clk_edge < output_cycle) begin
+      load = mute_loads.pop_front();
+      for (int j = 0; j < 2; j++) begin
+        changed[2 * load.partition + j] = changed[2 * load.partition + j] | (load.value[j] != mute_state[load.partition][j]);
+      end
+      mute_state[load.partition] = load.value;
+      if (load.frame >= 0) begin
+        mute_writes++;
+        mute_distance = output_cycle - load.clk_edge;
+        if (mute_distance == 1) begin
+          place = "on element 2k's cycle of this pair";
+        end else if (mute_distance == 2) begin
+          place = "on the load cycle of the pair before";
+        end else begin
+          place = "between pairs";
+        end
+        switch_note = "";
+        if (strobe_inputs.exists(input_cycle)) begin
+          switch_note = ", a dwell switch sample";
+        end
+        $display("cycle %0d: frame %0d sets partition %0d mute to %b at clk edge %0d, %s; first pair with it: element sample %0d, beam cycle %0d, latency %0d%s",
+                 output_cycle, load.frame, load.partition, load.value, load.clk_edge, place, outputs_seen, input_cycle, latency, switch_note);
+      end
+    end
+    return changed;
+  endfunction
+
   // Check one returned frame against the one sent
   function automatic void check_frame(frame_t sent, logic [7:0] received [FRAME_BYTES]);
     logic [63:0] write_data;
@@ -541,12 +662,16 @@
   function automatic void take_output(int output_cycle);
     int input_cycle;
     int latency;
-    logic [195:0] expected_word;
+    logic [204:0] expected_word;
     logic [11:0] expected_i;
     logic [11:0] expected_q;
     logic [11:0] got_i;
     logic [11:0] got_q;
+    logic [7:0] changed;
+    logic [7:0] open;
+    int pair_before;
 
+    pair_before = previous_output_cycle;
     if (!output_parity_known) begin
       output_parity = output_cycle % 2;
       output_parity_known = 1'b1;
@@ -602,11 +727,34 @@
       end
     end
 
-    // Compare with the model
+    // Compare with the model, muting the flagged elements as the bench placed the writes
+    changed = apply_mute(output_cycle, input_cycle, latency);
     if (outputs_seen >= expected_count) begin
       report_error($sformatf("element sample %0d is beyond the %0d expected", outputs_seen, expected_count));
     end else begin
       expected_word = expected_memory[outputs_seen];
+      open = expected_word[203:196];
+
+      // A change is checked exactly when the model leaves both pairs around it open
+      if (changed != 0 && (open & changed) == changed && (previous_open & changed) == changed
+          && !expected_word[192] && previous_compared && output_cycle - pair_before == 2) begin
+        mute_exact++;
+        if (mute_distance == 1) begin
+          mute_on_element++;
+        end else if (mute_distance == 2) begin
+          mute_on_load++;
+        end
+        if (input_cycle >= 0 && strobe_inputs.exists(input_cycle)) begin
+          mute_on_switch++;
+        end
+        if (latency == LATENCY_STRAIGHT) begin
+          mute_straight++;
+        end else begin
+          mute_aligned++;
+        end
+      end
+      previous_open = open;
+      previous_compared = !expected_word[192];
       if (expected_word[192]) begin
         samples_skipped++;
       end else begin
@@ -614,6 +762,10 @@
         for (int e = 0; e < 8; e++) begin
           expected_i = expected_word[24 * e +: 12];
           expected_q = expected_word[24 * e + 12 +: 12];
+          if (open[e] && mute_state[e / 2][e % 2]) begin
+            expected_i = '0;
+            expected_q = '0;
+          end
           got_i = elem_data[24 * e +: 12];
           got_q = elem_data[24 * e + 12 +: 12];
           if (got_i !== expected_i || got_q !== expected_q) begin
@@ -639,10 +791,17 @@
         previous_elem_data = elem_data;
         continue;
       end
+      if (zero_pending && cycle >= zero_from) begin
+        zero_expected = 1'b1;
+        zero_pending = 1'b0;
+      end
       if (elem_valid === 1'b1) begin
+        zero_expected = 1'b0;
         take_output(cycle);
       end else if (elem_valid !== 1'b0 && cycle > INITIAL_RESET_CYCLES + 8) begin
         report_error("elem_valid unknown");
+      end else if (zero_expected && elem_data !== '0) begin
+        report_error("elem_data is not zero after a core reset, before the first pair");
       end else if (hold_check_armed && !in_reset_span(cycle) && elem_data !== previous_elem_data) begin
         report_error("elem_data changed while elem_valid was low");
       end
@@ -651,6 +810,21 @@
     end
   end
 
+  // Count clk edges, and place each mute write at the edge that loads its
+  // register. A request that rises with a clk edge is taken at the next one.
+  initial begin
+    mute_write_t load;
+    forever begin
+      @(posedge clk);
+      clk_edges++;
+      while (mute_crossing.size() > 0 && mute_crossing[0].request_ns < $realtime) begin
+        load = mute_crossing.pop_front();
+        load.clk_edge = clk_edges + MUTE_LOAD_EDGES;
+        queue_mute_load(load);
+      end
+    end
+  end
+
   // Drive one clk cycle of the beam ports and advance. Inputs change on the
   // falling edge, so that no gated clock in the design can race them.
   task automatic step(logic valid, logic dwell, logic [79:0] data, logic [2:0] marks = 3'b000);
@@ -663,6 +837,9 @@
     beam_data = data;
     if (valid) begin
       input_queue.push_back(cycle);
+      if (dwell) begin
+        strobe_inputs[cycle] = 1'b1;
+      end
       if (marks[0]) begin
         must_ignore[cycle] = 1'b1;
       end
@@ -730,12 +907,12 @@
       program_memory[i] = {8'hFF, 120'h0};
     end
     for (int i = 0; i < EXPECTED_DEPTH; i++) begin
-      expected_memory[i] = {1'b1, 195'h0};
+      expected_memory[i] = {1'b1, 204'h0};
     end
     $readmemh({"tests/cases/", test_name, "/program.hex"}, program_memory);
     $readmemh({"tests/cases/", test_name, "/expected.hex"}, expected_memory);
     expected_count = 0;
-    while (expected_count < EXPECTED_DEPTH && !expected_memory[expected_count][195]) begin
+    while (expected_count < EXPECTED_DEPTH && !expected_memory[expected_count][204]) begin
       expected_count++;
     end
     count = 0;
@@ -805,6 +982,19 @@
                                   ignore_after: word[31:16] != 0 ? int'(word[31:16]) : reset_ignore_after});
           core_reset_left = int'(word[15:0]);
           output_parity_known = 1'b0;
+
+          // The reset has acted on the output registers within four cycles
+          zero_from = cycle + 4;
+          zero_pending = 1'b1;
+
+          // rst_n clears every mute register before the first pair after it
+          if (mute_requests.size() + mute_crossing.size() > 0) begin
+            report_error("core reset while a mute write is on its way, so the bench cannot place it");
+          end
+          for (int k = 0; k < 4; k++) begin
+            queue_mute_load('{partition: k, value: 2'b00, ring_edge: 0, request_ns: 0.0,
+                              clk_edge: cycle + int'(word[15:0]), frame: -1});
+          end
           $display("cycle %0d: rst_n low for %0d cycles", cycle, word[15:0]);
         end
 
