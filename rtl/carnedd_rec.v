module carnedd_rec #(
  parameter DEMAP_LANES = 2
) (
  input core_clk,
  input core_rst_n,
  input axil_clk,
  input axil_rst_n,
  input [127:0] s_quad_tdata,
  input s_quad_tvalid,
  output s_quad_tready,
  input s_quad_tlast,
  input [31:0] s_synd_tdata,
  input s_synd_tvalid,
  output s_synd_tready,
  input s_synd_tlast,
  output [31:0] m_key_tdata,
  output m_key_tvalid,
  input m_key_tready,
  output m_key_tlast,
  output m_key_tuser,
  input [11:0] s_axil_awaddr,
  input s_axil_awvalid,
  output s_axil_awready,
  input [31:0] s_axil_wdata,
  input [3:0] s_axil_wstrb,
  input s_axil_wvalid,
  output s_axil_wready,
  output [1:0] s_axil_bresp,
  output s_axil_bvalid,
  input s_axil_bready,
  input [11:0] s_axil_araddr,
  input s_axil_arvalid,
  output s_axil_arready,
  output [31:0] s_axil_rdata,
  output [1:0] s_axil_rresp,
  output s_axil_rvalid,
  input s_axil_rready,
  input [255:0] pass_in_data,
  input pass_in_valid,
  output [255:0] pass_out_data,
  output pass_out_valid,
  input scan_en,
  input [7:0] scan_in,
  output [7:0] scan_out
);

  assign scan_out = 8'd0;

  // core reset
  // the registered copy is STATUS.core_ready and the reset of the core logic.
  // port-facing ready and valid flops take the reset pin directly.
  reg core_ready;

  always @(posedge core_clk) begin
    core_ready <= core_rst_n;
  end

  wire core_reset = !core_ready;
  wire core_port_reset = !core_rst_n;

  // frame bus
  pass_through u_pass_through (
    .clk(core_clk),
    .in_data(pass_in_data),
    .in_valid(pass_in_valid),
    .out_data(pass_out_data),
    .out_valid(pass_out_valid)
  );

  // configuration
  wire ctrl_enable;
  wire ctrl_early_stop;
  wire [71:0] slice_config;
  wire [2:0] dshift;
  wire [239:0] thresholds;
  wire [169:0] knots;

  // status
  wire frame_in_progress;
  wire key_busy;
  wire key_reading;
  wire [3:0] failed_slices;
  wire [31:0] frames_count;
  wire [31:0] failed_count;
  wire [31:0] dropped_count;
  wire [31:0] frame_cycles;
  wire [4:0] writeback_max;
  wire [19:0] iterations;

  // base-matrix window
  wire window_allowed;
  wire window_busy;
  wire window_ce;
  wire window_we;
  wire [7:0] window_addr;
  wire [31:0] window_wdata;
  wire [31:0] base_rdata;

  axil_regs #(
    .DEMAP_LANES(DEMAP_LANES)
  ) u_axil_regs (
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .scan_en(scan_en),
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
    .ctrl_enable(ctrl_enable),
    .ctrl_early_stop(ctrl_early_stop),
    .slice_config(slice_config),
    .dshift(dshift),
    .thresholds(thresholds),
    .knots(knots),
    .core_clk(core_clk),
    .core_reset(core_reset),
    .core_ready(core_ready),
    .frame_in_progress(frame_in_progress),
    .key_in_progress(key_busy),
    .failed_slices(failed_slices),
    .frames_count(frames_count),
    .failed_count(failed_count),
    .dropped_count(dropped_count),
    .frame_cycles(frame_cycles),
    .writeback_cycles(writeback_max),
    .iterations(iterations),
    .window_allowed(window_allowed),
    .window_busy(window_busy),
    .window_ce(window_ce),
    .window_we(window_we),
    .window_addr(window_addr),
    .window_wdata(window_wdata),
    .base_rdata(base_rdata)
  );

  // stream ingest
  wire quad_start_allowed;
  wire quad_beat;
  wire quad_first;
  wire quad_last;
  wire quad_expected_last;
  wire quad_write;
  wire ingest_quad_ce;
  wire ingest_quad_we;
  wire [7:0] ingest_quad_addr;
  wire [127:0] ingest_quad_wdata;

  quad_ingest u_quad_ingest (
    .clk(core_clk),
    .port_rst(core_port_reset),
    .s_tdata(s_quad_tdata),
    .s_tvalid(s_quad_tvalid),
    .s_tready(s_quad_tready),
    .s_tlast(s_quad_tlast),
    .start_allowed(quad_start_allowed),
    .beat_valid(quad_beat),
    .beat_first(quad_first),
    .beat_last(quad_last),
    .beat_expected_last(quad_expected_last),
    .beat_write(quad_write),
    .mem_ce(ingest_quad_ce),
    .mem_we(ingest_quad_we),
    .mem_addr(ingest_quad_addr),
    .mem_wdata(ingest_quad_wdata)
  );

  wire [23:0] last_layers;
  wire synd_start_allowed;
  wire synd_beat;
  wire synd_first;
  wire synd_last;
  wire synd_expected_last;
  wire synd_write;
  wire ingest_synd_ce;
  wire ingest_synd_we;
  wire [7:0] ingest_synd_addr;
  wire [31:0] ingest_synd_wdata;

  synd_ingest u_synd_ingest (
    .clk(core_clk),
    .port_rst(core_port_reset),
    .s_tdata(s_synd_tdata),
    .s_tvalid(s_synd_tvalid),
    .s_tready(s_synd_tready),
    .s_tlast(s_synd_tlast),
    .last_layers(last_layers),
    .start_allowed(synd_start_allowed),
    .beat_valid(synd_beat),
    .beat_first(synd_first),
    .beat_last(synd_last),
    .beat_expected_last(synd_expected_last),
    .beat_write(synd_write),
    .mem_ce(ingest_synd_ce),
    .mem_we(ingest_synd_we),
    .mem_addr(ingest_synd_addr),
    .mem_wdata(ingest_synd_wdata)
  );

  // frame control
  wire demap_start;
  wire [1:0] demap_slice;
  wire demap_abort;
  wire demap_done;
  wire slice_start;
  wire [1:0] slice_index;
  wire [5:0] first_layer;
  wire [6:0] layer_count;
  wire [4:0] iteration_limit;
  wire early_stop;
  wire decoder_abort;
  wire decoder_busy;
  wire slice_done;
  wire slice_failed;
  wire [4:0] slice_iterations;
  wire [4:0] writeback_cycles;
  wire key_start;
  wire key_failed;
  wire timer_restart;
  wire quad_to_demapper;
  wire synd_to_decoder;
  wire [1:0] decision_owner;

  frame_control u_frame_control (
    .clk(core_clk),
    .rst(core_reset),
    .ctrl_enable(ctrl_enable),
    .ctrl_early_stop(ctrl_early_stop),
    .slice_config(slice_config),
    .last_layers(last_layers),
    .quad_beat(quad_beat),
    .quad_first(quad_first),
    .quad_last(quad_last),
    .quad_expected_last(quad_expected_last),
    .quad_write(quad_write),
    .quad_start_allowed(quad_start_allowed),
    .synd_beat(synd_beat),
    .synd_first(synd_first),
    .synd_last(synd_last),
    .synd_expected_last(synd_expected_last),
    .synd_write(synd_write),
    .synd_start_allowed(synd_start_allowed),
    .demap_start(demap_start),
    .demap_slice(demap_slice),
    .demap_abort(demap_abort),
    .demap_done(demap_done),
    .slice_start(slice_start),
    .slice_index(slice_index),
    .first_layer(first_layer),
    .layer_count(layer_count),
    .iteration_limit(iteration_limit),
    .early_stop(early_stop),
    .decoder_abort(decoder_abort),
    .decoder_busy(decoder_busy),
    .slice_done(slice_done),
    .slice_failed(slice_failed),
    .slice_iterations(slice_iterations),
    .writeback_cycles(writeback_cycles),
    .key_start(key_start),
    .key_failed(key_failed),
    .key_reading(key_reading),
    .key_busy(key_busy),
    .timer_restart(timer_restart),
    .window_busy(window_busy),
    .window_allowed(window_allowed),
    .quad_to_demapper(quad_to_demapper),
    .synd_to_decoder(synd_to_decoder),
    .decision_owner(decision_owner),
    .frame_in_progress(frame_in_progress),
    .failed_slices(failed_slices),
    .iterations(iterations),
    .writeback_max(writeback_max),
    .dropped_count(dropped_count)
  );

  // demapper
  wire demap_quad_ce;
  wire [7:0] demap_quad_addr;
  wire [127:0] quad_rdata;
  wire demap_dec_ce;
  wire demap_dec_we;
  wire [7:0] demap_dec_addr;
  wire [31:0] demap_dec_wdata;
  wire [31:0] dec_rdata;
  wire demap_valid;
  wire [5:0] demap_column;
  wire [255:0] demap_data;
  wire demap_busy;

  demapper #(
    .LANES(DEMAP_LANES)
  ) u_demapper (
    .clk(core_clk),
    .rst(core_reset),
    .scan_en(scan_en),
    .start(demap_start),
    .start_slice(demap_slice),
    .abort(demap_abort),
    .busy(demap_busy),
    .done(demap_done),
    .thresholds(thresholds),
    .knots(knots),
    .dshift(dshift),
    .quad_ce(demap_quad_ce),
    .quad_addr(demap_quad_addr),
    .quad_rdata(quad_rdata),
    .dec_ce(demap_dec_ce),
    .dec_we(demap_dec_we),
    .dec_addr(demap_dec_addr),
    .dec_wdata(demap_dec_wdata),
    .dec_rdata(dec_rdata),
    .demap_valid(demap_valid),
    .demap_column(demap_column),
    .demap_data(demap_data)
  );

  // decoder
  wire post0_ce;
  wire post0_we;
  wire [5:0] post0_addr;
  wire [255:0] post0_wdata;
  wire [255:0] post0_rdata;
  wire post1_ce;
  wire post1_we;
  wire [5:0] post1_addr;
  wire [255:0] post1_wdata;
  wire [255:0] post1_rdata;
  wire msg_ce;
  wire msg_we;
  wire [5:0] msg_addr;
  wire [767:0] msg_wdata;
  wire [767:0] msg_rdata;
  wire decoder_synd_ce;
  wire [7:0] decoder_synd_addr;
  wire [31:0] synd_rdata;
  wire decoder_base_ce;
  wire [7:0] decoder_base_addr;
  wire decoder_dec_we;
  wire [7:0] decoder_dec_addr;
  wire [31:0] decoder_dec_wdata;

  ldpc_decoder u_decoder (
    .clk(core_clk),
    .rst(core_reset),
    .port_rst(core_port_reset),
    .scan_en(scan_en),
    .slice_start(slice_start),
    .slice_index(slice_index),
    .first_layer(first_layer),
    .layer_count(layer_count),
    .iteration_limit(iteration_limit),
    .early_stop(early_stop),
    .abort(decoder_abort),
    .busy(decoder_busy),
    .slice_done(slice_done),
    .slice_failed(slice_failed),
    .slice_iterations(slice_iterations),
    .writeback_cycles(writeback_cycles),
    .demap_valid(demap_valid),
    .demap_column(demap_column),
    .demap_data(demap_data),
    .post0_ce(post0_ce),
    .post0_we(post0_we),
    .post0_addr(post0_addr),
    .post0_wdata(post0_wdata),
    .post0_rdata(post0_rdata),
    .post1_ce(post1_ce),
    .post1_we(post1_we),
    .post1_addr(post1_addr),
    .post1_wdata(post1_wdata),
    .post1_rdata(post1_rdata),
    .msg_ce(msg_ce),
    .msg_we(msg_we),
    .msg_addr(msg_addr),
    .msg_wdata(msg_wdata),
    .msg_rdata(msg_rdata),
    .synd_ce(decoder_synd_ce),
    .synd_addr(decoder_synd_addr),
    .synd_rdata(synd_rdata),
    .base_ce(decoder_base_ce),
    .base_addr(decoder_base_addr),
    .base_rdata(base_rdata),
    .dec_we(decoder_dec_we),
    .dec_addr(decoder_dec_addr),
    .dec_wdata(decoder_dec_wdata)
  );

  // key output
  wire key_dec_ce;
  wire [7:0] key_dec_addr;

  key_output u_key_output (
    .clk(core_clk),
    .rst(core_reset),
    .port_rst(core_port_reset),
    .start(key_start),
    .start_failed(key_failed),
    .timer_restart(timer_restart),
    .reading(key_reading),
    .busy(key_busy),
    .dec_ce(key_dec_ce),
    .dec_addr(key_dec_addr),
    .dec_rdata(dec_rdata),
    .m_key_tdata(m_key_tdata),
    .m_key_tvalid(m_key_tvalid),
    .m_key_tready(m_key_tready),
    .m_key_tlast(m_key_tlast),
    .m_key_tuser(m_key_tuser),
    .frames_count(frames_count),
    .failed_count(failed_count),
    .frame_cycles(frame_cycles)
  );

  // quadrature buffer: ingest writes, demapper reads
  wire quad_ce = quad_to_demapper ? demap_quad_ce : ingest_quad_ce;
  wire quad_we = !quad_to_demapper & ingest_quad_we;
  wire [7:0] quad_addr = quad_to_demapper ? demap_quad_addr : ingest_quad_addr;

  sram_256x128 u_quad_mem (
    .clk(core_clk),
    .scan_en(scan_en),
    .ce(quad_ce),
    .we(quad_we),
    .addr(quad_addr),
    .wdata(ingest_quad_wdata),
    .rdata(quad_rdata)
  );

  // syndromes: ingest writes, decoder reads
  wire synd_ce = synd_to_decoder ? decoder_synd_ce : ingest_synd_ce;
  wire synd_we = !synd_to_decoder & ingest_synd_we;
  wire [7:0] synd_addr = synd_to_decoder ? decoder_synd_addr : ingest_synd_addr;

  sram_256x32 u_synd_mem (
    .clk(core_clk),
    .scan_en(scan_en),
    .ce(synd_ce),
    .we(synd_we),
    .addr(synd_addr),
    .wdata(ingest_synd_wdata),
    .rdata(synd_rdata)
  );

  // decisions: decoder, demapper and key output in turn
  reg dec_ce;
  reg dec_we;
  reg [7:0] dec_addr;
  reg [31:0] dec_wdata;

  always @* begin
    case (decision_owner)
      2'd1: begin
        dec_ce = demap_dec_ce;
        dec_we = demap_dec_we;
        dec_addr = demap_dec_addr;
        dec_wdata = demap_dec_wdata;
      end
      2'd2: begin
        dec_ce = key_dec_ce;
        dec_we = 1'b0;
        dec_addr = key_dec_addr;
        dec_wdata = demap_dec_wdata;
      end
      default: begin
        dec_ce = decoder_dec_we;
        dec_we = decoder_dec_we;
        dec_addr = decoder_dec_addr;
        dec_wdata = decoder_dec_wdata;
      end
    endcase
  end

  sram_256x32 u_dec_mem (
    .clk(core_clk),
    .scan_en(scan_en),
    .ce(dec_ce),
    .we(dec_we),
    .addr(dec_addr),
    .wdata(dec_wdata),
    .rdata(dec_rdata)
  );

  // base matrix: window accesses, decoder reads
  wire base_ce = window_ce | decoder_base_ce;
  wire base_we = window_ce & window_we;
  wire [7:0] base_addr = window_ce ? window_addr : decoder_base_addr;

  sram_256x32 u_base_mem (
    .clk(core_clk),
    .scan_en(scan_en),
    .ce(base_ce),
    .we(base_we),
    .addr(base_addr),
    .wdata(window_wdata),
    .rdata(base_rdata)
  );

  // posterior banks and check messages
  sram_64x256 u_post_mem0 (
    .clk(core_clk),
    .scan_en(scan_en),
    .ce(post0_ce),
    .we(post0_we),
    .addr(post0_addr),
    .wdata(post0_wdata),
    .rdata(post0_rdata)
  );

  sram_64x256 u_post_mem1 (
    .clk(core_clk),
    .scan_en(scan_en),
    .ce(post1_ce),
    .we(post1_we),
    .addr(post1_addr),
    .wdata(post1_wdata),
    .rdata(post1_rdata)
  );

  sram_64x256 u_msg_mem0 (
    .clk(core_clk),
    .scan_en(scan_en),
    .ce(msg_ce),
    .we(msg_we),
    .addr(msg_addr),
    .wdata(msg_wdata[255:0]),
    .rdata(msg_rdata[255:0])
  );

  sram_64x256 u_msg_mem1 (
    .clk(core_clk),
    .scan_en(scan_en),
    .ce(msg_ce),
    .we(msg_we),
    .addr(msg_addr),
    .wdata(msg_wdata[511:256]),
    .rdata(msg_rdata[511:256])
  );

  sram_64x256 u_msg_mem2 (
    .clk(core_clk),
    .scan_en(scan_en),
    .ce(msg_ce),
    .we(msg_we),
    .addr(msg_addr),
    .wdata(msg_wdata[767:512]),
    .rdata(msg_rdata[767:512])
  );

endmodule
