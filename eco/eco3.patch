diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -38,11 +38,11 @@
       "+test=iterations,slice_counts",
       "+test=r5,count_carry",
       "+test=sparse",
-      "+test=config,count_registers",
+      "+test=config,count_registers,slice_refusals",
       "+test=tlast,count_read_timing",
-      "+test=core_reset",
+      "+test=core_reset,refusal_traffic",
       "+test=axil_reset,count_resets",
-      "+test=both_resets",
+      "+test=both_resets,refusal_resets",
       "+test=reset_window",
       "+test=r1",
       "+test=enable"
diff --git a/formal/window_allowed.sby b/formal/window_allowed.sby
--- a/formal/window_allowed.sby
+++ b/formal/window_allowed.sby
@@ -40,6 +40,8 @@
 connect -nounset -set mutant_regs_write_strobe \mutant_regs.write_strobe
 connect -nounset -set original_regs_refused \original_regs.refused
 connect -nounset -set mutant_regs_refused \mutant_regs.refused
+connect -nounset -set original_regs_cfg_refused \original_regs.cfg_refused
+connect -nounset -set mutant_regs_cfg_refused \mutant_regs.cfg_refused
 connect -nounset -set original_regs_request \original_regs.request
 connect -nounset -set mutant_regs_request \mutant_regs.request
 connect -nounset -set original_regs_request_write \original_regs.request_write
diff --git a/formal/window_allowed_miter.sv b/formal/window_allowed_miter.sv
--- a/formal/window_allowed_miter.sv
+++ b/formal/window_allowed_miter.sv
@@ -553,6 +553,8 @@
   wire [3:0] mutant_regs_write_strobe;
   wire original_regs_refused;
   wire mutant_regs_refused;
+  wire original_regs_cfg_refused;
+  wire mutant_regs_cfg_refused;
   wire original_regs_request;
   wire mutant_regs_request;
   wire original_regs_request_write;
@@ -818,6 +820,7 @@
     assert (original_regs_word == mutant_regs_word);
     assert (original_regs_write_strobe == mutant_regs_write_strobe);
     assert (original_regs_refused == mutant_regs_refused);
+    assert (original_regs_cfg_refused == mutant_regs_cfg_refused);
     assert (original_regs_request == mutant_regs_request);
     assert (original_regs_request_write == mutant_regs_request_write);
     assert (original_regs_request_address == mutant_regs_request_address);
diff --git a/model/carnedd_model.py b/model/carnedd_model.py
--- a/model/carnedd_model.py
+++ b/model/carnedd_model.py
@@ -420,9 +420,18 @@
     return value - 0x10000 if value & 0x8000 else value
 
 
+def slice_write_refused(data, strobe=0xF):
+    """A SLICE write that the register slave refuses: a written iteration limit of 0 or layer count outside 2 to 64."""
+    count = (data >> 8) & 127
+    limit = (data >> 16) & 31
+    return bool(strobe & 4 and limit == 0) or bool(strobe & 2 and not 2 <= count <= BASE_ROWS)
+
+
 def config_from_writes(pairs):
     registers = {}
     for address, data in pairs:
+        if 0x040 <= address < 0x050 and slice_write_refused(data):
+            continue
         registers[address] = data
     slices = [slice_from_register(registers.get(0x040 + 4 * s, 0x000A3000)) for s in range(SLICES)]
     thresholds = [signed16(registers.get(0x080 + 4 * (k - 1), 0) & 0xFFFF) for k in range(1, INTERVALS)]
diff --git a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -5,7 +5,7 @@
 from model.carnedd_model import (base_image, base_rows_from_image, check_row, decode_slice,
                                  decoder_cycles, demap, interval_distances, interval_label, key_words,
                                  min_finder, round_likelihood, sat8, schedule_slice,
-                                 slice_from_register, slice_layers)
+                                 config_from_writes, slice_from_register, slice_layers, slice_write_refused)
 
 # thresholds 1000 LSB apart with T(8) = 0, and knots that make cost = 16 * distance
 THRESHOLDS = [1000 * (k - 8) for k in range(1, 16)]
@@ -258,6 +258,27 @@
         config = slice_from_register(0x00004105)
         self.assertEqual((config.first, config.count, config.limit), (5, 2, 1))
 
