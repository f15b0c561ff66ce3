module frame_control (
  input clk,
  input rst,
  input ctrl_enable,
  input ctrl_early_stop,
  input [71:0] slice_config,
  output reg [23:0] last_layers,
  input quad_beat,
  input quad_first,
  input quad_last,
  input quad_expected_last,
  output quad_write,
  output reg quad_start_allowed,
  input synd_beat,
  input synd_first,
  input synd_last,
  input synd_expected_last,
  output synd_write,
  output reg synd_start_allowed,
  output reg demap_start,
  output reg [1:0] demap_slice,
  output reg demap_abort,
  input demap_done,
  output reg slice_start,
  output reg [1:0] slice_index,
  output reg [5:0] first_layer,
  output reg [6:0] layer_count,
  output reg [4:0] iteration_limit,
  output reg early_stop,
  output reg decoder_abort,
  input decoder_busy,
  input slice_done,
  input slice_failed,
  input [4:0] slice_iterations,
  input [4:0] writeback_cycles,
  output reg key_start,
  output reg key_failed,
  input key_reading,
  input key_busy,
  output reg timer_restart,
  input window_busy,
  output reg window_allowed,
  output quad_to_demapper,
  output synd_to_decoder,
  output [1:0] decision_owner,
  output frame_in_progress,
  output reg [3:0] failed_slices,
  output reg [19:0] iterations,
  output reg [4:0] writeback_max,
  output reg [31:0] dropped_count
);

  localparam NONE = 2'd0;
  localparam LOADING = 2'd1;
  localparam READY = 2'd2;

  localparam WAIT_DEMAP = 3'd0;
  localparam DEMAP = 3'd1;
  localparam WAIT_DECODE = 3'd2;
  localparam DECODE = 3'd3;
  localparam WAIT_KEY = 3'd4;

  // slice parameters
  wire [27:0] clamped_count;

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : slice_count
      wire [6:0] field = slice_config[18*s + 6 +: 7];
      assign clamped_count[7*s +: 7] = (field < 7'd2 || field > 7'd64) ? 7'd2 : field;
    end
  endgenerate

  always @(posedge clk) begin
    last_layers[5:0] <= clamped_count[5:0] - 6'd1;
    last_layers[11:6] <= clamped_count[12:7] - 6'd1;
    last_layers[17:12] <= clamped_count[19:14] - 6'd1;
    last_layers[23:18] <= clamped_count[26:21] - 6'd1;
  end

  // pair state
  // the front pair is the oldest pair not yet handed to the key output. The
  // next pair can only have started once the front pair has both frames in.
  reg enable_seen;
  reg [1:0] front_quad;
  reg [1:0] front_synd;
  reg [1:0] next_quad;
  reg [1:0] next_synd;
  reg quad_owed;
  reg synd_owed;
  reg [2:0] phase;
  reg [1:0] slice;
  reg [3:0] failed;
  reg [19:0] iteration_log;
  integer index;

  reg quad_start;
  reg quad_live;
  reg quad_bad;
  reg quad_in_front;
  reg synd_start;
  reg synd_live;
  reg synd_bad;
  reg synd_in_front;
  reg [1:0] front_quad_new;
  reg [1:0] front_synd_new;
  reg [1:0] next_quad_new;
  reg [1:0] next_synd_new;
  reg quad_owed_new;
  reg synd_owed_new;
  reg front_started;
  reg next_started;
  reg drop_front;
  reg drop_next;
  reg commit;
  reg [2:0] phase_new;
  reg [1:0] slice_new;
  reg demap_start_new;
  reg slice_start_new;
  reg quad_released;
  reg synd_released;
  reg quad_free;
  reg synd_free;

  always @* begin
    // frame starts
    quad_start = quad_beat & quad_first & !quad_owed;
    synd_start = synd_beat & synd_first & !synd_owed;
    quad_live = quad_beat & (quad_first ? !quad_owed : (front_quad == LOADING || next_quad == LOADING));
    synd_live = synd_beat & (synd_first ? !synd_owed : (front_synd == LOADING || next_synd == LOADING));

    front_quad_new = front_quad;
    front_synd_new = front_synd;
    next_quad_new = next_quad;
    next_synd_new = next_synd;

    if (quad_start & (front_quad == NONE)) begin
      front_quad_new = LOADING;
    end else if (quad_start) begin
      next_quad_new = LOADING;
    end
    if (synd_start & (front_synd == NONE)) begin
      front_synd_new = LOADING;
    end else if (synd_start) begin
      next_synd_new = LOADING;
    end

    // frame ends
    quad_in_front = (front_quad_new == LOADING);
    synd_in_front = (front_synd_new == LOADING);
    quad_bad = quad_live & (quad_last != quad_expected_last);
    synd_bad = synd_live & (synd_last != synd_expected_last);

    if (quad_live & quad_last & quad_expected_last & quad_in_front) begin
      front_quad_new = READY;
    end else if (quad_live & quad_last & quad_expected_last) begin
      next_quad_new = READY;
    end
    if (synd_live & synd_last & synd_expected_last & synd_in_front) begin
      front_synd_new = READY;
    end else if (synd_live & synd_last & synd_expected_last) begin
      next_synd_new = READY;
    end

    // frames owed by dropped pairs
    quad_owed_new = quad_owed;
    synd_owed_new = synd_owed;

    if (quad_beat & quad_first & quad_owed) begin
      quad_owed_new = 1'b0;
    end
    if (synd_beat & synd_first & synd_owed) begin
      synd_owed_new = 1'b0;
    end

    // drops
    front_started = (front_quad_new != NONE) | (front_synd_new != NONE);
    next_started = (next_quad_new != NONE) | (next_synd_new != NONE);
    drop_front = front_started & (!enable_seen | (quad_bad & quad_in_front) | (synd_bad & synd_in_front));
    drop_next = next_started & (!enable_seen | (quad_bad & !quad_in_front) | (synd_bad & !synd_in_front));

    if (drop_front & (front_quad_new == NONE)) begin
      quad_owed_new = 1'b1;
    end
    if (drop_front & (front_synd_new == NONE)) begin
      synd_owed_new = 1'b1;
    end
    if (drop_next & (next_quad_new == NONE)) begin
      quad_owed_new = 1'b1;
    end
    if (drop_next & (next_synd_new == NONE)) begin
      synd_owed_new = 1'b1;
    end

    if (drop_next) begin
      next_quad_new = NONE;
      next_synd_new = NONE;
    end

    // slice sequence of the front pair
    commit = !drop_front & (phase == WAIT_KEY) & !key_busy & !decoder_busy;
    phase_new = phase;
    slice_new = slice;
    demap_start_new = 1'b0;
    slice_start_new = 1'b0;

    if (drop_front | commit) begin
      front_quad_new = next_quad_new;
      front_synd_new = next_synd_new;
      next_quad_new = NONE;
      next_synd_new = NONE;
      phase_new = WAIT_DEMAP;
      slice_new = 2'd0;
    end else begin
      case (phase)
        WAIT_DEMAP: begin
          // key_start is still in flight in the cycle after a commit, before
          // the key output raises reading, and the decisions are its until then
          if ((front_quad == READY) & !key_start & !key_reading & !decoder_busy) begin
            demap_start_new = 1'b1;
            phase_new = DEMAP;
          end
        end
        DEMAP: begin
          if (demap_done) begin
            phase_new = WAIT_DECODE;
          end
        end
        WAIT_DECODE: begin
          if ((front_synd == READY) & !decoder_busy & !window_busy) begin
            slice_start_new = 1'b1;
            phase_new = DECODE;
          end
        end
        DECODE: begin
          if (slice_done & (slice == 2'd3)) begin
            phase_new = WAIT_KEY;
          end else if (slice_done) begin
            slice_new = slice + 2'd1;
            phase_new = WAIT_DEMAP;
          end
        end
        default: begin
          phase_new = phase;
        end
      endcase
    end

    // room for the next frames
    quad_released = ((slice_new == 2'd3) & ((phase_new == WAIT_DECODE) | (phase_new == DECODE))) | (phase_new == WAIT_KEY);
    synd_released = (phase_new == WAIT_KEY);
    quad_free = (front_quad_new == NONE) | ((front_quad_new == READY) & quad_released & (next_quad_new == NONE));
    synd_free = (front_synd_new == NONE) | ((front_synd_new == READY) & synd_released & (next_synd_new == NONE));
  end

  assign quad_write = quad_live;
  assign synd_write = synd_live;

  always @(posedge clk) begin
    if (rst) begin
      enable_seen <= 1'b0;
      front_quad <= NONE;
      front_synd <= NONE;
      next_quad <= NONE;
      next_synd <= NONE;
      quad_owed <= 1'b0;
      synd_owed <= 1'b0;
      phase <= WAIT_DEMAP;
      slice <= 2'd0;
      quad_start_allowed <= 1'b0;
      synd_start_allowed <= 1'b0;
      demap_start <= 1'b0;
      demap_abort <= 1'b0;
      slice_start <= 1'b0;
      decoder_abort <= 1'b0;
      key_start <= 1'b0;
      timer_restart <= 1'b0;
      window_allowed <= 1'b0;
      failed_slices <= 4'd0;
      iterations <= 20'd0;
      writeback_max <= 5'd0;
      dropped_count <= 32'd0;
    end else begin
      enable_seen <= ctrl_enable;
      front_quad <= front_quad_new;
      front_synd <= front_synd_new;
      next_quad <= next_quad_new;
      next_synd <= next_synd_new;
      quad_owed <= quad_owed_new;
      synd_owed <= synd_owed_new;
      phase <= phase_new;
      slice <= slice_new;
      // the enable register is read straight from the register slave here
      // to shorten the time that ready stays high after enable is cleared
      quad_start_allowed <= quad_owed_new | (ctrl_enable & !synd_owed_new & quad_free);
      synd_start_allowed <= synd_owed_new | (ctrl_enable & !quad_owed_new & synd_free);
      demap_start <= demap_start_new;
      demap_abort <= drop_front & (phase == DEMAP) & !demap_done;
      slice_start <= slice_start_new;
      decoder_abort <= drop_front & (phase == DECODE) & !slice_done;
      key_start <= commit;
      timer_restart <= quad_start & (front_quad == NONE);
      window_allowed <= window_busy & !decoder_busy & (phase_new != DECODE) & !slice_start_new;
      dropped_count <= dropped_count + {31'd0, drop_front} + {31'd0, drop_next};
      if (writeback_cycles > writeback_max) begin
        writeback_max <= writeback_cycles;
      end
      if (commit) begin
        failed_slices <= failed;
        iterations <= iteration_log;
      end
    end
  end

  // per slice results
  always @(posedge clk) begin
    for (index = 0; index < 4; index = index + 1) begin
      if ((phase == DECODE) & slice_done & !drop_front & (slice == index)) begin
        failed[index] <= slice_failed;
        iteration_log[5*index +: 5] <= slice_iterations;
      end
    end
    if (commit) begin
      key_failed <= failed != 4'd0;
    end
  end

  // decoder parameters
  always @(posedge clk) begin
    if (demap_start_new) begin
      demap_slice <= slice;
    end
    if (slice_start_new) begin
      slice_index <= slice;
      first_layer <= slice_config[18*slice +: 6];
      layer_count <= clamped_count[7*slice +: 7];
      iteration_limit <= (slice_config[18*slice + 13 +: 5] == 5'd0) ? 5'd1 : slice_config[18*slice + 13 +: 5];
      early_stop <= ctrl_early_stop;
    end
  end

  assign quad_to_demapper = (phase == DEMAP);
  assign synd_to_decoder = (phase == DECODE);
  assign decision_owner = key_reading ? 2'd2 : (phase == DEMAP) ? 2'd1 : 2'd0;
  assign frame_in_progress = (front_quad != NONE) | (front_synd != NONE) | (next_quad != NONE) | (next_synd != NONE);

endmodule
