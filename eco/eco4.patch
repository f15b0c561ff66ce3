diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -37,15 +37,15 @@
       "+test=workload",
       "+test=iterations,slice_counts",
       "+test=r5,count_carry",
-      "+test=sparse",
+      "+test=sparse,one_beat_pairing",
       "+test=config,count_registers,slice_refusals",
-      "+test=tlast,count_read_timing",
+      "+test=tlast,count_read_timing,tlast_ready",
       "+test=core_reset,refusal_traffic",
       "+test=axil_reset,count_resets",
       "+test=both_resets,refusal_resets",
-      "+test=reset_window",
-      "+test=r1",
-      "+test=enable"
+      "+test=reset_window,one_beat_enable",
+      "+test=r1,first_frame_cycles",
+      "+test=enable,one_beat_syndrome_memory"
     ]
   },
   "spec": "doc/specification.rst",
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
diff -ruN a/tb/carnedd_rec_tb.sv b/tb/carnedd_rec_tb.sv
--- a/tb/carnedd_rec_tb.sv
+++ b/tb/carnedd_rec_tb.sv
@@ -199,8 +199,16 @@
   bit pair_key_started [PAIR_SLOTS];
   bit pair_key_done [PAIR_SLOTS];
   longint pair_first_quad_cycle [PAIR_SLOTS];
+  longint pair_first_synd_cycle [PAIR_SLOTS];
+  longint pair_quad_end_cycle [PAIR_SLOTS];
+  longint pair_synd_end_cycle [PAIR_SLOTS];
   longint pair_key_cycle [PAIR_SLOTS];
 
+  // first pair after the last core reset, and frame starts still to be held to the other stream
+  int pairing_first;
+  int quad_start_check;
+  int synd_start_check;
+
   // counts since the last core reset
   int count_frames;
   int count_failed;
@@ -470,6 +478,9 @@
     pair_key_started[p] = 0;
     pair_key_done[p] = 0;
     pair_first_quad_cycle[p] = -1;
+    pair_first_synd_cycle[p] = -1;
+    pair_quad_end_cycle[p] = -1;
+    pair_synd_end_cycle[p] = -1;
     pair_key_cycle[p] = -1;
     pair_count++;
   endfunction
@@ -514,6 +525,9 @@
     synd_pause_pair = -1;
     quad_restart = 1;
     synd_restart = 1;
+    pairing_first = pair_count;
+    quad_start_check = -1;
+    synd_start_check = -1;
     key_next = pair_count;
     count_frames = 0;
     count_failed = 0;
@@ -626,10 +640,12 @@
             fail($sformatf("quadrature frame of pair %0d started while enable is 0", quad_pair));
           pair_quad_started[quad_pair] = 1;
           pair_first_quad_cycle[quad_pair] = cycle;
+          quad_start_check = quad_pair;
         end
         quad_beat++;
         if (quad_beat == pair_quad_beats[quad_pair]) begin
           pair_quad_done[quad_pair] = 1;
+          pair_quad_end_cycle[quad_pair] = cycle;
           quad_pair++;
           quad_beat = 0;
         end
@@ -668,10 +684,13 @@
           if (!streams_enabled && !pair_dropped[synd_pair] && !pair_lost[synd_pair])
             fail($sformatf("syndrome frame of pair %0d started while enable is 0", synd_pair));
           pair_synd_started[synd_pair] = 1;
+          pair_first_synd_cycle[synd_pair] = cycle;
+          synd_start_check = synd_pair;
         end
         synd_beat++;
         if (synd_beat == pair_synd_beats[synd_pair]) begin
           pair_synd_done[synd_pair] = 1;
+          pair_synd_end_cycle[synd_pair] = cycle;
           synd_pair++;
           synd_beat = 0;
         end
@@ -695,6 +714,19 @@
     end
   end
 
+  // The numbers of frames started on the two streams never differ by more than one. Both sources have run
+  // for the edge by the falling edge, so frames that start together are judged alike.
+  always @(negedge core_clk) begin
+    if (quad_start_check > pairing_first && !pair_synd_started[quad_start_check - 1])
+      fail($sformatf("quadrature frame of pair %0d started before syndrome frame %0d", quad_start_check,
+                     quad_start_check - 1));
+    if (synd_start_check > pairing_first && !pair_quad_started[synd_start_check - 1])
+      fail($sformatf("syndrome frame of pair %0d started before quadrature frame %0d", synd_start_check,
+                     synd_start_check - 1));
+    quad_start_check = -1;
+    synd_start_check = -1;
+  end
+
   // key receiver
   function automatic logic expected_user(input int p);
     logic [31:0] meta;