+    def test_slice_write_refused(self):
+        for count in (0, 1, 65, 127):
+            self.assertTrue(slice_write_refused(0x000A0000 | (count << 8)))
+        self.assertTrue(slice_write_refused(0x00003000))
+        for count in (2, 48, 64):
+            self.assertFalse(slice_write_refused(0x00010000 | (count << 8)))
+
+        # only the written fields are judged
+        self.assertFalse(slice_write_refused(0x0000003F, 0x1))
+        self.assertFalse(slice_write_refused(0x00004000, 0x2))
+        self.assertTrue(slice_write_refused(0x00014100, 0x2))
+        self.assertFalse(slice_write_refused(0x00077F00, 0x4))
+        self.assertTrue(slice_write_refused(0x00003000, 0x4))
+        self.assertTrue(slice_write_refused(0x00054100, 0x6))
+        self.assertFalse(slice_write_refused(0x00000000, 0x8))
+
+    def test_refused_write_kept_out(self):
+        config = config_from_writes([(0x040, 0x00043000), (0x040, 0x00000000), (0x044, 0x00024100)])
+        self.assertEqual((config.slices[0].count, config.slices[0].limit), (48, 4))
+        self.assertEqual((config.slices[1].count, config.slices[1].limit), (48, 10))
+
 
 class Decoding(unittest.TestCase):
 
diff --git a/rtl/axil_regs.v b/rtl/axil_regs.v
--- a/rtl/axil_regs.v
+++ b/rtl/axil_regs.v
@@ -78,6 +78,7 @@
   reg [31:0] request_data;
   reg acknowledge;
   reg [31:0] window_rdata;
+  reg cfg_refused;
 
   // handshake outputs
   // the reset pin gates them directly, so they are low in every cycle of an
