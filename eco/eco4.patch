diff -ruN a/rtl/key_output.v b/rtl/key_output.v
--- a/rtl/key_output.v
+++ b/rtl/key_output.v
@@ -193,10 +193,12 @@
           slice_failed_count[16*slice_index +: 16] <= slice_failed_count[16*slice_index +: 16] + 16'd1;
         end
       end
-      // the restart pulse comes two cycles after the first beat's transfer
+      // the restart pulse comes two cycles after the first beat's transfer.
+      // Once a pair has been handed over, the first key frame is that pair's,
+      // so a later pair's start no longer restarts the timer.
       if (frame_ended) begin
         timer <= 32'd1;
-      end else if (timer_restart & !sent_any) begin
+      end else if (timer_restart & !sent_any & !start & !busy) begin
         timer <= 32'd2;
       end else begin
         timer <= timer + 32'd1;
diff -ruN a/rtl/quad_ingest.v b/rtl/quad_ingest.v
--- a/rtl/quad_ingest.v
+++ b/rtl/quad_ingest.v
@@ -26,8 +26,10 @@
   wire [7:0] index = beat_first ? 8'd0 : next_index;
 
   // port stage
-  // ready drops for one cycle after every tlast, so that the frame control
-  // decides on the next frame from its own registered state.
+  // ready drops for two cycles after every tlast: the frame control sees
+  // the tlast beat through the beat stage one edge later and registers its
+  // start_allowed at that edge, so ready is taken from start_allowed only
+  // once no beat is in the beat stage.
   always @(posedge clk) begin
     if (port_rst) begin
       s_tready <= 1'b0;
@@ -38,7 +40,7 @@
       if (transfer) begin
         in_frame <= !s_tlast;
         s_tready <= !s_tlast;
-      end else if (!in_frame) begin
+      end else if (!in_frame & !beat_valid) begin
         s_tready <= start_allowed;
       end
     end
diff -ruN a/rtl/synd_ingest.v b/rtl/synd_ingest.v
--- a/rtl/synd_ingest.v
+++ b/rtl/synd_ingest.v
@@ -28,8 +28,10 @@
   wire transfer = s_tvalid & s_tready;
 
   // port stage
-  // ready drops for one cycle after every tlast, so that the frame control
-  // decides on the next frame from its own registered state.
+  // ready drops for two cycles after every tlast: the frame control sees
+  // the tlast beat through the beat stage one edge later and registers its
+  // start_allowed at that edge, so ready is taken from start_allowed only
+  // once no beat is in the beat stage.
   always @(posedge clk) begin
     if (port_rst) begin
       s_tready <= 1'b0;
@@ -40,7 +42,7 @@
       if (transfer) begin
         in_frame <= !s_tlast;
         s_tready <= !s_tlast;
-      end else if (!in_frame) begin
+      end else if (!in_frame & !beat_valid) begin
         s_tready <= start_allowed;
       end
     end
