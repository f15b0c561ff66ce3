module frame_pairing (
  input clk,
  input quad_tvalid,
  input quad_tlast,
  input synd_tvalid,
  input synd_tlast,
  input ctrl_enable,
  input ctrl_early_stop,
  input [71:0] slice_config,
  input demap_done,
  input decoder_busy,
  input slice_done,
  input slice_failed,
  input [4:0] slice_iterations,
  input [4:0] writeback_cycles,
  input key_reading,
  input key_busy,
  input window_busy
);

  localparam READY = 2'd2;
  localparam DECODE = 3'd3;
  localparam WAIT_KEY = 3'd4;

  // core reset
  // core_rst_n is low for the first two cycles, and the core logic takes
  // its registered copy as in the top level.
  reg [1:0] reset_count = 2'd0;
  reg core_ready;

  always @(posedge clk) begin
    if (reset_count != 2'd2) begin
      reset_count <= reset_count + 2'd1;
    end
  end

  wire core_rst_n = (reset_count == 2'd2);

  always @(posedge clk) begin
    core_ready <= core_rst_n;
  end

  // units
  wire quad_tready;
  wire synd_tready;
  wire quad_start_allowed;
  wire quad_beat;
  wire quad_first;
  wire quad_last;
  wire quad_expected_last;
  wire quad_write;
  wire synd_start_allowed;
  wire synd_beat;
  wire synd_first;
  wire synd_last;
  wire synd_expected_last;
  wire synd_write;
  wire [23:0] last_layers;

  quad_ingest u_quad_ingest (
    .clk(clk),
    .port_rst(!core_rst_n),
    .s_tdata(128'd0),
    .s_tvalid(quad_tvalid),
    .s_tready(quad_tready),
    .s_tlast(quad_tlast),
    .start_allowed(quad_start_allowed),
    .beat_valid(quad_beat),
    .beat_first(quad_first),
    .beat_last(quad_last),
    .beat_expected_last(quad_expected_last),
    .beat_write(quad_write),
    .mem_ce(),
    .mem_we(),
    .mem_addr(),
    .mem_wdata()
  );

  synd_ingest u_synd_ingest (
    .clk(clk),
    .port_rst(!core_rst_n),
    .s_tdata(32'd0),
    .s_tvalid(synd_tvalid),
    .s_tready(synd_tready),
    .s_tlast(synd_tlast),
    .last_layers(last_layers),
    .start_allowed(synd_start_allowed),
    .beat_valid(synd_beat),
    .beat_first(synd_first),
    .beat_last(synd_last),
    .beat_expected_last(synd_expected_last),
    .beat_write(synd_write),
    .mem_ce(),
    .mem_we(),
    .mem_addr(),
    .mem_wdata()
  );

  frame_control u_control (
    .clk(clk),
    .rst(!core_ready),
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
    .demap_start(),
    .demap_slice(),
    .demap_abort(),
    .demap_done(demap_done),
    .slice_start(),
    .slice_index(),
    .first_layer(),
    .layer_count(),
    .iteration_limit(),
    .early_stop(),
    .decoder_abort(),
    .decoder_busy(decoder_busy),
    .slice_done(slice_done),
    .slice_failed(slice_failed),
    .slice_iterations(slice_iterations),
    .writeback_cycles(writeback_cycles),
    .key_start(),
    .key_failed(),
    .key_reading(key_reading),
    .key_busy(key_busy),
    .timer_restart(),
    .window_busy(window_busy),
    .window_allowed(),
    .quad_to_demapper(),
    .synd_to_decoder(),
    .decision_owner(),
    .frame_in_progress(),
    .failed_slices(),
    .iterations(),
    .writeback_max(),
    .dropped_count()
  );

  // frame control state, connected by the script
  wire [1:0] control_front_synd;
  wire [2:0] control_phase;
  wire [2:0] control_phase_new;
  wire [1:0] control_slice;
  wire control_drop_front;

  // legal configuration
  // SLICE registers hold layer counts of 2 to 64 and iteration limits of 1
  // or more, and cannot change while CTRL.enable is 1.
  reg [71:0] slice_config_before;
  reg enable_before;

  always @(posedge clk) begin
    slice_config_before <= slice_config;
    enable_before <= ctrl_enable;
  end

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : legal_slice
      always @* begin
        assume (slice_config[18*s + 6 +: 7] >= 7'd2);
        assume (slice_config[18*s + 6 +: 7] <= 7'd64);
        assume (slice_config[18*s + 13 +: 5] != 5'd0);
      end
    end
  endgenerate

  always @* begin
    if (core_rst_n & enable_before & ctrl_enable) begin
      assume (slice_config == slice_config_before);
    end
  end

  // frame starts at the ports
  // a frame starts at the transfer of its first beat, the first one after
  // the reset or after a tlast
  wire quad_transfer = quad_tvalid & quad_tready;
  wire synd_transfer = synd_tvalid & synd_tready;
  reg quad_in_frame;
  reg synd_in_frame;
  wire quad_frame_start = core_rst_n & quad_transfer & !quad_in_frame;
  wire synd_frame_start = core_rst_n & synd_transfer & !synd_in_frame;
  reg signed [3:0] quad_lead;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      quad_in_frame <= 1'b0;
      synd_in_frame <= 1'b0;
      quad_lead <= 4'sd0;
    end else begin
      if (quad_transfer) begin
        quad_in_frame <= !quad_tlast;
      end
      if (synd_transfer) begin
        synd_in_frame <= !synd_tlast;
      end
      quad_lead <= quad_lead + {3'd0, quad_frame_start} - {3'd0, synd_frame_start};
    end
  end

  // enable as frame control sees it
  // disabled holds from the third core_clk edge on at which ctrl_enable is
  // sampled 0, after the two edges at which a frame can still start.
  reg enable_low_once;
  reg enable_low_twice;

  always @(posedge clk) begin
    enable_low_once <= !ctrl_enable;
    enable_low_twice <= enable_low_once & !ctrl_enable;
  end

  wire disabled = enable_low_twice & !ctrl_enable;

  // front pair still decodes
  wire front_decodes = (control_front_synd == READY) & !control_drop_front & (control_phase != WAIT_KEY) & (control_phase_new != WAIT_KEY);

  // pairing rules
  always @* begin
    if (core_rst_n) begin
      pairing: assert ((quad_lead >= -4'sd1) && (quad_lead <= 4'sd1));
      if (disabled & quad_frame_start) begin
        quad_enable: assert (quad_lead == -4'sd1);
      end
      if (disabled & synd_frame_start) begin
        synd_enable: assert (quad_lead == 4'sd1);
      end
      syndrome_memory: assert (!(synd_write & front_decodes));
    end
  end

  // reachability
  always @* begin
    if (core_rst_n) begin
      quad_start_disabled: cover (disabled & quad_frame_start);
      synd_start_disabled: cover (disabled & synd_frame_start);
      synd_beat_during_decode: cover (synd_beat & front_decodes & (control_phase == DECODE) & (control_slice == 2'd3));
    end
  end

endmodule