@@ -99,7 +100,14 @@
   wire window_hit = (word[9:8] == 2'b01);
   wire config_hit = slice_hit | demap_hit | threshold_hit | knot_hit | window_hit;
   wire mapped = id_hit | ctrl_hit | readonly_hit | config_hit;
-  wire write_error = !mapped | id_hit | readonly_hit | (config_hit & refused) | (window_hit & (write_strobe != 4'hf));
+
+  // slice fields out of range, judged only where their byte is written
+  wire limit_bad = write_strobe[2] & (write_data[20:16] == 5'd0);
+  wire count_bad = write_strobe[1] & ((write_data[14:8] < 7'd2) | (write_data[14:8] > 7'd64));
+  wire value_bad = slice_hit & (limit_bad | count_bad);
+
+  wire write_error = !mapped | id_hit | readonly_hit | (config_hit & refused) | (window_hit & (write_strobe != 4'hf)) |
+    value_bad;
   wire read_error = !mapped | (config_hit & refused);
   wire register_write = (state == WRITE) & !write_error & !window_hit;
 
@@ -228,9 +236,9 @@
   always @* begin
     register_value = 32'd0;
     case (word)
-      10'd0: register_value = {16'h4352, 8'h02, LANE_COUNT};
+      10'd0: register_value = {16'h4352, 8'h03, LANE_COUNT};
       10'd1: register_value = {30'd0, ctrl_early_stop, ctrl_enable};
-      10'd2: register_value = {24'd0, failed_slices, 1'b0, key_in_progress, frame_in_progress, core_ready};
+      10'd2: register_value = {24'd0, failed_slices, cfg_refused, key_in_progress, frame_in_progress, core_ready};
       10'd3: register_value = frames_count;
       10'd4: register_value = failed_count;
       10'd5: register_value = dropped_count;
@@ -264,6 +272,18 @@
     end
   end
 
+  // refused slice setting
+  // A slice write refused for CTRL.enable or core_ready leaves the flag as it is.
+  wire slice_write = (state == WRITE) & slice_hit & !refused;
+
+  always @(posedge axil_clk) begin
+    if (axil_rst) begin
+      cfg_refused <= 1'b0;
+    end else if (slice_write) begin
+      cfg_refused <= value_bad;
+    end
+  end
+
   // register write groups
   wire control_clk;
   wire slice_clk;
diff --git a/tb/carnedd_rec_tb.sv b/tb/carnedd_rec_tb.sv
--- a/tb/carnedd_rec_tb.sv
+++ b/tb/carnedd_rec_tb.sv
@@ -281,6 +281,8 @@
   bit window_known [256];
   bit window_unsure [256];
   logic [7:0] id_lanes;
+  logic cfg_refused_model;
+  int slice_writes_cut;
 
   // AXI4-Lite monitor
   bit write_pending;
@@ -918,13 +920,24 @@
   function automatic void registers_to_reset();
     for (int i = 0; i < 256; i++)
       register_value[i] = reset_value(12'(4 * i));
+    cfg_refused_model = 1'b0;
   endfunction
 
   function automatic logic [31:0] byte_mask(input logic [3:0] strobe);
     return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
   endfunction
 
-  function automatic logic [1:0] access_rule(input logic [11:0] address, input bit is_write, input logic [3:0] strobe);
+  function automatic bit is_slice(input logic [11:0] address);
+    return address[1:0] == 2'b00 && address >= SLICE_ADDR && address < DEMAP_ADDR;
+  endfunction
+
+  // a written layer count outside 2 to 64 or a written iteration limit of 0
+  function automatic bit slice_value_bad(input logic [31:0] data, input logic [3:0] strobe);
+    return (strobe[2] && data[20:16] == 5'd0) || (strobe[1] && (data[14:8] < 7'd2 || data[14:8] > 7'd64));
+  endfunction
+
+  function automatic logic [1:0] access_rule(input logic [11:0] address, input bit is_write, input logic [3:0] strobe,
+                                             input logic [31:0] data = 32'd0);
     int kind;
     kind = address_kind(address);
     if (kind == KIND_UNMAPPED)
@@ -935,14 +948,21 @@
       return SLVERR;
     if (is_write && kind == KIND_WINDOW && strobe != 4'hF)
       return SLVERR;
+    if (is_write && is_slice(address) && slice_value_bad(data, strobe))
+      return SLVERR;
     return OKAY;
   endfunction
 
+  function automatic logic [1:0] write_rule_now(input logic [11:0] address, input logic [31:0] data,
+                                                input logic [3:0] strobe = 4'hF);
+    return access_rule(address, 1, strobe, data);
+  endfunction
+
   function automatic void check_read_data(input logic [11:0] address, input logic [31:0] data);
     int word;
     case (address_kind(address))
       KIND_ID: begin
-        if (data[31:16] != 16'h4352 || data[15:8] != 8'h02 || data[7:0] < 2 || data[7:0] > 8)
+        if (data[31:16] != 16'h4352 || data[15:8] != 8'h03 || data[7:0] < 2 || data[7:0] > 8)
           fail($sformatf("ID reads %h", data));
         if (id_lanes != 0 && data[7:0] != id_lanes)
           fail($sformatf("ID reads %h after lanes %0d", data, id_lanes));
@@ -952,8 +972,10 @@
         if (data !== register_value[address[9:2]])
           fail($sformatf("register %h reads %h, expected %h", address, data, register_value[address[9:2]]));
       KIND_STATUS: begin
-        if (address == STATUS_ADDR && (data[31:8] != 0 || data[3] != 0))
+        if (address == STATUS_ADDR && data[31:8] != 0)
           fail($sformatf("STATUS reads %h with unused bits set", data));
+        if (address == STATUS_ADDR && data[3] !== cfg_refused_model)
+          fail($sformatf("STATUS reads %h, cfg_refused expected %b", data, cfg_refused_model));
         if (address == ITERATIONS_ADDR && (data & 32'hE0E0_E0E0) != 0)
           fail($sformatf("ITERATIONS reads %h with unused bits set", data));
         if (counter_index(address) >= 0)
@@ -991,6 +1013,8 @@
                        s_axil_bvalid, s_axil_rvalid));
       if (write_pending && address_kind(write_address) == KIND_WINDOW && write_rule == OKAY)
         window_unsure[write_address[9:2]] = 1;
+      if (write_pending && is_slice(write_address) && cycle - write_accept_cycle == 2)
+        slice_writes_cut++;
       if (s_axil_awvalid && s_axil_awready && address_kind(s_axil_awaddr) == KIND_WINDOW && window_known[s_axil_awaddr[9:2]]) begin
         window_old[s_axil_awaddr[9:2]] = s_axil_wdata;
         window_unsure[s_axil_awaddr[9:2]] = 1;
@@ -1052,7 +1076,9 @@
         write_address = s_axil_awaddr;
         write_data = s_axil_wdata;
         write_strobe = s_axil_wstrb;
-        write_rule = access_rule(s_axil_awaddr, 1, s_axil_wstrb);
+        write_rule = access_rule(s_axil_awaddr, 1, s_axil_wstrb, s_axil_wdata);
+        if (is_slice(s_axil_awaddr) && access_rule(s_axil_awaddr, 1, 4'h0) == OKAY)
+          cfg_refused_model = write_rule != OKAY;
         write_core_reset = !core_rst_n;
         write_accept_cycle = cycle;
         if (write_rule == OKAY) begin
@@ -1636,14 +1662,22 @@
     check_defaults("after power-up", 1);
 
     // read-back with ones, zeros and random values
+    // SLICE takes the all-ones and all-zeros values with count and limit in range too
     foreach (cfg[i]) begin
       if (cfg[i] == CTRL_ADDR)
         continue;
-      write_expect(cfg[i], 32'hFFFF_FFFF, OKAY);
+      write_expect(cfg[i], 32'hFFFF_FFFF, write_rule_now(cfg[i], 32'hFFFF_FFFF));
       read_value(cfg[i], value);
-      write_expect(cfg[i], 32'h0, OKAY);
+      write_expect(cfg[i], 32'h0, write_rule_now(cfg[i], 32'h0));
       read_value(cfg[i], value);
-      write_expect(cfg[i], $urandom, OKAY);
+      if (is_slice(cfg[i])) begin
+        write_expect(cfg[i], 32'hFFFF_C0FF, OKAY);
+        read_check(cfg[i], 32'h001F_403F, "SLICE with every field at its largest");
+        write_expect(cfg[i], 32'h0001_0200, OKAY);
+        read_check(cfg[i], 32'h0001_0200, "SLICE with every field at its smallest");
+      end
+      data = $urandom;
+      write_expect(cfg[i], data, write_rule_now(cfg[i], data));
       read_value(cfg[i], value);
     end
     write_expect(CTRL_ADDR, 32'hFFFF_FFFC, OKAY);
@@ -1656,11 +1690,11 @@
       if (cfg[i] == CTRL_ADDR || (i % 3) != 0)
         continue;
       for (int b = 0; b < 4; b++) begin
-        write_expect(cfg[i], 32'h0, OKAY);
-        write_expect(cfg[i], 32'hFFFF_FFFF, OKAY, 4'(1 << b));
+        write_expect(cfg[i], 32'h0, write_rule_now(cfg[i], 32'h0));
+        write_expect(cfg[i], 32'hFFFF_FFFF, write_rule_now(cfg[i], 32'hFFFF_FFFF, 4'(1 << b)), 4'(1 << b));
         read_value(cfg[i], value);
-        write_expect(cfg[i], 32'hFFFF_FFFF, OKAY);
-        write_expect(cfg[i], 32'h0, OKAY, 4'hF ^ 4'(1 << b));
+        write_expect(cfg[i], 32'hFFFF_FFFF, write_rule_now(cfg[i], 32'hFFFF_FFFF));
+        write_expect(cfg[i], 32'h0, write_rule_now(cfg[i], 32'h0, 4'hF ^ 4'(1 << b)), 4'hF ^ 4'(1 << b));
         read_value(cfg[i], value);
       end
       write_expect(cfg[i], $urandom, OKAY, 4'h0);
@@ -1717,7 +1751,7 @@
     for (int i = 0; i < 4; i++) begin
       logic [11:0] address;
       address = i < 2 ? 12'(SLICE_ADDR + 8) : 12'(WINDOW_ADDR + 4 * (100 + i));
-      data = $urandom & (i < 2 ? field_mask(SLICE_ADDR) : 32'hFFFF_FFFF);
+      data = i < 2 ? ($urandom & 32'h001F_3F3F) | 32'h0001_0200 : $urandom;
       fork
         write_access(address, data, 4'hF, resp, lost);
         read_access(address, value, resp_read, lost_read);
@@ -2372,8 +2406,8 @@
     logic [11:0] unused [4];
 
     read_value(ID_ADDR, value);
-    if (value[31:8] != 24'h4352_02 || value[7:0] != 8'(lanes))
-      fail($sformatf("ID reads %h, expected 435202%h", value, 8'(lanes)));
+    if (value[31:8] != 24'h4352_03 || value[7:0] != 8'(lanes))
+      fail($sformatf("ID reads %h, expected 435203%h", value, 8'(lanes)));
 
     // RO with counts above zero
     slot = load_case("short");
@@ -2419,6 +2453,233 @@
         fail($sformatf("count carry: slice %0d counted %0d of %0d frames", s, count_slice_failed[s], frames));
   endtask
 
+  // SLICE settings out of range
+
+  function automatic logic [31:0] slice_word(input int first, input int count, input int limit);
+    return {11'd0, 5'(limit), 1'b0, 7'(count), 2'd0, 6'(first)};
+  endfunction
+
+  task automatic check_cfg_refused(input bit expected, input string what);
+    logic [31:0] value;
+    read_value(STATUS_ADDR, value);
+    if (value[3] !== expected)
+      fail($sformatf("%s: STATUS reads %h, cfg_refused expected %b", what, value, expected));
+  endtask
+
+  task automatic refuse_slice(input int s, input logic [31:0] data, input logic [3:0] strobe, input string what);
+    logic [11:0] address;
+    logic [31:0] kept;
+    address = 12'(SLICE_ADDR + 4 * s);
+    read_value(address, kept);
+    write_expect(address, data, SLVERR, strobe);
+    read_check(address, kept, $sformatf("%s: SLICE%0d after the refused write of %h, strobe %h", what, s, data, strobe));
+    check_cfg_refused(1, what);
+  endtask
+
+  task automatic accept_slice(input int s, input logic [31:0] data, input logic [3:0] strobe, input string what);
+    logic [11:0] address;
+    logic [31:0] expected;
+    address = 12'(SLICE_ADDR + 4 * s);
+    read_value(address, expected);
+    expected = ((expected & ~byte_mask(strobe)) | (data & byte_mask(strobe))) & field_mask(address);
+    write_expect(address, data, OKAY, strobe);
+    read_check(address, expected, $sformatf("%s: SLICE%0d after the write of %h, strobe %h", what, s, data, strobe));
+    check_cfg_refused(0, what);
+  endtask
+
+  task automatic test_slice_refusals();
+    int counts [4];
+    logic [31:0] value;
+    logic [1:0] resp;
+    logic [1:0] resp_read;
+    bit lost;
+    bit lost_read;
+    counts = '{0, 1, 65, 127};
+    check_cfg_refused(0, "after both resets");
+
+    // whole words, each field alone out of range and at its bounds
+    for (int s = 0; s < 4; s++) begin
+      refuse_slice(s, slice_word(5, 12, 0), 4'hF, "limit 0");
+      refuse_slice(s, slice_word(5, 12, 0), 4'hF, "limit 0 again");
+      accept_slice(s, slice_word(5, 12, 1), 4'hF, "limit 1");
+      foreach (counts[i]) begin
+        refuse_slice(s, slice_word(7, counts[i], 3), 4'hF, $sformatf("count %0d", counts[i]));
+        accept_slice(s, slice_word(7 + i, i % 2 ? 64 : 2, 31), 4'hF, $sformatf("count %0d", i % 2 ? 64 : 2));
+      end
+      refuse_slice(s, slice_word(9, 0, 0), 4'hF, "count 0 and limit 0");
+      refuse_slice(s, 32'hFFFF_FFFF, 4'hF, "all ones");
+      accept_slice(s, 32'hFFFF_C0FF, 4'hF, "count 64 and limit 31 with unused bits set");
+      accept_slice(s, slice_word(s, 48, 10), 4'hF, "reset setting");
+    end
+
+    // partial writes judge only the written fields
+    refuse_slice(1, slice_word(3, 48, 0), 4'hF, "partial writes, flag set");
+    accept_slice(1, slice_word(33, 0, 0), 4'h1, "byte 0 alone");
+    refuse_slice(1, slice_word(21, 1, 7), 4'h2, "byte 1 alone, count 1");
+    refuse_slice(1, slice_word(21, 65, 7), 4'h2, "byte 1 alone, count 65");
+    accept_slice(1, slice_word(21, 64, 0), 4'h2, "byte 1 alone, count 64");
+    refuse_slice(1, slice_word(21, 20, 0), 4'h4, "byte 2 alone, limit 0");
+    accept_slice(1, slice_word(21, 0, 1), 4'h4, "byte 2 alone, limit 1");
+    refuse_slice(1, slice_word(22, 65, 5), 4'h6, "bytes 1 and 2, count 65");
+    refuse_slice(1, slice_word(22, 20, 0), 4'h6, "bytes 1 and 2, limit 0");
+    accept_slice(1, slice_word(22, 20, 5), 4'h6, "bytes 1 and 2");
+    refuse_slice(1, slice_word(23, 127, 5), 4'h3, "bytes 0 and 1, count 127");
+    refuse_slice(1, slice_word(23, 2, 0), 4'h5, "bytes 0 and 2, limit 0");
+    refuse_slice(1, 32'hFF00_0000, 4'hC, "bytes 2 and 3, limit 0");
+    accept_slice(1, 32'hFF00_0000, 4'h8, "byte 3 alone");
+    refuse_slice(1, slice_word(23, 0, 3), 4'hE, "bytes 1 to 3, count 0");
+    accept_slice(1, 32'hFFFF_FFFF, 4'h0, "no byte");
+
+    // kept through other accesses
+    refuse_slice(2, slice_word(0, 66, 4), 4'hF, "other accesses");
+    write_expect(CTRL_ADDR, 32'h0, OKAY);
+    write_expect(DEMAP_ADDR, 32'h5, OKAY);
+    write_expect(THRESH_ADDR, 32'h1234, OKAY);
+    write_expect(12'(LOGCDF_ADDR + 8), 32'h3FF, OKAY);
+    write_expect(12'(WINDOW_ADDR + 4 * 7), $urandom, OKAY);
+    write_expect(12'(WINDOW_ADDR + 4 * 8), $urandom, SLVERR, 4'h7);
+    write_expect(ID_ADDR, 32'hFFFF_FFFF, SLVERR);
+    write_expect(STATUS_ADDR, 32'h0, SLVERR);
+    write_expect(12'h030, slice_word(0, 48, 10), SLVERR);
+    check_cfg_refused(1, "after writes elsewhere");
+    for (int s = 0; s < 4; s++)
+      read_value(12'(SLICE_ADDR + 4 * s), value);
+    read_value(12'(WINDOW_ADDR + 4 * 7), value);
+    read_expect(12'h030, SLVERR, value);
+    check_cfg_refused(1, "after reads");
+    check_cfg_refused(1, "after a read of STATUS");
+
+    // writes refused for CTRL.enable leave the flag, whatever their value
+    set_enable(1, 1'b1);
+    write_expect(12'(SLICE_ADDR + 4), slice_word(0, 48, 10), SLVERR);
+    check_cfg_refused(1, "valid SLICE write refused while enabled");
+    write_expect(12'(SLICE_ADDR + 8), slice_word(0, 0, 0), SLVERR);
+    check_cfg_refused(1, "bad SLICE write refused while enabled");
+    set_enable(0, 1'b1);
+    accept_slice(2, slice_word(0, 48, 10), 4'hF, "after enable");
+    set_enable(1, 1'b1);
+    write_expect(12'(SLICE_ADDR + 12), slice_word(0, 1, 0), SLVERR, 4'h6);
+    check_cfg_refused(0, "bad SLICE write refused while enabled, flag clear");
+    set_enable(0, 1'b1);
+
+    // a write and a read together: the write is served first, so the read sees its flag
+    for (int i = 0; i < 2; i++) begin
+      fork
+        write_access(12'(SLICE_ADDR + 4 * i), slice_word(1, i == 0 ? 80 : 30, 2), 4'hF, resp, lost);
+        read_access(STATUS_ADDR, value, resp_read, lost_read);
+      join
+      if (lost || lost_read || resp != (i == 0 ? SLVERR : OKAY) || value[3] !== (i == 0))
+        fail($sformatf("STATUS read beside a SLICE write reads %h", value));
+    end
+
+    // core reset alone keeps the flag, and refuses SLICE writes while it lasts
+    refuse_slice(3, slice_word(2, 100, 1), 4'hF, "before core reset");
+    core_reset_start(CORE_RESET_CYCLES);
+    core_cycles(4);
+    read_value(STATUS_ADDR, value);
+    if (value[3] !== 1'b1 || value[0] !== 1'b0)
+      fail($sformatf("STATUS reads %h during core reset, cfg_refused and core_ready expected 1 and 0", value));
+    write_expect(12'(SLICE_ADDR + 12), slice_word(2, 20, 1), SLVERR);
+    write_expect(12'(SLICE_ADDR + 12), slice_word(2, 0, 0), SLVERR);
+    wait_core_release();
+    check_cfg_refused(1, "first access after core reset");
+    accept_slice(3, slice_word(2, 20, 1), 4'hF, "after core reset");
+    refuse_slice(3, slice_word(2, 20, 0), 4'h4, "before core reset, flag clear test");
+    accept_slice(3, slice_word(2, 48, 10), 4'hF, "flag clear before core reset");
+    core_reset_start(CORE_RESET_CYCLES);
+    wait_core_release();
+    check_cfg_refused(0, "first access after core reset, flag clear");
+
+    // AXI reset clears it
+    refuse_slice(0, slice_word(0, 48, 0), 4'hF, "before AXI reset");
+    axil_reset_start(AXIL_RESET_CYCLES);
+    wait_axil_release();
+    check_cfg_refused(0, "first access after AXI reset");
+    check_defaults("after AXI reset", 1);
+    refuse_slice(0, slice_word(0, 48, 0), 4'hF, "before both resets");
+    both_resets_start();
+    wait_axil_release();
+    wait_core_release();
+    check_cfg_refused(0, "after both resets");
+    check_defaults("after both resets", 1);
+  endtask
+
+  // refused and accepted SLICE writes swept across the start of each reset
+  task automatic test_refusal_resets();
+    logic [31:0] data;
+    logic [1:0] resp;
+    bit lost;
+    int s;
+    slice_writes_cut = 0;
+    for (int kind = 0; kind < 2; kind++)
+      for (int offset = 0; offset < 12; offset++) begin
+        s = offset % 4;
+        if (offset % 3 == 1)
+          refuse_slice(s, slice_word(1, 0, 4), 4'hF, "reset sweep, flag set before");
+        data = offset % 3 == 2 ? slice_word(3, 30, 2) : slice_word(3, 70, 2);
+        fork
+          write_access(12'(SLICE_ADDR + 4 * s), data, 4'hF, resp, lost);
+          begin
+            core_cycles(offset);
+            if (kind == 0)
+              axil_reset_start(AXIL_RESET_CYCLES);
+            else
+              core_reset_start(CORE_RESET_CYCLES);
+          end
+        join
+        $display("NOTE %0s reset %0d cycles after a SLICE write starts: response %b%0s", kind == 0 ? "AXI" : "core",
+                 offset, resp, lost ? ", lost" : "");
+        if (kind == 0) begin
+          wait_axil_release();
+          check_cfg_refused(0, $sformatf("first access after AXI reset, offset %0d", offset));
+          check_defaults($sformatf("AXI reset sweep, offset %0d", offset), 0);
+        end else begin
+          wait_core_release();
+          read_value(STATUS_ADDR, data);
+          read_value(12'(SLICE_ADDR + 4 * s), data);
+        end
+
+        // first write after the reset
+        refuse_slice(s, slice_word(3, 1, 2), 4'h2, $sformatf("refused right after the reset, offset %0d", offset));
+        accept_slice(s, slice_word(0, 48, 10), 4'hF, $sformatf("after the reset sweep, offset %0d", offset));
+      end
+    if (slice_writes_cut == 0)
+      fail("reset sweep: no AXI reset met a SLICE write at the edge after its acceptance");
+    $display("NOTE reset sweep: %0d SLICE writes met an AXI reset at the edge after their acceptance", slice_writes_cut);
+  endtask
+
+  // refused writes while frames decode: the case's settings stay, and a core reset keeps the flag
+  task automatic test_refusal_traffic();
+    int slot;
+    slot = light_case();
+    configure_registers(slot);
+    write_base(slot);
+    for (int s = 0; s < 4; s++) begin
+      refuse_slice(s, slice_word(case_first[slot][s], 1, 1), 4'hF, "case loaded, count 1");
+      refuse_slice(s, slice_word(case_first[slot][s], 65, 0), 4'h4, "case loaded, limit 0");
+    end
+    set_enable(1, case_ctrl[slot][1]);
+    write_expect(SLICE_ADDR, slice_word(0, 2, 1), SLVERR);
+    check_cfg_refused(1, "enabled");
+    run_case_frames(slot, "refused settings");
+    check_cfg_refused(1, "after frames");
+
+    add_pairs(slot, 0, 2);
+    wait_key_beat(80 + $urandom_range(60, 0), FRAME_TIMEOUT, "refusal traffic: core reset");
+    core_reset_start(CORE_RESET_CYCLES);
+    check_cfg_refused(1, "during core reset in a key frame");
+    wait_core_release();
+    check_cfg_refused(1, "first access after core reset in a key frame");
+    add_pairs(slot, 1, 2);
+    frames_with_results(2, "refusal traffic, after core reset");
+    wait_settled(2 * FRAME_TIMEOUT, "refusal traffic, after core reset");
+    check_counters("refusal traffic, after core reset");
+    check_cfg_refused(1, "after core reset and frames");
+
+    set_enable(0, 1'b0);
+    accept_slice(0, slice_word(case_first[slot][0], case_layers[slot][0], 1), 4'h6, "after traffic");
+  endtask
+
   // a run of several tests starts each one after the first from both resets
   task automatic restart_bench();
     both_resets_start();
@@ -2591,6 +2852,9 @@
       "count_read_timing": test_count_read_timing();
       "count_registers": test_count_registers();
       "count_carry": test_count_carry();
+      "slice_refusals": test_slice_refusals();
+      "refusal_resets": test_refusal_resets();
+      "refusal_traffic": test_refusal_traffic();
       default: fail({"unknown test ", test_name});
     endcase
     $display("NOTE %s done at cycle %0d, FAILED and the slice counters compared %0d times", test_name, cycle,
diff --git a/tests/mutants/bresp.sby b/tests/mutants/bresp.sby
--- a/tests/mutants/bresp.sby
+++ b/tests/mutants/bresp.sby
@@ -41,6 +41,8 @@
 connect -nounset -set mutant_write_strobe \mutant_regs.write_strobe
 connect -nounset -set original_refused \original_regs.refused
 connect -nounset -set mutant_refused \mutant_regs.refused
+connect -nounset -set original_cfg_refused \original_regs.cfg_refused
+connect -nounset -set mutant_cfg_refused \mutant_regs.cfg_refused
 connect -nounset -set original_request \original_regs.request
 connect -nounset -set mutant_request \mutant_regs.request
 connect -nounset -set original_request_write \original_regs.request_write
diff --git a/tests/mutants/bresp_miter.sv b/tests/mutants/bresp_miter.sv
--- a/tests/mutants/bresp_miter.sv
+++ b/tests/mutants/bresp_miter.sv
@@ -190,6 +190,7 @@
   wire [31:0] original_write_data;
   wire [3:0] original_write_strobe;
   wire original_refused;
+  wire original_cfg_refused;
   wire original_request;
   wire original_request_write;
   wire [7:0] original_request_address;
@@ -212,6 +213,7 @@
   wire [31:0] mutant_write_data;
   wire [3:0] mutant_write_strobe;
   wire mutant_refused;
+  wire mutant_cfg_refused;
   wire mutant_request;
   wire mutant_request_write;
   wire [7:0] mutant_request_address;
@@ -269,6 +271,7 @@
     assert (original_write_data == mutant_write_data);
     assert (original_write_strobe == mutant_write_strobe);
     assert (original_refused == mutant_refused);
+    assert (original_cfg_refused == mutant_cfg_refused);
     assert (original_request == mutant_request);
     assert (original_request_write == mutant_request_write);
     assert (original_request_address == mutant_request_address);
