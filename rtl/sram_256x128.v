module sram_256x128 (
    input clk,
    input scan_en,
    input ce,
    input we,
    input [7:0] addr,
    input [127:0] wdata,
    output [127:0] rdata
);

// contents must survive scan shift
fakeram_256x128 u_ram (
    .clk(clk),
    .ce_in(ce & ~scan_en),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
);

endmodule
