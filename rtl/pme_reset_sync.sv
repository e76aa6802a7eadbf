// Reset synchronizer: asserted at once by the pin, released on the second clock edge.
module pme_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic rst,
  output logic clock_enable
);

  logic first_qn;
  logic second_qn;

  // The pin sets QN of the first flop to 0 and of the second to 1
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK(clk),
    .D(1'b0),
    .SETN(rst_n),
    .RESETN(1'b1),
    .QN(first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK(clk),
    .D(first_qn),
    .SETN(1'b1),
    .RESETN(rst_n),
    .QN(second_qn)
  );

  // Held inactive in scan shift
  assign rst = second_qn & ~scan_en;

  // High through the reset and from the first edge after it. It opens the
  // always-on clock gate, which would otherwise need a flop with a constant
  // input that synthesis folds into a tie cell.
  assign clock_enable = first_qn | second_qn;

endmodule