@@ -1312,12 +1344,18 @@
   localparam int UNTIL_KEY_DONE = 1;
   localparam int UNTIL_QUAD_STARTED = 2;
   localparam int UNTIL_QUAD_DONE = 3;
+  localparam int UNTIL_SYND_STARTED = 4;
+  localparam int UNTIL_SYND_DONE = 5;
+  localparam int UNTIL_KEY_STARTED = 6;
 
   function automatic bit reached(input int condition, input int p);
     case (condition)
       UNTIL_STALLED: return key_stalled;
       UNTIL_KEY_DONE: return pair_key_done[p];
       UNTIL_QUAD_STARTED: return pair_quad_started[p];
+      UNTIL_SYND_STARTED: return pair_synd_started[p];
+      UNTIL_SYND_DONE: return pair_synd_done[p];
+      UNTIL_KEY_STARTED: return pair_key_started[p];
       default: return pair_quad_done[p];
     endcase
   endfunction
@@ -2680,6 +2718,234 @@
     accept_slice(0, slice_word(case_first[slot][0], case_layers[slot][0], 1), 4'h6, "after traffic");
   endtask
 
+  // one-beat frames of dropped pairs
+
+  function automatic string stream_name(input bit quad_side);
+    return quad_side ? "quadrature" : "syndrome";
+  endfunction
+
+  function automatic logic stream_ready(input bit quad_side);
+    return quad_side ? s_quad_tready : s_synd_tready;
+  endfunction
+
+  function automatic void hold_stream(input bit quad_side, input int p);
+    if (quad_side)
+      quad_allow = p;
+    else
+      synd_allow = p;
+  endfunction
+
+  function automatic bit frame_started(input bit quad_side, input int p);
+    return quad_side ? pair_quad_started[p] : pair_synd_started[p];
+  endfunction
+
+  // a frame of the given length on one stream, and a well-formed frame on the other
+  function automatic void add_pair_on(input int slot, input int frame, input bit quad_side, input int beats);
+    if (quad_side)
+      add_pair(slot, frame, beats, -1);
+    else
+      add_pair(slot, frame, BEATS, beats);
+  endfunction
+
+  // Two dropped pairs whose frames on one stream have one beat, with the other stream held. The second
+  // one-beat frame must wait until the other stream has started its frame 0, both pairs are discarded,
+  // and the two pairs behind them must decode with their own frames.
+  task automatic one_beat_pairs(input int slot, input bit quad_side);
+    int first;
+    string what;
+    what = $sformatf("one-beat %s frames", stream_name(quad_side));
+    first = pair_count;
+    hold_stream(!quad_side, first);
+    add_pair_on(slot, 0, quad_side, 1);
+    add_pair_on(slot, 0, quad_side, 1);
+    add_pairs(slot, 1, 2);
+
+    wait_until(quad_side ? UNTIL_QUAD_DONE : UNTIL_SYND_DONE, first, 2000, {what, ": frame 0"});
+    repeat (300) begin
+      @(negedge core_clk);
+      if (stream_ready(quad_side))
+        fail($sformatf("%s: %s ready high after frame 0 with the %s stream held", what, stream_name(quad_side),
+                       stream_name(!quad_side)));
+    end
+    if (frame_started(quad_side, first + 1))
+      fail($sformatf("%s: frame 1 started with the %s stream held", what, stream_name(!quad_side)));
+
+    // ready stays low until the other stream starts its frame 0
+    hold_stream(!quad_side, PAIR_SLOTS);
+    while (!frame_started(!quad_side, first)) begin
+      @(negedge core_clk);
+      if (!frame_started(!quad_side, first) && stream_ready(quad_side))
+        fail($sformatf("%s: %s ready high before %s frame 0 started", what, stream_name(quad_side),
+                       stream_name(!quad_side)));
+    end
+    wait_settled(3 * FRAME_TIMEOUT, what);
+    check_counters(what);
+  endtask
+
+  task automatic test_one_beat_pairing();
+    int slot;
+    slot = light_case();
+    start_case(slot);
+    one_beat_pairs(slot, 1);
+    one_beat_pairs(slot, 0);
+  endtask
+
+  // Pair 0 is dropped by a short frame on the other stream, and this stream's frame 0 is sent as one beat
+  // so that it transfers at edge W + delay, where W raises bvalid of the write that clears enable. Pair 1
+  // is queued on both streams and must wait for enable, then decode.
+  task automatic one_beat_after_clear(input int slot, input bit quad_side, input int delay);
+    int first;
+    longint raised;
+    string what;
+    what = $sformatf("one-beat %s frame %0d cycles after enable is cleared", stream_name(quad_side), delay);
+    first = pair_count;
+    hold_stream(quad_side, first);
+    if (quad_side)
+      add_pair(slot, 0, 1, 7);
+    else
+      add_pair(slot, 0, 7, 1);
+    add_pairs(slot, 1, 1);
+    wait_until(quad_side ? UNTIL_SYND_DONE : UNTIL_QUAD_DONE, first, 2000, {what, ": short frame"});
+    core_cycles(50);
+
+    fork
+      set_enable(0, case_ctrl[slot][1]);
+      begin
+        do
+          @(negedge core_clk);
+        while (!s_axil_bvalid);
+        raised = cycle - 1;
+        while (cycle < raised + delay - 1)
+          @(negedge core_clk);
+        hold_stream(quad_side, PAIR_SLOTS);
+      end
+    join
+    wait_until(quad_side ? UNTIL_QUAD_DONE : UNTIL_SYND_DONE, first, 300, {what, ": one-beat frame"});
+    $display("NOTE %s: bvalid at cycle %0d, one-beat frame at %0d", what, raised,
+             quad_side ? pair_first_quad_cycle[first] : pair_first_synd_cycle[first]);
+
+    // the source fails a frame of pair 1 that starts while enable is 0
+    core_cycles(300);
+    set_enable(1, case_ctrl[slot][1]);
+    wait_settled(2 * FRAME_TIMEOUT, what);
+    check_counters(what);
+  endtask
+
+  task automatic test_one_beat_enable();
+    int slot;
+    slot = light_case();
+    start_case(slot);
+    for (int side = 1; side >= 0; side--)
+      for (int delay = 2; delay <= 6; delay++)
+        one_beat_after_clear(slot, side[0], delay);
+  endtask
+
+  // Pair x between two well-formed pairs has a short quadrature frame and a one-beat syndrome frame, so its
+  // syndrome beat is taken while the pair before decodes slice 3. The pair after must decode with its own
+  // syndromes, and the frames of the two well-formed pairs differ.
+  task automatic test_one_beat_syndrome_memory();
+    int slot;
+    int first;
+    string what;
+    slot = light_case();
+    start_case(slot);
+    for (int beats = 1; beats <= 3; beats++) begin
+      what = $sformatf("one-beat syndrome frame after a %0d-beat quadrature frame", beats);
+      first = pair_count;
+      add_pair(slot, beats - 1, BEATS, -1);
+      add_pair(slot, beats - 1, beats, 1);
+      add_pair(slot, beats % 3, BEATS, -1);
+      wait_settled(4 * FRAME_TIMEOUT, what);
+      $display("NOTE %s: syndrome beat of the dropped pair at cycle %0d, next syndrome frame at %0d, key frame before at %0d",
+               what, pair_first_synd_cycle[first + 1], pair_first_synd_cycle[first + 2], pair_key_cycle[first]);
+      check_counters(what);
+    end
+  endtask
+
+  // FRAME_CYCLES of the first key frame after a core reset
+
+  // read after a key frame's last beat and before the next one's, against the bench's own count
+  task automatic check_frame_cycles(input string what);
+    logic [31:0] value;
+    int sent;
+    sent = key_frames_total;
+    read_value(FRAME_CYCLES_ADDR, value);
+    if (key_frames_total != sent)
+      fail($sformatf("%s: FRAME_CYCLES read not done before the next key frame ended", what));
+    $display("NOTE %s: FRAME_CYCLES %0d, bench count %0d", what, value, frame_cycles_last);
+    if (value != frame_cycles_last)
+      fail($sformatf("%s: FRAME_CYCLES reads %0d, the bench counted %0d", what, value, frame_cycles_last));
+  endtask
+
+  // Pair 0 after a core reset, then pair 1, with the quadrature stream held after pair 0, or with a dropped
+  // pair of a short quadrature frame between and the syndrome stream held after pair 0. The hold lasts until
+  // pair 0's key frame has started, so that a frame starts after the hand-over with the front pair slot empty.
+  task automatic test_first_frame_cycles();
+    int slot;
+    int first;
+    string what;
+    slot = light_case();
+    start_case(slot);
+    for (int variant = 0; variant < 2; variant++) begin
+      what = variant == 0 ? "quadrature paused until the key frame" : "dropped pair between, syndrome paused";
+      core_reset_start(CORE_RESET_CYCLES);
+      wait_core_release();
+      first = pair_count;
+      add_pair(slot, 0, BEATS, -1);
+      if (variant == 1)
+        add_pair(slot, 2, 17, -1);
+      add_pair(slot, 1, BEATS, -1);
+      hold_stream(variant == 0, first + 1);
+      wait_until(UNTIL_KEY_STARTED, first, FRAME_TIMEOUT, {what, ": first key frame"});
+      hold_stream(variant == 0, PAIR_SLOTS);
+      wait_until(UNTIL_KEY_DONE, first, FRAME_TIMEOUT, {what, ": first key frame"});
+      check_frame_cycles({what, ", first key frame"});
+      wait_until(UNTIL_KEY_DONE, pair_count - 1, 2 * FRAME_TIMEOUT, {what, ": second key frame"});
+      check_frame_cycles({what, ", second key frame"});
+      wait_settled(FRAME_TIMEOUT, what);
+      check_counters(what);
+    end
+  endtask
+
+  // ready timing after tlast
+
+  // Pair 0 is dropped by a short frame on the other stream, sent first, so after this stream's frame 0
+  // the block has room for frame 1 at once. Its first beat, offered from the tlast edge E, must transfer
+  // at E + 3, since ready is 0 for the two cycles after a tlast.
+  task automatic next_frame_after_tlast(input int slot, input bit quad_side, input int beats);
+    int first;
+    longint gap;
+    string what;
+    what = $sformatf("%s frame of %0d beats in a dropped pair", stream_name(quad_side), beats);
+    first = pair_count;
+    hold_stream(quad_side, first);
+    if (quad_side)
+      add_pair(slot, 0, beats, 7);
+    else
+      add_pair(slot, 0, 7, beats);
+    add_pairs(slot, 1, 1);
+    wait_until(quad_side ? UNTIL_SYND_DONE : UNTIL_QUAD_DONE, first, 2000, {what, ": short frame"});
+    core_cycles(20);
+    hold_stream(quad_side, PAIR_SLOTS);
+    wait_until(quad_side ? UNTIL_QUAD_STARTED : UNTIL_SYND_STARTED, first + 1, 2000, {what, ": next frame"});
+    gap = quad_side ? pair_first_quad_cycle[first + 1] - pair_quad_end_cycle[first]
+                    : pair_first_synd_cycle[first + 1] - pair_synd_end_cycle[first];
+    if (gap != 3)
+      fail($sformatf("%s: next frame's first beat %0d edges after the tlast, expected 3", what, gap));
+    wait_settled(2 * FRAME_TIMEOUT, what);
+    check_counters(what);
+  endtask
+
+  task automatic test_tlast_ready();
+    int slot;
+    slot = light_case();
+    start_case(slot);
+    next_frame_after_tlast(slot, 1, 1);
+    next_frame_after_tlast(slot, 1, BEATS);
+    next_frame_after_tlast(slot, 0, 1);
+    next_frame_after_tlast(slot, 0, case_synd_beats[slot]);
+  endtask
+
   // a run of several tests starts each one after the first from both resets
   task automatic restart_bench();
     both_resets_start();
@@ -2744,6 +3010,9 @@
     key_last_cycle = -1;
     key_last_done_pair = -1;
     last_beat_cycle = -1;
+    pairing_first = 0;
+    quad_start_check = -1;
+    synd_start_check = -1;
     for (int s = 0; s < 4; s++)
       count_slice_failed[s] = 16'd0;
     counter_changes = 0;
@@ -2855,6 +3124,11 @@
       "slice_refusals": test_slice_refusals();
       "refusal_resets": test_refusal_resets();
       "refusal_traffic": test_refusal_traffic();
+      "one_beat_pairing": test_one_beat_pairing();
+      "one_beat_enable": test_one_beat_enable();
+      "one_beat_syndrome_memory": test_one_beat_syndrome_memory();
+      "first_frame_cycles": test_first_frame_cycles();
+      "tlast_ready": test_tlast_ready();
       default: fail({"unknown test ", test_name});
     endcase
     $display("NOTE %s done at cycle %0d, FAILED and the slice counters compared %0d times", test_name, cycle,
