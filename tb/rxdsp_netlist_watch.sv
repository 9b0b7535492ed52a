`timescale 1ps/1ps

module rxdsp_netlist_watch;

  int unknown_rx;
  int unknown_apb;

  wire [39:0] rx_outputs = {rxdsp_tb.rx_soft[0], rxdsp_tb.rx_soft[1], rxdsp_tb.rx_soft[2], rxdsp_tb.rx_soft[3]};
  wire [11:0] rx_decisions = {rxdsp_tb.rx_dec[0], rxdsp_tb.rx_dec[1], rxdsp_tb.rx_dec[2], rxdsp_tb.rx_dec[3]};
  wire [27:0] phase_codes = {rxdsp_tb.afe_phase[0], rxdsp_tb.afe_phase[1], rxdsp_tb.afe_phase[2], rxdsp_tb.afe_phase[3]};

  // The bench reads the ports into two-state variables, where an unknown bit of a
  // netlist passes as 0. The outputs are checked here at the bench's own sampling
  // points: every rxclk edge once the reset has acted, and every APB read.
  always @(negedge rxdsp_tb.rxclk)
    if (rxdsp_tb.rx_reset_acted && rxdsp_tb.rst_rxclk_n === 1'b1
        && $isunknown({rxdsp_tb.rx_sym_valid, rx_outputs, rx_decisions, phase_codes})) begin
      if (unknown_rx < 4)
        $display("BENCH FAIL unknown_output t=%0t valid %b soft %h dec %h phase %h", $time, rxdsp_tb.rx_sym_valid,
                 rx_outputs, rx_decisions, phase_codes);
      unknown_rx = unknown_rx + 1;
    end

  always @(negedge rxdsp_tb.pclk)
    if (rxdsp_tb.apb_psel && rxdsp_tb.apb_penable && !rxdsp_tb.apb_pwrite
        && $isunknown({rxdsp_tb.apb_prdata, rxdsp_tb.apb_pready, rxdsp_tb.apb_pslverr})) begin
      if (unknown_apb < 4)
        $display("BENCH FAIL unknown_output t=%0t APB read of 0x%03h gave %h", $time, rxdsp_tb.apb_paddr, rxdsp_tb.apb_prdata);
      unknown_apb = unknown_apb + 1;
    end

  final
    if (unknown_rx + unknown_apb == 0)
      $display("CHECK unknown_output ok");
    else
      $display("BENCH FAIL unknown_output (%0d rxclk edges, %0d APB reads)", unknown_rx, unknown_apb);

endmodule

bind rxdsp_tb rxdsp_netlist_watch u_netlist_watch ();
