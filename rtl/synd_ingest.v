module synd_ingest (
  input clk,
  input port_rst,
  input [31:0] s_tdata,
  input s_tvalid,
  output reg s_tready,
  input s_tlast,
  input [23:0] last_layers,
  input start_allowed,
  output reg beat_valid,
  output reg beat_first,
  output reg beat_last,
  output beat_expected_last,
  input beat_write,
  output mem_ce,
  output mem_we,
  output [7:0] mem_addr,
  output [31:0] mem_wdata
);

  reg in_frame;
  reg [31:0] beat_data;
  reg [1:0] next_slice;
  reg [5:0] next_layer;
  reg next_ends_slice;
  reg next_is_last;

  wire transfer = s_tvalid & s_tready;

  // port stage
  // ready drops for one cycle after every tlast, so that the frame control
  // decides on the next frame from its own registered state.
  always @(posedge clk) begin
    if (port_rst) begin
      s_tready <= 1'b0;
      in_frame <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= transfer;
      if (transfer) begin
        in_frame <= !s_tlast;
        s_tready <= !s_tlast;
      end else if (!in_frame) begin
        s_tready <= start_allowed;
      end
    end
  end

  always @(posedge clk) begin
    beat_data <= s_tdata;
    beat_last <= s_tlast;
    beat_first <= !in_frame;
  end

  // slice and layer of the beat
  wire [1:0] slice = beat_first ? 2'd0 : next_slice;
  wire [5:0] layer = beat_first ? 6'd0 : next_layer;
  wire ends_slice = !beat_first & next_ends_slice;
  wire [1:0] following_slice = ends_slice ? slice + 2'd1 : slice;
  wire [5:0] following_layer = ends_slice ? 6'd0 : layer + 6'd1;
  wire [5:0] following_last = last_layers[6*following_slice +: 6];
  wire following_ends_slice = (following_layer == following_last);

  always @(posedge clk) begin
    if (port_rst) begin
      next_slice <= 2'd0;
      next_layer <= 6'd0;
      next_ends_slice <= 1'b0;
      next_is_last <= 1'b0;
    end else if (beat_valid) begin
      next_slice <= following_slice;
      next_layer <= following_layer;
      next_ends_slice <= following_ends_slice;
      next_is_last <= following_ends_slice & (following_slice == 2'd3);
    end
  end

  assign beat_expected_last = !beat_first & next_is_last;

  assign mem_ce = beat_write;
  assign mem_we = beat_write;
  assign mem_addr = {slice, layer};
  assign mem_wdata = beat_data;

endmodule
