// Reference memory and patch. One fakeram7_64x256 holds ten reference row
// slots of six 256-bit words, word w of slot s at address 6 * s + w. While the
// next pixel is built, one word is read for each of its four patch rows at the
// end of phases 3 to 6, and the new column (or, for a row's first pixel, the
// whole patch row) enters the built patch in the following cycle. The built
// patch moves to the difference stage at the end of phase 2 of its own slot.
module pme_lane_reference
  import pme_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              enable,
  input  logic [2:0]                        phase,

  input  logic                              build_valid,
  input  logic                              build_first,
  input  logic                              build_moved,
  input  logic [7:0]                        build_rx0,
  input  logic [5:0]                        row,
  input  logic                              reverse,

  input  logic                              fill_valid,
  input  logic                              fill_window,
  input  logic [5:0]                        fill_row,
  input  logic [3:0]                        fill_beat,
  input  logic                              fill_commit,
  input  logic [127:0]                      fill_data,

  output logic [PATCH_H-1:0][8*PATCH_W-1:0] reference_patch
);

  localparam int RY0_MAX = TILE_H - PATCH_H;
  localparam int PATCH_BITS = 8 * PATCH_W;

  // Row slot of each patch row, from the row's position in the pass
  logic [5:0] ry0;
  logic [PATCH_H-1:0][5:0] slot_base;
  logic [PATCH_H-1:0][5:0] next_slot_base;
  logic [5:0] position [PATCH_H];
  logic [5:0] position_mod [PATCH_H];

  always_comb begin
    if (row == 6'd0) begin
      ry0 = 6'd0;
    end
    else if (row > 6'(RY0_MAX + 1)) begin
      ry0 = 6'(RY0_MAX);
    end
    else begin
      ry0 = row - 6'd1;
    end

    for (int patch_row = 0; patch_row < PATCH_H; patch_row++) begin
      position[patch_row] = ry0 + 6'(patch_row);
      if (reverse) begin
        position[patch_row] = ~position[patch_row];
      end
      position_mod[patch_row] = position[patch_row];
      if (position_mod[patch_row] >= 6'd40) begin
        position_mod[patch_row] = position_mod[patch_row] - 6'd40;
      end
      if (position_mod[patch_row] >= 6'd20) begin
        position_mod[patch_row] = position_mod[patch_row] - 6'd20;
      end
      if (position_mod[patch_row] >= 6'd10) begin
        position_mod[patch_row] = position_mod[patch_row] - 6'd10;
      end
      next_slot_base[patch_row] = 6'(REFERENCE_WORDS) * position_mod[patch_row];
    end
  end

  // Ready from phase 2 of a build slot
  always_ff @(posedge clk) begin
    if (enable) begin
      slot_base <= next_slot_base;
    end
  end

  // Read plan: one word a patch row, addressed in phases 2 to 5
  logic       read_phase;
  logic       read_needed;
  logic [1:0] read_index;
  logic [7:0] column;
  logic [2:0] word;

  assign read_phase = enable && (phase >= 3'd2) && (phase <= 3'd5);
  assign read_needed = build_valid && (build_first || build_moved);
  assign read_index = 2'(phase - 3'd2);
  assign column = reverse ? build_rx0 : build_rx0 + 8'(PATCH_W - 1);

  always_comb begin
    if (build_first) begin
      word = reverse ? 3'(REFERENCE_WORDS - 1) : 3'd0;
    end
    else begin
      word = column[7:5];
    end
  end

  logic       read_request;
  logic [5:0] read_address;
  logic [1:0] read_row;
  logic       read_first;
  logic       read_reverse;
  logic [4:0] read_byte;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_request <= 1'b0;
    end
    else begin
      read_request <= read_phase && read_needed;
    end
  end

  always_ff @(posedge clk) begin
    if (read_phase && read_needed) begin
      read_address <= slot_base[read_index] + 6'(word);
      read_row <= read_index;
      read_first <= build_first;
      read_reverse <= reverse;
      read_byte <= column[4:0];
    end
  end

  // Write of a completed word, from the held first beat of its pair
  logic         reference_beat;
  logic         reference_write;
  logic [127:0] held_beat;
  logic [5:0]   write_address;
  logic [255:0] write_data;

  assign reference_beat = fill_valid && !fill_window;
  assign reference_write = reference_beat && fill_commit;
  assign write_address = 6'(REFERENCE_WORDS) * fill_row + 6'(fill_beat[3:1]);
  assign write_data = fill_beat[0] ? {fill_data, held_beat} : {held_beat, fill_data};

  always_ff @(posedge clk) begin
    if (reference_beat && !fill_commit) begin
      held_beat <= fill_data;
    end
  end

  // Macro
  logic [255:0] macro_data;

  pme_sram_64x256 u_ref (
    .clk          (clk),
    .chip_enable  (read_request || reference_write),
    .write_enable (reference_write),
    .address      (reference_write ? write_address : read_address),
    .write_data   (write_data),
    .read_data    (macro_data)
  );

  // The last read of a slot returns in the cycle after phase 6, which may be a
  // stall with a write at its end, so the read data is taken whatever the enable.
  logic       data_valid;
  logic [1:0] data_row;
  logic       data_first;
  logic       data_reverse;
  logic [4:0] data_byte;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_valid <= 1'b0;
    end
    else begin
      data_valid <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      data_row <= read_row;
      data_first <= read_first;
      data_reverse <= read_reverse;
      data_byte <= read_byte;
    end
  end

  // Built patch, pixel j of a row at bits 8j+7..8j
  logic [PATCH_H-1:0][PATCH_BITS-1:0] built_patch;
  logic [7:0]                          new_pixel;
  logic [PATCH_BITS-1:0]               built_row;
  logic [PATCH_BITS-1:0]               next_row;

  assign new_pixel = macro_data[8 * data_byte +: 8];
  assign built_row = built_patch[data_row];

  always_comb begin
    case ({data_first, data_reverse})
      2'b10: next_row = macro_data[PATCH_BITS-1:0];
      2'b11: next_row = macro_data[255 -: PATCH_BITS];
      2'b01: next_row = {built_row[PATCH_BITS-9:0], new_pixel};
      default: next_row = {new_pixel, built_row[PATCH_BITS-1:8]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      built_patch[data_row] <= next_row;
    end
  end

  always_ff @(posedge clk) begin
    if (enable && phase == 3'd2) begin
      reference_patch <= built_patch;
    end
  end

  // Reads in phases 3 to 6 and writes elsewhere never meet. Between passes
  // the phase is not yet aligned with the top's, so the phase rule applies
  // only while a row is built. The state is random until the reset has acted, so nothing is
  // judged before it.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
    else if (reset_seen) begin
      assert (!(read_request && reference_write));
      assert (!reference_write || !enable || phase <= 3'd2 || !build_valid);
    end
  end

endmodule
