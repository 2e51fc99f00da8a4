// 128 x 64 register file model

module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] memory [0:127];

  // Write the masked bits. The testbench can plan a soft error in the
  // word, which is inverted in the stored copy only.
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= ((wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in))
                          ^ mxs_soft_error_pkg::upset(128, wdata_in);
    end
  end

  // read the old word on a collision
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
