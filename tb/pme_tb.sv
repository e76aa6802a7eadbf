// Testbench of pme_top against the reference model's cases, one run for each +test=NAME
module pme_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Tile geometry
  localparam int WINDOW_BEATS = 64 * 16;
  localparam int ROW_BEATS = 12;
  localparam int PASS_BEATS = 64 * ROW_BEATS;
  localparam int MAX_PASSES = 16;
  localparam int MAX_BEATS = WINDOW_BEATS + MAX_PASSES * PASS_BEATS;
  localparam int OUT_BEATS = 64 * 48;
  localparam int TILE_PIXELS = 192 * 64;
  localparam int PATCH_WIDTH = 8;

  // Counter bounds for one pass, from the slot schedule without stalls. All lanes advance
  // together, so the decisions between lane 3's first and lane 0's last are a fixed number.
  localparam longint STEADY_PIXELS_PER_PASS = 12264;
  localparam longint STEADY_CYCLES_PER_PASS = 21456;
  localparam longint PASS_EXTRA_CYCLES = 96;

  // Throughput targets, Mpixel/s
  localparam real STEADY_TARGET = 485.5;
  localparam real PASS_TARGET = 484.0;

  // Register map
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam logic [15:0] ADDRESS_PASSES = 16'h0008;
  localparam logic [15:0] ADDRESS_KEY = 16'h000c;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0010;
  localparam logic [15:0] ADDRESS_STEADY_CYCLES = 16'h0014;
  localparam logic [15:0] ADDRESS_STEADY_PIXELS = 16'h0018;
  localparam logic [15:0] ADDRESS_PASS_CYCLES = 16'h001c;
  localparam logic [31:0] ID_VALUE = 32'h504d0001;
  localparam logic [31:0] PASSES_RESET = 32'h0000_0003;
  localparam logic [31:0] STATUS_BUSY = 32'h0000_0001;
  localparam logic [31:0] STATUS_FRAME_ERROR = 32'h0000_0002;

  // Register port timing
  localparam real REG_PERIOD_NS = 5.0;
  localparam real REG_PHASE_NS = 1.3;
  localparam real REG_DRIVE_NS = 1.0;
  localparam int REG_ACK_LIMIT = 64;

  // Cycles with a tile open and no beat moving before the run is stopped
  localparam int STALL_LIMIT = 12000;

  // Input gap, output backpressure, stream edits and register traffic
  localparam int INPUT_STEADY = 0;
  localparam int INPUT_RANDOM = 1;
  localparam int INPUT_STALL = 2;
  localparam int OUTPUT_ALWAYS = 0;
  localparam int OUTPUT_RANDOM = 1;
  localparam int OUTPUT_STALL = 2;
  localparam int SEND_NORMAL = 0;
  localparam int SEND_SHORT_ROW = 1;
  localparam int SEND_WRONG_LAST = 2;
  localparam int TRAFFIC_NONE = 0;
  localparam int TRAFFIC_RANDOM = 1;
  localparam int TRAFFIC_NEXT_CASE = 2;
  localparam int TRAFFIC_REG_RESETS = 3;
  localparam int TRAFFIC_STATUS = 4;

  // Stream edits: a reference row of pass 0 loses a beat, or carries a wrong in_last
  localparam int SHORT_ROW_BEAT = WINDOW_BEATS + 20 * ROW_BEATS + 5;
  localparam int WRONG_WINDOW_LAST = 40 * 16 + 7;
  localparam int WRONG_REFERENCE_LAST = WINDOW_BEATS + 20 * ROW_BEATS + 11;

  // Fill values that show how much of a case file was read
  localparam logic [128:0] STREAM_EMPTY = {1'b1, {4{32'hdeadbeef}}};
  localparam logic [64:0] OUTPUT_EMPTY = {1'b1, {2{32'hdeadbeef}}};
  localparam logic [31:0] CONFIG_EMPTY = 32'hdeadbeef;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_reg_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [127:0] in_data = '0;
  logic in_last = 1'b0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [63:0] out_data;
  logic out_last;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  pme_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_last   (in_last),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_last  (out_last),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run settings
  string test_name = "";
  real period_ns = 1.176;
  int unsigned seed = 1;
  logic [31:0] random_state [0:2] = '{32'h1, 32'h2, 32'h3};

  // Failure accounting
  int failures = 0;
  longint cycle = 0;
  longint reg_cycle = 0;
  real last_clk_edge_ns = 0.0;
  real last_reg_edge_ns = 0.0;
  bit core_checks = 1'b0;
  bit reg_checks = 1'b0;

  // Case data
  logic [128:0] case_stream [0:MAX_BEATS];
  logic [128:0] send_stream [0:MAX_BEATS];
  logic [64:0] case_output [0:OUT_BEATS];
  logic [31:0] case_config [0:3];
  logic [31:0] peek_config [0:3];
  string case_name = "";
  logic [31:0] case_passes_register = '0;
  logic [31:0] case_key = '0;
  int case_passes = 1;
  int case_beats = 0;
  int send_count = 0;

  // Tile state, kept by the stream monitor and the reset tasks
  int input_mode = INPUT_STEADY;
  int output_mode = OUTPUT_ALWAYS;
  int traffic_mode = TRAFFIC_NONE;
  bit check_output_data = 1'b1;
  bit stream_open = 1'b0;
  bit stream_abandoned = 1'b0;
  bit tile_running = 1'b0;
  bit arm_start = 1'b0;
  int beats_taken = 0;
  int outputs_taken = 0;
  int output_mismatches = 0;
  bit output_hold = 1'b0;
  logic [64:0] held_output = '0;
  longint last_progress_cycle = 0;
  longint tile_start_cycle = 0;
  longint tile_end_cycle = 0;
  real tile_start_ns = 0.0;
  real tile_end_ns = 0.0;
  int output_stall_left = 0;
  bit output_stall_done = 1'b0;
  bit last_beat_release = 1'b0;
  logic [31:0] next_passes_register = '0;
  logic [31:0] next_key = '0;
  bit next_written = 1'b0;

  // Register port state
  int reg_epoch = 0;
  real request_raised_ns = 0.0;
  real ack_rise_ns = 0.0;
  bit tile_running_at_ack = 1'b0;
  bit reg_sample_valid = 1'b0;
  logic reg_last_ack = 1'b0;
  logic reg_last_req = 1'b0;
  logic reg_last_we = 1'b0;
  logic [31:0] reg_last_rdata = '0;

  // Outcomes of the core reset trials
  int trials_waiting = 0;
  int trials_acknowledged = 0;
  int trials_either = 0;
  int trials_performed_after = 0;

  // Counters read after a tile
  logic [31:0] steady_cycles = '0;
  logic [31:0] steady_pixels = '0;
  logic [31:0] pass_cycles = '0;

  //--------------------------------------------------------------------------
  // Messages and the end of a run
  //--------------------------------------------------------------------------

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns (clk cycle %0d): %s", $realtime, cycle, message);
    if (failures >= 25) begin
      $display("BENCH FAIL: run stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic void fatal(string message);
    fail(message);
    $display("BENCH FAIL: run stopped, %0d failures", failures);
    $finish;
  endfunction

  task automatic finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  endtask

  function automatic void read_plusargs();
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
  endfunction

  function automatic real drive_ns();
    return period_ns * 0.25;
  endfunction

  // xorshift32, one state for each user so that their draws do not interleave
  function automatic int unsigned draw(int stream);
    logic [31:0] state;
    state = random_state[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    random_state[stream] = state;
    return state;
  endfunction

  function automatic void seed_random();
    for (int stream = 0; stream < 3; stream++) begin
      random_state[stream] = (seed * 32'h9e3779b9) ^ (32'h85ebca6b * (stream + 1));
      if (random_state[stream] == 0)
        random_state[stream] = 32'h1;
      void'(draw(stream));
    end
  endfunction

  //--------------------------------------------------------------------------
  // Clocks
  //--------------------------------------------------------------------------

  initial begin
    read_plusargs();
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(REG_PHASE_NS);
    forever begin
      #(REG_PERIOD_NS / 2.0);
      clk_reg = ~clk_reg;
    end
  end

  //--------------------------------------------------------------------------
  // Stream monitor on clk
  //--------------------------------------------------------------------------

  function automatic string offset_text(logic [15:0] offset);
    return $sformatf("(%0d,%0d)", $signed(offset[7:0]), $signed(offset[15:8]));
  endfunction

  function automatic void check_output_beat();
    logic [64:0] expected;
    int row;
    int beat;
    expected = case_output[outputs_taken];
    row = outputs_taken / 48;
    beat = outputs_taken % 48;
    if (out_last !== (outputs_taken == OUT_BEATS - 1))
      fail($sformatf("output beat %0d (row %0d, beat %0d): out_last %b", outputs_taken, row, beat, out_last));
    if (check_output_data && out_data !== expected[63:0]) begin
      output_mismatches++;
      for (int i = 0; i < 4; i++)
        if (out_data[16 * i +: 16] !== expected[16 * i +: 16])
          fail($sformatf("%s: offset of pixel (%0d, %0d) is %s (0x%04h), expected %s (0x%04h)",
                         case_name, 4 * beat + i, row, offset_text(out_data[16 * i +: 16]),
                         out_data[16 * i +: 16], offset_text(expected[16 * i +: 16]),
                         expected[16 * i +: 16]));
    end
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    last_clk_edge_ns = $realtime;
    if (core_checks) begin

      // reset pin
      if (!rst_n && (in_ready !== 1'b0 || out_valid !== 1'b0))
        fail($sformatf("in_ready %b, out_valid %b while rst_n is low", in_ready, out_valid));

      // input stream
      if (rst_n && in_ready === 1'b1 && !stream_open)
        fail($sformatf("in_ready high with no tile stream open (%0d of %0d beats taken)",
                       beats_taken, send_count));
      if (rst_n && in_valid && in_ready === 1'b1 && stream_open) begin
        beats_taken++;
        last_progress_cycle = cycle;
        if (beats_taken == send_count)
          stream_open = 1'b0;
      end

      // output stream
      if (rst_n && output_hold) begin
        if (out_valid !== 1'b1)
          fail($sformatf("out_valid fell before output beat %0d was taken", outputs_taken));
        else if ({out_last, out_data} !== held_output)
          fail($sformatf("output beat %0d changed while out_ready was low", outputs_taken));
      end
      if (rst_n && out_valid === 1'b1) begin
        if (!(tile_running && beats_taken == send_count && outputs_taken < OUT_BEATS))
          fail($sformatf("out_valid high outside a tile's output stream (%0d of %0d beats taken, %0d outputs)",
                         beats_taken, send_count, outputs_taken));
        else if (out_ready) begin
          check_output_beat();
          outputs_taken++;
          last_progress_cycle = cycle;
          if (outputs_taken == OUT_BEATS) begin
            tile_running = 1'b0;
            tile_end_cycle = cycle;
            tile_end_ns = $realtime;
          end
        end
      end
      output_hold = rst_n && out_valid === 1'b1 && !out_ready;
      held_output = {out_last, out_data};

      // watchdog
      if (tile_running && cycle - last_progress_cycle > longint'(STALL_LIMIT))
        fatal($sformatf("%s: no beat moved for %0d cycles (%0d of %0d input beats, %0d outputs, in_ready %b, out_valid %b)",
                        case_name, STALL_LIMIT, beats_taken, send_count, outputs_taken, in_ready, out_valid));
    end
  end

  // Outputs move only on clk edges, or at once when the reset pin falls
  always @(in_ready or out_valid or out_last or out_data)
    if (core_checks && rst_n && $realtime != last_clk_edge_ns)
      fail($sformatf("clk outputs changed between clk edges (in_ready %b, out_valid %b)", in_ready, out_valid));

  always @(negedge rst_n) begin
    #(0.01);
    if (core_checks && !rst_n && (in_ready !== 1'b0 || out_valid !== 1'b0))
      fail($sformatf("in_ready %b, out_valid %b just after rst_n fell", in_ready, out_valid));
  end

  //--------------------------------------------------------------------------
  // Register port monitor on clk_reg
  //--------------------------------------------------------------------------

  always @(posedge clk_reg) begin
    reg_cycle = reg_cycle + 1;
    last_reg_edge_ns = $realtime;
    if (reg_checks) begin
      if (!rst_reg_n && reg_ack !== 1'b0)
        fail($sformatf("reg_ack %b while rst_reg_n is low", reg_ack));
      if (rst_reg_n && reg_sample_valid) begin
        if (reg_last_ack && !reg_ack && reg_last_req)
          fail("reg_ack fell while reg_req was high");
        if (!reg_last_ack && reg_ack && !reg_last_req)
          fail("reg_ack rose with no request");
        if (reg_last_ack && reg_ack && !reg_last_we && reg_rdata !== reg_last_rdata)
          fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h while reg_ack was high",
                         reg_last_rdata, reg_rdata));
      end
      reg_sample_valid = rst_reg_n;
      reg_last_ack = reg_ack;
      reg_last_req = reg_req;
      reg_last_we = reg_we;
      reg_last_rdata = reg_rdata;
    end
  end

  // reg_ack moves only on clk_reg edges, or at once when its reset pin falls
  always @(reg_ack)
    if (reg_checks && rst_reg_n && $realtime != last_reg_edge_ns)
      fail($sformatf("reg_ack changed to %b between clk_reg edges", reg_ack));

  always @(posedge reg_ack)
    ack_rise_ns = $realtime;

  always @(negedge rst_reg_n) begin
    #(0.01);
    if (reg_checks && !rst_reg_n && reg_ack !== 1'b0)
      fail($sformatf("reg_ack %b just after rst_reg_n fell", reg_ack));
  end

  //--------------------------------------------------------------------------
  // Register port host
  //--------------------------------------------------------------------------

  function automatic string transfer_name(input bit write);
    return write ? "write" : "read";
  endfunction

  // One four-phase transfer. Unless immediate, the request rises just after the next clk_reg
  // edge. A reset of the register port drops the transfer, and the host lowers reg_req with it.
  task automatic reg_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input bit immediate, output logic [31:0] read_data, output bit dropped);
    int epoch;
    int waited;
    bit acked;
    dropped = 1'b0;
    acked = 1'b0;
    read_data = '0;
    if (!immediate) begin
      @(posedge clk_reg);
      #(REG_DRIVE_NS);
    end
    epoch = reg_epoch;
    if (write && address[15:2] == ADDRESS_CONTROL[15:2] && data[0] && arm_start) begin
      arm_start = 1'b0;
      stream_open = 1'b1;
      tile_running = 1'b1;
      tile_start_cycle = cycle;
      tile_start_ns = $realtime;
      last_progress_cycle = cycle;
    end
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'h0;
    reg_req = 1'b1;
    request_raised_ns = $realtime;

    // acknowledge
    waited = 0;
    while (!acked && !dropped) begin
      @(posedge clk_reg);
      if (reg_epoch != epoch)
        dropped = 1'b1;
      else if (reg_ack === 1'b1)
        acked = 1'b1;
      else if (++waited == REG_ACK_LIMIT)
        fatal($sformatf("no reg_ack within %0d clk_reg cycles for the %s of 0x%04h",
                        REG_ACK_LIMIT, transfer_name(write), address));
    end
    if (acked) begin
      read_data = reg_rdata;
      tile_running_at_ack = tile_running;
      #(REG_DRIVE_NS);
      if (reg_epoch != epoch)
        dropped = 1'b1;
      else
        reg_req = 1'b0;
    end

    // release
    waited = 0;
    while (acked && !dropped) begin
      @(posedge clk_reg);
      if (reg_epoch != epoch || reg_ack === 1'b0)
        acked = 1'b0;
      else if (++waited == REG_ACK_LIMIT)
        fatal($sformatf("reg_ack still high %0d clk_reg cycles after reg_req fell, address 0x%04h",
                        REG_ACK_LIMIT, address));
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit dropped;
    reg_transfer(1'b1, address, data, 1'b0, unused, dropped);
    if (dropped)
      fail($sformatf("write of 0x%04h dropped", address));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit dropped;
    reg_transfer(1'b0, address, 32'h0, 1'b0, data, dropped);
    if (dropped)
      fail($sformatf("read of 0x%04h dropped", address));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value)
      fail($sformatf("%s: read 0x%08h at 0x%04h, expected 0x%08h", what, data, address, value));
  endtask

  task automatic check_reset_values(input string when);
    expect_register(ADDRESS_ID, ID_VALUE, {"ID ", when});
    expect_register(ADDRESS_PASSES, PASSES_RESET, {"PASSES ", when});
    expect_register(ADDRESS_KEY, 32'h0, {"KEY ", when});
    expect_register(ADDRESS_STATUS, 32'h0, {"STATUS ", when});
    expect_register(ADDRESS_STEADY_CYCLES, 32'h0, {"STEADY_CYCLES ", when});
    expect_register(ADDRESS_STEADY_PIXELS, 32'h0, {"STEADY_PIXELS ", when});
    expect_register(ADDRESS_PASS_CYCLES, 32'h0, {"PASS_CYCLES ", when});
  endtask

  // Unlisted addresses read zero and ignore writes, bits 1..0 are ignored, RO registers hold
  task automatic check_address_map();
    logic [15:0] unlisted [0:9] = '{16'h0020, 16'h0024, 16'h0030, 16'h0040, 16'h0080, 16'h0100,
                                    16'h1000, 16'h8000, 16'h800c, 16'hfffc};
    reg_write(ADDRESS_KEY, 32'h600d_f00d);
    reg_write(ADDRESS_PASSES, 32'h0000_000a);
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], 32'hffff_ffff);
      expect_register(unlisted[i], 32'h0, "unlisted address");
    end
    expect_register(16'h0003, ID_VALUE, "ID at byte 3");
    expect_register(16'h000a, 32'h0000_000a, "PASSES at byte 2");
    expect_register(16'h000d, 32'h600d_f00d, "KEY at byte 1");
    reg_write(16'h100c, 32'h0bad_0bad);
    reg_write(16'h8008, 32'h0000_0005);
    expect_register(ADDRESS_KEY, 32'h600d_f00d, "KEY after writes to its aliases");
    expect_register(ADDRESS_PASSES, 32'h0000_000a, "PASSES after writes to its aliases");
    reg_write(ADDRESS_ID, 32'hffff_ffff);
    reg_write(ADDRESS_STATUS, 32'hffff_ffff);
    reg_write(ADDRESS_STEADY_CYCLES, 32'hffff_ffff);
    reg_write(ADDRESS_STEADY_PIXELS, 32'hffff_ffff);
    reg_write(ADDRESS_PASS_CYCLES, 32'hffff_ffff);
    expect_register(ADDRESS_ID, ID_VALUE, "ID after a write");
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS after a write");
    expect_register(ADDRESS_STEADY_CYCLES, 32'h0, "STEADY_CYCLES after a write");
    expect_register(ADDRESS_STEADY_PIXELS, 32'h0, "STEADY_PIXELS after a write");
    expect_register(ADDRESS_PASS_CYCLES, 32'h0, "PASS_CYCLES after a write");

    // CONTROL without bit 0 starts nothing, which the in_ready check covers
    reg_write(ADDRESS_CONTROL, 32'hffff_fffe);
    repeat (20) @(posedge clk_reg);
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS after CONTROL without START");
    reg_write(ADDRESS_KEY, 32'h0);
    reg_write(ADDRESS_PASSES, PASSES_RESET);
  endtask

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------

  // The pin falls now and rises 4 clk periods later, so that exactly four rising edges see it low
  task automatic core_reset_begin();
    rst_n = 1'b0;
    stream_open = 1'b0;
    stream_abandoned = 1'b1;
    tile_running = 1'b0;
    output_hold = 1'b0;
    arm_start = 1'b0;
  endtask

  task automatic core_reset_pulse(input int periods);
    core_reset_begin();
    #(periods * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset_begin();
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    reg_epoch++;
    reg_sample_valid = 1'b0;
  endtask

  task automatic reg_reset_pulse(input int periods);
    reg_reset_begin();
    #(periods * REG_PERIOD_NS);
    rst_reg_n = 1'b1;
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (3) @(posedge clk_reg);
    core_checks = 1'b1;
    reg_checks = 1'b1;
    repeat (3) @(posedge clk_reg);
    #(REG_DRIVE_NS);
    rst_reg_n = 1'b1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk_reg);
  endtask

  //--------------------------------------------------------------------------
  // Cases
  //--------------------------------------------------------------------------

  function automatic string case_prefix(input string name);
    return {"tests/cases/", name};
  endfunction

  task automatic load_case(input string name);
    string path;
    case_name = name;
    for (int i = 0; i <= MAX_BEATS; i++)
      case_stream[i] = STREAM_EMPTY;
    for (int i = 0; i <= OUT_BEATS; i++)
      case_output[i] = OUTPUT_EMPTY;
    for (int i = 0; i < 4; i++)
      case_config[i] = CONFIG_EMPTY;
    path = {case_prefix(name), ".cfg.hex"};
    $readmemh(path, case_config);
    path = {case_prefix(name), ".stream.hex"};
    $readmemh(path, case_stream);
    path = {case_prefix(name), ".out.hex"};
    $readmemh(path, case_output);

    // configuration
    if (case_config[2] === CONFIG_EMPTY || case_config[3] !== CONFIG_EMPTY)
      fatal($sformatf("case %s: the configuration is not three lines", name));
    if (case_config[2] != PATCH_WIDTH)
      fatal($sformatf("case %s: PATCH_W %0d, the design has %0d", name, case_config[2], PATCH_WIDTH));
    if (case_config[0] > 15)
      fatal($sformatf("case %s: PASSES value 0x%08h", name, case_config[0]));
    case_passes_register = case_config[0];
    case_key = case_config[1];
    case_passes = case_passes_register + 1;
    case_beats = WINDOW_BEATS + case_passes * PASS_BEATS;

    // input stream, with in_last where the row ends
    if (case_stream[case_beats - 1] === STREAM_EMPTY || case_stream[case_beats] !== STREAM_EMPTY)
      fatal($sformatf("case %s: the stream is not %0d beats", name, case_beats));
    for (int i = 0; i < case_beats; i++) begin
      bit row_end;
      row_end = i < WINDOW_BEATS ? i % 16 == 15 : (i - WINDOW_BEATS) % ROW_BEATS == ROW_BEATS - 1;
      if (case_stream[i][128] !== row_end)
        fatal($sformatf("case %s: stream beat %0d has in_last %b", name, i, case_stream[i][128]));
    end

    // output stream, with out_last on the last beat only
    if (case_output[OUT_BEATS - 1] === OUTPUT_EMPTY || case_output[OUT_BEATS] !== OUTPUT_EMPTY)
      fatal($sformatf("case %s: the output is not %0d beats", name, OUT_BEATS));
    for (int i = 0; i < OUT_BEATS; i++)
      if (case_output[i][64] !== (i == OUT_BEATS - 1))
        fatal($sformatf("case %s: output beat %0d has out_last %b", name, i, case_output[i][64]));
    $display("case %s: %0d passes, key 0x%08h", name, case_passes, case_key);
  endtask

  task automatic read_next_config(input string name, output logic [31:0] passes_register,
                                  output logic [31:0] key);
    string path;
    for (int i = 0; i < 4; i++)
      peek_config[i] = CONFIG_EMPTY;
    path = {case_prefix(name), ".cfg.hex"};
    $readmemh(path, peek_config);
    if (peek_config[2] === CONFIG_EMPTY || peek_config[3] !== CONFIG_EMPTY || peek_config[0] > 15)
      fatal($sformatf("case %s: bad configuration", name));
    passes_register = peek_config[0];
    key = peek_config[1];
  endtask

  // The beats as sent: the case's, less one beat of a reference row and with one pad beat at the
  // end, or with two wrong in_last flags and the row lengths kept
  function automatic void build_send(input int kind);
    send_count = 0;
    for (int i = 0; i < case_beats; i++)
      if (!(kind == SEND_SHORT_ROW && i == SHORT_ROW_BEAT)) begin
        send_stream[send_count] = case_stream[i];
        send_count++;
      end
    if (kind == SEND_SHORT_ROW) begin
      send_stream[send_count] = case_stream[case_beats - 1];
      send_count++;
    end
    if (kind == SEND_WRONG_LAST) begin
      send_stream[WRONG_WINDOW_LAST][128] = 1'b1;
      send_stream[WRONG_REFERENCE_LAST][128] = 1'b0;
    end
  endfunction

  //--------------------------------------------------------------------------
  // Stream drivers
  //--------------------------------------------------------------------------

  // Idle cycles before stream beat index
  function automatic int input_gap(input int index);
    int position;
    int pass;
    int row;
    int beat;
    int unsigned value;
    if (input_mode == INPUT_RANDOM) begin
      value = draw(0);
      if (value % 1024 == 0)
        return 200 + (value >> 10) % 1400;
      if (value % 4 == 0)
        return 1 + (value >> 4) % 4;
      return 0;
    end
    if (input_mode != INPUT_STALL)
      return 0;

    // A gap before every beat of the rows that a band change lets in, in passes 0 and 1, and one
    // gap in the middle of a row long enough to starve the lanes
    if (index < WINDOW_BEATS)
      return index % 128 == 77 ? 2 : 0;
    position = index - WINDOW_BEATS;
    pass = position / PASS_BEATS;
    row = (position % PASS_BEATS) / ROW_BEATS;
    beat = position % ROW_BEATS;
    if (pass > 1)
      return 0;
    if ((row >= 13 && row <= 16) || (row >= 45 && row <= 48))
      return 1 + beat % 3;
    if (row == 30 && beat == 5)
      return 3000;
    return 0;
  endfunction

  task automatic drive_stream();
    int index;
    int gap;
    bit taken;
    index = 0;
    @(posedge clk);
    #(drive_ns());
    while (index < send_count && !stream_abandoned) begin
      gap = input_gap(index);
      if (gap > 0) begin
        in_valid = 1'b0;
        for (int idle = 0; idle < gap && !stream_abandoned; idle++)
          @(posedge clk);
        #(drive_ns());
      end
      if (!stream_abandoned) begin
        in_valid = 1'b1;
        in_data = send_stream[index][127:0];
        in_last = send_stream[index][128];
        taken = 1'b0;
        while (!taken && !stream_abandoned) begin
          @(posedge clk);
          taken = rst_n && in_ready === 1'b1;
        end
        #(drive_ns());
        index++;
      end
    end
    in_valid = 1'b0;
    in_last = 1'b0;
    in_data = '0;
  endtask

  function automatic logic next_out_ready();
    int unsigned value;
    case (output_mode)
      OUTPUT_RANDOM: begin
        value = draw(1);
        if (output_stall_left > 0) begin
          output_stall_left--;
          return 1'b0;
        end
        if (value % 4096 == 0)
          output_stall_left = 100 + (value >> 12) % 400;
        return value % 3 != 0;
      end
      OUTPUT_STALL: begin
        if (outputs_taken == 700 && !output_stall_done) begin
          output_stall_done = 1'b1;
          output_stall_left = 1500;
        end
        if (output_stall_left > 0) begin
          output_stall_left--;
          return 1'b0;
        end
        if (outputs_taken >= 1500 && outputs_taken < 1600)
          return cycle[0];
        if (outputs_taken == OUT_BEATS - 1)
          return last_beat_release;
        return 1'b1;
      end
      default:
        return 1'b1;
    endcase
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      #(drive_ns());
      out_ready = next_out_ready();
    end
  end

  //--------------------------------------------------------------------------
  // Tiles
  //--------------------------------------------------------------------------

  task automatic prepare_tile(input string name, input int send_kind, input int in_mode,
                              input int out_mode, input int traffic, input bit check_data);
    load_case(name);
    build_send(send_kind);
    input_mode = in_mode;
    output_mode = out_mode;
    traffic_mode = traffic;
    check_output_data = check_data;
    stream_abandoned = 1'b0;
    beats_taken = 0;
    outputs_taken = 0;
    output_mismatches = 0;
    output_hold = 1'b0;
    output_stall_done = 1'b0;
    output_stall_left = 0;
    last_beat_release = 1'b0;
  endtask

  task automatic program_case();
    reg_write(ADDRESS_PASSES, case_passes_register);
    reg_write(ADDRESS_KEY, case_key);
    expect_register(ADDRESS_PASSES, case_passes_register, "PASSES as written");
    expect_register(ADDRESS_KEY, case_key, "KEY as written");
  endtask

  // START, then STATUS shows BUSY and a cleared FRAME_ERROR
  task automatic start_tile();
    arm_start = 1'b1;
    reg_write(ADDRESS_CONTROL, 32'h1);
    expect_register(ADDRESS_STATUS, STATUS_BUSY, {case_name, ": STATUS after START"});
  endtask

  task automatic random_traffic();
    logic [31:0] data;
    logic [31:0] last_counter [0:2] = '{32'h0, 32'h0, 32'h0};
    int unsigned choice;
    int counter;
    while (tile_running) begin
      choice = draw(2) % 8;
      case (choice)
        0, 1: begin
          reg_read(ADDRESS_STATUS, data);
          if (tile_running_at_ack && data !== STATUS_BUSY)
            fail($sformatf("%s: STATUS 0x%08h during the tile", case_name, data));
        end
        2: begin
          counter = draw(2) % 3;
          reg_read(ADDRESS_STEADY_CYCLES + 16'(4 * counter), data);
          if (data < last_counter[counter])
            fail($sformatf("counter at 0x%04h fell from %0d to %0d during the tile",
                           ADDRESS_STEADY_CYCLES + 16'(4 * counter), last_counter[counter], data));
          last_counter[counter] = data;
        end
        3: begin
          // a START that the engine must ignore, sent well before the tile can end
          if (beats_taken + 64 < send_count)
            reg_write(ADDRESS_CONTROL, 32'h1);
        end
        4:
          expect_register(16'h0020 + 16'(4 * (draw(2) % 8)), 32'h0, "unlisted address during a tile");
        5: begin
          if (!next_written) begin
            next_key = case_key ^ 32'h5a5a_5a5a;
            next_passes_register = case_passes_register ^ 32'h1;
            reg_write(ADDRESS_KEY, next_key);
            reg_write(ADDRESS_PASSES, next_passes_register);
            next_written = 1'b1;
          end
        end
        default:
          repeat (draw(2) % 50) @(posedge clk_reg);
      endcase
    end
  endtask

  // STATUS now and then, and a START while the output driver holds back the last beat, which the
  // engine must ignore because BUSY is still set
  task automatic status_traffic();
    logic [31:0] data;
    while (tile_running && outputs_taken < OUT_BEATS - 1) begin
      repeat (400) @(posedge clk_reg);
      reg_read(ADDRESS_STATUS, data);
      if (tile_running_at_ack && data !== STATUS_BUSY)
        fail($sformatf("%s: STATUS 0x%08h during the tile", case_name, data));
    end
    if (tile_running) begin
      wait (out_valid === 1'b1);
      reg_write(ADDRESS_CONTROL, 32'h1);
      expect_register(ADDRESS_STATUS, STATUS_BUSY, {case_name, ": STATUS with the last beat held"});
    end
    last_beat_release = 1'b1;
  endtask

  task automatic tile_traffic();
    next_written = 1'b0;
    case (traffic_mode)
      TRAFFIC_RANDOM:
        random_traffic();
      TRAFFIC_STATUS:
        status_traffic();
      TRAFFIC_NEXT_CASE: begin
        repeat (100) @(posedge clk_reg);
        reg_write(ADDRESS_PASSES, next_passes_register);
        reg_write(ADDRESS_KEY, next_key);
        next_written = 1'b1;
      end
      TRAFFIC_REG_RESETS:
        reg_reset_sweep();
      default:
        ;
    endcase
  endtask

  task automatic wait_tile_end();
    while (tile_running)
      @(posedge clk);
  endtask

  // Counters after a tile: the fixed number of steady decisions, and cycle counts no shorter than
  // the stall-free schedule and no longer than the tile
  task automatic read_counters(input bit judge, input bit figures);
    real steady_rate;
    real pass_rate;
    longint tile_cycles;
    reg_read(ADDRESS_STEADY_CYCLES, steady_cycles);
    reg_read(ADDRESS_STEADY_PIXELS, steady_pixels);
    reg_read(ADDRESS_PASS_CYCLES, pass_cycles);
    steady_rate = steady_cycles == 0 ? 0.0 : 1000.0 * steady_pixels / (steady_cycles * period_ns);
    pass_rate = pass_cycles == 0 ? 0.0 : 1000.0 * TILE_PIXELS * case_passes / (pass_cycles * period_ns);
    tile_cycles = tile_end_cycle - tile_start_cycle;
    $display("case %s: STEADY_CYCLES %0d, STEADY_PIXELS %0d, PASS_CYCLES %0d, %0d cycles from START; %0.2f and %0.2f Mpixel/s",
             case_name, steady_cycles, steady_pixels, pass_cycles, tile_cycles, steady_rate, pass_rate);
    if (judge) begin
      if (longint'(steady_pixels) != STEADY_PIXELS_PER_PASS * case_passes)
        fail($sformatf("%s: STEADY_PIXELS %0d, expected %0d", case_name, steady_pixels,
                       STEADY_PIXELS_PER_PASS * case_passes));
      if (longint'(steady_cycles) < STEADY_CYCLES_PER_PASS * case_passes)
        fail($sformatf("%s: STEADY_CYCLES %0d, below the stall-free %0d", case_name, steady_cycles,
                       STEADY_CYCLES_PER_PASS * case_passes));
      if (longint'(pass_cycles) < longint'(steady_cycles) + PASS_EXTRA_CYCLES * case_passes)
        fail($sformatf("%s: PASS_CYCLES %0d, below STEADY_CYCLES plus %0d", case_name, pass_cycles,
                       PASS_EXTRA_CYCLES * case_passes));
      if (longint'(pass_cycles) > tile_cycles)
        fail($sformatf("%s: PASS_CYCLES %0d, longer than the tile", case_name, pass_cycles));
    end
    if (figures) begin
      $display("FIGURE pass_mpixel_per_s %0.2f", steady_rate);
      $display("FIGURE pass_total_mpixel_per_s %0.2f", pass_rate);
      if (steady_rate < STEADY_TARGET)
        fail($sformatf("steady rate %0.2f Mpixel/s, below %0.1f", steady_rate, STEADY_TARGET));
      if (pass_rate < PASS_TARGET)
        fail($sformatf("whole-pass rate %0.2f Mpixel/s, below %0.1f", pass_rate, PASS_TARGET));
    end
  endtask

  // One tile from START to the counters; the case is loaded and programmed
  task automatic run_tile(input bit frame_error, input bit judge_counters, input bit figures);
    fork
      drive_stream();
      begin
        start_tile();
        tile_traffic();
      end
    join
    wait_tile_end();
    expect_register(ADDRESS_STATUS, frame_error ? STATUS_FRAME_ERROR : 32'h0, {case_name, ": STATUS after the tile"});
    read_counters(judge_counters, figures);
    if (next_written) begin
      expect_register(ADDRESS_PASSES, next_passes_register, "PASSES written during the tile");
      expect_register(ADDRESS_KEY, next_key, "KEY written during the tile");
    end
    if (check_output_data)
      $display("case %s: %0d output beats checked, %0d wrong", case_name, outputs_taken, output_mismatches);
  endtask

  task automatic plain_tile(input string name);
    prepare_tile(name, SEND_NORMAL, INPUT_STEADY, OUTPUT_ALWAYS, TRAFFIC_NONE, 1'b1);
    program_case();
    run_tile(1'b0, 1'b1, 1'b0);
  endtask

  //--------------------------------------------------------------------------
  // Reset sweeps on the register port
  //--------------------------------------------------------------------------

  // rst_reg_n for 2 clk_reg cycles, k cycles into a transfer, then a request as soon as it ends
  task automatic reg_reset_trial(input bit write, input int k, input real offset_ns);
    logic [31:0] old_key;
    logic [31:0] new_key;
    logic [31:0] data;
    logic [31:0] key;
    bit dropped;
    bit unused;
    old_key = 32'h1100_0000 + (k << 8) + int'(offset_ns * 10);
    new_key = ~old_key;
    reg_write(ADDRESS_KEY, old_key);
    fork
      reg_transfer(write, ADDRESS_KEY, new_key, 1'b0, data, dropped);
      begin
        @(posedge clk_reg);
        repeat (k) @(posedge clk_reg);
        #(offset_ns);
        reg_reset_pulse(2);
      end
    join
    reg_transfer(1'b0, ADDRESS_ID, 32'h0, k % 2 == 0, data, unused);
    if (unused || data !== ID_VALUE)
      fail($sformatf("first read after rst_reg_n (trial %0d): 0x%08h, expected ID", k, data));
    reg_read(ADDRESS_KEY, key);
    if (write && dropped && key !== old_key && key !== new_key)
      fail($sformatf("KEY 0x%08h after a write dropped by rst_reg_n, expected 0x%08h or 0x%08h", key, old_key, new_key));
    if (write && !dropped && key !== new_key)
      fail($sformatf("KEY 0x%08h after a write finished before rst_reg_n, expected 0x%08h", key, new_key));
    if (!write && key !== old_key)
      fail($sformatf("KEY 0x%08h after a read and rst_reg_n, expected 0x%08h", key, old_key));
  endtask

  task automatic reg_reset_sweep();
    for (int write = 0; write < 2; write++)
      for (int k = 0; k < 11; k++)
        reg_reset_trial(write[0], k, k % 2 == 0 ? 1.5 : 3.5);
  endtask

  //--------------------------------------------------------------------------
  // Core reset during a register transfer
  //--------------------------------------------------------------------------

  // rst_n for reset_periods, k clk_reg cycles into a write or read of KEY (k = -1: just before
  // the request rises). The interface allows three outcomes, told apart at the pins:
  // acknowledged (or released) before the pin fell, then the write is cleared and the read data
  // stays; raised too recently for the two-flop synchronizer to have passed it on, then the
  // transfer is performed once after the reset; in between, either of the two.
  task automatic core_reset_trial(input bit write, input int k, input real offset_ns, input int reset_periods);
    logic [31:0] old_key;
    logic [31:0] new_key;
    logic [31:0] data;
    logic [31:0] key;
    bit dropped;
    bit ack_at_reset;
    bit req_at_reset;
    real reset_ns;
    real release_ns;
    bit waits;
    bit cleared;
    old_key = 32'h2200_0000 + (k + 1 << 8) + int'(offset_ns * 10) + (reset_periods << 16);
    new_key = ~old_key;
    reg_write(ADDRESS_KEY, old_key);
    fork
      reg_transfer(write, ADDRESS_KEY, new_key, 1'b0, data, dropped);
      begin
        @(posedge clk_reg);
        if (k >= 0) begin
          repeat (k) @(posedge clk_reg);
          #(offset_ns);
        end
        else
          #(REG_DRIVE_NS / 2.0);
        ack_at_reset = reg_ack;
        req_at_reset = reg_req;
        reset_ns = $realtime;
        core_reset_pulse(reset_periods);
        release_ns = $realtime;
      end
    join
    if (dropped)
      fail("transfer dropped by a core reset");
    waits = reset_ns < request_raised_ns || (req_at_reset && !ack_at_reset && reset_ns - request_raised_ns < period_ns);
    cleared = reset_ns > request_raised_ns && (ack_at_reset || !req_at_reset);
    if (waits)
      trials_waiting++;
    else if (cleared)
      trials_acknowledged++;
    else
      trials_either++;
    if (waits && ack_rise_ns < release_ns)
      fail($sformatf("reg_ack rose at %0.3f ns, during the core reset (trial %0d)", ack_rise_ns, k));
    reg_read(ADDRESS_KEY, key);
    if (write) begin
      if (waits && key !== new_key)
        fail($sformatf("KEY 0x%08h: a write waiting in the core reset was not performed after it (trial %0d, %0.1f ns)",
                       key, k, offset_ns));
      if (cleared && key !== 32'h0)
        fail($sformatf("KEY 0x%08h: an acknowledged write was not cleared by the core reset (trial %0d)", key, k));
      if (!waits && !cleared && key !== new_key && key !== 32'h0)
        fail($sformatf("KEY 0x%08h after a core reset in a write (trial %0d)", key, k));
      if (!waits && !cleared && key === new_key)
        trials_performed_after++;
    end
    else begin
      if (key !== 32'h0)
        fail($sformatf("KEY 0x%08h after a core reset", key));
      if (waits && data !== 32'h0)
        fail($sformatf("read 0x%08h: a read waiting in the core reset did not see the reset value (trial %0d, %0.1f ns)",
                       data, k, offset_ns));
      if (cleared && data !== old_key)
        fail($sformatf("read 0x%08h: an acknowledged read lost its data in the core reset (trial %0d)", data, k));
      if (!waits && !cleared && data !== old_key && data !== 32'h0)
        fail($sformatf("read 0x%08h after a core reset in a read (trial %0d)", data, k));
      if (!waits && !cleared && data === 32'h0)
        trials_performed_after++;
    end
  endtask

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  task automatic watchdog(input real limit_us);
    fork
      begin
        #(limit_us * 1000.0);
        fatal($sformatf("run watchdog: %0.0f us of simulated time", limit_us));
      end
    join_none
  endtask

  task automatic test_workload();
    watchdog(120.0);
    check_reset_values("after reset");
    prepare_tile("workload", SEND_NORMAL, INPUT_STEADY, OUTPUT_ALWAYS, TRAFFIC_NONE, 1'b1);
    program_case();
    run_tile(1'b0, 1'b1, 1'b1);
    $display("FIGURE cycles %0d", tile_end_cycle - tile_start_cycle);
    $display("FIGURE tile_start_ns %0.1f", tile_start_ns);
    $display("FIGURE tile_end_ns %0.1f", tile_end_ns);
  endtask

  task automatic test_idle();
    real idle_start_ns;
    watchdog(60.0);
    check_reset_values("after reset");
    check_address_map();
    idle_start_ns = $realtime;
    repeat (int'(20500.0 / period_ns)) @(posedge clk);
    $display("FIGURE idle_start_ns %0.1f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    check_reset_values("after idle");
  endtask

  task automatic test_stall();
    watchdog(200.0);
    prepare_tile("random", SEND_NORMAL, INPUT_STALL, OUTPUT_STALL, TRAFFIC_STATUS, 1'b1);
    program_case();
    run_tile(1'b0, 1'b1, 1'b0);
  endtask

  task automatic test_ties();
    watchdog(150.0);
    read_next_config("ties_flat", next_passes_register, next_key);
    prepare_tile("ties_striped", SEND_NORMAL, INPUT_STEADY, OUTPUT_ALWAYS, TRAFFIC_NEXT_CASE, 1'b1);
    program_case();
    run_tile(1'b0, 1'b1, 1'b0);

    // the second tile runs on the values written during the first
    prepare_tile("ties_flat", SEND_NORMAL, INPUT_STEADY, OUTPUT_ALWAYS, TRAFFIC_NONE, 1'b1);
    run_tile(1'b0, 1'b1, 1'b0);
  endtask

  task automatic test_saturate();
    watchdog(700.0);
    plain_tile("saturate");
    plain_tile("saturate_left");
    plain_tile("limits");
  endtask

  task automatic test_framing();
    watchdog(150.0);
    prepare_tile("short", SEND_SHORT_ROW, INPUT_STEADY, OUTPUT_ALWAYS, TRAFFIC_NONE, 1'b0);
    program_case();
    run_tile(1'b1, 1'b0, 1'b0);
    plain_tile("short");

    // in_last wrong but rows of the right length: the engine counts beats, so offsets still hold
    prepare_tile("short", SEND_WRONG_LAST, INPUT_STEADY, OUTPUT_ALWAYS, TRAFFIC_NONE, 1'b1);
    run_tile(1'b1, 1'b1, 1'b0);
  endtask

  // Core reset mid-stream, then a read of PASSES when the pin rises (immediate) or one clk_reg
  // cycle later, which must see the reset value
  task automatic reset_then_access(input bit immediate);
    logic [31:0] data;
    bit dropped;
    core_reset_pulse(4);
    reg_transfer(1'b0, ADDRESS_PASSES, 32'h0, immediate, data, dropped);
    if (dropped || data !== PASSES_RESET)
      fail($sformatf("PASSES 0x%08h in the first access after the core reset", data));
    check_reset_values("after a core reset");
  endtask

  task automatic test_reset_core();
    int when;
    watchdog(250.0);
    check_reset_values("after reset");

    // mid input stream
    prepare_tile("short", SEND_NORMAL, INPUT_STEADY, OUTPUT_ALWAYS, TRAFFIC_NONE, 1'b1);
    program_case();
    fork
      drive_stream();
      begin
        start_tile();
        wait (beats_taken >= WINDOW_BEATS + 300);
        @(posedge clk);
        #(period_ns * 0.6);
        reset_then_access(1'b1);
      end
    join

    // mid output stream
    prepare_tile("short", SEND_NORMAL, INPUT_STEADY, OUTPUT_ALWAYS, TRAFFIC_NONE, 1'b1);
    program_case();
    fork
      drive_stream();
      begin
        start_tile();
        wait (outputs_taken >= 1000);
        @(posedge clk);
        #(period_ns * 0.4);
        reset_then_access(1'b0);
      end
    join

    // at a random time in the tile
    when = draw(2) % 24000;
    prepare_tile("short", SEND_NORMAL, INPUT_STEADY, OUTPUT_ALWAYS, TRAFFIC_NONE, 1'b1);
    program_case();
    fork
      drive_stream();
      begin
        start_tile();
        repeat (when) @(posedge clk);
        #(period_ns * (draw(2) % 1000) / 1000.0);
        $display("core reset %0d cycles after START, %0d input beats and %0d outputs taken",
                 when, beats_taken, outputs_taken);
        reset_then_access(1'b1);
      end
    join

    plain_tile("short");
  endtask

  task automatic test_reset_reg();
    watchdog(150.0);
    check_reset_values("after reset");
    prepare_tile("short", SEND_NORMAL, INPUT_STEADY, OUTPUT_ALWAYS, TRAFFIC_REG_RESETS, 1'b1);
    program_case();
    run_tile(1'b0, 1'b1, 1'b0);
  endtask

  task automatic test_reset_both();
    logic [31:0] data;
    bit dropped;
    watchdog(150.0);

    // both pins together, mid-tile and mid-transfer
    prepare_tile("short", SEND_NORMAL, INPUT_STEADY, OUTPUT_ALWAYS, TRAFFIC_NONE, 1'b1);
    program_case();
    fork
      drive_stream();
      begin
        start_tile();
        wait (beats_taken >= WINDOW_BEATS + 100);
        fork
          reg_transfer(1'b0, ADDRESS_STATUS, 32'h0, 1'b0, data, dropped);
          begin
            @(posedge clk_reg);
            repeat (3) @(posedge clk_reg);
            #(2.2);
            core_reset_begin();
            reg_reset_begin();
            #(2 * REG_PERIOD_NS);
            rst_n = 1'b1;
            rst_reg_n = 1'b1;
          end
        join
        reg_transfer(1'b0, ADDRESS_ID, 32'h0, 1'b1, data, dropped);
        if (dropped || data !== ID_VALUE)
          fail($sformatf("0x%08h in the first read after both resets, expected ID", data));
        check_reset_values("after both resets");
      end
    join

    // overlapping, core first and port first
    reg_write(ADDRESS_KEY, 32'h3300_0001);
    @(posedge clk_reg);
    #(0.7);
    fork
      core_reset_pulse(4);
      begin
        #(2.0);
        reg_reset_pulse(2);
      end
    join
    check_reset_values("after rst_n then rst_reg_n");
    reg_write(ADDRESS_KEY, 32'h3300_0002);
    @(posedge clk_reg);
    #(3.1);
    fork
      reg_reset_pulse(2);
      begin
        #(3.0);
        core_reset_pulse(4);
      end
    join
    check_reset_values("after rst_reg_n then rst_n");

    // rst_n at each clk_reg cycle of a write and of a read, and once held across a whole request
    for (int write = 0; write < 2; write++) begin
      core_reset_trial(write[0], -1, 0.0, 4);
      for (int k = 0; k < 12; k++) begin
        core_reset_trial(write[0], k, 1.5, 4);
        core_reset_trial(write[0], k, 3.5, 4);
      end
      core_reset_trial(write[0], -1, 0.0, 40);
    end
    $display("core reset trials: %0d waiting, %0d acknowledged, %0d in the synchronizer window (%0d of them performed after the reset)",
             trials_waiting, trials_acknowledged, trials_either, trials_performed_after);

    plain_tile("short");
  endtask

  task automatic test_random();
    watchdog(400.0);
    prepare_tile("random", SEND_NORMAL, INPUT_RANDOM, OUTPUT_RANDOM, TRAFFIC_RANDOM, 1'b1);
    program_case();
    run_tile(1'b0, 1'b1, 1'b0);
    prepare_tile("workload", SEND_NORMAL, INPUT_RANDOM, OUTPUT_RANDOM, TRAFFIC_RANDOM, 1'b1);
    program_case();
    run_tile(1'b0, 1'b1, 1'b0);
  endtask

  task automatic test_edges();
    watchdog(120.0);
    plain_tile("edges");
  endtask

  initial begin : main
    read_plusargs();
    seed_random();
    $display("run %s: clk period %0.3f ns, seed %0d", test_name, period_ns, seed);
    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "stall": test_stall();
      "ties": test_ties();
      "saturate": test_saturate();
      "framing": test_framing();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_both": test_reset_both();
      "random": test_random();
      "edges": test_edges();
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase
    repeat (10) @(posedge clk);
    finish_run();
  end

endmodule
