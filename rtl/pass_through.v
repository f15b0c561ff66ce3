module pass_through (
  input clk,
  input [255:0] in_data,
  input in_valid,
  output [255:0] out_data,
  output out_valid
);

  reg [255:0] west_data;
  reg west_valid;
  reg [255:0] east_data;
  reg east_valid;

  always @(posedge clk) begin
    west_data <= in_data;
    west_valid <= in_valid;
    east_data <= west_data;
    east_valid <= west_valid;
  end

  assign out_data = east_data;
  assign out_valid = east_valid;

endmodule
