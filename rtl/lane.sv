// One lane of the dot-product array. Each cycle it multiplies the broadcast factor element
// by its own operand, from its factor store in the factor or from the channel set in the
// solve, and adds the aligned product into a 40-bit complex accumulator. The last term of a
// row-step is rounded and written to the factor store, to the 2-entry result buffer that
// drains to the Gram buffer, or out to the channel set. Lane p holds columns p and 15-p.
module lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // issue, edge 0
  input  logic         issue_valid,
  input  logic [1:0]   issue_kind,
  input  logic         issue_first,
  input  logic         issue_last,
  input  logic         issue_high,
  input  logic [3:0]   issue_operand_row,
  input  logic [3:0]   issue_result_row,
  input  logic [3:0]   issue_threshold,

  // broadcast register, edge 2
  input  logic [17:0]  factor_real,
  input  logic [17:0]  factor_imag,
  input  logic         factor_scaling,
  input  logic [3:0]   factor_shift,

  // channel set word, after edge 1
  input  logic [31:0]  set_operand,

  // load port
  input  logic [1:0]   load_write,
  input  logic [4:0]   load_index_low,
  input  logic [4:0]   load_index_high,
  input  logic [63:0]  load_data,

  // write-back, edge 9
  output logic         result_valid,
  output logic [31:0]  result,
  output logic         result_clip,

  // result buffer
  output logic [1:0]   buffer_valid,
  output logic [63:0]  buffer_data,
  output logic [15:0]  buffer_element,
  input  logic [1:0]   buffer_grant
);

  localparam logic [1:0] KIND_ROW = 2'd0;
  localparam logic [1:0] KIND_SCALE = 2'd1;

  localparam int COLUMN_LOW = LANE;
  localparam int COLUMN_HIGH = 15 - LANE;
  localparam int BASE_LOW = COLUMN_LOW * (COLUMN_LOW + 1) / 2;
  localparam int BASE_HIGH = COLUMN_HIGH * (COLUMN_HIGH + 1) / 2;

  // clock gate, held open in reset
  logic        busy;
  logic        gated_clk;
  logic [9:1]  valid;

  assign busy = issue_valid || (|valid) || (|load_write) || (|buffer_grant) || !rst_n;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // control pipeline
  logic [1:0]  kind [9:1];
  logic        first [9:1];
  logic        last [9:1];
  logic        high [9:1];
  logic        active [9:1];
  logic [3:0]  result_row [9:1];
  logic [3:0]  operand_row_1;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[8:1], issue_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    kind[1] <= issue_kind;
    first[1] <= issue_first;
    last[1] <= issue_last;
    high[1] <= issue_high;
    result_row[1] <= issue_result_row;
    operand_row_1 <= issue_operand_row;
    active[1] <= issue_kind[1] || ((issue_high ? 4'(COLUMN_HIGH) : 4'(COLUMN_LOW)) >= issue_threshold);
    for (int stage = 2; stage <= 9; stage++) begin
      kind[stage] <= kind[stage-1];
      first[stage] <= first[stage-1];
      last[stage] <= last[stage-1];
      high[stage] <= high[stage-1];
      active[stage] <= active[stage-1];
      result_row[stage] <= result_row[stage-1];
    end
  end

  // factor store
  logic [31:0] store [17];
  logic [4:0]  read_index;
  logic [4:0]  write_index;
  logic        store_write;

  assign read_index = high[1] ? (5'(LANE + 1) + {1'b0, operand_row_1}) : {1'b0, operand_row_1};
  assign write_index = high[9] ? (5'(LANE + 1) + {1'b0, result_row[9]}) : {1'b0, result_row[9]};
  assign store_write = valid[9] && last[9] && active[9] && (kind[9] == KIND_ROW);

  always_ff @(posedge gated_clk) begin
    if (load_write[0]) begin
      store[load_index_low] <= load_data[31:0];
    end
    if (load_write[1]) begin
      store[load_index_high] <= load_data[63:32];
    end
    if (store_write) begin
      store[write_index] <= result;
    end
  end

  // operands
  logic [31:0] operand_2;
  logic [31:0] operand_3;
  logic [31:0] operand_4;

  // An index past the store reads zero rather than x, so that every register of the RTL has
  // one defined next value for the equivalence check.
  logic [31:0] store_read;

  always_comb begin
    store_read = 32'd0;
    for (int entry = 0; entry < 17; entry++) begin
      if (read_index == 5'(entry)) begin
        store_read = store[entry];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    operand_2 <= kind[1][1] ? set_operand : store_read;
    operand_3 <= operand_2;
    operand_4 <= operand_3;
  end

  // broadcast repeater and factor register
  logic [17:0] factor_real_3;
  logic [17:0] factor_imag_3;
  logic        scaling_3;
  logic [3:0]  shift_3;
  logic [17:0] factor_real_4;
  logic [17:0] factor_imag_4;
  logic        scaling_4;
  logic [3:0]  shift_4;

  always_ff @(posedge gated_clk) begin
    factor_real_3 <= factor_real;
    factor_imag_3 <= factor_imag;
    scaling_3 <= factor_scaling;
    shift_3 <= factor_shift;
    factor_real_4 <= factor_real_3;
    factor_imag_4 <= factor_imag_3;
    scaling_4 <= scaling_3;
    shift_4 <= shift_3;
  end

  // multiplier, first stage: 18x4 products of each 4-bit piece of the operand
  logic signed [17:0] f_real;
  logic signed [17:0] f_imag;
  logic signed [4:0]  o_real_piece [4];
  logic signed [4:0]  o_imag_piece [4];

  assign f_real = factor_real_4;
  assign f_imag = factor_imag_4;

  always_comb begin
    for (int piece = 0; piece < 3; piece++) begin
      o_real_piece[piece] = {1'b0, operand_4[4*piece +: 4]};
      o_imag_piece[piece] = {1'b0, operand_4[16+4*piece +: 4]};
    end
    o_real_piece[3] = {operand_4[15], operand_4[15:12]};
    o_imag_piece[3] = {operand_4[31], operand_4[31:28]};
  end

  logic signed [22:0] rr_piece_5 [4];
  logic signed [22:0] ii_piece_5 [4];
  logic signed [22:0] ri_piece_5 [4];
  logic signed [22:0] ir_piece_5 [4];
  logic               conjugate_5;
  logic               scaling_5;
  logic [3:0]         shift_5;

  always_ff @(posedge gated_clk) begin
    for (int piece = 0; piece < 4; piece++) begin
      rr_piece_5[piece] <= f_real * o_real_piece[piece];
      ii_piece_5[piece] <= f_imag * o_imag_piece[piece];
      ri_piece_5[piece] <= f_real * o_imag_piece[piece];
      ir_piece_5[piece] <= f_imag * o_real_piece[piece];
    end
    conjugate_5 <= (kind[4] == KIND_SCALE) || ((kind[4] == KIND_ROW) && first[4]);
    scaling_5 <= scaling_4;
    shift_5 <= shift_4;
  end

  // multiplier, second stage: the four real products
  logic signed [34:0] rr_6;
  logic signed [34:0] ii_6;
  logic signed [34:0] ri_6;
  logic signed [34:0] ir_6;
  logic               conjugate_6;
  logic               scaling_6;
  logic [3:0]         shift_6;

  always_ff @(posedge gated_clk) begin
    rr_6 <= 35'(rr_piece_5[0]) + (35'(rr_piece_5[1]) <<< 4) + (35'(rr_piece_5[2]) <<< 8) + (35'(rr_piece_5[3]) <<< 12);
    ii_6 <= 35'(ii_piece_5[0]) + (35'(ii_piece_5[1]) <<< 4) + (35'(ii_piece_5[2]) <<< 8) + (35'(ii_piece_5[3]) <<< 12);
    ri_6 <= 35'(ri_piece_5[0]) + (35'(ri_piece_5[1]) <<< 4) + (35'(ri_piece_5[2]) <<< 8) + (35'(ri_piece_5[3]) <<< 12);
    ir_6 <= 35'(ir_piece_5[0]) + (35'(ir_piece_5[1]) <<< 4) + (35'(ir_piece_5[2]) <<< 8) + (35'(ir_piece_5[3]) <<< 12);
    conjugate_6 <= conjugate_5;
    scaling_6 <= scaling_5;
    shift_6 <= shift_5;
  end

  // complex product and alignment
  // A conjugate operand only meets a real factor, so its imaginary product is negated.
  logic signed [34:0] product_real;
  logic signed [34:0] product_imag;

  assign product_real = rr_6 - ii_6;
  assign product_imag = conjugate_6 ? (ir_6 - ri_6) : (ir_6 + ri_6);

  logic signed [39:0] term_real_7;
  logic signed [39:0] term_imag_7;

  always_ff @(posedge gated_clk) begin
    if (scaling_6) begin
      term_real_7 <= 40'(product_real >>> shift_6);
      term_imag_7 <= 40'(product_imag >>> shift_6);
    end else begin
      term_real_7 <= 40'(product_real) <<< 2;
      term_imag_7 <= 40'(product_imag) <<< 2;
    end
  end

  // accumulator, a one-cycle loop
  logic signed [39:0] sum_real_8;
  logic signed [39:0] sum_imag_8;

  always_ff @(posedge gated_clk) begin
    if (first[7]) begin
      sum_real_8 <= term_real_7;
      sum_imag_8 <= term_imag_7;
    end else begin
      sum_real_8 <= sum_real_8 + term_real_7;
      sum_imag_8 <= sum_imag_8 + term_imag_7;
    end
  end

  // write-back
  logic [15:0] rounded_real;
  logic [15:0] rounded_imag;
  logic        saturated_real;
  logic        saturated_imag;

  round_saturate #(.WIDTH(40)) u_round_real (
    .value     (sum_real_8),
    .result    (rounded_real),
    .saturated (saturated_real)
  );

  round_saturate #(.WIDTH(40)) u_round_imag (
    .value     (sum_imag_8),
    .result    (rounded_imag),
    .saturated (saturated_imag)
  );

  logic saturated_9;

  always_ff @(posedge gated_clk) begin
    result <= {rounded_imag, rounded_real};
    saturated_9 <= saturated_real || saturated_imag;
  end

  assign result_valid = valid[9] && last[9] && active[9];
  assign result_clip = result_valid && saturated_9;

  // result buffer, one entry a pass
  logic        buffer_write;
  logic [7:0]  element;

  assign buffer_write = valid[9] && active[9] && (kind[9] == KIND_SCALE);
  assign element = high[9] ? (8'(BASE_HIGH) + {4'd0, result_row[9]}) : (8'(BASE_LOW) + {4'd0, result_row[9]});

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      buffer_valid <= 2'b00;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (buffer_write && (high[9] == entry[0])) begin
          buffer_valid[entry] <= 1'b1;
        end else if (buffer_grant[entry]) begin
          buffer_valid[entry] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (buffer_write && !high[9]) begin
      buffer_data[31:0] <= result;
      buffer_element[7:0] <= element;
    end
    if (buffer_write && high[9]) begin
      buffer_data[63:32] <= result;
      buffer_element[15:8] <= element;
    end
  end

  // a result may only land in an empty entry
  assert property (@(posedge clk) disable iff (!rst_n)
    buffer_write |-> !buffer_valid[high[9]])
    else $error("lane %0d: result buffer overwritten", LANE);

endmodule
