// Tile sequencer: window fill, the passes and the readout. A pass counts global
// slots -1 to 3077 of seven phases and starts lane k's row of band b in slot
// 2k - 1 + 192b. The slot enable is cleared only in phase 0, while a lane would
// start a row before its reference rows are in or lacks the offsets of its
// coming pixel, or a write-back is pending. After the last slot the enable
// stays set until the lanes are empty, and the pass ends once every field
// write has landed.
module pme_top_sequencer
  import pme_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  // Tile control
  input  logic            tile_start,
  input  logic            busy,
  input  logic [3:0]      passes,
  input  logic [31:0]     key,

  // Unit status
  input  logic            window_done,
  input  logic [6:0]      rows_written,
  input  logic [3:0]      cur_ready,
  input  logic            nbr_ready,
  input  logic            writeback_pending,
  input  logic            winners_all,
  input  logic            writes_landed,
  input  logic [3:0]      lane_busy,
  input  logic [3:0]      lane_win_valid,

  // Lane control registers
  output logic            ctl_en,
  output logic [3:0]      ctl_start,
  output logic [3:0][5:0] ctl_row,
  output logic            ctl_reverse,
  output logic [3:0]      ctl_reverse_lane,
  output logic [3:0]      ctl_pass,
  output logic [3:0][31:0] ctl_key_lane,

  // Unit control
  output logic            lane_enable,
  output logic [2:0]      phase,
  output logic            pass_start,
  output logic            first_pass,
  output logic [6:0]      accept_limit,
  output logic [3:0]      cur_consume,
  output logic            nbr_consume,
  output logic            readout_start,
  output logic            first_issue
);

  localparam int BAND_SLOTS = TILE_W;
  localparam logic [2:0] LAST_PHASE = 3'(SLOT_PHASES - 1);

  typedef enum logic [2:0] {
    IDLE,
    WINDOW,
    SETUP,
    RUN,
    FLUSH,
    READOUT
  } mode_t;

  mode_t mode_q;

  // First reference row position that a lane on row position q reads. The
  // patch covers one row above and two below the pixel, which in position
  // order is one back and two ahead forward, and two back and one ahead in
  // reverse, clamped to the tile.
  function automatic logic [6:0] first_needed(input logic [6:0] position, input logic reverse);
    logic [6:0] back;
    back = reverse ? 7'd2 : 7'd1;
    if (position <= back) begin
      return 7'd0;
    end
    else if (position - back >= 7'(TILE_H - PATCH_H)) begin
      return 7'(TILE_H - PATCH_H);
    end
    else begin
      return position - back;
    end
  endfunction

  // Slot position: global slot + 1 = 192 * band + slot, phase 0 to 6
  logic [4:0] band_q;
  logic [7:0] slot_q;
  logic [2:0] phase_q;
  logic [4:0] next_band;
  logic [7:0] next_slot;

  always_comb begin
    if (slot_q == 8'(BAND_SLOTS - 1)) begin
      next_band = band_q + 5'd1;
      next_slot = 8'd0;
    end
    else begin
      next_band = band_q;
      next_slot = slot_q + 8'd1;
    end
  end

  // Flags of the coming slot, registered with it, in global slot + 1. Lane k
  // starts a row at slot 2k of a band, takes the current offset of its coming
  // pixel in phase 6 of every slot from 2k to 2k + 3071, and lane 0 takes a
  // neighbour in phase 5 of its pixel slots 1 to 3072. Band 16 is the tail:
  // lane k's last pixel is at slot 2k, after which it reads no reference row.
  logic       setup;
  logic [4:0] flag_band;
  logic [7:0] flag_slot;
  logic       flag_early;
  logic       flag_late;
  logic       flag_step;

  logic       start_q;
  logic       finish_q;
  logic [3:0] cur_window_q;
  logic       nbr_window_q;
  logic       drain_q;
  logic       issue_q;
  logic [6:0] rows_needed_q;

  logic       next_start;
  logic       next_finish;
  logic [3:0] next_cur_window;
  logic       next_nbr_window;
  logic       next_drain;
  logic       next_issue;
  logic [6:0] next_rows_needed;

  assign setup = mode_q == SETUP;
  assign flag_band = setup ? 5'd0 : next_band;
  assign flag_slot = setup ? 8'd0 : next_slot;
  assign flag_early = flag_band == 5'd0;
  assign flag_late = flag_band == 5'd16;
  assign flag_step = flag_slot < 8'(2 * LANES) && !flag_slot[0];

  always_comb begin
    next_start = !flag_band[4] && flag_step;
    next_finish = flag_late && flag_step;
    for (int k = 0; k < LANES; k++) begin
      next_cur_window[k] = (!flag_early || flag_slot >= 8'(2 * k)) && !flag_band[4];
      if (flag_late) begin
        next_cur_window[k] = flag_slot < 8'(2 * k);
      end
    end
    next_nbr_window = (!flag_early || flag_slot != 8'd0) && (!flag_band[4] || (flag_late && flag_slot == 8'd0));
    next_drain = flag_band[4] && !(flag_late && flag_slot <= 8'(2 * (LANES - 1)));
    next_issue = flag_early && flag_slot == 8'd1;
    next_rows_needed = first_needed({1'b0, flag_band[3:0], flag_slot[2:1]}, ctl_reverse) + 7'(PATCH_H);
  end

  // Enable. The lanes' busy and winner flags come through the boundary
  // registers a cycle late. In the drain the last of them falls in our phase
  // 3, so the late copies are clear by phase 4, ahead of the phase 0 check
  // that ends the pass.
  logic running;
  logic lanes_empty;
  logic stall;
  logic pass_done;
  logic enable;

  assign running = mode_q == RUN;
  assign lanes_empty = winners_all && lane_busy == 4'd0 && lane_win_valid == 4'd0;
  assign stall = (start_q && rows_written < rows_needed_q) || (cur_window_q & ~cur_ready) != 4'd0 || (nbr_window_q && !nbr_ready) || writeback_pending;
  assign pass_done = running && phase_q == 3'd0 && drain_q && lanes_empty;
  assign enable = running && !(phase_q == 3'd0 && (stall || pass_done));

  always_ff @(posedge clk) begin
    if (rst || setup) begin
      phase_q <= 3'd0;
      band_q <= 5'd0;
      slot_q <= 8'd0;
    end
    else if (enable) begin
      if (phase_q == LAST_PHASE) begin
        phase_q <= 3'd0;
        band_q <= next_band;
        slot_q <= next_slot;
      end
      else begin
        phase_q <= phase_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b0;
      finish_q <= 1'b0;
      cur_window_q <= 4'd0;
      nbr_window_q <= 1'b0;
      drain_q <= 1'b0;
      issue_q <= 1'b0;
      rows_needed_q <= 7'd0;
    end
    else if (setup || (enable && phase_q == LAST_PHASE)) begin
      start_q <= next_start;
      finish_q <= next_finish;
      cur_window_q <= next_cur_window;
      nbr_window_q <= next_nbr_window;
      drain_q <= next_drain;
      issue_q <= next_issue;
      rows_needed_q <= next_rows_needed;
    end
  end

  assign phase = phase_q;

  // Reference acceptance window. Rows start in position order, so after s
  // starts the oldest row still in use is s - 4; a new row may overwrite the
  // slot of the row ten positions back once every lane has left it. The
  // limit is raised a cycle after a start, which only delays a beat.
  logic       row_start;
  logic [6:0] starts_q;
  logic [6:0] starts_next;
  logic [6:0] oldest;

  assign row_start = enable && phase_q == 3'd0 && (start_q || finish_q);
  assign starts_next = setup ? 7'd0 : starts_q + 7'(row_start);
  assign oldest = starts_next >= 7'(LANES) ? starts_next - 7'(LANES) : 7'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      starts_q <= 7'd0;
      accept_limit <= 7'(REFERENCE_SLOTS - 1);
    end
    else begin
      starts_q <= starts_next;
      accept_limit <= first_needed(oldest, ctl_reverse) + 7'(REFERENCE_SLOTS - 1);
    end
  end

  // Lane control. The lanes see these registers two cycles later, in step
  // with ctl_en, so the phase that a lane sees with a value is the phase that
  // the sequencer had when it set it.
  logic       lane_start;
  logic [1:0] start_lane;
  logic [5:0] start_row;

  assign lane_start = enable && phase_q == 3'd0 && start_q;
  assign start_lane = slot_q[2:1];
  assign start_row = ctl_reverse ? ~{band_q[3:0], start_lane} : {band_q[3:0], start_lane};

  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_en <= 1'b0;
      lane_enable <= 1'b0;
      ctl_start <= 4'd0;
    end
    else begin
      ctl_en <= enable;
      lane_enable <= ctl_en;
      for (int k = 0; k < LANES; k++) begin
        ctl_start[k] <= lane_start && start_lane == 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (rst) begin
        ctl_row[k] <= 6'd0;
      end
      else if (lane_start && start_lane == 2'(k)) begin
        ctl_row[k] <= start_row;
      end
    end
  end

  // Passes. The pass number and direction change on entry to SETUP, so the
  // strip units see the new pass with pass_start.
  logic [3:0] pass_last_q;
  logic       last_pass;
  logic       next_window;
  logic       next_pass;

  assign last_pass = ctl_pass == pass_last_q;
  assign next_window = mode_q == WINDOW && window_done;
  assign next_pass = mode_q == FLUSH && writes_landed && !last_pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_last_q <= 4'd0;
      ctl_pass <= 4'd0;
      ctl_reverse <= 1'b0;
    end
    else if (tile_start) begin
      pass_last_q <= passes;
    end
    else if (next_window) begin
      ctl_pass <= 4'd0;
      ctl_reverse <= 1'b0;
    end
    else if (next_pass) begin
      ctl_pass <= ctl_pass + 4'd1;
      ctl_reverse <= !ctl_reverse;
    end
  end

  // Each lane's ctl_reverse comes from a copy of its own, set and toggled with
  // ctl_reverse, so that the lane input is not driven through the repeater tree of
  // the strip units' many loads. Each copy toggles on its own output, so synthesis
  // keeps the four.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (rst) begin
        ctl_reverse_lane[lane] <= 1'b0;
      end
      else if (tile_start) begin
        ctl_reverse_lane[lane] <= ctl_reverse_lane[lane];
      end
      else if (next_window) begin
        ctl_reverse_lane[lane] <= 1'b0;
      end
      else if (next_pass) begin
        ctl_reverse_lane[lane] <= !ctl_reverse_lane[lane];
      end
    end
  end

  // Each lane's ctl_key comes from a copy of its own, loaded at the tile start,
  // so that each copy can stand by its lane rather than one register driving
  // all four across the die. The copies are equal by construction; synthesis
  // keeps them apart because the flow marks registers named *_lane as kept.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (rst) begin
        ctl_key_lane[lane] <= 32'd0;
      end
      else if (tile_start) begin
        ctl_key_lane[lane] <= key;
      end
    end
  end

  // Mode
  always_ff @(posedge clk) begin
    if (rst) begin
      mode_q <= IDLE;
    end
    else if (tile_start) begin
      mode_q <= WINDOW;
    end
    else begin
      case (mode_q)
        WINDOW: begin
          if (window_done) begin
            mode_q <= SETUP;
          end
        end
        SETUP: begin
          mode_q <= RUN;
        end
        RUN: begin
          if (pass_done) begin
            mode_q <= FLUSH;
          end
        end
        FLUSH: begin
          if (writes_landed && last_pass) begin
            mode_q <= READOUT;
          end
          else if (writes_landed) begin
            mode_q <= SETUP;
          end
        end
        READOUT: begin
          if (!busy) begin
            mode_q <= IDLE;
          end
        end
        default: begin
          mode_q <= IDLE;
        end
      endcase
    end
  end

  assign pass_start = setup;
  assign first_pass = ctl_pass == 4'd0;
  assign cur_consume = (running && phase_q == LAST_PHASE) ? cur_window_q : 4'd0;
  assign nbr_consume = running && phase_q == 3'd5 && nbr_window_q;

  // Pulses: readout start, and the lanes' first candidate issue of a pass,
  // delayed to the cycle in which the lanes see it
  logic issue_seen_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      readout_start <= 1'b0;
      issue_seen_q <= 1'b0;
      first_issue <= 1'b0;
    end
    else begin
      readout_start <= mode_q == FLUSH && writes_landed && last_pass;
      issue_seen_q <= enable && phase_q == 3'd0 && issue_q;
      first_issue <= issue_seen_q;
    end
  end

  // The enable falls only in phase 0, and a row starts only with its reference rows in
  always @(posedge clk) begin
    if (!rst) begin
      assert (!running || enable || phase_q == 3'd0);
      assert (!lane_start || rows_written >= rows_needed_q);
    end
  end

  // The lanes' copies always hold the strip's ctl_reverse
  always @(posedge clk) begin
    if (!rst) begin
      assert (ctl_reverse_lane == {4{ctl_reverse}});
      assert (ctl_key_lane == {4{ctl_key_lane[0]}});
    end
  end

endmodule
