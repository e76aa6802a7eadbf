// Clock-gate cluster at the root of the core clock tree: one gate for each
// lane, one for the strip's gated logic and one for the always-on logic, all
// the same cell so that every branch has the same delay. The lane and strip
// gates are open while a tile is in progress, and every gate is held open
// while the core reset is asserted and for four cycles after it.
module pme_top_clocks (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       rst,
  input  logic       always_enable,
  input  logic       busy_next,
  output logic       clk_always,
  output logic       clk_strip,
  output logic [3:0] clk_lane,
  output logic       lane_rst
);

  localparam logic [2:0] STRETCH_CYCLES = 3'd4;

  // Always-on branch, opened by the reset synchronizer
  pme_clock_gate u_gate_always (
    .clk       (clk),
    .enable    (always_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_always)
  );

  // Reset stretch
  logic [2:0] stretch_q;
  logic       force_open;

  always_ff @(posedge clk_always) begin
    if (rst) begin
      stretch_q <= STRETCH_CYCLES;
    end
    else if (stretch_q != 3'd0) begin
      stretch_q <= stretch_q - 3'd1;
    end
  end

  assign force_open = rst || stretch_q != 3'd0;

  // Tile gates. The enable follows the next value of BUSY, so the strip sees
  // the tile start pulse on the first edge after the gate opens.
  logic tile_enable_q;

  always_ff @(posedge clk_always) begin
    tile_enable_q <= busy_next || force_open;
  end

  pme_clock_gate u_gate_strip (
    .clk       (clk),
    .enable    (tile_enable_q),
    .scan_en   (scan_en),
    .gated_clk (clk_strip)
  );

  pme_clock_gate u_gate_lane0 (
    .clk       (clk),
    .enable    (tile_enable_q),
    .scan_en   (scan_en),
    .gated_clk (clk_lane[0])
  );

  pme_clock_gate u_gate_lane1 (
    .clk       (clk),
    .enable    (tile_enable_q),
    .scan_en   (scan_en),
    .gated_clk (clk_lane[1])
  );

  pme_clock_gate u_gate_lane2 (
    .clk       (clk),
    .enable    (tile_enable_q),
    .scan_en   (scan_en),
    .gated_clk (clk_lane[2])
  );

  pme_clock_gate u_gate_lane3 (
    .clk       (clk),
    .enable    (tile_enable_q),
    .scan_en   (scan_en),
    .gated_clk (clk_lane[3])
  );

  // Lane reset, taken by the lanes' input registers a cycle later
  always_ff @(posedge clk_always) begin
    lane_rst <= rst;
  end

endmodule
