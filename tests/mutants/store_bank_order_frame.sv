module store_bank_order_frame (
  input free_rst,
  input free_ctrl_enable,
  input free_ctrl_early_stop,
  input [71:0] free_slice_config,
  input free_quad_beat,
  input free_quad_first,
  input free_quad_last,
  input free_quad_expected_last,
  input free_synd_beat,
  input free_synd_first,
  input free_synd_last,
  input free_synd_expected_last,
  input free_key_reading,
  input free_key_busy,
  input free_window_busy,
  input free_iteration_end,
  input free_iteration_clean,
  input [31:0] free_base_rdata
);

  // clock
  // one formal step is half a core_clk period
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // inputs
  // every input changes just after a rising edge; the reset is asserted in
  // the first cycle, from a start of zeros
  reg rst = 1'b1;
  reg ctrl_enable;
  reg ctrl_early_stop;
  reg [71:0] slice_config;
  reg quad_beat;
  reg quad_first;
  reg quad_last;
  reg quad_expected_last;
  reg synd_beat;
  reg synd_first;
  reg synd_last;
  reg synd_expected_last;
  reg key_reading;
  reg key_busy;
  reg window_busy;
  reg iteration_end;
  reg iteration_clean;
  reg [31:0] base_rdata;

  always @(posedge clk) begin
    rst <= free_rst;
    ctrl_enable <= free_ctrl_enable;
    ctrl_early_stop <= free_ctrl_early_stop;
    slice_config <= free_slice_config;
    quad_beat <= free_quad_beat;
    quad_first <= free_quad_first;
    quad_last <= free_quad_last;
    quad_expected_last <= free_quad_expected_last;
    synd_beat <= free_synd_beat;
    synd_first <= free_synd_first;
    synd_last <= free_synd_last;
    synd_expected_last <= free_synd_expected_last;
    key_reading <= free_key_reading;
    key_busy <= free_key_busy;
    window_busy <= free_window_busy;
    iteration_end <= free_iteration_end;
    iteration_clean <= free_iteration_clean;
    base_rdata <= free_base_rdata;
  end

  // frame control
  wire [23:0] last_layers;
  wire quad_write;
  wire quad_start_allowed;
  wire synd_write;
  wire synd_start_allowed;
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
  wire key_start;
  wire key_failed;
  wire timer_restart;
  wire window_allowed;
  wire quad_to_demapper;
  wire synd_to_decoder;
  wire [1:0] decision_owner;
  wire frame_in_progress;
  wire [3:0] failed_slices;
  wire [19:0] iterations;
  wire [4:0] writeback_max;
  wire [31:0] dropped_count;

  frame_control u_frame_control (
    .clk(clk),
    .rst(rst),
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
    .writeback_cycles(5'd14),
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

  // demapper at the built lane count
  wire demap_busy;
  wire demap_quad_ce;
  wire [7:0] demap_quad_addr;
  wire demap_dec_ce;
  wire demap_dec_we;
  wire [7:0] demap_dec_addr;
  wire [31:0] demap_dec_wdata;
  wire demap_valid;
  wire [5:0] demap_column;
  wire [255:0] demap_data;

  demapper #(
    .LANES(2)
  ) u_demapper (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .start(demap_start),
    .start_slice(demap_slice),
    .abort(demap_abort),
    .busy(demap_busy),
    .done(demap_done),
    .thresholds(240'd0),
    .knots(170'd0),
    .dshift(3'd0),
    .quad_ce(demap_quad_ce),
    .quad_addr(demap_quad_addr),
    .quad_rdata(128'd0),
    .dec_ce(demap_dec_ce),
    .dec_we(demap_dec_we),
    .dec_addr(demap_dec_addr),
    .dec_wdata(demap_dec_wdata),
    .dec_rdata(32'd0),
    .demap_valid(demap_valid),
    .demap_column(demap_column),
    .demap_data(demap_data)
  );

  // sequencer, for the decoder's busy and slice end
  // the clean flag and the end of each iteration are free
  wire flush;
  wire base_ce;
  wire [7:0] base_addr;
  wire layer_read;
  wire [5:0] layer_index;
  wire layer_zero;
  wire issue_valid;
  wire issue_first;
  wire issue_last;
  wire issue_end_iteration;
  wire [5:0] issue_column;
  wire [4:0] issue_shift;
  wire [2:0] issue_slot;

  layer_sequencer u_sequencer (
    .clk(clk),
    .rst(rst),
    .port_rst(1'b0),
    .slice_start(slice_start),
    .first_layer(first_layer),
    .layer_count(layer_count),
    .iteration_limit(iteration_limit),
    .early_stop(early_stop),
    .abort(decoder_abort),
    .busy(decoder_busy),
    .slice_done(slice_done),
    .slice_failed(slice_failed),
    .slice_iterations(slice_iterations),
    .iteration_end(iteration_end),
    .iteration_clean(iteration_clean),
    .flush(flush),
    .base_ce(base_ce),
    .base_addr(base_addr),
    .base_rdata(base_rdata),
    .layer_read(layer_read),
    .layer_index(layer_index),
    .layer_zero(layer_zero),
    .issue_valid(issue_valid),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_end_iteration(issue_end_iteration),
    .issue_column(issue_column),
    .issue_shift(issue_shift),
    .issue_slot(issue_slot)
  );

  // watched column
  (* anyconst *) reg [5:0] watched;

  wire watched_demap = demap_valid & (demap_column == watched);

  // demapped since the decoder was last busy
  reg demapped = 1'b0;

  always @(posedge clk) begin
    if (rst | decoder_busy) begin
      demapped <= 1'b0;
    end else if (watched_demap) begin
      demapped <= 1'b1;
    end
  end

  // frame and demapper state, joined after flattening
  wire [2:0] phase;
  wire demap_pending;
  wire [5:0] demap_pending_column;
  wire demap_fetching;
  wire demap_early_valid;
  wire demap_lane_valid;
  wire [6:0] demap_output_valid;
  wire [6:0] demap_period;
  wire [3:0] demap_step;

  localparam DEMAP = 3'd1;
  localparam WAIT_DECODE = 3'd2;

  // the demapper writes columns 0 to 63 in order, and the last one waits
  // in pending for its decisions to be written
  wire demapper_passed = (demap_column > watched) | (demap_pending & (demap_pending_column == 6'd63));

  // at two lanes column p-2 leaves the lanes in step 9 of fetch period p,
  // and the last one after period 64
  reg [5:0] column_due;

  always @* begin
    if (demap_period < 7'd2) begin
      column_due = 6'd0;
    end else if (demap_step <= 4'd9) begin
      column_due = demap_period[5:0] - 6'd2;
    end else begin
      column_due = demap_period[5:0] - 6'd1;
    end
  end

  always @* begin
    if (demap_busy & demap_fetching) begin
      assert (demap_period <= 7'd64);
      assert (demap_column == column_due);
    end
    if (demap_busy & !demap_fetching) begin
      assert (demap_period == 7'd65);
      assert ((demap_column == 6'd63) | demap_pending);
    end
  end

  always @* begin
    if (phase == WAIT_DECODE) begin
      assert (demapped);
    end
    if (phase == DEMAP) begin
      assert (!decoder_busy);
      if (demap_start) begin
        assert (!demap_busy);
      end
      if (demap_done | (demap_busy & demapper_passed)) begin
        assert (demapped);
      end
    end else if (demap_busy) begin
      assert (demap_abort);
    end
    if (!demap_busy) begin
      assert (!demap_fetching);
      assert (!demap_early_valid);
      assert (!demap_lane_valid);
      assert (demap_output_valid == 7'd0);
      assert (!demap_valid);
      assert (!demap_pending);
    end
    if (demap_pending) begin
      assert (demap_pending_column == demap_column - 6'd1);
    end
  end

  // slice start and demapper writes
  always @* begin
    if (slice_start) begin
      assert (!decoder_busy);
      assert (demapped);
      assert (layer_count >= 7'd2);
      assert (layer_count <= 7'd64);
      assert (iteration_limit != 5'd0);
    end
    if (demap_valid) begin
      assert (!decoder_busy);
    end
  end

endmodule
