module bresp_miter (
  input axil_rst_n,
  input [11:0] s_axil_awaddr,
  input s_axil_awvalid,
  input [31:0] s_axil_wdata,
  input [3:0] s_axil_wstrb,
  input s_axil_wvalid,
  input s_axil_bready,
  input [11:0] s_axil_araddr,
  input s_axil_arvalid,
  input s_axil_rready,
  input core_reset,
  input core_ready,
  input frame_in_progress,
  input key_in_progress,
  input [3:0] failed_slices,
  input [31:0] frames_count,
  input [31:0] failed_count,
  input [63:0] slice_failed_count,
  input [31:0] dropped_count,
  input [31:0] frame_cycles,
  input [4:0] writeback_cycles,
  input [19:0] iterations,
  input window_allowed,
  input [31:0] base_rdata
);

  // clocks
  // axil_clk is core_clk divided by two with rising edges aligned, as the
  // interface gives; one formal step is half a core_clk period. Every other
  // input is free in every step.
  reg [1:0] tick = 2'd0;

  always @($global_clock) begin
    tick <= tick + 2'd1;
  end

  wire core_clk = (tick == 2'd0) | (tick == 2'd2);
  wire axil_clk = tick[1];

  wire original_s_axil_awready;
  wire original_s_axil_wready;
  wire [1:0] original_s_axil_bresp;
  wire original_s_axil_bvalid;
  wire original_s_axil_arready;
  wire [31:0] original_s_axil_rdata;
  wire [1:0] original_s_axil_rresp;
  wire original_s_axil_rvalid;
  wire original_ctrl_enable;
  wire original_ctrl_early_stop;
  wire [71:0] original_slice_config;
  wire [2:0] original_dshift;
  wire [239:0] original_thresholds;
  wire [169:0] original_knots;
  wire original_window_busy;
  wire original_window_ce;
  wire original_window_we;
  wire [7:0] original_window_addr;
  wire [31:0] original_window_wdata;
  wire mutant_s_axil_awready;
  wire mutant_s_axil_wready;
  wire [1:0] mutant_s_axil_bresp;
  wire mutant_s_axil_bvalid;
  wire mutant_s_axil_arready;
  wire [31:0] mutant_s_axil_rdata;
  wire [1:0] mutant_s_axil_rresp;
  wire mutant_s_axil_rvalid;
  wire mutant_ctrl_enable;
  wire mutant_ctrl_early_stop;
  wire [71:0] mutant_slice_config;
  wire [2:0] mutant_dshift;
  wire [239:0] mutant_thresholds;
  wire [169:0] mutant_knots;
  wire mutant_window_busy;
  wire mutant_window_ce;
  wire mutant_window_we;
  wire [7:0] mutant_window_addr;
  wire [31:0] mutant_window_wdata;

  axil_regs #(
    .DEMAP_LANES(2)
  ) original_regs (
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .scan_en(1'b0),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_rready(s_axil_rready),
    .core_clk(core_clk),
    .core_reset(core_reset),
    .core_ready(core_ready),
    .frame_in_progress(frame_in_progress),
    .key_in_progress(key_in_progress),
    .failed_slices(failed_slices),
    .frames_count(frames_count),
    .failed_count(failed_count),
    .slice_failed_count(slice_failed_count),
    .dropped_count(dropped_count),
    .frame_cycles(frame_cycles),
    .writeback_cycles(writeback_cycles),
    .iterations(iterations),
    .window_allowed(window_allowed),
    .base_rdata(base_rdata),
    .s_axil_awready(original_s_axil_awready),
    .s_axil_wready(original_s_axil_wready),
    .s_axil_bresp(original_s_axil_bresp),
    .s_axil_bvalid(original_s_axil_bvalid),
    .s_axil_arready(original_s_axil_arready),
    .s_axil_rdata(original_s_axil_rdata),
    .s_axil_rresp(original_s_axil_rresp),
    .s_axil_rvalid(original_s_axil_rvalid),
    .ctrl_enable(original_ctrl_enable),
    .ctrl_early_stop(original_ctrl_early_stop),
    .slice_config(original_slice_config),
    .dshift(original_dshift),
    .thresholds(original_thresholds),
    .knots(original_knots),
    .window_busy(original_window_busy),
    .window_ce(original_window_ce),
    .window_we(original_window_we),
    .window_addr(original_window_addr),
    .window_wdata(original_window_wdata)
  );

  axil_regs_bresp #(
    .DEMAP_LANES(2)
  ) mutant_regs (
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .scan_en(1'b0),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_rready(s_axil_rready),
    .core_clk(core_clk),
    .core_reset(core_reset),
    .core_ready(core_ready),
    .frame_in_progress(frame_in_progress),
    .key_in_progress(key_in_progress),
    .failed_slices(failed_slices),
    .frames_count(frames_count),
    .failed_count(failed_count),
    .slice_failed_count(slice_failed_count),
    .dropped_count(dropped_count),
    .frame_cycles(frame_cycles),
    .writeback_cycles(writeback_cycles),
    .iterations(iterations),
    .window_allowed(window_allowed),
    .base_rdata(base_rdata),
    .s_axil_awready(mutant_s_axil_awready),
    .s_axil_wready(mutant_s_axil_wready),
    .s_axil_bresp(mutant_s_axil_bresp),
    .s_axil_bvalid(mutant_s_axil_bvalid),
    .s_axil_arready(mutant_s_axil_arready),
    .s_axil_rdata(mutant_s_axil_rdata),
    .s_axil_rresp(mutant_s_axil_rresp),
    .s_axil_rvalid(mutant_s_axil_rvalid),
    .ctrl_enable(mutant_ctrl_enable),
    .ctrl_early_stop(mutant_ctrl_early_stop),
    .slice_config(mutant_slice_config),
    .dshift(mutant_dshift),
    .thresholds(mutant_thresholds),
    .knots(mutant_knots),
    .window_busy(mutant_window_busy),
    .window_ce(mutant_window_ce),
    .window_we(mutant_window_we),
    .window_addr(mutant_window_addr),
    .window_wdata(mutant_window_wdata)
  );

  // register slave state, joined after flattening
  wire [2:0] original_state;
  wire original_awready_held;
  wire original_wready_held;
  wire original_arready_held;
  wire original_bvalid_held;
  wire original_rvalid_held;
  wire [9:0] original_word;
  wire [31:0] original_write_data;
  wire [3:0] original_write_strobe;
  wire original_refused;
  wire original_request;
  wire original_request_write;
  wire [7:0] original_request_address;
  wire [31:0] original_request_data;
  wire original_acknowledge;
  wire [31:0] original_window_rdata;
  wire original_axil_reset;
  wire [1:0] original_window_state;
  wire original_control_gate_held;
  wire original_slice_gate_held;
  wire original_threshold_gate_held;
  wire original_knot_gate_held;
  wire [2:0] mutant_state;
  wire mutant_awready_held;
  wire mutant_wready_held;
  wire mutant_arready_held;
  wire mutant_bvalid_held;
  wire mutant_rvalid_held;
  wire [9:0] mutant_word;
  wire [31:0] mutant_write_data;
  wire [3:0] mutant_write_strobe;
  wire mutant_refused;
  wire mutant_request;
  wire mutant_request_write;
  wire [7:0] mutant_request_address;
  wire [31:0] mutant_request_data;
  wire mutant_acknowledge;
  wire [31:0] mutant_window_rdata;
  wire mutant_axil_reset;
  wire [1:0] mutant_window_state;
  wire mutant_control_gate_held;
  wire mutant_slice_gate_held;
  wire mutant_threshold_gate_held;
  wire mutant_knot_gate_held;

  // outputs
  // the mutant also sets bresp while a window read waits, where bvalid is 0
  // and the response is not seen
  always @* begin
    assert (original_s_axil_awready == mutant_s_axil_awready);
    assert (original_s_axil_wready == mutant_s_axil_wready);
    assert (original_s_axil_bvalid == mutant_s_axil_bvalid);
    assert (original_s_axil_arready == mutant_s_axil_arready);
    assert (original_s_axil_rdata == mutant_s_axil_rdata);
    assert (original_s_axil_rresp == mutant_s_axil_rresp);
    assert (original_s_axil_rvalid == mutant_s_axil_rvalid);
    assert (original_ctrl_enable == mutant_ctrl_enable);
    assert (original_ctrl_early_stop == mutant_ctrl_early_stop);
    assert (original_slice_config == mutant_slice_config);
    assert (original_dshift == mutant_dshift);
    assert (original_thresholds == mutant_thresholds);
    assert (original_knots == mutant_knots);
    assert (original_window_busy == mutant_window_busy);
    assert (original_window_ce == mutant_window_ce);
    assert (original_window_we == mutant_window_we);
    assert (original_window_addr == mutant_window_addr);
    assert (original_window_wdata == mutant_window_wdata);
    if (original_s_axil_bvalid) begin
      assert (original_s_axil_bresp == mutant_s_axil_bresp);
    end
`ifdef WRONG
    assert (original_s_axil_bresp == mutant_s_axil_bresp);
`endif
  end

  // state
  localparam WRITE_RESPONSE = 3'd4;

  always @* begin
    assert (original_state == mutant_state);
    assert (original_awready_held == mutant_awready_held);
    assert (original_wready_held == mutant_wready_held);
    assert (original_arready_held == mutant_arready_held);
    assert (original_bvalid_held == mutant_bvalid_held);
    assert (original_rvalid_held == mutant_rvalid_held);
    assert (original_word == mutant_word);
    assert (original_write_data == mutant_write_data);
    assert (original_write_strobe == mutant_write_strobe);
    assert (original_refused == mutant_refused);
    assert (original_request == mutant_request);
    assert (original_request_write == mutant_request_write);
    assert (original_request_address == mutant_request_address);
    assert (original_request_data == mutant_request_data);
    assert (original_acknowledge == mutant_acknowledge);
    assert (original_window_rdata == mutant_window_rdata);
    assert (original_axil_reset == mutant_axil_reset);
    assert (original_window_state == mutant_window_state);
    assert (original_control_gate_held == mutant_control_gate_held);
    assert (original_slice_gate_held == mutant_slice_gate_held);
    assert (original_threshold_gate_held == mutant_threshold_gate_held);
    assert (original_knot_gate_held == mutant_knot_gate_held);
    assert (original_bvalid_held == (original_state == WRITE_RESPONSE));
    if (original_bvalid_held) begin
      assert (original_s_axil_bresp == mutant_s_axil_bresp);
    end
  end

  // SLICE changes only while CTRL.enable is 0, at an AXI reset or a write
  // accepted with enable 0, which the layer_count proof assumes
  reg [71:0] slice_config_before = 72'd0;

  always @($global_clock) begin
    slice_config_before <= original_slice_config;
  end

  localparam WRITE = 3'd1;

  always @* begin
    if ((original_state == WRITE) & !original_refused) begin
      assert (!original_ctrl_enable);
    end
    if (original_slice_config != slice_config_before) begin
      assert (!original_ctrl_enable);
    end
  end

endmodule
