module ldpc_decoder (
    input clk,
    input rst,
    input port_rst,
    input scan_en,

    input slice_start,
    input [1:0] slice_index,
    input [5:0] first_layer,
    input [6:0] layer_count,
    input [4:0] iteration_limit,
    input early_stop,
    input abort,

    output busy,
    output slice_done,
    output slice_failed,
    output [4:0] slice_iterations,
    output reg [4:0] writeback_cycles,

    input demap_valid,
    input [5:0] demap_column,
    input [255:0] demap_data,

    output post0_ce,
    output post0_we,
    output [5:0] post0_addr,
    output [255:0] post0_wdata,
    input [255:0] post0_rdata,

    output post1_ce,
    output post1_we,
    output [5:0] post1_addr,
    output [255:0] post1_wdata,
    input [255:0] post1_rdata,

    output msg_ce,
    output msg_we,
    output [5:0] msg_addr,
    output [767:0] msg_wdata,
    input [767:0] msg_rdata,

    output synd_ce,
    output [7:0] synd_addr,
    input [31:0] synd_rdata,

    output base_ce,
    output [7:0] base_addr,
    input [31:0] base_rdata,

    output dec_we,
    output [7:0] dec_addr,
    output [31:0] dec_wdata
);

reg [1:0] slice_index_held;

always @(posedge clk) begin
    if (slice_start)
        slice_index_held <= slice_index;
end

// sequencer
wire flush;
wire iteration_end;
wire iteration_clean;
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
    .port_rst(port_rst),
    .slice_start(slice_start),
    .first_layer(first_layer),
    .layer_count(layer_count),
    .iteration_limit(iteration_limit),
    .early_stop(early_stop),
    .abort(abort),
    .busy(busy),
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

// datapath clock
wire datapath_clk;

clock_gate u_datapath_gate (
    .clk(clk),
    .enable(busy | rst),
    .test_enable(scan_en),
    .gated_clk(datapath_clk)
);

// slot pipeline, stage k holds the slot in its cycle k, and first and last mark a layer's positions 0 and 7
reg [4:0] now;

always @(posedge clk) begin
    if (rst)
        now <= 5'd0;
    else
        now <= now + 5'd1;
end

reg [13:1] stage_valid;
reg [11:1] stage_first;
reg [3:1] stage_last;
reg [12:1] stage_end_iteration;

always @(posedge clk) begin
    if (rst || flush) begin
        stage_valid <= 13'd0;
        stage_first <= 11'd0;
        stage_last <= 3'd0;
        stage_end_iteration <= 12'd0;
    end else begin
        stage_valid <= {stage_valid[12:1], issue_valid};
        stage_first <= {stage_first[10:1], issue_first};
        stage_last <= {stage_last[2:1], issue_last};
        stage_end_iteration <= {stage_end_iteration[11:1], issue_end_iteration};
    end
end

reg [5:0] stage_column [1:13];
reg [4:0] stage_shift [1:13];
reg [2:0] stage_slot [1:13];
reg [4:0] stage_stamp [1:13];

genvar k;
generate
    for (k = 1; k <= 13; k = k + 1) begin : g_stage
        if (k == 1) begin : g_entry
            always @(posedge datapath_clk) begin
                stage_column[k] <= issue_column;
                stage_shift[k] <= issue_shift;
                stage_slot[k] <= issue_slot;
                stage_stamp[k] <= now;
            end
        end else begin : g_shift
            always @(posedge datapath_clk) begin
                stage_column[k] <= stage_column[k - 1];
                stage_shift[k] <= stage_shift[k - 1];
                stage_slot[k] <= stage_slot[k - 1];
                stage_stamp[k] <= stage_stamp[k - 1];
            end
        end
    end
endgenerate

// posterior read and write
wire [255:0] read_data;
wire [255:0] write_data;

posterior_store u_posterior_store (
    .clk(clk),
    .rst(rst),
    .port_rst(port_rst),
    .read_valid(issue_valid),
    .read_column(issue_column),
    .read_data(read_data),
    .write_valid(stage_valid[13]),
    .write_column(stage_column[13]),
    .write_data(write_data),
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
    .post1_rdata(post1_rdata)
);

wire [255:0] rotated;

