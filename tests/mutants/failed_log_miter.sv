module failed_log_miter (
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
  input decoder_busy,
  input slice_done,
  input slice_failed,
  input [4:0] slice_iterations,
  input [4:0] writeback_cycles,
  input key_reading,
  input key_busy,
  input window_busy
);

  // reset
  // the core reset is asserted in the first cycle, from a start of zeros
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  wire rst = free_rst | !started;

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
    .decoder_busy(decoder_busy),
    .slice_done(slice_done),
    .slice_failed(slice_failed),
    .slice_iterations(slice_iterations),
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

  frame_control_failed mutant_control (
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
    .decoder_busy(decoder_busy),
    .slice_done(slice_done),
    .slice_failed(slice_failed),
    .slice_iterations(slice_iterations),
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

  // frame control state, joined after flattening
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

  // outputs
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
    assert (original_window_allowed == mutant_window_allowed);
    assert (original_quad_to_demapper == mutant_quad_to_demapper);
    assert (original_synd_to_decoder == mutant_synd_to_decoder);
    assert (original_decision_owner == mutant_decision_owner);
    assert (original_frame_in_progress == mutant_frame_in_progress);
    assert (original_failed_slices == mutant_failed_slices);
    assert (original_iterations == mutant_iterations);
    assert (original_writeback_max == mutant_writeback_max);
    assert (original_dropped_count == mutant_dropped_count);
  end

  // state
  // a slice's result is kept when its decode ends, and the mutant may also
  // write the coming slice's result while it waits for the decoder. That
  // entry is written again before anything reads it.
  localparam WAIT_KEY = 3'd4;

  integer index;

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
    for (index = 0; index < 4; index = index + 1) begin
      if ((index < original_slice) | (original_phase == WAIT_KEY)) begin
        assert (original_failed[index] == mutant_failed[index]);
        assert (original_iteration_log[5*index +: 5] == mutant_iteration_log[5*index +: 5]);
      end
    end
`ifdef WRONG
    assert (original_failed == mutant_failed);
`endif
  end

endmodule
