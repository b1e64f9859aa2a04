--- a/tb/mmse_tb.sv
+++ b/tb/mmse_tb.sv
@@ -25,6 +25,12 @@
   localparam int FILL_TIMEOUT = 12000;
   localparam int STALL_CYCLES = 12000;
   localparam int REFUSE_CYCLES = 6000;
+  localparam int MIX_ROUNDS = 4;
+  localparam int MIX_LONGEST = 6;
+  localparam int CLEAR_TRIALS = 20;
+  localparam int STATUS_TRIALS = 8;
+  localparam int SWEEP_LEAD_BEATS = 40;
+  localparam int EVENT_APB_CYCLES = 5;
 
   localparam logic [11:0] ID_ADDR = 12'h000;
   localparam logic [11:0] CONFIG_ADDR = 12'h004;
@@ -34,12 +40,18 @@
   localparam logic [11:0] FAULT_COUNT_ADDR = 12'h014;
   localparam logic [11:0] CLIP_COUNT_ADDR = 12'h018;
   localparam logic [11:0] FRAMING_COUNT_ADDR = 12'h01C;
+  localparam logic [11:0] FIRST_FAULT_ADDR = 12'h020;
+
+  localparam logic [11:0] FIRST_FAULT_ALIASES [10] = '{12'h024, 12'h028, 12'h030, 12'h060, 12'h0A0, 12'h120, 12'h220,
+                                                       12'h420, 12'h820, 12'hFE0};
 
   localparam logic [31:0] ID_VALUE = 32'h4D4D5345;
   localparam logic [31:0] ACCEPT = 32'h1;
   localparam logic [31:0] CLEAR = 32'h2;
+  localparam logic [31:0] FAULT_BIT = 32'h1;
   localparam logic [31:0] FRAMING_BIT = 32'h4;
   localparam logic [31:0] BUSY_BIT = 32'h100;
+  localparam logic [31:0] VALID_BIT = 32'h80000000;
 
   // Ports
   logic         clk;
@@ -164,6 +176,7 @@
   int extra_done;
   int extra_fault;
   int extra_clip;
+  int first_fault_subband;
   realtime first_beat_times [$];
   realtime last_done_time;
   bit last_done_fault;
@@ -348,6 +361,7 @@
     extra_done = 0;
     extra_fault = 0;
     extra_clip = 0;
+    first_fault_subband = -1;
   endtask
 
   // A beat taken at the edge at which the core reset acts ends its subband short, and a last beat taken there may
@@ -386,6 +400,8 @@
     end
     out_beat++;
     if (out_beat == OUT_BEATS) begin
+      if (payload[135] && first_fault_subband < 0)
+        first_fault_subband = done_seen - done_base;
       done_seen++;
       if (in_flight > 0)
         in_flight--;
