module demap_lane (
  input clk,
  input [1:0] slice,
  input [15:0] quadrature,
  input [2:0] decided,
  input [239:0] thresholds,
  input [2:0] dshift,
  input [169:0] knots,
  input [175:0] slopes,
  output [6:0] likelihood,
  output decision
);

  genvar j;
  genvar v;

  // interval of the quadrature
  // the thresholds are non-decreasing, so the comparisons form a
  // thermometer code and the interval index is read straight from its edges.
  wire [15:1] above;

  generate
    for (j = 1; j < 16; j = j + 1) begin : compare
      assign above[j] = $signed(quadrature) >= $signed(thresholds[16*(j-1) +: 16]);
    end
  endgenerate

  wire [3:0] interval;

  assign interval[3] = above[8];
  assign interval[2] = above[12] | (above[4] & !above[8]);
  assign interval[1] = above[14] | (above[10] & !above[12]) | (above[6] & !above[8]) | (above[2] & !above[4]);
  assign interval[0] = above[15] | (above[13] & !above[14]) | (above[11] & !above[12]) | (above[9] & !above[10])
                     | (above[7] & !above[8]) | (above[5] & !above[6]) | (above[3] & !above[4]) | (above[1] & !above[2]);

  // nearest candidate intervals
  // for bit value v the candidates are the intervals k with k mod 2^(s+1)
  // equal to {v, decided}. The nearest one at or below the quadrature's own
  // interval and the nearest one above it hold the minimum distance.
  wire [3:0] low_mask = (slice == 2'd0) ? 4'd0 : (slice == 2'd1) ? 4'd1 : (slice == 2'd2) ? 4'd3 : 4'd7;
  wire [3:0] mask = {low_mask[2:0], 1'b1};
  wire [3:0] known = {1'b0, decided} & low_mask;
  wire [7:0] lower_index;
  wire [7:0] upper_index;
  wire [1:0] lower_valid;
  wire [1:0] upper_valid;
  wire [1:0] contained;

  generate
    for (v = 0; v < 2; v = v + 1) begin : candidate
      wire [3:0] residue = known | ((v == 1) ? (mask & ~low_mask) : 4'd0);
      wire [4:0] offset = {1'b0, interval} - {1'b0, residue};
      wire [4:0] rounded = offset + {1'b0, mask};
      wire [4:0] lower = (offset & ~{1'b0, mask}) | {1'b0, residue};
      wire [4:0] upper = (rounded & ~{1'b0, mask}) | {1'b0, residue};
      assign lower_index[4*v +: 4] = lower[3:0];
      assign upper_index[4*v +: 4] = upper[3:0];
      assign lower_valid[v] = !offset[4];
      assign upper_valid[v] = !upper[4];
      assign contained[v] = !offset[4] & ((offset[3:0] & mask) == 4'd0);
    end
  endgenerate

  reg [15:0] stage1_quadrature;
  reg [7:0] stage1_lower;
  reg [7:0] stage1_upper;
  reg [1:0] stage1_lower_valid;
  reg [1:0] stage1_upper_valid;
  reg [1:0] stage1_contained;

  always @(posedge clk) begin
    stage1_quadrature <= quadrature;
    stage1_lower <= lower_index;
    stage1_upper <= upper_index;
    stage1_lower_valid <= lower_valid;
    stage1_upper_valid <= upper_valid;
    stage1_contained <= contained;
  end

  // distances to the two candidates
  // a missing candidate reads as the largest distance, which never wins.
  wire [16:0] extended = {stage1_quadrature[15], stage1_quadrature};
  reg [63:0] bounds;
  integer k;

  always @* begin
    bounds = 64'd0;
    for (k = 0; k < 15; k = k + 1) begin
      bounds[15:0] = bounds[15:0] | (thresholds[16*k +: 16] & {16{stage1_lower[3:0] == k}});
      bounds[31:16] = bounds[31:16] | (thresholds[16*k +: 16] & {16{stage1_upper[3:0] == k + 1}});
      bounds[47:32] = bounds[47:32] | (thresholds[16*k +: 16] & {16{stage1_lower[7:4] == k}});
      bounds[63:48] = bounds[63:48] | (thresholds[16*k +: 16] & {16{stage1_upper[7:4] == k + 1}});
    end
  end

  wire [63:0] distance;

  generate
    for (v = 0; v < 2; v = v + 1) begin : measure
      wire [15:0] lower_bound = bounds[32*v +: 16];
      wire [15:0] upper_bound = bounds[32*v + 16 +: 16];
      wire [16:0] below = extended - {lower_bound[15], lower_bound};
      wire [16:0] beyond = {upper_bound[15], upper_bound} - extended;
      assign distance[32*v +: 16] = stage1_contained[v] ? 16'd0 : stage1_lower_valid[v] ? below[15:0] : 16'hffff;
      assign distance[32*v + 16 +: 16] = stage1_contained[v] ? 16'd0 : stage1_upper_valid[v] ? beyond[15:0] : 16'hffff;
    end
  endgenerate

  reg [63:0] stage2_distance;

  always @(posedge clk) begin
    stage2_distance <= distance;
  end

  // minimum, shift and clamp
  wire [23:0] index;

  generate
    for (v = 0; v < 2; v = v + 1) begin : scale
      wire [15:0] below = stage2_distance[32*v +: 16];
      wire [15:0] beyond = stage2_distance[32*v + 16 +: 16];
      wire [15:0] nearest = (beyond < below) ? beyond : below;
      wire [15:0] shifted = nearest >> dshift;
      assign index[12*v +: 12] = (shifted[15:12] != 4'd0) ? 12'hfff : shifted[11:0];
    end
  endgenerate

  reg [23:0] stage3_index;

  always @(posedge clk) begin
    stage3_index <= index;
  end

  // table look-up
  reg [19:0] knot;
  reg [21:0] slope;

  always @* begin
    knot = 20'd0;
    slope = 22'd0;
    for (k = 0; k < 16; k = k + 1) begin
      knot[9:0] = knot[9:0] | (knots[10*k +: 10] & {10{stage3_index[11:8] == k}});
      knot[19:10] = knot[19:10] | (knots[10*k +: 10] & {10{stage3_index[23:20] == k}});
      slope[10:0] = slope[10:0] | (slopes[11*k +: 11] & {11{stage3_index[11:8] == k}});
      slope[21:11] = slope[21:11] | (slopes[11*k +: 11] & {11{stage3_index[23:20] == k}});
    end
  end

  reg [19:0] stage4_knot;
  reg [21:0] stage4_slope;
  reg [15:0] stage4_fraction;

  always @(posedge clk) begin
    stage4_knot <= knot;
    stage4_slope <= slope;
    stage4_fraction <= {stage3_index[19:12], stage3_index[7:0]};
  end

  // slope times fraction, one nibble each
  wire [31:0] low_product;
  wire [31:0] high_product;

  generate
    for (v = 0; v < 2; v = v + 1) begin : multiply
      wire [15:0] step = {{5{stage4_slope[11*v + 10]}}, stage4_slope[11*v +: 11]};
      wire [3:0] low = stage4_fraction[8*v +: 4];
      wire [3:0] high = stage4_fraction[8*v + 4 +: 4];
      assign low_product[16*v +: 16] = (low[0] ? step : 16'd0) + (low[1] ? {step[14:0], 1'b0} : 16'd0)
                                     + (low[2] ? {step[13:0], 2'b00} : 16'd0) + (low[3] ? {step[12:0], 3'b000} : 16'd0);
      assign high_product[16*v +: 16] = (high[0] ? step : 16'd0) + (high[1] ? {step[14:0], 1'b0} : 16'd0)
                                      + (high[2] ? {step[13:0], 2'b00} : 16'd0) + (high[3] ? {step[12:0], 3'b000} : 16'd0);
    end
  endgenerate

  reg [31:0] stage5_low;
  reg [31:0] stage5_high;
  reg [19:0] stage5_knot;

  always @(posedge clk) begin
    stage5_low <= low_product;
    stage5_high <= high_product;
    stage5_knot <= stage4_knot;
  end

  // interpolated cost
  wire [35:0] cost;

  generate
    for (v = 0; v < 2; v = v + 1) begin : interpolate
      wire [15:0] low = stage5_low[16*v +: 16];
      wire [15:0] high = stage5_high[16*v +: 16];
      wire [19:0] base = {2'b00, stage5_knot[10*v +: 10], 8'd0};
      wire [19:0] total = base + {{4{low[15]}}, low} + {high, 4'd0};
      assign cost[18*v +: 18] = total[17:0];
    end
  endgenerate

  reg [35:0] stage6_cost;

  always @(posedge clk) begin
    stage6_cost <= cost;
  end

  // difference, rounding and saturation
  wire [17:0] cost0 = stage6_cost[17:0];
  wire [17:0] cost1 = stage6_cost[35:18];
  wire [19:0] rounded_up = {2'b00, cost1} - {2'b00, cost0} + 20'd512;
  wire [19:0] rounded_down = {2'b00, cost0} - {2'b00, cost1} + 20'd512;
  wire negative = cost1 < cost0;
  wire [9:0] magnitude = negative ? rounded_down[19:10] : rounded_up[19:10];
  wire [5:0] saturated = (magnitude > 10'd63) ? 6'd63 : magnitude[5:0];

  reg stage7_negative;
  reg [5:0] stage7_magnitude;

  always @(posedge clk) begin
    stage7_negative <= negative;
    stage7_magnitude <= saturated;
  end

  assign likelihood = stage7_negative ? (7'd0 - {1'b0, stage7_magnitude}) : {1'b0, stage7_magnitude};
  assign decision = stage7_negative & (stage7_magnitude != 6'd0);

endmodule
