// Offset field: four SRAMs, SRAM j holding rows y with y mod 4 = j. In a pass
// each lane works in one SRAM (lane k in SRAM k forward, 3 - k in reverse),
// and the channel of that SRAM feeds the lane's current offsets and collects
// its winners. Lane 0's neighbours are read back from lane 3's SRAM, and after
// the last pass the field is read out row by row.
module pme_top_field
  import pme_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // Sequencer
  input  logic             tile_start,
  input  logic             pass_start,
  input  logic             first_pass,
  input  logic             reverse,
  input  logic [3:0]       cur_consume,
  input  logic             nbr_consume,
  input  logic             lane_enable,
  input  logic             readout_start,
  output logic [3:0]       cur_ready,
  output logic             nbr_ready,
  output logic             writeback_pending,
  output logic             winners_all,
  output logic             writes_landed,

  // Lanes
  input  logic [3:0]       win_valid,
  input  logic [3:0][15:0] win_offset,
  output logic [3:0][15:0] cur_offset,
  output logic [15:0]      nbr_offset,

  // Readout beats
  output logic             beat_valid,
  output logic [63:0]      beat_data,
  output logic             beat_last,
  input  logic             beat_ready,

  // Counter events
  output logic [3:0]       win_take,
  output logic             lane3_first,
  output logic             lane0_last,
  output logic             pass_last_write
);

  // Lane k and channel k swap to 3 - k in a reverse pass, both ways
  function automatic logic [1:0] partner(input logic [1:0] index, input logic reverse_pass);
    return reverse_pass ? 2'd3 - index : index;
  endfunction

  // Winners arrive through the lane boundary registers a cycle late, together
  // with the slot enable that the lanes saw with them
  assign win_take = win_valid & {4{lane_enable}};

  // Channels
  logic [3:0][15:0]  head;
  logic [3:0]        head_ready;
  logic [3:0]        channel_consume;
  logic [3:0]        channel_take;
  logic [3:0][15:0]  channel_winner;
  logic [3:0]        first_take;
  logic [3:0]        last_take;
  logic [3:0]        collected_all;
  logic [3:0]        write_request;
  logic [3:0]        written_all;
  logic [3:0][7:0]   words_written;
  logic [3:0]        neighbour_request;
  logic [3:0]        neighbour_grant;
  logic [3:0]        neighbour_data;
  logic [3:0]        readout_request;
  logic [3:0]        readout_grant;
  logic [3:0]        readout_data;
  logic [3:0][255:0] word;
  logic [3:0]        ram_enable;
  logic [3:0]        ram_write;
  logic [3:0][7:0]   ram_address;
  logic [3:0][255:0] ram_write_data;
  logic [3:0][255:0] ram_read_data;
  logic [7:0]        readout_address;
  logic [7:0]        neighbour_address;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      channel_consume[j] = cur_consume[partner(2'(j), reverse)];
      channel_take[j] = win_take[partner(2'(j), reverse)];
      channel_winner[j] = win_offset[partner(2'(j), reverse)];
      cur_ready[j] = head_ready[partner(2'(j), reverse)];
    end
  end

  pme_top_field_channel u_channel0 (
    .clk               (clk),
    .rst               (rst),
    .tile_start        (tile_start),
    .pass_start        (pass_start),
    .first_pass        (first_pass),
    .reverse           (reverse),
    .consume           (channel_consume[0]),
    .head              (head[0]),
    .head_ready        (head_ready[0]),
    .take              (channel_take[0]),
    .winner            (channel_winner[0]),
    .first_take        (first_take[0]),
    .last_take         (last_take[0]),
    .collected_all     (collected_all[0]),
    .write_request     (write_request[0]),
    .written_all       (written_all[0]),
    .words_written     (words_written[0]),
    .neighbour_request (neighbour_request[0]),
    .neighbour_address (neighbour_address),
    .neighbour_grant   (neighbour_grant[0]),
    .neighbour_data    (neighbour_data[0]),
    .readout_request   (readout_request[0]),
    .readout_address   (readout_address),
    .readout_grant     (readout_grant[0]),
    .readout_data      (readout_data[0]),
    .word              (word[0]),
    .ram_enable        (ram_enable[0]),
    .ram_write         (ram_write[0]),
    .ram_address       (ram_address[0]),
    .ram_write_data    (ram_write_data[0]),
    .ram_read_data     (ram_read_data[0])
  );

  pme_top_field_channel u_channel1 (
    .clk               (clk),
    .rst               (rst),
    .tile_start        (tile_start),
    .pass_start        (pass_start),
    .first_pass        (first_pass),
    .reverse           (reverse),
    .consume           (channel_consume[1]),
    .head              (head[1]),
    .head_ready        (head_ready[1]),
    .take              (channel_take[1]),
    .winner            (channel_winner[1]),
    .first_take        (first_take[1]),
    .last_take         (last_take[1]),
    .collected_all     (collected_all[1]),
    .write_request     (write_request[1]),
    .written_all       (written_all[1]),
    .words_written     (words_written[1]),
    .neighbour_request (neighbour_request[1]),
    .neighbour_address (neighbour_address),
    .neighbour_grant   (neighbour_grant[1]),
    .neighbour_data    (neighbour_data[1]),
    .readout_request   (readout_request[1]),
    .readout_address   (readout_address),
    .readout_grant     (readout_grant[1]),
    .readout_data      (readout_data[1]),
    .word              (word[1]),
    .ram_enable        (ram_enable[1]),
    .ram_write         (ram_write[1]),
    .ram_address       (ram_address[1]),
    .ram_write_data    (ram_write_data[1]),
    .ram_read_data     (ram_read_data[1])
  );

  pme_top_field_channel u_channel2 (
    .clk               (clk),
    .rst               (rst),
    .tile_start        (tile_start),
    .pass_start        (pass_start),
    .first_pass        (first_pass),
    .reverse           (reverse),
    .consume           (channel_consume[2]),
    .head              (head[2]),
    .head_ready        (head_ready[2]),
    .take              (channel_take[2]),
    .winner            (channel_winner[2]),
    .first_take        (first_take[2]),
    .last_take         (last_take[2]),
    .collected_all     (collected_all[2]),
    .write_request     (write_request[2]),
    .written_all       (written_all[2]),
    .words_written     (words_written[2]),
    .neighbour_request (neighbour_request[2]),
    .neighbour_address (neighbour_address),
    .neighbour_grant   (neighbour_grant[2]),
    .neighbour_data    (neighbour_data[2]),
    .readout_request   (readout_request[2]),
    .readout_address   (readout_address),
    .readout_grant     (readout_grant[2]),
    .readout_data      (readout_data[2]),
    .word              (word[2]),
    .ram_enable        (ram_enable[2]),
    .ram_write         (ram_write[2]),
    .ram_address       (ram_address[2]),
    .ram_write_data    (ram_write_data[2]),
    .ram_read_data     (ram_read_data[2])
  );

  pme_top_field_channel u_channel3 (
    .clk               (clk),
    .rst               (rst),
    .tile_start        (tile_start),
    .pass_start        (pass_start),
    .first_pass        (first_pass),
    .reverse           (reverse),
    .consume           (channel_consume[3]),
    .head              (head[3]),
    .head_ready        (head_ready[3]),
    .take              (channel_take[3]),
    .winner            (channel_winner[3]),
    .first_take        (first_take[3]),
    .last_take         (last_take[3]),
    .collected_all     (collected_all[3]),
    .write_request     (write_request[3]),
    .written_all       (written_all[3]),
    .words_written     (words_written[3]),
    .neighbour_request (neighbour_request[3]),
    .neighbour_address (neighbour_address),
    .neighbour_grant   (neighbour_grant[3]),
    .neighbour_data    (neighbour_data[3]),
    .readout_request   (readout_request[3]),
    .readout_address   (readout_address),
    .readout_grant     (readout_grant[3]),
    .readout_data      (readout_data[3]),
    .word              (word[3]),
    .ram_enable        (ram_enable[3]),
    .ram_write         (ram_write[3]),
    .ram_address       (ram_address[3]),
    .ram_write_data    (ram_write_data[3]),
    .ram_read_data     (ram_read_data[3])
  );

  // SRAMs
  pme_sram_256x256 u_field0 (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data (ram_write_data[0]),
    .read_data  (ram_read_data[0])
  );

  pme_sram_256x256 u_field1 (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data (ram_write_data[1]),
    .read_data  (ram_read_data[1])
  );

  pme_sram_256x256 u_field2 (
    .clk        (clk),
    .enable     (ram_enable[2]),
    .write      (ram_write[2]),
    .address    (ram_address[2]),
    .write_data (ram_write_data[2]),
    .read_data  (ram_read_data[2])
  );

  pme_sram_256x256 u_field3 (
    .clk        (clk),
    .enable     (ram_enable[3]),
    .write      (ram_write[3]),
    .address    (ram_address[3]),
    .write_data (ram_write_data[3]),
    .read_data  (ram_read_data[3])
  );

  // Current offset registers, loaded in phase 6 of the slot before the pixel's
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (cur_consume[k]) begin
        cur_offset[k] <= head[partner(2'(k), reverse)];
      end
    end
  end

  // Lane 0's neighbours, from the SRAM that lane 3 writes. The source takes
  // its own copy of the direction at the pass start, because it selects all
  // 256 bits of the read data. No neighbour read is in flight then.
  logic        source_reverse;
  logic [1:0]  source;
  logic        neighbour_read;
  logic [7:0]  neighbour_index;
  logic [15:0] neighbour_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      source_reverse <= 1'b0;
    end
    else if (pass_start) begin
      source_reverse <= reverse;
    end
  end

  assign source = partner(2'd3, source_reverse);
  assign neighbour_request = neighbour_read ? 4'd1 << source : 4'd0;

  pme_top_field_neighbour u_neighbour (
    .clk        (clk),
    .rst        (rst),
    .tile_start (tile_start),
    .pass_start (pass_start),
    .reverse    (reverse),
    .request    (neighbour_read),
    .address    (neighbour_address),
    .word_index (neighbour_index),
    .grant      (neighbour_grant[source]),
    .data_valid (neighbour_data[source]),
    .read_data  (ram_read_data[source]),
    .consume    (nbr_consume),
    .head       (neighbour_head),
    .head_ready (nbr_ready)
  );

  // Loaded in phase 5 of the pixel's slot
  always_ff @(posedge clk) begin
    if (nbr_consume) begin
      nbr_offset <= neighbour_head;
    end
  end

  // Readout
  pme_top_field_readout u_readout (
    .clk        (clk),
    .rst        (rst),
    .tile_start (tile_start),
    .start      (readout_start),
    .request    (readout_request),
    .address    (readout_address),
    .grant      (readout_grant),
    .data_valid (readout_data),
    .word       (word),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_last  (beat_last),
    .beat_ready (beat_ready)
  );

  // Pass status. The last write of a pass is at the SRAM pins in the first
  // cycle in which every channel has issued its 192 writes.
  logic written;
  logic written_q;

  assign writeback_pending = write_request != 4'd0;
  assign winners_all = collected_all == 4'hf;
  assign written = written_all == 4'hf;
  assign writes_landed = written && ram_write == 4'd0;
  assign pass_last_write = written && !written_q;
  assign lane3_first = first_take[partner(2'd3, reverse)];
  assign lane0_last = last_take[partner(2'd0, reverse)];

  always_ff @(posedge clk) begin
    if (rst) begin
      written_q <= 1'b0;
    end
    else begin
      written_q <= written;
    end
  end

  // Lane 3 stored the neighbour word of lane 0 before lane 0 reads it
  always @(posedge clk) begin
    if (!rst) begin
      assert (!neighbour_grant[source] || words_written[source] > neighbour_index - 8'(TILE_W / 16));
    end
  end

endmodule
