diff -ru a/rtl/dbf_element_out.sv b/rtl/dbf_element_out.sv
--- a/rtl/dbf_element_out.sv
+++ b/rtl/dbf_element_out.sv
@@ -47,8 +47,11 @@
       if (in_valid && in_element) begin
         elem_data <= {mute[1] ? 24'd0 : sample, mute[0] ? 24'd0 : held};
       end
-      tlm_peak <= in_peak;
-      tlm_drop <= in_drop;
+      // A muted element's telemetry bits are held low on the data side of their registers
+      // as well. The bits run {iteration 2 element 2k+1, iteration 2 element 2k,
+      // iteration 1 element 2k+1, iteration 1 element 2k}, so {mute, mute} lines up with them.
+      tlm_peak <= in_peak & ~{mute, mute};
+      tlm_drop <= in_drop & ~{mute, mute};
     end
   end
 
diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -690,3 +690,80 @@
   place them.
 * The partition phase bench is unchanged and never writes 0x0204. Gate-level simulation of
   the mute runs was not run with these changes.
+
+Telemetry of a muted element
+----------------------------
+
+Release 1.3 holds a muted element's ``tlm_peak`` and ``tlm_drop`` bits low (see Telemetry
+of a muted element in the interface document). Its bench is this one with
+``eco/telemetry.patch`` applied after the release 1.1 patches, which ``make metal-source``
+does on the copy in ``build/metal/src/``. Its runs are listed in
+``metal/designs/dbf_partition.json`` and ``metal/designs/dbf_top.json``, and the cases are
+written by ``tests/cases/gen_telemetry_cases.py`` with the model of release 1.3::
+
+    python3 tests/cases/gen_telemetry_cases.py                   # both runs
+    python3 tests/cases/gen_telemetry_cases.py --only tlm_ring   # one run
+
+The two release 1.3 runs take the places of the two mute runs, which read the counters of
+muted elements and fail on this RTL (see below).
+
+=============  ===========================================================================
+Run            Purpose
+=============  ===========================================================================
+tlm_workload   the program of mute_workload, with the counters of elements 3 and 6 as
+               release 1.3 counts them
+tlm_ring       the program of mute_ring, then: mutes set and cleared on three nodes in
+               mid-traffic with a peak on elements 2k and a drop on 2k + 1 every 160
+               samples, and the iteration 1 counters of all eight elements read back;
+               24 pinned writes on node 1, one cycle before, at and one cycle after the
+               load of a telemetry pulse, on both bits and both iterations, setting and
+               clearing, each followed by a read of the two counters it moves; element 4
+               muted while its peaks take the generator from element 5, beside partition
+               3 unmuted with the same traffic, and the counters of elements 4 to 7 read
+               back; three nodes muted under peaks, the counters read, a core reset in
+               mid-traffic, 0x0204 read back as 0 and the counters read again under peaks
+=============  ===========================================================================
+
+The patch adds the placement of a write against a pulse, since the ``clk`` edge of a ring
+write cannot be chosen from the ports:
+
+* A FRAME word with bit 108 set is a pinned mute write. The ring sender holds it in the
+  queue until its probe starts it.
+* A CYCLE word with bit 85 set is the probe. Bits 87:86 give the offset of the probe's
+  pulse from the write's edge plus one (0 to 2), bit 88 the iteration (set for 2) and bit
+  89 the element of the pair (set for 2k + 1).
+* At the probe the bench idles until the ring is empty, then takes the first ``ring_clk``
+  edge at least two ahead for which the write's edge, counted as for the element words, is
+  far enough ahead and gives a pulse on the parity of the element pairs. It starts the
+  frame on that edge and sends the probe sample so that it goes straight to the gain
+  stage. The pulse of iteration i and element 2k + j is loaded 269, 268, 133 or 132 cycles
+  before the pair, as the interface document gives.
+* The bench checks that the write lands on the edge it chose, and that the probe comes out
+  after 285 cycles. The summary line counts the probes at each offset.
+
+The model places a probe in the same way. It idles over the unknown wait, aligns the probe
+to the straight path and sets the pinned change at the pulse's cycle less the offset, so
+every counter that a probe moves is exact. For writes that are not pinned the model knows
+the edge only within about 11 cycles, and it fails when a counter read depends on a pulse
+loaded in that span, so the generator keeps pulses clear of those writes.
+
+tlm_ring placed its 24 probes 8 at each offset, and both runs pass. With the bench's lead
+table moved by one cycle, tlm_ring fails on 8 counter reads of the probes at the edge, in
+both iterations. Single-bit changes of the new lines are run by ``make metal-mutants``
+(44 mutants, all killed, by tlm_workload; ``make metal-mutants-bad`` shows the runner
+failing on a list with a mutant that no input can show).
+
+``make metal-bench-1.1`` runs release 1.1's runs and cases with its own bench on the release
+1.3 RTL. Exactly mute_workload and mute_ring fail, on counter reads alone: eight reads in
+mute_workload (peak and drop counters of both iterations of elements 3 and 6) and four in
+mute_ring (iteration 1 peak and drop counters of elements 0 and 1, read after each element
+was muted in turn). ``make metal-bench-1.1-bad`` shows the check failing on four bad
+inputs.
+
+These are not covered:
+
+* The bench runs the two clocks at one fixed offset, so a request that the synchronizer
+  takes one edge later is not simulated, as in release 1.1.
+* The lead table is the bench's own reading of the RTL, checked by the probes and by the
+  run with the table moved, not by a separate count.
+* Gate-level simulation of the release 1.3 runs was not run here.
diff -ru a/tb/dbf_top_tb.sv b/tb/dbf_top_tb.sv
--- a/tb/dbf_top_tb.sv
+++ b/tb/dbf_top_tb.sv
@@ -43,6 +43,12 @@
   localparam int MUTE_REQUEST_EDGES = 13;
   localparam int MUTE_LOAD_EDGES = 3;
 
