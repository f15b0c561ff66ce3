module decoder_slots (
  input free_rst,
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
    .abort(abort),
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

  // sequencer outputs, cut in both copies
  wire first_sequencer_busy;
  wire second_sequencer_busy;
  wire first_sequencer_slice_done;
  wire second_sequencer_slice_done;
  wire first_sequencer_slice_failed;
  wire second_sequencer_slice_failed;
  wire [4:0] first_sequencer_slice_iterations;
  wire [4:0] second_sequencer_slice_iterations;
  wire first_sequencer_flush;
  wire second_sequencer_flush;
  wire first_sequencer_base_ce;
  wire second_sequencer_base_ce;
  wire [7:0] first_sequencer_base_addr;
  wire [7:0] second_sequencer_base_addr;
  wire first_sequencer_layer_read;
  wire second_sequencer_layer_read;
  wire [5:0] first_sequencer_layer_index;
  wire [5:0] second_sequencer_layer_index;
  wire first_sequencer_layer_zero;
  wire second_sequencer_layer_zero;
  wire first_sequencer_issue_valid;
  wire second_sequencer_issue_valid;
  wire first_sequencer_issue_first;
  wire second_sequencer_issue_first;
  wire first_sequencer_issue_last;
  wire second_sequencer_issue_last;
  wire first_sequencer_issue_end_iteration;
  wire second_sequencer_issue_end_iteration;
  wire [5:0] first_issue_column;
  wire [5:0] second_issue_column;
  wire [4:0] first_issue_shift;
  wire [4:0] second_issue_shift;
  wire [2:0] first_issue_slot;
  wire [2:0] second_issue_slot;

  // check unit and rotator outputs, cut in both copies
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

  // check unit and rotator inputs
  wire first_message_load;
  wire second_message_load;
  wire first_message_zero;
  wire second_message_zero;
  wire [255:0] first_read_data;
  wire [255:0] second_read_data;
  wire first_read_bank_hold;
  wire second_read_bank_hold;

  // decoder state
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
  wire [63:0] first_bank_table;
  wire [63:0] second_bank_table;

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

  // sequencer
  // its outputs are free, with the properties that the sequencer proof
  // shows: slots are issued only while busy, busy falls only at a flush or
  // reset, and every output changes only at a rising edge of clk
  wire [57:0] sequencer_outputs = {first_sequencer_busy, first_sequencer_slice_done, first_sequencer_slice_failed,
                                    first_sequencer_slice_iterations, first_sequencer_flush, first_sequencer_base_ce,
                                    first_sequencer_base_addr, first_sequencer_layer_read, first_sequencer_layer_index,
                                    first_sequencer_layer_zero, first_sequencer_issue_valid, first_sequencer_issue_first,
                                    first_sequencer_issue_last, first_sequencer_issue_end_iteration, first_issue_column,
                                    first_issue_shift, first_issue_slot, second_issue_column,
                                    second_issue_shift, second_issue_slot};
  reg [57:0] sequencer_outputs_before = 58'd0;
  reg last_busy = 1'b0;
  reg last_flush = 1'b0;

  always @($global_clock) begin
    sequencer_outputs_before <= sequencer_outputs;
  end

  always @(posedge clk) begin
    last_busy <= first_sequencer_busy;
    last_flush <= first_sequencer_flush | rst;
  end

  always @* begin
    if (!clk) begin
      assume (sequencer_outputs == sequencer_outputs_before);
    end
    if (first_sequencer_issue_valid | first_sequencer_issue_first | first_sequencer_issue_last | first_sequencer_issue_end_iteration) begin
      assume (first_sequencer_busy);
    end
    if (last_busy & !first_sequencer_busy) begin
      assume (last_flush);
    end
  end

  // second copy
  // it gets the first copy's sequencer outputs, except for the column,
  // shift and slot of a slot that is not valid. Its check units give the
  // first copy's message and parity, and the first copy's new posterior and
  // sign change of a valid slot, as the check unit proof shows. A rotator is
  // one register of a function of its inputs, so it gives the first copy's
  // output for a valid slot whose inputs were equal.
  always @* begin
    assume (second_sequencer_busy == first_sequencer_busy);
    assume (second_sequencer_slice_done == first_sequencer_slice_done);
    assume (second_sequencer_slice_failed == first_sequencer_slice_failed);
    assume (second_sequencer_slice_iterations == first_sequencer_slice_iterations);
    assume (second_sequencer_flush == first_sequencer_flush);
    assume (second_sequencer_base_ce == first_sequencer_base_ce);
    assume (second_sequencer_base_addr == first_sequencer_base_addr);
    assume (second_sequencer_layer_read == first_sequencer_layer_read);
    assume (second_sequencer_layer_index == first_sequencer_layer_index);
    assume (second_sequencer_layer_zero == first_sequencer_layer_zero);
    assume (second_sequencer_issue_valid == first_sequencer_issue_valid);
    assume (second_sequencer_issue_first == first_sequencer_issue_first);
    assume (second_sequencer_issue_last == first_sequencer_issue_last);
    assume (second_sequencer_issue_end_iteration == first_sequencer_issue_end_iteration);
    if (first_sequencer_issue_valid) begin
      assume (second_issue_column == first_issue_column);
      assume (second_issue_shift == first_issue_shift);
      assume (second_issue_slot == first_issue_slot);
    end
    assume (second_message_out == first_message_out);
    assume (second_parity_failed == first_parity_failed);
    if (first_stage_valid[2]) begin
      assume (second_rotated == first_rotated);
    end
    if (first_stage_valid[12]) begin
      assume (second_updated == first_updated);
      assume (second_changed == first_changed);
    end
    if (first_stage_valid[13]) begin
      assume (second_write_data == first_write_data);
    end
  end

  // check unit and rotator inputs
  // equal where the check unit proof and the rotators need them. The slot
  // pipeline holds valid slots only while the datapath clock runs.
  always @* begin
    if (first_stage_valid != 13'd0) begin
      assert (first_busy);
    end
    assert (first_message_load == second_message_load);
    assert (first_message_zero == second_message_zero);
    assert (first_stage_valid == second_stage_valid);
    assert (first_stage_first == second_stage_first);
    assert (first_stage_last == second_stage_last);
    assert (first_stage_end_iteration == second_stage_end_iteration);
    if (first_stage_valid[1]) begin
      assert (first_read_data == second_read_data);
      assert (first_read_bank_hold == second_read_bank_hold);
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
    assert (first_post1_ce == second_post1_ce);
    assert (first_post1_we == second_post1_we);
    assert (first_msg_ce == second_msg_ce);
    assert (first_msg_we == second_msg_we);
    assert (first_msg_addr == second_msg_addr);
    assert (first_msg_wdata == second_msg_wdata);
    assert (first_synd_ce == second_synd_ce);
    assert (first_synd_addr == second_synd_addr);
    assert (first_base_ce == second_base_ce);
    assert (first_base_addr == second_base_addr);
    assert (first_dec_we == second_dec_we);
    if (first_post0_ce) begin
      assert (first_post0_addr == second_post0_addr);
    end
    if (first_post0_we) begin
      assert (first_post0_wdata == second_post0_wdata);
    end
    if (first_post1_ce) begin
      assert (first_post1_addr == second_post1_addr);
    end
    if (first_post1_we) begin
      assert (first_post1_wdata == second_post1_wdata);
    end
    if (first_dec_we) begin
      assert (first_dec_addr == second_dec_addr);
      assert (first_dec_wdata == second_dec_wdata);
    end
  end

  // state
  // slot data are equal wherever the slot is valid
  integer k;

  always @* begin
    for (k = 1; k <= 13; k = k + 1) begin
      if (first_stage_valid[k]) begin
        assert (first_stage_column[6*k-6 +: 6] == second_stage_column[6*k-6 +: 6]);
        assert (first_stage_shift[5*k-5 +: 5] == second_stage_shift[5*k-5 +: 5]);
        assert (first_stage_slot[3*k-3 +: 3] == second_stage_slot[3*k-3 +: 3]);
      end
    end
    assert (first_stage_stamp == second_stage_stamp);
    assert (first_message_deferred == second_message_deferred);
    assert (first_finding_layer == second_finding_layer);
    assert (first_parity_contribution == second_parity_contribution);
    assert (first_dirty == second_dirty);
    assert (first_iteration_end_held == second_iteration_end_held);
    assert (first_iteration_clean_held == second_iteration_clean_held);
    assert (first_now == second_now);
    assert (first_slice_index_held == second_slice_index_held);
    assert (first_bank_table == second_bank_table);
`ifdef WRONG
    assert (first_stage_column[5:0] == second_stage_column[5:0]);
`endif
  end

endmodule
