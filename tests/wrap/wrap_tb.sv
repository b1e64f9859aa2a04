`timescale 1ns/1ps

// Own check of FIRST_FAULT in apb_regs: a wrapping SUBBAND_COUNT and a clear on the counting edge
module first_fault_wrap_tb;

  // clk runs at 0.8 ns, so that both clocks return to one phase every 20 ns and a crossing started at that phase
  // always takes the same number of apb_clk edges.
  localparam real CLK_PERIOD = 0.8;
  localparam real APB_PERIOD = 10.0;
  localparam real JOINT_PERIOD = 20.0;
  localparam int SETTLE_APB_CYCLES = 20;
  localparam int MAX_CROSSING_EDGES = 12;
  localparam int EVENT_LEAD = 4;

  localparam logic [11:0] CONTROL_ADDR = 12'h008;
  localparam logic [11:0] SUBBAND_COUNT_ADDR = 12'h010;
  localparam logic [11:0] FAULT_COUNT_ADDR = 12'h014;
  localparam logic [11:0] FIRST_FAULT_ADDR = 12'h020;
  localparam logic [31:0] CLEAR_ACCEPT = 32'h3;

  logic        clk;
  logic        rst_n;
  logic        apb_clk;
  logic        apb_rst_n;
  logic        core_rst_n;
  logic        apb_core_rst_n;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        event_done;
  logic        event_fault;
  logic        event_clip;
  logic        event_framing;
  logic        core_busy;
  wire         accept;

  reset_sync u_reset_sync_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_reset_sync_apb (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (apb_core_rst_n)
  );

  apb_regs #(.LANES(8)) dut (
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

  int errors;
  int crossing_edges;
  int counted_edge;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    apb_clk = 1'b0;
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  task automatic check(input string what, input logic [31:0] value, input logic [31:0] expected);
    if (value !== expected) begin
      errors++;
      $display("ERROR at %0.3f ns: %s reads %h, expected %h", $realtime, what, value, expected);
    end
  endtask

  // APB master, one access at a time
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] read_data);
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= value;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    @(posedge apb_clk);
    read_data = apb_prdata;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
      errors++;
      $display("ERROR at %0.3f ns: access to %h ended with pready %b pslverr %b", $realtime, address, apb_pready,
               apb_pslverr);
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    apb_access(1'b1, address, value, unused);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string where,
                             output logic [31:0] value);
    apb_access(1'b0, address, '0, value);
    check($sformatf("%s: register %h", where, address), value, expected);
  endtask

  task automatic settle();
    repeat (SETTLE_APB_CYCLES) @(posedge apb_clk);
  endtask

  // One subband sent event, with its fault event if faulty, as a one-cycle pulse on clk
  task automatic send_event(input bit fault);
    @(posedge clk);
    event_done <= 1'b1;
    event_fault <= fault;
    @(posedge clk);
    event_done <= 1'b0;
    event_fault <= 1'b0;
  endtask

  // SUBBAND_COUNT is preset by forcing dut.subband_count for one apb_clk cycle with no crossing in progress,
  // because no test can send 2^31 subbands. The register keeps the value after the release, and a read confirms it.
  task automatic preset_count(input logic [31:0] value);
    logic [31:0] count;
    @(negedge apb_clk);
    force dut.subband_count = value;
    @(negedge apb_clk);
    release dut.subband_count;
    expect_read(SUBBAND_COUNT_ADDR, value, $sformatf("SUBBAND_COUNT preset to %h", value), count);
  endtask

  // Clear, preset, the events, then FIRST_FAULT, SUBBAND_COUNT and FAULT_COUNT
  task automatic wrap_case(input logic [31:0] preset, input string events, input logic [31:0] first_fault,
                           input logic [31:0] count, input logic [31:0] faults);
    string where;
    logic [31:0] first_read;
    logic [31:0] count_read;
    logic [31:0] faults_read;
    where = $sformatf("from %h with %s", preset, events);
    apb_write(CONTROL_ADDR, CLEAR_ACCEPT);
    settle();
    preset_count(preset);
    foreach (events[index]) begin
      send_event(events[index] == "F");
      settle();
    end
    expect_read(FIRST_FAULT_ADDR, first_fault, where, first_read);
    expect_read(SUBBAND_COUNT_ADDR, count, where, count_read);
    expect_read(FAULT_COUNT_ADDR, faults, where, faults_read);
    $display("preset %h, events %s: FIRST_FAULT %h, SUBBAND_COUNT %h, FAULT_COUNT %0d", preset, events,
             first_read, count_read, faults_read);
  endtask

  // Waits for the apb_clk edge that starts the common phase of both clocks.
  task automatic align();
    @(posedge apb_clk);
    while ($rtoi($realtime * 1000.0) % $rtoi(JOINT_PERIOD * 1000.0) != $rtoi(APB_PERIOD * 500.0))
      @(posedge apb_clk);
  endtask

  // apb_clk edges from the aligned edge to the one at which the events of a good subband are counted
  task automatic measure_crossing();
    logic [31:0] count_before;
    apb_write(CONTROL_ADDR, CLEAR_ACCEPT);
    settle();
    count_before = dut.subband_count;
    align();
    fork
      send_event(1'b0);
    join_none
    crossing_edges = 0;
    while (dut.subband_count === count_before && crossing_edges < MAX_CROSSING_EDGES) begin
      @(posedge apb_clk);
      crossing_edges++;
      #0.001;
    end
    if (dut.subband_count === count_before) begin
      errors++;
      $display("ERROR: no event was counted within %0d apb_clk edges", MAX_CROSSING_EDGES);
    end
    settle();
  endtask

  // A clear whose access phase ends the given number of apb_clk edges after a second subband's events leave, with
  // a good subband counted before them
  task automatic clear_against_event(input bit fault, input int clear_edge, input string where,
                                     input logic [31:0] count, input logic [31:0] first_fault);
    logic [31:0] first_read;
    logic [31:0] count_read;
    logic [31:0] faults_read;
    apb_write(CONTROL_ADDR, CLEAR_ACCEPT);
    settle();
    send_event(1'b0);
    settle();
    // The events leave EVENT_LEAD edges after the aligned one, which keeps their phase and leaves room for the write.
    // FAULT_COUNT inside the unit shows the edge at which a faulty subband's events are counted.
    align();
    counted_edge = -1;
    fork
      begin
        repeat (EVENT_LEAD) @(posedge apb_clk);
        send_event(fault);
      end
      begin
        logic [31:0] faults_before;
        faults_before = dut.fault_count;
        for (int edge_index = 1; edge_index <= EVENT_LEAD + MAX_CROSSING_EDGES; edge_index++) begin
          @(posedge apb_clk);
          #0.001;
          if (counted_edge < 0 && dut.fault_count !== faults_before)
            counted_edge = edge_index - EVENT_LEAD;
        end
      end
    join_none
    repeat (EVENT_LEAD + clear_edge - 3)
      @(posedge apb_clk);
    apb_write(CONTROL_ADDR, CLEAR_ACCEPT);
    settle();
    expect_read(SUBBAND_COUNT_ADDR, count, where, count_read);
    expect_read(FAULT_COUNT_ADDR, fault ? count : 0, where, faults_read);
    expect_read(FIRST_FAULT_ADDR, first_fault, where, first_read);
    if (fault && counted_edge != crossing_edges) begin
      errors++;
      $display("ERROR: %s: the events were counted %0d edges after they left, not %0d as measured", where,
               counted_edge, crossing_edges);
    end
    $display("clear %0d edges after a %s subband's events, counted at edge %0d: SUBBAND_COUNT %0d FAULT_COUNT %0d FIRST_FAULT %h",
             clear_edge, fault ? "faulty" : "good", fault ? counted_edge : crossing_edges, count_read, faults_read,
             first_read);
  endtask

  initial begin
    errors = 0;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    event_done = 1'b0;
    event_fault = 1'b0;
    event_clip = 1'b0;
    event_framing = 1'b0;
    core_busy = 1'b0;
    repeat (4) @(posedge apb_clk);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);

    // wrap of bits 30:0 and of the whole count
    wrap_case(32'hFFFFFFFF, "F", 32'hFFFFFFFF, 32'h0, 32'h1);
    wrap_case(32'hFFFFFFFF, "GF", 32'h80000000, 32'h1, 32'h1);
    wrap_case(32'h7FFFFFFF, "F", 32'hFFFFFFFF, 32'h80000000, 32'h1);
    wrap_case(32'h7FFFFFFF, "GF", 32'h80000000, 32'h80000001, 32'h1);
    wrap_case(32'h7FFFFFFE, "FF", 32'hFFFFFFFE, 32'h80000000, 32'h2);
    wrap_case(32'hFFFFFFFE, "GFF", 32'hFFFFFFFF, 32'h1, 32'h2);

    // each subband bit on its own
    wrap_case(32'h55555555, "F", 32'hD5555555, 32'h55555556, 32'h1);
    wrap_case(32'hAAAAAAAA, "F", 32'hAAAAAAAA, 32'hAAAAAAAB, 32'h1);

    // clear on the edge at which the events are counted, one edge before and one after
    measure_crossing();
    if (crossing_edges >= 1 && crossing_edges < MAX_CROSSING_EDGES) begin
      clear_against_event(1'b1, crossing_edges - 1, "clear one edge before a faulty subband's events", 1,
                          32'h80000000);
      clear_against_event(1'b1, crossing_edges, "clear on the edge of a faulty subband's events", 1, 32'h80000000);
      clear_against_event(1'b1, crossing_edges + 1, "clear one edge after a faulty subband's events", 0, 32'h0);
      clear_against_event(1'b0, crossing_edges, "clear on the edge of a good subband's event", 1, 32'h0);
    end else begin
      errors++;
      $display("ERROR: the events crossed in %0d apb_clk edges", crossing_edges);
    end

    if (errors == 0)
      $display("FIRST_FAULT WRAP PASS");
    else
      $display("FIRST_FAULT WRAP FAIL: %0d errors", errors);
    if (errors != 0)
      $fatal(1, "FIRST_FAULT unit check failed");
    $finish;
  end

  initial begin
    #200000.0;
    $display("FIRST_FAULT WRAP FAIL: time-out");
    $fatal(1, "FIRST_FAULT unit check timed out");
  end

endmodule
