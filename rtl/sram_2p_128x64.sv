// Two-port 128x64 register file on one clock
module sram_2p_128x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  fakeregfile_128x64 u_macro (
    .rclk     (clk),
    .ren_in   (read_enable),
    .raddr_in (read_address),
    .rdata_out(read_data),
    .wclk     (clk),
    .wen_in   (write_enable),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in (write_mask)
  );

  // Read meeting a write on one word
  // The enables are compared with === so that unknown enables before reset do not fire.
  read_write_collision : assert property (
    @(posedge clk) !((read_enable === 1'b1) && (write_enable === 1'b1) && (read_address == write_address))
  ) else $error("sram_2p_128x64: read and write of word %0d in one cycle", read_address);

endmodule
