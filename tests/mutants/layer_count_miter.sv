module layer_count_miter (
  input clk,
  input free_rst,
  input ctrl_enable,
  input ctrl_early_stop,
  input [71:0] slice_config,
  input quad_beat,
  input quad_first,
  input quad_last,
  input quad_expected_last,
  input synd_beat,
  input synd_first,
  input synd_last,
  input synd_expected_last,
  input demap_done,
  input [4:0] writeback_cycles,
  input key_reading,
  input key_busy,
  input window_busy,
  input iteration_end,
  input iteration_clean,
  input [31:0] base_rdata
);

  // reset
  // the core reset is asserted in the first cycle, from a start of zeros
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  wire rst = free_rst | !started;

  // register slave
  // SLICE changes only while CTRL.enable is 0, as the bresp proof shows
  reg [71:0] slice_config_before = 72'd0;

  always @(posedge clk) begin
    slice_config_before <= slice_config;
  end

  always @* begin
    if (slice_config != slice_config_before) begin
      assume (!ctrl_enable);
    end
  end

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
  wire original_window_allowed;
  wire original_quad_to_demapper;
  wire original_synd_to_decoder;
  wire [1:0] original_decision_owner;
  wire original_frame_in_progress;
  wire [3:0] original_failed_slices;
  wire [19:0] original_iterations;
  wire [4:0] original_writeback_max;
  wire [31:0] original_dropped_count;
  wire original_flush;
  wire original_base_ce;
  wire [7:0] original_base_addr;
  wire original_layer_read;
  wire [5:0] original_layer_index;
  wire original_layer_zero;
  wire original_issue_valid;
  wire original_issue_first;
  wire original_issue_last;
  wire original_issue_end_iteration;
  wire [5:0] original_issue_column;
  wire [4:0] original_issue_shift;
  wire [2:0] original_issue_slot;
  wire original_busy;
  wire original_slice_done;
  wire original_slice_failed;
  wire [4:0] original_slice_iterations;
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
  wire mutant_window_allowed;
  wire mutant_quad_to_demapper;
  wire mutant_synd_to_decoder;
  wire [1:0] mutant_decision_owner;
  wire mutant_frame_in_progress;
  wire [3:0] mutant_failed_slices;
  wire [19:0] mutant_iterations;
  wire [4:0] mutant_writeback_max;
  wire [31:0] mutant_dropped_count;
  wire mutant_flush;
  wire mutant_base_ce;
  wire [7:0] mutant_base_addr;
  wire mutant_layer_read;
  wire [5:0] mutant_layer_index;
  wire mutant_layer_zero;
  wire mutant_issue_valid;
  wire mutant_issue_first;
  wire mutant_issue_last;
  wire mutant_issue_end_iteration;
  wire [5:0] mutant_issue_column;
  wire [4:0] mutant_issue_shift;
  wire [2:0] mutant_issue_slot;
  wire mutant_busy;
  wire mutant_slice_done;
  wire mutant_slice_failed;
  wire [4:0] mutant_slice_iterations;

  // original copy
  frame_control original_control (
    .clk(clk),
    .rst(rst),
    .ctrl_enable(ctrl_enable),
    .ctrl_early_stop(ctrl_early_stop),
    .slice_config(slice_config),
    .quad_beat(quad_beat),
    .quad_first(quad_first),
    .quad_last(quad_last),
    .quad_expected_last(quad_expected_last),
    .synd_beat(synd_beat),
    .synd_first(synd_first),
    .synd_last(synd_last),
    .synd_expected_last(synd_expected_last),
    .demap_done(demap_done),
    .decoder_busy(original_busy),
    .slice_done(original_slice_done),
    .slice_failed(original_slice_failed),
    .slice_iterations(original_slice_iterations),
    .writeback_cycles(writeback_cycles),
    .key_reading(key_reading),
    .key_busy(key_busy),
    .window_busy(window_busy),
    .last_layers(original_last_layers),
    .quad_write(original_quad_write),
    .quad_start_allowed(original_quad_start_allowed),
    .synd_write(original_synd_write),
    .synd_start_allowed(original_synd_start_allowed),
    .demap_start(original_demap_start),
    .demap_slice(original_demap_slice),
    .demap_abort(original_demap_abort),
    .slice_start(original_slice_start),
    .slice_index(original_slice_index),
    .first_layer(original_first_layer),
    .layer_count(original_layer_count),
    .iteration_limit(original_iteration_limit),
    .early_stop(original_early_stop),
    .decoder_abort(original_decoder_abort),
    .key_start(original_key_start),
    .key_failed(original_key_failed),
    .timer_restart(original_timer_restart),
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

  layer_sequencer original_sequencer (
    .clk(clk),
    .rst(rst),
    .port_rst(1'b0),
    .slice_start(original_slice_start),
    .first_layer(original_first_layer),
    .layer_count(original_layer_count),
    .iteration_limit(original_iteration_limit),
    .early_stop(original_early_stop),
    .abort(original_decoder_abort),
    .iteration_end(iteration_end),
    .iteration_clean(iteration_clean),
    .base_rdata(base_rdata),
    .busy(original_busy),
    .slice_done(original_slice_done),
    .slice_failed(original_slice_failed),
    .slice_iterations(original_slice_iterations),
    .flush(original_flush),
    .base_ce(original_base_ce),
    .base_addr(original_base_addr),
    .layer_read(original_layer_read),
    .layer_index(original_layer_index),
    .layer_zero(original_layer_zero),
    .issue_valid(original_issue_valid),
    .issue_first(original_issue_first),
    .issue_last(original_issue_last),
    .issue_end_iteration(original_issue_end_iteration),
    .issue_column(original_issue_column),
    .issue_shift(original_issue_shift),
    .issue_slot(original_issue_slot)
  );

  // mutant copy
  frame_control_count mutant_control (
    .clk(clk),
    .rst(rst),
    .ctrl_enable(ctrl_enable),
    .ctrl_early_stop(ctrl_early_stop),
    .slice_config(slice_config),
    .quad_beat(quad_beat),
    .quad_first(quad_first),
    .quad_last(quad_last),
    .quad_expected_last(quad_expected_last),
    .synd_beat(synd_beat),
    .synd_first(synd_first),
    .synd_last(synd_last),
    .synd_expected_last(synd_expected_last),
    .demap_done(demap_done),
    .decoder_busy(mutant_busy),
    .slice_done(mutant_slice_done),
    .slice_failed(mutant_slice_failed),
    .slice_iterations(mutant_slice_iterations),
    .writeback_cycles(writeback_cycles),
    .key_reading(key_reading),
    .key_busy(key_busy),
    .window_busy(window_busy),
    .last_layers(mutant_last_layers),
    .quad_write(mutant_quad_write),
    .quad_start_allowed(mutant_quad_start_allowed),
    .synd_write(mutant_synd_write),
    .synd_start_allowed(mutant_synd_start_allowed),
    .demap_start(mutant_demap_start),
    .demap_slice(mutant_demap_slice),
    .demap_abort(mutant_demap_abort),
    .slice_start(mutant_slice_start),
    .slice_index(mutant_slice_index),
    .first_layer(mutant_first_layer),
    .layer_count(mutant_layer_count),
    .iteration_limit(mutant_iteration_limit),
    .early_stop(mutant_early_stop),
    .decoder_abort(mutant_decoder_abort),
    .key_start(mutant_key_start),
    .key_failed(mutant_key_failed),
    .timer_restart(mutant_timer_restart),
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

  layer_sequencer mutant_sequencer (
    .clk(clk),
    .rst(rst),
    .port_rst(1'b0),
    .slice_start(mutant_slice_start),
    .first_layer(mutant_first_layer),
    .layer_count(mutant_layer_count),
    .iteration_limit(mutant_iteration_limit),
    .early_stop(mutant_early_stop),
    .abort(mutant_decoder_abort),
    .iteration_end(iteration_end),
    .iteration_clean(iteration_clean),
    .base_rdata(base_rdata),
    .busy(mutant_busy),
    .slice_done(mutant_slice_done),
    .slice_failed(mutant_slice_failed),
    .slice_iterations(mutant_slice_iterations),
    .flush(mutant_flush),
    .base_ce(mutant_base_ce),
    .base_addr(mutant_base_addr),
    .layer_read(mutant_layer_read),
    .layer_index(mutant_layer_index),
    .layer_zero(mutant_layer_zero),
    .issue_valid(mutant_issue_valid),
    .issue_first(mutant_issue_first),
    .issue_last(mutant_issue_last),
    .issue_end_iteration(mutant_issue_end_iteration),
    .issue_column(mutant_issue_column),
    .issue_shift(mutant_issue_shift),
    .issue_slot(mutant_issue_slot)
  );

  // frame control and sequencer state, joined after flattening
  wire original_enable_seen;
  wire [1:0] original_front_quad;
  wire [1:0] original_front_synd;
  wire [1:0] original_next_quad;
  wire [1:0] original_next_synd;
  wire original_quad_owed;
  wire original_synd_owed;
  wire [2:0] original_phase;
  wire [1:0] original_slice;
  wire [3:0] original_failed;
  wire [19:0] original_iteration_log;
  wire [5:0] original_first_layer_held;
  wire [6:0] original_layer_count_held;
  wire [4:0] original_limit_held;
  wire original_early_stop_held;
  wire [4:0] original_iterations_run;
  wire original_final_iteration;
  wire original_planning;
  wire [5:0] original_plan_layer;
  wire [4:0] original_plan_iteration;
  wire original_plan_first;
  wire [7:0] original_layer_slot_valid;
  wire [47:0] original_layer_column;
  wire [39:0] original_layer_shift;
  wire [23:0] original_layer_position;
  wire [7:0] original_older_valid;
  wire [47:0] original_older_column;
  wire [31:0] original_older_ready;
  wire [7:0] original_slot_valid;
  wire [47:0] original_slot_column;
  wire [39:0] original_slot_shift;
  wire [31:0] original_slot_ready;
  wire [7:0] original_slot_pending;
  wire [23:0] original_slot_position;
  wire [3:0] original_gap;
  wire [3:0] original_since_launch;
  wire [5:0] original_layer_index_held;
  wire original_layer_zero_held;
  wire original_layer_last_held;
  wire original_generating;
  wire [2:0] original_generate_position;
  wire [2:0] original_planner_phase;
  wire mutant_enable_seen;
  wire [1:0] mutant_front_quad;
  wire [1:0] mutant_front_synd;
  wire [1:0] mutant_next_quad;
  wire [1:0] mutant_next_synd;
  wire mutant_quad_owed;
  wire mutant_synd_owed;
  wire [2:0] mutant_phase;
  wire [1:0] mutant_slice;
  wire [3:0] mutant_failed;
  wire [19:0] mutant_iteration_log;
  wire [5:0] mutant_first_layer_held;
  wire [6:0] mutant_layer_count_held;
  wire [4:0] mutant_limit_held;
  wire mutant_early_stop_held;
  wire [4:0] mutant_iterations_run;
  wire mutant_final_iteration;
  wire mutant_planning;
  wire [5:0] mutant_plan_layer;
  wire [4:0] mutant_plan_iteration;
  wire mutant_plan_first;
  wire [7:0] mutant_layer_slot_valid;
  wire [47:0] mutant_layer_column;
  wire [39:0] mutant_layer_shift;
  wire [23:0] mutant_layer_position;
  wire [7:0] mutant_older_valid;
  wire [47:0] mutant_older_column;
  wire [31:0] mutant_older_ready;
  wire [7:0] mutant_slot_valid;
  wire [47:0] mutant_slot_column;
  wire [39:0] mutant_slot_shift;
  wire [31:0] mutant_slot_ready;
  wire [7:0] mutant_slot_pending;
  wire [23:0] mutant_slot_position;
  wire [3:0] mutant_gap;
  wire [3:0] mutant_since_launch;
  wire [5:0] mutant_layer_index_held;
  wire mutant_layer_zero_held;
  wire mutant_layer_last_held;
  wire mutant_generating;
  wire [2:0] mutant_generate_position;
  wire [2:0] mutant_planner_phase;

  // outputs
  // the mutant loads layer_count in every cycle but that of a slice start,
  // so the sequencer takes the value of the cycle before. The two differ
  // only when SLICE changed in that cycle, which clears enable, and the
  // slice is then aborted in the cycle after it starts, before the planner
  // reads the count.
  localparam NONE = 2'd0;
  localparam DECODE = 3'd3;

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
    assert (original_iteration_limit == mutant_iteration_limit);
    assert (original_early_stop == mutant_early_stop);
    assert (original_decoder_abort == mutant_decoder_abort);
    assert (original_key_start == mutant_key_start);
    assert (original_key_failed == mutant_key_failed);
    assert (original_timer_restart == mutant_timer_restart);
    assert (original_window_allowed == mutant_window_allowed);
    assert (original_quad_to_demapper == mutant_quad_to_demapper);
    assert (original_synd_to_decoder == mutant_synd_to_decoder);
    assert (original_decision_owner == mutant_decision_owner);
    assert (original_frame_in_progress == mutant_frame_in_progress);
    assert (original_failed_slices == mutant_failed_slices);
    assert (original_iterations == mutant_iterations);
    assert (original_writeback_max == mutant_writeback_max);
    assert (original_dropped_count == mutant_dropped_count);
    assert (original_busy == mutant_busy);
    assert (original_slice_done == mutant_slice_done);
    assert (original_slice_failed == mutant_slice_failed);
    assert (original_slice_iterations == mutant_slice_iterations);
    assert (original_flush == mutant_flush);
    assert (original_base_ce == mutant_base_ce);
    assert (original_base_addr == mutant_base_addr);
    assert (original_layer_read == mutant_layer_read);
    assert (original_layer_index == mutant_layer_index);
    assert (original_layer_zero == mutant_layer_zero);
    assert (original_issue_valid == mutant_issue_valid);
    assert (original_issue_first == mutant_issue_first);
    assert (original_issue_last == mutant_issue_last);
    assert (original_issue_end_iteration == mutant_issue_end_iteration);
    assert (original_issue_column == mutant_issue_column);
    assert (original_issue_shift == mutant_issue_shift);
    assert (original_issue_slot == mutant_issue_slot);
    if (original_slice_start & (original_layer_count != mutant_layer_count)) begin
      assert (!original_enable_seen);
      assert (original_phase == DECODE);
      assert (original_front_synd != NONE);
      assert (!original_slice_done);
    end
`ifdef WRONG
    if (original_slice_start) begin
      assert (original_layer_count == mutant_layer_count);
    end
`endif
  end

  // state
  always @* begin
    assert (original_enable_seen == mutant_enable_seen);
    assert (original_front_quad == mutant_front_quad);
    assert (original_front_synd == mutant_front_synd);
    assert (original_next_quad == mutant_next_quad);
    assert (original_next_synd == mutant_next_synd);
    assert (original_quad_owed == mutant_quad_owed);
    assert (original_synd_owed == mutant_synd_owed);
    assert (original_phase == mutant_phase);
    assert (original_slice == mutant_slice);
    assert (original_failed == mutant_failed);
    assert (original_iteration_log == mutant_iteration_log);
    assert (original_first_layer_held == mutant_first_layer_held);
    assert (original_limit_held == mutant_limit_held);
    assert (original_early_stop_held == mutant_early_stop_held);
    assert (original_iterations_run == mutant_iterations_run);
    assert (original_final_iteration == mutant_final_iteration);
    assert (original_planning == mutant_planning);
    assert (original_plan_layer == mutant_plan_layer);
    assert (original_plan_iteration == mutant_plan_iteration);
    assert (original_plan_first == mutant_plan_first);
    assert (original_layer_slot_valid == mutant_layer_slot_valid);
    assert (original_layer_column == mutant_layer_column);
    assert (original_layer_shift == mutant_layer_shift);
    assert (original_layer_position == mutant_layer_position);
    assert (original_older_valid == mutant_older_valid);
    assert (original_older_column == mutant_older_column);
    assert (original_older_ready == mutant_older_ready);
    assert (original_slot_valid == mutant_slot_valid);
    assert (original_slot_column == mutant_slot_column);
    assert (original_slot_shift == mutant_slot_shift);
    assert (original_slot_ready == mutant_slot_ready);
    assert (original_slot_pending == mutant_slot_pending);
    assert (original_slot_position == mutant_slot_position);
    assert (original_gap == mutant_gap);
    assert (original_since_launch == mutant_since_launch);
    assert (original_layer_index_held == mutant_layer_index_held);
    assert (original_layer_zero_held == mutant_layer_zero_held);
    assert (original_layer_last_held == mutant_layer_last_held);
    assert (original_generating == mutant_generating);
    assert (original_generate_position == mutant_generate_position);
    assert (original_planner_phase == mutant_planner_phase);
    if (original_planning & (original_layer_count_held != mutant_layer_count_held)) begin
      assert (original_decoder_abort);
      assert (original_planner_phase == 3'd0);
    end
  end

endmodule
