// ============================================================================
// fakeregfile_128x64.v   Simulation model of the 128x64 register file
// ============================================================================

module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] memory [0:127];

  // Both ports run on one clock in this design, so a read and a write
  // of one word meet at the same edge. The written bits then read as X.
  wire        collision     = ren_in & wen_in & (raddr_in == waddr_in);
  wire [63:0] collided_bits = {64{collision}} & wmask_in;

  // Read port
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= (memory[raddr_in] & ~collided_bits) | ({64{1'bx}} & collided_bits);
    end
  end

  // Write port
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

endmodule
