module watched_memory (
  input clk,
  input ce,
  input we,
  input [5:0] addr,
  input [255:0] wd,
  input [5:0] watched,
  input [255:0] other_data,
  output reg [255:0] rd,
  output reg [255:0] watched_word
);

  // one 64x256 bank that keeps only the watched word, reading before it writes
  // as the macro model does. Every other word reads as free data.
  always @(posedge clk) begin
    if (ce) begin
      rd <= (addr == watched) ? watched_word : other_data;
      if (we & (addr == watched)) begin
        watched_word <= wd;
      end
    end
  end

endmodule

module store_bank_miter (
  input clk,
  input free_rst,
  input read_valid,
  input [5:0] read_column,
  input write_valid,
  input [5:0] write_column,
  input [255:0] write_data,
  input demap_valid,
  input [5:0] demap_column,
  input [255:0] demap_data,
  input [255:0] other_data
);

  // reset
  // the core reset is asserted in the first cycle, from a start of zeros
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  wire rst = free_rst | !started;

  (* anyconst *) reg [5:0] watched;

  // decoder and demapper
  // one read and one write a cycle on different columns, and no demapper
  // write beside them, as the store's own assertions state. A column that
  // has been read is not read again before it is stored again. The decoder
  // writes it back 13 cycles after its read and reads it again from 14
  // cycles on, and after a flush the next slice starts only once the
  // demapper has written every column.
  reg fresh = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      fresh <= 1'b0;
    end else if ((write_valid & (write_column == watched)) | (demap_valid & (demap_column == watched))) begin
      fresh <= 1'b1;
    end else if (read_valid & (read_column == watched)) begin
      fresh <= 1'b0;
    end
  end

  always @* begin
    assume (!(demap_valid & (read_valid | write_valid)));
    assume (!(read_valid & write_valid & (read_column == write_column)));
`ifndef WRONG
    if (read_valid & (read_column == watched)) begin
      assume (fresh);
    end
`endif
  end

  // posterior stores with their banks
  wire [255:0] original_read_data;
  wire original_post0_ce;
  wire original_post0_we;
  wire [5:0] original_post0_addr;
  wire [255:0] original_post0_wdata;
  wire [255:0] original_post0_rdata;
  wire [255:0] original_post0_word;
  wire original_post1_ce;
  wire original_post1_we;
  wire [5:0] original_post1_addr;
  wire [255:0] original_post1_wdata;
  wire [255:0] original_post1_rdata;
  wire [255:0] original_post1_word;
  wire [255:0] mutant_read_data;
  wire mutant_post0_ce;
  wire mutant_post0_we;
  wire [5:0] mutant_post0_addr;
  wire [255:0] mutant_post0_wdata;
  wire [255:0] mutant_post0_rdata;
  wire [255:0] mutant_post0_word;
  wire mutant_post1_ce;
  wire mutant_post1_we;
  wire [5:0] mutant_post1_addr;
  wire [255:0] mutant_post1_wdata;
  wire [255:0] mutant_post1_rdata;
  wire [255:0] mutant_post1_word;

  posterior_store original_store (
    .clk(clk),
    .rst(rst),
    .port_rst(1'b0),
    .read_valid(read_valid),
    .read_column(read_column),
    .read_data(original_read_data),
    .write_valid(write_valid),
    .write_column(write_column),
    .write_data(write_data),
    .demap_valid(demap_valid),
    .demap_column(demap_column),
    .demap_data(demap_data),
    .post0_ce(original_post0_ce),
    .post0_we(original_post0_we),
    .post0_addr(original_post0_addr),
    .post0_wdata(original_post0_wdata),
    .post0_rdata(original_post0_rdata),
    .post1_ce(original_post1_ce),
    .post1_we(original_post1_we),
    .post1_addr(original_post1_addr),
    .post1_wdata(original_post1_wdata),
    .post1_rdata(original_post1_rdata)
  );

  watched_memory original_bank0 (
    .clk(clk),
    .ce(original_post0_ce),
    .we(original_post0_we),
    .addr(original_post0_addr),
    .wd(original_post0_wdata),
    .watched(watched),
    .other_data(other_data),
    .rd(original_post0_rdata),
    .watched_word(original_post0_word)
  );

  watched_memory original_bank1 (
    .clk(clk),
    .ce(original_post1_ce),
    .we(original_post1_we),
    .addr(original_post1_addr),
    .wd(original_post1_wdata),
    .watched(watched),
    .other_data(other_data),
    .rd(original_post1_rdata),
    .watched_word(original_post1_word)
  );

  posterior_store_bank mutant_store (
    .clk(clk),
    .rst(rst),
    .port_rst(1'b0),
    .read_valid(read_valid),
    .read_column(read_column),
    .read_data(mutant_read_data),
    .write_valid(write_valid),
    .write_column(write_column),
    .write_data(write_data),
    .demap_valid(demap_valid),
    .demap_column(demap_column),
    .demap_data(demap_data),
    .post0_ce(mutant_post0_ce),
    .post0_we(mutant_post0_we),
    .post0_addr(mutant_post0_addr),
    .post0_wdata(mutant_post0_wdata),
    .post0_rdata(mutant_post0_rdata),
    .post1_ce(mutant_post1_ce),
    .post1_we(mutant_post1_we),
    .post1_addr(mutant_post1_addr),
    .post1_wdata(mutant_post1_wdata),
    .post1_rdata(mutant_post1_rdata)
  );

  watched_memory mutant_bank0 (
    .clk(clk),
    .ce(mutant_post0_ce),
    .we(mutant_post0_we),
    .addr(mutant_post0_addr),
    .wd(mutant_post0_wdata),
    .watched(watched),
    .other_data(other_data),
    .rd(mutant_post0_rdata),
    .watched_word(mutant_post0_word)
  );

  watched_memory mutant_bank1 (
    .clk(clk),
    .ce(mutant_post1_ce),
    .we(mutant_post1_we),
    .addr(mutant_post1_addr),
    .wd(mutant_post1_wdata),
    .watched(watched),
    .other_data(other_data),
    .rd(mutant_post1_rdata),
    .watched_word(mutant_post1_word)
  );

  // store state, joined after flattening
  wire [63:0] original_bank_table;
  wire [63:0] mutant_bank_table;
  wire original_read_bank_hold;
  wire mutant_read_bank_hold;

  // read data
  // the mutant also writes bank 0 when a store goes to bank 1. That copy
  // is either a second copy of the stored column or overwrites the column
  // read in the same cycle, which is stored again before its next read.
  reg watched_read = 1'b0;

  always @(posedge clk) begin
    watched_read <= read_valid & (read_column == watched);
  end

  always @* begin
    if (watched_read) begin
      assert (original_read_data == mutant_read_data);
    end
  end

  // state
  always @* begin
    assert (original_bank_table == mutant_bank_table);
    assert (original_read_bank_hold == mutant_read_bank_hold);
    if (watched_read & !original_read_bank_hold) begin
      assert (original_post0_rdata == mutant_post0_rdata);
    end
    if (watched_read & original_read_bank_hold) begin
      assert (original_post1_rdata == mutant_post1_rdata);
    end
    if (fresh & !original_bank_table[watched]) begin
      assert (original_post0_word == mutant_post0_word);
    end
    if (fresh & original_bank_table[watched]) begin
      assert (original_post1_word == mutant_post1_word);
    end
  end

endmodule
