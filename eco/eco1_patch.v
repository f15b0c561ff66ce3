module eco1_patch (
  input core_clk,
  input core_reset,
  input frame_ended_n,
  input [3:0] failed_slices_n,
  input read_state_n,
  input [9:0] word_n,
  input [31:0] rdata_next,
  output [31:0] rdata_d
);

  // the base's flops have only QN, so their outputs come in inverted
  wire frame_ended = !frame_ended_n;
  wire [3:0] failed_slices = ~failed_slices_n;
  wire read_state = !read_state_n;
  wire [9:0] word = ~word_n;

  // slice failure counters
  reg [63:0] slice_failed_count;
  integer slice_index;

  always @(posedge core_clk) begin
    if (core_reset) begin
      slice_failed_count <= 64'd0;
    end else begin
      for (slice_index = 0; slice_index < 4; slice_index = slice_index + 1) begin
        if (frame_ended & failed_slices[slice_index]) begin
          slice_failed_count[16*slice_index +: 16] <= slice_failed_count[16*slice_index +: 16] + 16'd1;
        end
      end
    end
  end

  // read data
  // A read of word 9, 10 or 0 in the READ state loads the counters or the
  // new ID in place of what the base loads, which is 0 for the two words
  // that the base does not map.
  wire read_low = read_state & (word == 10'd9);
  wire read_high = read_state & (word == 10'd10);
  wire read_id = read_state & (word == 10'd0);

  assign rdata_d = read_low ? slice_failed_count[31:0]
    : read_high ? slice_failed_count[63:32]
    : read_id ? {rdata_next[31:10], 2'b10, rdata_next[7:0]}
    : rdata_next;

endmodule
