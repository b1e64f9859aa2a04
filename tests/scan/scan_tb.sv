`timescale 1ps/1ps

// Shift of every scan chain of a mmse netlist, in through scan_in and out through scan_out
module scan_tb;

  `include "chains.svh"

  localparam real PERIOD = 10000.0;
  localparam int MAX_REPORTS = 5;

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

  // Shift mode, held for the whole run
  // The raw resets stay asserted: scan_mode alone must keep both domains out of reset.
  initial begin
    scan_en = 1'b1;
    scan_mode = 1'b1;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_data = '0;
    in_first = 1'b0;
    in_exp = '0;
    wt_ready = 1'b0;
    bus_in_data = '0;
    bus_in_valid = 1'b0;
    bus_in_tag = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // Clocks
  // Both start low, so that the clock gates latch scan_en before the first edge. The
  // APB clock is offset, so that no edges of the two clocks meet.
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    apb_clk = 1'b0;
    #3170.0;
    forever #(PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  // Patterns
  // Each chain gets alternating bits, a lone one, a lone zero and then random bits, for
  // twice the longest chain: the first half loads the chain and the rest unloads it.
  int shifts;
  bit stream [CHAINS][];

  initial begin
    shifts = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      shifts = (2 * LENGTH[chain] + 8 > shifts) ? 2 * LENGTH[chain] + 8 : shifts;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = new[shifts];
      for (int index = 0; index < shifts; index++) begin
        if (index < 32) begin
          stream[chain][index] = (index + chain) % 2;
        end else if (index < 64) begin
          stream[chain][index] = (index == 40 + chain);
        end else if (index < 96) begin
          stream[chain][index] = (index != 72 + chain);
        end else begin
          stream[chain][index] = $urandom_range(1);
        end
      end
    end
  end

  // Shift and compare
  // A chain of n registers gives at its scan_out, after edge k, the bit that went in
  // before edge k - n + 1, inverted where the chain inverts. Inputs change and outputs
  // are sampled on the falling edge, half a period away from the capturing edge.
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int reports;
  bit domain_done [2];

  task automatic shift_domain(bit apb);
    for (int cycle = 0; cycle < shifts; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (ON_APB_CLOCK[chain] == apb) scan_in[chain] = stream[chain][cycle];
      end
      if (apb) @(posedge apb_clk); else @(posedge clk);
      if (apb) @(negedge apb_clk); else @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (ON_APB_CLOCK[chain] == apb && cycle >= LENGTH[chain] - 1) begin
          logic expected;

          expected = stream[chain][cycle - LENGTH[chain] + 1] ^ INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if ($isunknown(scan_out[chain])) unknowns[chain]++;
            if (reports++ < MAX_REPORTS) begin
              $display("chain %0d: scan_out %b, expected %b, shift %0d, bit %0d", chain, scan_out[chain],
                       expected, cycle, cycle - LENGTH[chain] + 1);
            end
          end
        end
      end
    end
    domain_done[apb] = 1'b1;
  endtask

  initial begin
    #1;
    fork
      shift_domain(1'b0);
      shift_domain(1'b1);
    join_none
  end

  // Verdict
  initial begin
    int registers;
    int bits;
    int failed;

    #2;
    wait (domain_done[0] && domain_done[1]);
    registers = 0;
    bits = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d registers, %0d bits out, %0d wrong, %0d unknown", chain, LENGTH[chain],
               compared[chain], mismatches[chain], unknowns[chain]);
      registers += LENGTH[chain];
      bits += compared[chain];
      if (mismatches[chain] != 0 || compared[chain] < LENGTH[chain]) failed++;
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains wrong", failed, CHAINS);
      $error("scan shift mismatch");
    end else begin
      $display("SCAN PASS: %0d chains, %0d registers, %0d bits shifted out as expected", CHAINS, registers,
               bits);
    end
    $finish;
  end

endmodule
