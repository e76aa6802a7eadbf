// Sum of absolute differences over two stages: the difference stage takes the
// absolute differences and adds them pairwise down each column (rows 0 + 1,
// rows 2 + 3), and the sum stage adds the 2 * W partial sums into the cost.
module pme_lane_sad
  import pme_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              enable,

  input  logic [PATCH_H-1:0][8*PATCH_W-1:0] reference_patch,
  input  logic [PATCH_H-1:0][8*PATCH_W-1:0] target_patch,
  input  logic [OFFSET_W-1:0]               align_offset,
  input  logic                              align_valid,

  output logic                              partial_valid,
  output logic [COST_W-1:0]                 cost,
  output logic [OFFSET_W-1:0]               cost_offset,
  output logic                              cost_valid
);

  localparam int PARTIALS = PATCH_H / 2 * PATCH_W;

  // Difference stage
  logic [PATCH_H-1:0][PATCH_W-1:0][7:0]   difference;
  logic [PARTIALS-1:0][8:0]               next_partial;
  logic [PARTIALS-1:0][8:0]               partial;
  logic [OFFSET_W-1:0]                    partial_offset;

  for (genvar patch_row = 0; patch_row < PATCH_H; patch_row++) begin : g_row
    for (genvar pixel = 0; pixel < PATCH_W; pixel++) begin : g_pixel
      logic [7:0] reference_pixel;
      logic [7:0] target_pixel;
      assign reference_pixel = reference_patch[patch_row][8 * pixel +: 8];
      assign target_pixel = target_patch[patch_row][8 * pixel +: 8];
      assign difference[patch_row][pixel] = (reference_pixel > target_pixel) ? reference_pixel - target_pixel : target_pixel - reference_pixel;
    end
  end

  for (genvar pair = 0; pair < PATCH_H / 2; pair++) begin : g_pair
    for (genvar pixel = 0; pixel < PATCH_W; pixel++) begin : g_pixel
      assign next_partial[pair * PATCH_W + pixel] = {1'b0, difference[2 * pair][pixel]} + {1'b0, difference[2 * pair + 1][pixel]};
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      partial <= next_partial;
      partial_offset <= align_offset;
    end
  end

  // Sum stage
  logic [COST_W-1:0] next_cost;

  always_comb begin
    next_cost = '0;
    for (int index = 0; index < PARTIALS; index++) begin
      next_cost = next_cost + COST_W'(partial[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      cost <= next_cost;
      cost_offset <= partial_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_valid <= 1'b0;
      cost_valid <= 1'b0;
    end
    else if (enable) begin
      partial_valid <= align_valid;
      cost_valid <= partial_valid;
    end
  end

endmodule