circulant_rotator #(
    .BACKWARD(0)
) u_forward_rotator (
    .clk(datapath_clk),
    .shift(stage_shift[1]),
    .data_in(read_data),
    .data_out(rotated)
);

// layer message and syndrome, read in the cycle before the layer's first position
wire message_read = layer_read & ~layer_zero;
reg message_load;
reg message_zero;

always @(posedge clk) begin
    if (rst || flush)
        message_load <= 1'b0;
    else
        message_load <= layer_read;
end

always @(posedge datapath_clk) begin
    if (message_load)
        message_zero <= layer_zero;
end

// check units
wire [255:0] updated;
wire [31:0] changed;
wire [31:0] parity_failed;
wire [767:0] message_out;

genvar row;
generate
    for (row = 0; row < 32; row = row + 1) begin : g_row
        check_unit u_check (
            .clk(datapath_clk),
            .message_load(message_load),
            .message_in(msg_rdata[24 * row +: 21]),
            .syndrome_in(synd_rdata[row]),
            .message_zero(message_zero),
            .read_slot(stage_slot[1]),
            .posterior(rotated[8 * row +: 8]),
            .find_valid(stage_valid[3]),
            .find_first(stage_first[3]),
            .find_last(stage_last[3]),
            .find_slot(stage_slot[3]),
            .update_slot(stage_slot[10]),
            .posterior_new(updated[8 * row +: 8]),
            .sign_changed(changed[row]),
            .message_out(message_out[24 * row +: 24]),
            .parity_failed(parity_failed[row])
        );
    end
endgenerate

circulant_rotator #(
    .BACKWARD(1)
) u_back_rotator (
    .clk(datapath_clk),
    .shift(stage_shift[12]),
    .data_in(updated),
    .data_out(write_data)
);

// message write, one cycle late when it meets the next layer's read
// a cancelled speculative layer may still write its word before the flush, which is harmless
// because iteration 0 of every slice reads its messages as zero
reg [5:0] finding_layer;

always @(posedge datapath_clk) begin
    if (stage_first[3])
        finding_layer <= layer_index;
end

wire message_ready = stage_first[11];
reg message_deferred;

always @(posedge clk) begin
    if (rst || flush)
        message_deferred <= 1'b0;
    else
        message_deferred <= message_ready & message_read;
end

wire message_write = (message_ready & ~message_read) | message_deferred;

assign msg_ce = message_read | message_write;
assign msg_we = message_write;
assign msg_addr = message_write ? finding_layer : layer_index;
assign msg_wdata = message_out;

assign synd_ce = layer_read;
assign synd_addr = {slice_index_held, layer_index};

// clean iteration: parities as read and no hard-decision change
reg parity_contribution;
reg dirty;
reg iteration_end_held;
reg iteration_clean_held;

wire change_contribution = stage_valid[12] & (changed != 32'd0);
wire contribution = change_contribution | parity_contribution;
wire closing = stage_end_iteration[12];

always @(posedge clk) begin
    if (rst || flush || slice_start) begin
        parity_contribution <= 1'b0;
        dirty <= 1'b0;
        iteration_end_held <= 1'b0;
        iteration_clean_held <= 1'b0;
    end else begin
        parity_contribution <= message_ready & (parity_failed != 32'd0);
        iteration_end_held <= closing;
        iteration_clean_held <= ~(dirty | contribution);
        if (closing)
            dirty <= 1'b0;
        else if (contribution)
            dirty <= 1'b1;
    end
end

assign iteration_end = iteration_end_held;
assign iteration_clean = iteration_clean_held;

// decisions
genvar bit_index;
generate
    for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : g_decision
        assign dec_wdata[bit_index] = write_data[8 * bit_index + 7];
    end
endgenerate

assign dec_we = stage_valid[13];
assign dec_addr = {slice_index_held, stage_column[13]};

// read-to-write distance, counted in cycles from the read to the edge of the write
wire [4:0] distance = now - stage_stamp[13] + 5'd1;

always @(posedge clk) begin
    if (rst)
        writeback_cycles <= 5'd0;
    else if (stage_valid[13] && distance > writeback_cycles)
        writeback_cycles <= distance;
end

always @(posedge clk) begin
    if (!rst && !port_rst) begin
        if (stage_valid[13])
            assert (distance <= 5'd15);
        assert (!(message_ready && message_deferred));
        assert (!(message_write && message_read));
    end
end

endmodule
