module sram_256x32 (
    input clk,
    input scan_en,
    input ce,
    input we,
    input [7:0] addr,
    input [31:0] wdata,
    output [31:0] rdata
);

// contents must survive scan shift
fakeram7_256x32 u_ram (
    .clk(clk),
    .ce_in(ce & ~scan_en),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
);

endmodule
