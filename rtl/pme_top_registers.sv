// Register file in the core clock domain, with the tile status and the
// performance counters. A request from the register port is synchronized,
// performed once outside the core reset, and answered with an acknowledge and
// read data that stay until the request falls, whatever the core reset does.
module pme_top_registers (
  input  logic        clk,
  input  logic        rst,

  // Register port
  input  logic        request,
  input  logic        request_write,
  input  logic [15:2] request_address,
  input  logic [31:0] request_data,
  output logic        access_ack,
  output logic [31:0] access_data,

  // Tile control
  input  logic        last_take,
  input  logic        frame_error,
  output logic        busy,
  output logic        busy_next,
  output logic        tile_start,
  output logic [3:0]  passes,
  output logic [31:0] key,

  // Counter events
  input  logic        first_issue,
  input  logic        pass_last_write,
  input  logic [3:0]  win_take,
  input  logic        lane3_first,
  input  logic        lane0_last
);

  localparam logic [31:0] IDENTITY = 32'h504d_0001;
  localparam logic [3:0]  PASSES_RESET = 4'd3;

  localparam logic [2:0] INDEX_ID = 3'd0;
  localparam logic [2:0] INDEX_CONTROL = 3'd1;
  localparam logic [2:0] INDEX_PASSES = 3'd2;
  localparam logic [2:0] INDEX_KEY = 3'd3;
  localparam logic [2:0] INDEX_STATUS = 3'd4;
  localparam logic [2:0] INDEX_STEADY_CYCLES = 3'd5;
  localparam logic [2:0] INDEX_STEADY_PIXELS = 3'd6;
  localparam logic [2:0] INDEX_PASS_CYCLES = 3'd7;

  // Request crossing
  logic request_synced;
  logic access;

  pme_bit_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_synced)
  );

  assign access = request_synced && !access_ack && !rst;

  // Decode
  logic       in_map;
  logic [2:0] index;
  logic       write_access;
  logic       start_request;
  logic       start_now;

  assign in_map = request_address[15:5] == 11'd0;
  assign index = request_address[4:2];
  assign write_access = access && request_write && in_map;

  // A START in the cycle of the last output beat starts the next tile
  assign start_request = write_access && index == INDEX_CONTROL && request_data[0];
  assign start_now = start_request && (!busy || last_take);

  // Status. The next BUSY is worked out with and without a last beat, so
  // out_ready only selects between the two.
  logic frame_error_q;

  assign busy_next = !rst && (last_take ? start_request : busy || start_request);

  always_ff @(posedge clk) begin
    busy <= busy_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_start <= 1'b0;
    end
    else begin
      tile_start <= start_now;
    end
  end

  // FRAME_ERROR and the counters clear with the registered start, which
  // keeps out_ready off their reset fanout. No stream beat or counter event
  // comes in the cycle between.
  always_ff @(posedge clk) begin
    if (rst || tile_start) begin
      frame_error_q <= 1'b0;
    end
    else if (frame_error) begin
      frame_error_q <= 1'b1;
    end
  end

  // Configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      passes <= PASSES_RESET;
      key <= 32'd0;
    end
    else if (write_access) begin
      if (index == INDEX_PASSES) begin
        passes <= request_data[3:0];
      end
      if (index == INDEX_KEY) begin
        key <= request_data;
      end
    end
  end

  // Counter events, registered once to keep the counters' adders off the
  // field's paths. The lane events reach the counters two cycles after the
  // lanes drive them, at the lane boundary register and here, so the steady
  // window spans the same cycles and decisions as the lanes'.
  logic       issue_q;
  logic       last_write_q;
  logic [3:0] take_q;
  logic       first3_q;
  logic       last0_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_q <= 1'b0;
      last_write_q <= 1'b0;
      take_q <= 4'd0;
      first3_q <= 1'b0;
      last0_q <= 1'b0;
    end
    else begin
      issue_q <= first_issue;
      last_write_q <= pass_last_write;
      take_q <= win_take;
      first3_q <= lane3_first;
      last0_q <= lane0_last;
    end
  end

  // Steady window: lane 3's first decision to lane 0's last, both included
  logic        steady_active_q;
  logic        steady_window;
  logic [2:0]  take_count;
  logic [31:0] steady_cycles_q;
  logic [31:0] steady_pixels_q;

  // Whole pass: first candidate issue to last field write, both included
  logic        pass_active_q;
  logic        pass_window;
  logic [31:0] pass_cycles_q;

  assign steady_window = steady_active_q || first3_q;
  assign pass_window = pass_active_q || issue_q;
  assign take_count = 3'(take_q[0]) + 3'(take_q[1]) + 3'(take_q[2]) + 3'(take_q[3]);

  always_ff @(posedge clk) begin
    if (rst || tile_start) begin
      steady_active_q <= 1'b0;
      pass_active_q <= 1'b0;
      steady_cycles_q <= 32'd0;
      steady_pixels_q <= 32'd0;
      pass_cycles_q <= 32'd0;
    end
    else begin
      steady_active_q <= steady_window && !last0_q;
      pass_active_q <= pass_window && !last_write_q;
      if (steady_window) begin
        steady_cycles_q <= steady_cycles_q + 32'd1;
        steady_pixels_q <= steady_pixels_q + 32'(take_count);
      end
      if (pass_window) begin
        pass_cycles_q <= pass_cycles_q + 32'd1;
      end
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (in_map) begin
      case (index)
        INDEX_ID: read_value = IDENTITY;
        INDEX_PASSES: read_value = {28'd0, passes};
        INDEX_KEY: read_value = key;
        INDEX_STATUS: read_value = {30'd0, frame_error_q, busy};
        INDEX_STEADY_CYCLES: read_value = steady_cycles_q;
        INDEX_STEADY_PIXELS: read_value = steady_pixels_q;
        INDEX_PASS_CYCLES: read_value = pass_cycles_q;
        default: read_value = 32'd0;
      endcase
    end
  end

  // The acknowledge and read data are cleared by the core reset only once the
  // request is down, so reg_ack never falls while the host still holds reg_req
  always_ff @(posedge clk) begin
    if (!request_synced) begin
      access_ack <= 1'b0;
    end
    else if (access) begin
      access_ack <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst && !request_synced) begin
      access_data <= 32'd0;
    end
    else if (access) begin
      access_data <= read_value;
    end
  end

  // No access in reset
  always @(posedge clk) begin
    assert (!(access && rst));
  end

endmodule
