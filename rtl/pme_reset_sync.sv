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

  // Always-on gate enable: high through the reset and ever after. The second
  // stage holds it through the reset and its release, and a flop that loads a
  // constant 0 on the first edge takes over. The first stage feeds nothing but the
  // second, since it can go metastable at release. A flop is used, and not a tie,
  // because an enable tied high stops timing through the gate.
  logic open_qn;

  DFFASRHQNx1_ASAP7_75t_R u_open (
    .CLK(clk),
    .D(1'b0),
    .SETN(1'b1),
    .RESETN(1'b1),
    .QN(open_qn)
  );

  assign clock_enable = second_qn | open_qn;

endmodule
