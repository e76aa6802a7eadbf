// Winner output. A pixel's decision is complete at the end of phase 4 and is
// copied to the winner output register at the end of phase 5, in the same edge
// that loads it into the candidate generator's along-row register.
module pme_lane_winner
  import pme_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                enable,
  input  logic [2:0]          phase,

  input  logic [OFFSET_W-1:0] best_offset,
  input  logic                best_valid,
  input  logic [8:0]          activity,

  output logic                win_valid,
  output logic [OFFSET_W-1:0] win_offset,
  output logic                busy
);

  logic copy;

  assign copy = enable && phase == 3'd5;

  always_ff @(posedge clk) begin
    if (copy) begin
      win_offset <= best_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      win_valid <= 1'b0;
      busy <= 1'b0;
    end
    else begin
      if (enable) begin
        win_valid <= copy && best_valid;
      end
      busy <= (|activity) || win_valid;
    end
  end

endmodule
