// Handoff registers: lane k - 1's winner becomes lane k's across-row neighbour.
module pme_top_handoff (
  input  logic             clk,
  input  logic             lane_enable,
  input  logic [2:0]       win_valid,
  input  logic [2:0][15:0] win_offset,
  output logic [2:0][15:0] nbr_offset
);

  // These registers belong to the lanes' frozen pipeline, so they advance on
  // the slot enable as the lanes see it, two cycles after the sequencer's.
  // A winner arrives in phase 6, one cycle after the lane's decision copy,
  // and the next lane, two slots behind, reads it in its phase 5.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (lane_enable && win_valid[k]) begin
        nbr_offset[k] <= win_offset[k];
      end
    end
  end

endmodule
