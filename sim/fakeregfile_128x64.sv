// Behavioural model of the fakeregfile_128x64 macro for simulation
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  // The Liberty view states no polarity for ren_in, wen_in and wmask_in, so we take 1
  // as active for all three: a mask bit of 1 writes its data bit.

  logic [63:0] words [128];

  // Read port
  // A read that meets a write of the same word at the same edge returns x.
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      if ((wen_in !== 1'b0) && ((raddr_in == waddr_in) !== 1'b0)) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= words[raddr_in];
      end
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

  // Write port
  // An unknown enable or mask bit leaves x in the bits that it may have written.
  always @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      if ((^waddr_in) === 1'bx) begin
        for (int word = 0; word < 128; word++) begin
          words[word] <= 'x;
        end
      end else begin
        for (int bit_index = 0; bit_index < 64; bit_index++) begin
          if (wmask_in[bit_index] !== 1'b0) begin
            if ((wen_in === 1'b1) && (wmask_in[bit_index] === 1'b1)) begin
              words[waddr_in][bit_index] <= wdata_in[bit_index];
            end else begin
              words[waddr_in][bit_index] <= 1'bx;
            end
          end
        end
      end
    end
  end

endmodule
