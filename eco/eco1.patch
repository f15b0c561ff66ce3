diff --git a/rtl/axil_regs.v b/rtl/axil_regs.v
index 6419247..4f7a773 100644
--- a/rtl/axil_regs.v
+++ b/rtl/axil_regs.v
@@ -35,6 +35,7 @@ module axil_regs #(
   input [3:0] failed_slices,
   input [31:0] frames_count,
   input [31:0] failed_count,
+  input [63:0] slice_failed_count,
   input [31:0] dropped_count,
   input [31:0] frame_cycles,
   input [4:0] writeback_cycles,
@@ -90,7 +91,7 @@ module axil_regs #(
   // address decode
   wire id_hit = (word == 10'd0);
   wire ctrl_hit = (word == 10'd1);
-  wire readonly_hit = (word >= 10'd2) & (word <= 10'd8);
+  wire readonly_hit = (word >= 10'd2) & (word <= 10'd10);
   wire slice_hit = (word >= 10'd16) & (word <= 10'd19);
   wire demap_hit = (word == 10'd20);
   wire threshold_hit = (word >= 10'd32) & (word <= 10'd46);
@@ -227,7 +228,7 @@ module axil_regs #(
   always @* begin
     register_value = 32'd0;
     case (word)
-      10'd0: register_value = {16'h4352, 8'h01, LANE_COUNT};
+      10'd0: register_value = {16'h4352, 8'h02, LANE_COUNT};
       10'd1: register_value = {30'd0, ctrl_early_stop, ctrl_enable};
       10'd2: register_value = {24'd0, failed_slices, 1'b0, key_in_progress, frame_in_progress, core_ready};
       10'd3: register_value = frames_count;
@@ -236,6 +237,8 @@ module axil_regs #(
       10'd6: register_value = frame_cycles;
       10'd7: register_value = {27'd0, writeback_cycles};
       10'd8: register_value = {3'd0, iterations[19:15], 3'd0, iterations[14:10], 3'd0, iterations[9:5], 3'd0, iterations[4:0]};
+      10'd9: register_value = slice_failed_count[31:0];
+      10'd10: register_value = slice_failed_count[63:32];
       10'd16: register_value = {11'd0, slice_config[17:13], 1'b0, slice_config[12:6], 2'd0, slice_config[5:0]};
       10'd17: register_value = {11'd0, slice_config[35:31], 1'b0, slice_config[30:24], 2'd0, slice_config[23:18]};
       10'd18: register_value = {11'd0, slice_config[53:49], 1'b0, slice_config[48:42], 2'd0, slice_config[41:36]};
diff --git a/rtl/carnedd_rec.v b/rtl/carnedd_rec.v
index a7087dc..bbd00d3 100644
--- a/rtl/carnedd_rec.v
+++ b/rtl/carnedd_rec.v
@@ -82,6 +82,7 @@ module carnedd_rec #(
   wire [3:0] failed_slices;
   wire [31:0] frames_count;
   wire [31:0] failed_count;
+  wire [63:0] slice_failed_count;
   wire [31:0] dropped_count;
   wire [31:0] frame_cycles;
   wire [4:0] writeback_max;
@@ -133,6 +134,7 @@ module carnedd_rec #(
     .failed_slices(failed_slices),
     .frames_count(frames_count),
     .failed_count(failed_count),
+    .slice_failed_count(slice_failed_count),
     .dropped_count(dropped_count),
     .frame_cycles(frame_cycles),
     .writeback_cycles(writeback_max),
@@ -407,6 +409,7 @@ module carnedd_rec #(
     .port_rst(core_port_reset),
     .start(key_start),
     .start_failed(key_failed),
+    .failed_slices(failed_slices),
     .timer_restart(timer_restart),
     .reading(key_reading),
     .busy(key_busy),
@@ -420,6 +423,7 @@ module carnedd_rec #(
     .m_key_tuser(m_key_tuser),
     .frames_count(frames_count),
     .failed_count(failed_count),
+    .slice_failed_count(slice_failed_count),
     .frame_cycles(frame_cycles)
   );
 
diff --git a/rtl/key_output.v b/rtl/key_output.v
index e6d2886..51b951d 100644
--- a/rtl/key_output.v
+++ b/rtl/key_output.v
@@ -4,6 +4,7 @@ module key_output (
   input port_rst,
   input start,
   input start_failed,
+  input [3:0] failed_slices,
   input timer_restart,
   output reg reading,
   output reg busy,
@@ -17,6 +18,7 @@ module key_output (
   output reg m_key_tuser,
   output reg [31:0] frames_count,
   output reg [31:0] failed_count,
+  output reg [63:0] slice_failed_count,
   output reg [31:0] frame_cycles
 );
 
@@ -163,12 +165,14 @@ module key_output (
   // ready input's path. The timer keeps counting through that cycle.
   reg [31:0] timer;
   reg sent_any;
+  integer slice_index;
 
   always @(posedge clk) begin
     if (rst) begin
       frame_ended <= 1'b0;
       frames_count <= 32'd0;
       failed_count <= 32'd0;
+      slice_failed_count <= 64'd0;
       frame_cycles <= 32'd0;
       timer <= 32'd0;
       sent_any <= 1'b0;
@@ -182,6 +186,13 @@ module key_output (
       if (frame_ended & frame_ended_failed) begin
         failed_count <= failed_count + 32'd1;
       end
+      // STATUS holds the frame's failed slices until the next key frame
+      // starts, which is after frame_ended
+      for (slice_index = 0; slice_index < 4; slice_index = slice_index + 1) begin
+        if (frame_ended & failed_slices[slice_index]) begin
+          slice_failed_count[16*slice_index +: 16] <= slice_failed_count[16*slice_index +: 16] + 16'd1;
+        end
+      end
       // the restart pulse comes two cycles after the first beat's transfer
       if (frame_ended) begin
         timer <= 32'd1;
