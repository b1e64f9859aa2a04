// Reset synchronizer: asserts asynchronously, releases on the second edge
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Test mode holds the domain out of reset, and the raw reset reaches nothing but these two
  // flops, because a mux here keeps a consensus term from the reset port into the design.
  assign rst_n_out = second_stage || scan_mode;

endmodule
