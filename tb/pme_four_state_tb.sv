// Four-state testbench of pme_top for Icarus Verilog: control outputs never X or Z after reset
module pme_four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD_NS = 1.176;
  localparam real REG_PERIOD_NS = 5.0;
  localparam real REG_DRIVE_NS = 1.0;
  localparam int STREAM_BEATS = 64 * 16 + 64 * 12;
  localparam int OUT_BEATS = 64 * 48;
  localparam int ACK_LIMIT = 64;
  localparam int TILE_LIMIT = 60000;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam logic [15:0] ADDRESS_PASSES = 16'h0008;
  localparam logic [15:0] ADDRESS_KEY = 16'h000c;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0010;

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

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #1.3;
    forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
  end

  // Failures
  int failures = 0;
  int x_reports = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endtask

  task automatic finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  endtask

  // Each X or Z is reported for its first ten cycles only, to keep the log short
  task automatic unknown(input string name, input logic value);
    x_reports++;
    if (x_reports <= 10)
      fail($sformatf("%s is %b", name, value));
    else
      failures++;
  endtask

  // Core outputs: low while rst_n is low, known in every cycle after it rises
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (in_ready !== 1'b0)
        fail($sformatf("in_ready %b while rst_n is low", in_ready));
      if (out_valid !== 1'b0)
        fail($sformatf("out_valid %b while rst_n is low", out_valid));
    end
    else begin
      if ($isunknown(in_ready))
        unknown("in_ready", in_ready);
      if ($isunknown(out_valid))
        unknown("out_valid", out_valid);
      if ($isunknown(out_last))
        unknown("out_last", out_last);
    end
  end

  // Register port output: low while rst_reg_n is low, known after it rises
  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      if (reg_ack !== 1'b0)
        fail($sformatf("reg_ack %b while rst_reg_n is low", reg_ack));
    end
    else if ($isunknown(reg_ack))
      unknown("reg_ack", reg_ack);
  end

  // Register transfers
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    int waited;
    @(posedge clk_reg);
    #(REG_DRIVE_NS);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_reg);
      if (++waited > ACK_LIMIT) begin
        fail($sformatf("no reg_ack for the access to 0x%04h", address));
        finish_run();
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    #(REG_DRIVE_NS);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      if (++waited > ACK_LIMIT) begin
        fail($sformatf("reg_ack stays high after the access to 0x%04h", address));
        finish_run();
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    transfer(1'b0, address, 32'h0, data);
    if (data !== value)
      fail($sformatf("read 0x%08h at 0x%04h, expected 0x%08h", data, address, value));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    transfer(1'b1, address, value, unused);
  endtask

  // Short tile: one pass of the short case
  logic [128:0] stream [0:STREAM_BEATS - 1];
  logic [64:0] expected [0:OUT_BEATS - 1];
  logic [31:0] config_words [0:2];
  int outputs = 0;
  int wrong = 0;

  task automatic drive_stream();
    @(posedge clk);
    #(CLK_PERIOD_NS / 4.0);
    for (int index = 0; index < STREAM_BEATS; index++) begin
      in_valid = 1'b1;
      {in_last, in_data} = stream[index];
      do @(posedge clk); while (in_ready !== 1'b1);
      #(CLK_PERIOD_NS / 4.0);
    end
    in_valid = 1'b0;
    in_last = 1'b0;
  endtask

  always @(posedge clk) begin
    if (rst_n && out_valid === 1'b1 && out_ready && outputs < OUT_BEATS) begin
      if ({out_last, out_data} !== expected[outputs]) begin
        wrong++;
        if (wrong <= 5)
          fail($sformatf("output beat %0d is %b %h, expected %h", outputs, out_last, out_data,
                         expected[outputs]));
      end
      outputs++;
    end
  end

  initial begin : main
    logic [31:0] data;
    $readmemh("tests/cases/short.stream.hex", stream);
    $readmemh("tests/cases/short.out.hex", expected);
    $readmemh("tests/cases/short.cfg.hex", config_words);
    if ($isunknown(stream[STREAM_BEATS - 1]) || $isunknown(expected[OUT_BEATS - 1]) || config_words[0] !== 32'h0) begin
      fail("case short not read (run from the repository root)");
      finish_run();
    end

    // Both resets, released apart
    repeat (6) @(posedge clk_reg);
    #(REG_DRIVE_NS);
    rst_reg_n = 1'b1;
    repeat (3) @(posedge clk);
    #(CLK_PERIOD_NS / 4.0);
    rst_n = 1'b1;
    out_ready = 1'b1;

    // Register access
    expect_register(ADDRESS_ID, 32'h504d_0001);
    expect_register(ADDRESS_STATUS, 32'h0);
    write_register(ADDRESS_PASSES, config_words[0]);
    write_register(ADDRESS_KEY, config_words[1]);
    expect_register(ADDRESS_KEY, config_words[1]);

    // Tile
    fork
      drive_stream();
      begin
        write_register(ADDRESS_CONTROL, 32'h1);
        expect_register(ADDRESS_STATUS, 32'h1);
      end
    join
    for (int waited = 0; outputs < OUT_BEATS; waited++) begin
      @(posedge clk);
      if (waited == TILE_LIMIT) begin
        fail($sformatf("tile not finished, %0d of %0d output beats", outputs, OUT_BEATS));
        finish_run();
      end
    end
    repeat (20) @(posedge clk);
    expect_register(ADDRESS_STATUS, 32'h0);
    $display("%0d output beats, %0d wrong; %0d clk cycles", outputs, wrong, cycle);
    finish_run();
  end

endmodule
