// Simulation model of the fakeram7_64x256 macro
module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] mem [0:63];

  integer j;

  // An unknown address or write enable corrupts the whole array, as in the kit's models
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (j = 0; j < 64; j = j + 1)
          mem[j] <= 'x;
      end
      else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
