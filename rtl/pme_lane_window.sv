// Window memory. Eight fakeram_256x64 banks hold the target window: bank
// 2 * (v mod 4) + (w mod 2) holds row v and 8-pixel word w at address
// 16 * (v div 4) + (w div 2). A fill beat writes both banks of its row phase.
// A candidate's bank addresses are captured by the banks one enabled cycle
// after the address stage, and the read data feeds the align stage.
module pme_lane_window
  import pme_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           enable,

  input  logic                           fill_valid,
  input  logic                           fill_window,
  input  logic [5:0]                     fill_row,
  input  logic [3:0]                     fill_beat,
  input  logic [127:0]                   fill_data,

  input  logic [WINDOW_BANKS-1:0][7:0]   bank_address,
  input  logic [2:0]                     bank_shift,
  input  logic                           bank_swap,
  input  logic [1:0]                     bank_row_phase,
  input  logic [OFFSET_W-1:0]            bank_offset,
  input  logic                           bank_valid,

  output logic [WINDOW_BANKS-1:0][63:0]  read_data,
  output logic [2:0]                     read_shift,
  output logic                           read_swap,
  output logic [1:0]                     read_row_phase,
  output logic [OFFSET_W-1:0]            read_offset,
  output logic                           read_valid
);

  // The banks capture an address at every edge, also in a stall. A stalled
  // cycle must not move them on to the address register's next word, so it
  // gives them again the address (and enable) that they captured last.
  logic [WINDOW_BANKS-1:0][7:0] held_address;
  logic                         held_enable;
  logic [WINDOW_BANKS-1:0][7:0] read_address;
  logic                         read_enable;

  assign read_address = enable ? bank_address : held_address;
  assign read_enable = enable ? bank_valid : held_enable;

  always_ff @(posedge clk) begin
    held_address <= read_address;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_enable <= 1'b0;
    end
    else begin
      held_enable <= read_enable;
    end
  end

  // Banks
  logic                    window_write;
  logic [WINDOW_BANKS-1:0] bank_write;
  logic [WINDOW_BANKS-1:0] bank_enable;
  logic [WINDOW_BANKS-1:0][7:0] macro_address;
  logic [7:0]              fill_address;

  assign window_write = fill_valid && fill_window;
  assign fill_address = {fill_row[5:2], fill_beat};

  always_comb begin
    for (int bank = 0; bank < WINDOW_BANKS; bank++) begin
      bank_write[bank] = window_write && (fill_row[1:0] == 2'(bank / 2));
      bank_enable[bank] = bank_write[bank] || read_enable;
      macro_address[bank] = bank_write[bank] ? fill_address : read_address[bank];
    end
  end

  pme_sram_256x64 u_win0 (
    .clk          (clk),
    .chip_enable  (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (macro_address[0]),
    .write_data   (fill_data[63:0]),
    .read_data    (read_data[0])
  );

  pme_sram_256x64 u_win1 (
    .clk          (clk),
    .chip_enable  (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (macro_address[1]),
    .write_data   (fill_data[127:64]),
    .read_data    (read_data[1])
  );

  pme_sram_256x64 u_win2 (
    .clk          (clk),
    .chip_enable  (bank_enable[2]),
    .write_enable (bank_write[2]),
    .address      (macro_address[2]),
    .write_data   (fill_data[63:0]),
    .read_data    (read_data[2])
  );

  pme_sram_256x64 u_win3 (
    .clk          (clk),
    .chip_enable  (bank_enable[3]),
    .write_enable (bank_write[3]),
    .address      (macro_address[3]),
    .write_data   (fill_data[127:64]),
    .read_data    (read_data[3])
  );

  pme_sram_256x64 u_win4 (
    .clk          (clk),
    .chip_enable  (bank_enable[4]),
    .write_enable (bank_write[4]),
    .address      (macro_address[4]),
    .write_data   (fill_data[63:0]),
    .read_data    (read_data[4])
  );

  pme_sram_256x64 u_win5 (
    .clk          (clk),
    .chip_enable  (bank_enable[5]),
    .write_enable (bank_write[5]),
    .address      (macro_address[5]),
    .write_data   (fill_data[127:64]),
    .read_data    (read_data[5])
  );

  pme_sram_256x64 u_win6 (
    .clk          (clk),
    .chip_enable  (bank_enable[6]),
    .write_enable (bank_write[6]),
    .address      (macro_address[6]),
    .write_data   (fill_data[63:0]),
    .read_data    (read_data[6])
  );

  pme_sram_256x64 u_win7 (
    .clk          (clk),
    .chip_enable  (bank_enable[7]),
    .write_enable (bank_write[7]),
    .address      (macro_address[7]),
    .write_data   (fill_data[127:64]),
    .read_data    (read_data[7])
  );

  // Read stage
  always_ff @(posedge clk) begin
    if (enable) begin
      read_shift <= bank_shift;
      read_swap <= bank_swap;
      read_row_phase <= bank_row_phase;
      read_offset <= bank_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end
    else if (enable) begin
      read_valid <= bank_valid;
    end
  end

  // Window fill happens only between tiles. The state is random until the reset has acted, so
  // nothing is judged before it.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
    else if (reset_seen) begin
      assert (!(window_write && read_enable));
    end
  end

endmodule
