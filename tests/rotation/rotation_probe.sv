`timescale 1ns/1ps

// White-box watch of the rotation, the macros and the lane and macro clock gates around mmse_tb
module rotation_probe;

  localparam int LANES = 8;
  localparam int DEPTH = 9;
  localparam int GRAM_FREE = 0;
  localparam int GRAM_RECEIVED = 2;

  mmse_tb bench ();

  // design signals
  wire             clk = bench.dut.clk;
  wire             core_rst_n = bench.dut.core_rst_n;
  wire             scan_en = bench.dut.scan_en;
  wire [2:0]       gram_state [3];
  wire             gram_free [3];
  wire             gram_received [3];
  wire             gram_write [3];
  wire             gram_read [3];
  wire             set_write [3][4];
  wire             set_read [3][4];
  wire             lane_gated_clk [LANES];
  wire             lane_rst_n [LANES];
  wire             lane_issue [LANES];
  wire [1:0]       lane_load_write [LANES];
  wire [1:0]       lane_grant [LANES];
  wire [DEPTH:1]   lane_valid [LANES];

  for (genvar buffer = 0; buffer < 3; buffer++) begin : gen_gram_taps
    assign gram_state[buffer] = bench.dut.u_sequencer.gram_state[buffer];
    assign gram_free[buffer] = bench.dut.u_sequencer.gram_free[buffer];
    assign gram_received[buffer] = bench.dut.u_sequencer.gram_received[buffer];
    assign gram_write[buffer] = bench.dut.gen_gram[buffer].write_enable;
    assign gram_read[buffer] = bench.dut.gram_read_enable[buffer];
  end

  for (genvar set = 0; set < 3; set++) begin : gen_set_taps
    for (genvar macro = 0; macro < 4; macro++) begin : gen_macro_taps
      assign set_write[set][macro] = bench.dut.gen_set[set].gen_macro[macro].write_enable;
      assign set_read[set][macro] = bench.dut.gen_set[set].gen_macro[macro].read_enable;
    end
  end

  // Macro port clocks, Gram buffers first, then set s macro m at 3 + 4s + m
  localparam int MACROS = 15;
  localparam int READ = 0;
  localparam int WRITE = 1;

  wire       receive_gram_write = bench.dut.u_in_link.gram_we;
  wire       receive_set_write = bench.dut.u_in_link.set_we;
  wire       receive_set_half = bench.dut.u_in_link.set_half;
  wire       drain_read = bench.dut.u_wt_link.set_re;
  wire [2:0] rx_gram_select = bench.dut.u_sequencer.rx_gram_select;
  wire [2:0] rx_set_select = bench.dut.u_sequencer.rx_set_select;
  wire [2:0] drain_set_select = bench.dut.u_sequencer.drain_set_select;
  wire [2:0] gram_read_request = bench.dut.u_sequencer.gram_read_enable;
  wire       factor_write_enable = bench.dut.u_sequencer.factor_write_enable;
  wire [2:0] factor_write_select = bench.dut.u_sequencer.factor_write_select;
  wire       solve_read_enable = bench.dut.u_sequencer.solve_read_enable;
  wire [2:0] solve_read_select = bench.dut.u_sequencer.solve_read_select;
  wire       solve_write_enable = bench.dut.u_sequencer.solve_write_enable;
  wire [2:0] solve_write_select = bench.dut.u_sequencer.solve_write_select;
  wire       macro_clock [MACROS][2];
  wire       macro_enable_port [MACROS][2];
  int        macro_edges [MACROS][2];

  for (genvar buffer = 0; buffer < 3; buffer++) begin : gen_gram_clock_taps
    assign macro_clock[buffer][READ] = bench.dut.gen_gram[buffer].u_gram.u_macro.rclk;
    assign macro_clock[buffer][WRITE] = bench.dut.gen_gram[buffer].u_gram.u_macro.wclk;
    assign macro_enable_port[buffer][READ] = bench.dut.gen_gram[buffer].u_gram.read_enable;
    assign macro_enable_port[buffer][WRITE] = bench.dut.gen_gram[buffer].u_gram.write_enable;
  end

  for (genvar set = 0; set < 3; set++) begin : gen_set_clock_taps
    for (genvar macro = 0; macro < 4; macro++) begin : gen_macro_clock_taps
      localparam int INDEX = 3 + 4 * set + macro;
      assign macro_clock[INDEX][READ] = bench.dut.gen_set[set].gen_macro[macro].u_sram.u_macro.rclk;
      assign macro_clock[INDEX][WRITE] = bench.dut.gen_set[set].gen_macro[macro].u_sram.u_macro.wclk;
      assign macro_enable_port[INDEX][READ] = bench.dut.gen_set[set].gen_macro[macro].u_sram.read_enable;
      assign macro_enable_port[INDEX][WRITE] = bench.dut.gen_set[set].gen_macro[macro].u_sram.write_enable;
    end
  end

  for (genvar index = 0; index < MACROS; index++) begin : gen_macro_edges
    for (genvar port = 0; port < 2; port++) begin : gen_port_edges
      always @(posedge macro_clock[index][port]) begin
        macro_edges[index][port]++;
      end
    end
  end

  // gated edges counted per lane
  int gated_edges [LANES];

  for (genvar index = 0; index < LANES; index++) begin : gen_lane_taps
    assign lane_gated_clk[index] = bench.dut.gen_lane[index].u_lane.gated_clk;
    assign lane_rst_n[index] = bench.dut.gen_lane[index].u_lane.rst_n;
    assign lane_issue[index] = bench.dut.gen_lane[index].u_lane.issue_valid;
    assign lane_load_write[index] = bench.dut.gen_lane[index].u_lane.load_write;
    assign lane_grant[index] = bench.dut.gen_lane[index].u_lane.buffer_grant;
    assign lane_valid[index] = bench.dut.gen_lane[index].u_lane.valid;

    always @(posedge lane_gated_clk[index]) begin
      gated_edges[index]++;
    end
  end

  // A core reset or a scan shift that starts inside a cycle opens the gates for it.
  bit disturbed;

  always @(negedge core_rst_n or posedge scan_en) begin
    disturbed = 1'b1;
  end

  // Rotation and macro traffic, sampled on the falling edge where the design has settled
  bit released;
  int cycles;
  int running_cycles;
  int gram_busy_max;
  int all_busy_cycles;
  int received_cycles;
  int state_mismatches;
  int gram_writes [3];
  int gram_reads [3];
  int set_writes [3][4];
  int set_reads [3][4];

  function automatic int gram_busy_count();
    int count;
    count = 0;
    for (int buffer = 0; buffer < 3; buffer++) begin
      if (gram_state[buffer] !== 3'(GRAM_FREE)) begin
        count++;
      end
    end
    return count;
  endfunction

  always @(negedge clk) begin
    int busy;
    int received;

    cycles++;
    for (int buffer = 0; buffer < 3; buffer++) begin
      gram_writes[buffer] += (gram_write[buffer] === 1'b1);
      gram_reads[buffer] += (gram_read[buffer] === 1'b1);
      for (int macro = 0; macro < 4; macro++) begin
        set_writes[buffer][macro] += (set_write[buffer][macro] === 1'b1);
        set_reads[buffer][macro] += (set_read[buffer][macro] === 1'b1);
      end
    end

    if (core_rst_n === 1'b1) begin
      released = 1'b1;
      running_cycles++;
      busy = gram_busy_count();
      received = 0;
      for (int buffer = 0; buffer < 3; buffer++) begin
        received += (gram_state[buffer] === 3'(GRAM_RECEIVED));
        // the encoding assumed here must match the decodes of the sequencer
        if ((gram_free[buffer] !== (gram_state[buffer] === 3'(GRAM_FREE))) ||
            (gram_received[buffer] !== (gram_state[buffer] === 3'(GRAM_RECEIVED)))) begin
          state_mismatches++;
        end
      end
      gram_busy_max = (busy > gram_busy_max) ? busy : gram_busy_max;
      all_busy_cycles += (busy == 3);
      received_cycles += (received > 0);
    end
  end

  // Core resets while subbands are in flight
  int reset_count;
  int reset_busy_max;
  int reset_full_count;

  always @(negedge bench.rst_n) begin
    int busy;
    if (released) begin
      busy = gram_busy_count();
      reset_count++;
      reset_busy_max = (busy > reset_busy_max) ? busy : reset_busy_max;
      reset_full_count += (busy == 3);
    end
  end

  // Lane and macro clock gates
  // The latch of each gate holds, at the rising edge of clk, the enable of the cycle that the
  // edge ends. So the work of a lane is sampled on the falling edge, and the gated edges are
  // counted from there to the next falling edge. The valid bits of the lane pipeline are
  // modelled on the free-running clock, so that a fault in the enable cannot hide the work
  // that should have opened the gate. The macro ports are judged the same way.
  logic [DEPTH:1] valid_model [LANES];
  logic           work_before [LANES];
  bit             quiet_before;
  bit             sampled;
  int             edges_at_sample [LANES];
  int             ran_cycles [LANES];
  int             work_cycles [LANES];
  int             idle_cycles [LANES];
  int             idle_edges [LANES];
  int             missed_edges [LANES];
  int             double_edges [LANES];
  int             unknown_work [LANES];
  int             model_mismatches [LANES];
  int             gate_cycles;
  logic           access_before [MACROS][2];
  int             port_edges_at_sample [MACROS][2];
  int             port_ran [MACROS][2];
  int             port_access [MACROS][2];
  int             port_idle [MACROS][2];
  int             port_idle_edges [MACROS][2];
  int             port_missed [MACROS][2];
  int             port_double [MACROS][2];
  int             port_unknown [MACROS][2];
  int             port_enable_mismatches [MACROS][2];

  // Accesses are rebuilt from the in_link, wt_link and sequencer outputs, not from the
  // wrapper enables, so that a wrong enable inside a wrapper still shows.
  function automatic logic macro_access(int index, int port);
    int set;
    int macro;
    if (index < 3) begin
      if (port == READ) begin
        return gram_read_request[index];
      end
      return (receive_gram_write && rx_gram_select[index]) || (factor_write_enable && factor_write_select[index]);
    end
    set = (index - 3) / 4;
    macro = (index - 3) % 4;
    if (port == READ) begin
      return (drain_read && drain_set_select[set]) || (solve_read_enable && solve_read_select[set]);
    end
    return (receive_set_write && rx_set_select[set] && (receive_set_half == macro[1])) ||
           (solve_write_enable && solve_write_select[set]);
  endfunction

  always @(negedge clk) begin
    int  edges;
    bit  quiet;
    logic work;

    // the cycle that ended at the last rising edge
    quiet = quiet_before && !disturbed;
    disturbed = 1'b0;
    gate_cycles += (sampled && quiet);
    for (int index = 0; index < LANES; index++) begin
      edges = gated_edges[index] - edges_at_sample[index];
      edges_at_sample[index] = gated_edges[index];
      if (sampled) begin
        double_edges[index] += (edges > 1);
        if (quiet) begin
          ran_cycles[index] += (edges > 0);
          if (work_before[index] === 1'b1) begin
            work_cycles[index]++;
            missed_edges[index] += (edges == 0);
          end else if (work_before[index] === 1'b0) begin
            idle_cycles[index]++;
            idle_edges[index] += (edges > 0);
          end else begin
            unknown_work[index]++;
          end
        end else if (work_before[index] === 1'b1) begin
          missed_edges[index] += (edges == 0);
        end
      end
    end

    for (int index = 0; index < MACROS; index++) begin
      for (int port = 0; port < 2; port++) begin
        edges = macro_edges[index][port] - port_edges_at_sample[index][port];
        port_edges_at_sample[index][port] = macro_edges[index][port];
        if (sampled) begin
          port_double[index][port] += (edges > 1);
          if (access_before[index][port] === 1'b1) begin
            port_access[index][port]++;
            port_missed[index][port] += (edges == 0);
          end
          if (quiet) begin
            port_ran[index][port] += (edges > 0);
            if (access_before[index][port] === 1'b0) begin
              port_idle[index][port]++;
              port_idle_edges[index][port] += (edges > 0);
            end else if (access_before[index][port] !== 1'b1) begin
              port_unknown[index][port]++;
            end
          end
        end
      end
    end

    // the cycle now running
    for (int index = 0; index < LANES; index++) begin
      if (core_rst_n === 1'b1 && lane_valid[index] !== valid_model[index]) begin
        model_mismatches[index]++;
      end
      work = lane_issue[index] || (|valid_model[index]) || (|lane_load_write[index]) ||
             (|lane_grant[index]) || !lane_rst_n[index];
      work_before[index] = work;
      if (core_rst_n !== 1'b1) begin
        valid_model[index] = '0;
      end else begin
        valid_model[index] = {valid_model[index][DEPTH-1:1], lane_issue[index] === 1'b1};
      end
    end
    for (int index = 0; index < MACROS; index++) begin
      for (int port = 0; port < 2; port++) begin
        access_before[index][port] = macro_access(index, port);
        if (core_rst_n === 1'b1 && macro_enable_port[index][port] !== access_before[index][port]) begin
          port_enable_mismatches[index][port]++;
        end
      end
    end
    quiet_before = (core_rst_n === 1'b1) && (scan_en === 1'b0);
    sampled = 1'b1;
  end

  // Report, also when the bench stops on a failure
  final begin
    $display("PROBE cycles %0d running %0d gated %0d", cycles, running_cycles, gate_cycles);
    $display("PROBE gram_busy_max %0d all_busy_cycles %0d", gram_busy_max, all_busy_cycles);
    $display("PROBE gram_received_cycles %0d", received_cycles);
    $display("PROBE state_mismatches %0d", state_mismatches);
    for (int buffer = 0; buffer < 3; buffer++) begin
      $display("PROBE macro gram%0d writes %0d reads %0d", buffer, gram_writes[buffer], gram_reads[buffer]);
    end
    for (int set = 0; set < 3; set++) begin
      for (int macro = 0; macro < 4; macro++) begin
        $display("PROBE macro set%0d_%0d writes %0d reads %0d", set, macro, set_writes[set][macro],
                 set_reads[set][macro]);
      end
    end
    $display("PROBE resets %0d busy_max %0d full %0d", reset_count, reset_busy_max, reset_full_count);
    for (int index = 0; index < LANES; index++) begin
      $display("PROBE lane %0d ran %0d work %0d idle %0d idle_edges %0d missed %0d double %0d unknown %0d model %0d",
               index, ran_cycles[index], work_cycles[index], idle_cycles[index], idle_edges[index],
               missed_edges[index], double_edges[index], unknown_work[index], model_mismatches[index]);
    end
    for (int index = 0; index < MACROS; index++) begin
      for (int port = 0; port < 2; port++) begin
        $display("PROBE port %s.%s ran %0d access %0d idle %0d idle_edges %0d missed %0d double %0d unknown %0d enable %0d",
                 (index < 3) ? $sformatf("gram%0d", index) : $sformatf("set%0d_%0d", (index - 3) / 4, (index - 3) % 4),
                 (port == READ) ? "read" : "write", port_ran[index][port], port_access[index][port],
                 port_idle[index][port], port_idle_edges[index][port], port_missed[index][port],
                 port_double[index][port], port_unknown[index][port], port_enable_mismatches[index][port]);
      end
    end
    $display("PROBE END");
  end

endmodule
