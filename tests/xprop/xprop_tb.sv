`timescale 1ps/100fs

// Four-state check of mmse's outputs after both resets at their minimum length
module xprop_tb;

  localparam real CLK_PERIOD = 813.8;
  localparam real APB_PERIOD = 10000.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;
  localparam int CHECK_APB_CYCLES = 400;
  localparam int BUS_KNOWN_EDGE = 2;
  localparam int MAX_REPORTS = 20;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         apb_clk;
  logic         apb_rst_n;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;
  logic         in_valid;
  wire          in_ready;
  logic [127:0] in_data;
  logic         in_first;
  logic [4:0]   in_exp;
  wire          wt_valid;
  logic         wt_ready;
  wire  [127:0] wt_data;
  wire          wt_first;
  wire  [5:0]   wt_exp;
  wire          wt_fault;
  wire          wt_clip;
  logic [255:0] bus_in_data;
  logic         bus_in_valid;
  logic [6:0]   bus_in_tag;
  wire  [255:0] bus_out_data;
  wire          bus_out_valid;
  wire  [6:0]   bus_out_tag;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  mmse dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_first      (in_first),
    .in_exp        (in_exp),
    .wt_valid      (wt_valid),
    .wt_ready      (wt_ready),
    .wt_data       (wt_data),
    .wt_first      (wt_first),
    .wt_exp        (wt_exp),
    .wt_fault      (wt_fault),
    .wt_clip       (wt_clip),
    .bus_in_data   (bus_in_data),
    .bus_in_valid  (bus_in_valid),
    .bus_in_tag    (bus_in_tag),
    .bus_out_data  (bus_out_data),
    .bus_out_valid (bus_out_valid),
    .bus_out_tag   (bus_out_tag),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr)
  );

  // Run state
  // +apb_first starts clk late, so that apb_rst_n is released before rst_n.
  bit  apb_first;
  real clk_start;
  bit  core_checked;
  bit  apb_checked;
  bit  bus_checked;
  bit  done;
  int  clk_edges;
  int  samples;
  int  unknowns;

  // Clocks
  initial begin
    apb_first = $test$plusargs("apb_first");
    clk_start = apb_first ? 2.0 * CORE_RESET_CYCLES * APB_PERIOD : 0.0;
    clk = 1'b0;
    #(clk_start + CLK_PERIOD / 2.0);
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
      #(CLK_PERIOD / 2.0);
    end
  end

  // The APB clock is offset from clk, so no edges of the two clocks meet.
  initial begin
    apb_clk = 1'b0;
    #(APB_PERIOD / 2.0 + 317.0);
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD / 2.0);
      apb_clk = 1'b0;
      #(APB_PERIOD / 2.0);
    end
  end

  // Idle, known inputs
  initial begin
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_data = '0;
    in_first = 1'b0;
    in_exp = '0;
    wt_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    bus_in_data = '0;
    bus_in_valid = 1'b0;
    bus_in_tag = '0;
  end

  // Sample bus, a new known value after every edge
  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
    #100;
    for (int word = 0; word < 8; word++) begin
      bus_in_data[word*32 +: 32] = $urandom;
    end
    bus_in_valid = $urandom;
    bus_in_tag = $urandom;
  end

  // Resets, each released between edges after its minimum length
  initial begin
    clk_edges = 0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4.0);
    rst_n = 1'b1;
    core_checked = 1'b1;
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge apb_clk);
    #(APB_PERIOD / 4.0);
    apb_rst_n = 1'b1;
    apb_checked = 1'b1;
  end

  // Checks
  task automatic check_known(string name, logic [255:0] value, int width);
    logic [255:0] mask;

    mask = (256'd1 << width) - 256'd1;
    samples++;
    if ($isunknown(value & mask)) begin
      unknowns++;
      if (unknowns <= MAX_REPORTS) begin
        $error("%s is unknown (%0h) at %0.1f ps, clk edge %0d", name, value & mask, $realtime, clk_edges);
      end
    end
  endtask

  // Sampled halfway through each clk cycle, when every output has settled.
  always @(negedge clk) begin
    if (core_checked) begin
      check_known("in_ready", 256'(in_ready), 1);
      check_known("wt_valid", 256'(wt_valid), 1);
      check_known("wt_first", 256'(wt_first), 1);
      check_known("wt_fault", 256'(wt_fault), 1);
      check_known("wt_clip", 256'(wt_clip), 1);
      check_known("wt_exp", 256'(wt_exp), 6);
      check_known("scan_out", 256'(scan_out), 8);
    end
    if (apb_checked) begin
      check_known("apb_pready", 256'(apb_pready), 1);
      check_known("apb_pslverr", 256'(apb_pslverr), 1);
    end
    if (clk_edges >= BUS_KNOWN_EDGE) begin
      bus_checked = 1'b1;
      check_known("bus_out_data", bus_out_data, 256);
      check_known("bus_out_valid", 256'(bus_out_valid), 1);
      check_known("bus_out_tag", 256'(bus_out_tag), 7);
    end
  end

  // Between apb_clk edges too, since the APB outputs change only there
  always @(negedge apb_clk) begin
    if (apb_checked) begin
      check_known("apb_pready", 256'(apb_pready), 1);
      check_known("apb_pslverr", 256'(apb_pslverr), 1);
    end
  end

  // Verdict
  initial begin
    samples = 0;
    unknowns = 0;
    wait (core_checked && apb_checked);
    repeat (CHECK_APB_CYCLES) @(posedge apb_clk);
    @(negedge clk);
    #1;
    if (!bus_checked || (samples == 0)) begin
      $display("XPROP FAIL: the checks never ran");
      $error("no output was checked");
    end else if (unknowns != 0) begin
      $display("XPROP FAIL: %0d unknown samples of %0d, %0s released first", unknowns, samples,
               apb_first ? "apb_rst_n" : "rst_n");
      $error("unknown outputs after reset");
    end else begin
      $display("XPROP PASS: %0d samples known over %0d clk edges, %0s released first", samples, clk_edges,
               apb_first ? "apb_rst_n" : "rst_n");
    end
    $finish;
  end

endmodule
