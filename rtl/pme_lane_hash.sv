// Pixel hash. The lookup2 mix of (0x9e3779b9 + x, 0x9e3779b9 + y, key + pass)
// is run for the next pixel one round a cycle: round 1 in phase 0 of the slot
// before the pixel's own, rounds 2 to 7 in phases 1 to 6. Rounds 8 and 9 finish
// in phases 0 and 1 of the pixel's slot on a separate datapath, while the main
// one starts the following pixel, and H = {b[3:0], c} is registered in two
// parts: H[11:0] at the end of phase 0 for candidate 3, the rest at the end of
// phase 1 for candidates 4 to 6.
module pme_lane_hash (
  input  logic        clk,
  input  logic        enable,
  input  logic [2:0]  phase,
  input  logic        begin_row,
  input  logic [7:0]  plan_x,
  input  logic [5:0]  plan_row,
  input  logic [31:0] key,
  input  logic [3:0]  pass_number,
  output logic [35:0] hash
);

  localparam logic [31:0] GOLDEN = 32'h9e3779b9;

  // Each round computes x = (x - y - z) ^ shift(z) on a rotating assignment of
  // a, b and c, so the state is kept as (y, z) and the difference x - y, which
  // is taken a cycle early from the previous round's y and z. A round is then
  // one subtraction deep.
  logic [31:0] state_y;
  logic [31:0] state_z;
  logic [31:0] state_xy;

  // Round 1 from the pixel's inputs: the two golden ratios cancel in a - b
  logic        first_cycle;
  logic [31:0] key_pass;
  logic [31:0] first_round;
  logic [31:0] first_xy;

  assign first_cycle = enable && (begin_row || phase == 3'd0);
  assign key_pass = key + {28'd0, pass_number};
  assign first_round = ({24'd0, plan_x} - {26'd0, plan_row} - {28'd0, pass_number} - key) ^ (key_pass >> 13);
  assign first_xy = GOLDEN + {26'd0, plan_row} - {28'd0, pass_number} - key;

  // Rounds 2 to 7
  logic [31:0] round_shift;
  logic [31:0] round;

  always_comb begin
    case (phase)
      3'd1: round_shift = state_z << 8;
      3'd2: round_shift = state_z >> 13;
      3'd3: round_shift = state_z >> 12;
      3'd4: round_shift = state_z << 16;
      3'd5: round_shift = state_z >> 5;
      default: round_shift = state_z >> 3;
    endcase
    round = (state_xy - state_z) ^ round_shift;
  end

  always_ff @(posedge clk) begin
    if (first_cycle) begin
      state_y <= key_pass;
      state_z <= first_round;
      state_xy <= first_xy;
    end
    else if (enable) begin
      state_y <= state_z;
      state_z <= round;
      state_xy <= state_y - state_z;
    end
  end

  // Rounds 8 and 9, from the state after round 7 (c in y, a in z, b - c)
  logic [31:0] round_8;
  logic [31:0] difference_ca;
  logic [11:0] round_9_low;
  logic [31:0] finish_b;
  logic [31:0] finish_ca;
  logic [31:0] round_9;
  logic [15:0] hash_early;
  logic [19:0] hash_late;

  assign round_8 = (state_xy - state_z) ^ (state_z << 10);
  assign difference_ca = state_y - state_z;
  assign round_9_low = (difference_ca[11:0] - round_8[11:0]) ^ round_8[26:15];
  assign round_9 = (finish_ca - finish_b) ^ (finish_b >> 15);

  always_ff @(posedge clk) begin
    if (first_cycle) begin
      finish_b <= round_8;
      finish_ca <= difference_ca;
      hash_early <= {round_8[3:0], round_9_low};
    end
  end

  always_ff @(posedge clk) begin
    if (enable && phase == 3'd1) begin
      hash_late <= round_9[31:12];
    end
  end

  assign hash = {hash_early[15:12], hash_late, hash_early[11:0]};

endmodule
