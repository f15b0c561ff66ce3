module word_arrives_miter (
  input clk,
  input free_rst,
  input slice_start,
  input [5:0] first_layer,
  input [6:0] layer_count,
  input [4:0] iteration_limit,
  input early_stop,
  input abort,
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

  wire original_busy;
  wire original_slice_done;
  wire original_slice_failed;
  wire [4:0] original_slice_iterations;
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
  wire mutant_busy;
  wire mutant_slice_done;
  wire mutant_slice_failed;
  wire [4:0] mutant_slice_iterations;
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

  layer_sequencer original_sequencer (
    .clk(clk),
    .rst(rst),
    .port_rst(1'b0),
    .slice_start(slice_start),
    .first_layer(first_layer),
    .layer_count(layer_count),
    .iteration_limit(iteration_limit),
    .early_stop(early_stop),
    .abort(abort),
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

  layer_sequencer_word mutant_sequencer (
    .clk(clk),
    .rst(rst),
    .port_rst(1'b0),
    .slice_start(slice_start),
    .first_layer(first_layer),
    .layer_count(layer_count),
    .iteration_limit(iteration_limit),
    .early_stop(early_stop),
    .abort(abort),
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

  // sequencer state, joined after flattening
  wire [5:0] original_first_layer_held;
  wire [6:0] original_layer_count_held;
  wire [4:0] original_limit_held;
  wire original_early_stop_held;
  wire [4:0] original_iterations_run;
  wire original_final_iteration;
  wire original_planning;
  wire [2:0] original_phase;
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
  wire [5:0] mutant_first_layer_held;
  wire [6:0] mutant_layer_count_held;
  wire [4:0] mutant_limit_held;
  wire mutant_early_stop_held;
  wire [4:0] mutant_iterations_run;
  wire mutant_final_iteration;
  wire mutant_planning;
  wire [2:0] mutant_phase;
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

  // outputs
  always @* begin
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
  end

  // state
  // the mutant also loads slots outside the planner's phases 1 to 4, and
  // every slot is loaded again before phase 5 reads it. While planning, the
  // base words before phase - 1 have been loaded in both copies, and from
  // phase 5 on neither copy loads a slot, also once a flush has stopped the
  // planner there.
  integer word;

  always @* begin
    assert (original_first_layer_held == mutant_first_layer_held);
    assert (original_layer_count_held == mutant_layer_count_held);
    assert (original_limit_held == mutant_limit_held);
    assert (original_early_stop_held == mutant_early_stop_held);
    assert (original_iterations_run == mutant_iterations_run);
    assert (original_final_iteration == mutant_final_iteration);
    assert (original_planning == mutant_planning);
    assert (original_phase == mutant_phase);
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
    assert (original_slot_pending == mutant_slot_pending);
    assert (original_slot_position == mutant_slot_position);
    assert (original_gap == mutant_gap);
    assert (original_since_launch == mutant_since_launch);
    assert (original_layer_index_held == mutant_layer_index_held);
    assert (original_layer_zero_held == mutant_layer_zero_held);
    assert (original_layer_last_held == mutant_layer_last_held);
    assert (original_generating == mutant_generating);
    assert (original_generate_position == mutant_generate_position);
    for (word = 0; word < 4; word = word + 1) begin
      if ((original_phase >= 3'd5) | (original_planning & ({1'b0, original_phase} > word + 1))) begin
        assert (original_slot_valid[2*word +: 2] == mutant_slot_valid[2*word +: 2]);
        assert (original_slot_column[12*word +: 12] == mutant_slot_column[12*word +: 12]);
        assert (original_slot_shift[10*word +: 10] == mutant_slot_shift[10*word +: 10]);
        assert (original_slot_ready[8*word +: 8] == mutant_slot_ready[8*word +: 8]);
      end
    end
`ifdef WRONG
    assert (original_slot_column == mutant_slot_column);
`endif
  end

endmodule
