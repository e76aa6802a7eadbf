// Register port front end on clk_reg. A new transfer latches the host's command
// and raises a request to the register file in the core clock domain, which
// performs the access and raises its acknowledge. The front end then returns
// the read data with reg_ack and holds both, and its request, until reg_req
// falls. A new transfer is taken only once that acknowledge has fallen.
module pme_top_reg_port (
  input  logic        clk_reg,
  input  logic        rst_reg,

  // Host side
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // Register file side, read in the core clock domain while the request is up
  output logic        request,
  output logic        request_write,
  output logic [15:2] request_address,
  output logic [31:0] request_data,
  input  logic        access_ack,
  input  logic [31:0] access_data
);

  logic request_seen;
  logic unused_byte_address;
  logic ack_seen;
  logic ack_q;
  logic take;

  pme_bit_sync u_ack_sync (
    .clk      (clk_reg),
    .data_in  (access_ack),
    .data_out (ack_seen)
  );

  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      request_seen <= 1'b0;
    end
    else begin
      request_seen <= reg_req;
    end
  end

  // Registers are 32 bits wide, so the byte within a word is ignored
  assign unused_byte_address = ^reg_addr[1:0];

  // After a reset in mid-transfer the register file may still hold its
  // acknowledge for the dropped request, so a new one waits for it to fall
  assign take = request_seen && !request && !ack_q && !ack_seen;

  always_ff @(posedge clk_reg) begin
    if (take) begin
      request_write <= reg_we;
      request_address <= reg_addr[15:2];
      request_data <= reg_wdata;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      request <= 1'b0;
      ack_q <= 1'b0;
    end
    else if (take) begin
      request <= 1'b1;
    end
    else if (ack_q && !request_seen) begin
      request <= 1'b0;
      ack_q <= 1'b0;
    end
    else if (request && ack_seen) begin
      ack_q <= 1'b1;
    end
  end

  // The register file holds its read data while its acknowledge is up
  always_ff @(posedge clk_reg) begin
    if (request && ack_seen && !ack_q) begin
      reg_rdata <= access_data;
    end
  end

  assign reg_ack = ack_q && !rst_reg;

  // No transfer completes in reset
  always @(posedge clk_reg) begin
    assert (!(reg_req && reg_ack && rst_reg));
  end

endmodule
