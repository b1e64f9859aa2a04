`timescale 1ns/1ps

// Read and write port use of the 15 register files around mmse_tb, by rotation role
module macro_use_probe;

  localparam int MACROS = 15;
  localparam int ROLES = 4;
  localparam int INTERVALS = 64;

  mmse_tb bench ();

  // design signals
  wire         clk = bench.dut.clk;
  wire         core_rst_n = bench.dut.core_rst_n;
  wire         rx_start = bench.dut.rx_start;
  wire         read_enable [MACROS];
  wire         write_enable [MACROS];
  wire         receive_write [MACROS];
  wire         role [MACROS][ROLES];

  for (genvar buffer = 0; buffer < 3; buffer++) begin : gen_gram_taps
    assign read_enable[buffer] = bench.dut.gram_read_enable[buffer];
    assign write_enable[buffer] = bench.dut.gen_gram[buffer].write_enable;
    assign receive_write[buffer] = bench.dut.gen_gram[buffer].receive_write;
    assign role[buffer][0] = bench.dut.u_sequencer.gram_receiving[buffer] || bench.dut.u_sequencer.gram_received[buffer];
    assign role[buffer][1] = bench.dut.u_sequencer.gram_loading[buffer] || bench.dut.u_sequencer.gram_factoring[buffer];
    assign role[buffer][2] = bench.dut.u_sequencer.gram_factored[buffer] || bench.dut.u_sequencer.gram_solving[buffer];
    assign role[buffer][3] = bench.dut.u_sequencer.gram_free[buffer];
  end

  for (genvar set = 0; set < 3; set++) begin : gen_set_taps
    for (genvar macro = 0; macro < 4; macro++) begin : gen_macro_taps
      localparam int INDEX = 3 + 4 * set + macro;
      assign read_enable[INDEX] = bench.dut.gen_set[set].gen_macro[macro].read_enable;
      assign write_enable[INDEX] = bench.dut.gen_set[set].gen_macro[macro].write_enable;
      assign receive_write[INDEX] = bench.dut.gen_set[set].gen_macro[macro].receive_write;
      assign role[INDEX][0] = bench.dut.u_sequencer.set_receiving[set] || bench.dut.u_sequencer.set_received[set];
      assign role[INDEX][1] = bench.dut.u_sequencer.set_solving[set] || bench.dut.u_sequencer.set_flushing[set];
      assign role[INDEX][2] = bench.dut.u_sequencer.set_solved[set] || bench.dut.u_sequencer.set_draining[set];
      assign role[INDEX][3] = bench.dut.u_sequencer.set_free[set];
    end
  end

  function automatic string macro_name(input int index);
    if (index < 3) begin
      return $sformatf("gram%0d", index);
    end
    return $sformatf("set%0d_%0d", (index - 3) / 4, (index - 3) % 4);
  endfunction

  function automatic string role_name(input int index, input int number);
    string gram_roles [ROLES] = '{"receive", "factor", "solve", "free"};
    string set_roles [ROLES] = '{"receive", "solve", "drain", "free"};
    return (index < 3) ? gram_roles[number] : set_roles[number];
  endfunction

  // Every cycle is binned by the receive it falls in: interval n runs from the n-th rx_start
  // pulse up to the next one, so whole rotations can be picked out at the end.
  int interval;
  int unknown_samples;
  int role_faults;
  longint interval_cycles [INTERVALS];
  realtime interval_start [INTERVALS];
  longint reads [INTERVALS][MACROS];
  longint writes [INTERVALS][MACROS];
  longint both [INTERVALS][MACROS];
  longint receive_writes [INTERVALS][MACROS];
  longint role_cycles [INTERVALS][MACROS][ROLES];
  longint role_reads [INTERVALS][MACROS][ROLES];
  longint role_writes [INTERVALS][MACROS][ROLES];
  longint read_edges [INTERVALS][MACROS];
  longint write_edges [INTERVALS][MACROS];

  // sampled on the falling edge, where the enables for the next rising edge have settled
  always @(negedge clk) begin
    int roles;
    int slot;
    if (core_rst_n === 1'b1 && rx_start === 1'b1 && interval < INTERVALS - 1) begin
      interval++;
      interval_start[interval] = $realtime;
    end
    interval_cycles[interval]++;
    for (int index = 0; index < MACROS; index++) begin
      if ($isunknown({read_enable[index], write_enable[index]}) && core_rst_n === 1'b1) begin
        unknown_samples++;
      end
      reads[interval][index] += (read_enable[index] === 1'b1);
      writes[interval][index] += (write_enable[index] === 1'b1);
      both[interval][index] += (read_enable[index] === 1'b1 && write_enable[index] === 1'b1);
      receive_writes[interval][index] += (receive_write[index] === 1'b1);
      roles = 0;
      slot = ROLES - 1;
      for (int number = 0; number < ROLES; number++) begin
        if (role[index][number] === 1'b1) begin
          roles++;
          slot = number;
        end
      end
      if (roles != 1 && core_rst_n === 1'b1) begin
        role_faults++;
      end
      role_cycles[interval][index][slot]++;
      role_reads[interval][index][slot] += (read_enable[index] === 1'b1);
      role_writes[interval][index][slot] += (write_enable[index] === 1'b1);
    end
  end

  // Gated clocks as a latch-based gate would make them, one a port
  logic read_latch [MACROS];
  logic write_latch [MACROS];
  wire  read_clock [MACROS];
  wire  write_clock [MACROS];

  for (genvar index = 0; index < MACROS; index++) begin : gen_gates
    always @(clk or read_enable[index] or write_enable[index]) begin
      if (!clk) begin
        read_latch[index] = read_enable[index];
        write_latch[index] = write_enable[index];
      end
    end
    assign read_clock[index] = clk && read_latch[index];
    assign write_clock[index] = clk && write_latch[index];

    // A rising edge ends the cycle sampled at the falling edge before it, so it counts in that bin.
    always @(posedge read_clock[index]) begin
      read_edges[interval][index]++;
    end
    always @(posedge write_clock[index]) begin
      write_edges[interval][index]++;
    end
  end

  // Report, also when the bench stops on a failure
  final begin
    int last;
    int first;
    longint cycles;
    longint sum [10];
    string line;

    // Window: from the third receive to the start of the last receive that closes a whole
    // number of rotations, leaving out the final receive and the tail behind it.
    first = 3;
    last = first + 3 * ((interval - 1 - first) / 3);
    $display("PROBE receives %0d unknown %0d role_faults %0d", interval, unknown_samples, role_faults);
    if (interval - 1 < first + 3) begin
      $display("PROBE window none");
    end else begin
      cycles = 0;
      for (int number = first; number < last; number++) begin
        cycles += interval_cycles[number];
      end
      $display("PROBE window first %0d last %0d cycles %0d from_ns %0.3f to_ns %0.3f rotations %0d",
               first, last, cycles, interval_start[first], interval_start[last], (last - first) / 3);
      for (int index = 0; index < MACROS; index++) begin
        sum = '{default: 0};
        for (int number = first; number < last; number++) begin
          sum[0] += reads[number][index];
          sum[1] += writes[number][index];
          sum[2] += both[number][index];
          sum[3] += read_edges[number][index];
          sum[4] += write_edges[number][index];
          sum[5] += receive_writes[number][index];
        end
        line = $sformatf("PROBE macro %s reads %0d writes %0d both %0d read_edges %0d write_edges %0d receive_writes %0d",
                         macro_name(index), sum[0], sum[1], sum[2], sum[3], sum[4], sum[5]);
        for (int slot = 0; slot < ROLES; slot++) begin
          sum[6] = 0;
          sum[7] = 0;
          sum[8] = 0;
          for (int number = first; number < last; number++) begin
            sum[6] += role_cycles[number][index][slot];
            sum[7] += role_reads[number][index][slot];
            sum[8] += role_writes[number][index][slot];
          end
          line = {line, $sformatf(" in_%s %0d read_%s %0d write_%s %0d", role_name(index, slot), sum[6],
                                  role_name(index, slot), sum[7], role_name(index, slot), sum[8])};
        end
        $display("%s", line);
      end
    end
    $display("PROBE END");
  end

endmodule
