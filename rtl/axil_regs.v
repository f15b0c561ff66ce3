module axil_regs #(
  parameter DEMAP_LANES = 4
) (
  input axil_clk,
  input axil_rst_n,
  input scan_en,
  input [11:0] s_axil_awaddr,
  input s_axil_awvalid,
  output s_axil_awready,
  input [31:0] s_axil_wdata,
  input [3:0] s_axil_wstrb,
  input s_axil_wvalid,
  output s_axil_wready,
  output reg [1:0] s_axil_bresp,
  output s_axil_bvalid,
  input s_axil_bready,
  input [11:0] s_axil_araddr,
  input s_axil_arvalid,
  output s_axil_arready,
  output reg [31:0] s_axil_rdata,
  output reg [1:0] s_axil_rresp,
  output s_axil_rvalid,
  input s_axil_rready,
  output reg ctrl_enable,
  output reg ctrl_early_stop,
  output [71:0] slice_config,
  output reg [2:0] dshift,
  output [239:0] thresholds,
  output [169:0] knots,
  input core_clk,
  input core_reset,
  input core_ready,
  input frame_in_progress,
  input key_in_progress,
  input [3:0] failed_slices,
  input [31:0] frames_count,
  input [31:0] failed_count,
  input [31:0] dropped_count,
  input [31:0] frame_cycles,
  input [4:0] writeback_cycles,
  input [19:0] iterations,
  input window_allowed,
  output window_busy,
  output reg window_ce,
  output reg window_we,
  output reg [7:0] window_addr,
  output reg [31:0] window_wdata,
  input [31:0] base_rdata
);

  localparam [7:0] LANE_COUNT = DEMAP_LANES;
  localparam [1:0] OKAY = 2'b00;
  localparam [1:0] SLVERR = 2'b10;

  localparam IDLE = 3'd0;
  localparam WRITE = 3'd1;
  localparam READ = 3'd2;
  localparam WINDOW = 3'd3;
  localparam WRITE_RESPONSE = 3'd4;
  localparam READ_RESPONSE = 3'd5;

  wire axil_rst = !axil_rst_n;

  reg [2:0] state;
  reg awready_held;
  reg wready_held;
  reg arready_held;
  reg bvalid_held;
  reg rvalid_held;
  reg [9:0] word;
  reg [31:0] write_data;
  reg [3:0] write_strobe;
  reg refused;
  reg request;
  reg request_write;
  reg [7:0] request_address;
  reg [31:0] request_data;
  reg acknowledge;
  reg [31:0] window_rdata;

  // handshake outputs
  // the reset pin gates them directly, so they are low in every cycle of an
  // AXI reset and not only after its first edge
  assign s_axil_awready = awready_held & axil_rst_n;
  assign s_axil_wready = wready_held & axil_rst_n;
  assign s_axil_arready = arready_held & axil_rst_n;
  assign s_axil_bvalid = bvalid_held & axil_rst_n;
  assign s_axil_rvalid = rvalid_held & axil_rst_n;

  // address decode
  wire id_hit = (word == 10'd0);
  wire ctrl_hit = (word == 10'd1);
  wire readonly_hit = (word >= 10'd2) & (word <= 10'd8);
  wire slice_hit = (word >= 10'd16) & (word <= 10'd19);
  wire demap_hit = (word == 10'd20);
  wire threshold_hit = (word >= 10'd32) & (word <= 10'd46);
  wire knot_hit = (word >= 10'd48) & (word <= 10'd64);
  wire window_hit = (word[9:8] == 2'b01);
  wire config_hit = slice_hit | demap_hit | threshold_hit | knot_hit | window_hit;
  wire mapped = id_hit | ctrl_hit | readonly_hit | config_hit;
  wire write_error = !mapped | id_hit | readonly_hit | (config_hit & refused) | (window_hit & (write_strobe != 4'hf));
  wire read_error = !mapped | (config_hit & refused);
  wire register_write = (state == WRITE) & !write_error & !window_hit;

  // handshakes
  wire write_accept = s_axil_awvalid & awready_held & s_axil_wvalid & wready_held;
  wire read_accept = s_axil_arvalid & arready_held;
  wire write_waiting = s_axil_awvalid & s_axil_wvalid;

  always @(posedge axil_clk) begin
    if (axil_rst) begin
      state <= IDLE;
      awready_held <= 1'b0;
      wready_held <= 1'b0;
      arready_held <= 1'b0;
      bvalid_held <= 1'b0;
      rvalid_held <= 1'b0;
      s_axil_bresp <= OKAY;
      s_axil_rresp <= OKAY;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (write_accept) begin
            awready_held <= 1'b0;
            wready_held <= 1'b0;
            arready_held <= 1'b0;
            state <= WRITE;
          end else if (read_accept) begin
            awready_held <= 1'b0;
            wready_held <= 1'b0;
            arready_held <= 1'b0;
            state <= READ;
          end else begin
            awready_held <= write_waiting;
            wready_held <= write_waiting;
            arready_held <= s_axil_arvalid & !write_waiting;
          end
        end
        WRITE: begin
          if (write_error | (window_hit & !core_ready)) begin
            s_axil_bresp <= SLVERR;
            bvalid_held <= 1'b1;
            state <= WRITE_RESPONSE;
          end else if (window_hit) begin
            request <= !request;
            state <= WINDOW;
          end else begin
            s_axil_bresp <= OKAY;
            bvalid_held <= 1'b1;
            state <= WRITE_RESPONSE;
          end
        end
        READ: begin
          if (read_error | (window_hit & !core_ready)) begin
            s_axil_rresp <= SLVERR;
            rvalid_held <= 1'b1;
            state <= READ_RESPONSE;
          end else if (window_hit) begin
            request <= !request;
            state <= WINDOW;
          end else begin
            s_axil_rresp <= OKAY;
            rvalid_held <= 1'b1;
            state <= READ_RESPONSE;
          end
        end
        WINDOW: begin
          if ((!core_ready | (acknowledge == request)) & request_write) begin
            s_axil_bresp <= core_ready ? OKAY : SLVERR;
            bvalid_held <= 1'b1;
            state <= WRITE_RESPONSE;
          end else if (!core_ready | (acknowledge == request)) begin
            s_axil_rresp <= core_ready ? OKAY : SLVERR;
            rvalid_held <= 1'b1;
            state <= READ_RESPONSE;
          end
        end
        WRITE_RESPONSE: begin
          if (s_axil_bready) begin
            bvalid_held <= 1'b0;
            state <= IDLE;
          end
        end
        READ_RESPONSE: begin
          if (s_axil_rready) begin
            rvalid_held <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      // a core reset returns the request toggle to idle with the core's end
      if (!core_ready) begin
        request <= 1'b0;
      end
    end
  end

  // access capture
  always @(posedge axil_clk) begin
    if (write_accept) begin
      word <= s_axil_awaddr[11:2];
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
      refused <= ctrl_enable | !core_ready;
    end else if (read_accept) begin
      word <= s_axil_araddr[11:2];
      refused <= ctrl_enable | !core_ready;
    end
    if ((state == WRITE) & window_hit) begin
      request_write <= 1'b1;
      request_address <= word[7:0];
      request_data <= write_data;
    end else if ((state == READ) & window_hit) begin
      request_write <= 1'b0;
      request_address <= word[7:0];
    end
  end

  // read data
  reg [31:0] register_value;
  integer index;

  always @* begin
    register_value = 32'd0;
    case (word)
      10'd0: register_value = {16'h4352, 8'h01, LANE_COUNT};
      10'd1: register_value = {30'd0, ctrl_early_stop, ctrl_enable};
      10'd2: register_value = {24'd0, failed_slices, 1'b0, key_in_progress, frame_in_progress, core_ready};
      10'd3: register_value = frames_count;
      10'd4: register_value = failed_count;
      10'd5: register_value = dropped_count;
      10'd6: register_value = frame_cycles;
      10'd7: register_value = {27'd0, writeback_cycles};
      10'd8: register_value = {3'd0, iterations[19:15], 3'd0, iterations[14:10], 3'd0, iterations[9:5], 3'd0, iterations[4:0]};
      10'd16: register_value = {11'd0, slice_config[17:13], 1'b0, slice_config[12:6], 2'd0, slice_config[5:0]};
      10'd17: register_value = {11'd0, slice_config[35:31], 1'b0, slice_config[30:24], 2'd0, slice_config[23:18]};
      10'd18: register_value = {11'd0, slice_config[53:49], 1'b0, slice_config[48:42], 2'd0, slice_config[41:36]};
      10'd19: register_value = {11'd0, slice_config[71:67], 1'b0, slice_config[66:60], 2'd0, slice_config[59:54]};
      10'd20: register_value = {29'd0, dshift};
      default: register_value = 32'd0;
    endcase
    for (index = 0; index < 15; index = index + 1) begin
      register_value[15:0] = register_value[15:0] | (thresholds[16*index +: 16] & {16{word == 10'd32 + index}});
    end
    for (index = 0; index < 17; index = index + 1) begin
      register_value[9:0] = register_value[9:0] | (knots[10*index +: 10] & {10{word == 10'd48 + index}});
    end
  end

  always @(posedge axil_clk) begin
    if ((state == READ) & !read_error & !window_hit) begin
      s_axil_rdata <= register_value;
    end else if ((state == READ) | ((state == WINDOW) & !core_ready)) begin
      s_axil_rdata <= 32'd0;
    end else if ((state == WINDOW) & (acknowledge == request)) begin
      s_axil_rdata <= window_rdata;
    end
  end

  // register write groups
  wire control_clk;
  wire slice_clk;
  wire threshold_clk;
  wire knot_clk;

  clock_gate u_control_gate (
    .clk(axil_clk),
    .enable((register_write & (ctrl_hit | demap_hit)) | axil_rst),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  clock_gate u_slice_gate (
    .clk(axil_clk),
    .enable((register_write & slice_hit) | axil_rst),
    .test_enable(scan_en),
    .gated_clk(slice_clk)
  );

  clock_gate u_threshold_gate (
    .clk(axil_clk),
    .enable((register_write & threshold_hit) | axil_rst),
    .test_enable(scan_en),
    .gated_clk(threshold_clk)
  );

  clock_gate u_knot_gate (
    .clk(axil_clk),
    .enable((register_write & knot_hit) | axil_rst),
    .test_enable(scan_en),
    .gated_clk(knot_clk)
  );

  always @(posedge control_clk) begin
    if (axil_rst) begin
      ctrl_enable <= 1'b0;
      ctrl_early_stop <= 1'b1;
      dshift <= 3'd0;
    end else if (register_write & ctrl_hit & write_strobe[0]) begin
      ctrl_enable <= write_data[0];
      ctrl_early_stop <= write_data[1];
    end else if (register_write & demap_hit & write_strobe[0]) begin
      dshift <= write_data[2:0];
    end
  end

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : slice_register
      reg [5:0] first;
      reg [6:0] count;
      reg [4:0] limit;
      wire selected = register_write & (word == 10'd16 + k);
      always @(posedge slice_clk) begin
        if (axil_rst) begin
          first <= 6'd0;
          count <= 7'd48;
          limit <= 5'd10;
        end else begin
          if (selected & write_strobe[0]) begin
            first <= write_data[5:0];
          end
          if (selected & write_strobe[1]) begin
            count <= write_data[14:8];
          end
          if (selected & write_strobe[2]) begin
            limit <= write_data[20:16];
          end
        end
      end
      assign slice_config[18*k +: 18] = {limit, count, first};
    end
    for (k = 0; k < 15; k = k + 1) begin : threshold_register
      reg [15:0] value;
      wire selected = register_write & (word == 10'd32 + k);
      always @(posedge threshold_clk) begin
        if (axil_rst) begin
          value <= 16'd0;
        end else begin
          if (selected & write_strobe[0]) begin
            value[7:0] <= write_data[7:0];
          end
          if (selected & write_strobe[1]) begin
            value[15:8] <= write_data[15:8];
          end
        end
      end
      assign thresholds[16*k +: 16] = value;
    end
    for (k = 0; k < 17; k = k + 1) begin : knot_register
      reg [9:0] value;
      wire selected = register_write & (word == 10'd48 + k);
      always @(posedge knot_clk) begin
        if (axil_rst) begin
          value <= 10'd0;
        end else begin
          if (selected & write_strobe[0]) begin
            value[7:0] <= write_data[7:0];
          end
          if (selected & write_strobe[1]) begin
            value[9:8] <= write_data[9:8];
          end
        end
      end
      assign knots[10*k +: 10] = value;
    end
  endgenerate

  // base-matrix window, core side
  localparam WINDOW_IDLE = 2'd0;
  localparam WINDOW_REQUEST = 2'd1;
  localparam WINDOW_ACCESS = 2'd2;
  localparam WINDOW_CAPTURE = 2'd3;

  reg axil_reset;
  reg [1:0] window_state;

  always @(posedge axil_clk) begin
    axil_reset <= axil_rst;
  end

  always @(posedge core_clk) begin
    if (core_reset | axil_reset) begin
      window_state <= WINDOW_IDLE;
      window_ce <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      case (window_state)
        WINDOW_IDLE: begin
          if (request != acknowledge) begin
            window_state <= WINDOW_REQUEST;
          end
        end
        WINDOW_REQUEST: begin
          if (window_allowed) begin
            window_ce <= 1'b1;
            window_state <= WINDOW_ACCESS;
          end
        end
        WINDOW_ACCESS: begin
          window_ce <= 1'b0;
          window_state <= WINDOW_CAPTURE;
        end
        default: begin
          acknowledge <= !acknowledge;
          window_state <= WINDOW_IDLE;
        end
      endcase
    end
  end

  always @(posedge core_clk) begin
    if (window_state == WINDOW_REQUEST) begin
      window_we <= request_write;
      window_addr <= request_address;
      window_wdata <= request_data;
    end
    if (window_state == WINDOW_CAPTURE) begin
      window_rdata <= base_rdata;
    end
  end

  assign window_busy = (window_state != WINDOW_IDLE);

endmodule
