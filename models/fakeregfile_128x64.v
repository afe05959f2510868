// Simulation model of the 128x64 register file macro, pins as in its LEF
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire        ren_in,
  input  wire        wen_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] memory [0:127];
  integer word;

  // Write port
  always @(posedge wclk) begin
    if (wen_in === 1'bx || (wen_in === 1'b1 && ^waddr_in === 1'bx)) begin
      for (word = 0; word < 128; word = word + 1) begin
        memory[word] <= {64{1'bx}};
      end
    end else if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

  // Read port
  // The model assumes wclk and rclk share one source, so a write seen at the
  // read edge is a write at the same edge, and the bits it writes read as X.
  always @(posedge rclk) begin
    if (ren_in === 1'bx) begin
      rdata_out <= {64{1'bx}};
    end else if (ren_in) begin
      if (wen_in !== 1'b0 && waddr_in === raddr_in) begin
        rdata_out <= (memory[raddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in);
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
