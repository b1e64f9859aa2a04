// Pass-through sample bus, two register stages with no reset and no stall
module bus_pipe (
  input  logic         clk,
  input  logic [255:0] bus_in_data,
  input  logic         bus_in_valid,
  input  logic [6:0]   bus_in_tag,
  output logic [255:0] bus_out_data,
  output logic         bus_out_valid,
  output logic [6:0]   bus_out_tag
);

  logic [255:0] stage_data;
  logic         stage_valid;
  logic [6:0]   stage_tag;

  // No reset, so the two-cycle latency holds through either reset
  always_ff @(posedge clk) begin
    stage_data <= bus_in_data;
    stage_valid <= bus_in_valid;
    stage_tag <= bus_in_tag;
    bus_out_data <= stage_data;
    bus_out_valid <= stage_valid;
    bus_out_tag <= stage_tag;
  end

endmodule
