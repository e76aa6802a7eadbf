// Lane partition: boundary registers and the lane units
module pme_lane
  import pme_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                ctl_en,
  input  logic                ctl_start,
  input  logic [5:0]          ctl_row,
  input  logic                ctl_reverse,
  input  logic [3:0]          ctl_pass,
  input  logic [31:0]         ctl_key,
  input  logic                fill_valid,
  input  logic                fill_window,
  input  logic [5:0]          fill_row,
  input  logic [3:0]          fill_beat,
  input  logic                fill_commit,
  input  logic [127:0]        fill_data,
  input  logic [OFFSET_W-1:0] cur_offset,
  input  logic [OFFSET_W-1:0] nbr_offset,
  output logic                win_valid,
  output logic [OFFSET_W-1:0] win_offset,
  output logic                sts_busy,
  input  logic                scan_en,
  input  logic [2:0]          scan_in,
  output logic [2:0]          scan_out
);

  // Input registers
  logic                rst_q;
  logic                ctl_en_q;
  logic                ctl_start_q;
  logic [5:0]          ctl_row_q;
  logic                ctl_reverse_q;
  logic [3:0]          ctl_pass_q;
  logic [31:0]         ctl_key_q;
  logic                fill_valid_q;
  logic                fill_window_q;
  logic [5:0]          fill_row_q;
  logic [3:0]          fill_beat_q;
  logic                fill_commit_q;
  logic [127:0]        fill_data_q;
  logic [OFFSET_W-1:0] cur_offset_q;
  logic [OFFSET_W-1:0] nbr_offset_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      ctl_en_q <= 1'b0;
      ctl_start_q <= 1'b0;
      fill_valid_q <= 1'b0;
    end
    else begin
      ctl_en_q <= ctl_en;
      ctl_start_q <= ctl_start;
      fill_valid_q <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    ctl_row_q <= ctl_row;
    ctl_reverse_q <= ctl_reverse;
    ctl_pass_q <= ctl_pass;
    ctl_key_q <= ctl_key;
    fill_window_q <= fill_window;
    fill_row_q <= fill_row;
    fill_beat_q <= fill_beat;
    fill_commit_q <= fill_commit;
    fill_data_q <= fill_data;
    cur_offset_q <= cur_offset;
    nbr_offset_q <= nbr_offset;
  end

  // Slot sequencer
  logic [2:0] phase;
  logic [SLOT_PHASES-1:0] phase_select;
  logic       begin_row;
  logic [7:0] plan_x;
  logic [5:0] plan_row;
  logic       build_valid;
  logic       build_first;
  logic       build_moved;
  logic [7:0] build_rx0;
  logic [5:0] build_ry0;
  logic [5:0] row;
  logic       reverse;
  logic       issue_valid;
  logic       issue_first;
  logic       issue_first_row;

  pme_lane_sequencer u_sequencer (
    .clk             (clk),
    .reset           (rst_q),
    .enable          (ctl_en_q),
    .start           (ctl_start_q),
    .start_row       (ctl_row_q),
    .start_reverse   (ctl_reverse_q),
    .phase           (phase),
    .phase_select    (phase_select),
    .begin_row       (begin_row),
    .plan_x          (plan_x),
    .plan_row        (plan_row),
    .build_valid     (build_valid),
    .build_first     (build_first),
    .build_moved     (build_moved),
    .build_rx0       (build_rx0),
    .build_ry0       (build_ry0),
    .row             (row),
    .reverse         (reverse),
    .issue_valid     (issue_valid),
    .issue_first     (issue_first),
    .issue_first_row (issue_first_row)
  );

  // Hash
  logic [35:0] hash;

  pme_lane_hash u_hash (
    .clk         (clk),
    .enable      (ctl_en_q),
    .phase       (phase),
    .begin_row   (begin_row),
    .plan_x      (plan_x),
    .plan_row    (plan_row),
    .key         (ctl_key_q),
    .pass_number (ctl_pass_q),
    .hash        (hash)
  );

  // Candidate generator
  logic [OFFSET_W-1:0]          best_offset;
  logic                         decision;
  logic [WINDOW_BANKS-1:0][7:0] bank_address;
  logic [2:0]                   bank_shift;
  logic                         bank_swap;
  logic [1:0]                   bank_row_phase;
  logic [OFFSET_W-1:0]          bank_offset;
  logic                         bank_valid;

  pme_lane_candidate u_candidate (
    .clk              (clk),
    .reset            (rst_q),
    .enable           (ctl_en_q),
    .phase            (phase),
    .phase_select     (phase_select),
    .issue_valid      (issue_valid),
    .issue_first      (issue_first),
    .issue_first_row  (issue_first_row),
    .build_rx0        (build_rx0),
    .build_ry0        (build_ry0),
    .current_offset   (cur_offset_q),
    .neighbour_offset (nbr_offset_q),
    .best_offset      (best_offset),
    .hash             (hash),
    .decision         (decision),
    .bank_address     (bank_address),
    .bank_shift       (bank_shift),
    .bank_swap        (bank_swap),
    .bank_row_phase   (bank_row_phase),
    .bank_offset      (bank_offset),
    .bank_valid       (bank_valid)
  );

  // Window memory
  logic [WINDOW_BANKS-1:0][63:0] read_data;
  logic [2:0]                    read_shift;
  logic                          read_swap;
  logic [1:0]                    read_row_phase;
  logic [OFFSET_W-1:0]           read_offset;
  logic                          read_valid;

  pme_lane_window u_window (
    .clk            (clk),
    .reset          (rst_q),
    .enable         (ctl_en_q),
    .fill_valid     (fill_valid_q),
    .fill_window    (fill_window_q),
    .fill_row       (fill_row_q),
    .fill_beat      (fill_beat_q),
    .fill_data      (fill_data_q),
    .bank_address   (bank_address),
    .bank_shift     (bank_shift),
    .bank_swap      (bank_swap),
    .bank_row_phase (bank_row_phase),
    .bank_offset    (bank_offset),
    .bank_valid     (bank_valid),
    .read_data      (read_data),
    .read_shift     (read_shift),
    .read_swap      (read_swap),
    .read_row_phase (read_row_phase),
    .read_offset    (read_offset),
    .read_valid     (read_valid)
  );

  // Align
  logic [PATCH_H-1:0][8*PATCH_W-1:0] target_patch;
  logic [OFFSET_W-1:0]               align_offset;
  logic                              align_valid;

  pme_lane_align u_align (
    .clk            (clk),
    .reset          (rst_q),
    .enable         (ctl_en_q),
    .read_data      (read_data),
    .read_shift     (read_shift),
    .read_swap      (read_swap),
    .read_row_phase (read_row_phase),
    .read_offset    (read_offset),
    .read_valid     (read_valid),
    .target_patch   (target_patch),
    .align_offset   (align_offset),
    .align_valid    (align_valid)
  );

  // Reference memory and patch
  logic [PATCH_H-1:0][8*PATCH_W-1:0] reference_patch;

  pme_lane_reference u_reference (
    .clk             (clk),
    .reset           (rst_q),
    .enable          (ctl_en_q),
    .phase           (phase),
    .build_valid     (build_valid),
    .build_first     (build_first),
    .build_moved     (build_moved),
    .build_rx0       (build_rx0),
    .row             (row),
    .reverse         (reverse),
    .fill_valid      (fill_valid_q),
    .fill_window     (fill_window_q),
    .fill_row        (fill_row_q),
    .fill_beat       (fill_beat_q),
    .fill_commit     (fill_commit_q),
    .fill_data       (fill_data_q),
    .reference_patch (reference_patch)
  );

  // SAD
  logic                partial_valid;
  logic [COST_W-1:0]   cost;
  logic [OFFSET_W-1:0] cost_offset;
  logic                cost_valid;

  pme_lane_sad u_sad (
    .clk             (clk),
    .reset           (rst_q),
    .enable          (ctl_en_q),
    .reference_patch (reference_patch),
    .target_patch    (target_patch),
    .align_offset    (align_offset),
    .align_valid     (align_valid),
    .partial_valid   (partial_valid),
    .cost            (cost),
    .cost_offset     (cost_offset),
    .cost_valid      (cost_valid)
  );

  // Select
  logic                best_valid;

  pme_lane_select u_select (
    .clk         (clk),
    .reset       (rst_q),
    .enable      (ctl_en_q),
    .phase       (phase),
    .cost        (cost),
    .cost_offset (cost_offset),
    .cost_valid  (cost_valid),
    .best_offset (best_offset),
    .best_valid  (best_valid),
    .decision    (decision)
  );

  // Winner output
  pme_lane_winner u_winner (
    .clk          (clk),
    .reset        (rst_q),
    .enable       (ctl_en_q),
    .phase        (phase),
    .best_offset  (best_offset),
    .best_valid   (best_valid),
    .activity     ({ctl_start_q, build_valid, issue_valid, bank_valid, read_valid, align_valid, partial_valid, cost_valid, best_valid}),
    .win_valid    (win_valid),
    .win_offset   (win_offset),
    .busy         (sts_busy)
  );

  // Scan chains are stitched in the flow
  assign scan_out = 3'b000;

endmodule
