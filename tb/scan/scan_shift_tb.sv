// Scan shift of every own chain of a level, on its placed netlist
`timescale 1ns/10ps

module scan_shift_tb;

  // DUT with its chain ports, CHAINS, CYCLES and the probe_flops task
  `include "scan_dut.svh"

  localparam real PERIOD = 10.0;

  logic [CHAINS-1:0] stimulus [0:CYCLES-1];
  integer observed;
  integer cycle;

  // Inputs change half a period before each rising edge, outputs are sampled a
  // quarter period after it
  initial begin
    $readmemb("stimulus.txt", stimulus);
    observed = $fopen("observed.txt", "w");
    scan_clock = 1'b0;
    chain_in = '0;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      chain_in = stimulus[cycle];
      #(PERIOD / 2) scan_clock = 1'b1;
      #(PERIOD / 4) $fdisplay(observed, "out %b", chain_out);
      #(PERIOD / 4) scan_clock = 1'b0;
    end
    probe_flops(observed);
    $fclose(observed);
    $display("scan shift: %0d cycles", CYCLES);
    $finish;
  end

endmodule
