// Select stage. The candidates of a pixel arrive in index order 0, 3, 4, 5, 6,
// 2, 1 in phases 5 to 4, and each is compared with the running best by cost.
// On equal cost the lower index must win, which among these arrivals means
// that candidates 2 and 1 take a tie from any index but 0.
module pme_lane_select
  import pme_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                enable,
  input  logic [2:0]          phase,

  input  logic [COST_W-1:0]   cost,
  input  logic [OFFSET_W-1:0] cost_offset,
  input  logic                cost_valid,

  output logic [OFFSET_W-1:0] best_offset,
  output logic                best_valid,
  output logic                decision
);

  logic [COST_W-1:0] best_cost;
  logic              best_first;
  logic              first_candidate;
  logic              tie_wins;
  logic              better;

  assign first_candidate = phase == 3'd5;
  assign tie_wins = (phase == 3'd3 || phase == 3'd4) && !best_first;
  assign better = (cost < best_cost) || (tie_wins && cost == best_cost);
  assign decision = enable && phase == 3'd4 && cost_valid;

  always_ff @(posedge clk) begin
    if (enable && (first_candidate || better)) begin
      best_cost <= cost;
      best_offset <= cost_offset;
      best_first <= first_candidate;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      best_valid <= 1'b0;
    end
    else if (enable) begin
      best_valid <= cost_valid;
    end
  end

endmodule
