// Top level of the MMSE weight solver: links, lanes, factor column, memories and APB.
module mmse #(
  parameter int LANES = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          apb_clk,
  input  logic          apb_rst_n,
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,

  // input link, west
  input  logic          in_valid,
  output logic          in_ready,
  input  logic [127:0]  in_data,
  input  logic          in_first,
  input  logic [4:0]    in_exp,

  // weight link, east
  output logic          wt_valid,
  input  logic          wt_ready,
  output logic [127:0]  wt_data,
  output logic          wt_first,
  output logic [5:0]    wt_exp,
  output logic          wt_fault,
  output logic          wt_clip,

  // pass-through bus, north to south
  input  logic [255:0]  bus_in_data,
  input  logic          bus_in_valid,
  input  logic [6:0]    bus_in_tag,
  output logic [255:0]  bus_out_data,
  output logic          bus_out_valid,
  output logic [6:0]    bus_out_tag,

  // APB, west
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr
);

  // chains are stitched after placement
  assign scan_out = 8'd0;

  // resets
  logic core_rst_n;
  logic apb_core_rst_n;

  reset_sync u_reset_sync_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_reset_sync_apb (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (apb_core_rst_n)
  );

  // pass-through bus
  bus_pipe u_bus_pipe (
    .clk           (clk),
    .bus_in_data   (bus_in_data),
    .bus_in_valid  (bus_in_valid),
    .bus_in_tag    (bus_in_tag),
    .bus_out_data  (bus_out_data),
    .bus_out_valid (bus_out_valid),
    .bus_out_tag   (bus_out_tag)
  );

  // APB registers
  logic accept;
  logic event_done;
  logic event_fault;
  logic event_clip;
  logic event_framing;
  logic core_busy;

  apb_regs #(.LANES(LANES)) u_apb_regs (
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_core_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .event_done    (event_done),
    .event_fault   (event_fault),
    .event_clip    (event_clip),
    .event_framing (event_framing),
    .core_busy     (core_busy),
    .accept        (accept)
  );

  // input link
  logic          rx_free;
  logic          rx_start;
  logic [4:0]    rx_exp;
  logic          rx_done;
  logic          rx_abort;
  logic [2:0]    rx_gram_select;
  logic [2:0]    rx_set_select;
  logic          receive_gram_write;
  logic [6:0]    receive_gram_address;
  logic [63:0]   receive_gram_data;
  logic          receive_set_write;
  logic          receive_set_half;
  logic [6:0]    receive_set_address;
  logic [127:0]  receive_set_data;

  in_link u_in_link (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .accept        (accept),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_first      (in_first),
    .in_exp        (in_exp),
    .rx_free       (rx_free),
    .rx_start      (rx_start),
    .rx_exp        (rx_exp),
    .rx_done       (rx_done),
    .rx_abort      (rx_abort),
    .framing_error (event_framing),
    .gram_we       (receive_gram_write),
    .gram_waddr    (receive_gram_address),
    .gram_wdata    (receive_gram_data),
    .set_we        (receive_set_write),
    .set_half      (receive_set_half),
    .set_waddr     (receive_set_address),
    .set_wdata     (receive_set_data)
  );

  // weight link
  logic          drain_start;
  logic [5:0]    drain_exp;
  logic          drain_fault;
  logic          drain_clip;
  logic          drain_done;
  logic [2:0]    drain_set_select;
  logic          drain_read;
  logic [6:0]    drain_address;
  logic [255:0]  drain_data;

  wt_link u_wt_link (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .drain_start (drain_start),
    .drain_exp   (drain_exp),
    .drain_fault (drain_fault),
    .drain_clip  (drain_clip),
    .drain_done  (drain_done),
    .set_re      (drain_read),
    .set_raddr   (drain_address),
    .set_rdata   (drain_data),
    .wt_valid    (wt_valid),
    .wt_ready    (wt_ready),
    .wt_data     (wt_data),
    .wt_first    (wt_first),
    .wt_exp      (wt_exp),
    .wt_fault    (wt_fault),
    .wt_clip     (wt_clip)
  );

  // sequencer and factor column
  logic [2:0]          gram_read_enable;
  logic [20:0]         gram_read_address;
  logic [191:0]        gram_read_data;
  logic                factor_write_enable;
  logic [2:0]          factor_write_select;
  logic [6:0]          factor_write_address;
  logic [63:0]         factor_write_data;
  logic [63:0]         factor_write_mask;
  logic                solve_read_enable;
  logic [2:0]          solve_read_select;
  logic [6:0]          solve_read_address;
  logic [2:0]          operand_select;
  logic                solve_write_enable;
  logic [2:0]          solve_write_select;
  logic [6:0]          solve_write_address;
  logic                factor_start;
  logic                pivot_capture;
  logic [2:0]          pivot_lane;
  logic [3:0]          pivot_row;
  logic                partner_capture;
  logic [2:0]          partner_lane;
  logic                r_valid;
  logic [3:0]          r_row;
  logic [17:0]         r_mantissa;
  logic [5:0]          r_exponent;
  logic                critical_next_valid;
  logic [31:0]         critical_next;
  logic                critical_valid;
  logic [3:0]          critical_row;
  logic [31:0]         critical;
  logic [35:0]         critical_negated;
  logic [35:0]         critical_next_negated;
  logic                recip_fault;
  logic [3:0]          recip_exponent_max;
  logic                recip_clip;
  logic                issue_valid;
  logic [1:0]          issue_kind;
  logic                issue_first;
  logic                issue_last;
  logic                issue_high;
  logic [3:0]          issue_operand_row;
  logic [3:0]          issue_result_row;
  logic [3:0]          issue_threshold;
  logic [17:0]         factor_real;
  logic [17:0]         factor_imag;
  logic                factor_scaling;
  logic [3:0]          factor_shift;
  logic [LANES*2-1:0]  load_write;
  logic [4:0]          load_index_low;
  logic [4:0]          load_index_high;
  logic [63:0]         load_data;
  logic [LANES-1:0]    lane_result_valid;
  logic [LANES-1:0]    lane_result_clip;
  logic [LANES*32-1:0] lane_result;
  logic [LANES*2-1:0]  buffer_valid;
  logic [LANES*64-1:0] buffer_data;
  logic [LANES*16-1:0] buffer_element;
  logic [LANES*2-1:0]  buffer_grant;

  sequencer #(.LANES(LANES)) u_sequencer (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .rx_free              (rx_free),
    .rx_start             (rx_start),
    .rx_exp               (rx_exp),
    .rx_done              (rx_done),
    .rx_abort             (rx_abort),
    .rx_gram_select       (rx_gram_select),
    .rx_set_select        (rx_set_select),
    .drain_start          (drain_start),
    .drain_exp            (drain_exp),
    .drain_fault          (drain_fault),
    .drain_clip           (drain_clip),
    .drain_done           (drain_done),
    .drain_set_select     (drain_set_select),
    .event_done           (event_done),
    .event_fault          (event_fault),
    .event_clip           (event_clip),
    .core_busy            (core_busy),
    .gram_read_enable     (gram_read_enable),
    .gram_read_address    (gram_read_address),
    .gram_read_data       (gram_read_data),
    .factor_write_enable  (factor_write_enable),
    .factor_write_select  (factor_write_select),
    .factor_write_address (factor_write_address),
    .factor_write_data    (factor_write_data),
    .factor_write_mask    (factor_write_mask),
    .solve_read_enable    (solve_read_enable),
    .solve_read_select    (solve_read_select),
    .solve_read_address   (solve_read_address),
    .operand_select       (operand_select),
    .solve_write_enable   (solve_write_enable),
    .solve_write_select   (solve_write_select),
    .solve_write_address  (solve_write_address),
    .factor_start         (factor_start),
    .pivot_capture        (pivot_capture),
    .pivot_lane           (pivot_lane),
    .pivot_row            (pivot_row),
    .partner_capture      (partner_capture),
    .partner_lane         (partner_lane),
    .r_valid              (r_valid),
    .r_row                (r_row),
    .r_mantissa           (r_mantissa),
    .r_exponent           (r_exponent),
    .critical_next_valid  (critical_next_valid),
    .critical_next         (critical_next),
    .critical_next_negated (critical_next_negated),
    .critical_valid       (critical_valid),
    .critical_row         (critical_row),
    .critical              (critical),
    .critical_negated      (critical_negated),
    .recip_fault          (recip_fault),
    .recip_exponent_max   (recip_exponent_max),
    .recip_clip           (recip_clip),
    .issue_valid          (issue_valid),
    .issue_kind           (issue_kind),
    .issue_first          (issue_first),
    .issue_last           (issue_last),
    .issue_high           (issue_high),
    .issue_operand_row    (issue_operand_row),
    .issue_result_row     (issue_result_row),
    .issue_threshold      (issue_threshold),
    .factor_real          (factor_real),
    .factor_imag          (factor_imag),
    .factor_scaling       (factor_scaling),
    .factor_shift         (factor_shift),
    .load_write           (load_write),
    .load_index_low       (load_index_low),
    .load_index_high      (load_index_high),
    .load_data            (load_data),
    .lane_result_valid    (lane_result_valid),
    .lane_result_clip     (lane_result_clip),
    .buffer_valid         (buffer_valid),
    .buffer_data          (buffer_data),
    .buffer_element       (buffer_element),
    .buffer_grant         (buffer_grant)
  );

  recip #(.LANES(LANES)) u_recip (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .factor_start        (factor_start),
    .lane_result         (lane_result),
    .pivot_capture       (pivot_capture),
    .pivot_lane          (pivot_lane),
    .pivot_row           (pivot_row),
    .partner_capture     (partner_capture),
    .partner_lane        (partner_lane),
    .r_valid             (r_valid),
    .r_row               (r_row),
    .r_mantissa          (r_mantissa),
    .r_exponent          (r_exponent),
    .critical_next_valid (critical_next_valid),
    .critical_next         (critical_next),
    .critical_next_negated (critical_next_negated),
    .critical_valid      (critical_valid),
    .critical_row        (critical_row),
    .critical              (critical),
    .critical_negated      (critical_negated),
    .fault               (recip_fault),
    .exponent_max        (recip_exponent_max),
    .clip                (recip_clip)
  );

  // Gram buffers
  logic [63:0] gram_data [3];

  for (genvar buffer = 0; buffer < 3; buffer++) begin : gen_gram
    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_data;
    logic [63:0] write_mask;
    logic        receive_write;
    logic        factor_write;

    assign receive_write = receive_gram_write && rx_gram_select[buffer];
    assign factor_write = factor_write_enable && factor_write_select[buffer];
    assign write_enable = receive_write || factor_write;
    assign write_address = receive_write ? receive_gram_address : factor_write_address;
    assign write_data = receive_write ? receive_gram_data : factor_write_data;
    assign write_mask = receive_write ? {64{1'b1}} : factor_write_mask;

    sram_2p_128x64 u_gram (
      .clk           (clk),
      .test_enable   (scan_en),
      .read_enable   (gram_read_enable[buffer]),
      .read_address  (gram_read_address[buffer*7 +: 7]),
      .read_data     (gram_data[buffer]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );

    assign gram_read_data[buffer*64 +: 64] = gram_data[buffer];

    // one writer a cycle, and no read meeting a write on one word
    assert property (@(posedge clk) disable iff (!core_rst_n) !(receive_write && factor_write))
      else $error("Gram buffer %0d: receive and factor write in one cycle", buffer);
    assert property (@(posedge clk) disable iff (!core_rst_n)
      !(gram_read_enable[buffer] && write_enable && (gram_read_address[buffer*7 +: 7] == write_address)))
      else $error("Gram buffer %0d: read and write of word %0d in one cycle", buffer, write_address);
  end

  // channel sets, macro m of each set serves lanes 2m and 2m+1
  logic [255:0] set_data [3];

  for (genvar set = 0; set < 3; set++) begin : gen_set
    for (genvar macro = 0; macro < 4; macro++) begin : gen_macro
      logic        receive_write;
      logic        solve_write;
      logic        write_enable;
      logic [6:0]  write_address;
      logic [63:0] write_data;
      logic        drain_read_here;
      logic        solve_read_here;
      logic        read_enable;
      logic [6:0]  read_address;
      logic [63:0] read_data;

      assign receive_write = receive_set_write && rx_set_select[set] && (receive_set_half == macro[1]);
      assign solve_write = solve_write_enable && solve_write_select[set];
      assign write_enable = receive_write || solve_write;
      assign write_address = receive_write ? receive_set_address : solve_write_address;
      assign write_data = receive_write ? receive_set_data[macro[0]*64 +: 64] : lane_result[macro*64 +: 64];
      assign drain_read_here = drain_read && drain_set_select[set];
      assign solve_read_here = solve_read_enable && solve_read_select[set];
      assign read_enable = drain_read_here || solve_read_here;
      assign read_address = drain_read_here ? drain_address : solve_read_address;

      sram_2p_128x64 u_sram (
        .clk           (clk),
        .test_enable   (scan_en),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .write_mask    ({64{1'b1}})
      );

      assign set_data[set][macro*64 +: 64] = read_data;

      // one writer and one reader a cycle, and no read meeting a write on one word
      assert property (@(posedge clk) disable iff (!core_rst_n)
        !(read_enable && write_enable && (read_address == write_address)))
        else $error("set %0d macro %0d: read and write of word %0d in one cycle", set, macro, write_address);
      assert property (@(posedge clk) disable iff (!core_rst_n) !(receive_write && solve_write))
        else $error("set %0d macro %0d: receive and solve write in one cycle", set, macro);
      assert property (@(posedge clk) disable iff (!core_rst_n) !(drain_read_here && solve_read_here))
        else $error("set %0d macro %0d: drain and solve read in one cycle", set, macro);
    end
  end

  // set words to the lanes and to the drain
  logic [255:0] operand_word;

  always_comb begin
    operand_word = 256'd0;
    drain_data = 256'd0;
    for (int set = 0; set < 3; set++) begin
      if (operand_select[set]) begin
        operand_word = set_data[set];
      end
      if (drain_set_select[set]) begin
        drain_data = set_data[set];
      end
    end
  end

  // lanes
  for (genvar index = 0; index < LANES; index++) begin : gen_lane
    lane #(.LANE(index)) u_lane (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .scan_en           (scan_en),
      .issue_valid       (issue_valid),
      .issue_kind        (issue_kind),
      .issue_first       (issue_first),
      .issue_last        (issue_last),
      .issue_high        (issue_high),
      .issue_operand_row (issue_operand_row),
      .issue_result_row  (issue_result_row),
      .issue_threshold   (issue_threshold),
      .factor_real       (factor_real),
      .factor_imag       (factor_imag),
      .factor_scaling    (factor_scaling),
      .factor_shift      (factor_shift),
      .set_operand       (operand_word[index*32 +: 32]),
      .load_write        (load_write[index*2 +: 2]),
      .load_index_low    (load_index_low),
      .load_index_high   (load_index_high),
      .load_data         (load_data),
      .result_valid      (lane_result_valid[index]),
      .result            (lane_result[index*32 +: 32]),
      .result_clip       (lane_result_clip[index]),
      .buffer_valid      (buffer_valid[index*2 +: 2]),
      .buffer_data       (buffer_data[index*64 +: 64]),
      .buffer_element    (buffer_element[index*16 +: 16]),
      .buffer_grant      (buffer_grant[index*2 +: 2])
    );
  end

endmodule
