// Control of the solver: buffer rotation, the load path, issue of factor and solve row-steps,
// the factor broadcast, and the result path into the Gram buffer. The factor runs in clusters,
// one a row, whose critical term must issue 17 to 20 cycles after the previous pivot term, so
// solve row-steps only start when they end before the latest start of the next cluster. Every
// buffer has its own state register. Gram buffer n and channel set n form slot n, and the
// slots take subbands in the fixed cyclic order 0, 1, 2: receive and load each hold a one-hot
// turn register that steps to the next slot when the role takes one, so a subband never
// overtakes another. Two slots may hold received subbands at once; every other busy state is
// held by at most one buffer.
module sequencer #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // input link
  output logic                 rx_free,
  input  logic                 rx_start,
  input  logic [4:0]           rx_exp,
  input  logic                 rx_done,
  input  logic                 rx_abort,
  output logic [2:0]           rx_gram_select,
  output logic [2:0]           rx_set_select,

  // output link
  output logic                 drain_start,
  output logic [5:0]           drain_exp,
  output logic                 drain_fault,
  output logic                 drain_clip,
  input  logic                 drain_done,
  output logic [2:0]           drain_set_select,

  // status
  output logic                 event_done,
  output logic                 event_fault,
  output logic                 event_clip,
  output logic                 core_busy,

  // Gram buffers
  output logic [2:0]           gram_read_enable,
  output logic [20:0]          gram_read_address,
  input  logic [191:0]         gram_read_data,
  output logic                 factor_write_enable,
  output logic [2:0]           factor_write_select,
  output logic [6:0]           factor_write_address,
  output logic [63:0]          factor_write_data,
  output logic [63:0]          factor_write_mask,

  // channel sets
  output logic                 solve_read_enable,
  output logic [2:0]           solve_read_select,
  output logic [6:0]           solve_read_address,
  output logic [2:0]           operand_select,
  output logic                 solve_write_enable,
  output logic [2:0]           solve_write_select,
  output logic [6:0]           solve_write_address,

  // reciprocal
  output logic                 factor_start,
  output logic                 pivot_capture,
  output logic [2:0]           pivot_lane,
  output logic [3:0]           pivot_row,
  output logic                 partner_capture,
  output logic [2:0]           partner_lane,
  input  logic                 r_valid,
  input  logic [3:0]           r_row,
  input  logic [17:0]          r_mantissa,
  input  logic [5:0]           r_exponent,
  input  logic                 critical_next_valid,
  input  logic [31:0]          critical_next,
  input  logic [35:0]          critical_next_negated,
  input  logic                 critical_valid,
  input  logic [3:0]           critical_row,
  input  logic [31:0]          critical,
  input  logic [35:0]          critical_negated,
  input  logic                 recip_fault,
  input  logic [3:0]           recip_exponent_max,
  input  logic                 recip_clip,

  // lanes
  output logic                 issue_valid,
  output logic [1:0]           issue_kind,
  output logic                 issue_first,
  output logic                 issue_last,
  output logic                 issue_high,
  output logic [3:0]           issue_operand_row,
  output logic [3:0]           issue_result_row,
  output logic [3:0]           issue_threshold,
  output logic [17:0]          factor_real,
  output logic [17:0]          factor_imag,
  output logic                 factor_scaling,
  output logic [3:0]           factor_shift,
  output logic [LANES*2-1:0]   load_write,
  output logic [4:0]           load_index_low,
  output logic [4:0]           load_index_high,
  output logic [63:0]          load_data,
  input  logic [LANES-1:0]     lane_result_valid,
  input  logic [LANES-1:0]     lane_result_clip,
  input  logic [LANES*2-1:0]   buffer_valid,
  input  logic [LANES*64-1:0]  buffer_data,
  input  logic [LANES*16-1:0]  buffer_element,
  output logic [LANES*2-1:0]   buffer_grant
);

  localparam logic [1:0] KIND_ROW = 2'd0;
  localparam logic [1:0] KIND_SCALE = 2'd1;
  localparam logic [1:0] KIND_FORWARD = 2'd2;
  localparam logic [1:0] KIND_BACK = 2'd3;

  // factor element sources
  localparam logic [2:0] SOURCE_GRAM = 3'd0;
  localparam logic [2:0] SOURCE_GRAM_CONJ = 3'd1;
  localparam logic [2:0] SOURCE_RECIPROCAL = 3'd2;
  localparam logic [2:0] SOURCE_GRAM_RECIPROCAL = 3'd3;
  localparam logic [2:0] SOURCE_CRITICAL = 3'd4;
  localparam logic [2:0] SOURCE_FACTOR_ONE = 3'd5;
  localparam logic [2:0] SOURCE_SOLVE_ONE = 3'd6;

  // the latest critical term is 20 cycles after the pivot term: a chain of 16 cycles
  localparam int LATEST = 20;

  function automatic logic [7:0] triangle(input logic [3:0] row);
    return ({4'd0, row} * ({4'd0, row} + 8'd1)) >> 1;
  endfunction

  // element of row 15, column 0
  localparam logic [7:0] ROW_15_BASE = 8'd120;

  // earliest critical term after the previous pivot, from the factor timeline check
  function automatic logic [4:0] earliest(input logic [3:0] row);
    return (row == 4'd7) ? 5'd19 : 5'd17;
  endfunction

  //--------------------------------------------------------------------------
  // rotation
  //--------------------------------------------------------------------------

  typedef enum logic [2:0] {
    GRAM_FREE,
    GRAM_RECEIVING,
    GRAM_RECEIVED,
    GRAM_LOADING,
    GRAM_FACTORING,
    GRAM_FACTORED,
    GRAM_SOLVING
  } gram_state_t;

  typedef enum logic [2:0] {
    SET_FREE,
    SET_RECEIVING,
    SET_RECEIVED,
    SET_SOLVING,
    SET_FLUSHING,
    SET_SOLVED,
    SET_DRAINING
  } set_state_t;

  gram_state_t gram_state [3];
  set_state_t  set_state [3];
  logic [3:0]  gram_exponent [3];
  logic        gram_fault [3];
  logic        gram_clip [3];
  logic [4:0]  set_input_exponent [3];
  logic [3:0]  set_exponent [3];
  logic        set_fault [3];
  logic        set_clip [3];
  logic [1:0]  occupancy;

  // one-hot role of each buffer
  logic [2:0] gram_free;
  logic [2:0] gram_receiving;
  logic [2:0] gram_received;
  logic [2:0] gram_loading;
  logic [2:0] gram_factoring;
  logic [2:0] gram_factored;
  logic [2:0] gram_solving;
  logic [2:0] set_free;
  logic [2:0] set_receiving;
  logic [2:0] set_received;
  logic [2:0] set_solving;
  logic [2:0] set_flushing;
  logic [2:0] set_solved;
  logic [2:0] set_draining;

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      gram_free[index] = (gram_state[index] == GRAM_FREE);
      gram_receiving[index] = (gram_state[index] == GRAM_RECEIVING);
      gram_received[index] = (gram_state[index] == GRAM_RECEIVED);
      gram_loading[index] = (gram_state[index] == GRAM_LOADING);
      gram_factoring[index] = (gram_state[index] == GRAM_FACTORING);
      gram_factored[index] = (gram_state[index] == GRAM_FACTORED);
      gram_solving[index] = (gram_state[index] == GRAM_SOLVING);
      set_free[index] = (set_state[index] == SET_FREE);
      set_receiving[index] = (set_state[index] == SET_RECEIVING);
      set_received[index] = (set_state[index] == SET_RECEIVED);
      set_solving[index] = (set_state[index] == SET_SOLVING);
      set_flushing[index] = (set_state[index] == SET_FLUSHING);
      set_solved[index] = (set_state[index] == SET_SOLVED);
      set_draining[index] = (set_state[index] == SET_DRAINING);
    end
  end

  // Turns of the roles that may choose between slots: receive takes the slot after the last
  // one received, and the load path the slot after the last one loaded. A receive that is cut
  // keeps its turn, so the next subband goes to the same slot.
  logic [2:0] rx_turn;
  logic [2:0] load_turn;

  // Receive waits until the slot of its turn has both its Gram buffer and its channel set free.
  // With input waiting, subband q+2 is then received while q+1 is factored or waits factored
  // and q is solved.
  assign rx_free = |(rx_turn & gram_free & set_free) && !(|gram_receiving) && !(|set_receiving);
  // The receive targets are registered and hold from the start of a subband to its end, so
  // the macro write enables come straight from flops.
  assign rx_gram_select = rx_turn;
  assign rx_set_select = rx_turn;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_turn <= 3'b001;
      load_turn <= 3'b001;
    end else begin
      if (rx_done) begin
        rx_turn <= {rx_turn[1:0], rx_turn[2]};
      end
      if (load_begin) begin
        load_turn <= {load_turn[1:0], load_turn[2]};
      end
    end
  end
  assign drain_set_select = set_draining;
  // busy crosses to the APB side, so it leaves from a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_busy <= 1'b0;
    end else begin
      core_busy <= (occupancy != 2'd0) || !(&gram_free) || !(&set_free);
    end
  end

  // events from the factor, solve and drain
  logic        load_begin;
  logic        load_end;
  logic        factor_end;
  logic        solve_begin;
  logic        solve_issue_end;
  logic        flush_end;
  logic        flush_complete;
  logic        drain_begin;
  logic        solve_clip;
  logic [3:0]  factor_exponent;

  // a solved set waits while another is solved, so that subbands leave in order
  assign drain_begin = (|set_solved) && !(|set_draining) && !drain_busy;
  // The solve takes the factored slot, whose set is received with it; a second received set
  // belongs to a later subband and waits.
  assign solve_begin = |(gram_factored & set_received) && !(|set_solving) && !solve_active;
  // One factor at a time, and at most one factored buffer waits for its solve: a later
  // subband waits in GRAM_RECEIVED meanwhile.
  assign load_begin = |(gram_received & load_turn) && !(|gram_loading) && !(|gram_factoring) &&
                      !(|gram_factored);

  logic drain_busy;
  logic solve_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < 3; index++) begin
        gram_state[index] <= GRAM_FREE;
        set_state[index] <= SET_FREE;
      end
      occupancy <= 2'd0;
      drain_busy <= 1'b0;
      flush_complete <= 1'b0;
    end else begin
      for (int index = 0; index < 3; index++) begin
        case (gram_state[index])
          GRAM_FREE: begin
            if (rx_start && rx_gram_select[index]) begin
              gram_state[index] <= GRAM_RECEIVING;
            end
          end
          GRAM_RECEIVING: begin
            if (rx_done) begin
              gram_state[index] <= GRAM_RECEIVED;
            end else if (rx_abort) begin
              gram_state[index] <= GRAM_FREE;
            end
          end
          GRAM_RECEIVED: begin
            if (load_begin && load_turn[index]) begin
              gram_state[index] <= GRAM_LOADING;
            end
          end
          GRAM_LOADING: begin
            if (load_end) begin
              gram_state[index] <= GRAM_FACTORING;
            end
          end
          GRAM_FACTORING: begin
            if (factor_end) begin
              gram_state[index] <= GRAM_FACTORED;
            end
          end
          GRAM_FACTORED: begin
            if (solve_begin) begin
              gram_state[index] <= GRAM_SOLVING;
            end
          end
          GRAM_SOLVING: begin
            if (solve_issue_end) begin
              gram_state[index] <= GRAM_FREE;
            end
          end
          default: begin
            gram_state[index] <= GRAM_FREE;
          end
        endcase

        case (set_state[index])
          SET_FREE: begin
            if (rx_start && rx_set_select[index]) begin
              set_state[index] <= SET_RECEIVING;
            end
          end
          SET_RECEIVING: begin
            if (rx_done) begin
              set_state[index] <= SET_RECEIVED;
            end else if (rx_abort) begin
              set_state[index] <= SET_FREE;
            end
          end
          SET_RECEIVED: begin
            if (solve_begin && gram_factored[index]) begin
              set_state[index] <= SET_SOLVING;
            end
          end
          SET_SOLVING: begin
            if (solve_issue_end) begin
              set_state[index] <= SET_FLUSHING;
            end
          end
          SET_FLUSHING: begin
            if ((flush_complete || flush_end) && !(|set_solved)) begin
              set_state[index] <= SET_SOLVED;
            end
          end
          SET_SOLVED: begin
            if (drain_begin) begin
              set_state[index] <= SET_DRAINING;
            end
          end
          SET_DRAINING: begin
            if (drain_done) begin
              set_state[index] <= SET_FREE;
            end
          end
          default: begin
            set_state[index] <= SET_FREE;
          end
        endcase
      end

      if (flush_end && (|set_solved)) begin
        flush_complete <= 1'b1;
      end else if (!(|set_solved)) begin
        flush_complete <= 1'b0;
      end

      if (drain_begin) begin
        drain_busy <= 1'b1;
      end else if (drain_done) begin
        drain_busy <= 1'b0;
      end

      if (rx_start && !(drain_done || rx_abort)) begin
        occupancy <= occupancy + 2'd1;
      end else if (!rx_start && (drain_done || rx_abort)) begin
        occupancy <= occupancy - 2'd1;
      end
    end
  end

  // subband attributes follow their buffers
  always_ff @(posedge clk) begin
    for (int index = 0; index < 3; index++) begin
      if (rx_start && rx_set_select[index]) begin
        set_input_exponent[index] <= rx_exp;
      end
      if (factor_end && gram_factoring[index]) begin
        gram_exponent[index] <= factor_exponent;
        gram_fault[index] <= recip_fault;
        gram_clip[index] <= recip_clip || factor_clip;
      end
      if (solve_issue_end && set_solving[index]) begin
        set_exponent[index] <= solve_exponent;
        set_fault[index] <= solve_fault;
        set_clip[index] <= solve_factor_clip;
      end
      if (flush_end && set_flushing[index] && (solve_clip || solve_clip_now)) begin
        set_clip[index] <= 1'b1;
      end
    end
  end

  // drain start, with the exponent wt_exp = e_w - E
  logic [3:0] drain_exponent_internal;
  logic [4:0] drain_input_exponent;
  logic       drain_subband_fault;
  logic       drain_subband_clip;

  always_comb begin
    drain_exponent_internal = 4'd0;
    drain_input_exponent = 5'd0;
    drain_subband_fault = 1'b0;
    drain_subband_clip = 1'b0;
    for (int index = 0; index < 3; index++) begin
      if (set_solved[index]) begin
        drain_exponent_internal = set_exponent[index];
        drain_input_exponent = set_input_exponent[index];
        drain_subband_fault = set_fault[index];
        drain_subband_clip = set_clip[index];
      end
    end
  end

  logic drain_was_fault;
  logic drain_was_clip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_start <= 1'b0;
      drain_exp <= 6'd0;
      drain_fault <= 1'b0;
      drain_clip <= 1'b0;
      drain_was_fault <= 1'b0;
      drain_was_clip <= 1'b0;
    end else begin
      drain_start <= drain_begin;
      if (drain_begin) begin
        drain_exp <= drain_subband_fault ? 6'd0 : (6'({2'b00, drain_exponent_internal}) - 6'({drain_input_exponent[4], drain_input_exponent}));
        drain_fault <= drain_subband_fault;
        drain_clip <= drain_subband_clip && !drain_subband_fault;
        drain_was_fault <= drain_subband_fault;
        drain_was_clip <= drain_subband_clip && !drain_subband_fault;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_done <= 1'b0;
      event_fault <= 1'b0;
      event_clip <= 1'b0;
    end else begin
      event_done <= drain_done;
      event_fault <= drain_done && drain_was_fault;
      event_clip <= drain_done && drain_was_clip;
    end
  end

  //--------------------------------------------------------------------------
  // load path: G from the factor's Gram buffer into the lane stores
  //--------------------------------------------------------------------------

  logic        load_active;
  logic [6:0]  load_word;
  logic [3:0]  load_row [2];
  logic [3:0]  load_column [2];
  logic        load_read_1;
  logic [3:0]  load_row_read [2];
  logic [3:0]  load_column_read [2];
  logic [2:0]  load_tail;
  logic [2:0]  loading_buffer;

  assign loading_buffer = gram_loading;

  // element n is (row, column) of the lower triangle; the next one follows in row order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_active <= 1'b0;
      load_word <= 7'd0;
      load_row[0] <= 4'd0;
      load_column[0] <= 4'd0;
      load_row[1] <= 4'd1;
      load_column[1] <= 4'd0;
      load_read_1 <= 1'b0;
      load_tail <= 3'd0;
    end else begin
      load_read_1 <= load_active;
      if (load_begin) begin
        load_active <= 1'b1;
        load_word <= 7'd0;
        load_row[0] <= 4'd0;
        load_column[0] <= 4'd0;
        load_row[1] <= 4'd1;
        load_column[1] <= 4'd0;
      end else if (load_active) begin
        load_word <= load_word + 7'd1;
        for (int element = 0; element < 2; element++) begin
          if ({1'b0, load_column[element]} + 5'd2 <= {1'b0, load_row[element]}) begin
            load_column[element] <= load_column[element] + 4'd2;
          end else if (load_column[element] + 4'd1 == load_row[element]) begin
            load_row[element] <= load_row[element] + 4'd1;
            load_column[element] <= 4'd0;
          end else begin
            load_row[element] <= load_row[element] + 4'd1;
            load_column[element] <= 4'd1;
          end
        end
        if (load_word == 7'd67) begin
          load_active <= 1'b0;
          load_tail <= 3'd3;
        end
      end else if (load_tail != 3'd0) begin
        load_tail <= load_tail - 3'd1;
      end
    end
  end

  assign load_end = (load_tail == 3'd1);

  always_ff @(posedge clk) begin
    load_row_read <= load_row;
    load_column_read <= load_column;
  end

  // element (a, b) belongs to column a of the upper triangle
  logic [63:0] load_word_data;

  always_comb begin
    load_word_data = 64'd0;
    for (int index = 0; index < 3; index++) begin
      if (loading_buffer[index]) begin
        load_word_data = gram_read_data[index*64 +: 64];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_write <= '0;
    end else begin
      for (int lane_index = 0; lane_index < LANES; lane_index++) begin
        for (int element = 0; element < 2; element++) begin
          load_write[lane_index*2+element] <= load_read_1 &&
            ((load_row_read[element] <= 4'd7) ? (load_row_read[element] == 4'(lane_index)) : (load_row_read[element] == 4'(15 - lane_index)));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    load_data <= load_word_data;
    load_index_low <= (load_row_read[0] <= 4'd7) ? {1'b0, load_column_read[0]} : (5'd16 - {1'b0, load_row_read[0]} + {1'b0, load_column_read[0]});
    load_index_high <= (load_row_read[1] <= 4'd7) ? {1'b0, load_column_read[1]} : (5'd16 - {1'b0, load_row_read[1]} + {1'b0, load_column_read[1]});
  end

  //--------------------------------------------------------------------------
  // factor clusters
  //--------------------------------------------------------------------------

  // steps of a cluster: 0 pass A, 1 scaling low, 2 scaling high, 3 pass B
  function automatic logic step_exists(input logic [3:0] row, input logic [1:0] step);
    case (step)
      2'd0: return 1'b1;
      2'd1: return (row >= 4'd1) && (row <= 4'd6);
      2'd2: return (row >= 4'd1) && (row <= 4'd14);
      default: return (row <= 4'd7);
    endcase
  endfunction

  function automatic logic pass_a_high(input logic [3:0] row);
    return (row >= 4'd7);
  endfunction

  logic        factor_active;
  logic        factor_issue_done;
  logic [3:0]  cluster;
  logic        cluster_pending;
  logic        cluster_running;
  logic [1:0]  step;
  logic [5:0]  since_pivot;
  logic        factor_clip;
  logic        last_r_seen;
  logic [7:0]  cluster_base;
  logic [4:0]  start_earliest;
  logic [4:0]  start_latest;

  // the window of the next cluster opens as soon as the one before it has issued its last term
  logic [3:0]  window_cluster;
  logic        window_active;

  assign window_cluster = cluster_running ? (cluster + 4'd1) : cluster;
  assign window_active = factor_active && ((cluster_running && (cluster != 4'd15)) || (cluster_pending && (cluster != 4'd0)));
  assign start_earliest = earliest(cluster) - 5'(cluster);
  assign start_latest = 5'(LATEST) - 5'(window_cluster);

  //--------------------------------------------------------------------------
  // solve
  //--------------------------------------------------------------------------

  logic        solve_backward;
  logic [3:0]  solve_row;
  logic [2:0]  solve_group;
  logic [7:0]  solve_base;
  logic [2:0]  solve_gram;
  logic [2:0]  solve_set;
  logic [3:0]  solve_exponent;
  logic        solve_fault;
  logic        solve_factor_clip;
  logic [4:0]  solve_length;
  logic [1:0]  solve_wait;
  logic [1:0]  idle_run;

  assign solve_length = solve_backward ? (5'd16 - {1'b0, solve_row}) : ({1'b0, solve_row} + 5'd1);
  // A result is read 10 slots after the issue of its last term at the earliest. Behind the
  // one-term rows (forward 0, back 15) three row-steps would come too soon, so empty slots go first.
  always_comb begin
    solve_wait = 2'd0;
    if (!solve_backward && (solve_row == 4'd1) && (solve_group == 3'd0)) begin
      solve_wait = 2'd1;
    end else if (solve_backward && (solve_row == 4'd14) && (solve_group == 3'd0)) begin
      solve_wait = 2'd1;
    end else if (solve_backward && (solve_row == 4'd15) && (solve_group == 3'd7)) begin
      solve_wait = 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_run <= 2'd3;
    end else if (issue_next_valid) begin
      idle_run <= 2'd0;
    end else if (idle_run != 2'd3) begin
      idle_run <= idle_run + 2'd1;
    end
  end

  //--------------------------------------------------------------------------
  // issue
  //--------------------------------------------------------------------------

  // current row-step
  logic        step_busy;
  logic [1:0]  step_kind;
  logic        step_high;
  logic [3:0]  step_row;
  logic [4:0]  step_term;
  logic [4:0]  step_terms;
  logic [2:0]  step_group;

  logic        start_cluster;
  logic        start_solve;
  logic        cluster_step_last;
  logic [1:0]  next_step;

  always_comb begin
    next_step = 2'd3;
    if (step == 2'd0) begin
      next_step = step_exists(cluster, 2'd1) ? 2'd1 : (step_exists(cluster, 2'd2) ? 2'd2 : 2'd3);
    end else if (step == 2'd1) begin
      next_step = step_exists(cluster, 2'd2) ? 2'd2 : 2'd3;
    end
  end

  assign cluster_step_last = (step == 2'd3) || !step_exists(cluster, next_step);

  // a term is issued on every cycle of a row-step
  logic row_step_ends;

  assign row_step_ends = !step_busy || (step_term == step_terms - 5'd1);

  assign start_cluster = row_step_ends && factor_active && cluster_pending && !cluster_running &&
                         ((cluster == 4'd0) || ({1'b0, since_pivot} + 7'd1 >= {2'b00, start_earliest}));

  assign start_solve = row_step_ends && !start_cluster && !(cluster_running && step_busy && !cluster_step_last) &&
                       solve_active && (idle_run >= solve_wait) &&
                       (!window_active ||
                        ({1'b0, since_pivot} + 7'd1 + {2'b00, solve_length} <= {2'b00, start_latest}));

  // next term
  logic        issue_next_valid;
  logic [1:0]  next_kind;
  logic        next_first;
  logic        next_last;
  logic        next_high;
  logic [3:0]  next_row;
  logic [4:0]  next_term;
  logic [4:0]  next_terms;
  logic        next_pivot;
  logic        next_partner;
  logic [2:0]  next_group;
  logic        next_backward;
  logic [7:0]  next_element;

  always_comb begin
    issue_next_valid = 1'b0;
    next_kind = step_kind;
    next_high = step_high;
    next_row = step_row;
    next_term = step_term + 5'd1;
    next_terms = step_terms;
    next_group = step_group;
    next_backward = solve_backward;
    next_element = issue_element + 8'd1;
    if (step_busy && (step_term != step_terms - 5'd1)) begin
      issue_next_valid = 1'b1;
      // back rows walk up column i: element (k-1, i) = element (k, i) - k
      if (step_kind == KIND_BACK) begin
        next_element = (step_term == 5'd0) ? (ROW_15_BASE + {4'd0, step_row}) : (issue_element - (8'd16 - {3'd0, step_term}));
      end
    end else if (start_cluster || (cluster_running && step_busy && !cluster_step_last)) begin
      issue_next_valid = 1'b1;
      next_term = 5'd0;
      next_element = cluster_base - 8'd1;
      if (start_cluster) begin
        next_kind = KIND_ROW;
        next_high = pass_a_high(cluster);
        next_row = cluster;
        next_terms = {1'b0, cluster} + 5'd1;
      end else if (next_step == 2'd3) begin
        next_kind = KIND_ROW;
        next_high = !pass_a_high(cluster);
        next_row = cluster;
        next_terms = {1'b0, cluster} + 5'd1;
      end else begin
        next_kind = KIND_SCALE;
        next_high = (next_step == 2'd2);
        next_row = cluster - 4'd1;
        next_terms = 5'd1;
      end
    end else if (start_solve) begin
      issue_next_valid = 1'b1;
      next_term = 5'd0;
      next_kind = solve_backward ? KIND_BACK : KIND_FORWARD;
      next_group = solve_group;
      next_element = solve_backward ? (solve_base + {4'd0, solve_row}) : (solve_base - 8'd1);
      next_high = 1'b0;
      next_row = solve_row;
      next_terms = solve_length;
    end
    next_first = (next_term == 5'd0);
    next_last = (next_term == next_terms - 5'd1);
    next_pivot = (next_kind == KIND_ROW) && next_last && (next_high == (next_row >= 4'd8));
    next_partner = (next_kind == KIND_ROW) && next_last && (next_row != 4'd15) && (next_high == (next_row >= 4'd7));
  end

  // factor and solve progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_busy <= 1'b0;
      step_kind <= KIND_ROW;
      step_high <= 1'b0;
      step_row <= 4'd0;
      step_term <= 5'd0;
      step_terms <= 5'd1;
      step_group <= 3'd0;
      factor_active <= 1'b0;
      factor_issue_done <= 1'b0;
      cluster <= 4'd0;
      cluster_base <= 8'd0;
      cluster_pending <= 1'b0;
      cluster_running <= 1'b0;
      step <= 2'd0;
      since_pivot <= 6'd63;
      solve_active <= 1'b0;
      solve_backward <= 1'b0;
      solve_row <= 4'd0;
      solve_base <= 8'd0;
      solve_group <= 3'd0;
    end else begin
      if (since_pivot != 6'd63) begin
        since_pivot <= since_pivot + 6'd1;
      end

      step_busy <= issue_next_valid;
      if (issue_next_valid) begin
        step_kind <= next_kind;
        step_high <= next_high;
        step_row <= next_row;
        step_term <= next_term;
        step_terms <= next_terms;
        step_group <= next_group;
        if (next_pivot) begin
          since_pivot <= 6'd0;
        end
      end

      // factor
      if (load_end) begin
        factor_active <= 1'b1;
        factor_issue_done <= 1'b0;
        cluster <= 4'd0;
        cluster_base <= 8'd0;
        cluster_pending <= 1'b1;
        cluster_running <= 1'b0;
        step <= 2'd0;
      end else if (factor_end) begin
        factor_active <= 1'b0;
      end

      if (start_cluster) begin
        cluster_running <= 1'b1;
        cluster_pending <= 1'b0;
        step <= 2'd0;
      end else if (cluster_running && step_busy && (step_term == step_terms - 5'd1)) begin
        if (cluster_step_last) begin
          cluster_running <= 1'b0;
          if (cluster == 4'd15) begin
            factor_issue_done <= 1'b1;
          end else begin
            cluster <= cluster + 4'd1;
            cluster_base <= cluster_base + {4'd0, cluster} + 8'd1;
            cluster_pending <= 1'b1;
          end
        end else begin
          step <= next_step;
        end
      end

      // solve: eight groups row by row, forward rows 0 to 15, then back rows 15 to 0
      if (solve_begin) begin
        solve_active <= 1'b1;
        solve_backward <= 1'b0;
        solve_row <= 4'd0;
        solve_base <= 8'd0;
        solve_group <= 3'd0;
      end else if (start_solve) begin
        solve_group <= solve_group + 3'd1;
        if (solve_group == 3'd7) begin
          if (!solve_backward) begin
            if (solve_row == 4'd15) begin
              solve_backward <= 1'b1;
            end else begin
              solve_row <= solve_row + 4'd1;
              solve_base <= solve_base + {4'd0, solve_row} + 8'd1;
            end
          end else begin
            if (solve_row == 4'd0) begin
              solve_active <= 1'b0;
            end else begin
              solve_row <= solve_row - 4'd1;
              solve_base <= solve_base - {4'd0, solve_row};
            end
          end
        end
      end
    end
  end

  // the last issued term of a solve frees its Gram buffer
  assign solve_issue_end = issue_valid && issue_final;

  // solve context, taken at the start
  always_ff @(posedge clk) begin
    if (solve_begin) begin
      solve_gram <= gram_factored;
      solve_set <= gram_factored;
      for (int index = 0; index < 3; index++) begin
        if (gram_factored[index]) begin
          solve_exponent <= gram_exponent[index];
          solve_fault <= gram_fault[index];
          solve_factor_clip <= gram_clip[index];
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // issue register
  //--------------------------------------------------------------------------

  logic [2:0]  issue_source;
  logic [7:0]  issue_element;
  logic [2:0]  issue_gram;
  logic [2:0]  issue_set;
  logic [6:0]  issue_set_word;
  logic [6:0]  issue_write_word;
  logic        issue_pivot;
  logic        issue_partner;
  logic        issue_final;
  logic [3:0]  issue_term_row;

  // operand row of the solve: the term's own row k
  always_comb begin
    issue_term_row = next_row;
    if (next_kind == KIND_FORWARD && next_term != 5'd0) begin
      issue_term_row = 4'(next_term - 5'd1);
    end else if (next_kind == KIND_BACK && next_term != 5'd0) begin
      issue_term_row = 4'(5'd16 - next_term);
    end else if (next_kind == KIND_ROW && next_term != 5'd0) begin
      issue_term_row = 4'(next_term - 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_next_valid) begin
      issue_kind <= next_kind;
      issue_first <= next_first;
      issue_last <= next_last;
      issue_high <= next_high;
      issue_operand_row <= issue_term_row;
      issue_result_row <= next_row;
      issue_threshold <= (next_kind == KIND_SCALE) ? (next_row + 4'd2) : ((next_kind == KIND_ROW) ? next_row : 4'd0);
      issue_pivot <= next_pivot;
      issue_element <= next_element;
      issue_partner <= next_partner;
      issue_final <= (next_kind == KIND_BACK) && (next_row == 4'd0) && next_last && (next_group == 3'd7);
      issue_gram <= (next_kind[1]) ? solve_gram : gram_factoring;
      issue_set <= solve_set;
      issue_set_word <= {next_group, issue_term_row};
      issue_write_word <= {next_group, next_row};
      case (next_kind)
        KIND_ROW: begin
          issue_source <= next_first ? SOURCE_FACTOR_ONE : (next_last ? SOURCE_CRITICAL : SOURCE_GRAM);
        end
        KIND_SCALE: begin
          issue_source <= SOURCE_RECIPROCAL;
        end
        KIND_FORWARD: begin
          issue_source <= next_first ? SOURCE_SOLVE_ONE : SOURCE_GRAM;
        end
        default: begin
          issue_source <= next_first ? SOURCE_GRAM_RECIPROCAL : SOURCE_GRAM_CONJ;
        end
      endcase
    end
  end

  // Gram reads: the load path or the broadcast, never both on one buffer
  logic broadcast_reads_gram;

  assign broadcast_reads_gram = issue_valid && ((issue_source == SOURCE_GRAM) || (issue_source == SOURCE_GRAM_CONJ) || (issue_source == SOURCE_GRAM_RECIPROCAL));

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      gram_read_enable[index] = (load_active && loading_buffer[index]) || (broadcast_reads_gram && issue_gram[index]);
      gram_read_address[index*7 +: 7] = (load_active && loading_buffer[index]) ? load_word : issue_element[7:1];
    end
  end

  // channel set reads for the solve
  assign solve_read_enable = issue_valid && issue_kind[1];
  assign solve_read_select = issue_set;
  assign solve_read_address = issue_set_word;

  //--------------------------------------------------------------------------
  // broadcast
  //--------------------------------------------------------------------------

  logic        stage1_valid;
  logic [2:0]  stage1_source;
  logic        stage1_half;
  logic [2:0]  stage1_gram;
  logic [1:0]  stage1_kind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_source <= issue_source;
    stage1_half <= issue_element[0];
    stage1_gram <= issue_gram;
    stage1_kind <= issue_kind;
    operand_select <= issue_set;
  end

  logic [63:0] broadcast_word;
  logic [31:0] broadcast_element;

  always_comb begin
    broadcast_word = 64'd0;
    for (int index = 0; index < 3; index++) begin
      if (stage1_gram[index]) begin
        broadcast_word = gram_read_data[index*64 +: 64];
      end
    end
  end

  assign broadcast_element = stage1_half ? broadcast_word[63:32] : broadcast_word[31:0];

  logic [35:0]        critical_element;
  logic signed [17:0] element_real;
  logic signed [17:0] element_imag;
  logic [5:0]         gram_reciprocal_exponent;
  logic signed [7:0]  back_shift;
  logic signed [7:0]  scale_shift;

  assign critical_element = critical_next_valid ? critical_next_negated : critical_negated;
  assign element_real = 18'(signed'(broadcast_element[15:0]));
  assign element_imag = 18'(signed'(broadcast_element[31:16]));
  assign gram_reciprocal_exponent = broadcast_element[23:18];
  assign back_shift = $signed({4'd0, solve_exponent}) + 8'sd2 - $signed({2'd0, gram_reciprocal_exponent});
  assign scale_shift = 8'sd7 - $signed({2'd0, r_exponent});

  logic scale_clamp;
  logic back_clamp;

  assign scale_clamp = stage1_valid && (stage1_source == SOURCE_RECIPROCAL) && (scale_shift < 0);
  assign back_clamp = stage1_valid && (stage1_source == SOURCE_GRAM_RECIPROCAL) && (back_shift < 0);

  always_ff @(posedge clk) begin
    case (stage1_source)
      SOURCE_GRAM: begin
        factor_real <= -element_real;
        factor_imag <= -element_imag;
        factor_scaling <= 1'b0;
        factor_shift <= 4'd0;
      end
      SOURCE_GRAM_CONJ: begin
        factor_real <= -element_real;
        factor_imag <= element_imag;
        factor_scaling <= 1'b0;
        factor_shift <= 4'd0;
      end
      SOURCE_RECIPROCAL: begin
        factor_real <= r_mantissa;
        factor_imag <= 18'd0;
        factor_scaling <= 1'b1;
        factor_shift <= (scale_shift < 0) ? 4'd0 : 4'(scale_shift);
      end
      SOURCE_GRAM_RECIPROCAL: begin
        factor_real <= broadcast_element[17:0];
        factor_imag <= 18'd0;
        factor_scaling <= 1'b1;
        factor_shift <= (back_shift < 0) ? 4'd0 : 4'(back_shift);
      end
      SOURCE_CRITICAL: begin
        factor_real <= critical_element[17:0];
        factor_imag <= critical_element[35:18];
        factor_scaling <= 1'b0;
        factor_shift <= 4'd0;
      end
      SOURCE_FACTOR_ONE: begin
        factor_real <= 18'd2048;
        factor_imag <= 18'd0;
        factor_scaling <= 1'b0;
        factor_shift <= 4'd0;
      end
      default: begin
        factor_real <= 18'd1024;
        factor_imag <= 18'd0;
        factor_scaling <= 1'b0;
        factor_shift <= 4'd0;
      end
    endcase
  end

  //--------------------------------------------------------------------------
  // write-back control, nine stages behind the issue register
  //--------------------------------------------------------------------------

  logic [9:1]  wb_valid;
  logic [1:0]  wb_kind [9:1];
  logic        wb_last [9:1];
  logic        wb_pivot [9:1];
  logic        wb_partner [9:1];
  logic        wb_final [9:1];
  logic [3:0]  wb_row [9:1];
  logic [2:0]  wb_set [9:1];
  logic [6:0]  wb_word [9:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= '0;
    end else begin
      wb_valid <= {wb_valid[8:1], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    wb_kind[1] <= issue_kind;
    wb_last[1] <= issue_last;
    wb_pivot[1] <= issue_pivot;
    wb_partner[1] <= issue_partner;
    wb_final[1] <= issue_final;
    wb_row[1] <= issue_result_row;
    wb_set[1] <= issue_set;
    wb_word[1] <= issue_write_word;
    for (int stage = 2; stage <= 9; stage++) begin
      wb_kind[stage] <= wb_kind[stage-1];
      wb_last[stage] <= wb_last[stage-1];
      wb_pivot[stage] <= wb_pivot[stage-1];
      wb_partner[stage] <= wb_partner[stage-1];
      wb_final[stage] <= wb_final[stage-1];
      wb_row[stage] <= wb_row[stage-1];
      wb_set[stage] <= wb_set[stage-1];
      wb_word[stage] <= wb_word[stage-1];
    end
  end

  assign solve_write_enable = wb_valid[9] && wb_last[9] && wb_kind[9][1];
  assign solve_write_select = wb_set[9];
  assign solve_write_address = wb_word[9];
  assign flush_end = solve_write_enable && wb_final[9];

  assign pivot_capture = wb_valid[9] && wb_pivot[9];
  assign pivot_row = wb_row[9];
  assign pivot_lane = (wb_row[9] <= 4'd7) ? wb_row[9][2:0] : 3'(4'd15 - wb_row[9]);
  assign partner_capture = wb_valid[9] && wb_partner[9];
  assign partner_lane = (wb_row[9] + 4'd1 <= 4'd7) ? 3'(wb_row[9] + 4'd1) : 3'(4'd14 - wb_row[9]);

  // clip of the factor and of the solve
  logic lane_clip_any;
  logic solve_clip_now;

  assign lane_clip_any = |lane_result_clip;
  assign solve_clip_now = wb_valid[9] && wb_kind[9][1] && lane_clip_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      factor_clip <= 1'b0;
      solve_clip <= 1'b0;
    end else begin
      if (load_end) begin
        factor_clip <= 1'b0;
      end else if ((wb_valid[9] && !wb_kind[9][1] && lane_clip_any) || scale_clamp) begin
        factor_clip <= 1'b1;
      end
      if (flush_end) begin
        solve_clip <= 1'b0;
      end else if (solve_clip_now || back_clamp) begin
        solve_clip <= 1'b1;
      end
    end
  end

  assign factor_start = load_end;
  assign factor_exponent = 4'((({1'b0, recip_exponent_max} + 5'd1) >> 1) + 5'd1);

  //--------------------------------------------------------------------------
  // result path into the factor's Gram buffer
  //--------------------------------------------------------------------------

  logic        write_valid;
  logic [7:0]  write_element;
  logic [31:0] write_data;
  logic        write_conflict;
  logic        write_now;
  logic        r_pending;
  logic [7:0]  r_pending_element;
  logic [31:0] r_pending_data;
  logic        critical_pending;
  logic [7:0]  critical_pending_element;
  logic [31:0] critical_pending_data;

  // the broadcast of the factor reads its own buffer; a write to that word waits a cycle
  assign write_conflict = write_valid && issue_valid && (issue_source == SOURCE_GRAM) && !issue_kind[1] &&
                          (issue_element[7:1] == write_element[7:1]);
  assign write_now = write_valid && !write_conflict;

  assign factor_write_enable = write_now;
  assign factor_write_select = gram_factoring;
  assign factor_write_address = write_element[7:1];
  assign factor_write_data = {write_data, write_data};
  assign factor_write_mask = write_element[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // lane entries in column order, then the critical element, then r
  function automatic int entry_slot(input int column);
    return (column <= 7) ? (column * 2) : ((15 - column) * 2 + 1);
  endfunction

  logic [31:0] grant_data;
  logic [7:0]  grant_element;
  logic        grant_any;
  logic        grant_critical;
  logic        grant_r;

  always_comb begin
    buffer_grant = '0;
    grant_any = 1'b0;
    grant_critical = 1'b0;
    grant_r = 1'b0;
    grant_data = 32'd0;
    grant_element = 8'd0;
    if (!write_valid || write_now) begin
      for (int column = 15; column >= 0; column--) begin
        if (buffer_valid[entry_slot(column)]) begin
          buffer_grant = '0;
          buffer_grant[entry_slot(column)] = 1'b1;
          grant_any = 1'b1;
          grant_data = buffer_data[entry_slot(column)*32 +: 32];
          grant_element = buffer_element[entry_slot(column)*8 +: 8];
        end
      end
      if (!grant_any && critical_pending) begin
        grant_any = 1'b1;
        grant_critical = 1'b1;
        grant_data = critical_pending_data;
        grant_element = critical_pending_element;
      end else if (!grant_any && r_pending) begin
        grant_any = 1'b1;
        grant_r = 1'b1;
        grant_data = r_pending_data;
        grant_element = r_pending_element;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      r_pending <= 1'b0;
      critical_pending <= 1'b0;
      last_r_seen <= 1'b0;
    end else begin
      if (!write_valid || write_now) begin
        write_valid <= grant_any;
      end
      if (r_valid) begin
        r_pending <= 1'b1;
      end else if (grant_r) begin
        r_pending <= 1'b0;
      end
      if (critical_valid) begin
        critical_pending <= 1'b1;
      end else if (grant_critical) begin
        critical_pending <= 1'b0;
      end
      if (load_end) begin
        last_r_seen <= 1'b0;
      end else if (r_valid && (r_row == 4'd15)) begin
        last_r_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((!write_valid || write_now) && grant_any) begin
      write_data <= grant_data;
      write_element <= grant_element;
    end
    if (r_valid) begin
      r_pending_element <= triangle(r_row) + {4'd0, r_row};
      r_pending_data <= {8'd0, r_exponent, r_mantissa};
    end
    if (critical_valid) begin
      critical_pending_element <= triangle(critical_row) + {4'd0, critical_row} - 8'd1;
      critical_pending_data <= critical;
    end
  end

  assign factor_end = factor_active && factor_issue_done && last_r_seen && !r_pending && !critical_pending &&
                      !write_valid && !(|buffer_valid) && !r_valid;

  //--------------------------------------------------------------------------
  // checks
  //--------------------------------------------------------------------------

  // scoreboard of the factor's Gram elements, for the assertion below only
  logic [135:0] element_written;

  always_ff @(posedge clk) begin
    if (!rst_n || load_end) begin
      element_written <= '0;
    end else if (write_now) begin
      element_written[write_element] <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    (issue_valid && (issue_kind == KIND_ROW) && (issue_source == SOURCE_GRAM)) |-> element_written[issue_element])
    else $error("factor broadcast of element %0d before it was written", issue_element);

  // chain from a pivot's final sum (8 edges after its issue) to the first use (4 after)
  logic [6:0] critical_offset;

  assign critical_offset = {1'b0, since_pivot} + 7'd1 + {3'd0, cluster};

  assert property (@(posedge clk) disable iff (!rst_n)
    (start_cluster && (cluster != 4'd0)) |->
      ((critical_offset >= 7'd17) && (critical_offset - 7'd4 <= 7'd16)))
    else $error("pivot chain of row %0d: %0d cycles", cluster, critical_offset - 7'd4);

  assert property (@(posedge clk) disable iff (!rst_n)
    !(r_valid && r_pending && !grant_r))
    else $error("reciprocal overwritten before its write");

  assert property (@(posedge clk) disable iff (!rst_n)
    !(critical_valid && critical_pending && !grant_critical))
    else $error("critical element overwritten before its write");

endmodule
