CONTROL bit 1, INVERT_Q, for the spectral-inversion build of the 6-tap top.
The feeder samples it with coef_loaded in half cycle f+75, and the output stage takes
that sample at each frame boundary and sends Q negated, -8192 as +8191, for the whole frame.
Three registers are added: u_regs.invert_q, u_feeder.frame_invert and u_feeder.u_output.invert.
diff --git a/rtl/fca_top.sv b/rtl/fca_top.sv
index bee3566..0b43100 100644
--- a/rtl/fca_top.sv
+++ b/rtl/fca_top.sv
@@ -62,6 +62,7 @@ module fca_top #(
   logic        access_done;
   logic [31:0] access_rdata;
   logic        coef_loaded;
+  logic        invert_q;
   logic        coef_access;
   logic        coef_start;
   logic        next_phase;
@@ -186,6 +187,7 @@ module fca_top #(
     .frame_error   (frame_error),
     .running       (running),
     .coef_loaded   (coef_loaded),
+    .invert_q      (invert_q),
     .coef_access   (coef_access),
     .coef_start    (coef_start),
     .coef_rdata    (coef_rdata),
@@ -444,6 +446,7 @@ module fca_top #(
     .fft_in_i     (fft_in_i),
     .fft_in_q     (fft_in_q),
     .coef_loaded  (coef_loaded),
+    .invert_q     (invert_q),
     .coef_access  (coef_access),
     .coef_start   (coef_start),
     .coef_write   (access_write),
diff --git a/rtl/fca_top_feeder.sv b/rtl/fca_top_feeder.sv
index ba1fb09..6206e97 100644
--- a/rtl/fca_top_feeder.sv
+++ b/rtl/fca_top_feeder.sv
@@ -17,6 +17,7 @@ module fca_top_feeder #(
   input  logic signed [15:0] fft_in_i,
   input  logic signed [15:0] fft_in_q,
   input  logic               coef_loaded,
+  input  logic               invert_q,
   input  logic               coef_access,
   input  logic               coef_start,
   input  logic               coef_write,
@@ -40,6 +41,8 @@ module fca_top_feeder #(
   logic signed [13:0] even_q;
   logic signed [13:0] center_i;
   logic signed [13:0] center_q;
+  logic               frame_invert;
+  logic               frame_start;
 
   fca_top_ifft u_ifft (
     .clk       (clk_half),
@@ -94,6 +97,24 @@ module fca_top_feeder #(
     .center_q  (center_q)
   );
 
+  // Sample INVERT_Q once for each frame, in the half cycle in which the filter
+  // samples coef_loaded. The filter then holds branch 0, so the IFFT output
+  // index reads 1, and a restart drops the sample as it drops the filter's.
+  always_ff @(posedge clk_half or negedge rst_half_n) begin
+    if (!rst_half_n) begin
+      frame_invert <= 1'b0;
+    end else if (restart) begin
+      frame_invert <= 1'b0;
+    end else if (spectrum_valid && (spectrum_index == 6'd1)) begin
+      frame_invert <= invert_q;
+    end
+  end
+
+  // Mark the half cycle that forms a frame's first feeder sample. Branch 0
+  // leaves the IFFT in half cycle f+74, and its center-tap sample reaches the
+  // output register's input 37 fast cycles later, in phase 1 of f+92.
+  assign frame_start = (spectrum_index == 6'd18);
+
   fca_top_output u_output (
     .clk          (clk_fast),
     .rst_n        (rst_fast_n),
@@ -105,6 +126,8 @@ module fca_top_feeder #(
     .even_q       (even_q),
     .center_i     (center_i),
     .center_q     (center_q),
+    .frame_invert (frame_invert),
+    .frame_start  (frame_start),
     .out_valid    (out_valid),
     .out_i        (out_i),
     .out_q        (out_q)
diff --git a/rtl/fca_top_output.sv b/rtl/fca_top_output.sv
index 45872b1..0c29043 100644
--- a/rtl/fca_top_output.sv
+++ b/rtl/fca_top_output.sv
@@ -11,6 +11,8 @@ module fca_top_output (
   input  logic signed [13:0] even_q,
   input  logic signed [13:0] center_i,
   input  logic signed [13:0] center_q,
+  input  logic               frame_invert,
+  input  logic               frame_start,
   output logic               out_valid,
   output logic signed [13:0] out_i,
   output logic signed [13:0] out_q
@@ -20,6 +22,9 @@ module fca_top_output (
   logic               next_valid;
   logic signed [13:0] next_i;
   logic signed [13:0] next_q;
+  logic               invert_load;
+  logic               invert;
+  logic signed [13:0] inverted_q;
 
   // Block the output from a flush until the half side has cleared.
   // The flush stretches a half cycle, which would repeat a sample.
@@ -45,6 +50,22 @@ module fca_top_output (
     next_valid = in_valid && !blocked && !flush_fast;
   end
 
+  // Take the frame's INVERT_Q sample at the end of the phase-0 cycle that
+  // registers the last sample of the frame before. It then holds from the
+  // frame's first sample, a center tap, to its last, an even-phase sample.
+  assign invert_load = frame_start && !fast_phase;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      invert <= 1'b0;
+    end else if (invert_load) begin
+      invert <= frame_invert;
+    end
+  end
+
+  // Negate Q, saturating -8192 to 8191
+  assign inverted_q = (next_q == -14'sd8192) ? 14'sd8191 : -next_q;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       out_valid <= 1'b0;
@@ -53,8 +74,14 @@ module fca_top_output (
     end else begin
       out_valid <= next_valid;
       out_i <= next_valid ? next_i : 14'sd0;
-      out_q <= next_valid ? next_q : 14'sd0;
+      out_q <= next_valid ? (invert ? inverted_q : next_q) : 14'sd0;
     end
   end
 
+  // Inversion frame boundary
+  // Stand down through a flush, whose stretched half cycle moves the IFFT
+  // index against the fast pipeline until the restart clears it.
+  invert_at_frame_start: assert property (@(posedge clk) disable iff (!rst_n || blocked || flush_fast)
+    $rose(in_valid) |-> $past(invert_load));
+
 endmodule
diff --git a/rtl/fca_top_regs.sv b/rtl/fca_top_regs.sv
index 25599f0..0c13460 100644
--- a/rtl/fca_top_regs.sv
+++ b/rtl/fca_top_regs.sv
@@ -13,6 +13,7 @@ module fca_top_regs (
   input  logic        frame_error,
   input  logic        running,
   output logic        coef_loaded,
+  output logic        invert_q,
   output logic        coef_access,
   output logic        coef_start,
   input  logic [31:0] coef_rdata,
@@ -62,6 +63,7 @@ module fca_top_regs (
       local_rdata = ID_VALUE;
     end else if (select_control) begin
       local_rdata[0] = coef_loaded;
+      local_rdata[1] = invert_q;
     end else if (select_status) begin
       local_rdata[0] = status_resync;
       local_rdata[1] = status_frame_error;
@@ -81,12 +83,14 @@ module fca_top_regs (
       coef_access <= 1'b0;
       coef_wait <= 1'b0;
       coef_loaded <= 1'b0;
+      invert_q <= 1'b0;
     end else begin
       coef_access <= coef_start;
       coef_wait <= coef_access;
       access_done <= local_access || coef_wait || north_done || south_done;
       if (local_access && access_write && select_control) begin
         coef_loaded <= access_wdata[0];
+        invert_q <= access_wdata[1];
       end
     end
   end
