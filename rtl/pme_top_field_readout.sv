// Readout after the last pass: rows 0 to 63, twelve words a row, each word read
// into its SRAM's word register and sent as four beats of four offsets.
module pme_top_field_readout
  import pme_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                tile_start,
  input  logic                start,

  // Reads
  output logic [3:0]          request,
  output logic [7:0]          address,
  input  logic [3:0]          grant,
  input  logic [3:0]          data_valid,
  input  logic [3:0][255:0]   word,

  // Beats
  output logic                beat_valid,
  output logic [63:0]         beat_data,
  output logic                beat_last,
  input  logic                beat_ready
);

  localparam logic [3:0] LAST_WORD = 4'(TILE_W / 16 - 1);
  localparam logic [5:0] LAST_ROW = 6'(TILE_H - 1);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    WAIT,
    SEND
  } state_t;

  state_t       state;
  logic [5:0]   row;
  logic [3:0]   word_index;
  logic [1:0]   beat;
  logic [1:0]   field;
  logic [15:0]  select;
  logic         push;
  logic         word_last;

  // Row y lies in SRAM y mod 4 at address 12 * (y div 4) + word
  assign field = row[1:0];
  assign address = {row[5:2], 3'd0} + {2'd0, row[5:2], 2'd0} + {4'd0, word_index};
  assign request = (state == READ) ? 4'd1 << field : 4'd0;

  assign beat_valid = state == SEND;
  assign word_last = row == LAST_ROW && word_index == LAST_WORD;
  assign beat_last = word_last && beat == 2'd3;
  assign push = beat_valid && beat_ready;

  always_ff @(posedge clk) begin
    if (rst || tile_start) begin
      state <= IDLE;
    end
    else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= READ;
          end
        end
        READ: begin
          if (grant[field]) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (data_valid[field]) begin
            state <= SEND;
          end
        end
        default: begin
          if (push && beat == 2'd3 && word_last) begin
            state <= IDLE;
          end
          else if (push && beat == 2'd3) begin
            state <= READ;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      row <= 6'd0;
      word_index <= 4'd0;
      beat <= 2'd0;
      select <= 16'd1;
    end
    else if (push) begin
      beat <= beat + 2'd1;
      select <= 16'd1 << {field, beat + 2'd1};
      if (beat == 2'd3) begin
        if (word_index == LAST_WORD) begin
          word_index <= 4'd0;
          row <= row + 6'd1;
          select <= 16'd1 << {field + 2'd1, 2'd0};
        end
        else begin
          word_index <= word_index + 4'd1;
        end
      end
    end
  end

  // Beat data. The select is one-hot on {row mod 4, beat} and registered with
  // the counters, so no select decode sits ahead of the 1024-to-64 AND-OR.
  always_comb begin
    beat_data = 64'd0;
    for (int f = 0; f < LANES; f++) begin
      for (int b = 0; b < 4; b++) begin
        beat_data = beat_data | ({64{select[4 * f + b]}} & word[f][64 * b +: 64]);
      end
    end
  end

endmodule
