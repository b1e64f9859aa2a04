// Factor column: takes each pivot from its lane, forms r = 1/d and scales the critical element.
// The pivot is normalized, a seed from a 128-entry table gets one Newton-Raphson step, and
// l_{i+1,i} = conj(y_{i,i+1}) r_i is rounded here so that it reaches the broadcast register
// 11 cycles after the pivot's final sum. A pivot of zero or below marks the subband faulty.
module recip #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  factor_start,
  input  logic [LANES*32-1:0]   lane_result,
  input  logic                  pivot_capture,
  input  logic [2:0]            pivot_lane,
  input  logic [3:0]            pivot_row,
  input  logic                  partner_capture,
  input  logic [2:0]            partner_lane,
  output logic                  r_valid,
  output logic [3:0]            r_row,
  output logic [17:0]           r_mantissa,
  output logic [5:0]            r_exponent,
  output logic                  critical_next_valid,
  output logic [31:0]           critical_next,
  output logic [35:0]           critical_next_negated,
  output logic                  critical_valid,
  output logic [3:0]            critical_row,
  output logic [31:0]           critical,
  output logic [35:0]           critical_negated,
  output logic                  fault,
  output logic [3:0]            exponent_max,
  output logic                  clip
);

  // pivot and partner capture
  logic                valid_2;
  logic [3:0]          row_2;
  logic signed [15:0]  pivot_2;
  logic [31:0]         partner_2;
  logic [31:0]         partner_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= pivot_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (pivot_capture) begin
      row_2 <= pivot_row;
      pivot_2 <= lane_result[pivot_lane*32 +: 16];
    end
    if (partner_capture) begin
      partner_held <= lane_result[partner_lane*32 +: 32];
    end
  end

  assign partner_2 = partner_held;

  // normalize
  logic [3:0]   lead;
  logic [14:0]  normalized;

  always_comb begin
    lead = 4'd0;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (pivot_2[bit_index]) begin
        lead = 4'(bit_index);
      end
    end
  end

  assign normalized = 15'(pivot_2[14:0] << (4'd14 - lead));

  logic         valid_3;
  logic [3:0]   row_3;
  logic         fault_3;
  logic [3:0]   shift_3;
  logic [14:0]  x_3;
  logic [31:0]  partner_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    row_3 <= row_2;
    fault_3 <= (pivot_2 <= 16'sd0);
    shift_3 <= 4'd14 - lead;
    x_3 <= normalized;
    partner_3 <= partner_2;
  end

  // seed table
  logic [16:0]  seed;

  always_comb begin
    case (x_3[13:7])
      7'd0: seed = 17'd130562;
      7'd1: seed = 17'd129554;
      7'd2: seed = 17'd128561;
      7'd3: seed = 17'd127583;
      7'd4: seed = 17'd126620;
      7'd5: seed = 17'd125672;
      7'd6: seed = 17'd124738;
      7'd7: seed = 17'd123817;
      7'd8: seed = 17'd122910;
      7'd9: seed = 17'd122016;
      7'd10: seed = 17'd121135;
      7'd11: seed = 17'd120267;
      7'd12: seed = 17'd119411;
      7'd13: seed = 17'd118567;
      7'd14: seed = 17'd117735;
      7'd15: seed = 17'd116914;
      7'd16: seed = 17'd116105;
      7'd17: seed = 17'd115307;
      7'd18: seed = 17'd114520;
      7'd19: seed = 17'd113744;
      7'd20: seed = 17'd112978;
      7'd21: seed = 17'd112222;
      7'd22: seed = 17'd111477;
      7'd23: seed = 17'd110741;
      7'd24: seed = 17'd110015;
      7'd25: seed = 17'd109298;
      7'd26: seed = 17'd108590;
      7'd27: seed = 17'd107892;
      7'd28: seed = 17'd107203;
      7'd29: seed = 17'd106522;
      7'd30: seed = 17'd105850;
      7'd31: seed = 17'd105186;
      7'd32: seed = 17'd104531;
      7'd33: seed = 17'd103884;
      7'd34: seed = 17'd103244;
      7'd35: seed = 17'd102613;
      7'd36: seed = 17'd101989;
      7'd37: seed = 17'd101373;
      7'd38: seed = 17'd100764;
      7'd39: seed = 17'd100162;
      7'd40: seed = 17'd99568;
      7'd41: seed = 17'd98981;
      7'd42: seed = 17'd98400;
      7'd43: seed = 17'd97826;
      7'd44: seed = 17'd97259;
      7'd45: seed = 17'd96699;
      7'd46: seed = 17'd96145;
      7'd47: seed = 17'd95597;
      7'd48: seed = 17'd95055;
      7'd49: seed = 17'd94520;
      7'd50: seed = 17'd93990;
      7'd51: seed = 17'd93466;
      7'd52: seed = 17'd92949;
      7'd53: seed = 17'd92436;
      7'd54: seed = 17'd91930;
      7'd55: seed = 17'd91429;
      7'd56: seed = 17'd90933;
      7'd57: seed = 17'd90443;
      7'd58: seed = 17'd89958;
      7'd59: seed = 17'd89478;
      7'd60: seed = 17'd89004;
      7'd61: seed = 17'd88534;
      7'd62: seed = 17'd88069;
      7'd63: seed = 17'd87609;
      7'd64: seed = 17'd87154;
      7'd65: seed = 17'd86704;
      7'd66: seed = 17'd86258;
      7'd67: seed = 17'd85817;
      7'd68: seed = 17'd85380;
      7'd69: seed = 17'd84948;
      7'd70: seed = 17'd84520;
      7'd71: seed = 17'd84096;
      7'd72: seed = 17'd83677;
      7'd73: seed = 17'd83262;
      7'd74: seed = 17'd82850;
      7'd75: seed = 17'd82443;
      7'd76: seed = 17'd82040;
      7'd77: seed = 17'd81641;
      7'd78: seed = 17'd81246;
      7'd79: seed = 17'd80854;
      7'd80: seed = 17'd80466;
      7'd81: seed = 17'd80082;
      7'd82: seed = 17'd79702;
      7'd83: seed = 17'd79325;
      7'd84: seed = 17'd78952;
      7'd85: seed = 17'd78582;
      7'd86: seed = 17'd78215;
      7'd87: seed = 17'd77853;
      7'd88: seed = 17'd77493;
      7'd89: seed = 17'd77137;
      7'd90: seed = 17'd76784;
      7'd91: seed = 17'd76434;
      7'd92: seed = 17'd76087;
      7'd93: seed = 17'd75744;
      7'd94: seed = 17'd75403;
      7'd95: seed = 17'd75066;
      7'd96: seed = 17'd74731;
      7'd97: seed = 17'd74400;
      7'd98: seed = 17'd74072;
      7'd99: seed = 17'd73746;
      7'd100: seed = 17'd73423;
      7'd101: seed = 17'd73103;
      7'd102: seed = 17'd72786;
      7'd103: seed = 17'd72472;
      7'd104: seed = 17'd72160;
      7'd105: seed = 17'd71851;
      7'd106: seed = 17'd71545;
      7'd107: seed = 17'd71241;
      7'd108: seed = 17'd70940;
      7'd109: seed = 17'd70641;
      7'd110: seed = 17'd70345;
      7'd111: seed = 17'd70051;
      7'd112: seed = 17'd69760;
      7'd113: seed = 17'd69471;
      7'd114: seed = 17'd69184;
      7'd115: seed = 17'd68900;
      7'd116: seed = 17'd68618;
      7'd117: seed = 17'd68339;
      7'd118: seed = 17'd68062;
      7'd119: seed = 17'd67787;
      7'd120: seed = 17'd67514;
      7'd121: seed = 17'd67243;
      7'd122: seed = 17'd66975;
      7'd123: seed = 17'd66709;
      7'd124: seed = 17'd66444;
      7'd125: seed = 17'd66182;
      7'd126: seed = 17'd65922;
      7'd127: seed = 17'd65664;
      default: seed = 17'd0;
    endcase
  end

  logic         valid_4;
  logic [3:0]   row_4;
  logic         fault_4;
  logic [3:0]   shift_4;
  logic [14:0]  x_4;
  logic [16:0]  seed_4;
  logic [31:0]  partner_4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    row_4 <= row_3;
    fault_4 <= fault_3;
    shift_4 <= shift_3;
    x_4 <= x_3;
    seed_4 <= seed;
    partner_4 <= partner_3;
  end

  // x times seed, in 4-bit pieces of x
  logic         valid_5;
  logic [3:0]   row_5;
  logic         fault_5;
  logic [3:0]   shift_5;
  logic [16:0]  seed_5;
  logic [20:0]  seed_piece_5 [4];
  logic [31:0]  partner_5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_5 <= 1'b0;
    end else begin
      valid_5 <= valid_4;
    end
  end

  always_ff @(posedge clk) begin
    row_5 <= row_4;
    fault_5 <= fault_4;
    shift_5 <= shift_4;
    seed_5 <= seed_4;
    for (int piece = 0; piece < 4; piece++) begin
      seed_piece_5[piece] <= seed_4 * 4'({1'b0, x_4} >> (4 * piece));
    end
    partner_5 <= partner_4;
  end

  // error term e = (2^31 - x t) / 2^8, within 16 bits for every x
  logic [31:0]         xt;
  logic signed [32:0]  error_full;

  assign xt = {11'd0, seed_piece_5[0]} + {7'd0, seed_piece_5[1], 4'd0} + {3'd0, seed_piece_5[2], 8'd0} + {seed_piece_5[3][19:0], 12'd0};
  assign error_full = 33'sh0_8000_0000 - $signed({1'b0, xt});

  logic                valid_6;
  logic [3:0]          row_6;
  logic                fault_6;
  logic [3:0]          shift_6;
  logic [16:0]         seed_6;
  logic signed [15:0]  error_6;
  logic [31:0]         partner_6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_6 <= 1'b0;
    end else begin
      valid_6 <= valid_5;
    end
  end

  always_ff @(posedge clk) begin
    row_6 <= row_5;
    fault_6 <= fault_5;
    shift_6 <= shift_5;
    seed_6 <= seed_5;
    error_6 <= error_full[23:8];
    partner_6 <= partner_5;
  end

  // t times e, in 4-bit pieces of e, the top one signed
  logic                valid_7;
  logic [3:0]          row_7;
  logic                fault_7;
  logic [3:0]          shift_7;
  logic [16:0]         seed_7;
  logic signed [22:0]  correction_piece_7 [4];
  logic [31:0]         partner_7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_7 <= 1'b0;
    end else begin
      valid_7 <= valid_6;
    end
  end

  always_ff @(posedge clk) begin
    row_7 <= row_6;
    fault_7 <= fault_6;
    shift_7 <= shift_6;
    seed_7 <= seed_6;
    for (int piece = 0; piece < 3; piece++) begin
      correction_piece_7[piece] <= $signed({1'b0, seed_6}) * $signed({1'b0, error_6[4*piece +: 4]});
    end
    correction_piece_7[3] <= $signed({1'b0, seed_6}) * $signed(error_6[15:12]);
    partner_7 <= partner_6;
  end

  // Newton-Raphson step and the clamp at 2^17 - 1
  logic signed [41:0]  refined_scaled;
  logic signed [18:0]  refined;
  logic [17:0]         mantissa;

  assign refined_scaled = $signed({2'b00, seed_7, 23'd0}) + 42'sd4194304 +
                          42'(correction_piece_7[0]) + (42'(correction_piece_7[1]) <<< 4) +
                          (42'(correction_piece_7[2]) <<< 8) + (42'(correction_piece_7[3]) <<< 12);
  assign refined = refined_scaled[41:23];
  assign mantissa = (refined > 19'sd131071) ? 18'd131071 : refined[17:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= valid_7;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_7) begin
      r_row <= row_7;
      r_mantissa <= fault_7 ? 18'd0 : mantissa;
      r_exponent <= fault_7 ? 6'd0 : {2'b00, shift_7};
    end
  end

  logic        scale_valid_8;
  logic [31:0] partner_8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_valid_8 <= 1'b0;
    end else begin
      scale_valid_8 <= valid_7 && (row_7 != 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    partner_8 <= partner_7;
  end

  // scaler: r times the partner, in 4-bit pieces of each part
  logic                scale_valid_9;
  logic [3:0]          scale_row_9;
  logic signed [22:0]  real_piece_9 [4];
  logic signed [22:0]  imag_piece_9 [4];
  logic [3:0]          scale_shift_9;
  logic                scale_clamp_9;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_valid_9 <= 1'b0;
    end else begin
      scale_valid_9 <= scale_valid_8;
    end
  end

  always_ff @(posedge clk) begin
    scale_row_9 <= r_row + 4'd1;
    for (int piece = 0; piece < 3; piece++) begin
      real_piece_9[piece] <= $signed({1'b0, r_mantissa}) * $signed({1'b0, partner_8[4*piece +: 4]});
      imag_piece_9[piece] <= $signed({1'b0, r_mantissa}) * $signed({1'b0, partner_8[16+4*piece +: 4]});
    end
    real_piece_9[3] <= $signed({1'b0, r_mantissa}) * $signed(partner_8[15:12]);
    imag_piece_9[3] <= $signed({1'b0, r_mantissa}) * $signed(partner_8[31:28]);
    scale_clamp_9 <= (r_exponent > 6'd7);
    scale_shift_9 <= (r_exponent > 6'd7) ? 4'd0 : 4'(6'd7 - r_exponent);
  end

  // sum of the pieces and the shift; the conjugate operand negates the imaginary product
  logic signed [34:0]  product_real;
  logic signed [34:0]  product_imag;

  assign product_real = 35'(real_piece_9[0]) + (35'(real_piece_9[1]) <<< 4) +
                        (35'(real_piece_9[2]) <<< 8) + (35'(real_piece_9[3]) <<< 12);
  assign product_imag = -(35'(imag_piece_9[0]) + (35'(imag_piece_9[1]) <<< 4) +
                          (35'(imag_piece_9[2]) <<< 8) + (35'(imag_piece_9[3]) <<< 12));

  logic                scale_valid_10;
  logic [3:0]          scale_row_10;
  logic signed [34:0]  aligned_real_10;
  logic signed [34:0]  aligned_imag_10;
  logic                scale_clamp_10;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_valid_10 <= 1'b0;
    end else begin
      scale_valid_10 <= scale_valid_9;
    end
  end

  always_ff @(posedge clk) begin
    scale_row_10 <= scale_row_9;
    aligned_real_10 <= product_real >>> scale_shift_9;
    aligned_imag_10 <= product_imag >>> scale_shift_9;
    scale_clamp_10 <= scale_clamp_9;
  end

  // round to nearest even and saturate; the negated copy feeds the broadcast register
  logic [15:0]  rounded_real;
  logic [15:0]  rounded_imag;
  logic [17:0]  negated_real;
  logic [17:0]  negated_imag;
  logic         saturated_real;
  logic         saturated_imag;

  round_negate u_round_real (
    .value     (aligned_real_10),
    .result    (rounded_real),
    .negated   (negated_real),
    .saturated (saturated_real)
  );

  round_negate u_round_imag (
    .value     (aligned_imag_10),
    .result    (rounded_imag),
    .negated   (negated_imag),
    .saturated (saturated_imag)
  );

  assign critical_next_valid = scale_valid_10;
  assign critical_next = {rounded_imag, rounded_real};
  assign critical_next_negated = {negated_imag, negated_real};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      critical_valid <= 1'b0;
    end else begin
      critical_valid <= scale_valid_10;
    end
  end

  always_ff @(posedge clk) begin
    if (scale_valid_10) begin
      critical <= critical_next;
      critical_negated <= critical_next_negated;
      critical_row <= scale_row_10;
    end
  end

  // subband flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault <= 1'b0;
      exponent_max <= 4'd0;
      clip <= 1'b0;
    end else if (factor_start) begin
      fault <= 1'b0;
      exponent_max <= 4'd0;
      clip <= 1'b0;
    end else begin
      if (valid_7 && fault_7) begin
        fault <= 1'b1;
      end
      if (valid_7 && !fault_7 && (shift_7 > exponent_max)) begin
        exponent_max <= shift_7;
      end
      if (scale_valid_10 && (saturated_real || saturated_imag || scale_clamp_10)) begin
        clip <= 1'b1;
      end
    end
  end

endmodule
