// The cfg_clk divider has no reset and toggles through rst_n in silicon, so
// that the AXI4-Lite slave takes its synchronous reset while rst_n is low. A
// four-state simulation cannot start it from X, so the synthesized netlist's
// divider flop is given a known value at power-up.
module reset_sim_power_up;

  initial
    reset_sim_tb.u_dut.u_clocks.\divide_q$_SDFF_PP0_ .IQN = 1'b0;

endmodule
