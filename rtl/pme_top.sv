// PME top level: the offset field, the streams, the register port, the
// sequencer and the root of the clock tree, around four lanes.
module pme_top
  import pme_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,

  // Register port
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // Input stream
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_last,

  // Output stream
  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,
  output logic         out_last,

  // Scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Resets
  logic rst_core;
  logic rst_reg;
  logic always_enable;
  logic clk_always;
  logic unused_register_clock_enable;

  pme_reset_sync u_core_reset (
    .clk          (clk_always),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .rst          (rst_core),
    .clock_enable (always_enable)
  );

  pme_reset_sync u_register_reset (
    .clk          (clk_reg),
    .rst_n        (rst_reg_n),
    .scan_en      (scan_en),
    .rst          (rst_reg),
    .clock_enable (unused_register_clock_enable)
  );

  // Clock gates
  logic       busy_next;
  logic       clk_strip;
  logic [3:0] clk_lane;
  logic       lane_rst;

  pme_top_clocks u_clocks (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst           (rst_core),
    .always_enable (always_enable),
    .busy_next     (busy_next),
    .clk_always    (clk_always),
    .clk_strip     (clk_strip),
    .clk_lane      (clk_lane),
    .lane_rst      (lane_rst)
  );

  // Register port and register file
  logic        request;
  logic        request_write;
  logic [15:2] request_address;
  logic [31:0] request_data;
  logic        access_ack;
  logic [31:0] access_data;
  logic        last_take;
  logic        frame_error;
  logic        busy;
  logic        tile_start;
  logic [3:0]  passes;
  logic [31:0] key;
  logic        first_issue;
  logic        pass_last_write;
  logic [3:0]  win_take;
  logic        lane3_first;
  logic        lane0_last;

  pme_top_reg_port u_reg_port (
    .clk_reg         (clk_reg),
    .rst_reg         (rst_reg),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .access_ack      (access_ack),
    .access_data     (access_data)
  );

  pme_top_registers u_registers (
    .clk             (clk_always),
    .rst             (rst_core),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .access_ack      (access_ack),
    .access_data     (access_data),
    .last_take       (last_take),
    .frame_error     (frame_error),
    .busy            (busy),
    .busy_next       (busy_next),
    .tile_start      (tile_start),
    .passes          (passes),
    .key             (key),
    .first_issue     (first_issue),
    .pass_last_write (pass_last_write),
    .win_take        (win_take),
    .lane3_first     (lane3_first),
    .lane0_last      (lane0_last)
  );

  // Lane outputs, registered at the lane boundary before any strip logic
  // uses them. The handoff registers are the exception and take win_offset
  // straight from the pins, because the next lane must see a winner three
  // cycles after its decision.
  logic [3:0]       sts_busy;
  logic [3:0]       win_valid;
  logic [3:0][15:0] win_offset;
  logic             lane_enable;
  logic [3:0]       lane_busy_q;
  logic [3:0]       lane_valid_q;
  logic [3:0][15:0] lane_offset_q;
  logic             lane_enable_q;

  always_ff @(posedge clk_strip) begin
    if (rst_core) begin
      lane_busy_q <= 4'd0;
      lane_valid_q <= 4'd0;
      lane_enable_q <= 1'b0;
    end
    else begin
      lane_busy_q <= sts_busy;
      lane_valid_q <= win_valid;
      lane_enable_q <= lane_enable;
    end
  end

  always_ff @(posedge clk_strip) begin
    lane_offset_q <= win_offset;
  end

  // Sequencer
  logic            window_done;
  logic [6:0]      rows_written;
  logic [3:0]      cur_ready;
  logic            nbr_ready;
  logic            writeback_pending;
  logic            winners_all;
  logic            writes_landed;
  logic            ctl_en;
  logic [3:0]      ctl_start;
  logic [3:0][5:0] ctl_row;
  logic            ctl_reverse;
  logic [3:0]      ctl_reverse_lane;
  logic [3:0]      ctl_pass;
  logic [3:0][31:0] ctl_key_lane;
  logic [2:0]      phase;
  logic            pass_start;
  logic            first_pass;
  logic [6:0]      accept_limit;
  logic [3:0]      cur_consume;
  logic            nbr_consume;
  logic            readout_start;

  pme_top_sequencer u_sequencer (
    .clk               (clk_always),
    .rst               (rst_core),
    .tile_start        (tile_start),
    .busy              (busy),
    .passes            (passes),
    .key               (key),
    .window_done       (window_done),
    .rows_written      (rows_written),
    .cur_ready         (cur_ready),
    .nbr_ready         (nbr_ready),
    .writeback_pending (writeback_pending),
    .winners_all       (winners_all),
    .writes_landed     (writes_landed),
    .lane_busy         (lane_busy_q),
    .lane_win_valid    (lane_valid_q),
    .ctl_en            (ctl_en),
    .ctl_start         (ctl_start),
    .ctl_row           (ctl_row),
    .ctl_reverse       (ctl_reverse),
    .ctl_reverse_lane  (ctl_reverse_lane),
    .ctl_pass          (ctl_pass),
    .ctl_key_lane      (ctl_key_lane),
    .lane_enable       (lane_enable),
    .phase             (phase),
    .pass_start        (pass_start),
    .first_pass        (first_pass),
    .accept_limit      (accept_limit),
    .cur_consume       (cur_consume),
    .nbr_consume       (nbr_consume),
    .readout_start     (readout_start),
    .first_issue       (first_issue)
  );

  // Input stream and fill broadcast
  logic         fill_valid;
  logic         fill_window;
  logic [5:0]   fill_row;
  logic [3:0]   fill_beat;
  logic         fill_commit;
  logic [127:0] fill_data;

  pme_top_stream_in u_stream_in (
    .clk          (clk_strip),
    .rst          (rst_core),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_last      (in_last),
    .tile_start   (tile_start),
    .pass_start   (pass_start),
    .first_pass   (first_pass),
    .reverse      (ctl_reverse),
    .phase        (phase),
    .accept_limit (accept_limit),
    .window_done  (window_done),
    .rows_written (rows_written),
    .frame_error  (frame_error),
    .fill_valid   (fill_valid),
    .fill_window  (fill_window),
    .fill_row     (fill_row),
    .fill_beat    (fill_beat),
    .fill_commit  (fill_commit),
    .fill_data    (fill_data)
  );

  // Offset field
  logic [3:0][15:0] cur_offset;
  logic [15:0]      lane0_nbr_offset;
  logic             beat_valid;
  logic [63:0]      beat_data;
  logic             beat_last;
  logic             beat_ready;

  pme_top_field u_field (
    .clk               (clk_strip),
    .rst               (rst_core),
    .tile_start        (tile_start),
    .pass_start        (pass_start),
    .first_pass        (first_pass),
    .reverse           (ctl_reverse),
    .cur_consume       (cur_consume),
    .nbr_consume       (nbr_consume),
    .lane_enable       (lane_enable_q),
    .readout_start     (readout_start),
    .cur_ready         (cur_ready),
    .nbr_ready         (nbr_ready),
    .writeback_pending (writeback_pending),
    .winners_all       (winners_all),
    .writes_landed     (writes_landed),
    .win_valid         (lane_valid_q),
    .win_offset        (lane_offset_q),
    .cur_offset        (cur_offset),
    .nbr_offset        (lane0_nbr_offset),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_last         (beat_last),
    .beat_ready        (beat_ready),
    .win_take          (win_take),
    .lane3_first       (lane3_first),
    .lane0_last        (lane0_last),
    .pass_last_write   (pass_last_write)
  );

  // Output stream
  pme_top_stream_out u_stream_out (
    .clk        (clk_strip),
    .rst        (rst_core),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_last  (beat_last),
    .beat_ready (beat_ready),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_last   (out_last),
    .last_take  (last_take)
  );

  // Handoff between lanes
  logic [2:0][15:0] handoff_offset;

  pme_top_handoff u_handoff (
    .clk         (clk_strip),
    .lane_enable (lane_enable),
    .win_valid   (win_valid[2:0]),
    .win_offset  (win_offset[2:0]),
    .nbr_offset  (handoff_offset)
  );

  // Lanes. Chain 4 + 3k + c is lane k's chain c; chains 0 to 3 are the top's
  // own and are stitched by the flow.
  pme_lane u_lane0 (
    .clk         (clk_lane[0]),
    .rst         (lane_rst),
    .ctl_en      (ctl_en),
    .ctl_start   (ctl_start[0]),
    .ctl_row     (ctl_row[0]),
    .ctl_reverse (ctl_reverse_lane[0]),
    .ctl_pass    (ctl_pass),
    .ctl_key     (ctl_key_lane[0]),
    .fill_valid  (fill_valid),
    .fill_window (fill_window),
    .fill_row    (fill_row),
    .fill_beat   (fill_beat),
    .fill_commit (fill_commit),
    .fill_data   (fill_data),
    .cur_offset  (cur_offset[0]),
    .nbr_offset  (lane0_nbr_offset),
    .win_valid   (win_valid[0]),
    .win_offset  (win_offset[0]),
    .sts_busy    (sts_busy[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[6:4]),
    .scan_out    (scan_out[6:4])
  );

  pme_lane u_lane1 (
    .clk         (clk_lane[1]),
    .rst         (lane_rst),
    .ctl_en      (ctl_en),
    .ctl_start   (ctl_start[1]),
    .ctl_row     (ctl_row[1]),
    .ctl_reverse (ctl_reverse_lane[1]),
    .ctl_pass    (ctl_pass),
    .ctl_key     (ctl_key_lane[1]),
    .fill_valid  (fill_valid),
    .fill_window (fill_window),
    .fill_row    (fill_row),
    .fill_beat   (fill_beat),
    .fill_commit (fill_commit),
    .fill_data   (fill_data),
    .cur_offset  (cur_offset[1]),
    .nbr_offset  (handoff_offset[0]),
    .win_valid   (win_valid[1]),
    .win_offset  (win_offset[1]),
    .sts_busy    (sts_busy[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:7]),
    .scan_out    (scan_out[9:7])
  );

  pme_lane u_lane2 (
    .clk         (clk_lane[2]),
    .rst         (lane_rst),
    .ctl_en      (ctl_en),
    .ctl_start   (ctl_start[2]),
    .ctl_row     (ctl_row[2]),
    .ctl_reverse (ctl_reverse_lane[2]),
    .ctl_pass    (ctl_pass),
    .ctl_key     (ctl_key_lane[2]),
    .fill_valid  (fill_valid),
    .fill_window (fill_window),
    .fill_row    (fill_row),
    .fill_beat   (fill_beat),
    .fill_commit (fill_commit),
    .fill_data   (fill_data),
    .cur_offset  (cur_offset[2]),
    .nbr_offset  (handoff_offset[1]),
    .win_valid   (win_valid[2]),
    .win_offset  (win_offset[2]),
    .sts_busy    (sts_busy[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[12:10]),
    .scan_out    (scan_out[12:10])
  );

  pme_lane u_lane3 (
    .clk         (clk_lane[3]),
    .rst         (lane_rst),
    .ctl_en      (ctl_en),
    .ctl_start   (ctl_start[3]),
    .ctl_row     (ctl_row[3]),
    .ctl_reverse (ctl_reverse_lane[3]),
    .ctl_pass    (ctl_pass),
    .ctl_key     (ctl_key_lane[3]),
    .fill_valid  (fill_valid),
    .fill_window (fill_window),
    .fill_row    (fill_row),
    .fill_beat   (fill_beat),
    .fill_commit (fill_commit),
    .fill_data   (fill_data),
    .cur_offset  (cur_offset[3]),
    .nbr_offset  (handoff_offset[2]),
    .win_valid   (win_valid[3]),
    .win_offset  (win_offset[3]),
    .sts_busy    (sts_busy[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:13]),
    .scan_out    (scan_out[15:13])
  );

  logic unused_scan;

  assign scan_out[3:0] = 4'd0;
  assign unused_scan = ^scan_in[3:0];

endmodule
