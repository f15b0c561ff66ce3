module key_output (
  input clk,
  input rst,
  input port_rst,
  input start,
  input start_failed,
  input timer_restart,
  output reg reading,
  output reg busy,
  output dec_ce,
  output [7:0] dec_addr,
  input [31:0] dec_rdata,
  output reg [31:0] m_key_tdata,
  output reg m_key_tvalid,
  input m_key_tready,
  output reg m_key_tlast,
  output reg m_key_tuser,
  output reg [31:0] frames_count,
  output reg [31:0] failed_count,
  output reg [31:0] frame_cycles
);

  // decision reads
  // three column entries keep one beat a cycle: one is sent while the next
  // waits full and the third fills behind the memory latency.
  reg [7:0] read_pointer;
  reg [1:0] fill_entry;
  reg [1:0] entries_used;
  reg capture_valid;
  reg [1:0] capture_entry;
  reg [1:0] capture_slice;
  reg [2:0] entry_full;
  reg [1:0] send_entry;
  reg [7:0] beat;
  reg frame_failed;
  reg frame_ended;
  reg frame_ended_failed;

  wire column_start = (read_pointer[1:0] == 2'd0);
  wire issue = reading & (!column_start | (entries_used != 2'd3));
  wire advance = !m_key_tvalid | m_key_tready;
  wire send_ready = entry_full[send_entry];
  wire load = advance & send_ready;
  wire column_sent = load & (beat[1:0] == 2'd3);
  wire frame_end = m_key_tvalid & m_key_tready & m_key_tlast;
  wire [1:0] fill_following = (fill_entry == 2'd2) ? 2'd0 : fill_entry + 2'd1;
  wire [1:0] send_following = (send_entry == 2'd2) ? 2'd0 : send_entry + 2'd1;

  assign dec_ce = issue;
  assign dec_addr = {read_pointer[1:0], read_pointer[7:2]};

  always @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      busy <= 1'b0;
      read_pointer <= 8'd0;
      fill_entry <= 2'd0;
      entries_used <= 2'd0;
      capture_valid <= 1'b0;
      entry_full <= 3'd0;
      send_entry <= 2'd0;
      beat <= 8'd0;
    end else begin
      if (start) begin
        reading <= 1'b1;
        busy <= 1'b1;
      end else if (issue & (read_pointer == 8'd255)) begin
        reading <= 1'b0;
      end
      if (frame_ended) begin
        busy <= 1'b0;
      end
      if (issue) begin
        read_pointer <= read_pointer + 8'd1;
      end
      if (issue & (read_pointer[1:0] == 2'd3)) begin
        fill_entry <= fill_following;
      end
      entries_used <= entries_used + {1'b0, issue & column_start} - {1'b0, column_sent};
      capture_valid <= issue;
      if (capture_valid & (capture_slice == 2'd3)) begin
        entry_full[capture_entry] <= 1'b1;
      end
      if (column_sent) begin
        entry_full[send_entry] <= 1'b0;
        send_entry <= send_following;
      end
      if (load) begin
        beat <= beat + 8'd1;
      end
    end
  end

  always @(posedge clk) begin
    capture_entry <= fill_entry;
    capture_slice <= read_pointer[1:0];
    if (start) begin
      frame_failed <= start_failed;
    end
  end

  // column entries, slice s of entry e in bits 128e+32s+31:128e+32s
  reg [383:0] entries;

  genvar e;
  genvar s;
  generate
    for (e = 0; e < 3; e = e + 1) begin : entry
      for (s = 0; s < 4; s = s + 1) begin : word
        always @(posedge clk) begin
          if (capture_valid & (capture_entry == e) & (capture_slice == s)) begin
            entries[128*e + 32*s +: 32] <= dec_rdata;
          end
        end
      end
    end
  endgenerate

  // beat formation
  reg [127:0] send_words;
  integer index;

  always @* begin
    send_words = 128'd0;
    for (index = 0; index < 3; index = index + 1) begin
      send_words = send_words | (entries[128*index +: 128] & {128{send_entry == index}});
    end
  end

  wire [31:0] next_beat;

  genvar j;
  generate
    for (j = 0; j < 8; j = j + 1) begin : quadrature
      for (s = 0; s < 4; s = s + 1) begin : bit_slice
        assign next_beat[4*j + s] = send_words[32*s + 8*beat[1:0] + j];
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (port_rst | rst) begin
      m_key_tvalid <= 1'b0;
      m_key_tlast <= 1'b0;
      m_key_tuser <= 1'b0;
    end else if (advance) begin
      m_key_tvalid <= send_ready;
      if (send_ready) begin
        m_key_tlast <= (beat == 8'd255);
        m_key_tuser <= frame_failed;
      end
    end
  end

  always @(posedge clk) begin
    if (load) begin
      m_key_tdata <= next_beat;
    end
  end

  // counters and frame time
  // the counters take the end of the frame a cycle late to keep them off the
  // ready input's path. The timer keeps counting through that cycle.
  reg [31:0] timer;
  reg sent_any;

  always @(posedge clk) begin
    if (rst) begin
      frame_ended <= 1'b0;
      frames_count <= 32'd0;
      failed_count <= 32'd0;
      frame_cycles <= 32'd0;
      timer <= 32'd0;
      sent_any <= 1'b0;
    end else begin
      frame_ended <= frame_end;
      if (frame_ended) begin
        frames_count <= frames_count + 32'd1;
        frame_cycles <= timer;
        sent_any <= 1'b1;
      end
      if (frame_ended & frame_ended_failed) begin
        failed_count <= failed_count + 32'd1;
      end
      // the restart pulse comes two cycles after the first beat's transfer
      if (frame_ended) begin
        timer <= 32'd1;
      end else if (timer_restart & !sent_any) begin
        timer <= 32'd2;
      end else begin
        timer <= timer + 32'd1;
      end
    end
  end

  always @(posedge clk) begin
    frame_ended_failed <= m_key_tuser;
  end

endmodule
