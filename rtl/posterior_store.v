module posterior_store (
    input clk,
    input rst,
    input port_rst,

    input read_valid,
    input [5:0] read_column,
    output [255:0] read_data,

    input write_valid,
    input [5:0] write_column,
    input [255:0] write_data,

    input demap_valid,
    input [5:0] demap_column,
    input [255:0] demap_data,

    output post0_ce,
    output post0_we,
    output [5:0] post0_addr,
    output [255:0] post0_wdata,
    input [255:0] post0_rdata,

    output post1_ce,
    output post1_we,
    output [5:0] post1_addr,
    output [255:0] post1_wdata,
    input [255:0] post1_rdata
);

// bank of each block column
reg [63:0] bank_table;

wire read_bank = bank_table[read_column];
wire held_bank = bank_table[write_column];

// a write avoids the bank of the same cycle's read
wire store_valid = write_valid | demap_valid;
wire [5:0] store_column = demap_valid ? demap_column : write_column;
wire [255:0] store_data = demap_valid ? demap_data : write_data;
wire store_bank = demap_valid ? demap_column[0] : (read_valid ? ~read_bank : ~held_bank);

wire read0 = read_valid & ~read_bank;
wire read1 = read_valid & read_bank;
wire store0 = store_valid & ~store_bank;
wire store1 = store_valid & store_bank;

assign post0_ce = read0 | store0;
assign post0_we = store0;
assign post0_addr = read0 ? read_column : store_column;
assign post0_wdata = store_data;

assign post1_ce = read1 | store1;
assign post1_we = store1;
assign post1_addr = read1 ? read_column : store_column;
assign post1_wdata = store_data;

always @(posedge clk) begin
    if (rst)
        bank_table <= 64'd0;
    else if (store_valid)
        bank_table[store_column] <= store_bank;
end

// read data select
reg read_bank_hold;

always @(posedge clk) begin
    read_bank_hold <= read_bank;
end

assign read_data = read_bank_hold ? post1_rdata : post0_rdata;

always @(posedge clk) begin
    if (!rst && !port_rst) begin
        assert (!(read_valid && write_valid && read_column == write_column));
        assert (!(demap_valid && (read_valid || write_valid)));
    end
end

endmodule
