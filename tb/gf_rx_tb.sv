`timescale 1ns/1ps

module gf_rx_tb;

  import gf_pkg::*;

  localparam int STIM_SIZE = 1 << 20;
  localparam int BEAT_SIZE = 1 << 15;
  localparam int ALT_SIZE = 1 << 13;
  localparam int SLOT_MAX = 64;
  localparam int EVENT_MAX = 16;
  localparam int DEVICE_WORDS = 87;
  localparam int MAGIC = 32'h6766_7278;

  // stimulus header
  localparam int H_CARRIER = 1;
  localparam int H_SLOTS = 2;
  localparam int H_INTERVAL = 3;
  localparam int H_CLOCKS = 4;
  localparam int H_WATCHDOG = 5;
  localparam int H_SEED = 6;
  localparam int H_BEATS = 7;
  localparam int H_ALTS = 8;
  localparam int H_EVENTS = 9;
  localparam int H_PROGRAM = 10;
  localparam int H_TABLE = 11;
  localparam int H_SKEW = 12;
  localparam int H_PPM = 20;
  localparam int H_HYPOTHESES = 28;

  // slot record
  localparam int S_NUMBER = 0;
  localparam int S_DEVICES = 1;
  localparam int S_POSITIONS = 2;
  localparam int S_SEEDS = 3;
  localparam int S_SHIFTS = 11;
  localparam int S_CHECKS = 19;
  localparam int S_RECORDS = 27;

  // program
  localparam int OP_END = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_WAIT_LANE = 3;
  localparam int OP_WAIT_CYCLES = 4;
  localparam int OP_STOP_CLOCK = 5;
  localparam int OP_START_CLOCK = 6;
  localparam int OP_RESET_CORE = 7;
  localparam int OP_RESET_CFG = 8;
  localparam int OP_STREAM = 9;
  localparam int OP_READY = 10;
  localparam int OP_FIGURE_START = 11;
  localparam int OP_FIGURE_STOP = 12;
  localparam int OP_HIGH_WATER = 13;
  localparam int OP_WAIT_BEATS = 14;
  localparam int OP_WRITE_READ = 15;
  localparam int OP_PAUSE_CLOCK = 16;
  localparam int OP_HALT_CLOCK = 17;
  localparam int OP_RESET_CORE_MASKED = 18;

  // ports
  logic                  core_clk = 1'b0;
  logic                  rst_n = 1'b1;
  logic                  cfg_rst_n = 1'b1;
  logic                  cfg_clk_o;
  logic                  scan_clk = 1'b0;
  logic                  scan_en = 1'b0;
  logic                  scan_mode = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  logic [TOP_CHAINS-1:0] scan_out;
  logic                  dec_valid;
  logic                  dec_first;
  logic                  dec_last;
  logic [127:0]          dec_data;
  logic                  dec_ready = 1'b0;
  logic [11:0]           axi_awaddr = '0;
  logic                  axi_awvalid = 1'b0;
  logic                  axi_awready;
  logic [31:0]           axi_wdata = '0;
  logic [3:0]            axi_wstrb = '0;
  logic                  axi_wvalid = 1'b0;
  logic                  axi_wready;
  logic [1:0]            axi_bresp;
  logic                  axi_bvalid;
  logic                  axi_bready = 1'b0;
  logic [11:0]           axi_araddr = '0;
  logic                  axi_arvalid = 1'b0;
  logic                  axi_arready;
  logic [31:0]           axi_rdata;
  logic [1:0]            axi_rresp;
  logic                  axi_rvalid;
  logic                  axi_rready = 1'b0;

  // run data
  string       test_name;
  real         period_ns = 0.9042;
  logic [31:0] stim [STIM_SIZE];
  logic [129:0] beat_table [BEAT_SIZE];
  logic [127:0] alt_table [ALT_SIZE];
  int          alt_of [BEAT_SIZE][3];
  int          slot_offset [SLOT_MAX];
  int          slot_start [SLOT_MAX];
  int          slot_records;
  int          stream_length;
  int          carrier;
  int          beats_expected;
  int          alts_expected;
  int          events;
  real         word_interval;
  real         stream_t0;
  bit          loaded = 1'b0;
  bit          stream_on = 1'b0;

  // results
  int          errors = 0;
  int          beats_seen = 0;
  longint      cycle = 0;
  int          included_last [EVENT_MAX];
  int          excluded_first [EVENT_MAX];
  bit          in_core_reset = 1'b0;
  bit          in_cfg_reset = 1'b0;
  int          core_reset_age = 0;
  int          cfg_reset_age = 0;
  longint      figure_words = 0;
  longint      figure_cycles = 0;
  bit          figure_on = 1'b0;
  int          ready_level = 256;
  logic [31:0] ready_state = 32'h1234_5678;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 30)
      $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [31:0] check_step(input logic [31:0] check, input logic [31:0] value);
    return {check[30:0], check[31]} ^ value;
  endfunction

  function automatic int sat16(input int value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic int stim_bit(input int base, input int index);
    return int'(stim[base + index / 32][index % 32]);
  endfunction

  // RE word of lane k at a position of slot j, on top of its noise draw
  function automatic logic [31:0] re_word(input int j, input int k, input int symbol, input int subcarrier,
                                          input logic [31:0] noise);
    int shift;
    int sum_i;
    int sum_q;
    int record;
    int start;
    int length;
    int offset;
    int beam;
    int ordinal;
    int index;
    int base;
    int x_i;
    int x_q;
    int g_i;
    int g_q;
    shift = int'(stim[slot_offset[j] + S_SHIFTS + k]);
    sum_i = 0;
    sum_q = 0;
    if (shift < 16) begin
      sum_i = $signed(noise[31:16]) >>> shift;
      sum_q = $signed(noise[15:0]) >>> shift;
    end
    if (symbol >= 2) begin
      for (int d = 0; d < int'(stim[slot_offset[j] + S_DEVICES]); d++) begin
        record = slot_offset[j] + S_RECORDS + d * DEVICE_WORDS;
        start = int'(stim[record][31:16]);
        length = int'(stim[record][15:0]);
        if (subcarrier >= start && subcarrier < start + length) begin
          offset = subcarrier - start;
          if ((symbol - 2) % 3 == 0) begin
            beam = (symbol - 2) / 3;
            index = (beam * 72 + offset) * 2;
            base = record + 33;
          end else begin
            ordinal = ((symbol - 3) / 3) * 2 + (symbol - 3) % 3;
            beam = ordinal / 2;
            index = (ordinal * 72 + offset) * 2;
            base = record + 51;
          end
          x_i = stim_bit(base, index) != 0 ? -1 : 1;
          x_q = stim_bit(base, index + 1) != 0 ? -1 : 1;
          g_i = $signed(stim[record + 1 + k * 4 + beam][31:16]);
          g_q = $signed(stim[record + 1 + k * 4 + beam][15:0]);
          sum_i += g_i * x_i - g_q * x_q;
          sum_q += g_i * x_q + g_q * x_i;
        end
      end
    end
    sum_i = sat16(sum_i);
    sum_q = sat16(sum_q);
    return {sum_i[15:0], sum_q[15:0]};
  endfunction

  // The resets fall before the first clock edge, because their synchronizers
  // assert on that edge, and a netlist that starts from random state would
  // otherwise leave the core out of reset until the first clock.
  initial begin
    #0.1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
  end

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk)
    cycle++;

  // lanes
  logic [7:0]  lane_rclk;
  logic [7:0]  lane_valid;
  logic [7:0]  lane_sync;
  logic [31:0] lane_data [8];
  longint      lane_next [8];
  int          lane_stop_after [8];
  int          lane_start_at [8];
  bit          lane_running [8];
  int          lane_checked [8];
  int          lane_pause [8];
  int          lane_halt [8];
  longint      lane_edges [8];

  for (genvar k = 0; k < 8; k++) begin : lane
    logic        rclk = 1'b0;
    logic        valid = 1'b0;
    logic        sync = 1'b0;
    logic [31:0] data = '0;
    int          slot = 0;
    int          position = -1;
    int          symbol = 0;
    int          subcarrier = 0;
    logic [31:0] noise_state = '0;
    logic [31:0] check = '0;
    bit          stopping = 1'b0;

    assign lane_rclk[k] = rclk;
    assign lane_valid[k] = valid;
    assign lane_sync[k] = sync;
    assign lane_data[k] = data;

    task automatic next_word(output logic word_sync, output logic [31:0] word_data);
      int base;
      base = slot_offset[slot];
      if (position < 0) begin
        noise_state = stim[base + S_SEEDS + k];
        check = check_step(32'd0, stim[base + S_NUMBER]);
        word_sync = 1'b1;
        word_data = {25'd0, stim[base + S_NUMBER][6:0]};
        symbol = 0;
        subcarrier = 0;
      end else begin
        noise_state = xorshift(noise_state);
        word_sync = 1'b0;
        word_data = re_word(slot, k, symbol, subcarrier, noise_state);
        check = check_step(check, word_data);
        subcarrier++;
        if (subcarrier == 12 * carrier) begin
          subcarrier = 0;
          symbol++;
        end
      end
      position++;
      if (position == int'(stim[base + S_POSITIONS])) begin
        if (check != stim[base + S_CHECKS + k])
          fail($sformatf("lane %0d slot record %0d: stimulus checksum %h, model %h", k, slot, check, stim[base + S_CHECKS + k]));
        else
          lane_checked[k]++;
        slot++;
        position = -1;
      end
      lane_next[k]++;
    endtask

    initial begin
      real         lane_period;
      real         edge_time;
      real         due;
      logic        word_sync;
      logic [31:0] word_data;
      bit          present;
      bit          paused;
      lane_next[k] = 0;
      lane_stop_after[k] = -1;
      lane_start_at[k] = -1;
      lane_checked[k] = 0;
      lane_pause[k] = 0;
      lane_halt[k] = -1;
      lane_edges[k] = 0;
      wait (loaded);
      lane_running[k] = stim[H_CLOCKS][k];
      lane_period = 1.28 / (1.0 + $itor($signed(stim[H_PPM + k])) * 1.0e-7);
      edge_time = $realtime + 1.0 + 0.137 * k;
      forever begin
        if (edge_time > $realtime)
          #(edge_time - $realtime);

        // a halt stops the clock after an edge count of the asked parity, a pause leaves out edges
        if (lane_halt[k] >= 0 && lane_running[k] && lane_edges[k] % 2 == longint'(lane_halt[k])) begin
          lane_running[k] = 1'b0;
          lane_halt[k] = -1;
        end
        paused = lane_pause[k] > 0;
        if (paused)
          lane_pause[k]--;
        if (lane_running[k] && !paused) begin
          rclk = 1'b1;
          lane_edges[k]++;
        end
        #0.05;
        if (stopping) begin
          lane_running[k] = 1'b0;
          stopping = 1'b0;
        end
        if (!lane_running[k] && lane_start_at[k] >= 0 && lane_next[k] >= lane_start_at[k]) begin
          lane_running[k] = 1'b1;
          lane_start_at[k] = -1;
        end
        present = 1'b0;
        due = stream_t0 + $itor(lane_next[k]) * word_interval + $itor(stim[H_SKEW + k]) * 1.0e-6;
        if (paused) begin
          if (stream_on && lane_next[k] < stream_length && $realtime >= due)
            fail($sformatf("lane %0d: word %0d falls due during a clock pause", k, lane_next[k]));
        end else if (stream_on && lane_next[k] < stream_length) begin
          if ($realtime >= due) begin
            if (lane_next[k] == lane_stop_after[k])
              stopping = 1'b1;
            next_word(word_sync, word_data);
            if (lane_running[k]) begin
              present = 1'b1;
              sync = word_sync;
              data = word_data;
              if (figure_on && !word_sync)
                figure_words++;
            end
          end
        end
        valid = present;
        if (!present)
          sync = 1'b0;
        if (edge_time + lane_period / 2.0 > $realtime)
          #(edge_time + lane_period / 2.0 - $realtime);
        rclk = 1'b0;
        edge_time += lane_period;
      end
    end
  end

  gf_rx dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .cfg_clk_o   (cfg_clk_o),
    .scan_clk    (scan_clk),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .lane0_rclk  (lane_rclk[0]),
    .lane0_valid (lane_valid[0]),
    .lane0_sync  (lane_sync[0]),
    .lane0_data  (lane_data[0]),
    .lane1_rclk  (lane_rclk[1]),
    .lane1_valid (lane_valid[1]),
    .lane1_sync  (lane_sync[1]),
    .lane1_data  (lane_data[1]),
    .lane2_rclk  (lane_rclk[2]),
    .lane2_valid (lane_valid[2]),
    .lane2_sync  (lane_sync[2]),
    .lane2_data  (lane_data[2]),
    .lane3_rclk  (lane_rclk[3]),
    .lane3_valid (lane_valid[3]),
    .lane3_sync  (lane_sync[3]),
    .lane3_data  (lane_data[3]),
    .lane4_rclk  (lane_rclk[4]),
    .lane4_valid (lane_valid[4]),
    .lane4_sync  (lane_sync[4]),
    .lane4_data  (lane_data[4]),
    .lane5_rclk  (lane_rclk[5]),
    .lane5_valid (lane_valid[5]),
    .lane5_sync  (lane_sync[5]),
    .lane5_data  (lane_data[5]),
    .lane6_rclk  (lane_rclk[6]),
    .lane6_valid (lane_valid[6]),
    .lane6_sync  (lane_sync[6]),
    .lane6_data  (lane_data[6]),
    .lane7_rclk  (lane_rclk[7]),
    .lane7_valid (lane_valid[7]),
    .lane7_sync  (lane_sync[7]),
    .lane7_data  (lane_data[7]),
    .dec_valid   (dec_valid),
    .dec_first   (dec_first),
    .dec_last    (dec_last),
    .dec_data    (dec_data),
    .dec_ready   (dec_ready),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready)
  );

  // decoder
  // Every bench action runs 100 ps after a core edge. The outputs read there hold until the next edge,
  // when the inputs set there are taken, so no step depends on the order of processes inside an edge.
  localparam real STEP = 0.1;

  logic         seen_valid = 1'b0;
  logic [129:0] seen_beat = '0;
  logic         given_ready = 1'b0;

  always @(posedge core_clk) begin
    #(STEP);
    if (in_core_reset) begin
      core_reset_age++;
      if (core_reset_age > 2 && dec_valid !== 1'b0)
        fail("dec_valid is not 0 while rst_n is asserted");
      if (core_reset_age > 2 && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0))
        fail("an AXI ready is not 0 while rst_n is asserted");
      if (core_reset_age > 2 && cfg_clk_o !== 1'b0)
        fail("cfg_clk_o is not low while rst_n is asserted");
    end else begin
      if (seen_valid && given_ready)
        check_beat(seen_beat);
      if (seen_valid && !given_ready && (dec_valid !== 1'b1 || {dec_first, dec_last, dec_data} !== seen_beat))
        fail("decoder beat changed while dec_ready was 0");
    end
    if (dec_valid !== 1'b0 && dec_valid !== 1'b1 && !in_core_reset)
      fail("dec_valid is unknown");
    seen_valid = dec_valid === 1'b1 && !in_core_reset;
    seen_beat = {dec_first, dec_last, dec_data};
    ready_state = xorshift(ready_state);
    given_ready = (ready_level >= 256) || (int'(ready_state[7:0]) < ready_level);
    dec_ready = given_ready;
  end

  task automatic check_beat(input logic [129:0] beat);
    logic [129:0] expected;
    logic [127:0] care;
    logic [127:0] data;
    int           entry;
    int           got_i;
    int           got_q;
    int           full_i;
    int           full_q;
    int           alt_i;
    int           alt_q;
    int           event_id;
    int           position;
    data = beat[127:0];
    if (beats_seen >= beats_expected) begin
      fail($sformatf("unexpected decoder beat %0d: first %b last %b data %h", beats_seen, beat[129], beat[128], data));
      beats_seen++;
      return;
    end
    expected = beat_table[beats_seen];
    if (beat[129:128] !== expected[129:128])
      fail($sformatf("beat %0d: first/last %b, expected %b", beats_seen, beat[129:128], expected[129:128]));
    if (expected[129]) begin
      care = '1;
      for (int p = 0; p < 4; p++)
        if (!expected[20 + p])
          care[12 + 2 * p +: 2] = 2'b00;
      if ((data & care) !== (expected[127:0] & care))
        fail($sformatf("beat %0d header %h, expected %h", beats_seen, data, expected[127:0]));
    end else begin
      if (data[127:120] !== 8'd0)
        fail($sformatf("beat %0d: bits 127:120 are %h", beats_seen, data[127:120]));
      for (int j = 0; j < 3; j++) begin
        got_i = $signed(data[40 * j + 20 +: 20]);
        got_q = $signed(data[40 * j +: 20]);
        full_i = $signed(expected[40 * j + 20 +: 20]);
        full_q = $signed(expected[40 * j +: 20]);
        entry = alt_of[beats_seen][j];
        if (^data[40 * j +: 40] === 1'bx) begin
          fail($sformatf("beat %0d RE %0d is unknown", beats_seen, j));
        end else if (entry < 0) begin
          if (got_i != full_i || got_q != full_q)
            fail($sformatf("beat %0d RE %0d: (%0d, %0d), expected (%0d, %0d)", beats_seen, j, got_i, got_q, full_i, full_q));
        end else begin
          event_id = int'(alt_table[entry][127:120]);
          position = int'(alt_table[entry][87:64]);
          alt_i = $signed(alt_table[entry][63:32]);
          alt_q = $signed(alt_table[entry][31:0]);
          if (got_i == full_i && got_q == full_q) begin
            if (position > included_last[event_id])
              included_last[event_id] = position;
          end else if (got_i == alt_i && got_q == alt_q) begin
            if (position < excluded_first[event_id])
              excluded_first[event_id] = position;
          end else begin
            fail($sformatf("beat %0d RE %0d: (%0d, %0d), expected (%0d, %0d) or without the dropped panel (%0d, %0d)",
                           beats_seen, j, got_i, got_q, full_i, full_q, alt_i, alt_q));
          end
        end
      end
    end
    beats_seen++;
  endtask

  // AXI4-Lite watch
  // It samples 50 ps after each cfg_clk edge, when the inputs are still those that the edge took and the
  // outputs already show its result. A write is issued by the later of its AW and W handshakes and a read
  // by its AR handshake, and the response follows one cfg_clk cycle later.
  bit   power_on = 1'b1;
  int   release_edges = 0;
  int   edge_count = 0;
  logic awready_last = 1'b0;
  logic wready_last = 1'b0;
  logic arready_last = 1'b0;
  logic bvalid_last = 1'b0;
  logic rvalid_last = 1'b0;
  bit   aw_taken = 1'b0;
  bit   w_taken = 1'b0;
  bit   ar_taken = 1'b0;
  int   write_issued = -1;
  int   read_issued = -1;

  task automatic expect_axi(input string name, input logic value, input logic expected);
    if (value !== expected)
      fail($sformatf("%s is %b %0d cfg_clk edges after the reset, expected %b", name, value, release_edges, expected));
  endtask

  // rst_n stops cfg_clk, so the watch starts afresh at its assertion
  always @(negedge rst_n) begin
    release_edges = 0;
    aw_taken = 1'b0;
    w_taken = 1'b0;
    ar_taken = 1'b0;
    write_issued = -1;
    read_issued = -1;
    awready_last = 1'b0;
    wready_last = 1'b0;
    arready_last = 1'b0;
    bvalid_last = 1'b0;
    rvalid_last = 1'b0;
  end

  always @(posedge cfg_clk_o) begin
    #(STEP / 2.0);
    edge_count++;
    if (power_on || in_core_reset || in_cfg_reset) begin
      cfg_reset_age++;
      if (cfg_reset_age > 2 && (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0))
        fail("an AXI ready is not 0 while its reset is asserted");
      release_edges = 0;
      aw_taken = 1'b0;
      w_taken = 1'b0;
      ar_taken = 1'b0;
      write_issued = -1;
      read_issued = -1;
    end else begin
      cfg_reset_age = 0;
      release_edges++;

      // handshakes at this edge
      if (bvalid_last === 1'b1 && axi_bready) begin
        aw_taken = 1'b0;
        w_taken = 1'b0;
        write_issued = -1;
      end
      if (rvalid_last === 1'b1 && axi_rready) begin
        ar_taken = 1'b0;
        read_issued = -1;
      end
      if (axi_awvalid && awready_last === 1'b1)
        aw_taken = 1'b1;
      if (axi_wvalid && wready_last === 1'b1)
        w_taken = 1'b1;
      if (axi_arvalid && arready_last === 1'b1) begin
        ar_taken = 1'b1;
        read_issued = edge_count;
      end
      if (aw_taken && w_taken && write_issued < 0)
        write_issued = edge_count;

      // one write and one read at a time, readies up from the third edge after a reset
      expect_axi("axi_awready", axi_awready, release_edges >= 3 && !aw_taken);
      expect_axi("axi_wready", axi_wready, release_edges >= 3 && !w_taken);
      expect_axi("axi_arready", axi_arready, release_edges >= 3 && !ar_taken);
      expect_axi("axi_bvalid", axi_bvalid, write_issued >= 0 && edge_count > write_issued);
      expect_axi("axi_rvalid", axi_rvalid, read_issued >= 0 && edge_count > read_issued);
    end
    awready_last = axi_awready;
    wready_last = axi_wready;
    arready_last = axi_arready;
    bvalid_last = axi_bvalid;
    rvalid_last = axi_rvalid;
  end

  // AXI master
  task automatic cfg_step();
    @(posedge cfg_clk_o);
    #(STEP);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe);
    bit   address_done;
    bit   data_done;
    logic awready_seen;
    logic wready_seen;
    logic bvalid_seen;
    int   edges;
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = value;
    axi_wstrb = strobe;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    awready_seen = axi_awready;
    wready_seen = axi_wready;
    bvalid_seen = axi_bvalid;
    edges = 0;
    forever begin
      cfg_step();
      edges++;
      if (bvalid_seen === 1'b1) begin
        if (!address_done || !data_done)
          fail($sformatf("write %h: response before the address and data were taken", address));
        if (axi_bresp !== 2'b00)
          fail($sformatf("write %h: response %b", address, axi_bresp));
        axi_bready = 1'b0;
        break;
      end
      if (axi_awvalid && awready_seen === 1'b1) begin
        address_done = 1'b1;
        axi_awvalid = 1'b0;
      end
      if (axi_wvalid && wready_seen === 1'b1) begin
        data_done = 1'b1;
        axi_wvalid = 1'b0;
      end
      if (edges > 200) begin
        fail($sformatf("write %h: no response", address));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_bready = 1'b0;
        break;
      end
      awready_seen = axi_awready;
      wready_seen = axi_wready;
      bvalid_seen = axi_bvalid;
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] value);
    bit          address_done;
    logic        arready_seen;
    logic        rvalid_seen;
    logic [31:0] rdata_seen;
    logic [1:0]  rresp_seen;
    int          edges;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    address_done = 1'b0;
    arready_seen = axi_arready;
    rvalid_seen = axi_rvalid;
    rdata_seen = axi_rdata;
    rresp_seen = axi_rresp;
    edges = 0;
    value = 'x;
    forever begin
      cfg_step();
      edges++;
      if (rvalid_seen === 1'b1) begin
        if (!address_done)
          fail($sformatf("read %h: data before the address was taken", address));
        if (rresp_seen !== 2'b00)
          fail($sformatf("read %h: response %b", address, rresp_seen));
        value = rdata_seen;
        axi_rready = 1'b0;
        break;
      end
      if (axi_arvalid && arready_seen === 1'b1) begin
        address_done = 1'b1;
        axi_arvalid = 1'b0;
      end
      if (edges > 200) begin
        fail($sformatf("read %h: no response", address));
        axi_arvalid = 1'b0;
        axi_rready = 1'b0;
        break;
      end
      arready_seen = axi_arready;
      rvalid_seen = axi_rvalid;
      rdata_seen = axi_rdata;
      rresp_seen = axi_rresp;
    end
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    axi_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("read %h: %h, expected %h under mask %h", address, value, expected, mask));
  endtask

  // high-water marks against the buffer budget, and against the lanes' skews:
  // every panel's lanes are popped in the same cycle, so a lane that starts
  // its stream skew_k words after the first holds skew_k words fewer, and
  // mark_k + skew_k is one figure for all eight lanes, to within the words
  // that one lane-clock edge and one core cycle of synchronization give
  // (the spread, from the case); a mark read from another lane's buffer, or
  // one that never rises, leaves it
  task automatic check_high_water(input int limit, input int spread);
    logic [31:0] low;
    logic [31:0] high;
    int          mark;
    int          highest;
    int          skew;
    int          level;
    int          level_min;
    int          level_max;
    axi_read(12'h020, low);
    axi_read(12'h024, high);
    highest = 0;
    level_min = 1 << 30;
    level_max = -1;
    for (int k = 0; k < 8; k++) begin
      mark = k < 4 ? int'(low[8 * k +: 6]) : int'(high[8 * (k - 4) +: 6]);
      skew = int'($rtoi($itor(stim[H_SKEW + k]) / $itor(stim[H_INTERVAL]) + 0.5));
      level = mark + skew;
      if (mark > highest)
        highest = mark;
      if (mark > limit)
        fail($sformatf("lane %0d high-water mark %0d over %0d", k, mark, limit));
      if (level < level_min)
        level_min = level;
      if (level > level_max)
        level_max = level;
      $display("lane %0d high-water mark %0d, skew %0d words, sum %0d", k, mark, skew, level);
    end
    if (spread <= 0)
      fail($sformatf("high-water check with a spread of %0d: the case gives none", spread));
    if (level_max - level_min > spread)
      fail($sformatf("high-water mark plus skew from %0d to %0d over the lanes, more than %0d apart",
                     level_min, level_max, spread));
    $display("high-water marks %h %h, highest %0d of %0d allowed, mark plus skew %0d to %0d", low, high, highest,
             limit, level_min, level_max);
  endtask

  task automatic core_step();
    @(posedge core_clk);
    #(STEP);
  endtask

  task automatic wait_cycles(input longint count);
    for (longint i = 0; i < count; i++)
      core_step();
  endtask

  task automatic wait_lane(input int k, input longint index);
    while (lane_next[k] < index)
      core_step();
  endtask

  // write and read of one register, the read issued a number of cfg_clk edges after the write
  task automatic write_read(input logic [11:0] address, input logic [31:0] value, input int delay,
                            input logic [31:0] expected);
    logic [31:0] read_value;
    fork
      axi_write(address, value, 4'hF);
      begin
        for (int i = 0; i < delay; i++)
          cfg_step();
        axi_read(address, read_value);
      end
    join
    if (read_value !== expected)
      fail($sformatf("read %h issued %0d edges after a write of %h: %h, expected %h", address, delay, value,
                     read_value, expected));
  endtask

  // resets in mid-traffic, each followed by a read in the first cycle after it ends
  task automatic core_reset(input int hold, input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask);
    logic [31:0] value;
    core_step();
    rst_n = 1'b0;
    in_core_reset = 1'b1;
    core_reset_age = 0;
    wait_cycles(hold);
    rst_n = 1'b1;
    in_core_reset = 1'b0;
    axi_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("read %h in the first cycle after rst_n: %h, expected %h under mask %h", address, value,
                     expected, mask));
  endtask

  task automatic cfg_reset(input int hold, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    core_step();
    cfg_rst_n = 1'b0;
    in_cfg_reset = 1'b1;
    wait_cycles(hold);
    cfg_step();
    cfg_rst_n = 1'b1;
    in_cfg_reset = 1'b0;
    axi_read(address, value);
    if (value !== expected)
      fail($sformatf("read %h in the first cycle after cfg_rst_n: %h, expected %h", address, value, expected));
  endtask

  // run
  initial begin
    string  file;
    int     offset;
    int     op;
    int     a;
    int     b;
    int     c;
    longint figure_start;
    real    figure;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    file = $sformatf("tests/cases/%s.stim", test_name);
    for (int i = 0; i < STIM_SIZE; i++)
      stim[i] = '0;
    $readmemh(file, stim);
    $readmemh($sformatf("tests/cases/%s.beats", test_name), beat_table);
    $readmemh($sformatf("tests/cases/%s.alts", test_name), alt_table);
    if (stim[0] !== MAGIC) begin
      $display("ERROR: %s could not be read", file);
      $display("BENCH FAIL");
      $finish;
    end
    if (int'(stim[H_HYPOTHESES]) != HYPOTHESES) begin
      $display("ERROR: %s was generated for %0d hypotheses, gf_pkg has %0d", file, int'(stim[H_HYPOTHESES]),
               HYPOTHESES);
      $display("BENCH FAIL");
      $finish;
    end
    carrier = int'(stim[H_CARRIER]);
    slot_records = int'(stim[H_SLOTS]);
    word_interval = $itor(stim[H_INTERVAL]) * 1.0e-6;
    beats_expected = int'(stim[H_BEATS]);
    alts_expected = int'(stim[H_ALTS]);
    events = int'(stim[H_EVENTS]);
    ready_state = stim[H_SEED];
    offset = int'(stim[H_TABLE]);
    stream_length = 0;
    for (int j = 0; j < slot_records; j++) begin
      slot_offset[j] = offset;
      slot_start[j] = stream_length;
      stream_length += 1 + int'(stim[offset + S_POSITIONS]);
      offset += S_RECORDS + DEVICE_WORDS * int'(stim[offset + S_DEVICES]);
    end
    for (int i = 0; i < beats_expected; i++)
      for (int j = 0; j < 3; j++)
        alt_of[i][j] = -1;
    for (int i = 0; i < alts_expected; i++)
      alt_of[int'(alt_table[i][119:96])][int'(alt_table[i][95:88])] = i;
    for (int e = 0; e < EVENT_MAX; e++) begin
      included_last[e] = -1;
      excluded_first[e] = 1 << 30;
    end
    $display("run %s: %0d slot records, %0d words a lane, %0d beats expected", test_name, slot_records,
             stream_length, beats_expected);
    loaded = 1'b1;

    // power-on reset
    wait_cycles(20);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    power_on = 1'b0;
    wait_cycles(8);

    offset = int'(stim[H_PROGRAM]);
    forever begin
      op = int'(stim[offset]);
      a = int'(stim[offset + 1]);
      b = int'(stim[offset + 2]);
      c = int'(stim[offset + 3]);
      offset += 4;
      case (op)
        OP_END: break;
        OP_WRITE: axi_write(a[11:0], b, c[3:0]);
        OP_READ: read_check(a[11:0], b, c);
        OP_WAIT_LANE: wait_lane(a, b);
        OP_WAIT_CYCLES: wait_cycles(a);
        OP_STOP_CLOCK: begin
          if (lane_next[a] > b)
            fail($sformatf("lane %0d already passed word %0d before its clock stop", a, b));
          lane_stop_after[a] = b;
          while (lane_running[a])
            core_step();
        end
        OP_START_CLOCK: begin
          lane_start_at[a] = b;
          while (!lane_running[a])
            core_step();
        end
        OP_RESET_CORE: core_reset(a, b[11:0], c, '1);
        OP_RESET_CORE_MASKED: core_reset(a[15:0], a[27:16], b, c);
        OP_RESET_CFG: cfg_reset(a, b[11:0], c);
        OP_WRITE_READ: write_read(a[11:0], b, a[31:16], c);
        OP_PAUSE_CLOCK: begin
          lane_pause[a] = b;
          while (lane_pause[a] > 0)
            core_step();
        end
        OP_HALT_CLOCK: begin
          lane_halt[a] = b;
          while (lane_running[a])
            core_step();
        end
        OP_STREAM: begin
          stream_t0 = $realtime + 20.0;
          stream_on = 1'b1;
        end
        OP_READY: ready_level = a;
        OP_FIGURE_START: begin
          figure_words = 0;
          figure_start = cycle;
          figure_on = 1'b1;
        end
        OP_FIGURE_STOP: begin
          figure_on = 1'b0;
          figure_cycles = cycle - figure_start;
        end
        OP_HIGH_WATER: check_high_water(a, b);
        OP_WAIT_BEATS: begin
          while (beats_seen < a)
            core_step();
        end
        default: begin
          fail($sformatf("unknown program step %0d", op));
          break;
        end
      endcase
    end

    // closing checks
    for (int k = 0; k < 8; k++)
      wait_lane(k, stream_length);
    wait_cycles(400);
    if (beats_seen != beats_expected)
      fail($sformatf("%0d decoder beats, expected %0d", beats_seen, beats_expected));
    for (int e = 0; e < events; e++) begin
      $display("panel drop %0d: last position summed %0d, first position left out %0d", e, included_last[e],
               excluded_first[e]);
      if (included_last[e] >= excluded_first[e])
        fail($sformatf("panel drop %0d: position %0d summed after position %0d was left out", e,
                       included_last[e], excluded_first[e]));
    end
    for (int k = 0; k < 8; k++)
      if (lane_checked[k] != slot_records)
        fail($sformatf("lane %0d: %0d of %0d slot records generated", k, lane_checked[k], slot_records));
    if (figure_cycles > 0) begin
      figure = $itor(figure_words) / 4.0 / $itor(figure_cycles);
      $display("FIGURE re_per_cycle %0.3f", figure);
      if (figure < 0.64)
        fail("RE rate under 0.64 a cycle and partition");
    end
    $display("%0d decoder beats checked, %0d core cycles, %0d errors", beats_seen, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    wait (loaded);
    #($itor(stim[H_WATCHDOG]));
    fail("watchdog: the run did not finish");
    $display("%0d decoder beats of %0d", beats_seen, beats_expected);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