+  // A peak's or drop's telemetry bit is loaded this many cycles before the element pair
+  // that carries its sample, by iteration and by element of the pair
+  localparam int TELEMETRY_LEAD [2][2] = '{'{269, 268}, '{133, 132}};
+  localparam longint RING_PERIOD_PS = 40000;
+  localparam int PROBE_WAIT_CYCLES = 20000;
+
   localparam logic [7:0] OP_CYCLE = 8'h01;
   localparam logic [7:0] OP_FRAME = 8'h02;
   localparam logic [7:0] OP_WAIT_RING = 8'h03;
@@ -129,6 +135,7 @@
     bit loop_check;
     int loop_expected;
     int start_ring_cycle;
+    bit pin;
   } frame_t;
 
   frame_t frame_queue[$];
@@ -223,6 +230,17 @@
   int mute_on_switch = 0;
   int mute_distance = 0;
 
+  // Pinned mute writes, each held in the queue until its telemetry probe starts it on a
+  // chosen ring edge. The edge times are in ps.
+  int pin_ring_cycle = -1;
+  int pin_frame = -1;
+  int pin_load_edge = 0;
+  int probe_input_cycle = -1;
+  longint ring_edge_ps = 0;
+  int ring_edge_number = 0;
+  longint clk_edge_ps = 0;
+  int probes_placed [3] = '{default: 0};
+
   // Report and count one error
   function automatic void report_error(string text);
     errors++;
@@ -252,6 +270,10 @@
     if (loop_checks > 0) begin
       $display("summary: %0d cancellation loop checks, loop taken as %0d cycles", loop_checks, loop_cycles);
     end
