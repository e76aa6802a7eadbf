// Input stream and fill broadcast. A beat taken at the port goes through a
// two-entry queue to the fill registers, which all four lanes read. Window
// beats move one a cycle. A reference row moves only inside the ten-row
// acceptance window, and a beat that completes a 256-bit word only in phases
// 0 to 2, when no lane reads its reference SRAM.
module pme_top_stream_in
  import pme_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Stream port
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_last,

  // Sequencer
  input  logic         tile_start,
  input  logic         pass_start,
  input  logic         first_pass,
  input  logic         reverse,
  input  logic [2:0]   phase,
  input  logic [6:0]   accept_limit,
  output logic         window_done,
  output logic [6:0]   rows_written,
  output logic         frame_error,

  // Fill broadcast
  output logic         fill_valid,
  output logic         fill_window,
  output logic [5:0]   fill_row,
  output logic [3:0]   fill_beat,
  output logic         fill_commit,
  output logic [127:0] fill_data
);

  localparam int PASS_BEATS = TILE_H * REFERENCE_BEATS;
  localparam int TILE_BEATS = WINDOW_H * WINDOW_BEATS + PASS_BEATS;
  localparam logic [3:0] LAST_WINDOW_BEAT = 4'(WINDOW_BEATS - 1);
  localparam logic [3:0] LAST_REFERENCE_BEAT = 4'(REFERENCE_BEATS - 1);
  localparam logic [3:0] LAST_SLOT = 4'(REFERENCE_SLOTS - 1);

  // Two-entry queue, written straight from the port. The entry at the write
  // pointer is free whenever in_ready is high, so it takes the port's data in
  // every such cycle, and in_valid only moves the pointer.
  logic         ready_q;
  logic         push;
  logic         pop;
  logic [127:0] queue_data [2];
  logic         queue_last [2];
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   count;
  logic         head_valid;

  assign in_ready = ready_q && !rst;
  assign push = in_valid && in_ready;
  assign head_valid = count != 2'd0;

  always_ff @(posedge clk) begin
    if (ready_q) begin
      queue_data[write_pointer] <= in_data;
      queue_last[write_pointer] <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || tile_start) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end
    else begin
      count <= count + 2'(push) - 2'(pop);
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // Ready: room for a beat in the next cycle, and beats still owed in this
  // segment of the stream. A beat leaves the count a cycle after it is taken,
  // and ready is worked out both with and without a beat in this cycle, so the
  // port's valid only selects at the register.
  logic [10:0] remaining;
  logic        taken;
  logic        segment_start;
  logic [10:0] owed;
  logic        ready_kept;
  logic        ready_taken;

  assign segment_start = pass_start && !first_pass;
  assign owed = remaining - 11'(taken);
  assign ready_kept = (owed != 11'd0 || segment_start) && (count == 2'd0 || count == 2'd1 || (count == 2'd2 && pop));
  assign ready_taken = (owed > 11'd1 || segment_start) && (count == 2'd0 || ((count == 2'd1 || count == 2'd2) && pop));

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= 11'd0;
      taken <= 1'b0;
      ready_q <= 1'b0;
    end
    else if (tile_start) begin
      remaining <= 11'(TILE_BEATS);
      taken <= 1'b0;
      ready_q <= 1'b0;
    end
    else begin
      remaining <= owed + (segment_start ? 11'(PASS_BEATS) : 11'd0);
      taken <= push;
      ready_q <= push ? ready_taken : ready_kept;
    end
  end

  // Row and beat counters
  logic [5:0] window_row;
  logic [3:0] window_beat;
  logic       reference_open;
  logic [3:0] reference_slot;
  logic [3:0] reference_arrival;
  logic       commit;
  logic       window_move;
  logic       reference_move;
  logic       expected_last;

  assign commit = reference_arrival[0];
  assign window_move = head_valid && !window_done;
  assign reference_move = head_valid && window_done && reference_open && rows_written <= accept_limit && (!commit || phase <= 3'd2);
  assign pop = window_move || reference_move;
  assign expected_last = window_move ? window_beat == LAST_WINDOW_BEAT : reference_arrival == LAST_REFERENCE_BEAT;

  always_ff @(posedge clk) begin
    if (rst || tile_start) begin
      window_row <= 6'd0;
      window_beat <= 4'd0;
      window_done <= 1'b0;
    end
    else if (window_move) begin
      window_beat <= window_beat + 4'd1;
      if (window_beat == LAST_WINDOW_BEAT) begin
        window_row <= window_row + 6'd1;
        window_done <= window_row == 6'(WINDOW_H - 1);
      end
    end
  end

  // A reference row is counted as written when its last beat moves
  always_ff @(posedge clk) begin
    if (rst || tile_start) begin
      reference_open <= 1'b0;
      rows_written <= 7'd0;
      reference_slot <= 4'd0;
      reference_arrival <= 4'd0;
    end
    else if (pass_start) begin
      reference_open <= 1'b1;
      rows_written <= 7'd0;
      reference_slot <= 4'd0;
      reference_arrival <= 4'd0;
    end
    else if (reference_move) begin
      if (reference_arrival == LAST_REFERENCE_BEAT) begin
        reference_arrival <= 4'd0;
        rows_written <= rows_written + 7'd1;
        reference_slot <= (reference_slot == LAST_SLOT) ? 4'd0 : reference_slot + 4'd1;
        reference_open <= rows_written != 7'(TILE_H - 1);
      end
      else begin
        reference_arrival <= reference_arrival + 4'd1;
      end
    end
  end

  // Fill registers
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
      fill_commit <= 1'b0;
      frame_error <= 1'b0;
    end
    else begin
      fill_valid <= pop;
      fill_commit <= reference_move && commit;
      frame_error <= pop && queue_last[read_pointer] != expected_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      fill_window <= window_move;
      fill_row <= window_move ? window_row : {2'd0, reference_slot};
      fill_beat <= window_move ? window_beat : (reverse ? LAST_REFERENCE_BEAT - reference_arrival : reference_arrival);
      fill_data <= queue_data[read_pointer];
    end
  end

  // Reference rows move only inside the acceptance window, and word writes
  // only outside the lanes' reference reads
  always @(posedge clk) begin
    if (!rst) begin
      assert (!reference_move || rows_written <= accept_limit);
      assert (!(reference_move && commit) || phase <= 3'd2);
      assert (!(in_ready && rst));
    end
  end

endmodule
