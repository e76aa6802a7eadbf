// Traffic of one field SRAM for the lane whose rows it holds in this pass. The
// lane's current offsets are read a word ahead of use and handed out one a
// slot through a head register; in the first pass they are zero and are not
// read. Its winners are collected sixteen at a time and written back. The SRAM
// also serves lane 0's neighbour reads and the readout, and a write always
// goes first, so a full word is written in the cycle that takes its last winner.
module pme_top_field_channel
  import pme_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         tile_start,
  input  logic         pass_start,
  input  logic         first_pass,
  input  logic         reverse,

  // Current offsets
  input  logic         consume,
  output logic [15:0]  head,
  output logic         head_ready,

  // Winners
  input  logic         take,
  input  logic [15:0]  winner,
  output logic         first_take,
  output logic         last_take,
  output logic         collected_all,
  output logic         write_request,
  output logic         written_all,
  output logic [7:0]   words_written,

  // Neighbour reads
  input  logic         neighbour_request,
  input  logic [7:0]   neighbour_address,
  output logic         neighbour_grant,
  output logic         neighbour_data,

  // Readout reads
  input  logic         readout_request,
  input  logic [7:0]   readout_address,
  output logic         readout_grant,
  output logic         readout_data,
  output logic [255:0] word,

  // SRAM
  output logic         ram_enable,
  output logic         ram_write,
  output logic [7:0]   ram_address,
  output logic [255:0] ram_write_data,
  input  logic [255:0] ram_read_data
);

  // A lane's pass covers 16 rows of 12 words in this SRAM
  localparam logic [7:0] PASS_WORDS = 8'(TILE_H / LANES * TILE_W / 16);
  localparam logic [7:0] LAST_ADDRESS = PASS_WORDS - 8'd1;

  typedef enum logic [1:0] {
    NONE,
    CURRENT,
    NEIGHBOUR,
    READOUT
  } tag_t;

  // Arbitration: write, neighbour, current offsets, readout
  logic       current_request;
  logic       grant_write;
  logic       grant_current;
  logic [7:0] read_count;
  logic [7:0] current_address;
  logic [7:0] write_address;

  assign grant_write = write_request;
  assign neighbour_grant = !write_request && neighbour_request;
  assign grant_current = !write_request && !neighbour_request && current_request;
  assign readout_grant = !write_request && !neighbour_request && !current_request && readout_request;

  assign current_address = reverse ? LAST_ADDRESS - read_count : read_count;
  assign write_address = reverse ? LAST_ADDRESS - words_written : words_written;

  // SRAM requests, registered. Read data returns two cycles after the grant.
  tag_t issue_tag;
  tag_t data_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      issue_tag <= NONE;
      data_tag <= NONE;
    end
    else begin
      ram_enable <= grant_write || neighbour_grant || grant_current || readout_grant;
      ram_write <= grant_write;
      if (neighbour_grant) begin
        issue_tag <= NEIGHBOUR;
      end
      else if (grant_current) begin
        issue_tag <= CURRENT;
      end
      else if (readout_grant) begin
        issue_tag <= READOUT;
      end
      else begin
        issue_tag <= NONE;
      end
      data_tag <= issue_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_write) begin
      ram_address <= write_address;
    end
    else if (neighbour_grant) begin
      ram_address <= neighbour_address;
    end
    else if (grant_current) begin
      ram_address <= current_address;
    end
    else if (readout_grant) begin
      ram_address <= readout_address;
    end
  end

  assign neighbour_data = data_tag == NEIGHBOUR;
  assign readout_data = data_tag == READOUT;

  // Current offsets: a word, the next entry to hand out, and the head
  logic        zero;
  logic        read_busy;
  logic        word_valid;
  logic [3:0]  entry_count;
  logic [3:0]  entry;
  logic        refill;
  logic        head_valid;
  logic [15:0] head_offset;

  assign current_request = !zero && !word_valid && !read_busy && read_count != PASS_WORDS;
  assign refill = word_valid && (!head_valid || consume);

  always_ff @(posedge clk) begin
    if (rst || tile_start) begin
      zero <= 1'b0;
      read_count <= PASS_WORDS;
      read_busy <= 1'b0;
    end
    else if (pass_start) begin
      zero <= first_pass;
      read_count <= 8'd0;
      read_busy <= 1'b0;
    end
    else if (grant_current) begin
      read_count <= read_count + 8'd1;
      read_busy <= 1'b1;
    end
    else if (data_tag == CURRENT) begin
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
      if (data_tag == CURRENT) begin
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

  // The readout uses the same word register
  always_ff @(posedge clk) begin
    if (data_tag == CURRENT || data_tag == READOUT) begin
      word <= ram_read_data;
    end
  end

  // The entry register steps in the pass direction (entry 15 - i in a reverse
  // pass), so the 16-way head select needs no direction logic
  always_ff @(posedge clk) begin
    if (data_tag == CURRENT) begin
      entry <= reverse ? 4'd15 : 4'd0;
    end
    else if (refill) begin
      entry <= reverse ? entry - 4'd1 : entry + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      head_offset <= word[16 * entry +: 16];
    end
  end

  assign head_ready = zero || head_valid;
  assign head = zero ? 16'd0 : head_offset;

  // Winners, entry i of a word in bits 16i + 15 .. 16i
  logic [15:0][15:0] collect;
  logic [3:0]        collect_count;
  logic [3:0]        collect_entry;
  logic [7:0]        words_collected;
  logic              taken;

  assign collect_entry = reverse ? ~collect_count : collect_count;
  assign ram_write_data = collect;

  always_ff @(posedge clk) begin
    if (take) begin
      collect[collect_entry] <= winner;
    end
  end

  // Winners come through the lane boundary registers a cycle late, so the
  // write of a full word is requested in the cycle that takes its last
  // winner, not a cycle after. The write then still reaches the SRAM two
  // cycles after the lane drives that winner.
  assign write_request = take && collect_count == 4'd15;

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      collect_count <= 4'd0;
      words_collected <= 8'd0;
      taken <= 1'b0;
      words_written <= 8'd0;
    end
    else begin
      if (take) begin
        collect_count <= collect_count + 4'd1;
        taken <= 1'b1;
        if (collect_count == 4'd15) begin
          words_collected <= words_collected + 8'd1;
        end
      end
      if (grant_write) begin
        words_written <= words_written + 8'd1;
      end
    end
  end

  assign first_take = take && !taken;
  assign last_take = take && words_collected == LAST_ADDRESS && collect_count == 4'd15;
  assign collected_all = words_collected == PASS_WORDS;
  assign written_all = words_written == PASS_WORDS;

  // A winner never lands on a word while the SRAM writes it, and the sequencer
  // stalls before a lane takes an offset that is not there
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(take && ram_write));
      assert (!consume || head_ready);
    end
  end

endmodule
