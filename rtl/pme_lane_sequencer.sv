// Slot sequencer. A slot is seven enabled cycles, phases 0 to 6. In each slot
// one pixel is issued (its seven candidates) while the next pixel of the row
// is built (reference patch and hash). A start in phase 0 turns the slot into
// the build slot of a new row, and the row then advances one pixel a slot.
module pme_lane_sequencer
  import pme_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       enable,
  input  logic       start,
  input  logic [5:0] start_row,
  input  logic       start_reverse,

  output logic [2:0] phase,
  output logic [SLOT_PHASES-1:0] phase_select,
  output logic       begin_row,

  // Pixel whose hash starts in this phase 0
  output logic [7:0] plan_x,
  output logic [5:0] plan_row,

  // Pixel being built
  output logic       build_valid,
  output logic       build_first,
  output logic       build_moved,
  output logic [7:0] build_rx0,
  output logic [5:0] build_ry0,
  output logic [5:0] row,
  output logic       reverse,

  // Pixel being issued
  output logic       issue_valid,
  output logic       issue_first,
  output logic       issue_first_row
);

  localparam int RX0_MAX = TILE_W - PATCH_W;
  localparam int RY0_MAX = TILE_H - PATCH_H;
  localparam logic [7:0] LAST_X = 8'(TILE_W - 1);
  localparam logic [5:0] LAST_Y = 6'(TILE_H - 1);

  logic [7:0] build_x;
  logic       build_last;
  logic       slot_end;
  logic [7:0] first_x;
  logic [7:0] next_rx0;
  logic       next_moved;
  logic [5:0] next_ry0;

  assign begin_row = enable && start;
  assign slot_end = enable && (phase == 3'd6);
  assign build_last = reverse ? (build_x == 8'd0) : (build_x == LAST_X);
  assign first_x = start_reverse ? LAST_X : 8'd0;

  assign plan_x = begin_row ? first_x : build_x;
  assign plan_row = begin_row ? start_row : row;

  // Phase, resynchronised by a start
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 3'd0;
    end
    else if (begin_row) begin
      phase <= 3'd1;
    end
    else if (slot_end) begin
      phase <= 3'd0;
    end
    else if (enable) begin
      phase <= phase + 3'd1;
    end
  end

  // The same phase one-hot, for the candidate select
  always_ff @(posedge clk) begin
    if (reset) begin
      phase_select <= SLOT_PHASES'(1);
    end
    else if (begin_row) begin
      phase_select <= SLOT_PHASES'(2);
    end
    else if (slot_end) begin
      phase_select <= SLOT_PHASES'(1);
    end
    else if (enable) begin
      phase_select <= phase_select << 1;
    end
  end

  // Valid bits and pixel counter
  always_ff @(posedge clk) begin
    if (reset) begin
      build_valid <= 1'b0;
      issue_valid <= 1'b0;
      build_x <= 8'd0;
    end
    else begin
      if (begin_row) begin
        build_valid <= 1'b1;
        build_x <= first_x;
      end
      else if (slot_end && build_valid) begin
        build_valid <= !build_last;
        build_x <= reverse ? build_x - 8'd1 : build_x + 8'd1;
      end
      if (slot_end) begin
        issue_valid <= build_valid;
      end
    end
  end

  // Row of the pixel being built
  always_ff @(posedge clk) begin
    if (begin_row) begin
      row <= start_row;
      reverse <= start_reverse;
      build_first <= 1'b1;
    end
    else if (slot_end) begin
      build_first <= 1'b0;
    end
  end

  // Patch origin, and whether it moves from the previous pixel's
  always_comb begin
    if (build_x < 8'(PATCH_HALF)) begin
      next_rx0 = 8'd0;
    end
    else if (build_x > 8'(RX0_MAX + PATCH_HALF)) begin
      next_rx0 = 8'(RX0_MAX);
    end
    else begin
      next_rx0 = build_x - 8'(PATCH_HALF);
    end

    if (reverse) begin
      next_moved = (build_x >= 8'(PATCH_HALF)) && (build_x <= 8'(RX0_MAX + PATCH_HALF - 1));
    end
    else begin
      next_moved = (build_x >= 8'(PATCH_HALF + 1)) && (build_x <= 8'(RX0_MAX + PATCH_HALF));
    end

    if (row == 6'd0) begin
      next_ry0 = 6'd0;
    end
    else if (row > 6'(RY0_MAX + 1)) begin
      next_ry0 = 6'(RY0_MAX);
    end
    else begin
      next_ry0 = row - 6'd1;
    end
  end

  // Registered a cycle after the pixel changes, ready from phase 2
  always_ff @(posedge clk) begin
    if (enable) begin
      build_rx0 <= next_rx0;
      build_moved <= next_moved && !build_first;
      build_ry0 <= next_ry0;
    end
  end

  // Issue slot flags
  always_ff @(posedge clk) begin
    if (slot_end) begin
      issue_first <= build_first;
      issue_first_row <= reverse ? (row == LAST_Y) : (row == 6'd0);
    end
  end

  // Within a row stalls only repeat phase 0, and a row starts only after the previous one is built.
  // The state is random until the reset has acted, so nothing is judged before it.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
    else if (reset_seen) begin
      assert (enable || phase == 3'd0 || !(build_valid || issue_valid));
      assert (!begin_row || !build_valid);
      assert (!begin_row || phase == 3'd0 || !issue_valid);
    end
  end

endmodule
