// Candidate generator. Each enabled cycle of an issue slot takes one of the
// pixel's candidates (indices 0, 3, 4, 5, 6, 2, 1 in phases 0 to 6), saturates
// and clamps it to a legal offset, and registers the eight window bank
// addresses of its target patch with the align controls and the legal offset.
// Saturation and clamp fold into one clamp to the intersection of both ranges.
// The clamp compares, the target column and the target row are each one
// three-input add from the base and the displacement, so the stage is a single
// add deep before the bank address mux.
module pme_lane_candidate
  import pme_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  enable,
  input  logic [2:0]                            phase,
  input  logic [SLOT_PHASES-1:0]                phase_select,

  input  logic                                  issue_valid,
  input  logic                                  issue_first,
  input  logic                                  issue_first_row,
  input  logic [7:0]                            build_rx0,
  input  logic [5:0]                            build_ry0,
  input  logic [OFFSET_W-1:0]                   current_offset,
  input  logic [OFFSET_W-1:0]                   neighbour_offset,
  input  logic [OFFSET_W-1:0]                   best_offset,
  input  logic [35:0]                           hash,
  input  logic                                  decision,

  output logic [WINDOW_BANKS-1:0][7:0]          bank_address,
  output logic [2:0]                            bank_shift,
  output logic                                  bank_swap,
  output logic [1:0]                            bank_row_phase,
  output logic [OFFSET_W-1:0]                   bank_offset,
  output logic                                  bank_valid
);

  localparam int DX_HIGH = WINDOW_W - TILE_COLUMN - PATCH_W;
  localparam int TX_MAX = WINDOW_W - PATCH_W;
  localparam int TY_MAX = WINDOW_H - PATCH_H;

  // Per-pixel values, loaded at the end of the slot before
  logic [OFFSET_W-1:0] current;
  logic [8:0]          column_base;
  logic [8:0]          column_base8;
  logic signed [8:0]   dx_low;
  logic signed [8:0]   dx_high;
  logic [7:0]          tx_low;
  logic [7:0]          tx_high;
  logic [8:0]          tx8_low;
  logic [8:0]          tx8_high;
  logic [5:0]          ry0;
  logic [5:0]          ry0_4;
  logic signed [8:0]   dy_low;
  logic signed [8:0]   dy_high;

  logic [8:0]          next_column_base;
  logic signed [8:0]   next_dx_low;
  logic signed [8:0]   next_dx_high;
  logic [8:0]          next_tx_low;
  logic [8:0]          next_tx_high;

  always_comb begin
    next_column_base = {1'b0, build_rx0} + 9'(TILE_COLUMN);

    if (next_column_base > 9'd128) begin
      next_dx_low = -9'sd128;
      next_tx_low = next_column_base - 9'd128;
    end
    else begin
      next_dx_low = -signed'(next_column_base);
      next_tx_low = 9'd0;
    end

    if (build_rx0 < 8'(DX_HIGH - 127)) begin
      next_dx_high = 9'sd127;
      next_tx_high = next_column_base + 9'd127;
    end
    else begin
      next_dx_high = 9'(DX_HIGH) - {1'b0, build_rx0};
      next_tx_high = 9'(TX_MAX);
    end
  end

  always_ff @(posedge clk) begin
    if (enable && phase == 3'd6) begin
      current <= current_offset;
      column_base <= next_column_base;
      column_base8 <= next_column_base + 9'd8;
      dx_low <= next_dx_low;
      dx_high <= next_dx_high;
      tx_low <= next_tx_low[7:0];
      tx_high <= next_tx_high[7:0];
      tx8_low <= next_tx_low + 9'd8;
      tx8_high <= next_tx_high + 9'd8;
      ry0 <= build_ry0;
      ry0_4 <= build_ry0 + 6'd4;
      dy_low <= -signed'({3'b000, build_ry0});
      dy_high <= 9'(TY_MAX) - {3'b000, build_ry0};
    end
  end

  // Candidate select. The base of the next phase is chosen a cycle ahead, so
  // the stage sees a register for every base but the across-row neighbour,
  // which is valid only in phase 5. Loaded at the end of phase 5 from the
  // decision, the register is also the along-row register of phase 6.
  logic [OFFSET_W-1:0] base_ahead;
  logic [OFFSET_W-1:0] base;
  logic signed [5:0]   displacement_x;
  logic signed [5:0]   displacement_y;

  always_ff @(posedge clk) begin
    if (enable) begin
      if (phase_select[6]) begin
        base_ahead <= current_offset;
      end
      else if (phase_select[5]) begin
        base_ahead <= issue_first ? current : best_offset;
      end
      else begin
        base_ahead <= current;
      end
    end
  end

  assign base = (phase_select[5] && !issue_first_row) ? neighbour_offset : base_ahead;

  always_comb begin
    displacement_x = 6'sd0;
    displacement_y = 6'sd0;
    if (phase_select[1]) begin
      displacement_x = displacement_x | hash[5:0];
      displacement_y = displacement_y | hash[11:6];
    end
    if (phase_select[2]) begin
      displacement_x = displacement_x | 6'(signed'(hash[16:12]));
      displacement_y = displacement_y | 6'(signed'(hash[21:17]));
    end
    if (phase_select[3]) begin
      displacement_x = displacement_x | 6'(signed'(hash[25:22]));
      displacement_y = displacement_y | 6'(signed'(hash[29:26]));
    end
    if (phase_select[4]) begin
      displacement_x = displacement_x | 6'(signed'(hash[32:30]));
      displacement_y = displacement_y | 6'(signed'(hash[35:33]));
    end
  end

  // Full-width sums, and their clamps taken from the same operands
  logic signed [8:0] sum_x;
  logic signed [8:0] sum_y;
  logic signed [9:0] window_x;
  logic signed [9:0] window_x8;
  logic [5:0]        window_y;
  logic [5:0]        window_y4;
  logic signed [9:0] under_x;
  logic signed [9:0] over_x;
  logic signed [9:0] under_y;
  logic signed [9:0] over_y;
  logic              below_x;
  logic              above_x;
  logic              below_y;
  logic              above_y;
  logic [7:0]        dx;
  logic [7:0]        dy;
  logic [7:0]        tx0;
  logic [8:0]        tx8;
  logic [1:0]        ty0_phase;

  always_comb begin
    sum_x = 9'(signed'(base[7:0])) + 9'(displacement_x);
    sum_y = 9'(signed'(base[15:8])) + 9'(displacement_y);
    window_x = 10'(signed'(base[7:0])) + 10'(displacement_x) + 10'(signed'({1'b0, column_base}));
    window_x8 = 10'(signed'(base[7:0])) + 10'(displacement_x) + 10'(signed'({1'b0, column_base8}));
    window_y = 6'(base[13:8]) + 6'(displacement_y) + ry0;
    window_y4 = 6'(base[13:8]) + 6'(displacement_y) + ry0_4;

    under_x = 10'(signed'(base[7:0])) + 10'(displacement_x) - 10'(dx_low);
    over_x = 10'(dx_high) - 10'(signed'(base[7:0])) - 10'(displacement_x);
    under_y = 10'(signed'(base[15:8])) + 10'(displacement_y) - 10'(dy_low);
    over_y = 10'(dy_high) - 10'(signed'(base[15:8])) - 10'(displacement_y);
    below_x = under_x[9];
    above_x = over_x[9];
    below_y = under_y[9];
    above_y = over_y[9];

    if (below_x) begin
      dx = 8'(dx_low);
      tx0 = tx_low;
      tx8 = tx8_low;
    end
    else if (above_x) begin
      dx = 8'(dx_high);
      tx0 = tx_high;
      tx8 = tx8_high;
    end
    else begin
      dx = 8'(sum_x);
      tx0 = 8'(window_x);
      tx8 = 9'(window_x8);
    end

    if (below_y) begin
      dy = 8'(dy_low);
    end
    else if (above_y) begin
      dy = 8'(dy_high);
    end
    else begin
      dy = 8'(sum_y);
    end

    // Clamped rows start at 0 or 60, both in row phase 0
    ty0_phase = (below_y || above_y) ? 2'd0 : window_y[1:0];
  end

  // Bank addresses: row group of each row phase, word pair half of each parity
  logic [3:0]                   group [4];
  logic [WINDOW_BANKS-1:0][7:0] next_address;

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      if (below_y) begin
        group[pair] = 4'd0;
      end
      else if (above_y) begin
        group[pair] = 4'(TY_MAX / 4);
      end
      else begin
        group[pair] = (2'(pair) < window_y[1:0]) ? window_y4[5:2] : window_y[5:2];
      end
      next_address[2 * pair] = {group[pair], tx8[7:4]};
      next_address[2 * pair + 1] = {group[pair], tx0[7:4]};
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      bank_address <= next_address;
      bank_shift <= tx0[2:0];
      bank_swap <= tx0[3];
      bank_row_phase <= ty0_phase;
      bank_offset <= {dy, dx};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_valid <= 1'b0;
    end
    else if (enable) begin
      bank_valid <= issue_valid;
    end
  end

  // Enabled cycles since the last decision, for the along-row check
  logic [2:0] decision_age;

  always_ff @(posedge clk) begin
    if (reset) begin
      decision_age <= 3'd7;
    end
    else if (enable) begin
      if (decision) begin
        decision_age <= 3'd0;
      end
      else if (decision_age != 3'd7) begin
        decision_age <= decision_age + 3'd1;
      end
    end
  end

  // Random displacements in -R..R-1, legal targets, and the along-row loop
  logic signed [7:0] radius;
  logic signed [7:0] wide_displacement_x;
  logic signed [7:0] wide_displacement_y;

  assign radius = 8'sd64 >>> phase;
  assign wide_displacement_x = 8'(displacement_x);
  assign wide_displacement_y = 8'(displacement_y);

  // The state is random until the reset has acted, so nothing is judged before it
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
    else if (reset_seen && enable && issue_valid) begin
      if (phase >= 3'd1 && phase <= 3'd4) begin
        assert (wide_displacement_x >= -radius && wide_displacement_x < radius);
        assert (wide_displacement_y >= -radius && wide_displacement_y < radius);
      end
      assert (tx0 <= 8'(TX_MAX));
      assert (below_y || above_y || window_y <= 6'(TY_MAX));
      if (phase == 3'd6 && !issue_first) begin
        assert (decision_age == 3'd1);
      end
    end
  end

endmodule
