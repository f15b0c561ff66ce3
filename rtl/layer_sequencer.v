module layer_sequencer (
    input clk,
    input rst,
    input port_rst,

    input slice_start,
    input [5:0] first_layer,
    input [6:0] layer_count,
    input [4:0] iteration_limit,
    input early_stop,
    input abort,

    output reg busy,
    output reg slice_done,
    output reg slice_failed,
    output reg [4:0] slice_iterations,

    input iteration_end,
    input iteration_clean,
    output flush,

    output base_ce,
    output [7:0] base_addr,
    input [31:0] base_rdata,

    output reg layer_read,
    output [5:0] layer_index,
    output layer_zero,

    output reg issue_valid,
    output reg issue_first,
    output reg issue_last,
    output reg issue_end_iteration,
    output reg [5:0] issue_column,
    output reg [4:0] issue_shift,
    output reg [2:0] issue_slot
);

// slice parameters
reg [5:0] first_layer_held;
reg [6:0] layer_count_held;
reg [4:0] limit_held;
reg early_stop_held;

always @(posedge clk) begin
    if (slice_start) begin
        first_layer_held <= first_layer;
        layer_count_held <= layer_count;
        limit_held <= iteration_limit;
        early_stop_held <= early_stop;
    end
end

// slice end
reg [4:0] iterations_run;
reg final_iteration;
wire finishing = busy & iteration_end & ((iteration_clean & early_stop_held) | final_iteration);

// in-flight writes are cancelled on abort, and speculative ones when the slice ends
assign flush = abort | finishing;

