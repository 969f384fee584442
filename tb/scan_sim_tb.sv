`timescale 1ns/1ps
module scan_sim_tb;

  // chains 0 to 18 of gf_rx, then 0 to 3 of a gf_chan of its own
  localparam int RX_CHAINS = 19;
  localparam int CHAINS = RX_CHAINS + 4;
  localparam int WINDOW = 64;
  localparam int MAX_CYCLES = 16384;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // shift mode: every clock mux selects scan_clk, the functional clocks stay low
  gf_rx u_rx (
    .core_clk    (1'b0),
    .rst_n       (1'b1),
    .cfg_rst_n   (1'b1),
    .cfg_clk_o   (),
    .scan_clk    (scan_clk),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in[RX_CHAINS-1:0]),
    .scan_out    (scan_out[RX_CHAINS-1:0]),
    .lane0_rclk  (1'b0),
    .lane0_valid (1'b0),
    .lane0_sync  (1'b0),
    .lane0_data  (32'd0),
    .lane1_rclk  (1'b0),
    .lane1_valid (1'b0),
    .lane1_sync  (1'b0),
    .lane1_data  (32'd0),
    .lane2_rclk  (1'b0),
    .lane2_valid (1'b0),
    .lane2_sync  (1'b0),
    .lane2_data  (32'd0),
    .lane3_rclk  (1'b0),
    .lane3_valid (1'b0),
    .lane3_sync  (1'b0),
    .lane3_data  (32'd0),
    .lane4_rclk  (1'b0),
    .lane4_valid (1'b0),
    .lane4_sync  (1'b0),
    .lane4_data  (32'd0),
    .lane5_rclk  (1'b0),
    .lane5_valid (1'b0),
    .lane5_sync  (1'b0),
    .lane5_data  (32'd0),
    .lane6_rclk  (1'b0),
    .lane6_valid (1'b0),
    .lane6_sync  (1'b0),
    .lane6_data  (32'd0),
    .lane7_rclk  (1'b0),
    .lane7_valid (1'b0),
    .lane7_sync  (1'b0),
    .lane7_data  (32'd0),
    .dec_valid   (),
    .dec_first   (),
    .dec_last    (),
    .dec_data    (),
    .dec_ready   (1'b0),
    .axi_awaddr  (12'd0),
    .axi_awvalid (1'b0),
    .axi_awready (),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (),
    .axi_bresp   (),
    .axi_bvalid  (),
    .axi_bready  (1'b0),
    .axi_araddr  (12'd0),
    .axi_arvalid (1'b0),
    .axi_arready (),
    .axi_rdata   (),
    .axi_rresp   (),
    .axi_rvalid  (),
    .axi_rready  (1'b0)
  );

  gf_chan u_chan (
    .lane0_rclk       (1'b0),
    .lane0_valid      (1'b0),
    .lane0_sync       (1'b0),
    .lane0_data       (32'd0),
    .lane1_rclk       (1'b0),
    .lane1_valid      (1'b0),
    .lane1_sync       (1'b0),
    .lane1_data       (32'd0),
    .core_clk         (1'b0),
    .scan_clk         (scan_clk),
    .rst_n            (1'b1),
    .scan_en          (1'b1),
    .scan_mode        (1'b1),
    .scan_in          (scan_in[CHAINS-1:RX_CHAINS]),
    .scan_out         (scan_out[CHAINS-1:RX_CHAINS]),
    .rx_avail         (),
    .rx_hdr           (),
    .rx_slot          (),
    .rx_state         (),
    .rx_pop           (1'b0),
    .rx_skip          (1'b0),
    .corr_valid       (),
    .corr_hyp         (),
    .corr_occasion    (),
    .corr_beam        (),
    .corr_data        (),
    .nrg_data         (),
    .wgt_est_valid    (1'b0),
    .wgt_est_occasion (4'd0),
    .wgt_est_keep     (1'b0),
    .wgt_est_data     (64'd0),
    .wgt_valid        (),
    .wgt_sync         (),
    .wgt_occasion     (),
    .wgt_index        (),
    .wgt_slot         (),
    .wgt_data         (),
    .cfg_valid        (1'b0),
    .cfg_addr         (4'd0),
    .cfg_data         (17'd0),
    .cfg_panel        (2'd0),
    .stat_stopped     (),
    .stat_overflow    (),
    .stat_high_water0 (),
    .stat_high_water1 ()
  );

  // one pseudo-random stream a chain, so that a chain joined to another shows
  int                cycles;
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  logic [31:0]       state [CHAINS];

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    return next ^ (next << 5);
  endfunction

  // the delay and polarity at which scan_out repeats scan_in to the end of the run
  task automatic measure(input int chain);
    string level;
    string sense;
    int  index;
    int  delay;
    int  t;
    bit  polarity;
    bit  found;
    int  best;
    int  errors;
    level = chain < RX_CHAINS ? "gf_rx" : "gf_chan";
    index = chain < RX_CHAINS ? chain : chain - RX_CHAINS;
    found = 1'b0;
    delay = 0;
    while (!found && delay + WINDOW <= cycles) begin
      for (int p = 0; p < 2 && !found; p++) begin
        for (t = delay; t < cycles; t++)
          if (seen[t][chain] !== (sent[t - delay][chain] ^ p[0]))
            break;
        if (t == cycles) begin
          found = 1'b1;
          polarity = p[0];
        end
      end
      if (!found)
        delay++;
    end
    if (found) begin
      sense = polarity ? "inverted" : "true";
      $display("%s chain %0d delay %0d %s", level, index, delay, sense);
      return;
    end

    // closest delay, to tell a stuck or lossy chain from a wrong length
    best = cycles;
    for (int d = 0; d + 4 * WINDOW <= cycles; d++) begin
      for (int p = 0; p < 2; p++) begin
        errors = 0;
        for (t = d; t < cycles; t++)
          if (seen[t][chain] !== (sent[t - d][chain] ^ p[0]))
            errors++;
        if (errors < best) begin
          best = errors;
          delay = d;
          polarity = p[0];
        end
      end
    end
    sense = polarity ? "inverted" : "true";
    $display("%s chain %0d no match, closest delay %0d %s with %0d of %0d bits wrong", level, index, delay,
             sense, best, cycles - delay);
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < WINDOW || cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: +cycles=N from %0d to %0d is needed", WINDOW, MAX_CYCLES);
      $finish;
    end
    for (int c = 0; c < CHAINS; c++)
      state[c] = 32'h2545_f491 ^ (32'(c + 1) * 32'h9e37_79b9);

    // sampled and driven in the low phase, shifted at the rising edge
    for (int t = 0; t < cycles; t++) begin
      #5;
      seen[t] = scan_out;
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = xorshift(state[c]);
        sent[t][c] = state[c][0];
      end
      scan_in = sent[t];
      #5;
      scan_clk = 1'b1;
      #10;
      scan_clk = 1'b0;
    end

    for (int c = 0; c < CHAINS; c++)
      measure(c);
    $display("SCAN DONE");
    $finish;
  end

endmodule
