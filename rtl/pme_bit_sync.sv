// Two-flop synchronizer for one handshake bit.
module pme_bit_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic stage_q;

  always_ff @(posedge clk) begin
    stage_q <= data_in;
    data_out <= stage_q;
  end

endmodule
