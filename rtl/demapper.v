module demapper #(
  parameter LANES = 4
) (
  input clk,
  input rst,
  input scan_en,
  input start,
  input [1:0] start_slice,
  input abort,
  output reg busy,
  output reg done,
  input [239:0] thresholds,
  input [169:0] knots,
  input [2:0] dshift,
  output quad_ce,
  output [7:0] quad_addr,
  input [127:0] quad_rdata,
  output dec_ce,
  output dec_we,
  output [7:0] dec_addr,
  output [31:0] dec_wdata,
  input [31:0] dec_rdata,
  output reg demap_valid,
  output reg [5:0] demap_column,
  output [255:0] demap_data
);

  localparam STEPS_PER_WORD = 8 / LANES;
  localparam PERIOD = 32 / LANES;
  localparam STEP_BITS = (LANES == 2) ? 4 : (LANES == 4) ? 3 : 2;
  localparam LANE_STAGES = 7;

  always @(posedge clk) begin
    assert (LANES == 2 || LANES == 4 || LANES == 8);
  end

  wire datapath_clk;

  clock_gate u_datapath_gate (
    .clk(clk),
    .enable(busy | rst),
    .test_enable(scan_en),
    .gated_clk(datapath_clk)
  );

  // fetch sequence
  // period 0 only fetches the decisions of column 0. Period p then fetches
  // the decisions of column p and the quadratures of column p-1.
  reg fetching;
  reg [6:0] period;
  reg [STEP_BITS-1:0] step;
  reg [1:0] slice;
  reg pending;
  reg [5:0] pending_column;
  reg [31:0] pending_word;

  wire last_step = (step == PERIOD - 1);
  wire column_active = fetching & (period != 7'd0);
  wire decided_read = fetching & !period[6] & (step < slice);
  wire quad_read = column_active & ((step % STEPS_PER_WORD) == 0);
  wire [5:0] read_column = period[5:0] - 6'd1;
  wire write_now = pending & !decided_read;
  wire last_write = write_now & (pending_column == 6'd63);

  assign quad_ce = quad_read;
  assign quad_addr = {read_column, step[STEP_BITS-1 -: 2]};
  assign dec_ce = decided_read | write_now;
  assign dec_we = write_now;
  assign dec_addr = decided_read ? {step[1:0], period[5:0]} : {slice, pending_column};
  assign dec_wdata = pending_word;

  // control pipeline
  reg decided_capture;
  reg word_capture;
  reg column_switch;
  reg early_valid;
  reg lane_valid;
  reg [LANE_STAGES-1:0] output_valid;
  reg [LANE_STAGES-1:0] output_last;

  reg [1:0] read_index;
  reg [STEP_BITS-1:0] early_step;
  reg [STEP_BITS-1:0] lane_step;

  wire result_valid = output_valid[LANE_STAGES-1];
  wire result_last = output_last[LANE_STAGES-1];

  always @(posedge clk) begin
    if (rst | abort) begin
      busy <= 1'b0;
      done <= 1'b0;
      fetching <= 1'b0;
      period <= 7'd0;
      step <= {STEP_BITS{1'b0}};
      decided_capture <= 1'b0;
      word_capture <= 1'b0;
      column_switch <= 1'b0;
      early_valid <= 1'b0;
      lane_valid <= 1'b0;
      output_valid <= {LANE_STAGES{1'b0}};
      output_last <= {LANE_STAGES{1'b0}};
      demap_valid <= 1'b0;
      demap_column <= 6'd0;
      pending <= 1'b0;
    end else begin
      done <= last_write;
      if (start & !busy) begin
        busy <= 1'b1;
        fetching <= 1'b1;
        period <= 7'd0;
        step <= {STEP_BITS{1'b0}};
        demap_column <= 6'd0;
      end else begin
        if (last_write) begin
          busy <= 1'b0;
        end
        if (fetching & last_step) begin
          step <= {STEP_BITS{1'b0}};
          period <= period + 7'd1;
        end else if (fetching) begin
          step <= step + 1'b1;
        end
        if (fetching & last_step & period[6]) begin
          fetching <= 1'b0;
        end
        if (demap_valid) begin
          demap_column <= demap_column + 6'd1;
        end
      end
      decided_capture <= decided_read;
      word_capture <= quad_read;
      column_switch <= column_active & (step == 0);
      early_valid <= column_active;
      lane_valid <= early_valid;
      output_valid <= {output_valid[LANE_STAGES-2:0], lane_valid};
      output_last <= {output_last[LANE_STAGES-2:0], lane_valid & (lane_step == PERIOD - 1)};
      demap_valid <= result_valid & result_last;
      if (demap_valid) begin
        pending <= 1'b1;
      end else if (write_now) begin
        pending <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (start & !busy) begin
      slice <= start_slice;
    end
  end

  // fetched words
  reg [127:0] word;
  reg [95:0] next_decided;
  reg [95:0] current_decided;

  always @(posedge datapath_clk) begin
    read_index <= step[1:0];
    early_step <= step;
    lane_step <= early_step;
    if (word_capture) begin
      word <= quad_rdata;
    end
    if (decided_capture & (read_index == 2'd0)) begin
      next_decided[31:0] <= dec_rdata;
    end
    if (decided_capture & (read_index == 2'd1)) begin
      next_decided[63:32] <= dec_rdata;
    end
    if (decided_capture & (read_index == 2'd2)) begin
      next_decided[95:64] <= dec_rdata;
    end
    if (column_switch) begin
      current_decided <= next_decided;
    end
  end

  // knot steps
  wire [175:0] knot_step;

  genvar k;
  generate
    for (k = 0; k < 16; k = k + 1) begin : segment
      assign knot_step[11*k +: 11] = {1'b0, knots[10*(k+1) +: 10]} - {1'b0, knots[10*k +: 10]};
    end
  endgenerate

  reg [175:0] slopes;

  always @(posedge datapath_clk) begin
    slopes <= knot_step;
  end

  // lanes
  wire [8*LANES-1:0] lane_likelihood;
  wire [LANES-1:0] lane_decision;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
      wire [4:0] position = lane_step * LANES + lane;
      wire [15:0] quadrature = word[16*position[2:0] +: 16];
      wire [2:0] decided = {current_decided[64 + position], current_decided[32 + position], current_decided[position]};
      wire [6:0] likelihood;

      demap_lane u_lane (
        .clk(datapath_clk),
        .slice(slice),
        .quadrature(quadrature),
        .decided(decided),
        .thresholds(thresholds),
        .dshift(dshift),
        .knots(knots),
        .slopes(slopes),
        .likelihood(likelihood),
        .decision(lane_decision[lane])
      );

      assign lane_likelihood[8*lane +: 8] = {likelihood[6], likelihood};
    end
  endgenerate

  // column assembly
  reg [255:0] assembly;
  reg [31:0] decisions;

  // the assembly shifts on every datapath clock. Only the cycle marked by
  // demap_valid holds a complete column, so the shift needs no enable.
  always @(posedge datapath_clk) begin
    assembly <= {lane_likelihood, assembly[255:8*LANES]};
    decisions <= {lane_decision, decisions[31:LANES]};
    if (demap_valid) begin
      pending_word <= decisions;
      pending_column <= demap_column;
    end
  end

  assign demap_data = assembly;

endmodule
