module quad_ingest (
  input clk,
  input port_rst,
  input [127:0] s_tdata,
  input s_tvalid,
  output reg s_tready,
  input s_tlast,
  input start_allowed,
  output reg beat_valid,
  output reg beat_first,
  output reg beat_last,
  output beat_expected_last,
  input beat_write,
  output mem_ce,
  output mem_we,
  output [7:0] mem_addr,
  output [127:0] mem_wdata
);

  reg in_frame;
  reg [127:0] beat_data;
  reg [7:0] next_index;
  reg next_is_last;

  wire transfer = s_tvalid & s_tready;
  wire [7:0] index = beat_first ? 8'd0 : next_index;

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

  // beat position
  always @(posedge clk) begin
    if (port_rst) begin
      next_index <= 8'd0;
      next_is_last <= 1'b0;
    end else if (beat_valid) begin
      next_index <= index + 8'd1;
      next_is_last <= (index == 8'd254);
    end
  end

  assign beat_expected_last = !beat_first & next_is_last;

  assign mem_ce = beat_write;
  assign mem_we = beat_write;
  assign mem_addr = index;
  assign mem_wdata = beat_data;

endmodule