+    if (probes_placed[0] + probes_placed[1] + probes_placed[2] > 0) begin
+      $display("summary: %0d telemetry probes, loaded %0d one cycle before their mute write's edge, %0d at it, %0d one cycle after",
+               probes_placed[0] + probes_placed[1] + probes_placed[2], probes_placed[0], probes_placed[1], probes_placed[2]);
+    end
     if (mute_writes > 0) begin
       $display("summary: %0d mute writes placed, %0d checked on both sides of their first pair (%0d written on element 2k's cycle of that pair, %0d on the load cycle of the pair before; %0d first pairs of latency 285, %0d of 286; %0d on a dwell switch sample)",
                mute_writes, mute_exact, mute_on_element, mute_on_load, mute_straight, mute_aligned, mute_on_switch);
@@ -266,6 +288,14 @@
     $finish;
   endtask
 
+  // Simulation time in ps. The time is copied first, since Verilator takes $realtime as an
+  // integer inside a longer expression.
+  function automatic longint now_ps();
+    real now_ns;
+    now_ns = $realtime;
+    return longint'($rtoi(now_ns * 1000.0 + 0.5));
+  endfunction
+
   // Whether an input sample lies where a core reset may lose it
   function automatic bit near_core_reset(int input_cycle);
     foreach (core_resets[i]) begin
@@ -374,6 +404,8 @@
     forever begin
       @(posedge ring_clk);
       ring_cycle++;
+      ring_edge_ps = now_ps();
+      ring_edge_number = ring_cycle;
 
       // Note when a node raises a mute write's request
       while (mute_requests.size() > 0 && mute_requests[0].ring_edge <= ring_cycle) begin
@@ -407,8 +439,15 @@
         ring_in_valid = 1'b0;
         ring_in_data = '0;
       end else begin
-        if (byte_index < 0 && frame_queue.size() > 0) begin
+        if (byte_index < 0 && frame_queue.size() > 0 && frame_queue[0].pin && pin_ring_cycle >= 0
+            && ring_cycle > pin_ring_cycle) begin
+          finish_run($sformatf("pinned frame %0d missed its ring edge %0d", frame_queue[0].number, pin_ring_cycle));
+        end
+        if (byte_index < 0 && frame_queue.size() > 0 && (!frame_queue[0].pin || ring_cycle == pin_ring_cycle)) begin
           current = frame_queue.pop_front();
+          if (current.pin) begin
+            pin_ring_cycle = -1;
+          end
           if (current.early && !ring_released) begin
             finish_run($sformatf("frame %0d is marked early but does not follow a ring reset", current.number));
           end
@@ -702,6 +741,10 @@
         break;
       end
     end
+    if (input_cycle >= 0 && input_cycle == probe_input_cycle && output_cycle - input_cycle != LATENCY_STRAIGHT) begin
+      report_error($sformatf("telemetry probe of cycle %0d came out after %0d cycles, not %0d", input_cycle,
+                             output_cycle - input_cycle, LATENCY_STRAIGHT));
+    end
     if (input_cycle >= 0 && must_ignore.exists(input_cycle)) begin
       report_error($sformatf("beam sample of cycle %0d came out, but a reset must have kept it out", input_cycle));
     end
@@ -817,9 +860,17 @@
     forever begin
       @(posedge clk);
       clk_edges++;
+      clk_edge_ps = now_ps();
       while (mute_crossing.size() > 0 && mute_crossing[0].request_ns < $realtime) begin
         load = mute_crossing.pop_front();
         load.clk_edge = clk_edges + MUTE_LOAD_EDGES;
+        if (load.frame == pin_frame) begin
+          if (load.clk_edge != pin_load_edge) begin
+            report_error($sformatf("pinned frame %0d writes its mute register at clk edge %0d, placed at %0d",
+                                   load.frame, load.clk_edge, pin_load_edge));
+          end
+          pin_frame = -1;
+        end
         queue_mute_load(load);
       end
     end
@@ -877,6 +928,72 @@
     end
   endfunction
 
