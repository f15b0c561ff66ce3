module window_allowed_miter (
  input free_core_rst_n,
  input free_axil_rst_n,
  input [11:0] free_awaddr,
  input free_awvalid,
  input [31:0] free_wdata,
  input [3:0] free_wstrb,
  input free_wvalid,
  input free_bready,
  input [11:0] free_araddr,
  input free_arvalid,
  input free_rready,
  input free_quad_beat,
  input free_quad_first,
  input free_quad_last,
  input free_quad_expected_last,
  input free_synd_beat,
  input free_synd_first,
  input free_synd_last,
  input free_synd_expected_last,
  input free_demap_done,
  input free_key_reading,
  input free_key_busy,
  input [4:0] free_writeback_cycles,
  input [31:0] free_frames_count,
  input [31:0] free_failed_count,
  input [31:0] free_frame_cycles,
  input free_iteration_end,
  input free_iteration_clean,
  input [31:0] free_base_word
);

  // clocks
  // axil_clk is core_clk divided by two with rising edges aligned, as the
  // interface gives; one formal step is half a core_clk period.
  reg [1:0] tick = 2'd0;

  always @($global_clock) begin
    tick <= tick + 2'd1;
  end

  wire core_clk = (tick == 2'd0) | (tick == 2'd2);
  wire axil_clk = tick[1];

  // inputs
  // every input changes just after a rising edge of its own clock
  reg core_rst_n = 1'b0;
  reg axil_rst_n = 1'b0;
  reg [11:0] awaddr;
  reg awvalid;
  reg [31:0] wdata;
  reg [3:0] wstrb;
  reg wvalid;
  reg bready;
  reg [11:0] araddr;
  reg arvalid;
  reg rready;
  reg quad_beat;
  reg quad_first;
  reg quad_last;
  reg quad_expected_last;
  reg synd_beat;
  reg synd_first;
  reg synd_last;
  reg synd_expected_last;
  reg demap_done;
  reg key_reading;
  reg key_busy;
  reg [4:0] writeback_cycles;
  reg [31:0] frames_count;
  reg [31:0] failed_count;
  reg [31:0] frame_cycles;
  reg iteration_end;
  reg iteration_clean;

  always @(posedge core_clk) begin
    core_rst_n <= free_core_rst_n;
    quad_beat <= free_quad_beat;
    quad_first <= free_quad_first;
    quad_last <= free_quad_last;
    quad_expected_last <= free_quad_expected_last;
    synd_beat <= free_synd_beat;
    synd_first <= free_synd_first;
    synd_last <= free_synd_last;
    synd_expected_last <= free_synd_expected_last;
    demap_done <= free_demap_done;
    key_reading <= free_key_reading;
    key_busy <= free_key_busy;
    writeback_cycles <= free_writeback_cycles;
    frames_count <= free_frames_count;
    failed_count <= free_failed_count;
    frame_cycles <= free_frame_cycles;
    iteration_end <= free_iteration_end;
    iteration_clean <= free_iteration_clean;
  end

  always @(posedge axil_clk) begin
    axil_rst_n <= free_axil_rst_n;
    awaddr <= free_awaddr;
    awvalid <= free_awvalid;
    wdata <= free_wdata;
    wstrb <= free_wstrb;
    wvalid <= free_wvalid;
    bready <= free_bready;
    araddr <= free_araddr;
    arvalid <= free_arvalid;
    rready <= free_rready;
  end

  // reset lengths
  // both resets are asserted in the first cycle, from a start of zeros, and
  // every later reset lasts at least its minimum length
  reg [5:0] core_reset_cycles = 6'd32;
  reg [4:0] axil_reset_cycles = 5'd16;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      core_reset_cycles <= 6'd0;
    end else if (core_reset_cycles != 6'd32) begin
      core_reset_cycles <= core_reset_cycles + 6'd1;
    end
  end

  always @(posedge axil_clk) begin
    if (axil_rst_n) begin
      axil_reset_cycles <= 5'd0;
    end else if (axil_reset_cycles != 5'd16) begin
      axil_reset_cycles <= axil_reset_cycles + 5'd1;
    end
  end

  always @* begin
    if (!core_rst_n && core_reset_cycles < 6'd31) begin
      assume (!free_core_rst_n);
    end
    if (!axil_rst_n && axil_reset_cycles < 5'd15) begin
      assume (!free_axil_rst_n);
    end
  end

  // core ready, shared by both copies
  reg core_ready = 1'b0;

  always @(posedge core_clk) begin
    core_ready <= core_rst_n;
  end

  wire core_reset = !core_ready;

  // original copy
  wire original_awready;
  wire original_wready;
  wire [1:0] original_bresp;
  wire original_bvalid;
  wire original_arready;
  wire [31:0] original_rdata;
  wire [1:0] original_rresp;
  wire original_rvalid;
  wire original_ctrl_enable;
  wire original_ctrl_early_stop;
  wire [71:0] original_slice_config;
  wire [2:0] original_dshift;
  wire [239:0] original_thresholds;
  wire [169:0] original_knots;
  wire original_window_allowed;
  wire original_window_busy;
  wire original_window_ce;
  wire original_window_we;
  wire [7:0] original_window_addr;
  wire [31:0] original_window_wdata;
  wire [31:0] original_base_rdata;
  wire [23:0] original_last_layers;
  wire original_quad_write;
  wire original_quad_start_allowed;
  wire original_synd_write;
  wire original_synd_start_allowed;
  wire original_demap_start;
  wire [1:0] original_demap_slice;
  wire original_demap_abort;
  wire original_slice_start;
  wire [1:0] original_slice_index;
  wire [5:0] original_first_layer;
  wire [6:0] original_layer_count;
  wire [4:0] original_iteration_limit;
  wire original_early_stop;
  wire original_decoder_abort;
  wire original_key_start;
  wire original_key_failed;
  wire original_timer_restart;
  wire original_quad_to_demapper;
  wire original_synd_to_decoder;
  wire [1:0] original_decision_owner;
  wire original_frame_in_progress;
  wire [3:0] original_failed_slices;
  wire [19:0] original_iterations;
  wire [4:0] original_writeback_max;
  wire [31:0] original_dropped_count;

  // mutant copy
  wire mutant_awready;
  wire mutant_wready;
  wire [1:0] mutant_bresp;
  wire mutant_bvalid;
  wire mutant_arready;
  wire [31:0] mutant_rdata;
  wire [1:0] mutant_rresp;
  wire mutant_rvalid;
  wire mutant_ctrl_enable;
  wire mutant_ctrl_early_stop;
  wire [71:0] mutant_slice_config;
  wire [2:0] mutant_dshift;
  wire [239:0] mutant_thresholds;
  wire [169:0] mutant_knots;
  wire mutant_window_allowed;
  wire mutant_window_busy;
  wire mutant_window_ce;
  wire mutant_window_we;
  wire [7:0] mutant_window_addr;
  wire [31:0] mutant_window_wdata;
  wire [31:0] mutant_base_rdata;
  wire [23:0] mutant_last_layers;
  wire mutant_quad_write;
  wire mutant_quad_start_allowed;
  wire mutant_synd_write;
  wire mutant_synd_start_allowed;
  wire mutant_demap_start;
  wire [1:0] mutant_demap_slice;
  wire mutant_demap_abort;
  wire mutant_slice_start;
  wire [1:0] mutant_slice_index;
  wire [5:0] mutant_first_layer;
  wire [6:0] mutant_layer_count;
  wire [4:0] mutant_iteration_limit;
  wire mutant_early_stop;
  wire mutant_decoder_abort;
  wire mutant_key_start;
  wire mutant_key_failed;
  wire mutant_timer_restart;
  wire mutant_quad_to_demapper;
  wire mutant_synd_to_decoder;
  wire [1:0] mutant_decision_owner;
  wire mutant_frame_in_progress;
  wire [3:0] mutant_failed_slices;
  wire [19:0] mutant_iterations;
  wire [4:0] mutant_writeback_max;
  wire [31:0] mutant_dropped_count;

  // decoder, shared
  // the sequencer runs on the original copy's controls, which the
  // assertions below hold equal to the mutant's
  wire decoder_busy;
  wire slice_done;
  wire slice_failed;
  wire [4:0] slice_iterations;
  wire decoder_base_ce;
  wire [7:0] decoder_base_addr;

  layer_sequencer u_sequencer (
    .clk(core_clk),
    .rst(core_reset),
    .port_rst(!core_rst_n),
    .slice_start(original_slice_start),
    .first_layer(original_first_layer),
    .layer_count(original_layer_count),
    .iteration_limit(original_iteration_limit),
    .early_stop(original_early_stop),
    .abort(original_decoder_abort),
    .busy(decoder_busy),
    .slice_done(slice_done),
    .slice_failed(slice_failed),
    .slice_iterations(slice_iterations),
    .iteration_end(iteration_end),
    .iteration_clean(iteration_clean),
    .flush(),
    .base_ce(decoder_base_ce),
    .base_addr(decoder_base_addr),
    .base_rdata(original_base_rdata),
    .layer_read(),
    .layer_index(),
    .layer_zero(),
    .issue_valid(),
    .issue_first(),
    .issue_last(),
    .issue_end_iteration(),
    .issue_column(),
    .issue_shift(),
    .issue_slot()
  );

  // register slaves
  axil_regs #(
    .DEMAP_LANES(2)
  ) original_regs (
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .scan_en(1'b0),
    .s_axil_awaddr(awaddr),
    .s_axil_awvalid(awvalid),
    .s_axil_awready(original_awready),
    .s_axil_wdata(wdata),
    .s_axil_wstrb(wstrb),
    .s_axil_wvalid(wvalid),
    .s_axil_wready(original_wready),
    .s_axil_bresp(original_bresp),
    .s_axil_bvalid(original_bvalid),
    .s_axil_bready(bready),
    .s_axil_araddr(araddr),
    .s_axil_arvalid(arvalid),
    .s_axil_arready(original_arready),
    .s_axil_rdata(original_rdata),
    .s_axil_rresp(original_rresp),
    .s_axil_rvalid(original_rvalid),
    .s_axil_rready(rready),
    .ctrl_enable(original_ctrl_enable),
    .ctrl_early_stop(original_ctrl_early_stop),
    .slice_config(original_slice_config),
    .dshift(original_dshift),
    .thresholds(original_thresholds),
    .knots(original_knots),
    .core_clk(core_clk),
    .core_reset(core_reset),
    .core_ready(core_ready),
    .frame_in_progress(original_frame_in_progress),
    .key_in_progress(key_busy),
    .failed_slices(original_failed_slices),
    .frames_count(frames_count),
    .failed_count(failed_count),
    .dropped_count(original_dropped_count),
    .frame_cycles(frame_cycles),
    .writeback_cycles(original_writeback_max),
    .iterations(original_iterations),
    .window_allowed(original_window_allowed),
    .window_busy(original_window_busy),
    .window_ce(original_window_ce),
    .window_we(original_window_we),
    .window_addr(original_window_addr),
    .window_wdata(original_window_wdata),
    .base_rdata(original_base_rdata)
  );

  axil_regs #(
    .DEMAP_LANES(2)
  ) mutant_regs (
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .scan_en(1'b0),
    .s_axil_awaddr(awaddr),
    .s_axil_awvalid(awvalid),
    .s_axil_awready(mutant_awready),
    .s_axil_wdata(wdata),
    .s_axil_wstrb(wstrb),
    .s_axil_wvalid(wvalid),
    .s_axil_wready(mutant_wready),
    .s_axil_bresp(mutant_bresp),
    .s_axil_bvalid(mutant_bvalid),
    .s_axil_bready(bready),
    .s_axil_araddr(araddr),
    .s_axil_arvalid(arvalid),
    .s_axil_arready(mutant_arready),
    .s_axil_rdata(mutant_rdata),
    .s_axil_rresp(mutant_rresp),
    .s_axil_rvalid(mutant_rvalid),
    .s_axil_rready(rready),
    .ctrl_enable(mutant_ctrl_enable),
    .ctrl_early_stop(mutant_ctrl_early_stop),
    .slice_config(mutant_slice_config),
    .dshift(mutant_dshift),
    .thresholds(mutant_thresholds),
    .knots(mutant_knots),
    .core_clk(core_clk),
    .core_reset(core_reset),
    .core_ready(core_ready),
    .frame_in_progress(mutant_frame_in_progress),
    .key_in_progress(key_busy),
    .failed_slices(mutant_failed_slices),
    .frames_count(frames_count),
    .failed_count(failed_count),
    .dropped_count(mutant_dropped_count),
    .frame_cycles(frame_cycles),
    .writeback_cycles(mutant_writeback_max),
    .iterations(mutant_iterations),
    .window_allowed(!mutant_window_allowed),
    .window_busy(mutant_window_busy),
    .window_ce(mutant_window_ce),
    .window_we(mutant_window_we),
    .window_addr(mutant_window_addr),
    .window_wdata(mutant_window_wdata),
    .base_rdata(mutant_base_rdata)
  );

  // frame control
  frame_control original_control (
    .clk(core_clk),
    .rst(core_reset),
    .ctrl_enable(original_ctrl_enable),
    .ctrl_early_stop(original_ctrl_early_stop),
    .slice_config(original_slice_config),
    .last_layers(original_last_layers),
    .quad_beat(quad_beat),
    .quad_first(quad_first),
    .quad_last(quad_last),
    .quad_expected_last(quad_expected_last),
    .quad_write(original_quad_write),
    .quad_start_allowed(original_quad_start_allowed),
    .synd_beat(synd_beat),
    .synd_first(synd_first),
    .synd_last(synd_last),
    .synd_expected_last(synd_expected_last),
    .synd_write(original_synd_write),
    .synd_start_allowed(original_synd_start_allowed),
    .demap_start(original_demap_start),
    .demap_slice(original_demap_slice),
    .demap_abort(original_demap_abort),
    .demap_done(demap_done),
    .slice_start(original_slice_start),
    .slice_index(original_slice_index),
    .first_layer(original_first_layer),
    .layer_count(original_layer_count),
    .iteration_limit(original_iteration_limit),
    .early_stop(original_early_stop),
    .decoder_abort(original_decoder_abort),
    .decoder_busy(decoder_busy),
    .slice_done(slice_done),
    .slice_failed(slice_failed),
    .slice_iterations(slice_iterations),
    .writeback_cycles(writeback_cycles),
    .key_start(original_key_start),
    .key_failed(original_key_failed),
    .key_reading(key_reading),
    .key_busy(key_busy),
    .timer_restart(original_timer_restart),
    .window_busy(original_window_busy),
    .window_allowed(original_window_allowed),
    .quad_to_demapper(original_quad_to_demapper),
    .synd_to_decoder(original_synd_to_decoder),
    .decision_owner(original_decision_owner),
    .frame_in_progress(original_frame_in_progress),
    .failed_slices(original_failed_slices),
    .iterations(original_iterations),
    .writeback_max(original_writeback_max),
    .dropped_count(original_dropped_count)
  );

  frame_control mutant_control (
    .clk(core_clk),
    .rst(core_reset),
    .ctrl_enable(mutant_ctrl_enable),
    .ctrl_early_stop(mutant_ctrl_early_stop),
    .slice_config(mutant_slice_config),
    .last_layers(mutant_last_layers),
    .quad_beat(quad_beat),
    .quad_first(quad_first),
    .quad_last(quad_last),
    .quad_expected_last(quad_expected_last),
    .quad_write(mutant_quad_write),
    .quad_start_allowed(mutant_quad_start_allowed),
    .synd_beat(synd_beat),
    .synd_first(synd_first),
    .synd_last(synd_last),
    .synd_expected_last(synd_expected_last),
    .synd_write(mutant_synd_write),
    .synd_start_allowed(mutant_synd_start_allowed),
    .demap_start(mutant_demap_start),
    .demap_slice(mutant_demap_slice),
    .demap_abort(mutant_demap_abort),
    .demap_done(demap_done),
    .slice_start(mutant_slice_start),
    .slice_index(mutant_slice_index),
    .first_layer(mutant_first_layer),
    .layer_count(mutant_layer_count),
    .iteration_limit(mutant_iteration_limit),
    .early_stop(mutant_early_stop),
    .decoder_abort(mutant_decoder_abort),
    .decoder_busy(decoder_busy),
    .slice_done(slice_done),
    .slice_failed(slice_failed),
    .slice_iterations(slice_iterations),
    .writeback_cycles(writeback_cycles),
    .key_start(mutant_key_start),
    .key_failed(mutant_key_failed),
    .key_reading(key_reading),
    .key_busy(key_busy),
    .timer_restart(mutant_timer_restart),
    .window_busy(mutant_window_busy),
    .window_allowed(mutant_window_allowed),
    .quad_to_demapper(mutant_quad_to_demapper),
    .synd_to_decoder(mutant_synd_to_decoder),
    .decision_owner(mutant_decision_owner),
    .frame_in_progress(mutant_frame_in_progress),
    .failed_slices(mutant_failed_slices),
    .iterations(mutant_iterations),
    .writeback_max(mutant_writeback_max),
    .dropped_count(mutant_dropped_count)
  );

  // base matrix
  // each copy keeps one watched word of u_base_mem; a read of any other
  // address returns a free value, the same for both copies in one step
  (* anyconst *) reg [7:0] watched;
  reg [31:0] original_word = 32'd0;
  reg [31:0] mutant_word = 32'd0;
  reg [31:0] original_read = 32'd0;
  reg [31:0] mutant_read = 32'd0;

  wire original_ce = original_window_ce | decoder_base_ce;
  wire original_we = original_window_ce & original_window_we;
  wire [7:0] original_addr = original_window_ce ? original_window_addr : decoder_base_addr;
  wire mutant_ce = mutant_window_ce | decoder_base_ce;
  wire mutant_we = mutant_window_ce & mutant_window_we;
  wire [7:0] mutant_addr = mutant_window_ce ? mutant_window_addr : decoder_base_addr;

  always @(posedge core_clk) begin
    if (original_ce) begin
      original_read <= (original_addr == watched) ? original_word : free_base_word;
      if (original_we & (original_addr == watched)) begin
        original_word <= original_window_wdata;
      end
    end
    if (mutant_ce) begin
      mutant_read <= (mutant_addr == watched) ? mutant_word : free_base_word;
      if (mutant_we & (mutant_addr == watched)) begin
        mutant_word <= mutant_window_wdata;
      end
    end
  end

  assign original_base_rdata = original_read;
  assign mutant_base_rdata = mutant_read;

  // internal state
  // these wires are joined after flattening to state registers of each
  // copy: the slave and frame control registers that must stay equal
  wire [2:0] original_regs_state;
  wire [2:0] mutant_regs_state;
  wire original_regs_awready_held;
  wire mutant_regs_awready_held;
  wire original_regs_wready_held;
  wire mutant_regs_wready_held;
  wire original_regs_arready_held;
  wire mutant_regs_arready_held;
  wire original_regs_bvalid_held;
  wire mutant_regs_bvalid_held;
  wire original_regs_rvalid_held;
  wire mutant_regs_rvalid_held;
  wire [9:0] original_regs_word;
  wire [9:0] mutant_regs_word;
  wire [3:0] original_regs_write_strobe;
  wire [3:0] mutant_regs_write_strobe;
  wire original_regs_refused;
  wire mutant_regs_refused;
  wire original_regs_request;
  wire mutant_regs_request;
  wire original_regs_request_write;
  wire mutant_regs_request_write;
  wire [7:0] original_regs_request_address;
  wire [7:0] mutant_regs_request_address;
  wire [31:0] original_regs_write_data;
  wire [31:0] mutant_regs_write_data;
  wire [31:0] original_regs_request_data;
  wire [31:0] mutant_regs_request_data;
  wire original_regs_axil_reset;
  wire mutant_regs_axil_reset;
  wire original_control_enable_seen;
  wire mutant_control_enable_seen;
  wire [1:0] original_control_front_quad;
  wire [1:0] mutant_control_front_quad;
  wire [1:0] original_control_front_synd;
  wire [1:0] mutant_control_front_synd;
  wire [1:0] original_control_next_quad;
  wire [1:0] mutant_control_next_quad;
  wire [1:0] original_control_next_synd;
  wire [1:0] mutant_control_next_synd;
  wire original_control_quad_owed;
  wire mutant_control_quad_owed;
  wire original_control_synd_owed;
  wire mutant_control_synd_owed;
  wire [2:0] original_control_phase;
  wire [2:0] mutant_control_phase;
  wire [1:0] original_control_slice;
  wire [1:0] mutant_control_slice;
  wire [3:0] original_control_failed;
  wire [3:0] mutant_control_failed;
  wire [19:0] original_control_iteration_log;
  wire [19:0] mutant_control_iteration_log;
  wire [1:0] original_regs_window_state;
  wire [1:0] mutant_regs_window_state;
  wire original_regs_acknowledge;
  wire mutant_regs_acknowledge;

  // window accesses in progress
  // the interface leaves open whether a window write cut short by a reset
  // reaches the memory, so no reset is asserted while one is in progress
  wire original_window_accepted = ((original_regs_state == 3'd1) | (original_regs_state == 3'd2))
                                & (original_regs_word[9:8] == 2'b01) & !original_regs_refused;
  wire window_in_progress = original_window_accepted | original_window_busy | mutant_window_busy
                          | (original_regs_state == 3'd3) | (mutant_regs_state == 3'd3);

  always @* begin
    if (window_in_progress) begin
      assume (free_core_rst_n);
      assume (free_axil_rst_n);
      assume (core_rst_n);
      assume (axil_rst_n);
    end
  end

  reg decoder_read = 1'b0;

  always @(posedge core_clk) begin
    decoder_read <= decoder_base_ce;
  end

  // enable cleared
  // core_clk cycles since CTRL.enable was last 1, up to 15
  reg [3:0] disabled_cycles = 4'd15;

  always @(posedge core_clk) begin
    if (original_ctrl_enable) begin
      disabled_cycles <= 4'd0;
    end else if (disabled_cycles != 4'd15) begin
      disabled_cycles <= disabled_cycles + 4'd1;
    end
  end

  wire sequencer_planning;

  // invariants of the original copy
  // a window access reaches the core at least eight core_clk cycles after
  // enable was cleared, and by then the pair is dropped and the decoder idle
  localparam IDLE = 3'd0;
  localparam WRITE = 3'd1;
  localparam READ = 3'd2;
  localparam WINDOW = 3'd3;
  localparam WAIT_DEMAP = 3'd0;
  localparam DECODE = 3'd3;

  wire original_access = (original_regs_state == WRITE) | (original_regs_state == READ) | (original_regs_state == WINDOW);

  always @* begin
    if (original_regs_awready_held | original_regs_wready_held | original_regs_arready_held) begin
      assert (original_regs_state == IDLE);
    end
    assert (original_regs_awready_held == original_regs_wready_held);
    assert (!(original_regs_awready_held & original_regs_arready_held));
    assert (original_regs_rvalid_held == (original_regs_state == 3'd5));
    assert (original_regs_bvalid_held == (original_regs_state == 3'd4));
    if ((original_regs_state == IDLE) & !original_ctrl_enable & axil_rst_n) begin
      assert (disabled_cycles >= 4'd2);
    end
    if ((original_regs_awready_held | original_regs_arready_held) & !original_ctrl_enable) begin
      assert (disabled_cycles >= 4'd4);
    end
    if (original_access & !original_ctrl_enable) begin
      assert (disabled_cycles >= 4'd6);
    end
    if ((original_regs_state == WINDOW) | original_window_accepted) begin
      assert (!original_ctrl_enable);
    end
    if ((original_window_busy | (original_regs_request != original_regs_acknowledge))
        & axil_rst_n & !original_regs_axil_reset & core_ready) begin
      assert (original_regs_state == WINDOW);
    end
    if (original_window_busy) begin
      assert (disabled_cycles >= 4'd8);
    end

    if (disabled_cycles >= 4'd1) begin
      assert (!original_control_enable_seen);
    end
    if (disabled_cycles >= 4'd2) begin
      assert (original_control_phase == WAIT_DEMAP);
    end
    if (disabled_cycles >= 4'd3) begin
      assert (!original_decoder_abort);
    end
    if (original_control_phase != WAIT_DEMAP) begin
      assert (original_control_front_quad == 2'd2);
    end
    if (decoder_busy) begin
      assert ((original_control_phase == DECODE) | original_decoder_abort);
    end
    if (original_slice_start) begin
      assert (original_control_phase == DECODE);
    end
    if (sequencer_planning) begin
      assert (decoder_busy);
    end
  end

  // register slave outputs
  // the read data of a window read is compared for the watched word only
  always @* begin
    assert (original_awready == mutant_awready);
    assert (original_wready == mutant_wready);
    assert (original_arready == mutant_arready);
    assert (original_bvalid == mutant_bvalid);
    assert (original_rvalid == mutant_rvalid);
    assert (original_bresp == mutant_bresp);
    assert (original_rresp == mutant_rresp);
    if (original_rvalid & ((original_regs_word[9:8] != 2'b01) | (original_regs_word[7:0] == watched))) begin
      assert (original_rdata == mutant_rdata);
    end

    assert (original_ctrl_enable == mutant_ctrl_enable);
    assert (original_ctrl_early_stop == mutant_ctrl_early_stop);
    assert (original_slice_config == mutant_slice_config);
    assert (original_dshift == mutant_dshift);
    assert (original_thresholds == mutant_thresholds);
    assert (original_knots == mutant_knots);
  end

  // frame control outputs
  always @* begin
    assert (original_last_layers == mutant_last_layers);
    assert (original_quad_write == mutant_quad_write);
    assert (original_quad_start_allowed == mutant_quad_start_allowed);
    assert (original_synd_write == mutant_synd_write);
    assert (original_synd_start_allowed == mutant_synd_start_allowed);
    assert (original_demap_start == mutant_demap_start);
    assert (original_demap_slice == mutant_demap_slice);
    assert (original_demap_abort == mutant_demap_abort);
    assert (original_slice_start == mutant_slice_start);
    assert (original_slice_index == mutant_slice_index);
    assert (original_first_layer == mutant_first_layer);
    assert (original_layer_count == mutant_layer_count);
    assert (original_iteration_limit == mutant_iteration_limit);
    assert (original_early_stop == mutant_early_stop);
    assert (original_decoder_abort == mutant_decoder_abort);
    assert (original_key_start == mutant_key_start);
    assert (original_key_failed == mutant_key_failed);
    assert (original_timer_restart == mutant_timer_restart);
    assert (original_quad_to_demapper == mutant_quad_to_demapper);
    assert (original_synd_to_decoder == mutant_synd_to_decoder);
    assert (original_decision_owner == mutant_decision_owner);
    assert (original_frame_in_progress == mutant_frame_in_progress);
    assert (original_failed_slices == mutant_failed_slices);
    assert (original_iterations == mutant_iterations);
    assert (original_writeback_max == mutant_writeback_max);
    assert (original_dropped_count == mutant_dropped_count);
  end

  // window sequence
  // the mutant serves a window request one core cycle ahead: its request
  // state lasts one cycle instead of two, so it writes the memory and returns
  // the acknowledge one cycle early, and both acknowledges reach the slave at
  // the same axil_clk edge
  localparam WINDOW_IDLE = 2'd0;
  localparam WINDOW_REQUEST = 2'd1;
  localparam WINDOW_ACCESS = 2'd2;
  localparam WINDOW_CAPTURE = 2'd3;

  wire both_idle = (original_regs_window_state == WINDOW_IDLE) & (mutant_regs_window_state == WINDOW_IDLE);
  wire both_request = (original_regs_window_state == WINDOW_REQUEST) & (mutant_regs_window_state == WINDOW_REQUEST);
  wire mutant_access = (original_regs_window_state == WINDOW_REQUEST) & (mutant_regs_window_state == WINDOW_ACCESS);
  wire mutant_capture = (original_regs_window_state == WINDOW_ACCESS) & (mutant_regs_window_state == WINDOW_CAPTURE);
  wire mutant_done = (original_regs_window_state == WINDOW_CAPTURE) & (mutant_regs_window_state == WINDOW_IDLE);

  always @* begin
    assert (both_idle | both_request | mutant_access | mutant_capture | mutant_done);
    if (mutant_done) begin
      assert (original_regs_acknowledge != mutant_regs_acknowledge);
    end else begin
      assert (original_regs_acknowledge == mutant_regs_acknowledge);
    end
    if (both_request) begin
      assert (!original_window_allowed);
      assert (!mutant_window_allowed);
    end
    if (mutant_access) begin
      assert (original_window_allowed);
    end
    if (original_window_busy) begin
      assert (!decoder_busy);
      assert (original_control_phase != 3'd3);
    end
    assert (original_window_ce == (original_regs_window_state == WINDOW_ACCESS));
    assert (mutant_window_ce == (mutant_regs_window_state == WINDOW_ACCESS));
    assert (original_window_we == mutant_window_we);
    assert (original_window_addr == mutant_window_addr);
    assert (original_window_wdata == mutant_window_wdata);
  end

  // base matrix
  // the decoder reads u_base_mem only while no window access is served, and
  // then finds the same word in both copies
  always @* begin
    if (decoder_base_ce) begin
      assert (!original_window_busy);
      assert (!mutant_window_busy);
    end
    if (decoder_read) begin
      assert (original_read == mutant_read);
    end
    if (!mutant_capture) begin
      assert (original_word == mutant_word);
    end
  end

`ifdef WRONG
  always @* begin
    assert (original_regs_window_state == mutant_regs_window_state);
  end
`endif

  // state that the outputs above do not show at once
  always @* begin
    assert (original_regs_state == mutant_regs_state);
    assert (original_regs_awready_held == mutant_regs_awready_held);
    assert (original_regs_wready_held == mutant_regs_wready_held);
    assert (original_regs_arready_held == mutant_regs_arready_held);
    assert (original_regs_bvalid_held == mutant_regs_bvalid_held);
    assert (original_regs_rvalid_held == mutant_regs_rvalid_held);
    assert (original_regs_word == mutant_regs_word);
    assert (original_regs_write_strobe == mutant_regs_write_strobe);
    assert (original_regs_refused == mutant_regs_refused);
    assert (original_regs_request == mutant_regs_request);
    assert (original_regs_request_write == mutant_regs_request_write);
    assert (original_regs_request_address == mutant_regs_request_address);
    assert (original_regs_write_data == mutant_regs_write_data);
    assert (original_regs_request_data == mutant_regs_request_data);
    assert (original_regs_axil_reset == mutant_regs_axil_reset);
    assert (original_control_enable_seen == mutant_control_enable_seen);
    assert (original_control_front_quad == mutant_control_front_quad);
    assert (original_control_front_synd == mutant_control_front_synd);
    assert (original_control_next_quad == mutant_control_next_quad);
    assert (original_control_next_synd == mutant_control_next_synd);
    assert (original_control_quad_owed == mutant_control_quad_owed);
    assert (original_control_synd_owed == mutant_control_synd_owed);
    assert (original_control_phase == mutant_control_phase);
    assert (original_control_slice == mutant_control_slice);
    assert (original_control_failed == mutant_control_failed);
    assert (original_control_iteration_log == mutant_control_iteration_log);
  end

endmodule
