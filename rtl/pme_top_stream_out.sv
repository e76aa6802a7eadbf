// Output stream. A main register drives the port and a spare register catches
// the beat that was already on its way when the port stalled, so the readout
// sees a registered ready and out_ready only steers these two registers.
module pme_top_stream_out (
  input  logic        clk,
  input  logic        rst,

  // Readout beats
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        beat_last,
  output logic        beat_ready,

  // Stream port
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,
  output logic        last_take
);

  logic        main_valid;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic        spare_last;
  logic        take;
  logic        push;
  logic        main_free;

  assign out_valid = main_valid && !rst;
  assign beat_ready = !spare_valid;
  assign take = out_valid && out_ready;
  assign push = beat_valid && beat_ready;
  assign main_free = !main_valid || take;
  assign last_take = take && out_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
    end
    else if (main_free) begin
      main_valid <= spare_valid || push;
      spare_valid <= 1'b0;
    end
    else if (push) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      if (spare_valid) begin
        out_data <= spare_data;
      end
      else if (push) begin
        out_data <= beat_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_last <= 1'b0;
    end
    else if (main_free) begin
      if (spare_valid) begin
        out_last <= spare_last;
      end
      else if (push) begin
        out_last <= beat_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!main_free && push) begin
      spare_data <= beat_data;
      spare_last <= beat_last;
    end
  end

  // No beat is offered in reset
  always @(posedge clk) begin
    assert (!(out_valid && rst));
  end

endmodule
