module sram_64x256 (
    input clk,
    input scan_en,
    input ce,
    input we,
    input [5:0] addr,
    input [255:0] wdata,
    output [255:0] rdata
);

// contents must survive scan shift
fakeram7_64x256 u_ram (
    .clk(clk),
    .ce_in(ce & ~scan_en),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
);

endmodule
