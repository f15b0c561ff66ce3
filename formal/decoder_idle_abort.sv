module decoder_idle_abort (
  input free_rst,
  input free_extra_abort,
  input free_slice_start,
  input [1:0] free_slice_index,
  input [5:0] free_first_layer,
  input [6:0] free_layer_count,
  input [4:0] free_iteration_limit,
  input free_early_stop,
  input free_abort,
  input free_demap_valid,
  input [5:0] free_demap_column,
  input [255:0] free_demap_data,
  input [255:0] free_post0_rdata,
  input [255:0] free_post1_rdata,
  input [767:0] free_msg_rdata,
  input [31:0] free_synd_rdata,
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
  reg extra_abort = 1'b0;
  reg slice_start;
  reg [1:0] slice_index;
  reg [5:0] first_layer;
  reg [6:0] layer_count;
  reg [4:0] iteration_limit;
  reg early_stop;
  reg abort;
  reg demap_valid;
  reg [5:0] demap_column;
  reg [255:0] demap_data;
  reg [255:0] post0_rdata;
  reg [255:0] post1_rdata;
  reg [767:0] msg_rdata;
  reg [31:0] synd_rdata;
  reg [31:0] base_rdata;

  always @(posedge clk) begin
    rst <= free_rst;
    extra_abort <= free_extra_abort;
    slice_start <= free_slice_start;
    slice_index <= free_slice_index;
    first_layer <= free_first_layer;
    layer_count <= free_layer_count;
    iteration_limit <= free_iteration_limit;
    early_stop <= free_early_stop;
    abort <= free_abort;
    demap_valid <= free_demap_valid;
    demap_column <= free_demap_column;
    demap_data <= free_demap_data;
    post0_rdata <= free_post0_rdata;
    post1_rdata <= free_post1_rdata;
    msg_rdata <= free_msg_rdata;
    synd_rdata <= free_synd_rdata;
    base_rdata <= free_base_rdata;
  end

  // frame control sends the mutant's extra abort only while the decoder is
  // idle and no slice starts, and starts a slice only on an idle decoder, as
  // the frame control proof shows
  always @* begin
    if (extra_abort) begin
      assume (!first_busy);
      assume (!slice_start);
    end
    if (slice_start) begin
      assume (!first_busy);
    end
  end

  // decoders
  wire first_busy;
  wire first_slice_done;
  wire first_slice_failed;
  wire [4:0] first_slice_iterations;
  wire [4:0] first_writeback_cycles;
  wire first_post0_ce;
  wire first_post0_we;
  wire [5:0] first_post0_addr;
  wire [255:0] first_post0_wdata;
  wire first_post1_ce;
  wire first_post1_we;
  wire [5:0] first_post1_addr;
  wire [255:0] first_post1_wdata;
  wire first_msg_ce;
  wire first_msg_we;
  wire [5:0] first_msg_addr;
  wire [767:0] first_msg_wdata;
  wire first_synd_ce;
  wire [7:0] first_synd_addr;
  wire first_base_ce;
  wire [7:0] first_base_addr;
  wire first_dec_we;
  wire [7:0] first_dec_addr;
  wire [31:0] first_dec_wdata;
  wire second_busy;
  wire second_slice_done;
  wire second_slice_failed;
  wire [4:0] second_slice_iterations;
  wire [4:0] second_writeback_cycles;
  wire second_post0_ce;
  wire second_post0_we;
  wire [5:0] second_post0_addr;
  wire [255:0] second_post0_wdata;
  wire second_post1_ce;
  wire second_post1_we;
  wire [5:0] second_post1_addr;
  wire [255:0] second_post1_wdata;
  wire second_msg_ce;
  wire second_msg_we;
  wire [5:0] second_msg_addr;
  wire [767:0] second_msg_wdata;
  wire second_synd_ce;
  wire [7:0] second_synd_addr;
  wire second_base_ce;
  wire [7:0] second_base_addr;
  wire second_dec_we;
  wire [7:0] second_dec_addr;
  wire [31:0] second_dec_wdata;

  ldpc_decoder first_decoder (
    .clk(clk),
    .rst(rst),
    .port_rst(1'b0),
    .scan_en(1'b0),
    .slice_start(slice_start),
    .slice_index(slice_index),
    .first_layer(first_layer),
    .layer_count(layer_count),
    .iteration_limit(iteration_limit),
    .early_stop(early_stop),
    .abort(abort),
    .demap_valid(demap_valid),
    .demap_column(demap_column),
    .demap_data(demap_data),
    .post0_rdata(post0_rdata),
    .post1_rdata(post1_rdata),
    .msg_rdata(msg_rdata),
    .synd_rdata(synd_rdata),
    .base_rdata(base_rdata),
    .busy(first_busy),
    .slice_done(first_slice_done),
    .slice_failed(first_slice_failed),
    .slice_iterations(first_slice_iterations),
    .writeback_cycles(first_writeback_cycles),
    .post0_ce(first_post0_ce),
    .post0_we(first_post0_we),
    .post0_addr(first_post0_addr),
    .post0_wdata(first_post0_wdata),
    .post1_ce(first_post1_ce),
    .post1_we(first_post1_we),
    .post1_addr(first_post1_addr),
    .post1_wdata(first_post1_wdata),
    .msg_ce(first_msg_ce),
    .msg_we(first_msg_we),
    .msg_addr(first_msg_addr),
    .msg_wdata(first_msg_wdata),
    .synd_ce(first_synd_ce),
    .synd_addr(first_synd_addr),
    .base_ce(first_base_ce),
    .base_addr(first_base_addr),
    .dec_we(first_dec_we),
    .dec_addr(first_dec_addr),
    .dec_wdata(first_dec_wdata)
  );

  ldpc_decoder second_decoder (
    .clk(clk),
    .rst(rst),
    .port_rst(1'b0),
    .scan_en(1'b0),
    .slice_start(slice_start),
    .slice_index(slice_index),
    .first_layer(first_layer),
    .layer_count(layer_count),
    .iteration_limit(iteration_limit),
    .early_stop(early_stop),
    .abort(abort | extra_abort),
    .demap_valid(demap_valid),
    .demap_column(demap_column),
    .demap_data(demap_data),
    .post0_rdata(post0_rdata),
    .post1_rdata(post1_rdata),
    .msg_rdata(msg_rdata),
    .synd_rdata(synd_rdata),
    .base_rdata(base_rdata),
    .busy(second_busy),
    .slice_done(second_slice_done),
    .slice_failed(second_slice_failed),
    .slice_iterations(second_slice_iterations),
    .writeback_cycles(second_writeback_cycles),
    .post0_ce(second_post0_ce),
    .post0_we(second_post0_we),
    .post0_addr(second_post0_addr),
    .post0_wdata(second_post0_wdata),
    .post1_ce(second_post1_ce),
    .post1_we(second_post1_we),
    .post1_addr(second_post1_addr),
    .post1_wdata(second_post1_wdata),
    .msg_ce(second_msg_ce),
    .msg_we(second_msg_we),
    .msg_addr(second_msg_addr),
    .msg_wdata(second_msg_wdata),
    .synd_ce(second_synd_ce),
    .synd_addr(second_synd_addr),
    .base_ce(second_base_ce),
    .base_addr(second_base_addr),
    .dec_we(second_dec_we),
    .dec_addr(second_dec_addr),
    .dec_wdata(second_dec_wdata)
  );

  // cut points and state, joined after flattening

  // cut outputs: check units, rotators and the sequencer's look-up, position and start delay logic
  wire [255:0] first_updated;
  wire [255:0] second_updated;
  wire [31:0] first_changed;
  wire [31:0] second_changed;
  wire [767:0] first_message_out;
  wire [767:0] second_message_out;
  wire [31:0] first_parity_failed;
  wire [31:0] second_parity_failed;
  wire [255:0] first_rotated;
  wire [255:0] second_rotated;
  wire [255:0] first_write_data;
  wire [255:0] second_write_data;
  wire [3:0] first_lookup_ready_0;
  wire [3:0] second_lookup_ready_0;
  wire [3:0] first_lookup_ready_1;
  wire [3:0] second_lookup_ready_1;
  wire [23:0] first_position_next;
  wire [23:0] second_position_next;
  wire [3:0] first_delay;
  wire [3:0] second_delay;

  // sequencer state
  wire [5:0] first_first_layer_held;
  wire [5:0] second_first_layer_held;
  wire [6:0] first_layer_count_held;
  wire [6:0] second_layer_count_held;
  wire [4:0] first_limit_held;
  wire [4:0] second_limit_held;
  wire first_early_stop_held;
  wire second_early_stop_held;
  wire [4:0] first_iterations_run;
  wire [4:0] second_iterations_run;
  wire first_final_iteration;
  wire second_final_iteration;
  wire first_planning;
  wire second_planning;
  wire [2:0] first_phase;
  wire [2:0] second_phase;
  wire [5:0] first_plan_layer;
  wire [5:0] second_plan_layer;
  wire [4:0] first_plan_iteration;
  wire [4:0] second_plan_iteration;
  wire first_plan_first;
  wire second_plan_first;
  wire [7:0] first_layer_slot_valid;
  wire [7:0] second_layer_slot_valid;
  wire [47:0] first_layer_column;
  wire [47:0] second_layer_column;
  wire [39:0] first_layer_shift;
  wire [39:0] second_layer_shift;
  wire [23:0] first_layer_position;
  wire [23:0] second_layer_position;
  wire [7:0] first_older_valid;
  wire [7:0] second_older_valid;
  wire [47:0] first_older_column;
  wire [47:0] second_older_column;
  wire [31:0] first_older_ready;
  wire [31:0] second_older_ready;
  wire [7:0] first_slot_valid;
  wire [7:0] second_slot_valid;
  wire [47:0] first_slot_column;
  wire [47:0] second_slot_column;
  wire [39:0] first_slot_shift;
  wire [39:0] second_slot_shift;
  wire [31:0] first_slot_ready;
  wire [31:0] second_slot_ready;
  wire [7:0] first_slot_pending;
  wire [7:0] second_slot_pending;
  wire [23:0] first_slot_position;
  wire [23:0] second_slot_position;
  wire [3:0] first_gap;
  wire [3:0] second_gap;
  wire [5:0] first_layer_index_held;
  wire [5:0] second_layer_index_held;
  wire first_layer_zero_held;
  wire second_layer_zero_held;
  wire first_layer_last_held;
  wire second_layer_last_held;
  wire first_generating;
  wire second_generating;
  wire [2:0] first_generate_position;
  wire [2:0] second_generate_position;
  wire first_layer_read;
  wire second_layer_read;
  wire first_issue_valid;
  wire second_issue_valid;
  wire first_issue_first;
  wire second_issue_first;
  wire first_issue_last;
  wire second_issue_last;
  wire first_issue_end_iteration;
  wire second_issue_end_iteration;
  wire [5:0] first_issue_column;
  wire [5:0] second_issue_column;
  wire [4:0] first_issue_shift;
  wire [4:0] second_issue_shift;
  wire [2:0] first_issue_slot;
  wire [2:0] second_issue_slot;
  wire first_slice_done;
  wire second_slice_done;
  wire first_slice_failed;
  wire second_slice_failed;
  wire [4:0] first_slice_iterations;
  wire [4:0] second_slice_iterations;
  wire [3:0] first_since_launch;
  wire [3:0] second_since_launch;

  // decoder state
  wire first_message_load;
  wire second_message_load;
  wire first_message_zero;
  wire second_message_zero;
  wire first_message_deferred;
  wire second_message_deferred;
  wire [5:0] first_finding_layer;
  wire [5:0] second_finding_layer;
  wire first_parity_contribution;
  wire second_parity_contribution;
  wire first_dirty;
  wire second_dirty;
  wire first_iteration_end_held;
  wire second_iteration_end_held;
  wire first_iteration_clean_held;
  wire second_iteration_clean_held;
  wire [4:0] first_now;
  wire [4:0] second_now;
  wire [1:0] first_slice_index_held;
  wire [1:0] second_slice_index_held;
  wire [255:0] first_read_data;
  wire [255:0] second_read_data;
  wire [63:0] first_bank_table;
  wire [63:0] second_bank_table;
  wire first_read_bank_hold;
  wire second_read_bank_hold;

  // slot valid by stage
  wire [13:1] first_stage_valid;
  wire [13:1] second_stage_valid;
  wire [11:1] first_stage_first;
  wire [11:1] second_stage_first;
  wire [3:1] first_stage_last;
  wire [3:1] second_stage_last;
  wire [12:1] first_stage_end_iteration;
  wire [12:1] second_stage_end_iteration;

  // slot data by stage, stage k in bits k-1 of each field
  wire [77:0] first_stage_column;
  wire [77:0] second_stage_column;
  wire [64:0] first_stage_shift;
  wire [64:0] second_stage_shift;
  wire [38:0] first_stage_slot;
  wire [38:0] second_stage_slot;
  wire [64:0] first_stage_stamp;
  wire [64:0] second_stage_stamp;

  // second copy
  // its cut outputs equal the first copy's, since every register and input
  // that they are a function of is asserted equal below
  always @* begin
    assume (second_updated == first_updated);
    assume (second_changed == first_changed);
    assume (second_message_out == first_message_out);
    assume (second_parity_failed == first_parity_failed);
    assume (second_rotated == first_rotated);
    assume (second_write_data == first_write_data);
    assume (second_lookup_ready_0 == first_lookup_ready_0);
    assume (second_lookup_ready_1 == first_lookup_ready_1);
    assume (second_position_next == first_position_next);
    assume (second_delay == first_delay);
  end

  // idle decoder
  // it has no layer planned or generated and no slot in flight
  always @* begin
    if (!first_busy) begin
      assert (!first_planning);
      assert (!first_generating);
      assert (first_generate_position == 3'd0);
      assert (first_stage_valid == 13'd0);
      assert (first_stage_first == 11'd0);
      assert (first_stage_last == 3'd0);
      assert (first_stage_end_iteration == 12'd0);
      assert (!first_message_load);
      assert (!first_message_deferred);
      assert (!first_layer_read);
      assert (!first_issue_valid);
      assert (!first_issue_first);
      assert (!first_issue_last);
      assert (!first_issue_end_iteration);
      assert (!first_parity_contribution);
      assert (!first_dirty);
      assert (!first_iteration_end_held);
    end
  end

  // outputs
  always @* begin
    assert (first_busy == second_busy);
    assert (first_slice_done == second_slice_done);
    assert (first_slice_failed == second_slice_failed);
    assert (first_slice_iterations == second_slice_iterations);
    assert (first_writeback_cycles == second_writeback_cycles);
    assert (first_post0_ce == second_post0_ce);
    assert (first_post0_we == second_post0_we);
    assert (first_post0_addr == second_post0_addr);
    assert (first_post0_wdata == second_post0_wdata);
    assert (first_post1_ce == second_post1_ce);
    assert (first_post1_we == second_post1_we);
    assert (first_post1_addr == second_post1_addr);
    assert (first_post1_wdata == second_post1_wdata);
    assert (first_msg_ce == second_msg_ce);
    assert (first_msg_we == second_msg_we);
    assert (first_msg_addr == second_msg_addr);
    assert (first_msg_wdata == second_msg_wdata);
    assert (first_synd_ce == second_synd_ce);
    assert (first_synd_addr == second_synd_addr);
    assert (first_base_ce == second_base_ce);
    assert (first_base_addr == second_base_addr);
    assert (first_dec_we == second_dec_we);
    assert (first_dec_addr == second_dec_addr);
    assert (first_dec_wdata == second_dec_wdata);
  end

  // state
  // the extra flush restarts since_launch, which only a launch after the
  // first of a slice reads, and clears iteration_clean_held for one cycle
  // of an idle decoder
  always @* begin
    assert (first_first_layer_held == second_first_layer_held);
    assert (first_layer_count_held == second_layer_count_held);
    assert (first_limit_held == second_limit_held);
    assert (first_early_stop_held == second_early_stop_held);
    assert (first_iterations_run == second_iterations_run);
    assert (first_final_iteration == second_final_iteration);
    assert (first_planning == second_planning);
    assert (first_phase == second_phase);
    assert (first_plan_layer == second_plan_layer);
    assert (first_plan_iteration == second_plan_iteration);
    assert (first_plan_first == second_plan_first);
    assert (first_layer_slot_valid == second_layer_slot_valid);
    assert (first_layer_column == second_layer_column);
    assert (first_layer_shift == second_layer_shift);
    assert (first_layer_position == second_layer_position);
    assert (first_older_valid == second_older_valid);
    assert (first_older_column == second_older_column);
    assert (first_older_ready == second_older_ready);
    assert (first_slot_valid == second_slot_valid);
    assert (first_slot_column == second_slot_column);
    assert (first_slot_shift == second_slot_shift);
    assert (first_slot_ready == second_slot_ready);
    assert (first_slot_pending == second_slot_pending);
    assert (first_slot_position == second_slot_position);
    assert (first_gap == second_gap);
    assert (first_layer_index_held == second_layer_index_held);
    assert (first_layer_zero_held == second_layer_zero_held);
    assert (first_layer_last_held == second_layer_last_held);
    assert (first_generating == second_generating);
    assert (first_generate_position == second_generate_position);
    assert (first_layer_read == second_layer_read);
    assert (first_issue_valid == second_issue_valid);
    assert (first_issue_first == second_issue_first);
    assert (first_issue_last == second_issue_last);
    assert (first_issue_end_iteration == second_issue_end_iteration);
    assert (first_issue_column == second_issue_column);
    assert (first_issue_shift == second_issue_shift);
    assert (first_issue_slot == second_issue_slot);
    assert (first_slice_done == second_slice_done);
    assert (first_slice_failed == second_slice_failed);
    assert (first_slice_iterations == second_slice_iterations);
    assert (first_message_load == second_message_load);
    assert (first_message_zero == second_message_zero);
    assert (first_message_deferred == second_message_deferred);
    assert (first_finding_layer == second_finding_layer);
    assert (first_parity_contribution == second_parity_contribution);
    assert (first_dirty == second_dirty);
    assert (first_iteration_end_held == second_iteration_end_held);
    assert (first_now == second_now);
    assert (first_slice_index_held == second_slice_index_held);
    assert (first_read_data == second_read_data);
    assert (first_bank_table == second_bank_table);
    assert (first_read_bank_hold == second_read_bank_hold);
    assert (first_stage_valid == second_stage_valid);
    assert (first_stage_first == second_stage_first);
    assert (first_stage_last == second_stage_last);
    assert (first_stage_end_iteration == second_stage_end_iteration);
    assert (first_stage_column == second_stage_column);
    assert (first_stage_shift == second_stage_shift);
    assert (first_stage_slot == second_stage_slot);
    assert (first_stage_stamp == second_stage_stamp);
    if (first_busy) begin
      assert (first_iteration_clean_held == second_iteration_clean_held);
    end
    if (first_planning & !first_plan_first) begin
      assert (first_since_launch == second_since_launch);
    end
`ifdef WRONG
    assert (first_since_launch == second_since_launch);
`endif
  end

endmodule
