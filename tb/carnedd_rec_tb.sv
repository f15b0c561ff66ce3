`timescale 1ns/1ps

module carnedd_rec_tb;

  localparam int CASE_SLOTS = 4;
  localparam int FRAME_SLOTS = 8;
  localparam int BEATS = 256;
  localparam int CONFIG_SLOTS = 64;
  localparam int PAIR_SLOTS = 128;

  // frame cycles beyond the decoder and demapping cycles (specification, Cycle budget)
  localparam int FRAME_OVERHEAD = 426;
  localparam int FIRST_FRAME_EXTRA = 262;

  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] FRAMES_ADDR = 12'h00C;
  localparam logic [11:0] FAILED_ADDR = 12'h010;
  localparam logic [11:0] DROPPED_ADDR = 12'h014;
  localparam logic [11:0] FRAME_CYCLES_ADDR = 12'h018;
  localparam logic [11:0] WRITEBACK_CYCLES_ADDR = 12'h01C;
  localparam logic [11:0] ITERATIONS_ADDR = 12'h020;
  localparam logic [11:0] SLICE_ADDR = 12'h040;
  localparam logic [11:0] DEMAP_ADDR = 12'h050;
  localparam logic [11:0] THRESH_ADDR = 12'h080;
  localparam logic [11:0] LOGCDF_ADDR = 12'h0C0;
  localparam logic [11:0] WINDOW_ADDR = 12'h400;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int KIND_UNMAPPED = 0;
  localparam int KIND_ID = 1;
  localparam int KIND_CTRL = 2;
  localparam int KIND_STATUS = 3;
  localparam int KIND_CFG = 4;
  localparam int KIND_WINDOW = 5;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int AXIL_RESET_CYCLES = 16;
  localparam int REGISTER_TIMEOUT = 200;
  localparam int WINDOW_TIMEOUT = 25000;
  localparam longint FRAME_TIMEOUT = 80000;

  // clocks
  real period_ns;
  logic core_clk;
  logic axil_clk;
  longint cycle;

  initial begin
    period_ns = 1.0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    core_clk = 1'b0;
    axil_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      axil_clk = ~axil_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // device under test
  logic core_rst_n;
  logic axil_rst_n;
  logic [127:0] s_quad_tdata;
  logic s_quad_tvalid;
  logic s_quad_tready;
  logic s_quad_tlast;
  logic [31:0] s_synd_tdata;
  logic s_synd_tvalid;
  logic s_synd_tready;
  logic s_synd_tlast;
  logic [31:0] m_key_tdata;
  logic m_key_tvalid;
  logic m_key_tready;
  logic m_key_tlast;
  logic m_key_tuser;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic [255:0] pass_in_data;
  logic pass_in_valid;
  logic [255:0] pass_out_data;
  logic pass_out_valid;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  carnedd_rec dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .s_quad_tdata(s_quad_tdata),
    .s_quad_tvalid(s_quad_tvalid),
    .s_quad_tready(s_quad_tready),
    .s_quad_tlast(s_quad_tlast),
    .s_synd_tdata(s_synd_tdata),
    .s_synd_tvalid(s_synd_tvalid),
    .s_synd_tready(s_synd_tready),
    .s_synd_tlast(s_synd_tlast),
    .m_key_tdata(m_key_tdata),
    .m_key_tvalid(m_key_tvalid),
    .m_key_tready(m_key_tready),
    .m_key_tlast(m_key_tlast),
    .m_key_tuser(m_key_tuser),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .pass_in_data(pass_in_data),
    .pass_in_valid(pass_in_valid),
    .pass_out_data(pass_out_data),
    .pass_out_valid(pass_out_valid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name;
  logic [31:0] lanes_word;
  longint watchdog_limit;
  bit reset_checks_on;
  int lanes;

  // case data
  string case_name [CASE_SLOTS];
  int case_frames [CASE_SLOTS];
  int case_synd_beats [CASE_SLOTS];
  int case_writes [CASE_SLOTS];
  logic [31:0] case_write_addr [CASE_SLOTS][CONFIG_SLOTS];
  logic [31:0] case_write_data [CASE_SLOTS][CONFIG_SLOTS];
  logic [31:0] case_ctrl [CASE_SLOTS];
  int case_first [CASE_SLOTS][4];
  int case_layers [CASE_SLOTS][4];
  logic [31:0] case_base [CASE_SLOTS][256];
  logic [31:0] case_meta [CASE_SLOTS][FRAME_SLOTS];
  logic [31:0] case_decoder_cycles [CASE_SLOTS][FRAME_SLOTS];
  logic [127:0] case_quad [CASE_SLOTS][FRAME_SLOTS * BEATS];
  logic [31:0] case_synd [CASE_SLOTS][FRAME_SLOTS * BEATS];
  logic [31:0] case_key [CASE_SLOTS][FRAME_SLOTS * BEATS];
  int cases_loaded;
  logic [31:0] load_words [FRAME_SLOTS * BEATS + 1];
  logic [127:0] load_quads [FRAME_SLOTS * BEATS + 1];

  // frame pairs
  int pair_count;
  int pair_case [PAIR_SLOTS];
  int pair_frame [PAIR_SLOTS];
  int pair_quad_beats [PAIR_SLOTS];
  int pair_synd_beats [PAIR_SLOTS];
  bit pair_dropped [PAIR_SLOTS];
  bit pair_lost [PAIR_SLOTS];
  bit pair_quad_started [PAIR_SLOTS];
  bit pair_synd_started [PAIR_SLOTS];
  bit pair_quad_done [PAIR_SLOTS];
  bit pair_synd_done [PAIR_SLOTS];
  bit pair_key_started [PAIR_SLOTS];
  bit pair_key_done [PAIR_SLOTS];
  longint pair_first_quad_cycle [PAIR_SLOTS];
  longint pair_key_cycle [PAIR_SLOTS];

  // counts since the last core reset
  int count_frames;
  int count_failed;
  int count_dropped;
  int key_frames_total;
  bit streams_enabled;

  // sources
  int quad_pair;
  int quad_beat;
  int quad_allow;
  int quad_pause_pair;
  int quad_pause_beat;
  int quad_gap;
  int quad_gap_percent;
  bit quad_restart;
  int synd_pair;
  int synd_beat;
  int synd_allow;
  int synd_pause_pair;
  int synd_pause_beat;
  int synd_gap;
  int synd_gap_percent;
  bit synd_restart;

  // key receiver
  int key_ready_percent;
  int key_stall_beat;
  bit key_stalled;
  int key_next;
  int key_pair;
  int key_beat;
  bit key_in_frame;
  bit key_hold;
  bit key_reset_seen;
  logic [31:0] key_held_data;
  logic key_held_last;
  logic key_held_user;
  logic key_frame_user;
  logic [31:0] key_words [BEATS];
  longint key_last_cycle;
  longint frame_cycles_max;
  bit exact_cycles;
  longint frame_cycles_last;
  int key_last_done_pair;

  // resets
  logic core_ready_model;
  longint core_release_edge;
  longint axil_release_edge;

  // pass-through
  logic [255:0] pass_data_1;
  logic [255:0] pass_data_2;
  logic pass_valid_1;
  logic pass_valid_2;
  int pass_age;

  // register model
  logic [31:0] register_value [256];
  logic [31:0] window_value [256];
  logic [31:0] window_old [256];
  bit window_known [256];
  bit window_unsure [256];
  logic [7:0] id_lanes;

  // AXI4-Lite monitor
  bit write_pending;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic [1:0] write_rule;
  bit write_core_reset;
  longint write_accept_cycle;
  bit read_pending;
  logic [11:0] read_address;
  logic [1:0] read_rule;
  bit read_core_reset;
  longint read_accept_cycle;
  bit b_hold;
  bit r_hold;
  logic [1:0] b_held;
  logic [31:0] r_held_data;
  logic [1:0] r_held_resp;
  bit axil_slow_ready;

  function automatic void fail(input string message);
    $display("BENCH FAIL test=%s cycle=%0d time=%0.1fns %s", test_name, cycle, $realtime, message);
    $finish;
  endfunction

  always @(posedge core_clk)
    if (cycle > watchdog_limit)
      fail($sformatf("watchdog: still running after %0d core cycles", watchdog_limit));

  // case files
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  function automatic int count_words(input int limit);
    for (int i = 0; i < limit; i++)
      if (load_words[i] === 32'hFFFF_FFFF)
        return i;
    return limit;
  endfunction

  function automatic void read_words(input string path);
    foreach (load_words[i])
      load_words[i] = 32'hFFFF_FFFF;
    if (!file_exists(path))
      fail({"missing case file ", path});
    $readmemh(path, load_words);
  endfunction

  function automatic int load_case(input string name);
    string directory;
    int slot;
    int count;
    int s;
    logic [31:0] value;

    slot = cases_loaded;
    if (slot >= CASE_SLOTS)
      fail("too many cases in one run");
    cases_loaded++;
    case_name[slot] = name;
    directory = {"tests/cases/", name, "/"};

    read_words({directory, "meta.hex"});
    count = count_words(FRAME_SLOTS + 1);
    if (count == 0 || count > FRAME_SLOTS)
      fail($sformatf("case %s: meta.hex holds %0d frames, expected 1 to %0d", name, count, FRAME_SLOTS));
    case_frames[slot] = count;
    for (int f = 0; f < count; f++) begin
      case_meta[slot][f] = load_words[f];
      if ((load_words[f] & 32'h6060_6060) != 0)
        fail($sformatf("case %s: meta.hex word %h", name, load_words[f]));
    end

    // register writes as address and data lines
    read_words({directory, "cycles.hex"});
    if (count_words(FRAME_SLOTS + 1) != case_frames[slot])
      fail($sformatf("case %s: cycles.hex does not hold %0d frames", name, case_frames[slot]));
    for (int f = 0; f < case_frames[slot]; f++)
      case_decoder_cycles[slot][f] = load_words[f];

    read_words({directory, "config.hex"});
    count = count_words(2 * CONFIG_SLOTS + 1);
    if (count % 2 != 0 || count > 2 * CONFIG_SLOTS)
      fail($sformatf("case %s: config.hex holds %0d lines", name, count));
    case_writes[slot] = count / 2;
    case_ctrl[slot] = 32'h2;
    for (s = 0; s < 4; s++) begin
      case_first[slot][s] = 0;
      case_layers[slot][s] = 48;
    end
    for (int i = 0; i < count / 2; i++) begin
      case_write_addr[slot][i] = load_words[2 * i];
      case_write_data[slot][i] = load_words[2 * i + 1];
      value = load_words[2 * i + 1];
      if (load_words[2 * i] > 32'hFFC || load_words[2 * i][1:0] != 2'b00)
        fail($sformatf("case %s: config.hex address %h", name, load_words[2 * i]));
      if (load_words[2 * i] == 32'(CTRL_ADDR))
        case_ctrl[slot] = value;
      if (load_words[2 * i] >= 32'(SLICE_ADDR) && load_words[2 * i] < 32'(DEMAP_ADDR)) begin
        s = int'((load_words[2 * i] - 32'(SLICE_ADDR)) / 4);
        case_first[slot][s] = int'(value[5:0]);
        case_layers[slot][s] = (value[14:8] < 2 || value[14:8] > 64) ? 2 : int'(value[14:8]);
      end
    end
    case_synd_beats[slot] = case_layers[slot][0] + case_layers[slot][1] + case_layers[slot][2] + case_layers[slot][3];

    read_words({directory, "base.hex"});
    if (count_words(257) != 256)
      fail($sformatf("case %s: base.hex does not hold 256 words", name));
    for (int w = 0; w < 256; w++)
      case_base[slot][w] = load_words[w];

    read_words({directory, "synd.hex"});
    count = case_frames[slot] * case_synd_beats[slot];
    if (load_words[count - 1] === 32'hFFFF_FFFF || load_words[count] !== 32'hFFFF_FFFF)
      fail($sformatf("case %s: synd.hex does not hold %0d words", name, count));
    for (int i = 0; i < count; i++)
      case_synd[slot][i] = load_words[i];

    read_words({directory, "key.hex"});
    count = case_frames[slot] * BEATS;
    if (load_words[count - 1] === 32'hFFFF_FFFF || load_words[count] !== 32'hFFFF_FFFF)
      fail($sformatf("case %s: key.hex does not hold %0d words", name, count));
    for (int i = 0; i < count; i++)
      case_key[slot][i] = load_words[i];

    foreach (load_quads[i])
      load_quads[i] = {4{32'hDEAD_BEEF}};
    if (!file_exists({directory, "quad.hex"}))
      fail({"missing case file ", directory, "quad.hex"});
    $readmemh({directory, "quad.hex"}, load_quads);
    if (load_quads[count - 1] === {4{32'hDEAD_BEEF}} || load_quads[count] !== {4{32'hDEAD_BEEF}})
      fail($sformatf("case %s: quad.hex does not hold %0d words", name, count));
    for (int i = 0; i < count; i++)
      case_quad[slot][i] = load_quads[i];

    $display("NOTE case %s: %0d frames, %0d syndrome beats, CTRL %h", name, case_frames[slot],
             case_synd_beats[slot], case_ctrl[slot]);
    return slot;
  endfunction

  // pair bookkeeping
  function automatic void add_pair(input int slot, input int frame, input int quad_beats, input int synd_beats);
    int p;
    p = pair_count;
    if (p >= PAIR_SLOTS)
      fail("too many frame pairs in one run");
    pair_case[p] = slot;
    pair_frame[p] = frame % case_frames[slot];
    pair_quad_beats[p] = quad_beats;
    pair_synd_beats[p] = synd_beats < 0 ? case_synd_beats[slot] : synd_beats;
    pair_dropped[p] = quad_beats != BEATS || pair_synd_beats[p] != case_synd_beats[slot];
    if (pair_dropped[p])
      count_dropped++;
    pair_lost[p] = 0;
    pair_quad_started[p] = 0;
    pair_synd_started[p] = 0;
    pair_quad_done[p] = 0;
    pair_synd_done[p] = 0;
    pair_key_started[p] = 0;
    pair_key_done[p] = 0;
    pair_first_quad_cycle[p] = -1;
    pair_key_cycle[p] = -1;
    pair_count++;
  endfunction

  function automatic void add_pairs(input int slot, input int first_frame, input int count);
    for (int i = 0; i < count; i++)
      add_pair(slot, first_frame + i, BEATS, -1);
  endfunction

  function automatic bit pair_open(input int p);
    return !pair_dropped[p] && !pair_lost[p] && !pair_key_done[p];
  endfunction

  function automatic bit pairs_settled();
    for (int p = 0; p < pair_count; p++)
      if (pair_open(p))
        return 0;
    return quad_pair >= pair_count && synd_pair >= pair_count && !key_in_frame;
  endfunction

  // clearing enable drops every pair with a started frame and no started key frame
  function automatic void enable_cleared();
    streams_enabled = 0;
    for (int p = 0; p < pair_count; p++)
      if (!pair_dropped[p] && !pair_lost[p] && !pair_key_started[p]
          && (pair_quad_started[p] || pair_synd_started[p])) begin
        pair_dropped[p] = 1;
        count_dropped++;
      end
  endfunction

  // a core reset loses every open pair; both sources restart at a new pair
  function automatic void core_reset_taken();
    for (int p = 0; p < pair_count; p++)
      if (pair_open(p))
        pair_lost[p] = 1;
    quad_pair = pair_count;
    synd_pair = pair_count;
    quad_allow = PAIR_SLOTS;
    synd_allow = PAIR_SLOTS;
    quad_pause_pair = -1;
    synd_pause_pair = -1;
    quad_restart = 1;
    synd_restart = 1;
    key_next = pair_count;
    count_frames = 0;
    count_failed = 0;
    count_dropped = 0;
    key_last_cycle = -1;
  endfunction

  // quadrature source
  always @(posedge core_clk) begin
    if (quad_restart) begin
      quad_restart = 0;
      quad_beat = 0;
      quad_gap = 0;
      s_quad_tvalid <= 1'b0;
    end else begin
      if (s_quad_tvalid && s_quad_tready) begin
        if (!core_rst_n)
          fail("quadrature beat taken during core reset");
        if (quad_beat == 0) begin
          if (!streams_enabled && !pair_dropped[quad_pair] && !pair_lost[quad_pair])
            fail($sformatf("quadrature frame of pair %0d started while enable is 0", quad_pair));
          pair_quad_started[quad_pair] = 1;
          pair_first_quad_cycle[quad_pair] = cycle;
        end
        quad_beat++;
        if (quad_beat == pair_quad_beats[quad_pair]) begin
          pair_quad_done[quad_pair] = 1;
          quad_pair++;
          quad_beat = 0;
        end
        if (quad_gap_percent > 0 && $urandom_range(99, 0) < quad_gap_percent)
          quad_gap = $urandom_range(12, 1);
      end
      if (!(s_quad_tvalid && !s_quad_tready)) begin
        if (quad_gap > 0) begin
          quad_gap--;
          s_quad_tvalid <= 1'b0;
        end else if (quad_pair < pair_count && quad_pair < quad_allow
                     && !(quad_pair == quad_pause_pair && quad_beat == quad_pause_beat)) begin
          s_quad_tvalid <= 1'b1;
          s_quad_tdata <= quad_beat < BEATS
            ? case_quad[pair_case[quad_pair]][pair_frame[quad_pair] * BEATS + quad_beat]
            : {$urandom, $urandom, $urandom, $urandom};
          s_quad_tlast <= quad_beat == pair_quad_beats[quad_pair] - 1;
        end else
          s_quad_tvalid <= 1'b0;
      end
    end
  end

  // syndrome source
  always @(posedge core_clk) begin
    if (synd_restart) begin
      synd_restart = 0;
      synd_beat = 0;
      synd_gap = 0;
      s_synd_tvalid <= 1'b0;
    end else begin
      if (s_synd_tvalid && s_synd_tready) begin
        if (!core_rst_n)
          fail("syndrome beat taken during core reset");
        if (synd_beat == 0) begin
          if (!streams_enabled && !pair_dropped[synd_pair] && !pair_lost[synd_pair])
            fail($sformatf("syndrome frame of pair %0d started while enable is 0", synd_pair));
          pair_synd_started[synd_pair] = 1;
        end
        synd_beat++;
        if (synd_beat == pair_synd_beats[synd_pair]) begin
          pair_synd_done[synd_pair] = 1;
          synd_pair++;
          synd_beat = 0;
        end
        if (synd_gap_percent > 0 && $urandom_range(99, 0) < synd_gap_percent)
          synd_gap = $urandom_range(12, 1);
      end
      if (!(s_synd_tvalid && !s_synd_tready)) begin
        if (synd_gap > 0) begin
          synd_gap--;
          s_synd_tvalid <= 1'b0;
        end else if (synd_pair < pair_count && synd_pair < synd_allow
                     && !(synd_pair == synd_pause_pair && synd_beat == synd_pause_beat)) begin
          s_synd_tvalid <= 1'b1;
          s_synd_tdata <= synd_beat < case_synd_beats[pair_case[synd_pair]]
            ? case_synd[pair_case[synd_pair]][pair_frame[synd_pair] * case_synd_beats[pair_case[synd_pair]] + synd_beat]
            : $urandom;
          s_synd_tlast <= synd_beat == pair_synd_beats[synd_pair] - 1;
        end else
          s_synd_tvalid <= 1'b0;
      end
    end
  end

  // key receiver
  function automatic logic expected_user(input int p);
    logic [31:0] meta;
    meta = case_meta[pair_case[p]][pair_frame[p]];
    return meta[7] | meta[15] | meta[23] | meta[31];
  endfunction

  // row parities from the received decisions
  function automatic logic [3:0] slice_parity_errors(input int p);
    int slot;
    int offset;
    int row;
    int bit_index;
    logic [3:0] errors;
    logic [31:0] syndrome;
    logic [15:0] entry;
    logic parity;

    slot = pair_case[p];
    errors = 4'd0;
    offset = pair_frame[p] * case_synd_beats[slot];
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < case_layers[slot][s]; i++) begin
        row = (case_first[slot][s] + i) % 64;
        syndrome = case_synd[slot][offset + i];
        for (int r = 0; r < 32; r++) begin
          parity = syndrome[r];
          for (int j = 0; j < 8; j++) begin
            entry = j[0] ? case_base[slot][4 * row + j / 2][31:16] : case_base[slot][4 * row + j / 2][15:0];
            if (entry[15]) begin
              bit_index = 32 * int'(entry[13:8]) + ((r + int'(entry[4:0])) % 32);
              parity ^= key_words[bit_index / 8][4 * (bit_index % 8) + s];
            end
          end
          if (parity)
            errors[s] = 1'b1;
        end
      end
      offset += case_layers[slot][s];
    end
    return errors;
  endfunction

  function automatic void key_frame_end(input longint now);
    logic [3:0] errors;
    logic [31:0] meta;
    longint interval;
    longint expected_cycles;

    meta = case_meta[pair_case[key_pair]][pair_frame[key_pair]];
    errors = slice_parity_errors(key_pair);
    if (!key_frame_user && errors != 4'd0)
      fail($sformatf("pair %0d: key frame with tuser 0 breaks the syndrome of slices %b (bit s for slice s)",
                     key_pair, errors));
    for (int s = 0; s < 4; s++)
      if (errors[s] && !meta[8 * s + 7])
        fail($sformatf("case %s frame %0d: slice %0d breaks its syndrome but meta.hex calls it clean",
                       case_name[pair_case[key_pair]], pair_frame[key_pair], s));

    interval = key_last_cycle < 0 ? now - pair_first_quad_cycle[key_pair] : now - key_last_cycle;
    if (exact_cycles) begin
      expected_cycles = case_decoder_cycles[pair_case[key_pair]][pair_frame[key_pair]] + 4 * (2048 / lanes)
                        + FRAME_OVERHEAD + (key_last_cycle < 0 ? FIRST_FRAME_EXTRA : 0);
      if (interval != expected_cycles)
        fail($sformatf("case %s frame %0d: %0d cycles since the last key frame, the layer schedule gives %0d",
                       case_name[pair_case[key_pair]], pair_frame[key_pair], interval, expected_cycles));
    end
    if (interval > frame_cycles_max)
      frame_cycles_max = interval;
    frame_cycles_last = interval;
    key_last_cycle = now;

    pair_key_done[key_pair] = 1;
    key_last_done_pair = key_pair;
    count_frames++;
    if (key_frame_user)
      count_failed++;
    key_frames_total++;
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (reset_checks_on && key_reset_seen && m_key_tvalid)
        fail("m_key_tvalid high during core reset");
      key_reset_seen = 1;
      key_in_frame = 0;
      key_beat = 0;
      key_hold = 0;
      m_key_tready <= 1'b0;
    end else begin
      key_reset_seen = 0;
      if (key_hold) begin
        if (!m_key_tvalid)
          fail($sformatf("m_key_tvalid fell before the transfer of beat %0d of pair %0d", key_beat, key_pair));
        if (m_key_tdata !== key_held_data || m_key_tlast !== key_held_last || m_key_tuser !== key_held_user)
          fail($sformatf("key beat %0d changed before its transfer: data %h last %b user %b, held %h %b %b",
                         key_beat, m_key_tdata, m_key_tlast, m_key_tuser, key_held_data, key_held_last, key_held_user));
      end

      if (m_key_tvalid && !key_in_frame) begin
        while (key_next < pair_count && (pair_dropped[key_next] || pair_lost[key_next]))
          key_next++;
        if (key_next >= pair_count)
          fail("key frame offered with no pair left to decode");
        if (!pair_quad_done[key_next] || !pair_synd_done[key_next])
          fail($sformatf("key frame offered before both frames of pair %0d were taken", key_next));
        key_pair = key_next;
        key_next++;
        pair_key_started[key_pair] = 1;
        pair_key_cycle[key_pair] = cycle;
        key_in_frame = 1;
        key_beat = 0;
        key_frame_user = m_key_tuser;
        if (m_key_tuser !== expected_user(key_pair))
          fail($sformatf("pair %0d (case %s frame %0d): tuser %b, expected %b", key_pair,
                         case_name[pair_case[key_pair]], pair_frame[key_pair], m_key_tuser, expected_user(key_pair)));
      end

      if (m_key_tvalid && m_key_tready) begin
        if (m_key_tuser !== key_frame_user)
          fail($sformatf("tuser changed within a key frame at beat %0d", key_beat));
        if (m_key_tlast !== (key_beat == BEATS - 1))
          fail($sformatf("tlast %b on key beat %0d of pair %0d", m_key_tlast, key_beat + 1, key_pair));
        if (m_key_tdata !== case_key[pair_case[key_pair]][pair_frame[key_pair] * BEATS + key_beat])
          fail($sformatf("pair %0d (case %s frame %0d) key beat %0d: seen %h, expected %h", key_pair,
                         case_name[pair_case[key_pair]], pair_frame[key_pair], key_beat, m_key_tdata,
                         case_key[pair_case[key_pair]][pair_frame[key_pair] * BEATS + key_beat]));
        key_words[key_beat] = m_key_tdata;
        key_beat++;
        if (key_beat == BEATS) begin
          key_frame_end(cycle);
          key_in_frame = 0;
          key_beat = 0;
        end
      end

      key_hold = m_key_tvalid && !m_key_tready;
      key_held_data = m_key_tdata;
      key_held_last = m_key_tlast;
      key_held_user = m_key_tuser;
      if (key_hold && key_in_frame && key_beat == key_stall_beat)
        key_stalled = 1;

      if (key_in_frame && key_beat == key_stall_beat)
        m_key_tready <= 1'b0;
      else
        m_key_tready <= key_ready_percent >= 100 || $urandom_range(99, 0) < key_ready_percent;
    end
  end

  // readiness in core reset
  int core_reset_edges;

  always @(posedge core_clk) begin
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    if (reset_checks_on && !core_rst_n && !core_ready_model && (s_quad_tready || s_synd_tready))
      fail($sformatf("stream tready high in core reset cycle %0d (quad %b, synd %b)", core_reset_edges,
                     s_quad_tready, s_synd_tready));
    core_ready_model <= core_rst_n;
  end

  // pass-through, two cycles
  always @(posedge core_clk) begin
    if (pass_age >= 3 && (pass_out_data !== pass_data_2 || pass_out_valid !== pass_valid_2))
      fail($sformatf("pass-through out %b %h, expected %b %h", pass_out_valid, pass_out_data,
                     pass_valid_2, pass_data_2));
    pass_data_2 = pass_data_1;
    pass_valid_2 = pass_valid_1;
    pass_data_1 = pass_in_data;
    pass_valid_1 = pass_in_valid;
    if (pass_age < 3)
      pass_age++;
    pass_in_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    pass_in_valid <= $urandom_range(1, 0) == 1;
  end

  // register map
  function automatic int address_kind(input logic [11:0] address);
    if (address[1:0] != 2'b00)
      return KIND_UNMAPPED;
    if (address >= WINDOW_ADDR)
      return address < 12'h800 ? KIND_WINDOW : KIND_UNMAPPED;
    if (address == ID_ADDR)
      return KIND_ID;
    if (address == CTRL_ADDR)
      return KIND_CTRL;
    if (address >= STATUS_ADDR && address <= ITERATIONS_ADDR)
      return KIND_STATUS;
    if (address >= SLICE_ADDR && address <= DEMAP_ADDR)
      return KIND_CFG;
    if (address >= THRESH_ADDR && address < THRESH_ADDR + 60)
      return KIND_CFG;
    if (address >= LOGCDF_ADDR && address < LOGCDF_ADDR + 68)
      return KIND_CFG;
    return KIND_UNMAPPED;
  endfunction

  function automatic logic [31:0] field_mask(input logic [11:0] address);
    if (address == CTRL_ADDR)
      return 32'h0000_0003;
    if (address >= SLICE_ADDR && address < DEMAP_ADDR)
      return 32'h001F_7F3F;
    if (address == DEMAP_ADDR)
      return 32'h0000_0007;
    if (address >= THRESH_ADDR && address < LOGCDF_ADDR)
      return 32'h0000_FFFF;
    return 32'h0000_03FF;
  endfunction

  function automatic logic [31:0] reset_value(input logic [11:0] address);
    if (address == CTRL_ADDR)
      return 32'h0000_0002;
    if (address >= SLICE_ADDR && address < DEMAP_ADDR)
      return 32'h000A_3000;
    return 32'h0000_0000;
  endfunction

  function automatic void registers_to_reset();
    for (int i = 0; i < 256; i++)
      register_value[i] = reset_value(12'(4 * i));
  endfunction

  function automatic logic [31:0] byte_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic logic [1:0] access_rule(input logic [11:0] address, input bit is_write, input logic [3:0] strobe);
    int kind;
    kind = address_kind(address);
    if (kind == KIND_UNMAPPED)
      return SLVERR;
    if (is_write && (kind == KIND_ID || kind == KIND_STATUS))
      return SLVERR;
    if ((kind == KIND_CFG || kind == KIND_WINDOW) && (register_value[1][0] || !core_ready_model))
      return SLVERR;
    if (is_write && kind == KIND_WINDOW && strobe != 4'hF)
      return SLVERR;
    return OKAY;
  endfunction

  function automatic void check_read_data(input logic [11:0] address, input logic [31:0] data);
    int word;
    case (address_kind(address))
      KIND_ID: begin
        if (data[31:16] != 16'h4352 || data[15:8] != 8'h01 || data[7:0] < 2 || data[7:0] > 8)
          fail($sformatf("ID reads %h", data));
        if (id_lanes != 0 && data[7:0] != id_lanes)
          fail($sformatf("ID reads %h after lanes %0d", data, id_lanes));
        id_lanes = data[7:0];
      end
      KIND_CTRL, KIND_CFG:
        if (data !== register_value[address[9:2]])
          fail($sformatf("register %h reads %h, expected %h", address, data, register_value[address[9:2]]));
      KIND_STATUS: begin
        if (address == STATUS_ADDR && (data[31:8] != 0 || data[3] != 0))
          fail($sformatf("STATUS reads %h with unused bits set", data));
        if (address == ITERATIONS_ADDR && (data & 32'hE0E0_E0E0) != 0)
          fail($sformatf("ITERATIONS reads %h with unused bits set", data));
      end
      KIND_WINDOW: begin
        word = int'(address[9:2]);
        if (!window_known[word] || (window_unsure[word] && data === window_old[word]))
          window_value[word] = data;
        else if (data !== window_value[word])
          fail($sformatf("window word %0d reads %h, expected %h%s", word, data, window_value[word],
                         window_unsure[word] ? $sformatf(" or %h", window_old[word]) : ""));
        window_known[word] = 1;
        window_unsure[word] = 0;
      end
      default: ;
    endcase
  endfunction

  // AXI4-Lite monitor
  int axil_reset_edges;
  logic axil_rst_n_q;

  // the handshake outputs come from flops, so they fall one edge after the reset is first sampled
  always @(posedge axil_clk) begin
    axil_reset_edges = axil_rst_n ? 0 : axil_reset_edges + 1;
    axil_rst_n_q <= axil_rst_n;
    if (!axil_rst_n) begin
      if (reset_checks_on && !axil_rst_n_q && (s_axil_awready || s_axil_wready || s_axil_arready))
        fail($sformatf("AXI4-Lite ready high in axil_rst_n cycle %0d (aw %b w %b ar %b valid %b %b %b)",
                       axil_reset_edges, s_axil_awready, s_axil_wready, s_axil_arready,
                       s_axil_awvalid, s_axil_wvalid, s_axil_arvalid));
      if (reset_checks_on && !axil_rst_n_q && (s_axil_bvalid || s_axil_rvalid))
        fail($sformatf("AXI4-Lite response valid in axil_rst_n cycle %0d (b %b r %b)", axil_reset_edges,
                       s_axil_bvalid, s_axil_rvalid));
      if (write_pending && address_kind(write_address) == KIND_WINDOW && write_rule == OKAY)
        window_unsure[write_address[9:2]] = 1;
      if (s_axil_awvalid && s_axil_awready && address_kind(s_axil_awaddr) == KIND_WINDOW && window_known[s_axil_awaddr[9:2]]) begin
        window_old[s_axil_awaddr[9:2]] = s_axil_wdata;
        window_unsure[s_axil_awaddr[9:2]] = 1;
      end
      write_pending = 0;
      read_pending = 0;
      b_hold = 0;
      r_hold = 0;
      registers_to_reset();
    end else begin

      if (b_hold && (!s_axil_bvalid || s_axil_bresp !== b_held))
        fail("write response changed before its transfer");
      if (r_hold && (!s_axil_rvalid || s_axil_rresp !== r_held_resp || s_axil_rdata !== r_held_data))
        fail("read response changed before its transfer");
      if ((s_axil_awvalid && s_axil_awready) != (s_axil_wvalid && s_axil_wready))
        fail("write address and write data not taken together");
      if (s_axil_bvalid && !write_pending)
        fail("write response with no write outstanding");
      if (s_axil_rvalid && !read_pending)
        fail("read response with no read outstanding");
      if (s_axil_bvalid && s_axil_bresp != OKAY && s_axil_bresp != SLVERR)
        fail($sformatf("write response %b", s_axil_bresp));
      if (s_axil_rvalid && s_axil_rresp != OKAY && s_axil_rresp != SLVERR)
        fail($sformatf("read response %b", s_axil_rresp));
      if (s_axil_rvalid && write_pending && write_accept_cycle <= read_accept_cycle)
        fail("read answered before the write that arrived with or before it");

      if (!core_rst_n) begin
        write_core_reset = write_core_reset | write_pending;
        read_core_reset = read_core_reset | read_pending;
      end

      if (s_axil_bvalid && s_axil_bready && write_pending) begin
        write_pending = 0;
        if (s_axil_bresp != write_rule
            && !(write_core_reset && address_kind(write_address) == KIND_WINDOW && s_axil_bresp == SLVERR))
          fail($sformatf("write to %h (data %h strobe %h) answered %b, expected %b", write_address,
                         write_data, write_strobe, s_axil_bresp, write_rule));
        if (s_axil_bresp != write_rule)
          window_unsure[write_address[9:2]] = 1;
      end

      if (s_axil_rvalid && s_axil_rready && read_pending) begin
        read_pending = 0;
        if (s_axil_rresp != read_rule
            && !(read_core_reset && address_kind(read_address) == KIND_WINDOW && s_axil_rresp == SLVERR))
          fail($sformatf("read of %h answered %b, expected %b", read_address, s_axil_rresp, read_rule));
        if (s_axil_rresp == OKAY)
          check_read_data(read_address, s_axil_rdata);
        else if (read_rule == OKAY && s_axil_rdata !== 32'd0)
          fail($sformatf("window read of %h ended by core reset returns %h", read_address, s_axil_rdata));
      end

      if (s_axil_awvalid && s_axil_awready) begin
        if (write_pending)
          fail("write accepted while another write is outstanding");
        write_pending = 1;
        write_address = s_axil_awaddr;
        write_data = s_axil_wdata;
        write_strobe = s_axil_wstrb;
        write_rule = access_rule(s_axil_awaddr, 1, s_axil_wstrb);
        write_core_reset = !core_rst_n;
        write_accept_cycle = cycle;
        if (write_rule == OKAY) begin
          if (address_kind(s_axil_awaddr) == KIND_WINDOW) begin
            window_old[s_axil_awaddr[9:2]] = window_value[s_axil_awaddr[9:2]];
            window_value[s_axil_awaddr[9:2]] = s_axil_wdata;
            window_unsure[s_axil_awaddr[9:2]] = 0;
            window_known[s_axil_awaddr[9:2]] = 1;
          end else
            register_value[s_axil_awaddr[9:2]] =
              ((register_value[s_axil_awaddr[9:2]] & ~byte_mask(s_axil_wstrb))
               | (s_axil_wdata & byte_mask(s_axil_wstrb))) & field_mask(s_axil_awaddr);
        end
      end
      if (s_axil_arvalid && s_axil_arready) begin
        if (read_pending)
          fail("read accepted while another read is outstanding");
        read_pending = 1;
        read_address = s_axil_araddr;
        read_rule = access_rule(s_axil_araddr, 0, 4'hF);
        read_core_reset = !core_rst_n;
        read_accept_cycle = cycle;
      end

      b_hold = s_axil_bvalid && !s_axil_bready;
      b_held = s_axil_bresp;
      r_hold = s_axil_rvalid && !s_axil_rready;
      r_held_data = s_axil_rdata;
      r_held_resp = s_axil_rresp;
    end
  end

  // AXI4-Lite master. Coroutines sample at a rising edge and drive at the next falling edge of core_clk,
  // because Verilator commits their nonblocking assignments before it runs the clocked blocks of that edge.
  task automatic write_access(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              output logic [1:0] resp, output bit lost,
                              input int aw_delay = 0, input int w_delay = 0);
    int waited;
    int limit;
    bit aw_done;
    bit w_done;
    bit in_reset;
    bit aw_taken;
    bit w_taken;
    bit b_taken;

    limit = address_kind(address) == KIND_WINDOW ? WINDOW_TIMEOUT : REGISTER_TIMEOUT;
    lost = 0;
    resp = SLVERR;
    aw_done = 0;
    w_done = 0;
    waited = 0;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = aw_delay == 0;
    s_axil_wvalid = w_delay == 0;
    while (!(aw_done && w_done)) begin
      @(posedge axil_clk);
      in_reset = !axil_rst_n;
      aw_taken = s_axil_awvalid && s_axil_awready;
      w_taken = s_axil_wvalid && s_axil_wready;
      @(negedge core_clk);
      if (in_reset) begin
        lost = 1;
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        return;
      end
      aw_done |= aw_taken;
      w_done |= w_taken;
      waited++;
      s_axil_awvalid = !aw_done && waited >= aw_delay;
      s_axil_wvalid = !w_done && waited >= w_delay;
      if (waited > limit + aw_delay + w_delay)
        fail($sformatf("write to %h not accepted", address));
    end
    waited = 0;
    forever begin
      s_axil_bready = !axil_slow_ready || $urandom_range(2, 0) == 0;
      @(posedge axil_clk);
      in_reset = !axil_rst_n;
      b_taken = s_axil_bvalid && s_axil_bready;
      resp = s_axil_bresp;
      @(negedge core_clk);
      if (in_reset) begin
        lost = 1;
        s_axil_bready = 1'b1;
        return;
      end
      if (b_taken) begin
        s_axil_bready = 1'b1;
        return;
      end
      waited++;
      if (waited > limit)
        fail($sformatf("write to %h got no response", address));
    end
  endtask

  task automatic read_access(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp,
                             output bit lost);
    int waited;
    int limit;
    bit in_reset;
    bit taken;

    limit = address_kind(address) == KIND_WINDOW ? WINDOW_TIMEOUT : REGISTER_TIMEOUT;
    lost = 0;
    resp = SLVERR;
    data = 32'd0;
    waited = 0;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    forever begin
      @(posedge axil_clk);
      in_reset = !axil_rst_n;
      taken = s_axil_arvalid && s_axil_arready;
      @(negedge core_clk);
      if (in_reset) begin
        lost = 1;
        s_axil_arvalid = 1'b0;
        return;
      end
      if (taken) begin
        s_axil_arvalid = 1'b0;
        break;
      end
      waited++;
      if (waited > limit)
        fail($sformatf("read of %h not accepted", address));
    end
    waited = 0;
    forever begin
      s_axil_rready = !axil_slow_ready || $urandom_range(2, 0) == 0;
      @(posedge axil_clk);
      in_reset = !axil_rst_n;
      taken = s_axil_rvalid && s_axil_rready;
      resp = s_axil_rresp;
      data = s_axil_rdata;
      @(negedge core_clk);
      if (in_reset) begin
        lost = 1;
        s_axil_rready = 1'b1;
        return;
      end
      if (taken) begin
        s_axil_rready = 1'b1;
        return;
      end
      waited++;
      if (waited > limit)
        fail($sformatf("read of %h got no response", address));
    end
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected,
                              input logic [3:0] strobe = 4'hF);
    logic [1:0] resp;
    bit lost;
    write_access(address, data, strobe, resp, lost);
    if (lost)
      fail($sformatf("write to %h lost", address));
    if (resp != expected)
      fail($sformatf("write to %h answered %b, expected %b", address, resp, expected));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [1:0] expected, output logic [31:0] data);
    logic [1:0] resp;
    bit lost;
    read_access(address, data, resp, lost);
    if (lost)
      fail($sformatf("read of %h lost", address));
    if (resp != expected)
      fail($sformatf("read of %h answered %b, expected %b", address, resp, expected));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    read_expect(address, OKAY, data);
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_expect(address, OKAY, data);
    if (data !== expected)
      fail($sformatf("%s reads %h, expected %h", what, data, expected));
  endtask

  // waits
  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic axil_cycles(input int count);
    repeat (count) @(posedge axil_clk);
    @(negedge core_clk);
  endtask

  task automatic wait_settled(input longint limit, input string what);
    longint start;
    start = cycle;
    while (!pairs_settled()) begin
      @(negedge core_clk);
      if (cycle - start > limit)
        fail($sformatf("%s: pairs not settled after %0d cycles (quad pair %0d beat %0d, synd pair %0d beat %0d, key pair %0d beat %0d, %0d pairs)",
                       what, limit, quad_pair, quad_beat, synd_pair, synd_beat, key_pair, key_beat, pair_count));
    end
  endtask

  task automatic wait_key_frames(input int total, input longint limit, input string what);
    longint start;
    start = cycle;
    while (key_frames_total < total) begin
      @(negedge core_clk);
      if (cycle - start > limit)
        fail($sformatf("%s: %0d key frames after %0d cycles, waiting for %0d", what, key_frames_total, limit, total));
    end
  endtask

  task automatic wait_key_beat(input int beat, input longint limit, input string what);
    longint start;
    start = cycle;
    while (!(key_in_frame && key_beat >= beat)) begin
      @(negedge core_clk);
      if (cycle - start > limit)
        fail($sformatf("%s: key beat %0d not reached", what, beat));
    end
  endtask

  localparam int UNTIL_STALLED = 0;
  localparam int UNTIL_KEY_DONE = 1;
  localparam int UNTIL_QUAD_STARTED = 2;
  localparam int UNTIL_QUAD_DONE = 3;

  function automatic bit reached(input int condition, input int p);
    case (condition)
      UNTIL_STALLED: return key_stalled;
      UNTIL_KEY_DONE: return pair_key_done[p];
      UNTIL_QUAD_STARTED: return pair_quad_started[p];
      default: return pair_quad_done[p];
    endcase
  endfunction

  task automatic wait_until(input int condition, input int p, input longint limit, input string what);
    longint start;
    start = cycle;
    while (!reached(condition, p)) begin
      @(negedge core_clk);
      if (cycle - start > limit)
        fail($sformatf("%s: not reached after %0d cycles", what, limit));
    end
  endtask

  task automatic wait_quad_at(input int p, input int beat, input longint limit, input string what);
    longint start;
    start = cycle;
    while (!(quad_pair == p && quad_beat == beat && s_quad_tvalid == 1'b0)) begin
      @(negedge core_clk);
      if (cycle - start > limit)
        fail($sformatf("%s: quadrature pair %0d beat %0d not reached", what, p, beat));
    end
  endtask

  task automatic wait_synd_at(input int p, input int beat, input longint limit, input string what);
    longint start;
    start = cycle;
    while (!(synd_pair == p && synd_beat == beat && s_synd_tvalid == 1'b0)) begin
      @(negedge core_clk);
      if (cycle - start > limit)
        fail($sformatf("%s: syndrome pair %0d beat %0d not reached", what, p, beat));
    end
  endtask

  // Resets are driven at a falling edge of core_clk. The release edges are the first rising edges that
  // sample the reset high, and at a falling edge cycle holds the index of the next rising edge.
  task automatic core_reset_start(input int length);
    core_rst_n = 1'b0;
    core_release_edge = cycle + length;
    core_reset_taken();
    fork
      begin
        repeat (length) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join_none
  endtask

  // returns at the falling edge before the first axil_clk edge that samples an access after the release
  task automatic wait_core_release();
    while (!(cycle >= core_release_edge && !axil_clk))
      @(negedge core_clk);
  endtask

  task automatic axil_reset_start(input int length);
    axil_rst_n = 1'b0;
    axil_release_edge = (axil_clk ? cycle + 1 : cycle) + 2 * length;
    fork
      begin
        repeat (length) @(posedge axil_clk);
        @(negedge core_clk);
        axil_rst_n = 1'b1;
        enable_cleared();
      end
    join_none
  endtask

  task automatic wait_axil_release();
    @(negedge core_clk);
    while (!(cycle >= axil_release_edge - 1 && axil_rst_n))
      @(negedge core_clk);
  endtask

  task automatic both_resets_start();
    if (axil_clk)
      @(negedge core_clk);
    core_reset_start(CORE_RESET_CYCLES);
    axil_reset_start(CORE_RESET_CYCLES / 2);
  endtask

  // configuration
  task automatic set_enable(input bit enable, input bit early_stop);
    if (enable)
      streams_enabled = 1;
    write_expect(CTRL_ADDR, {30'd0, early_stop, enable}, OKAY);
    if (!enable)
      enable_cleared();
  endtask

  task automatic configure_registers(input int slot);
    for (int i = 0; i < case_writes[slot]; i++)
      if (case_write_addr[slot][i] != 32'(CTRL_ADDR))
        write_expect(12'(case_write_addr[slot][i]), case_write_data[slot][i], OKAY);
  endtask

  task automatic write_base(input int slot);
    for (int w = 0; w < 256; w++)
      write_expect(12'(WINDOW_ADDR + 4 * w), case_base[slot][w], OKAY);
  endtask

  task automatic start_case(input int slot);
    configure_registers(slot);
    write_base(slot);
    set_enable(1, case_ctrl[slot][1]);
  endtask

  // counters and status against the bench's own counts
  task automatic check_counters(input string what);
    logic [31:0] value;
    core_cycles(200);
    read_value(FRAMES_ADDR, value);
    if (value != count_frames)
      fail($sformatf("%s: FRAMES reads %0d, %0d key frames sent", what, value, count_frames));
    read_value(FAILED_ADDR, value);
    if (value != count_failed)
      fail($sformatf("%s: FAILED reads %0d, %0d key frames sent with tuser 1", what, value, count_failed));
    read_value(DROPPED_ADDR, value);
    if (value != count_dropped)
      fail($sformatf("%s: DROPPED reads %0d, %0d pairs dropped", what, value, count_dropped));
    read_value(STATUS_ADDR, value);
    if (value[2:0] != 3'b001)
      fail($sformatf("%s: STATUS reads %h with the block idle", what, value));
  endtask

  // iterations and failed slices of the pair whose key frame just ended
  task automatic check_slice_results(input int p);
    logic [31:0] value;
    logic [31:0] meta;
    meta = case_meta[pair_case[p]][pair_frame[p]];
    read_value(ITERATIONS_ADDR, value);
    if (value != (meta & 32'h1F1F_1F1F))
      fail($sformatf("pair %0d (case %s frame %0d): ITERATIONS reads %h, expected %h", p,
                     case_name[pair_case[p]], pair_frame[p], value, meta & 32'h1F1F_1F1F));
    read_value(STATUS_ADDR, value);
    if (value[7:4] != {meta[31], meta[23], meta[15], meta[7]})
      fail($sformatf("pair %0d (case %s frame %0d): STATUS failed slices %b, expected %b", p,
                     case_name[pair_case[p]], pair_frame[p], value[7:4], {meta[31], meta[23], meta[15], meta[7]}));
  endtask

  task automatic frames_with_results(input int frames, input string what);
    for (int i = 0; i < frames; i++) begin
      wait_key_frames(key_frames_total + 1, FRAME_TIMEOUT, what);
      check_slice_results(key_last_done_pair);
    end
  endtask

  // every register against its reset value
  task automatic check_defaults(input string what, input bit core_too);
    logic [31:0] value;
    read_value(ID_ADDR, value);
    read_check(CTRL_ADDR, 32'h2, {what, ": CTRL"});
    for (int s = 0; s < 4; s++)
      read_check(12'(SLICE_ADDR + 4 * s), 32'h000A_3000, {what, ": SLICE"});
    read_check(DEMAP_ADDR, 32'h0, {what, ": DEMAP"});
    for (int k = 0; k < 15; k++)
      read_check(12'(THRESH_ADDR + 4 * k), 32'h0, {what, ": THRESH"});
    for (int i = 0; i < 17; i++)
      read_check(12'(LOGCDF_ADDR + 4 * i), 32'h0, {what, ": LOGCDF"});
    if (core_too) begin
      read_check(STATUS_ADDR, 32'h1, {what, ": STATUS"});
      read_check(FRAMES_ADDR, 32'h0, {what, ": FRAMES"});
      read_check(FAILED_ADDR, 32'h0, {what, ": FAILED"});
      read_check(DROPPED_ADDR, 32'h0, {what, ": DROPPED"});
      read_check(FRAME_CYCLES_ADDR, 32'h0, {what, ": FRAME_CYCLES"});
      read_check(WRITEBACK_CYCLES_ADDR, 32'h0, {what, ": WRITEBACK_CYCLES"});
      read_check(ITERATIONS_ADDR, 32'h0, {what, ": ITERATIONS"});
    end
  endtask

  task automatic check_frame_bound(input string what);
    if (frame_cycles_max > 31000 + 8192 / lanes)
      fail($sformatf("%s: frame_cycles %0d over the bound %0d at %0d lanes", what, frame_cycles_max,
                     31000 + 8192 / lanes, lanes));
  endtask

  task automatic check_writeback(input string what, output logic [31:0] value);
    read_value(WRITEBACK_CYCLES_ADDR, value);
    if (value != 14)
      fail($sformatf("%s: WRITEBACK_CYCLES reads %0d, expected the pipeline's 14", what, value));
  endtask

  // power-up with both resets
  task automatic power_up();
    repeat (4) @(posedge axil_clk);
    reset_checks_on = 1;
    repeat (CORE_RESET_CYCLES / 2) @(posedge axil_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    @(posedge axil_clk);
    if ($isunknown({m_key_tvalid, s_quad_tready, s_synd_tready, s_axil_awready, s_axil_wready,
                    s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
      fail("control output unknown after reset");
    if (m_key_tvalid || s_axil_bvalid || s_axil_rvalid)
      fail("valid output high after reset");
    axil_cycles(2);
  endtask

  // quick case for control runs
  function automatic int light_case();
    return load_case("early_stop");
  endfunction

  // runs

  task automatic test_workload();
    int slot;
    int frames;
    logic [31:0] value;
    logic [31:0] writeback;

    slot = load_case("workload");
    exact_cycles = 1;
    if (case_ctrl[slot][1])
      fail("case workload must run with early stop off");
    frames = case_frames[slot];
    configure_registers(slot);
    write_base(slot);
    add_pairs(slot, 0, frames);
    set_enable(1, 1'b0);
    for (int i = 1; i <= frames; i++) begin
      wait_key_frames(i, FRAME_TIMEOUT + 2000, "workload");
      read_value(STATUS_ADDR, value);
      if (i < frames && value[2:0] != 3'b011)
        fail($sformatf("STATUS reads %h while pair %0d decodes", value, i));
      read_value(FRAME_CYCLES_ADDR, value);
      $display("NOTE frame %0d: FRAME_CYCLES %0d, bench count %0d", i - 1, value, frame_cycles_last);
      if (value != frame_cycles_last)
        fail($sformatf("FRAME_CYCLES reads %0d, the bench counted %0d", value, frame_cycles_last));
      check_slice_results(key_last_done_pair);
    end
    wait_settled(FRAME_TIMEOUT, "workload");
    check_writeback("workload", writeback);
    $display("FIGURE frame_cycles %0d", frame_cycles_max);
    $display("FIGURE writeback_cycles %0d", writeback);
    $display("FIGURE demap_lanes %0d", lanes);
    check_frame_bound("workload");
    check_counters("workload");
  endtask

  task automatic run_case_frames(input int slot, input string what);
    add_pairs(slot, 0, case_frames[slot]);
    frames_with_results(case_frames[slot], what);
    wait_settled(FRAME_TIMEOUT, what);
    check_counters(what);
  endtask

  task automatic test_iterations();
    int early;
    int limits;
    early = load_case("early_stop");
    limits = load_case("slice_limits");
    start_case(early);
    run_case_frames(early, "early stop");
    set_enable(0, 1'b0);
    configure_registers(limits);
    set_enable(1, case_ctrl[limits][1]);
    run_case_frames(limits, "slice limits");
  endtask

  task automatic test_r5();
    int flipped;
    int holds;
    int irregular;
    flipped = load_case("r5");
    holds = load_case("r5_syndrome_holds");
    start_case(flipped);
    run_case_frames(flipped, "r5");
    set_enable(0, 1'b0);
    start_case(holds);
    run_case_frames(holds, "r5, syndrome holds");
    set_enable(0, 1'b0);
    irregular = load_case("demap_table");
    start_case(irregular);
    run_case_frames(irregular, "irregular thresholds and knots");
  endtask

  task automatic test_sparse();
    int slot;
    logic [31:0] value;
    slot = load_case("sparse");
    start_case(slot);
    quad_gap_percent = 25;
    synd_gap_percent = 25;
    key_ready_percent = 40;
    axil_slow_ready = 1;
    add_pairs(slot, 0, 5);
    while (!pairs_settled()) begin
      read_value(STATUS_ADDR, value);
      read_value(FRAMES_ADDR, value);
      axil_cycles($urandom_range(200, 10));
      if (cycle > watchdog_limit - 1000)
        fail("sparse: pairs not settled");
    end
    axil_slow_ready = 0;
    check_counters("sparse");
  endtask

  task automatic test_config();
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0] resp;
    logic [1:0] resp_read;
    bit lost;
    bit lost_read;
    logic [11:0] cfg [$];
    logic [11:0] status_registers [$];
    logic [11:0] unmapped [$];

    cfg.push_back(CTRL_ADDR);
    for (int s = 0; s < 4; s++)
      cfg.push_back(12'(SLICE_ADDR + 4 * s));
    cfg.push_back(DEMAP_ADDR);
    for (int k = 0; k < 15; k++)
      cfg.push_back(12'(THRESH_ADDR + 4 * k));
    for (int i = 0; i < 17; i++)
      cfg.push_back(12'(LOGCDF_ADDR + 4 * i));
    status_registers = '{ID_ADDR, STATUS_ADDR, FRAMES_ADDR, FAILED_ADDR, DROPPED_ADDR, FRAME_CYCLES_ADDR,
                         WRITEBACK_CYCLES_ADDR, ITERATIONS_ADDR};
    unmapped = '{12'h024, 12'h028, 12'h03C, 12'h054, 12'h07C, 12'h0BC, 12'h104, 12'h108, 12'h200, 12'h3FC,
                 12'h800, 12'h804, 12'hBFC, 12'hC00, 12'hFFC};

    // reset values
    check_defaults("after power-up", 1);

    // read-back with ones, zeros and random values
    foreach (cfg[i]) begin
      if (cfg[i] == CTRL_ADDR)
        continue;
      write_expect(cfg[i], 32'hFFFF_FFFF, OKAY);
      read_value(cfg[i], value);
      write_expect(cfg[i], 32'h0, OKAY);
      read_value(cfg[i], value);
      write_expect(cfg[i], $urandom, OKAY);
      read_value(cfg[i], value);
    end
    write_expect(CTRL_ADDR, 32'hFFFF_FFFC, OKAY);
    read_check(CTRL_ADDR, 32'h0, "CTRL");
    write_expect(CTRL_ADDR, 32'h0000_0002, OKAY);
    read_check(CTRL_ADDR, 32'h2, "CTRL");

    // byte strobes
    foreach (cfg[i]) begin
      if (cfg[i] == CTRL_ADDR || (i % 3) != 0)
        continue;
      for (int b = 0; b < 4; b++) begin
        write_expect(cfg[i], 32'h0, OKAY);
        write_expect(cfg[i], 32'hFFFF_FFFF, OKAY, 4'(1 << b));
        read_value(cfg[i], value);
        write_expect(cfg[i], 32'hFFFF_FFFF, OKAY);
        write_expect(cfg[i], 32'h0, OKAY, 4'hF ^ 4'(1 << b));
        read_value(cfg[i], value);
      end
      write_expect(cfg[i], $urandom, OKAY, 4'h0);
      read_value(cfg[i], value);
    end
    write_expect(CTRL_ADDR, 32'h0000_0001, OKAY, 4'h2);
    read_check(CTRL_ADDR, 32'h2, "CTRL after a write of byte 1");

    // read-only registers and unmapped addresses refuse writes
    foreach (status_registers[i]) begin
      write_expect(status_registers[i], 32'hFFFF_FFFF, SLVERR);
      read_value(status_registers[i], value);
      if (status_registers[i] != ID_ADDR && status_registers[i] != STATUS_ADDR && value != 0)
        fail($sformatf("register %h reads %h after a refused write", status_registers[i], value));
    end
    foreach (unmapped[i]) begin
      write_expect(unmapped[i], 32'hFFFF_FFFF, SLVERR);
      read_expect(unmapped[i], SLVERR, value);
    end
    foreach (cfg[i])
      read_value(cfg[i], value);

    // base-matrix window: every word, read-back against the shadow copy
    for (int w = 0; w < 256; w++)
      write_expect(12'(WINDOW_ADDR + 4 * w), $urandom, OKAY);
    for (int w = 0; w < 256; w++)
      read_value(12'(WINDOW_ADDR + 4 * w), value);
    for (int b = 0; b < 5; b++) begin
      write_expect(12'(WINDOW_ADDR + 4 * (17 + b)), $urandom, SLVERR, b == 4 ? 4'h0 : 4'hF ^ 4'(1 << b));
      read_value(12'(WINDOW_ADDR + 4 * (17 + b)), value);
    end

    // configuration and window closed while enabled
    write_expect(CTRL_ADDR, 32'h3, OKAY);
    foreach (cfg[i])
      if (cfg[i] != CTRL_ADDR) begin
        write_expect(cfg[i], $urandom, SLVERR);
        read_expect(cfg[i], SLVERR, value);
      end
    write_expect(12'(WINDOW_ADDR + 4 * 5), $urandom, SLVERR);
    read_expect(12'(WINDOW_ADDR + 4 * 5), SLVERR, value);
    write_expect(12'(WINDOW_ADDR + 4 * 255), $urandom, SLVERR);
    read_expect(12'(WINDOW_ADDR), SLVERR, value);
    foreach (status_registers[i])
      read_value(status_registers[i], value);
    read_check(CTRL_ADDR, 32'h3, "CTRL while enabled");
    write_expect(CTRL_ADDR, 32'h2, OKAY);
    foreach (cfg[i])
      read_value(cfg[i], value);
    for (int w = 0; w < 8; w++)
      read_value(12'(WINDOW_ADDR + 4 * w), value);

    // a read and a write arriving together: the write is served first
    for (int i = 0; i < 4; i++) begin
      logic [11:0] address;
      address = i < 2 ? 12'(SLICE_ADDR + 8) : 12'(WINDOW_ADDR + 4 * (100 + i));
      data = $urandom & (i < 2 ? field_mask(SLICE_ADDR) : 32'hFFFF_FFFF);
      fork
        write_access(address, data, 4'hF, resp, lost);
        read_access(address, value, resp_read, lost_read);
      join
      if (lost || lost_read || resp != OKAY || resp_read != OKAY || value !== data)
        fail($sformatf("write and read of %h together: write %b, read %b with %h, expected %h", address,
                       resp, resp_read, value, data));
    end

    // address and data phases offset, slow response handshakes
    write_access(12'(THRESH_ADDR + 8), $urandom, 4'hF, resp, lost, 3, 0);
    write_access(12'(THRESH_ADDR + 12), $urandom, 4'hF, resp, lost, 0, 4);
    write_access(12'(WINDOW_ADDR + 4 * 40), $urandom, 4'hF, resp, lost, 5, 1);
    axil_slow_ready = 1;
    for (int i = 0; i < 12; i++) begin
      write_expect(12'(LOGCDF_ADDR + 4 * i), $urandom, OKAY);
      read_value(12'(LOGCDF_ADDR + 4 * i), value);
      read_value(12'(WINDOW_ADDR + 4 * i), value);
    end
    axil_slow_ready = 0;

    // core reset held: configuration and window refused, registers kept
    core_rst_n = 1'b0;
    core_cycles(CORE_RESET_CYCLES);
    read_check(STATUS_ADDR, 32'h0, "STATUS during core reset");
    write_expect(12'(SLICE_ADDR + 4), $urandom, SLVERR);
    read_expect(DEMAP_ADDR, SLVERR, value);
    write_expect(12'(WINDOW_ADDR + 4 * 9), $urandom, SLVERR);
    read_expect(12'(WINDOW_ADDR + 4 * 9), SLVERR, value);
    write_expect(CTRL_ADDR, 32'h0, OKAY);
    read_value(ID_ADDR, value);
    core_rst_n = 1'b1;
    axil_cycles(4);
    foreach (cfg[i])
      read_value(cfg[i], value);
    for (int w = 0; w < 256; w++)
      read_value(12'(WINDOW_ADDR + 4 * w), value);

    // AXI reset alone returns the defaults and keeps the window
    axil_reset_start(AXIL_RESET_CYCLES);
    wait_axil_release();
    read_value(CTRL_ADDR, value);
    check_defaults("after AXI reset", 1);
    for (int w = 0; w < 256; w++)
      read_value(12'(WINDOW_ADDR + 4 * w), value);
  endtask

  task automatic test_tlast();
    int slot;
    int beats;
    slot = light_case();
    beats = case_synd_beats[slot];
    start_case(slot);
    add_pair(slot, 0, BEATS, -1);
    add_pair(slot, 2, BEATS - 1, -1);
    add_pair(slot, 1, BEATS, -1);
    add_pair(slot, 0, BEATS + 40, -1);
    add_pair(slot, 2, BEATS, -1);
    add_pair(slot, 1, BEATS, 1);
    add_pair(slot, 0, BEATS, -1);
    add_pair(slot, 2, BEATS, beats + 3);
    add_pair(slot, 1, BEATS, -1);
    add_pair(slot, 0, BEATS, beats - 1);
    add_pair(slot, 2, BEATS, -1);
    add_pair(slot, 1, 17, beats + 1);
    add_pair(slot, 0, BEATS, -1);
    wait_settled(8 * FRAME_TIMEOUT, "tlast");
    check_counters("tlast");
  endtask

  task automatic test_core_reset();
    int slot;
    int first;
    logic [31:0] value;
    slot = light_case();
    start_case(slot);

    // while decoding, with the quadrature stream in mid-frame
    first = pair_count;
    add_pairs(slot, 0, 3);
    quad_pause_pair = first + 2;
    quad_pause_beat = 100;
    wait_quad_at(first + 2, 100, 3 * FRAME_TIMEOUT, "core reset, first");
    core_reset_start(CORE_RESET_CYCLES);
    wait_core_release();
    read_check(FRAMES_ADDR, 32'h0, "FRAMES in the first cycle after core reset");
    read_check(WRITEBACK_CYCLES_ADDR, 32'h0, "WRITEBACK_CYCLES after core reset");
    read_check(CTRL_ADDR, {30'd0, case_ctrl[slot][1], 1'b1}, "CTRL after core reset");
    add_pairs(slot, 1, 2);
    wait_settled(3 * FRAME_TIMEOUT, "after core reset, first");
    check_counters("after core reset, first");

    // in the middle of a key frame, with a random start
    add_pairs(slot, 2, 2);
    wait_key_beat(100 + $urandom_range(60, 0), FRAME_TIMEOUT, "core reset, second");
    repeat ($urandom_range(1, 0)) @(negedge core_clk);
    core_reset_start(CORE_RESET_CYCLES);
    wait_core_release();
    read_value(STATUS_ADDR, value);
    add_pairs(slot, 3, 1);
    wait_settled(2 * FRAME_TIMEOUT, "after core reset, second");
    check_counters("after core reset, second");
  endtask

  task automatic test_axil_reset();
    int slot;
    int first;
    logic [31:0] value;
    slot = load_case("short");
    start_case(slot);

    // stalled key beat and register defaults
    first = pair_count;
    add_pairs(slot, 0, 3);
    key_stall_beat = 100;
    key_stalled = 0;
    wait_until(UNTIL_STALLED, 0, 2 * FRAME_TIMEOUT, "AXI reset: key beat 100");
    axil_reset_start(AXIL_RESET_CYCLES);
    wait_axil_release();
    read_check(CTRL_ADDR, 32'h2, "CTRL in the first cycle after AXI reset");
    check_defaults("after AXI reset", 0);
    core_cycles(300);
    if (!key_in_frame || key_beat != 100)
      fail("AXI reset: the stalled key frame moved");
    read_value(STATUS_ADDR, value);
    if (value[2] != 1'b1)
      fail($sformatf("STATUS reads %h with a key frame stalled", value));
    key_stall_beat = -1;
    wait_until(UNTIL_KEY_DONE, first, 2000, "AXI reset: stalled key frame");
    configure_registers(slot);
    set_enable(1, case_ctrl[slot][1]);
    wait_settled(3 * FRAME_TIMEOUT, "after AXI reset, first");
    check_counters("after AXI reset, first");

    // quadrature stream in mid-frame
    first = pair_count;
    add_pairs(slot, 1, 2);
    quad_pause_pair = first;
    quad_pause_beat = 128;
    wait_quad_at(first, 128, 2 * FRAME_TIMEOUT, "AXI reset, second");
    axil_reset_start(AXIL_RESET_CYCLES);
    wait_axil_release();
    read_value(ID_ADDR, value);
    quad_pause_pair = -1;
    check_defaults("after AXI reset, second", 0);
    configure_registers(slot);
    set_enable(1, case_ctrl[slot][1]);
    wait_settled(3 * FRAME_TIMEOUT, "after AXI reset, second");
    check_counters("after AXI reset, second");
  endtask

  task automatic test_both_resets();
    int slot;
    longint deadline;
    logic [31:0] value;
    slot = light_case();
    start_case(slot);
    for (int round = 0; round < 6; round++) begin
      quad_gap_percent = 20;
      synd_gap_percent = 20;
      key_ready_percent = 60;
      add_pairs(slot, round, 3);
      deadline = cycle + $urandom_range(12000, 300);
      while (cycle < deadline) begin
        read_value(STATUS_ADDR, value);
        axil_cycles($urandom_range(40, 1));
      end
      both_resets_start();
      wait_axil_release();
      read_value(ID_ADDR, value);
      quad_gap_percent = 0;
      synd_gap_percent = 0;
      key_ready_percent = 100;
      check_defaults("after both resets", 1);
      configure_registers(slot);
      set_enable(1, case_ctrl[slot][1]);
      add_pairs(slot, round + 1, 1);
      wait_settled(2 * FRAME_TIMEOUT, "after both resets");
      check_counters("after both resets");
    end
  endtask

  // one window access with one reset asserted k core cycles after it starts
  task automatic sweep_trial(input bit is_write, input bit core_kind, input int k, input int trial);
    int word;
    int other;
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] resp;
    logic [1:0] resp_other;
    bit lost;
    bit lost_other;

    word = 1 + (trial * 37) % 255;
    other = 1 + (word + 100) % 255;
    data = {8'hC3, 8'(trial), 8'(k), 8'(word)};
    fork
      begin
        if (is_write)
          write_access(12'(WINDOW_ADDR + 4 * word), data, 4'hF, resp, lost);
        else
          read_access(12'(WINDOW_ADDR + 4 * word), value, resp, lost);
        if (core_kind && lost)
          fail("window access lost at a core reset");
      end
      begin
        repeat (k) @(negedge core_clk);
        if (core_kind) begin
          core_reset_start(CORE_RESET_CYCLES);
          wait_core_release();
        end else begin
          axil_reset_start(AXIL_RESET_CYCLES);
          wait_axil_release();
        end
        if (is_write)
          read_access(12'(WINDOW_ADDR + 4 * other), value, resp_other, lost_other);
        else
          write_access(12'(WINDOW_ADDR + 4 * other), ~data, 4'hF, resp_other, lost_other);
        if (lost_other)
          fail("access after the reset lost");
      end
    join
    axil_cycles(4);
    read_expect(12'(WINDOW_ADDR + 4 * word), OKAY, value);
    read_expect(12'(WINDOW_ADDR + 4 * other), OKAY, value);
    read_expect(WINDOW_ADDR, OKAY, value);
  endtask

  task automatic read_back_window();
    logic [31:0] value;
    for (int w = 0; w < 256; w++)
      read_expect(12'(WINDOW_ADDR + 4 * w), OKAY, value);
  endtask

  task automatic test_reset_window();
    int slot;
    int trial;
    longint start;
    int span [2];
    logic [31:0] value;
    logic [1:0] resp;
    bit lost;

    slot = light_case();
    configure_registers(slot);
    for (int w = 0; w < 256; w++)
      write_expect(12'(WINDOW_ADDR + 4 * w), {8'hA5, 8'(w), 16'(w * 97 + 1)}, OKAY);

    // undisturbed spans in core cycles
    start = cycle;
    write_access(12'(WINDOW_ADDR + 4 * 3), 32'h1234_5678, 4'hF, resp, lost);
    span[1] = int'(cycle - start);
    start = cycle;
    read_access(12'(WINDOW_ADDR + 4 * 3), value, resp, lost);
    span[0] = int'(cycle - start);
    $display("NOTE window write %0d and read %0d core cycles", span[1], span[0]);

    trial = 0;
    for (int is_write = 0; is_write < 2; is_write++) begin
      for (int core_kind = 1; core_kind >= 0; core_kind--) begin
        for (int k = 0; k <= span[is_write] + 2; k += core_kind ? 1 : 2) begin
          sweep_trial(is_write[0], core_kind[0], k, trial);
          trial++;
        end
        read_back_window();
      end
    end
    write_base(slot);

    // enable crossing
    for (int k = 0; k <= 12; k++) begin
      fork
        write_access(CTRL_ADDR, {30'd0, case_ctrl[slot][1], 1'b1}, 4'hF, resp, lost);
        begin
          streams_enabled = 1;
          repeat (k) @(negedge core_clk);
          core_reset_start(CORE_RESET_CYCLES);
          wait_core_release();
        end
      join
      if (lost || resp != OKAY)
        fail("CTRL write across a core reset not answered with OKAY");
      core_cycles(4);
      add_pair(slot, k, BEATS, -1);
      wait_until(UNTIL_QUAD_STARTED, pair_count - 1, 300, "enable after a core reset");
      core_reset_start(CORE_RESET_CYCLES);
      wait_core_release();
      set_enable(0, 1'b0);
    end
    for (int k = 0; k <= 12; k += 2) begin
      fork
        begin
          streams_enabled = 1;
          write_access(CTRL_ADDR, {30'd0, case_ctrl[slot][1], 1'b1}, 4'hF, resp, lost);
        end
        begin
          repeat (k) @(negedge core_clk);
          axil_reset_start(AXIL_RESET_CYCLES);
          wait_axil_release();
        end
      join
      read_check(CTRL_ADDR, 32'h2, "CTRL after AXI reset");
      configure_registers(slot);
      add_pair(slot, k, BEATS, -1);
      core_cycles(300);
      if (pair_quad_started[pair_count - 1])
        fail("frame taken with enable cleared by AXI reset");
      set_enable(1, case_ctrl[slot][1]);
      wait_until(UNTIL_QUAD_STARTED, pair_count - 1, 300, "enable after an AXI reset");
      core_reset_start(CORE_RESET_CYCLES);
      wait_core_release();
      set_enable(0, 1'b0);
    end

    // status read across a core reset
    for (int k = 0; k <= 12; k++) begin
      fork
        read_access(FRAMES_ADDR, value, resp, lost);
        begin
          repeat (k) @(negedge core_clk);
          core_reset_start(CORE_RESET_CYCLES);
          wait_core_release();
        end
      join
      if (lost || resp != OKAY)
        fail("FRAMES read across a core reset not answered with OKAY");
    end

    read_back_window();
    set_enable(1, case_ctrl[slot][1]);
    add_pairs(slot, 0, 1);
    wait_settled(FRAME_TIMEOUT, "reset window");
    check_counters("reset window");
  endtask

  task automatic test_r1();
    string names [3];
    int slot;
    int frames;
    logic [31:0] value;
    names = '{"adversarial", "dualdiag", "staggered"};
    foreach (names[n]) begin
      slot = load_case(names[n]);
      if (n > 0)
        set_enable(0, 1'b0);
      configure_registers(slot);
      write_base(slot);
      frames = case_frames[slot] < 2 ? case_frames[slot] : 2;
      key_last_cycle = -1;
      frame_cycles_max = 0;
      exact_cycles = 1;
      add_pairs(slot, 0, frames);
      set_enable(1, case_ctrl[slot][1]);
      wait_settled(frames * FRAME_TIMEOUT, names[n]);
      check_writeback(names[n], value);
      $display("NOTE %s frame_cycles %0d writeback_cycles %0d bound %0d", names[n], frame_cycles_max, value,
               31000 + 8192 / lanes);
      check_frame_bound(names[n]);
      check_counters(names[n]);
    end
  endtask

  task automatic test_enable();
    int slot;
    int short_slot;
    int first;
    int handover;
    int word;
    int sent;
    logic [31:0] value;
    logic [31:0] data;
    slot = load_case("short");
    short_slot = slot;
    start_case(slot);

    // (a) cleared at key beat 100 with tready low, on a frame sent with tuser 1
    first = pair_count;
    add_pairs(slot, 0, 3);
    key_stall_beat = 100;
    key_stalled = 0;
    wait_until(UNTIL_STALLED, 0, 2 * FRAME_TIMEOUT, "enable (a): key beat 100");
    set_enable(0, case_ctrl[slot][1]);
    core_cycles(300);
    if (!key_in_frame || key_beat != 100)
      fail("enable (a): the stalled key frame moved");
    read_value(STATUS_ADDR, value);
    if (value[2] != 1'b1)
      fail($sformatf("STATUS reads %h with a key frame stalled", value));
    key_stall_beat = -1;
    wait_until(UNTIL_KEY_DONE, first, 2000, "enable (a): stalled key frame");
    core_cycles(500);
    set_enable(1, case_ctrl[slot][1]);
    wait_settled(3 * FRAME_TIMEOUT, "enable (a)");
    check_counters("enable (a)");

    // distinct frames from here, so that a pairing error shows in the key
    set_enable(0, 1'b0);
    slot = light_case();
    start_case(slot);

    // (b) quadrature frame N taken, syndrome frame N not started
    first = pair_count;
    add_pairs(slot, 1, 2);
    synd_allow = first;
    quad_allow = first + 1;
    wait_until(UNTIL_QUAD_DONE, first, 2000, "enable (b): quadrature frame");
    core_cycles(100);
    set_enable(0, case_ctrl[slot][1]);
    core_cycles(200);
    set_enable(1, case_ctrl[slot][1]);
    synd_allow = PAIR_SLOTS;
    quad_allow = PAIR_SLOTS;
    wait_settled(2 * FRAME_TIMEOUT, "enable (b)");
    check_counters("enable (b)");

    // (c) cleared in the middle of the quadrature frame, of the syndrome frame, and of both
    for (int i = 0; i < 3; i++) begin
      first = pair_count;
      add_pairs(slot, 2 + i, 2);
      if (i != 1) begin
        quad_pause_pair = first;
        quad_pause_beat = 128 - 60 * i;
      end
      if (i != 0) begin
        synd_pause_pair = first;
        synd_pause_beat = case_synd_beats[slot] / 2 - 10 * i;
      end
      if (i != 1)
        wait_quad_at(first, 128 - 60 * i, 2 * FRAME_TIMEOUT, "enable (c)");
      if (i != 0)
        wait_synd_at(first, case_synd_beats[slot] / 2 - 10 * i, 2 * FRAME_TIMEOUT, "enable (c)");
      set_enable(0, case_ctrl[slot][1]);
      quad_pause_pair = -1;
      synd_pause_pair = -1;
      core_cycles(400);
      set_enable(1, case_ctrl[slot][1]);
      wait_settled(2 * FRAME_TIMEOUT, "enable (c)");
      check_counters("enable (c)");
    end

    // (d) cleared in each cycle up to the key frame's start, with window accesses while the decoder drains
    set_enable(0, 1'b0);
    configure_registers(short_slot);
    set_enable(1, case_ctrl[short_slot][1]);
    first = pair_count;
    add_pair(short_slot, 0, BEATS, -1);
    wait_settled(FRAME_TIMEOUT, "enable (d): reference frame");
    handover = int'(pair_key_cycle[first] - pair_first_quad_cycle[first]);
    sent = 0;
    for (int k = 0; k < 24; k++) begin
      // frames start on alternate axil_clk phases, so that the clear reaches the core in every cycle
      while (axil_clk != k[0])
        @(negedge core_clk);
      first = pair_count;
      add_pair(short_slot, 0, BEATS, -1);
      wait_until(UNTIL_QUAD_STARTED, first, 300, "enable (d): first quadrature beat");
      while (cycle < pair_first_quad_cycle[first] + handover - k)
        @(negedge core_clk);
      word = 4 * (k % 48) + k % 4;
      fork
        write_expect(CTRL_ADDR, {30'd0, case_ctrl[short_slot][1], 1'b0}, OKAY);
        read_expect(12'(WINDOW_ADDR + 4 * word), OKAY, value);
      join

      // A pair handed to the key output before the clear shows m_key_tvalid within a few cycles.
      // Any other pair is dropped.
      core_cycles(16);
      if (pair_key_started[first])
        sent++;
      enable_cleared();

      // words 192 and up hold base rows 48 to 63, which no slice of short uses
      data = $urandom;
      write_expect(12'(WINDOW_ADDR + 4 * (192 + k)), data, OKAY);
      read_check(12'(WINDOW_ADDR + 4 * (192 + k)), data, "spare window word");
      wait_settled(FRAME_TIMEOUT, "enable (d)");
      set_enable(1, case_ctrl[short_slot][1]);
    end
    $display("NOTE enable (d): key frame offered %0d cycles after the first quadrature beat, %0d of 24 pairs sent",
             handover, sent);
    if (sent == 0 || sent == 24)
      fail("enable (d): the clears do not reach both sides of the hand-over");
    check_counters("enable (d)");
    add_pairs(short_slot, 0, 1);
    wait_settled(FRAME_TIMEOUT, "enable (d), last pair");
    check_counters("enable (d), last pair");
  endtask

  // run
  initial begin
    int seed;

    cycle = 0;
    core_reset_edges = 0;
    axil_reset_edges = 0;
    axil_rst_n_q = 1'b0;
    watchdog_limit = 1_500_000;
    reset_checks_on = 0;
    lanes = 4;
    cases_loaded = 0;
    pair_count = 0;
    count_frames = 0;
    count_failed = 0;
    count_dropped = 0;
    key_frames_total = 0;
    streams_enabled = 0;
    quad_pair = 0;
    quad_beat = 0;
    quad_allow = PAIR_SLOTS;
    quad_pause_pair = -1;
    quad_pause_beat = -1;
    quad_gap = 0;
    quad_gap_percent = 0;
    quad_restart = 0;
    synd_pair = 0;
    synd_beat = 0;
    synd_allow = PAIR_SLOTS;
    synd_pause_pair = -1;
    synd_pause_beat = -1;
    synd_gap = 0;
    synd_gap_percent = 0;
    synd_restart = 0;
    key_ready_percent = 100;
    key_stall_beat = -1;
    key_stalled = 0;
    key_next = 0;
    key_pair = 0;
    key_beat = 0;
    key_in_frame = 0;
    key_hold = 0;
    key_reset_seen = 0;
    key_last_cycle = -1;
    key_last_done_pair = -1;
    frame_cycles_max = 0;
    frame_cycles_last = 0;
    exact_cycles = 0;
    core_release_edge = 0;
    axil_release_edge = 0;
    pass_age = 0;
    id_lanes = 0;
    write_pending = 0;
    read_pending = 0;
    write_core_reset = 0;
    read_core_reset = 0;
    write_accept_cycle = 0;
    read_accept_cycle = 0;
    b_hold = 0;
    r_hold = 0;
    axil_slow_ready = 0;
    registers_to_reset();
    for (int w = 0; w < 256; w++) begin
      window_value[w] = 32'd0;
      window_old[w] = 32'd0;
      window_known[w] = 0;
      window_unsure[w] = 0;
    end

    core_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    s_quad_tvalid = 1'b0;
    s_quad_tdata = '0;
    s_quad_tlast = 1'b0;
    s_synd_tvalid = 1'b0;
    s_synd_tdata = '0;
    s_synd_tlast = 1'b0;
    m_key_tready = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    pass_in_data = '0;
    pass_in_valid = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    power_up();
    read_value(ID_ADDR, lanes_word);
    lanes = int'(lanes_word[7:0]);

    case (test_name)
      "workload": test_workload();
      "iterations": test_iterations();
      "r5": test_r5();
      "sparse": test_sparse();
      "config": test_config();
      "tlast": test_tlast();
      "core_reset": test_core_reset();
      "axil_reset": test_axil_reset();
      "both_resets": test_both_resets();
      "reset_window": test_reset_window();
      "r1": test_r1();
      "enable": test_enable();
      default: fail({"unknown test ", test_name});
    endcase

    core_cycles(20);
    $display("NOTE %s done at cycle %0d", test_name, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
