`timescale 1ns/1ps

module carnedd_rec_xcheck;

reg core_clk = 1'b0;
reg axil_clk = 1'b0;
reg core_rst_n = 1'b0;
reg axil_rst_n = 1'b0;

always #0.5 core_clk = ~core_clk;
always #1.0 axil_clk = ~axil_clk;

wire s_quad_tready;
wire s_synd_tready;
wire [31:0] m_key_tdata;
wire m_key_tvalid;
wire m_key_tlast;
wire m_key_tuser;
wire s_axil_awready;
wire s_axil_wready;
wire [1:0] s_axil_bresp;
wire s_axil_bvalid;
wire s_axil_arready;
wire [31:0] s_axil_rdata;
wire [1:0] s_axil_rresp;
wire s_axil_rvalid;
wire [255:0] pass_out_data;
wire pass_out_valid;
wire [7:0] scan_out;

reg [255:0] pass_in_data = 256'd0;
reg pass_in_valid = 1'b0;

carnedd_rec dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .s_quad_tdata(128'd0),
    .s_quad_tvalid(1'b0),
    .s_quad_tready(s_quad_tready),
    .s_quad_tlast(1'b0),
    .s_synd_tdata(32'd0),
    .s_synd_tvalid(1'b0),
    .s_synd_tready(s_synd_tready),
    .s_synd_tlast(1'b0),
    .m_key_tdata(m_key_tdata),
    .m_key_tvalid(m_key_tvalid),
    .m_key_tready(1'b1),
    .m_key_tlast(m_key_tlast),
    .m_key_tuser(m_key_tuser),
    .s_axil_awaddr(12'd0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b1),
    .s_axil_araddr(12'd0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b1),
    .pass_in_data(pass_in_data),
    .pass_in_valid(pass_in_valid),
    .pass_out_data(pass_out_data),
    .pass_out_valid(pass_out_valid),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
);

// control outputs
wire [10:0] control = {s_quad_tready, s_synd_tready, m_key_tvalid, m_key_tlast, m_key_tuser,
                       s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid,
                       |scan_out};

integer cycle = 0;
integer failures = 0;
reg checking = 1'b0;
reg skip_axil_reset = 1'b0;

always @(posedge core_clk) begin
    cycle <= cycle + 1;
    pass_in_valid <= ~pass_in_valid;
    pass_in_data <= {8{cycle[31:0]}};

    // the pass-through has no reset and is judged after two cycles
    if (cycle >= 2 && (^pass_out_valid === 1'bx)) begin
        $display("XCHECK FAIL cycle %0d: pass_out_valid unknown", cycle);
        failures = failures + 1;
    end

    if (checking && (^control === 1'bx)) begin
        $display("XCHECK FAIL cycle %0d: control outputs %b", cycle, control);
        failures = failures + 1;
    end
end

initial begin
    if ($test$plusargs("skip_axil_reset"))
        skip_axil_reset = 1'b1;

    // both resets at their minimum lengths: 32 core cycles, 16 axil cycles
    axil_rst_n = skip_axil_reset;
    repeat (32) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    checking = 1'b1;
    repeat (400) @(posedge core_clk);
    #0.1;
    if (failures == 0)
        $display("XCHECK PASS: no control output unknown in 400 cycles after reset");
    else
        $display("XCHECK FAIL: %0d unknown samples", failures);
    $finish;
end

endmodule
