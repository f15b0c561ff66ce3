module circulant_rotator #(
    parameter BACKWARD = 0
) (
    input clk,
    input [4:0] shift,
    input [255:0] data_in,
    output reg [255:0] data_out
);

// forward: element r of the result is element (r + shift) mod 32 of the input
// backward: element (r + shift) mod 32 of the result is element r of the input
wire [255:0] stage [0:5];

assign stage[0] = data_in;

genvar k;
generate
    for (k = 0; k < 5; k = k + 1) begin : g_stage
        localparam integer WIDTH = 8 << k;
        if (BACKWARD) begin : g_left
            assign stage[k + 1] = shift[k] ? {stage[k][255 - WIDTH:0], stage[k][255:256 - WIDTH]} : stage[k];
        end else begin : g_right
            assign stage[k + 1] = shift[k] ? {stage[k][WIDTH - 1:0], stage[k][255:WIDTH]} : stage[k];
        end
    end
endgenerate

always @(posedge clk) begin
    data_out <= stage[5];
end

endmodule
