module corr_store
  import gf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // correlation words of the four partitions
  input  logic [3:0]                write_valid,
  input  logic [3:0][HYP_BITS-1:0]  write_hyp,
  input  logic [3:0][3:0]           write_occasion,
  input  logic [3:0][1:0]           write_beam,
  input  logic [3:0][63:0]          write_data,

  // estimate reads, served ahead of the selection
  input  logic                      estimate_read,
  input  logic [HYP_BITS-1:0]       estimate_macro,
  input  logic [7:0]                estimate_address,
  input  logic [5:0]                estimate_tag,
  output logic                      estimate_accept,
  output logic                      estimate_return,

  // selection reads
  input  logic                      selection_read,
  input  logic [HYP_BITS-1:0]       selection_macro,
  input  logic [7:0]                selection_address,
  input  logic [5:0]                selection_tag,
  output logic                      selection_accept,
  output logic                      selection_return,

  // returned word, two cycles after the accept
  output logic [5:0]                return_tag,
  output logic [63:0]               read_data
);

  logic [HYPOTHESES-1:0][3:0]  select_next;
  logic [HYPOTHESES-1:0][3:0]  select_q;
  logic [HYPOTHESES-1:0]       write_q;
  logic [3:0][7:0]             address_q;
  logic [HYPOTHESES-1:0][63:0] write_data_next;
  logic [HYPOTHESES-1:0][63:0] write_data_q;

  // crossbar select, registered one cycle ahead of the macro pins
  always_comb begin
    for (int m = 0; m < HYPOTHESES; m++) begin
      logic [3:0] partitions;
      for (int p = 0; p < 4; p++) begin
        partitions[p] = write_valid[p] && write_hyp[p] == HYP_BITS'(m);
      end
      select_next[m] = partitions;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= '0;
      write_q <= '0;
    end else begin
      select_q <= select_next;
      for (int m = 0; m < HYPOTHESES; m++) begin
        write_q[m] <= |select_next[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      address_q[p] <= {2'(p), write_beam[p], write_occasion[p]};
    end
  end

  // The write word is selected ahead of a register for each macro, so that
  // the register and the leaf that clocks the SRAM can sit at the macro pins.
  // The selection is combinational of its own, which the four-state reset
  // simulation's simulator can elaborate.
  always_comb begin
    for (int m = 0; m < HYPOTHESES; m++) begin
      logic [3:0]  partitions;
      logic [63:0] selected;
      partitions = select_next[m];
      selected = '0;
      for (int p = 0; p < 4; p++) begin
        if (partitions[p]) begin
          selected = selected | write_data[p];
        end
      end
      write_data_next[m] = selected;
    end
  end

  always_ff @(posedge clk) begin
    write_data_q <= write_data_next;
  end

`ifndef SYNTHESIS
  // checks start at the first reset
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the rotated write order gives each macro at most one partition a cycle
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int m = 0; m < HYPOTHESES; m++) begin
        logic [3:0] partitions;
        partitions = select_next[m];
        assert ((partitions & (partitions - 4'd1)) == 4'd0)
          else $error("correlation macro %0d written by two partitions in one cycle", m);
      end
    end
  end
`endif

  // read arbitration
  logic                 estimate_blocked;
  logic                 selection_blocked;
  logic                 read_accept;
  logic [HYP_BITS-1:0]  read_macro;

  always_comb begin
    estimate_blocked = 1'b0;
    selection_blocked = 1'b0;
    for (int m = 0; m < HYPOTHESES; m++) begin
      if (estimate_macro == HYP_BITS'(m)) begin
        estimate_blocked = write_q[m];
      end
      if (selection_macro == HYP_BITS'(m)) begin
        selection_blocked = write_q[m];
      end
    end
  end

  assign estimate_accept = estimate_read && !estimate_blocked;
  assign selection_accept = selection_read && !selection_blocked && !estimate_accept;
  assign read_accept = estimate_accept || selection_accept;
  assign read_macro = estimate_accept ? estimate_macro : selection_macro;

  // macros
  // The pins of a macro depend on the requests and not on the arbitration, to keep the path to
  // the macro row short. A selection request that loses to the estimate in the same cycle still
  // reads its macro once, which is harmless because only the accepted read is taken.
  logic [HYPOTHESES-1:0]        macro_enable;
  logic [HYPOTHESES-1:0][7:0]   macro_address;
  logic [HYPOTHESES-1:0][63:0]  macro_read_data;

  always_comb begin
    for (int m = 0; m < HYPOTHESES; m++) begin
      logic [3:0] partitions;
      logic [7:0] write_address;
      logic       estimate_here;
      logic       selection_here;
      partitions = select_q[m];
      write_address = '0;
      for (int p = 0; p < 4; p++) begin
        if (partitions[p]) begin
          write_address = write_address | address_q[p];
        end
      end
      estimate_here = estimate_read && estimate_macro == HYP_BITS'(m);
      selection_here = selection_read && selection_macro == HYP_BITS'(m);
      macro_enable[m] = write_q[m] || estimate_here || selection_here;
      if (write_q[m]) begin
        macro_address[m] = write_address;
      end else if (estimate_here) begin
        macro_address[m] = estimate_address;
      end else begin
        macro_address[m] = selection_address;
      end
    end
  end

  for (genvar m = 0; m < HYPOTHESES; m++) begin : g_macro
    sram_256x64 u_sram (
      .clk        (clk),
      .enable     (macro_enable[m]),
      .write      (write_q[m]),
      .address    (macro_address[m]),
      .write_data (write_data_q[m]),
      .read_data  (macro_read_data[m])
    );
  end

  // read return
  logic                 read_pending;
  logic                 estimate_pending;
  logic                 selection_pending;
  logic [HYP_BITS-1:0]  pending_macro;
  logic [5:0]           pending_tag;
  logic [63:0]          selected_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      estimate_pending <= 1'b0;
      selection_pending <= 1'b0;
      estimate_return <= 1'b0;
      selection_return <= 1'b0;
      pending_macro <= '0;
      pending_tag <= '0;
      return_tag <= '0;
    end else begin
      read_pending <= read_accept;
      estimate_pending <= estimate_accept;
      selection_pending <= selection_accept;
      estimate_return <= estimate_pending;
      selection_return <= selection_pending;
      if (read_accept) begin
        pending_macro <= read_macro;
        pending_tag <= estimate_accept ? estimate_tag : selection_tag;
      end
      if (read_pending) begin
        return_tag <= pending_tag;
      end
    end
  end

  // the macro output is taken into a register before any use because its clock-to-output is 218 ps
  always_comb begin
    selected_data = '0;
    for (int m = 0; m < HYPOTHESES; m++) begin
      if (pending_macro == HYP_BITS'(m)) begin
        selected_data = macro_read_data[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= selected_data;
    end
  end

endmodule
