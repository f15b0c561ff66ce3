module store_bank_order_monitor (
  input clk,
  input rst,
  input read_valid,
  input [5:0] read_column,
  input write_valid,
  input [5:0] write_column,
  input demap_valid,
  input [5:0] demap_column
);

  // columns stored since their last read
  reg [63:0] stored = 64'd0;
  integer reads = 0;
  integer failures = 0;

  always @(posedge clk) begin
    if (read_valid) begin
      reads = reads + 1;
      if (!stored[read_column]) begin
        failures = failures + 1;
        $display("STORE ORDER FAIL column %0d read at %0t before it was stored since its last read", read_column, $time);
      end
      if (read_valid & write_valid & (read_column == write_column)) begin
        failures = failures + 1;
        $display("STORE ORDER FAIL column %0d read and written back at %0t", read_column, $time);
      end
    end
    if ((read_valid | write_valid) & demap_valid) begin
      failures = failures + 1;
      $display("STORE ORDER FAIL demapper write beside a decoder access at %0t", $time);
    end

    if (rst) begin
      stored <= 64'd0;
    end else begin
      if (read_valid) begin
        stored[read_column] <= 1'b0;
      end
      if (write_valid) begin
        stored[write_column] <= 1'b1;
      end
      if (demap_valid) begin
        stored[demap_column] <= 1'b1;
      end
    end
  end

  final begin
    if (failures == 0) begin
      $display("STORE ORDER PASS %0d reads", reads);
    end
  end

endmodule

bind posterior_store store_bank_order_monitor u_store_order (
  .clk(clk),
  .rst(rst),
  .read_valid(read_valid),
  .read_column(read_column),
  .write_valid(write_valid),
  .write_column(write_column),
  .demap_valid(demap_valid),
  .demap_column(demap_column)
);
