module check_unit (
    input clk,

    input message_load,
    input [20:0] message_in,
    input syndrome_in,

    input message_zero,
    input [2:0] read_slot,

    input [7:0] posterior,

    input find_valid,
    input find_first,
    input find_last,
    input [2:0] find_slot,

    input [2:0] update_slot,
    output reg [7:0] posterior_new,
    output reg sign_changed,

    output [23:0] message_out,
    output parity_failed
);

// message word {3'b0, signs[7:0], idx[2:0], min2[4:0], min1[4:0]}, sign of slot j in bit 13+j
reg [20:0] message;
reg syndrome;

always @(posedge clk) begin
    if (message_load) begin
        message <= message_in;
        syndrome <= syndrome_in;
    end
end

// old message of the slot
wire [4:0] old_min1 = message[4:0];
wire [4:0] old_min2 = message[9:5];
wire [2:0] old_index = message[12:10];
wire [7:0] old_signs = message[20:13];
wire [4:0] old_selected = (read_slot == old_index) ? old_min2 : old_min1;
wire [4:0] old_offset = (old_selected == 5'd0) ? 5'd0 : old_selected - 5'd1;

reg old_sign;
reg [4:0] old_magnitude;

always @(posedge clk) begin
    old_sign <= old_signs[read_slot] & ~message_zero;
    old_magnitude <= message_zero ? 5'd0 : old_offset;
end

// q = p - r_old, saturated
wire [8:0] posterior_wide = {posterior[7], posterior};
wire [8:0] old_wide = {4'd0, old_magnitude};
wire [8:0] difference = old_sign ? posterior_wide + old_wide : posterior_wide - old_wide;
wire [8:0] negated = old_sign ? 9'd0 - posterior_wide - old_wide : old_wide - posterior_wide;
wire difference_high = ~difference[8] & (difference[7:0] > 8'd127);
wire difference_low = difference[8] & (difference[7:0] < 8'd129);
wire [7:0] q_value = difference_high ? 8'd127 : (difference_low ? 8'd129 : difference[7:0]);
wire [8:0] absolute = difference[8] ? negated : difference;
wire [4:0] q_limited = (absolute[8:5] != 4'd0) ? 5'd31 : absolute[4:0];

reg [7:0] q_delay [0:8];
reg posterior_sign_delay [0:8];
reg [4:0] q_magnitude;

always @(posedge clk) begin
    q_delay[0] <= q_value;
    posterior_sign_delay[0] <= posterior[7];
    q_magnitude <= q_limited;
end

genvar stage;
generate
    for (stage = 1; stage < 9; stage = stage + 1) begin : g_delay
        always @(posedge clk) begin
            q_delay[stage] <= q_delay[stage - 1];
            posterior_sign_delay[stage] <= posterior_sign_delay[stage - 1];
        end
    end
endgenerate

// min finder
reg [4:0] min1;
reg [4:0] min2;
reg [2:0] min_index;
reg q_parity;
reg p_parity;
reg [7:0] q_signs;

wire [4:0] base_min1 = min1 | {5{find_first}};
wire [4:0] base_min2 = min2 | {5{find_first}};
wire [2:0] base_index = min_index | {3{find_first}};
wire base_q_parity = find_first ? syndrome : q_parity;
wire base_p_parity = find_first ? syndrome : p_parity;
wire [7:0] base_signs = find_first ? 8'd0 : q_signs;

wire q_sign = q_delay[0][7];
wire below_min1 = q_magnitude < base_min1;
wire equal_min1 = q_magnitude == base_min1;
wire lower_slot = find_slot < base_index;
wire take_min1 = find_valid & (below_min1 | (equal_min1 & lower_slot));
wire take_min2 = find_valid & (q_magnitude < base_min2);

wire [4:0] next_min1 = take_min1 ? q_magnitude : base_min1;
wire [4:0] next_min2 = take_min1 ? base_min1 : (take_min2 ? q_magnitude : base_min2);
wire [2:0] next_index = take_min1 ? find_slot : base_index;
wire next_q_parity = base_q_parity ^ (find_valid & q_sign);
wire next_p_parity = base_p_parity ^ (find_valid & posterior_sign_delay[0]);
wire [7:0] slot_bit = 8'd1 << find_slot;
wire [7:0] next_signs = (find_valid & q_sign) ? base_signs | slot_bit : base_signs;

always @(posedge clk) begin
    min1 <= next_min1;
    min2 <= next_min2;
    min_index <= next_index;
    q_parity <= next_q_parity;
    p_parity <= next_p_parity;
    q_signs <= next_signs;
end

// finished row, held while the layer leaves the delay line
reg [4:0] final_min1;
reg [4:0] final_min2;
reg [2:0] final_index;
reg final_q_parity;
reg final_p_parity;
reg [7:0] final_signs;

always @(posedge clk) begin
    if (find_last) begin
        final_min1 <= next_min1;
        final_min2 <= next_min2;
        final_index <= next_index;
        final_q_parity <= next_q_parity;
        final_p_parity <= next_p_parity;
        final_signs <= next_signs;
    end
end

wire [4:0] final_offset1 = (final_min1 == 5'd0) ? 5'd0 : final_min1 - 5'd1;
wire [4:0] final_offset2 = (final_min2 == 5'd0) ? 5'd0 : final_min2 - 5'd1;

// signs of empty slots hold the row parity and are never read
assign message_out = {3'd0, final_signs ^ {8{final_q_parity}}, final_index, final_min2, final_min1};
assign parity_failed = final_p_parity;

// the slot is matched against the index one cycle ahead, taking the index of a row that finishes now
wire [2:0] current_index = find_last ? next_index : final_index;
reg update_is_index;

always @(posedge clk) begin
    update_is_index <= update_slot == current_index;
end

// r_new and p_new
wire [7:0] q_old = q_delay[8];
wire [4:0] new_offset = update_is_index ? final_offset2 : final_offset1;
wire new_sign = final_q_parity ^ q_old[7];
wire [8:0] q_wide = {q_old[7], q_old};
wire [8:0] new_wide = {4'd0, new_offset};
wire [8:0] sum = new_sign ? q_wide - new_wide : q_wide + new_wide;
wire sum_high = ~sum[8] & (sum[7:0] > 8'd127);
wire sum_low = sum[8] & (sum[7:0] < 8'd129);
wire [7:0] p_value = sum_high ? 8'd127 : (sum_low ? 8'd129 : sum[7:0]);

always @(posedge clk) begin
    posterior_new <= p_value;
    sign_changed <= p_value[7] ^ posterior_sign_delay[8];
end

endmodule