always @(posedge clk) begin
    if (rst) begin
        busy <= 1'b0;
        slice_done <= 1'b0;
        slice_failed <= 1'b0;
        slice_iterations <= 5'd0;
        iterations_run <= 5'd0;
        final_iteration <= 1'b0;
    end else begin
        slice_done <= finishing;
        if (slice_start) begin
            busy <= 1'b1;
            iterations_run <= 5'd0;
            final_iteration <= iteration_limit == 5'd1;
        end else if (flush) begin
            busy <= 1'b0;
        end else if (busy && iteration_end) begin
            iterations_run <= iterations_run + 5'd1;
            final_iteration <= (iterations_run + 5'd2) == limit_held;
        end
        if (finishing) begin
            slice_failed <= ~iteration_clean;
            slice_iterations <= iterations_run + 5'd1;
        end
    end
end

// planner: base reads in phases 0 to 3, look-up in 1 to 4, positions in 5, start delay in 6, launch in 7
reg planning;
reg [2:0] phase;
reg [5:0] plan_layer;
reg [4:0] plan_iteration;
reg plan_first;

wire [5:0] base_row = first_layer_held + plan_layer;

assign base_ce = planning & ~phase[2];
assign base_addr = {base_row, phase[1:0]};

// the launched layer and the one before, with their ready time after the next layer's earliest start
reg [7:0] layer_slot_valid;
reg [47:0] layer_column;
reg [39:0] layer_shift;
reg [23:0] layer_position;
reg [7:0] older_valid;
reg [47:0] older_column;
reg [31:0] older_ready;

// look-up of the two slots of a base word
wire [1:0] word_index = phase[1:0] - 2'd1;
wire word_arrives = planning & (phase >= 3'd1) & (phase <= 3'd4);
reg [3:0] lookup_ready [0:1];

integer lane;
integer entry;
reg newest_hit;
reg older_hit;
reg [2:0] hit_position;
reg [3:0] hit_ready;
reg [5:0] lookup_column;

always @* begin
    for (lane = 0; lane < 2; lane = lane + 1) begin
        lookup_column = base_rdata[16 * lane + 8 +: 6];
        newest_hit = 1'b0;
        older_hit = 1'b0;
        hit_position = 3'd0;
        hit_ready = 4'd0;
        for (entry = 0; entry < 8; entry = entry + 1) begin
            if (layer_slot_valid[entry] && layer_column[6 * entry +: 6] == lookup_column) begin
                newest_hit = 1'b1;
                hit_position = hit_position | layer_position[3 * entry +: 3];
            end
            if (older_valid[entry] && older_column[6 * entry +: 6] == lookup_column) begin
                older_hit = 1'b1;
                hit_ready = hit_ready | older_ready[4 * entry +: 4];
            end
        end
        if (newest_hit)
            lookup_ready[lane] = {1'b0, hit_position} + 4'd6;
        else if (older_hit)
            lookup_ready[lane] = hit_ready;
        else
            lookup_ready[lane] = 4'd0;
    end
end

reg [7:0] slot_valid;
reg [47:0] slot_column;
reg [39:0] slot_shift;
reg [31:0] slot_ready;

integer load_slot;

always @(posedge clk) begin
    for (load_slot = 0; load_slot < 8; load_slot = load_slot + 1) begin
        if (word_arrives && word_index == load_slot[2:1]) begin
            slot_valid[load_slot] <= base_rdata[16 * (load_slot % 2) + 15];
            slot_column[6 * load_slot +: 6] <= base_rdata[16 * (load_slot % 2) + 8 +: 6];
            slot_shift[5 * load_slot +: 5] <= base_rdata[16 * (load_slot % 2) +: 5];
            slot_ready[4 * load_slot +: 4] <= lookup_ready[load_slot % 2];
        end
    end
end

// positions: free slots from 0 up in slot order, pending ones last in order of ready time
reg [7:0] pending;
reg [7:0] free;
reg [3:0] pending_count;
reg [2:0] free_before;
reg [2:0] rank;
reg [23:0] position_next;
integer slot;
integer other;

always @* begin
    for (slot = 0; slot < 8; slot = slot + 1) begin
        pending[slot] = slot_valid[slot] & (slot_ready[4 * slot +: 4] != 4'd0);
        free[slot] = slot_valid[slot] & (slot_ready[4 * slot +: 4] == 4'd0);
    end
    pending_count = 4'd0;
    for (slot = 0; slot < 8; slot = slot + 1)
        pending_count = pending_count + {3'd0, pending[slot]};
    for (slot = 0; slot < 8; slot = slot + 1) begin
        free_before = 3'd0;
        rank = 3'd0;
        for (other = 0; other < 8; other = other + 1) begin
            if (other < slot && free[other])
                free_before = free_before + 3'd1;
            if (pending[other] && slot_ready[4 * other +: 4] < slot_ready[4 * slot +: 4])
                rank = rank + 3'd1;
        end
        if (pending[slot])
            position_next[3 * slot +: 3] = rank - pending_count[2:0];
        else
            position_next[3 * slot +: 3] = free_before;
    end
end

reg [7:0] slot_pending;
reg [23:0] slot_position;

always @(posedge clk) begin
    if (phase == 3'd5) begin
        slot_pending <= pending;
        slot_position <= position_next;
    end
end

// start delay after the earliest start, as a tree of maxima
reg [3:0] lateness [0:7];
reg [4:0] difference;
integer late_slot;

always @* begin
    for (late_slot = 0; late_slot < 8; late_slot = late_slot + 1) begin
        difference = {1'b0, slot_ready[4 * late_slot +: 4]} - {2'b0, slot_position[3 * late_slot +: 3]};
        if (slot_pending[late_slot] && !difference[4])
            lateness[late_slot] = difference[3:0];
        else
            lateness[late_slot] = 4'd0;
    end
end

wire [3:0] late01 = (lateness[0] > lateness[1]) ? lateness[0] : lateness[1];
wire [3:0] late23 = (lateness[2] > lateness[3]) ? lateness[2] : lateness[3];
wire [3:0] late45 = (lateness[4] > lateness[5]) ? lateness[4] : lateness[5];
wire [3:0] late67 = (lateness[6] > lateness[7]) ? lateness[6] : lateness[7];
wire [3:0] late03 = (late01 > late23) ? late01 : late23;
wire [3:0] late47 = (late45 > late67) ? late45 : late67;
wire [3:0] delay = (late03 > late47) ? late03 : late47;
reg [3:0] gap;

always @(posedge clk) begin
    if (phase == 3'd6)
        gap <= 4'd8 + delay;
end

// launch: the planned layer moves to the issue side two cycles before its first position
reg [3:0] since_launch;
reg [5:0] layer_index_held;
reg layer_zero_held;
reg layer_last_held;
reg generating;
reg [2:0] generate_position;

integer older_entry;

wire planned = planning & (phase == 3'd7);
wire launch = planned & (plan_first | (since_launch + 4'd1 >= gap));
wire last_layer = {1'b0, plan_layer} == layer_count_held - 7'd1;
wire last_plan = last_layer & ((plan_iteration + 5'd1) == limit_held);

always @(posedge clk) begin
    if (rst) begin
        planning <= 1'b0;
        phase <= 3'd0;
    end else if (slice_start) begin
        planning <= 1'b1;
        phase <= 3'd0;
        plan_layer <= 6'd0;
        plan_iteration <= 5'd0;
        plan_first <= 1'b1;
    end else if (flush) begin
        planning <= 1'b0;
    end else if (launch) begin
        plan_first <= 1'b0;
        phase <= 3'd0;
        if (last_plan)
            planning <= 1'b0;
        if (last_layer) begin
            plan_layer <= 6'd0;
            plan_iteration <= plan_iteration + 5'd1;
        end else begin
            plan_layer <= plan_layer + 6'd1;
        end
    end else if (planning && phase != 3'd7) begin
        phase <= phase + 3'd1;
    end
end

// a launch in the cycle of a flush loads layers that are never issued
always @(posedge clk) begin
    if (slice_start) begin
        layer_slot_valid <= 8'd0;
        older_valid <= 8'd0;
    end else if (launch) begin
        for (older_entry = 0; older_entry < 8; older_entry = older_entry + 1) begin
            older_valid[older_entry] <= layer_slot_valid[older_entry] & ({1'b0, layer_position[3 * older_entry +: 3]} + 4'd6 > gap);
            older_ready[4 * older_entry +: 4] <= {1'b0, layer_position[3 * older_entry +: 3]} + 4'd6 - gap;
        end
        older_column <= layer_column;
        layer_slot_valid <= slot_valid;
        layer_column <= slot_column;
        layer_shift <= slot_shift;
        layer_position <= slot_position;
        layer_index_held <= plan_layer;
        layer_zero_held <= plan_iteration == 5'd0;
        layer_last_held <= last_layer;
    end
end

assign layer_index = layer_index_held;
assign layer_zero = layer_zero_held;

always @(posedge clk) begin
    if (rst || flush) begin
        since_launch <= 4'd0;
        layer_read <= 1'b0;
        generating <= 1'b0;
        generate_position <= 3'd0;
    end else begin
        layer_read <= launch;
        if (launch)
            since_launch <= 4'd0;
        else if (since_launch != 4'd15)
            since_launch <= since_launch + 4'd1;
        if (launch) begin
            generating <= 1'b1;
            generate_position <= 3'd0;
        end else if (generating) begin
            generate_position <= generate_position + 3'd1;
            if (generate_position == 3'd7)
                generating <= 1'b0;
        end
    end
end

// slot at the current position
reg [7:0] position_match;
reg [5:0] match_column;
reg [4:0] match_shift;
reg [2:0] match_slot;
integer candidate;

always @* begin
    match_column = 6'd0;
    match_shift = 5'd0;
    match_slot = 3'd0;
    for (candidate = 0; candidate < 8; candidate = candidate + 1) begin
        position_match[candidate] = layer_slot_valid[candidate] & (layer_position[3 * candidate +: 3] == generate_position);
        if (position_match[candidate]) begin
            match_column = match_column | layer_column[6 * candidate +: 6];
            match_shift = match_shift | layer_shift[5 * candidate +: 5];
            match_slot = match_slot | candidate[2:0];
        end
    end
end

always @(posedge clk) begin
    if (rst || flush) begin
        issue_valid <= 1'b0;
        issue_first <= 1'b0;
        issue_last <= 1'b0;
        issue_end_iteration <= 1'b0;
    end else begin
        issue_valid <= generating & (position_match != 8'd0);
        issue_first <= generating & (generate_position == 3'd0);
        issue_last <= generating & (generate_position == 3'd7);
        issue_end_iteration <= generating & (generate_position == 3'd7) & layer_last_held;
    end
end

always @(posedge clk) begin
    issue_column <= match_column;
    issue_shift <= match_shift;
    issue_slot <= match_slot;
end

always @(posedge clk) begin
    if (!rst && !port_rst) begin
        assert (!(slice_start && busy));
        if (planning && phase == 3'd6)
            assert (delay <= 4'd7);
        if (launch && !plan_first)
            assert (since_launch + 4'd1 == gap);
        if (launch && !plan_first)
            assert (since_launch <= 4'd14);
    end
end

endmodule
