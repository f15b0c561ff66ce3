`timescale 1ns/1ps

module carnedd_rec_mutants_tb;

  localparam int QUADRATURES = 2048;
  localparam int BEATS = 256;
  localparam int SYNDROME_BEATS = 8;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int ACCESS_TIMEOUT = 400;
  localparam int FRAME_TIMEOUT = 40000;
  localparam longint WATCHDOG_CYCLES = 400000;

  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] FRAMES_ADDR = 12'h00C;
  localparam logic [11:0] FAILED_ADDR = 12'h010;
  localparam logic [11:0] DROPPED_ADDR = 12'h014;
  localparam logic [11:0] WRITEBACK_CYCLES_ADDR = 12'h01C;
  localparam logic [11:0] ITERATIONS_ADDR = 12'h020;
  localparam logic [11:0] SLICE_ADDR = 12'h040;
  localparam logic [11:0] DEMAP_ADDR = 12'h050;
  localparam logic [11:0] THRESH_ADDR = 12'h080;
  localparam logic [11:0] LOGCDF_ADDR = 12'h0C0;
  localparam logic [11:0] WINDOW_ADDR = 12'h400;

  localparam logic [1:0] OKAY = 2'b00;

  // clocks
  real period_ns;
  logic core_clk;
  logic axil_clk;
  longint cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    core_clk = 1'b0;
    axil_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      axil_clk = ~axil_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  initial cycle = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // device under test
  logic core_rst_n;
  logic axil_rst_n;
  logic [127:0] s_quad_tdata;
  logic s_quad_tvalid;
  logic s_quad_tready;
  logic s_quad_tlast;
  logic [31:0] s_synd_tdata;
  logic s_synd_tvalid;
  logic s_synd_tready;
  logic s_synd_tlast;
  logic [31:0] m_key_tdata;
  logic m_key_tvalid;
  logic m_key_tready;
  logic m_key_tlast;
  logic m_key_tuser;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic [255:0] pass_in_data;
  logic pass_in_valid;
  logic [255:0] pass_out_data;
  logic pass_out_valid;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  carnedd_rec dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .s_quad_tdata(s_quad_tdata),
    .s_quad_tvalid(s_quad_tvalid),
    .s_quad_tready(s_quad_tready),
    .s_quad_tlast(s_quad_tlast),
    .s_synd_tdata(s_synd_tdata),
    .s_synd_tvalid(s_synd_tvalid),
    .s_synd_tready(s_synd_tready),
    .s_synd_tlast(s_synd_tlast),
    .m_key_tdata(m_key_tdata),
    .m_key_tvalid(m_key_tvalid),
    .m_key_tready(m_key_tready),
    .m_key_tlast(m_key_tlast),
    .m_key_tuser(m_key_tuser),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .pass_in_data(pass_in_data),
    .pass_in_valid(pass_in_valid),
    .pass_out_data(pass_out_data),
    .pass_out_valid(pass_out_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name;
  int frames_sent;
  int frames_failed;
  int frames_total;

  task automatic fail(input string reason);
    $display("BENCH FAIL test=%s cycle=%0d %s", test_name, cycle, reason);
    $finish;
  endtask

  always @(posedge core_clk)
    if (cycle > WATCHDOG_CYCLES)
      fail("watchdog");

  // configuration under test
  // slice 0 runs base rows 0 and 1, of which row 0 holds one valid slot and
  // row 1 none, and slices 1 to 3 run the empty rows 2 and 3. Each slice has
  // an iteration limit of 1, so every posterior but the slot's 32 keeps its
  // likelihood and the key can be worked out from the demapper alone.
  int threshold [1:15];
  int knot [0:16];
  int dshift;
  int slot_column;
  int slot_shift;
  int slot_word;

  // frame under test
  int quadrature [QUADRATURES];
  logic [31:0] syndrome [SYNDROME_BEATS];
  logic [3:0] expected_bits [QUADRATURES];
  logic [3:0] expected_failed;

  function automatic int distance(input int x, input int k);
    int result;
    result = 0;
    if (k > 0 && threshold[k] - x > result)
      result = threshold[k] - x;
    if (k < 15 && x - threshold[k + 1] > result)
      result = x - threshold[k + 1];
    return (result > 65535) ? 65535 : result;
  endfunction

  function automatic int cost(input int nearest);
    int u;
    int i;
    int f;
    u = nearest >> dshift;
    if (u > 4095)
      u = 4095;
    i = u >> 8;
    f = u % 256;
    return 256 * knot[i] + (knot[i + 1] - knot[i]) * f;
  endfunction

  function automatic int likelihood(input int x, input int s, input int decided);
    int nearest [2];
    int raw;
    int magnitude;
    int result;
    nearest[0] = 65536;
    nearest[1] = 65536;
    for (int k = 0; k < 16; k++) begin
      if ((k % (1 << s)) == decided && distance(x, k) < nearest[(k >> s) & 1])
        nearest[(k >> s) & 1] = distance(x, k);
    end
    raw = cost(nearest[1]) - cost(nearest[0]);
    magnitude = ((raw < 0 ? -raw : raw) + 512) / 1024;
    result = (raw < 0) ? -magnitude : magnitude;
    if (result > 63)
      result = 63;
    if (result < -63)
      result = -63;
    return result;
  endfunction

  task automatic predict_frame();
    int channel [QUADRATURES];
    int code_bit;
    int updated;
    int decided;
    bit clean;
    for (int n = 0; n < QUADRATURES; n++) begin
      channel[n] = likelihood(quadrature[n], 0, 0);
      expected_bits[n] = {3'b000, channel[n] < 0};
    end

    // one slot: min2 stays at 31, so R_new is 30 with the row's syndrome bit as sign
    clean = syndrome[1] == 32'd0;
    for (int r = 0; r < 32; r++) begin
      code_bit = 32 * slot_column + ((r + slot_shift) % 32);
      updated = channel[code_bit] + (syndrome[0][r] ? -30 : 30);
      if (updated > 127)
        updated = 127;
      if (updated < -127)
        updated = -127;
      if ((channel[code_bit] < 0) != syndrome[0][r] || (updated < 0) != (channel[code_bit] < 0))
        clean = 0;
      expected_bits[code_bit][0] = updated < 0;
    end
    expected_failed = {3'b000, !clean};

    for (int s = 1; s < 4; s++) begin
      for (int n = 0; n < QUADRATURES; n++) begin
        decided = expected_bits[n] & ((1 << s) - 1);
        expected_bits[n][s] = likelihood(quadrature[n], s, decided) < 0;
      end
      expected_failed[s] = (syndrome[2 * s] | syndrome[2 * s + 1]) != 32'd0;
    end
  endtask

  // stimulus
  task automatic random_thresholds(input int low, input int step, input int jitter);
    int value;
    for (int k = 1; k < 16; k++) begin
      value = low + step * k + int'($urandom_range(2 * jitter, 0)) - jitter;
      if (value > 32767)
        value = 32767;
      if (k > 1 && value < threshold[k - 1])
        value = threshold[k - 1];
      threshold[k] = value;
    end
  endtask

  task automatic spread_thresholds();
    int value;
    int place;
    for (int k = 1; k < 16; k++) begin
      value = int'($urandom_range(65535, 0)) - 32768;
      place = k;
      while (place > 1 && threshold[place - 1] > value) begin
        threshold[place] = threshold[place - 1];
        place--;
      end
      threshold[place] = value;
    end
  endtask

  task automatic random_knots();
    for (int i = 0; i < 17; i++)
      knot[i] = $urandom_range(1023, 0);
  endtask

  task automatic random_quadratures();
    int k;
    int value;
    for (int n = 0; n < QUADRATURES; n++) begin
      case ($urandom_range(3, 0))
        0: value = int'($urandom_range(65535, 0)) - 32768;
        1: value = int'($urandom_range(2047, 0)) - 1024;
        default: begin
          k = $urandom_range(15, 1);
          value = threshold[k] + int'($urandom_range(600, 0)) - 300;
        end
      endcase
      if (value > 32767)
        value = 32767;
      if (value < -32768)
        value = -32768;
      quadrature[n] = value;
    end
  endtask

  task automatic random_syndromes(input bit slot_holds);
    int code_bit;
    for (int i = 0; i < SYNDROME_BEATS; i++)
      syndrome[i] = 32'd0;
    for (int r = 0; r < 32; r++) begin
      code_bit = 32 * slot_column + ((r + slot_shift) % 32);
      if (slot_holds)
        syndrome[0][r] = likelihood(quadrature[code_bit], 0, 0) < 0;
      else
        syndrome[0][r] = $urandom_range(1, 0);
    end
    if ($urandom_range(3, 0) == 0)
      syndrome[$urandom_range(SYNDROME_BEATS - 1, 1)][$urandom_range(31, 0)] = 1'b1;
  endtask

  // AXI4-Lite master
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    int waited;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    waited = 0;
    forever begin
      @(posedge axil_clk);
      if (s_axil_awready && s_axil_wready)
        break;
      if (++waited > ACCESS_TIMEOUT)
        fail($sformatf("write of %h not accepted", address));
    end
    @(negedge core_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    waited = 0;
    forever begin
      @(posedge axil_clk);
      if (s_axil_bvalid)
        break;
      if (++waited > ACCESS_TIMEOUT)
        fail($sformatf("write of %h got no response", address));
    end
    if (s_axil_bresp != OKAY)
      fail($sformatf("write of %h refused", address));
    @(negedge core_clk);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int waited;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    forever begin
      @(posedge axil_clk);
      if (s_axil_arready)
        break;
      if (++waited > ACCESS_TIMEOUT)
        fail($sformatf("read of %h not accepted", address));
    end
    @(negedge core_clk);
    s_axil_arvalid = 1'b0;
    waited = 0;
    forever begin
      @(posedge axil_clk);
      if (s_axil_rvalid)
        break;
      if (++waited > ACCESS_TIMEOUT)
        fail($sformatf("read of %h got no response", address));
    end
    if (s_axil_rresp != OKAY)
      fail($sformatf("read of %h refused", address));
    data = s_axil_rdata;
    @(negedge core_clk);
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s reads %h, expected %h", what, value, expected));
  endtask

  task automatic configure();
    logic [31:0] entry;
    write_register(CTRL_ADDR, 32'h0000_0002);
    write_register(SLICE_ADDR, 32'h0001_0200);
    for (int s = 1; s < 4; s++)
      write_register(SLICE_ADDR + 12'(4 * s), 32'h0001_0202);
    write_register(DEMAP_ADDR, 32'(dshift));
    for (int k = 1; k < 16; k++)
      write_register(THRESH_ADDR + 12'(4 * (k - 1)), {16'd0, 16'(threshold[k])});
    for (int i = 0; i < 17; i++)
      write_register(LOGCDF_ADDR + 12'(4 * i), 32'(knot[i]));
    entry = {16'd0, 1'b1, 1'b0, 6'(slot_column), 3'b000, 5'(slot_shift)};
    for (int w = 0; w < 16; w++) begin
      if (w == slot_word / 2)
        write_register(WINDOW_ADDR + 12'(4 * w), slot_word[0] ? {entry[15:0], 16'd0} : entry);
      else
        write_register(WINDOW_ADDR + 12'(4 * w), 32'd0);
    end
    write_register(CTRL_ADDR, 32'h0000_0003);
  endtask

  // streams
  task automatic send_quadratures();
    int beat;
    int waited;
    beat = 0;
    waited = 0;
    while (beat < BEATS) begin
      for (int j = 0; j < 8; j++)
        s_quad_tdata[16 * j +: 16] = 16'(quadrature[8 * beat + j]);
      s_quad_tlast = beat == BEATS - 1;
      s_quad_tvalid = 1'b1;
      @(posedge core_clk);
      if (s_quad_tready)
        beat++;
      else if (++waited > FRAME_TIMEOUT)
        fail($sformatf("quadrature beat %0d not taken", beat));
      @(negedge core_clk);
    end
    s_quad_tvalid = 1'b0;
    s_quad_tlast = 1'b0;
  endtask

  task automatic send_syndromes();
    int beat;
    int waited;
    beat = 0;
    waited = 0;
    while (beat < SYNDROME_BEATS) begin
      s_synd_tdata = syndrome[beat];
      s_synd_tlast = beat == SYNDROME_BEATS - 1;
      s_synd_tvalid = 1'b1;
      @(posedge core_clk);
      if (s_synd_tready)
        beat++;
      else if (++waited > FRAME_TIMEOUT)
        fail($sformatf("syndrome beat %0d not taken", beat));
      @(negedge core_clk);
    end
    s_synd_tvalid = 1'b0;
    s_synd_tlast = 1'b0;
  endtask

  task automatic receive_key();
    int beat;
    int waited;
    logic [31:0] word;
    beat = 0;
    waited = 0;
    while (beat < BEATS) begin
      @(posedge core_clk);
      if (m_key_tvalid) begin
        for (int j = 0; j < 8; j++)
          word[4 * j +: 4] = expected_bits[8 * beat + j];
        if (m_key_tdata !== word)
          fail($sformatf("frame %0d key beat %0d: seen %h, expected %h", frames_sent, beat, m_key_tdata, word));
        if (m_key_tlast !== (beat == BEATS - 1))
          fail($sformatf("frame %0d key beat %0d: tlast %b", frames_sent, beat, m_key_tlast));
        if (m_key_tuser !== (expected_failed != 4'd0))
          fail($sformatf("frame %0d key beat %0d: tuser %b, failed slices %b", frames_sent, beat, m_key_tuser,
                         expected_failed));
        beat++;
      end else if (++waited > FRAME_TIMEOUT) begin
        fail($sformatf("frame %0d key beat %0d not sent", frames_sent, beat));
      end
    end
    @(negedge core_clk);
  endtask

  task automatic run_frame(input int start_delay, input bit slot_holds);
    random_quadratures();
    random_syndromes(slot_holds);
    predict_frame();
    repeat (start_delay) @(negedge core_clk);
    fork
      send_quadratures();
      send_syndromes();
      receive_key();
    join
    frames_sent++;
    frames_total++;
    if (expected_failed != 4'd0)
      frames_failed++;
  endtask

  task automatic check_results(input string what);
    read_check(FRAMES_ADDR, 32'(frames_sent), {what, " FRAMES"});
    read_check(FAILED_ADDR, 32'(frames_failed), {what, " FAILED"});
    read_check(DROPPED_ADDR, 32'd0, {what, " DROPPED"});
    read_check(ITERATIONS_ADDR, 32'h0101_0101, {what, " ITERATIONS"});
    read_check(WRITEBACK_CYCLES_ADDR, 32'd14, {what, " WRITEBACK_CYCLES"});
    read_check(STATUS_ADDR, {24'd0, expected_failed, 4'b0001}, {what, " STATUS"});
  endtask

  task automatic core_reset();
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    frames_sent = 0;
    frames_failed = 0;
  endtask

  task automatic power_up();
    logic [31:0] value;
    core_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    s_quad_tvalid = 1'b0;
    s_quad_tlast = 1'b0;
    s_quad_tdata = '0;
    s_synd_tvalid = 1'b0;
    s_synd_tlast = 1'b0;
    s_synd_tdata = '0;
    m_key_tready = 1'b1;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    pass_in_data = '0;
    pass_in_valid = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    frames_sent = 0;
    frames_failed = 0;
    frames_total = 0;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    read_register(ID_ADDR, value);
    if (value[31:16] != 16'h4352)
      fail($sformatf("ID reads %h", value));
  endtask

  // runs
  // demap_bounds puts T1 to T8 below zero and many quadratures near them,
  // so that the sign bit of every threshold reaches both candidate bounds of
  // each lane. writeback_phase moves the frame start over 16 cycles after a
  // core reset, so that the one posterior write of a frame is issued in
  // every phase of the low bits of the decoder's cycle count.
  task automatic test_demap_bounds();
    for (int round = 0; round < 3; round++) begin
      if (round < 2)
        random_thresholds(-4000, 450, 100);
      else
        spread_thresholds();
      random_knots();
      dshift = (round == 0) ? 0 : $urandom_range(7, 0);
      slot_column = $urandom_range(63, 0);
      slot_shift = $urandom_range(31, 0);
      slot_word = $urandom_range(7, 0);
      configure();
      for (int frame = 0; frame < 2; frame++)
        run_frame(0, frame == 0);
      repeat (8) @(negedge core_clk);
      check_results($sformatf("round %0d", round));
    end
  endtask

  task automatic test_writeback_phase();
    random_thresholds(-3000, 400, 150);
    random_knots();
    dshift = 1;
    slot_column = $urandom_range(63, 0);
    slot_shift = $urandom_range(31, 0);
    slot_word = $urandom_range(7, 0);
    configure();
    for (int delay = 0; delay < 16; delay++) begin
      core_reset();
      fork
        run_frame(delay, delay % 2 == 0);
        read_check(WRITEBACK_CYCLES_ADDR, 32'd0, "WRITEBACK_CYCLES after the core reset");
      join
      repeat (8) @(negedge core_clk);
      check_results($sformatf("start delay %0d", delay));
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "demap_bounds";
    power_up();
    case (test_name)
      "demap_bounds": test_demap_bounds();
      "writeback_phase": test_writeback_phase();
      default: fail({"unknown test ", test_name});
    endcase
    $display("NOTE %s: %0d frames at cycle %0d", test_name, frames_total, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
