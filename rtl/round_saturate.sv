// Write-back of one part: divide by 2^13, round to nearest even, saturate to 16 bits.
module round_saturate #(
  parameter int WIDTH = 40
) (
  input  logic signed [WIDTH-1:0] value,
  output logic [15:0]             result,
  output logic                    saturated
);

  logic [WIDTH-14:0] quotient;
  logic              round_up;
  logic [WIDTH-13:0] rounded;
  logic              sign;

  assign quotient = value[WIDTH-1:13];
  assign round_up = value[12] && ((|value[11:0]) || value[13]);
  assign rounded = {quotient[WIDTH-14], quotient} + {{(WIDTH-13){1'b0}}, round_up};
  assign sign = rounded[WIDTH-13];

  // every bit above bit 15 must repeat the sign
  assign saturated = (rounded[WIDTH-13:15] != {(WIDTH-27){sign}});
  assign result = saturated ? (sign ? 16'h8000 : 16'h7fff) : rounded[15:0];

endmodule