@@ -822,6 +838,42 @@
       fail($sformatf("APB write of %h did not complete", address));
     else if (slverr !== 1'b0)
       fail($sformatf("APB write of %h gave pslverr %b", address, slverr));
+    else if (unused !== '0)
+      fail($sformatf("APB write of %h: apb_prdata is %h in its access phase", address, unused));
+  endtask
+
+  // A write and then a read with no idle cycle between them: the read's setup phase starts at the edge that ends the
+  // write. Returns apb_prdata of the write's access phase and the time of the edge that ends it.
+  task automatic apb_write_then_read(input logic [11:0] write_address, input logic [31:0] value,
+                                     input logic [11:0] read_address, output logic [31:0] write_prdata,
+                                     output logic [31:0] read_data, output realtime write_edge);
+    @(apb_sample);
+    apb_psel <= 1'b1;
+    apb_penable <= 1'b0;
+    apb_pwrite <= 1'b1;
+    apb_paddr <= write_address;
+    apb_pwdata <= value;
+    @(apb_sample);
+    apb_penable <= 1'b1;
+    @(apb_sample);
+    write_edge = $realtime;
+    write_prdata = apb_sample.apb_prdata;
+    if (apb_sample.apb_pready !== 1'b1 || apb_sample.apb_pslverr !== 1'b0)
+      fail($sformatf("write of %h before a read: pready %b pslverr %b", write_address, apb_sample.apb_pready,
+                     apb_sample.apb_pslverr));
+    apb_penable <= 1'b0;
+    apb_pwrite <= 1'b0;
+    apb_paddr <= read_address;
+    apb_pwdata <= $urandom;
+    @(apb_sample);
+    apb_penable <= 1'b1;
+    @(apb_sample);
+    read_data = apb_sample.apb_prdata;
+    if (apb_sample.apb_pready !== 1'b1 || apb_sample.apb_pslverr !== 1'b0)
+      fail($sformatf("read of %h right after a write: pready %b pslverr %b", read_address, apb_sample.apb_pready,
+                     apb_sample.apb_pslverr));
+    apb_psel <= 1'b0;
+    apb_penable <= 1'b0;
   endtask
 
   task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string where);
@@ -854,14 +906,19 @@
       fail($sformatf("%s: counter %h reads %0d, expected %0d to %0d", where, address, value, lower, upper));
   endtask
 
-  // Compares the counters with the events seen since the last clear or APB reset, and each sticky flag with its
-  // counter.
+  function automatic logic [31:0] expected_first_fault();
+    return (first_fault_subband < 0) ? 32'h0 : VALID_BIT | 32'(first_fault_subband);
+  endfunction
+
+  // Compares the counters with the events seen since the last clear or APB reset, each sticky flag with its counter,
+  // and FIRST_FAULT with FAULT_COUNT and the bench's own count.
   task automatic check_registers(input string where, input bit idle = 1);
     int done;
     int fault;
     int clip;
     int framing;
     logic [31:0] status;
+    logic [31:0] first;
     check_counter(SUBBAND_COUNT_ADDR, done_seen - done_base - lost_done, done_seen - done_base + extra_done,
                   where, done);
     check_counter(FAULT_COUNT_ADDR, fault_seen - fault_base - lost_fault, fault_seen - fault_base + extra_fault,
@@ -870,6 +927,12 @@
                   where, clip);
     check_counter(FRAMING_COUNT_ADDR, framing_made - framing_base - lost_framing, framing_made - framing_base,
                   where, framing);
+    // The subband number is exact only while no event can have been lost or counted across a reset.
+    apb_read(FIRST_FAULT_ADDR, first);
+    if (first[31] !== (fault != 0) || (first[31] && first[30:0] >= done))
+      fail($sformatf("%s: FIRST_FAULT reads %h with FAULT_COUNT %0d and SUBBAND_COUNT %0d", where, first, fault, done));
+    else if (lost_done == 0 && extra_done == 0 && first !== expected_first_fault())
+      fail($sformatf("%s: FIRST_FAULT reads %h, expected %h", where, first, expected_first_fault()));
     apb_read(STATUS_ADDR, status);
     if ((idle ? status : status & ~BUSY_BIT) !== {29'd0, framing != 0, clip != 0, fault != 0})
       fail($sformatf("%s: STATUS reads %h with FAULT_COUNT %0d, CLIP_COUNT %0d and FRAMING_COUNT %0d",
@@ -888,6 +951,7 @@
     expect_read(FAULT_COUNT_ADDR, 0, where);
     expect_read(CLIP_COUNT_ADDR, 0, where);
     expect_read(FRAMING_COUNT_ADDR, 0, where);
+    expect_read(FIRST_FAULT_ADDR, 0, where);
   endtask
 
   task automatic apb_noise();
@@ -1047,6 +1111,13 @@
                      waiting_subbands_max, SLOTS));
     settle();
     check_registers("after the workload");
+
+    // a faulty subband numbered after every subband of the workload
+    stream_ids.push_back(find_directed(1));
+    run_stream();
+    wait_outputs();
+    settle();
+    check_registers("after a faulty subband that followed the workload");
   endtask
 
   // Stalls
@@ -1166,6 +1237,65 @@
     apb_read(SUBBAND_COUNT_ADDR, status);
     if (status !== done_seen)
       fail("SUBBAND_COUNT changed when STATUS was cleared");
+    expect_read(FIRST_FAULT_ADDR, expected_first_fault(), "FIRST_FAULT after STATUS was cleared");
+    apb_write(FIRST_FAULT_ADDR, 32'h0);
+    apb_write(FIRST_FAULT_ADDR, 32'h7FFFFFFE);
+    expect_read(12'h021, expected_first_fault(), "FIRST_FAULT after writes to it");
+
+    // random mix of faulty and good subbands
+    // Round 0 has only good subbands and round 1 starts with a faulty one.
+    for (int round = 0; round < MIX_ROUNDS; round++) begin
+      int length;
+      apb_write(CONTROL_ADDR, CLEAR | ACCEPT);
+      rebase();
+      length = $urandom_range(MIX_LONGEST, 3);
+      for (int index = 0; index < length; index++) begin
+        bit fault;
+        fault = (round == 1 && index == 0) || (round > 0 && $urandom_range(2, 0) == 0);
+        stream_ids.push_back(fault ? mix_faulty() : random_subband($urandom_range(MAX_SUBBANDS - 1, 0)));
+      end
+      stream_gap = -1;
+      fork
+        run_stream();
+      join_none
+      watch_first_fault(length, $sformatf("round %0d of the random mix", round));
+      while (stream_busy)
+        @(core_sample);
+      wait_outputs();
+      settle();
+      check_registers($sformatf("after round %0d of the random mix", round));
+      if (round == 1 && fault_seen == fault_base)
+        fail("the random mix sent no faulty subband");
+    end
+  endtask
+
+  // One of the faulty subbands of the directed set, at random
+  function automatic int mix_faulty();
+    int ids [$];
+    for (int index = 0; index < subbands[DIRECTED_SET]; index++)
+      if (expected_fault(subband_id(DIRECTED_SET, index)))
+        ids.push_back(subband_id(DIRECTED_SET, index));
+    return (ids.size() == 0) ? subband_id(DIRECTED_SET, 0) : ids[$urandom_range(ids.size() - 1, 0)];
+  endfunction
+
+  // Reads FIRST_FAULT once each of the next subbands has been counted, and compares it with the bench's own count.
+  // A read that another subband's end overtakes is not judged.
+  task automatic watch_first_fault(input int count, input string where);
+    int seen;
+    logic [31:0] expected;
+    logic [31:0] value;
+    seen = done_seen;
+    for (int index = 0; index < count; index++) begin
+      while (done_seen == seen)
+        @(core_sample);
+      seen++;
+      wait_apb_cycles(EVENT_APB_CYCLES + 2);
+      expected = expected_first_fault();
+      apb_read(FIRST_FAULT_ADDR, value);
+      if (done_seen == seen && value !== expected)
+        fail($sformatf("%s: FIRST_FAULT reads %h after subband %0d, expected %h", where, value,
+                       seen - done_base - 1, expected));
+    end
   endtask
 
   // Framing errors
@@ -1320,6 +1450,32 @@
     wait_outputs();
     settle();
     check_registers("after the last core reset");
+
+    // FIRST_FAULT across a core reset
+    apb_write(CONTROL_ADDR, CLEAR | ACCEPT);
+    rebase();
+    stream_ids.push_back(random_subband(seed + 4));
+    stream_ids.push_back(find_directed(1));
+    run_stream();
+    wait_outputs();
+    settle();
+    check_registers("before a core reset with FIRST_FAULT set");
+    reset_busy = 1;
+    fork
+      begin
+        @(posedge clk);
+        #(random_offset());
+        rst_n = 1'b0;
+        #(200 * clk_period);
+        rst_n = 1'b1;
+        reset_busy = 0;
+      end
+    join_none
+    wait_core_cycles(40);
+    expect_read(FIRST_FAULT_ADDR, expected_first_fault(), "FIRST_FAULT in a core reset");
+    wait (!reset_busy);
+    expect_read(FIRST_FAULT_ADDR, expected_first_fault(), "FIRST_FAULT in the first cycle after a core reset");
+    check_registers("after a core reset with FIRST_FAULT set");
   endtask
 
   // APB resets
@@ -1433,6 +1589,74 @@
     end
     settle();
     check_registers("after an APB reset in a full rotation");
+
+    // faulty subband ending around an APB reset
+    // A reset asserted by the last beat finds the request still high when it ends, which counts it once. One asserted
+    // well after the events were counted leaves every register at its reset value.
+    stream_gap = 0;
+    for (int trial = 0; trial < 5; trial++) begin
+      int done_before;
+      real offset;
+      realtime reset_time;
+      logic [31:0] first_read;
+      logic [31:0] count;
+      logic [31:0] faults;
+      logic [31:0] first;
+      logic [31:0] status;
+      bit counted;
+      bit cleared;
+
+      apb_write(CONTROL_ADDR, CLEAR | ACCEPT);
+      rebase();
+      done_before = done_seen;
+      stream_ids.push_back(faulty);
+      fork
+        run_stream();
+      join_none
+      if (trial == 0) begin
+        while (expected_subbands.size() == 0 || out_beat < OUT_BEATS - 20)
+          @(core_sample);
+      end else begin
+        wait (done_seen != done_before);
+        case (trial)
+          1: #0.4;
+          2: #13.7;
+          3: #31.3;
+          default: #300.0;
+        endcase
+      end
+      reset_time = $realtime;
+      apb_rst_n = 1'b0;
+      #(APB_RESET_CYCLES * APB_PERIOD);
+      apb_rst_n = 1'b1;
+      apb_read(FIRST_FAULT_ADDR, first_read);
+      while (stream_busy)
+        @(core_sample);
+      wait_outputs();
+      settle();
+      apb_read(SUBBAND_COUNT_ADDR, count);
+      apb_read(FAULT_COUNT_ADDR, faults);
+      apb_read(FIRST_FAULT_ADDR, first);
+      apb_read(STATUS_ADDR, status);
+      offset = reset_time - last_done_time;
+      $display("APB reset %0.1f ns after the last beat of a faulty subband: FIRST_FAULT %h at once, then %h with SUBBAND_COUNT %0d FAULT_COUNT %0d STATUS %h",
+               offset, first_read, first, count, faults, status);
+      counted = count == 1 && faults == 1 && first == VALID_BIT && status == FAULT_BIT;
+      cleared = count == 0 && faults == 0 && first == 0 && status == 0;
+      if (!counted && !cleared)
+        fail($sformatf("APB reset %0.1f ns after the last beat of a faulty subband: SUBBAND_COUNT %0d FAULT_COUNT %0d FIRST_FAULT %h STATUS %h",
+                       offset, count, faults, first, status));
+      else if (offset <= 1.0 && !counted)
+        fail($sformatf("a faulty subband's request was not counted once after an APB reset %0.1f ns after its last beat",
+                       offset));
+      else if (offset > 100.0 && !cleared)
+        fail($sformatf("a faulty subband was counted again after an APB reset %0.1f ns after its last beat", offset));
+      if (first_read !== '0 && !(first_read === VALID_BIT && counted))
+        fail($sformatf("FIRST_FAULT reads %h straight after an APB reset, then %h", first_read, first));
+    end
+    apb_write(CONTROL_ADDR, CLEAR | ACCEPT);
+    rebase();
+    check_registers("after APB resets around a faulty subband");
   endtask
 
   // Both resets: a short pair (odd seeds) or a long pair of random lengths, each released in either order.
@@ -1526,6 +1750,19 @@
     check_after_both_resets("after both resets in a full rotation");
     check_idle("after both resets in a full rotation");
     traffic_after_full_reset("after both resets in a full rotation", 5 * seed + 1);
+
+    // FIRST_FAULT across both resets
+    apb_write(CONTROL_ADDR, CLEAR | ACCEPT);
+    rebase();
+    stream_ids.push_back(find_directed(1));
+    stream_ids.push_back(random_subband(seed + 6));
+    run_stream();
+    wait_outputs();
+    settle();
+    check_registers("before both resets with FIRST_FAULT set");
+    both_reset_pulse();
+    expect_read(FIRST_FAULT_ADDR, 0, "FIRST_FAULT in the first cycle after both resets");
+    check_after_both_resets("after both resets with FIRST_FAULT set");
   endtask
 
   // Pass-through bus across resets
@@ -1555,6 +1792,129 @@
     wait_core_cycles(20);
   endtask
 
+  // FIRST_FAULT against a clear or a STATUS write
+  // Each trial sends a good subband and then a faulty one, and writes CONTROL or STATUS at a swept time around the
+  // last weight beat of the faulty one, so that in some trial the write lands on the edge at which the events are
+  // counted. The bench cannot see that edge: a write before the last beat must leave the events counted after it,
+  // and one more than EVENT_APB_CYCLES after it must find them counted already. Between the two either outcome holds.
+  task automatic sweep_first_fault();
+    int faulty;
+    int counted_trials;
+    int cleared_trials;
+    real first_counted_ns;
+    real last_counted_ns;
+    real first_cleared_ns;
+
+    faulty = find_directed(1);
+    counted_trials = 0;
+    cleared_trials = 0;
+    first_counted_ns = 1.0e9;
+    last_counted_ns = -1.0e9;
+    first_cleared_ns = 1.0e9;
+    stream_gap = 0;
+    apb_write(CONTROL_ADDR, CLEAR | ACCEPT);
+    for (int trial = 0; trial < CLEAR_TRIALS + STATUS_TRIALS; trial++) begin
+      bit clearing;
+      int done_before;
+      real delay;
+      real offset;
+      realtime good_end;
+      realtime write_edge;
+      logic [31:0] write_prdata;
+      logic [31:0] first_read;
+      logic [31:0] count;
+      logic [31:0] faults;
+      logic [31:0] clips;
+      logic [31:0] first;
+      logic [31:0] status;
+
+      clearing = trial < CLEAR_TRIALS;
+      delay = clearing ? 4.3 * trial : 10.7 * (trial - CLEAR_TRIALS);
+      // A STATUS trial starts from a clear, so that its good subband is counted as subband 0.
+      if (!clearing)
+        apb_write(CONTROL_ADDR, CLEAR | ACCEPT);
+      done_before = done_seen;
+      stream_ids.push_back(random_subband(trial));
+      stream_ids.push_back(faulty);
+      fork
+        run_stream();
+      join_none
+      while (done_seen == done_before || out_beat < OUT_BEATS - SWEEP_LEAD_BEATS)
+        @(core_sample);
+      good_end = last_done_time;
+      #(delay);
+      apb_write_then_read(clearing ? CONTROL_ADDR : STATUS_ADDR, clearing ? CLEAR | ACCEPT : FAULT_BIT,
+                          FIRST_FAULT_ADDR, write_prdata, first_read, write_edge);
+      while (stream_busy)
+        @(core_sample);
+      wait_outputs();
+      settle();
+      apb_read(SUBBAND_COUNT_ADDR, count);
+      apb_read(FAULT_COUNT_ADDR, faults);
+      apb_read(CLIP_COUNT_ADDR, clips);
+      apb_read(FIRST_FAULT_ADDR, first);
+      apb_read(STATUS_ADDR, status);
+      offset = write_edge - last_done_time;
+      $display("%s write %0.1f ns after the last beat of a faulty subband: SUBBAND_COUNT %0d FAULT_COUNT %0d FIRST_FAULT %h STATUS %h, read at once %h",
+               clearing ? "clear" : "STATUS", offset, count, faults, first, status, first_read);
+
+      if (done_seen != done_before + 2)
+        fail($sformatf("sweep trial %0d: %0d subbands came out, expected 2", trial, done_seen - done_before));
+      if (write_edge - good_end < 2 * EVENT_APB_CYCLES * APB_PERIOD)
+        fail($sformatf("sweep trial %0d: the good subband ended only %0.1f ns before the write", trial,
+                       write_edge - good_end));
+      if (write_prdata !== '0)
+        fail($sformatf("apb_prdata is %h in the access phase of a write", write_prdata));
+
+      if (clearing) begin
+        bit counted;
+        bit cleared;
+        counted = count == 1 && faults == 1 && clips == 0 && first == VALID_BIT && status == FAULT_BIT;
+        cleared = count == 0 && faults == 0 && clips == 0 && first == 0 && status == 0;
+        if (!counted && !cleared)
+          fail($sformatf("clear %0.1f ns after the last beat of a faulty subband: SUBBAND_COUNT %0d FAULT_COUNT %0d CLIP_COUNT %0d FIRST_FAULT %h STATUS %h",
+                         offset, count, faults, clips, first, status));
+        else if (offset < 0.0 && !counted)
+          fail($sformatf("a clear %0.1f ns before the last beat of a faulty subband dropped its events", -offset));
+        else if (offset > EVENT_APB_CYCLES * APB_PERIOD && !cleared)
+          fail($sformatf("a faulty subband's events were counted after a clear %0.1f ns after its last beat", offset));
+        if (first_read !== '0 && !(first_read === VALID_BIT && counted))
+          fail($sformatf("FIRST_FAULT reads %h right after a clear, then %h", first_read, first));
+        if (counted) begin
+          counted_trials++;
+          if (offset < first_counted_ns)
+            first_counted_ns = offset;
+          if (offset > last_counted_ns)
+            last_counted_ns = offset;
+        end
+        if (cleared) begin
+          cleared_trials++;
+          if (offset < first_cleared_ns)
+            first_cleared_ns = offset;
+        end
+      end else begin
+        if (count != 2 || faults != 1 || clips != 0 || first !== (VALID_BIT | 32'h1) || (status & ~FAULT_BIT) != 0)
+          fail($sformatf("STATUS write %0.1f ns after the last beat of a faulty subband: SUBBAND_COUNT %0d FAULT_COUNT %0d CLIP_COUNT %0d FIRST_FAULT %h STATUS %h",
+                         offset, count, faults, clips, first, status));
+        else if (offset < 0.0 && status != FAULT_BIT)
+          fail($sformatf("a STATUS write %0.1f ns before the last beat of a faulty subband left the fault flag low",
+                         -offset));
+        else if (offset > EVENT_APB_CYCLES * APB_PERIOD && status != 0)
+          fail($sformatf("a faulty subband's fault flag was set after a STATUS write %0.1f ns after its last beat",
+                         offset));
+        if (first_read !== '0 && first_read !== (VALID_BIT | 32'h1))
+          fail($sformatf("FIRST_FAULT reads %h right after a STATUS write", first_read));
+      end
+    end
+    $display("clear against a faulty subband: counted after the clear in %0d trials (write %0.1f to %0.1f ns after the last beat), cleared in %0d (from %0.1f ns)",
+             counted_trials, first_counted_ns, last_counted_ns, cleared_trials, first_cleared_ns);
+    if (counted_trials == 0 || cleared_trials == 0)
+      fail("the clear sweep did not reach both sides of the counting edge");
+    apb_write(CONTROL_ADDR, CLEAR | ACCEPT);
+    rebase();
+    check_registers("after the FIRST_FAULT sweep");
+  endtask
+
   // APB registers
   task automatic test_apb();
     int faulty;
@@ -1575,13 +1935,14 @@
     expect_read(12'h006, LANES, "CONFIG at 0x006");
     expect_read(12'h00B, ACCEPT, "CONTROL at 0x00B");
     expect_read(12'h01F, 0, "FRAMING_COUNT at 0x01F");
+    expect_read(12'h023, 0, "FIRST_FAULT at 0x023");
     apb_write(12'h00A, 32'h0);
     expect_read(CONTROL_ADDR, 32'h0, "CONTROL written at 0x00A");
     apb_write(12'h009, ACCEPT);
     expect_read(CONTROL_ADDR, ACCEPT, "CONTROL written at 0x009");
 
     // unmapped addresses
-    expect_unmapped(0, 12'h020);
+    expect_read(FIRST_FAULT_ADDR, 0, "FIRST_FAULT after the first reset");
     expect_unmapped(0, 12'h024);
     expect_unmapped(0, 12'h040);
     expect_unmapped(0, 12'h0FC);
@@ -1601,6 +1962,7 @@
     apb_write(FAULT_COUNT_ADDR, 32'hFFFFFFFF);
     apb_write(CLIP_COUNT_ADDR, 32'hFFFFFFFF);
     apb_write(FRAMING_COUNT_ADDR, 32'hFFFFFFFF);
+    apb_write(FIRST_FAULT_ADDR, 32'hFFFFFFFF);
     apb_write(STATUS_ADDR, BUSY_BIT);
     check_reset_values("after writes to read-only registers", 1);
 
@@ -1652,6 +2014,27 @@
     settle();
     check_registers("after the accept tests");
 
+    // FIRST_FAULT held: its aliases above bit 1 are unmapped, and writes leave it
+    foreach (FIRST_FAULT_ALIASES[index])
+      expect_unmapped(0, FIRST_FAULT_ALIASES[index]);
+    expect_unmapped(1, 12'h024, 32'h0);
+    expect_unmapped(1, 12'h820, 32'h0);
+    apb_write(FIRST_FAULT_ADDR, 32'h0);
+    apb_write(12'h022, 32'h7FFFFFFF);
+    expect_read(FIRST_FAULT_ADDR, expected_first_fault(), "FIRST_FAULT after writes to it");
+    expect_read(12'h021, expected_first_fault(), "FIRST_FAULT at 0x021");
+
+    // addresses one bit from a register in bits 11:2 that hold no register
+    for (int word = 0; word <= FIRST_FAULT_ADDR / 4; word++)
+      for (int bit_index = 2; bit_index < 12; bit_index++) begin
+        logic [11:0] address;
+        address = 12'(word * 4) ^ (12'h1 << bit_index);
+        if (address > FIRST_FAULT_ADDR)
+          expect_unmapped(0, address);
+        if (address > FIRST_FAULT_ADDR && (word * 4 == CONTROL_ADDR || word * 4 == STATUS_ADDR))
+          expect_unmapped(1, address, (word * 4 == CONTROL_ADDR) ? CLEAR : 32'h7);
+      end
+
     // aliases of CONTROL and STATUS
     expect_unmapped(1, 12'h808, CLEAR);
     expect_unmapped(1, 12'h80C, 32'h7);
@@ -1669,6 +2052,7 @@
       expect_read(STATUS_ADDR, status, $sformatf("STATUS after clearing bit %0d", bit_index));
     end
     expect_read(SUBBAND_COUNT_ADDR, done_seen - done_base, "SUBBAND_COUNT after STATUS writes");
+    expect_read(FIRST_FAULT_ADDR, expected_first_fault(), "FIRST_FAULT after STATUS writes");
 
     // clear
     apb_write(CONTROL_ADDR, CLEAR);
@@ -1763,6 +2147,19 @@
     wait_outputs();
     settle();
     check_registers("at the end of the APB test");
+
+    sweep_first_fault();
+
+    // FIRST_FAULT in the first cycle after an APB reset
+    stream_ids.push_back(random_subband(4));
+    stream_ids.push_back(faulty);
+    run_stream();
+    wait_outputs();
+    settle();
+    check_registers("before an APB reset with FIRST_FAULT set");
+    apb_reset_pulse(3.1);
+    expect_read(FIRST_FAULT_ADDR, 0, "FIRST_FAULT in the first cycle after an APB reset");
+    check_reset_values("after an APB reset with FIRST_FAULT set", 1);
   endtask
 
   // Test selection
@@ -1770,13 +2167,13 @@
     case (name)
       "workload": return 40000 + subbands[RANDOM_SET] * 3000;
       "stalls": return 80000;
-      "directed": return 20000 + (subbands[DIRECTED_SET] + 3 * flagged_directed()) * 3000;
+      "directed": return 20000 + (subbands[DIRECTED_SET] + 3 * flagged_directed() + MIX_ROUNDS * MIX_LONGEST) * 3000;
       "framing": return 40000;
       "core_reset": return 80000;
       "apb_reset": return 50000;
       "both_resets": return 50000;
       "bus": return 40000;
-      "apb": return 80000;
+      "apb": return 80000 + (CLEAR_TRIALS + STATUS_TRIALS + 1) * 12000;
       default: return 1000;
     endcase
   endfunction
@@ -1827,6 +2224,7 @@
     extra_done = 0;
     extra_fault = 0;
     extra_clip = 0;
+    first_fault_subband = -1;
     last_done_fault = 0;
     last_done_clip = 0;
     last_done_open = 0;