+  // Place a telemetry probe against the pinned mute write at the head of the queue. The
+  // program waits for the ring to empty, then picks the first ring edge after which the
+  // write's edge is far enough ahead and of the right parity, and sends the probe sample so
+  // that its pulse is loaded offset cycles from that edge. The sample must take the straight
+  // path, since both elements' pulses of a sample fall on one parity of edges.
+  task automatic place_probe(logic [127:0] word);
+    int offset;
+    int lead;
+    int hop;
+    int start;
+    int load_edge;
+    int pair_cycle;
+    int probe_cycle;
+    int waited;
+    longint period_ps;
+    longint request_ps;
+    offset = int'(word[87:86]) - 1;
+    lead = TELEMETRY_LEAD[word[88]][word[89]];
+    if (offset > 1) begin
+      finish_run($sformatf("telemetry probe with offset code %0d", word[87:86]));
+    end
+
+    // Wait for the pinned write to head an idle ring
+    waited = 0;
+    while (frame_flight.size() > 0 || frame_queue.size() == 0 || !frame_queue[0].pin) begin
+      if (frame_queue.size() == 0 && frame_flight.size() == 0) begin
+        finish_run("telemetry probe with no pinned mute write queued");
+      end
+      step(1'b0, 1'b0, '0);
+      waited++;
+      if (waited > PROBE_WAIT_CYCLES) begin
+        finish_run($sformatf("telemetry probe still waiting for its pinned write after %0d cycles", waited));
+      end
+    end
+    if (!output_parity_known) begin
+      finish_run("telemetry probe before the phase of the element samples is known");
+    end
+
+    // Choose the ring edge and the probe cycle
+    hop = int'(frame_queue[0].hop);
+    period_ps = longint'($rtoi(clk_low_ns * 1000.0 + 0.5)) + longint'($rtoi(clk_high_ns * 1000.0 + 0.5));
+    start = ring_edge_number + 2;
+    forever begin
+      request_ps = ring_edge_ps + longint'(start - ring_edge_number + MUTE_REQUEST_EDGES + 2 * hop) * RING_PERIOD_PS;
+      load_edge = clk_edges + int'((request_ps - clk_edge_ps) / period_ps) + 1 + MUTE_LOAD_EDGES;
+      pair_cycle = load_edge + offset + lead;
+      probe_cycle = pair_cycle - LATENCY_STRAIGHT;
+      if (pair_cycle % 2 == output_parity && probe_cycle > cycle + 1) begin
+        break;
+      end
+      start++;
+    end
+    pin_ring_cycle = start;
+    pin_frame = frame_queue[0].number;
+    pin_load_edge = load_edge;
+
+    // Idle up to the probe
+    while (cycle < probe_cycle) begin
+      step(1'b0, 1'b0, '0);
+    end
+    probe_input_cycle = cycle;
+    probes_placed[offset + 1]++;
+    $display("cycle %0d: probe for frame %0d, its write at clk edge %0d, the pulse of iteration %0d element 2k + %0d at edge %0d",
+             cycle, pin_frame, load_edge, word[88] + 1, word[89], load_edge + offset);
+  endtask
+
   // Hold the program until every frame is back
   task automatic wait_ring(int limit_cycles, string what);
     int waited;
@@ -941,6 +1058,9 @@
       pc++;
       case (opcode)
         OP_CYCLE: begin
+          if (word[85]) begin
+            place_probe(word);
+          end
           step(word[80], word[81], word[79:0], word[84:82]);
         end
 
@@ -955,6 +1075,10 @@
           frame.early = word[105];
           frame.loop_check = word[106];
           frame.either = word[107];
+          frame.pin = word[108];
+          if (frame.pin && !(frame.command[7] && frame.address == MUTE_ADDRESS && frame.hop >= 1 && frame.hop <= 4)) begin
+            finish_run($sformatf("pinned frame at program word %0d is not a mute write", pc - 1));
+          end
           frame.loop_expected = 0;
           frame.start_ring_cycle = 0;
           if (frame.early && ring_resume_cycles == 0) begin
