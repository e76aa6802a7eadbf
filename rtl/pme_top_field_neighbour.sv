// Lane 0's across-row neighbours: the row that lane 3 wrote in the previous
// band, read back from lane 3's field SRAM a word ahead of use and handed out
// one a slot through a head register. The first band has no such row, so its
// words are zero and are not read.
module pme_top_field_neighbour
  import pme_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         tile_start,
  input  logic         pass_start,
  input  logic         reverse,

  // Reads from lane 3's SRAM
  output logic         request,
  output logic [7:0]   address,
  output logic [7:0]   word_index,
  input  logic         grant,
  input  logic         data_valid,
  input  logic [255:0] read_data,

  // Lane 0
  input  logic         consume,
  output logic [15:0]  head,
  output logic         head_ready
);

  localparam logic [7:0] PASS_WORDS = 8'(TILE_H / LANES * TILE_W / 16);
  localparam logic [7:0] ROW_WORDS = 8'(TILE_W / 16);
  localparam logic [7:0] LAST_ADDRESS = PASS_WORDS - 8'd1;

  // Word n of lane 0's pass needs word n - 12 of lane 3's
  logic         read_busy;
  logic         word_valid;
  logic         word_zero;
  logic         zero_load;
  logic [255:0] word;

  assign zero_load = !word_valid && !read_busy && word_index < ROW_WORDS;
  assign request = !word_valid && !read_busy && word_index >= ROW_WORDS && word_index != PASS_WORDS;
  assign address = reverse ? LAST_ADDRESS + ROW_WORDS - word_index : word_index - ROW_WORDS;

  // Head
  logic [3:0] entry_count;
  logic [3:0] entry;
  logic       refill;
  logic       head_valid;

  assign refill = word_valid && (!head_valid || consume);

  always_ff @(posedge clk) begin
    if (rst || tile_start) begin
      word_index <= PASS_WORDS;
      read_busy <= 1'b0;
    end
    else if (pass_start) begin
      word_index <= 8'd0;
      read_busy <= 1'b0;
    end
    else if (zero_load) begin
      word_index <= word_index + 8'd1;
    end
    else if (grant) begin
      word_index <= word_index + 8'd1;
      read_busy <= 1'b1;
    end
    else if (data_valid) begin
      read_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || tile_start || pass_start) begin
      word_valid <= 1'b0;
      entry_count <= 4'd0;
      head_valid <= 1'b0;
    end
    else begin
      if (zero_load || data_valid) begin
        word_valid <= 1'b1;
        entry_count <= 4'd0;
      end
      else if (refill) begin
        word_valid <= entry_count != 4'd15;
        entry_count <= entry_count + 4'd1;
      end
      if (refill) begin
        head_valid <= 1'b1;
      end
      else if (consume) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (zero_load) begin
      word_zero <= 1'b1;
    end
    else if (data_valid) begin
      word_zero <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      word <= read_data;
    end
  end

  // The entry register steps in the pass direction, as in the channels
  always_ff @(posedge clk) begin
    if (zero_load || data_valid) begin
      entry <= reverse ? 4'd15 : 4'd0;
    end
    else if (refill) begin
      entry <= reverse ? entry - 4'd1 : entry + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      head <= word_zero ? 16'd0 : word[16 * entry +: 16];
    end
  end

  assign head_ready = head_valid;

  always @(posedge clk) begin
    if (!rst) begin
      assert (!consume || head_ready);
    end
  end

endmodule
