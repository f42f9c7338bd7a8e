diff -ru a/rtl/dbf_element_out.sv b/rtl/dbf_element_out.sv
--- a/rtl/dbf_element_out.sv
+++ b/rtl/dbf_element_out.sv
@@ -10,6 +10,7 @@
   input  logic signed [15:0] in_q,
   input  logic [3:0]         in_peak,
   input  logic [3:0]         in_drop,
+  input  logic [1:0]         mute,
 
   output logic               elem_valid,
   output logic [47:0]        elem_data,
@@ -33,6 +34,8 @@
   end
 
   // Output registers
+  // A muted element's word is cleared on the data side of its register, so the paths from
+  // the registers to the ports are those of the unmuted design
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       elem_valid <= 1'b0;
@@ -42,7 +45,7 @@
     end else begin
       elem_valid <= in_valid && in_element;
       if (in_valid && in_element) begin
-        elem_data <= {sample, held};
+        elem_data <= {mute[1] ? 24'd0 : sample, mute[0] ? 24'd0 : held};
       end
       tlm_peak <= in_peak;
       tlm_drop <= in_drop;
diff -ru a/rtl/dbf_partition.sv b/rtl/dbf_partition.sv
--- a/rtl/dbf_partition.sv
+++ b/rtl/dbf_partition.sv
@@ -62,6 +62,7 @@
   logic [2:0]  shape2;
   logic        shape1_written;
   logic        shape2_written;
+  logic [1:0]  mute;
 
   logic [63:0] weights;
   logic        weights_enable;
@@ -194,7 +195,8 @@
     .shape1           (shape1),
     .shape2           (shape2),
     .shape1_written   (shape1_written),
-    .shape2_written   (shape2_written)
+    .shape2_written   (shape2_written),
+    .mute             (mute)
   );
 
   // Weights
@@ -330,6 +332,7 @@
     .in_q       (corrected_q),
     .in_peak    (peak),
     .in_drop    (drop),
+    .mute       (mute),
     .elem_valid (elem_valid),
     .elem_data  (elem_data),
     .tlm_peak   (tlm_peak),
diff -ru a/rtl/dbf_partition_regs.sv b/rtl/dbf_partition_regs.sv
--- a/rtl/dbf_partition_regs.sv
+++ b/rtl/dbf_partition_regs.sv
@@ -25,7 +25,8 @@
   output logic [2:0]  shape1,
   output logic [2:0]  shape2,
   output logic        shape1_written,
-  output logic        shape2_written
+  output logic        shape2_written,
+  output logic [1:0]  mute
 );
 
   logic        weight_select;
@@ -48,6 +49,7 @@
       16'h0201: local_rdata = 64'(threshold2);
       16'h0202: local_rdata = 64'(shape1);
       16'h0203: local_rdata = 64'(shape2);
+      16'h0204: local_rdata = 64'(mute);
       default:  local_rdata = 64'd0;
     endcase
   end
@@ -74,6 +76,7 @@
       shape2         <= 3'd0;
       shape1_written <= 1'b0;
       shape2_written <= 1'b0;
+      mute           <= 2'd0;
     end else begin
       shape1_written <= local_write && cmd_address == 16'h0202;
       shape2_written <= local_write && cmd_address == 16'h0203;
@@ -89,6 +92,9 @@
       if (local_write && cmd_address == 16'h0203) begin
         shape2 <= cmd_wdata[2:0];
       end
+      if (local_write && cmd_address == 16'h0204) begin
+        mute <= cmd_wdata[1:0];
+      end
     end
   end
 
