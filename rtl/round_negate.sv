// Write-back of the critical element, with its negation for the broadcast formed alongside.
module round_negate (
  input  logic signed [34:0] value,
  output logic [15:0]        result,
  output logic [17:0]        negated,
  output logic               saturated
);

  logic [21:0] quotient;
  logic        round_up;
  logic [22:0] rounded;
  logic [22:0] rounded_negated;

  assign quotient = value[34:13];
  assign round_up = value[12] && ((|value[11:0]) || value[13]);

  // -(q + r) = ~q + (1 - r), so both are one increment away from the quotient
  assign rounded = {quotient[21], quotient} + {22'd0, round_up};
  assign rounded_negated = ~{quotient[21], quotient} + {22'd0, !round_up};

  assign saturated = (rounded[22:15] != {8{rounded[22]}});

  always_comb begin
    if (saturated && rounded[22]) begin
      result = 16'h8000;
      negated = 18'h08000;
    end else if (saturated) begin
      result = 16'h7fff;
      negated = 18'h38001;
    end else begin
      result = rounded[15:0];
      negated = rounded_negated[17:0];
    end
  end

endmodule
