// Lane testbench: plays the top for one lane and checks its winners against a reference scan

module pme_lane_unit_tb;
  import pme_pkg::*;

  // Options
  int lane_index = 0;
  int passes = 2;
  int rows_per_pass = 16;
  int stall_percent = 10;
  int gap_percent = 20;
  int seed = 1;
  int content = 0;
  int random_current = 0;
  int dump = 0;
  real period_ns = 1.176;
  logic [31:0] key = 32'h1234abcd;

  logic clk = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Device under test
  logic         rst;
  logic         ctl_en;
  logic         ctl_start;
  logic [5:0]   ctl_row;
  logic         ctl_reverse;
  logic [3:0]   ctl_pass;
  logic [31:0]  ctl_key;
  logic         fill_valid;
  logic         fill_window;
  logic [5:0]   fill_row;
  logic [3:0]   fill_beat;
  logic         fill_commit;
  logic [127:0] fill_data;
  logic [15:0]  cur_offset;
  logic [15:0]  nbr_offset;
  logic         win_valid;
  logic [15:0]  win_offset;
  logic         sts_busy;
  logic [2:0]   scan_out;

  pme_lane dut (
    .clk         (clk),
    .rst         (rst),
    .ctl_en      (ctl_en),
    .ctl_start   (ctl_start),
    .ctl_row     (ctl_row),
    .ctl_reverse (ctl_reverse),
    .ctl_pass    (ctl_pass),
    .ctl_key     (ctl_key),
    .fill_valid  (fill_valid),
    .fill_window (fill_window),
    .fill_row    (fill_row),
    .fill_beat   (fill_beat),
    .fill_commit (fill_commit),
    .fill_data   (fill_data),
    .cur_offset  (cur_offset),
    .nbr_offset  (nbr_offset),
    .win_valid   (win_valid),
    .win_offset  (win_offset),
    .sts_busy    (sts_busy),
    .scan_en     (1'b0),
    .scan_in     (3'b000),
    .scan_out    (scan_out)
  );

  // Random numbers
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  // Content
  logic [7:0]  window [WINDOW_H][WINDOW_W];
  logic [7:0]  reference [TILE_H][TILE_W];
  logic [15:0] current [TILE_H][TILE_W];
  logic [15:0] winner [TILE_H][TILE_W];
  string       window_file;
  string       reference_file;
  logic [7:0]  flat_window [WINDOW_H * WINDOW_W];
  logic [7:0]  flat_reference [TILE_H * TILE_W];

  task automatic make_content();
    int shift_x;
    int shift_y;
    shift_x = int'(next_random() % 9) - 4;
    shift_y = int'(next_random() % 3) - 1;
    for (int v = 0; v < WINDOW_H; v++) begin
      for (int u = 0; u < WINDOW_W; u++) begin
        case (content)
          1: window[v][u] = 8'(60 + v + 80 * ((u / 8) % 2));
          2: window[v][u] = 8'd130;
          3: window[v][u] = 8'(u / 2 + v + (next_random() % 4));
          default: window[v][u] = 8'(next_random());
        endcase
      end
    end
    for (int y = 0; y < TILE_H; y++) begin
      for (int x = 0; x < TILE_W; x++) begin
        int u;
        int v;
        u = x + TILE_COLUMN + shift_x;
        v = y + shift_y;
        if (v < 0) v = 0;
        if (v > WINDOW_H - 1) v = WINDOW_H - 1;
        case (content)
          1: reference[y][x] = 8'(60 + y + 80 * (((x + TILE_COLUMN + 5) / 8) % 2) + (next_random() % 5));
          2: reference[y][x] = 8'd90;
          3: reference[y][x] = 8'(255 - (next_random() % 4));
          default: reference[y][x] = 8'(window[v][u] + (next_random() % 3));
        endcase
      end
    end
    if ($value$plusargs("window=%s", window_file)) begin
      $readmemh(window_file, flat_window);
      for (int v = 0; v < WINDOW_H; v++) begin
        for (int u = 0; u < WINDOW_W; u++) begin
          window[v][u] = flat_window[v * WINDOW_W + u];
        end
      end
    end
    if ($value$plusargs("reference=%s", reference_file)) begin
      $readmemh(reference_file, flat_reference);
      for (int y = 0; y < TILE_H; y++) begin
        for (int x = 0; x < TILE_W; x++) begin
          reference[y][x] = flat_reference[y * TILE_W + x];
        end
      end
    end
  endtask

  // Reference scan
  function automatic logic [35:0] pixel_hash(int x, int y, int pass_number);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    a = 32'h9e3779b9 + 32'(x);
    b = 32'h9e3779b9 + 32'(y);
    c = key + 32'(pass_number);
    a = (a - b - c) ^ (c >> 13);
    b = (b - c - a) ^ (a << 8);
    c = (c - a - b) ^ (b >> 13);
    a = (a - b - c) ^ (c >> 12);
    b = (b - c - a) ^ (a << 16);
    c = (c - a - b) ^ (b >> 5);
    a = (a - b - c) ^ (c >> 3);
    b = (b - c - a) ^ (a << 10);
    c = (c - a - b) ^ (b >> 15);
    return {b[3:0], c};
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int field(logic [35:0] value, int low, int bits);
    int result;
    result = int'((value >> low) & ((36'd1 << bits) - 1));
    if (result >= (1 << (bits - 1))) result = result - (1 << bits);
    return result;
  endfunction

  function automatic int patch_cost(int rx0, int ry0, int dx, int dy);
    int total;
    total = 0;
    for (int i = 0; i < PATCH_H; i++) begin
      for (int j = 0; j < PATCH_W; j++) begin
        int difference;
        difference = int'(reference[ry0 + i][rx0 + j]) - int'(window[ry0 + dy + i][rx0 + TILE_COLUMN + dx + j]);
        total += (difference < 0) ? -difference : difference;
      end
    end
    return total;
  endfunction

  function automatic logic [15:0] legal(int cx, int cy, int rx0, int ry0);
    int dx;
    int dy;
    dx = clamp(clamp(cx, -128, 127), -(rx0 + TILE_COLUMN), WINDOW_W - TILE_COLUMN - PATCH_W - rx0);
    dy = clamp(clamp(cy, -128, 127), -ry0, WINDOW_H - PATCH_H - ry0);
    return {8'(dy), 8'(dx)};
  endfunction

  task automatic reference_pass(int pass_number);
    int reverse;
    int step;
    reverse = pass_number % 2;
    step = reverse ? -1 : 1;
    for (int row_step = 0; row_step < TILE_H; row_step++) begin
      int y;
      y = reverse ? TILE_H - 1 - row_step : row_step;
      for (int column_step = 0; column_step < TILE_W; column_step++) begin
        int x;
        int rx0;
        int ry0;
        int own_x;
        int own_y;
        int raw_x [CANDIDATES];
        int raw_y [CANDIDATES];
        int best_cost;
        logic [15:0] best;
        logic [35:0] value;
        x = reverse ? TILE_W - 1 - column_step : column_step;
        rx0 = clamp(x - PATCH_HALF, 0, TILE_W - PATCH_W);
        ry0 = clamp(y - 1, 0, TILE_H - PATCH_H);
        own_x = int'(signed'(current[y][x][7:0]));
        own_y = int'(signed'(current[y][x][15:8]));
        raw_x[0] = own_x;
        raw_y[0] = own_y;
        if (x - step >= 0 && x - step < TILE_W) begin
          raw_x[1] = int'(signed'(winner[y][x - step][7:0]));
          raw_y[1] = int'(signed'(winner[y][x - step][15:8]));
        end
        else begin
          raw_x[1] = own_x;
          raw_y[1] = own_y;
        end
        if (y - step >= 0 && y - step < TILE_H) begin
          raw_x[2] = int'(signed'(winner[y - step][x][7:0]));
          raw_y[2] = int'(signed'(winner[y - step][x][15:8]));
        end
        else begin
          raw_x[2] = own_x;
          raw_y[2] = own_y;
        end
        value = pixel_hash(x, y, pass_number);
        raw_x[3] = own_x + field(value, 0, 6);
        raw_y[3] = own_y + field(value, 6, 6);
        raw_x[4] = own_x + field(value, 12, 5);
        raw_y[4] = own_y + field(value, 17, 5);
        raw_x[5] = own_x + field(value, 22, 4);
        raw_y[5] = own_y + field(value, 26, 4);
        raw_x[6] = own_x + field(value, 30, 3);
        raw_y[6] = own_y + field(value, 33, 3);
        best_cost = 1 << 20;
        best = 16'd0;
        for (int index = 0; index < CANDIDATES; index++) begin
          logic [15:0] candidate;
          int cost;
          candidate = legal(raw_x[index], raw_y[index], rx0, ry0);
          cost = patch_cost(rx0, ry0, int'(signed'(candidate[7:0])), int'(signed'(candidate[15:8])));
          if (cost < best_cost) begin
            best_cost = cost;
            best = candidate;
          end
        end
        winner[y][x] = best;
      end
    end
  endtask

  // Drive history, for the output timing check
  int   history_phase [3];
  logic history_enable [3];
  int   history_slot [3];

  // Expected winners in issue order
  logic [15:0] expected [TILE_W * 16];
  int          expected_slot [TILE_W * 16];
  int          expected_count;
  int          checked_count;
  int          error_count;

  // Reference stream state
  int          reference_position;
  int          reference_beat;
  logic        position_written [TILE_H];
  int          lowest_needed;

  function automatic int row_of_band(int band, int pass_number);
    return (pass_number % 2) ? TILE_H - 1 - 4 * band - lane_index : 4 * band + lane_index;
  endfunction

  function automatic int first_position(int band, int pass_number);
    int y;
    int ry0;
    y = row_of_band(band, pass_number);
    ry0 = clamp(y - 1, 0, TILE_H - PATCH_H);
    return (pass_number % 2) ? TILE_H - 1 - (ry0 + PATCH_H - 1) : ry0;
  endfunction

  function automatic int row_ready(int band, int pass_number);
    int low;
    low = first_position(band, pass_number);
    for (int q = low; q < low + PATCH_H; q++) begin
      if (!position_written[q]) return 0;
    end
    return 1;
  endfunction

  // One reference beat, if the stream and the ring allow it
  task automatic offer_reference_beat(int pass_number, logic enable, int phase);
    int beat;
    int y;
    logic commit;
    fill_valid <= 1'b0;
    if (reference_position >= TILE_H) return;
    if (reference_position >= lowest_needed + REFERENCE_SLOTS) return;
    if (chance(gap_percent)) return;
    beat = (pass_number % 2) ? REFERENCE_BEATS - 1 - reference_beat : reference_beat;
    commit = reference_beat % 2 == 1;
    if (commit && enable && phase > 2) return;
    y = (pass_number % 2) ? TILE_H - 1 - reference_position : reference_position;
    fill_valid <= 1'b1;
    fill_window <= 1'b0;
    fill_row <= 6'(reference_position % REFERENCE_SLOTS);
    fill_beat <= 4'(beat);
    fill_commit <= commit;
    for (int i = 0; i < BEAT_PIXELS; i++) begin
      fill_data[8 * i +: 8] <= reference[y][BEAT_PIXELS * beat + i];
    end
    reference_beat++;
    if (reference_beat == REFERENCE_BEATS) begin
      position_written[reference_position] = 1'b1;
      reference_beat = 0;
      reference_position++;
    end
  endtask

  task automatic run_pass(int pass_number);
    int slot;
    int phase;
    int last_slot;
    int drain;
    int started_band;
    logic enable;
    logic reverse;

    reverse = 1'(pass_number % 2);
    for (int q = 0; q < TILE_H; q++) position_written[q] = 1'b0;
    reference_position = 0;
    reference_beat = 0;
    started_band = -1;
    lowest_needed = first_position(0, pass_number);

    // Expected winners of the lane's rows, in issue order
    reference_pass(pass_number);
    expected_count = 0;
    checked_count = 0;
    for (int band = 0; band < rows_per_pass; band++) begin
      int y;
      y = row_of_band(band, pass_number);
      for (int position = 0; position < TILE_W; position++) begin
        int x;
        x = reverse ? TILE_W - 1 - position : position;
        expected[expected_count] = winner[y][x];
        expected_slot[expected_count] = band * TILE_W + position;
        expected_count++;
      end
    end

    slot = -1;
    phase = 0;
    last_slot = rows_per_pass * TILE_W - 1;
    drain = 0;
    while (drain < 3 * SLOT_PHASES) begin
      int band;
      int position;
      int y;
      int x;
      @(posedge clk);

      band = (slot + 1) / TILE_W;
      position = slot - band * TILE_W;

      // Enable: stalls only in phase 0
      enable = 1'b1;
      if (phase == 0) begin
        if (chance(stall_percent)) enable = 1'b0;
        if (slot + 1 == band * TILE_W && band < rows_per_pass && !row_ready(band, pass_number)) enable = 1'b0;
      end
      if (slot > last_slot + 1) drain++;
      ctl_en <= enable;
      ctl_reverse <= reverse;
      ctl_pass <= 4'(pass_number);
      ctl_key <= key;

      // Row start in phase 0 of the build slot
      ctl_start <= 1'b0;
      ctl_row <= 6'(next_random());
      if (phase == 0 && slot + 1 == band * TILE_W && band < rows_per_pass) begin
        ctl_start <= 1'b1;
        ctl_row <= 6'(row_of_band(band, pass_number));
        if (enable) begin
          started_band = band;
          lowest_needed = first_position(band, pass_number);
        end
      end

      // Current offset of the next slot's pixel in phase 6
      cur_offset <= 16'(next_random());
      if (phase == 6 && slot + 1 <= last_slot) begin
        int next_band;
        int next_position;
        next_band = (slot + 1) / TILE_W;
        next_position = (slot + 1) % TILE_W;
        y = row_of_band(next_band, pass_number);
        x = reverse ? TILE_W - 1 - next_position : next_position;
        cur_offset <= current[y][x];
      end

      // Across-row neighbour of this slot's pixel in phase 5
      nbr_offset <= 16'(next_random());
      if (phase == 5 && slot >= 0 && slot <= last_slot) begin
        band = slot / TILE_W;
        position = slot % TILE_W;
        y = row_of_band(band, pass_number);
        x = reverse ? TILE_W - 1 - position : position;
        if (reverse && y < TILE_H - 1) nbr_offset <= winner[y + 1][x];
        if (!reverse && y > 0) nbr_offset <= winner[y - 1][x];
      end

      offer_reference_beat(pass_number, enable, phase);

      history_phase[0] <= phase;
      history_enable[0] <= enable;
      history_slot[0] <= slot;

      if (enable) begin
        phase++;
        if (phase == SLOT_PHASES) begin
          phase = 0;
          slot++;
        end
      end
    end

    @(posedge clk);
    ctl_en <= 1'b0;
    fill_valid <= 1'b0;
    repeat (4) @(posedge clk);
    if (sts_busy) begin
      $display("BENCH FAIL lane still busy after pass %0d", pass_number);
      error_count++;
    end
    if (checked_count != expected_count) begin
      $display("BENCH FAIL pass %0d: %0d of %0d winners", pass_number, checked_count, expected_count);
      error_count++;
    end
    for (int y = 0; y < TILE_H; y++) begin
      for (int x = 0; x < TILE_W; x++) begin
        current[y][x] = winner[y][x];
      end
    end
  endtask

  // Winner check
  int pass_now;

  always @(posedge clk) begin
    history_phase[1] <= history_phase[0];
    history_enable[1] <= history_enable[0];
    history_slot[1] <= history_slot[0];
    history_phase[2] <= history_phase[1];
    history_enable[2] <= history_enable[1];
    history_slot[2] <= history_slot[1];
    if (!rst && win_valid !== 1'b0) begin
      if (win_valid !== 1'b1) begin
        $display("BENCH FAIL unknown win_valid");
        error_count++;
      end
      else if (history_enable[1]) begin
        if (checked_count >= expected_count) begin
          $display("BENCH FAIL extra winner %h", win_offset);
          error_count++;
        end
        else begin
          if (win_offset !== expected[checked_count]) begin
            $display("BENCH FAIL pass %0d winner %0d: %h, expected %h", pass_now, checked_count, win_offset, expected[checked_count]);
            error_count++;
          end
          if (history_phase[1] != 6 || history_slot[1] != expected_slot[checked_count] + 1) begin
            $display("BENCH FAIL pass %0d winner %0d in slot %0d phase %0d", pass_now, checked_count, history_slot[1], history_phase[1]);
            error_count++;
          end
          if (dump) begin
            $display("WINNER %0d %0d %h", pass_now, checked_count, win_offset);
          end
          checked_count++;
        end
      end
    end
    if (!rst && (sts_busy === 1'bx || scan_out !== 3'b000)) begin
      $display("BENCH FAIL unknown control output");
      error_count++;
    end
  end

  // Sequence
  initial begin
    if ($value$plusargs("lane=%d", lane_index)) begin
    end
    if ($value$plusargs("passes=%d", passes)) begin
    end
    if ($value$plusargs("rows=%d", rows_per_pass)) begin
    end
    if ($value$plusargs("stalls=%d", stall_percent)) begin
    end
    if ($value$plusargs("gaps=%d", gap_percent)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("content=%d", content)) begin
    end
    if ($value$plusargs("random_current=%d", random_current)) begin
    end
    if ($value$plusargs("dump=%d", dump)) begin
    end
    if ($value$plusargs("key=%h", key)) begin
    end
    random_state = 32'(seed) * 32'h9e3779b9 + 32'h1;
    error_count = 0;
    make_content();
    for (int y = 0; y < TILE_H; y++) begin
      for (int x = 0; x < TILE_W; x++) begin
        current[y][x] = random_current ? 16'(next_random()) : 16'd0;
      end
    end

    rst = 1'b1;
    ctl_en = 1'b0;
    ctl_start = 1'b0;
    fill_valid = 1'b0;
    ctl_row = 6'd0;
    ctl_reverse = 1'b0;
    ctl_pass = 4'd0;
    ctl_key = key;
    fill_window = 1'b0;
    fill_row = 6'd0;
    fill_beat = 4'd0;
    fill_commit = 1'b0;
    fill_data = '0;
    cur_offset = 16'd0;
    nbr_offset = 16'd0;
    repeat (6) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);

    // Window, one beat a cycle
    for (int v = 0; v < WINDOW_H; v++) begin
      for (int beat = 0; beat < WINDOW_BEATS; beat++) begin
        @(posedge clk);
        fill_valid <= 1'b1;
        fill_window <= 1'b1;
        fill_row <= 6'(v);
        fill_beat <= 4'(beat);
        fill_commit <= 1'b0;
        for (int i = 0; i < BEAT_PIXELS; i++) begin
          fill_data[8 * i +: 8] <= window[v][BEAT_PIXELS * beat + i];
        end
      end
    end
    @(posedge clk);
    fill_valid <= 1'b0;

    for (int pass_number = 0; pass_number < passes; pass_number++) begin
      pass_now = pass_number;
      run_pass(pass_number);
    end

    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(period_ns * 2000000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
