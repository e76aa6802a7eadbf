// Align stage. For each row phase the two words of the bank pair are put in
// window order (w0, then w0 + 1) and the patch's W pixels are taken from
// pixel tx0 mod 8 on. The four row phases are then rotated into patch row
// order, starting at ty0 mod 4.
module pme_lane_align
  import pme_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 enable,

  input  logic [WINDOW_BANKS-1:0][63:0]        read_data,
  input  logic [2:0]                           read_shift,
  input  logic                                 read_swap,
  input  logic [1:0]                           read_row_phase,
  input  logic [OFFSET_W-1:0]                  read_offset,
  input  logic                                 read_valid,

  output logic [PATCH_H-1:0][8*PATCH_W-1:0]    target_patch,
  output logic [OFFSET_W-1:0]                  align_offset,
  output logic                                 align_valid
);

  logic [127:0]             pair_words [4];
  logic [8*PATCH_W-1:0]     pair_pixels [4];
  logic [PATCH_H-1:0][8*PATCH_W-1:0] next_patch;

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      if (read_swap) begin
        pair_words[pair] = {read_data[2 * pair], read_data[2 * pair + 1]};
      end
      else begin
        pair_words[pair] = {read_data[2 * pair + 1], read_data[2 * pair]};
      end
      pair_pixels[pair] = pair_words[pair][8 * read_shift +: 8 * PATCH_W];
    end

    for (int patch_row = 0; patch_row < PATCH_H; patch_row++) begin
      next_patch[patch_row] = pair_pixels[2'(read_row_phase + 2'(patch_row))];
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      target_patch <= next_patch;
      align_offset <= read_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      align_valid <= 1'b0;
    end
    else if (enable) begin
      align_valid <= read_valid;
    end
  end

endmodule
