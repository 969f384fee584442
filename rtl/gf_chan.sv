module gf_chan
  import gf_pkg::*;
(
  // lanes, south edge
  input  logic                     lane0_rclk,
  input  logic                     lane0_valid,
  input  logic                     lane0_sync,
  input  logic [31:0]              lane0_data,
  input  logic                     lane1_rclk,
  input  logic                     lane1_valid,
  input  logic                     lane1_sync,
  input  logic [31:0]              lane1_data,

  // clocks, reset and test, north edge
  input  logic                     core_clk,
  input  logic                     scan_clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     scan_mode,
  input  logic [CHAN_CHAINS-1:0]   scan_in,
  output logic [CHAN_CHAINS-1:0]   scan_out,

  // lockstep
  output logic [4:0]               rx_avail,
  output logic                     rx_hdr,
  output logic [6:0]               rx_slot,
  output logic [1:0]               rx_state,
  input  logic                     rx_pop,
  input  logic                     rx_skip,

  // correlations and their energies
  output logic                     corr_valid,
  output logic [HYP_BITS-1:0]      corr_hyp,
  output logic [3:0]               corr_occasion,
  output logic [1:0]               corr_beam,
  output logic [63:0]              corr_data,
  output logic [ENERGY_BITS-1:0]   nrg_data,

  // channel estimates from the top
  input  logic                     wgt_est_valid,
  input  logic [3:0]               wgt_est_occasion,
  input  logic                     wgt_est_keep,
  input  logic [63:0]              wgt_est_data,

  // weighted payload
  output logic                     wgt_valid,
  output logic                     wgt_sync,
  output logic [3:0]               wgt_occasion,
  output logic [9:0]               wgt_index,
  output logic [6:0]               wgt_slot,
  output logic [63:0]              wgt_data,

  // register writes from the top
  input  logic                     cfg_valid,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [CFG_DATA_BITS-1:0] cfg_data,
  input  logic [1:0]               cfg_panel,

  // lane status
  output logic [1:0]               stat_stopped,
  output logic [1:0]               stat_overflow,
  output logic [5:0]               stat_high_water0,
  output logic [5:0]               stat_high_water1
);

  logic                           clk;
  logic                           bank_clk;
  logic                           weight_clk;

  logic                           cfg_valid_q;
  logic [CFG_ADDR_BITS-1:0]       cfg_addr_q;
  logic [CFG_DATA_BITS-1:0]       cfg_data_q;
  logic [1:0]                     panel;

  logic                           est_valid;
  logic [3:0]                     est_occasion;
  logic                           est_keep;
  logic [63:0]                    est_data;

  logic [HYPOTHESES-1:0][15:0]    scramble_id;
  logic [HYPOTHESES-1:0]          scramble_scid;
  logic [8:0]                     carrier;
  logic [8:0]                     first_prb;
  logic [2:0]                     occasion_prbs;
  logic [1:0]                     soft_reset;
  logic                           clear_high_water;
  logic                           clear_overflow;

  logic                           pos_valid;
  logic                           pos_header;
  logic [6:0]                     pos_slot;
  logic [31:0]                    pos_data0;
  logic [31:0]                    pos_data1;

  logic                           tag_header;
  logic [6:0]                     tag_slot;
  logic                           tag_dmrs;
  logic                           tag_trigger;
  logic                           tag_pilot;
  logic                           tag_first;
  logic                           tag_last;
  logic                           tag_payload;
  logic [3:0]                     tag_occasion;
  logic [1:0]                     tag_beam;
  logic [9:0]                     tag_index;
  logic [31:0]                    tag_data0;
  logic [31:0]                    tag_data1;

  logic                           bank_busy;
  logic                           weight_start;
  logic                           weight_busy;
  logic                           read_keep;
  logic [63:0]                    read_estimate;

  // core clock, scan clock in test mode
  clock_mux u_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk)
  );

  // reset entry register: the top's reset crosses the die, so the partition
  // takes it into one flop before its own tree. It asserts with rst_n, so
  // that the partition is in reset from the first edge whatever state the
  // flop powers up in, and releases on the edge after rst_n rises, which the
  // top's reset synchronizer releases on core_clk.
  logic core_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_rst_n <= 1'b0;
    end else begin
      core_rst_n <= 1'b1;
    end
  end

  // chains are stitched after synthesis
  assign scan_out = '0;

  // entry registers
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_valid_q <= 1'b0;
      cfg_addr_q <= '0;
      cfg_data_q <= '0;
      panel <= '0;
      est_valid <= 1'b0;
      est_occasion <= '0;
      est_keep <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
      cfg_addr_q <= cfg_addr;
      cfg_data_q <= cfg_data;
      panel <= cfg_panel;
      est_valid <= wgt_est_valid;
      est_occasion <= wgt_est_occasion;
      est_keep <= wgt_est_keep;
    end
  end

  always_ff @(posedge clk) begin
    est_data <= wgt_est_data;
  end

  chan_cfg u_cfg (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .cfg_valid        (cfg_valid_q),
    .cfg_addr         (cfg_addr_q),
    .cfg_data         (cfg_data_q),
    .scramble_id      (scramble_id),
    .scramble_scid    (scramble_scid),
    .carrier          (carrier),
    .first_prb        (first_prb),
    .occasion_prbs    (occasion_prbs),
    .soft_reset       (soft_reset),
    .clear_high_water (clear_high_water),
    .clear_overflow   (clear_overflow)
  );

  lanes u_lanes (
    .lane0_rclk       (lane0_rclk),
    .lane0_valid      (lane0_valid),
    .lane0_sync       (lane0_sync),
    .lane0_data       (lane0_data),
    .lane1_rclk       (lane1_rclk),
    .lane1_valid      (lane1_valid),
    .lane1_sync       (lane1_sync),
    .lane1_data       (lane1_data),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .soft_reset       (soft_reset),
    .clear_high_water (clear_high_water),
    .clear_overflow   (clear_overflow),
    .rx_avail         (rx_avail),
    .rx_hdr           (rx_hdr),
    .rx_slot          (rx_slot),
    .rx_state         (rx_state),
    .rx_pop           (rx_pop),
    .rx_skip          (rx_skip),
    .pos_valid        (pos_valid),
    .pos_header       (pos_header),
    .pos_slot         (pos_slot),
    .pos_data0        (pos_data0),
    .pos_data1        (pos_data1),
    .stat_stopped     (stat_stopped),
    .stat_overflow    (stat_overflow),
    .stat_high_water0 (stat_high_water0),
    .stat_high_water1 (stat_high_water1)
  );

  demap u_demap (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .carrier       (carrier),
    .first_prb     (first_prb),
    .occasion_prbs (occasion_prbs),
    .pos_valid     (pos_valid),
    .pos_header    (pos_header),
    .pos_slot      (pos_slot),
    .pos_data0     (pos_data0),
    .pos_data1     (pos_data1),
    .tag_header    (tag_header),
    .tag_slot      (tag_slot),
    .tag_dmrs      (tag_dmrs),
    .tag_trigger   (tag_trigger),
    .tag_pilot     (tag_pilot),
    .tag_first     (tag_first),
    .tag_last      (tag_last),
    .tag_payload   (tag_payload),
    .tag_occasion  (tag_occasion),
    .tag_beam      (tag_beam),
    .tag_index     (tag_index),
    .tag_data0     (tag_data0),
    .tag_data1     (tag_data1)
  );

  // correlator bank runs through DMRS symbols, c_init loads and sends
  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (!core_rst_n || tag_dmrs || tag_trigger || bank_busy),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  corr_bank u_corr_bank (
    .clk           (bank_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .panel         (panel),
    .tag_dmrs      (tag_dmrs),
    .tag_trigger   (tag_trigger),
    .tag_pilot     (tag_pilot),
    .tag_first     (tag_first),
    .tag_last      (tag_last),
    .tag_occasion  (tag_occasion),
    .tag_beam      (tag_beam),
    .tag_slot      (tag_slot),
    .tag_data0     (tag_data0),
    .tag_data1     (tag_data1),
    .scramble_id   (scramble_id),
    .scramble_scid (scramble_scid),
    .busy          (bank_busy),
    .corr_valid    (corr_valid),
    .corr_hyp      (corr_hyp),
    .corr_occasion (corr_occasion),
    .corr_beam     (corr_beam),
    .corr_data     (corr_data),
    .nrg_data      (nrg_data)
  );

  chan_est u_chan_est (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .est_valid     (est_valid),
    .est_occasion  (est_occasion),
    .est_keep      (est_keep),
    .est_data      (est_data),
    .read_occasion (tag_occasion),
    .read_keep     (read_keep),
    .read_estimate (read_estimate)
  );

  // multipliers run only while weighted payload is in flight
  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (!core_rst_n || weight_start || weight_busy),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  weight u_weight (
    .clk          (clk),
    .weight_clk   (weight_clk),
    .rst_n        (core_rst_n),
    .tag_header   (tag_header),
    .tag_slot     (tag_slot),
    .tag_payload  (tag_payload),
    .tag_occasion (tag_occasion),
    .tag_index    (tag_index),
    .tag_data0    (tag_data0),
    .tag_data1    (tag_data1),
    .keep         (read_keep),
    .estimate     (read_estimate),
    .start        (weight_start),
    .busy         (weight_busy),
    .wgt_valid    (wgt_valid),
    .wgt_sync     (wgt_sync),
    .wgt_occasion (wgt_occasion),
    .wgt_index    (wgt_index),
    .wgt_slot     (wgt_slot),
    .wgt_data     (wgt_data)
  );

endmodule
