// Output link and drain. Once a solved set is handed over, the drain reads it one word
// every two beats in the order of the weight beats, and each word lands as two beats in
// a 4-entry queue whose head drives the east pins. Reads are issued only when the queue
// has room for every beat still in flight, so no wt_ready pattern can lose or repeat a
// beat, and a faulty subband leaves as zeros.
module wt_link (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         drain_start,
  input  logic [5:0]   drain_exp,
  input  logic         drain_fault,
  input  logic         drain_clip,
  output logic         drain_done,

  output logic         set_re,
  output logic [6:0]   set_raddr,
  input  logic [255:0] set_rdata,

  output logic         wt_valid,
  input  logic         wt_ready,
  output logic [127:0] wt_data,
  output logic         wt_first,
  output logic [5:0]   wt_exp,
  output logic         wt_fault,
  output logic         wt_clip
);

  localparam int DEPTH = 4;

  // Drain state
  logic       busy;
  logic       reads_done;
  logic [6:0] read_index;
  logic       read_first;
  logic       read_last;
  logic       return_valid;
  logic       return_first;
  logic       return_last;
  logic       issue;

  // Beat queue
  logic [127:0] queue_data [DEPTH];
  logic         queue_first [DEPTH];
  logic         queue_last [DEPTH];
  logic [DEPTH-1:0] queue_valid;
  logic [127:0] queue_data_next [DEPTH];
  logic         queue_first_next [DEPTH];
  logic         queue_last_next [DEPTH];
  logic [DEPTH-1:0] queue_valid_next;
  logic [2:0]   queue_count;
  logic [2:0]   fill;
  logic [3:0]   committed;
  logic         pop;
  logic [127:0] beat_low;
  logic [127:0] beat_high;

  assign pop = queue_valid[0] & wt_ready;

  always_comb begin
    queue_count = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      queue_count = queue_count + {2'b00, queue_valid[entry]};
    end
  end

  // Read issue
  // A read lands two cycles after the decision, so it may go only if the queue can hold
  // its two beats with the beats of the read already on its way and no pop meanwhile.
  assign fill = queue_count - {2'b00, pop} + {1'b0, return_valid, 1'b0};
  assign committed = {1'b0, fill} + {2'b00, set_re, 1'b0};
  assign issue = busy && !reads_done && (committed <= 4'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      reads_done <= 1'b0;
      read_index <= '0;
      set_re <= 1'b0;
      set_raddr <= '0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      return_valid <= 1'b0;
      return_first <= 1'b0;
      return_last <= 1'b0;
      wt_exp <= '0;
      wt_fault <= 1'b0;
      wt_clip <= 1'b0;
      drain_done <= 1'b0;
    end else begin
      if (drain_start) begin
        busy <= 1'b1;
        reads_done <= 1'b0;
        read_index <= '0;
        wt_exp <= drain_exp;
        wt_fault <= drain_fault;
        wt_clip <= drain_clip;
      end else if (issue) begin
        read_index <= read_index + 7'd1;
        if (read_index == 7'd127) begin
          reads_done <= 1'b1;
        end
      end
      if (pop && queue_last[0]) begin
        busy <= 1'b0;
      end
      drain_done <= pop & queue_last[0];

      // Word {g, k} for read index 8k + g
      set_re <= issue;
      set_raddr <= {read_index[2:0], read_index[6:3]};
      read_first <= read_index == 7'd0;
      read_last <= read_index == 7'd127;
      return_valid <= set_re;
      return_first <= set_re & read_first;
      return_last <= set_re & read_last;
    end
  end

  // Beat queue
  assign beat_low = wt_fault ? '0 : set_rdata[127:0];
  assign beat_high = wt_fault ? '0 : set_rdata[255:128];

  // Both next states are formed from registers alone and wt_ready only picks one, so the
  // port reaches the 128-bit queue through a single mux.
  logic [127:0] hold_data [DEPTH];
  logic         hold_first [DEPTH];
  logic         hold_last [DEPTH];
  logic         hold_valid [DEPTH];
  logic [127:0] shift_data [DEPTH];
  logic         shift_first [DEPTH];
  logic         shift_last [DEPTH];
  logic         shift_valid [DEPTH];

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      hold_data[entry] = queue_data[entry];
      hold_first[entry] = queue_first[entry];
      hold_last[entry] = queue_last[entry];
      hold_valid[entry] = queue_valid[entry];
      if (return_valid && (3'(entry) == queue_count)) begin
        hold_data[entry] = beat_low;
        hold_first[entry] = return_first;
        hold_last[entry] = 1'b0;
        hold_valid[entry] = 1'b1;
      end
      if (return_valid && (3'(entry) == queue_count + 3'd1)) begin
        hold_data[entry] = beat_high;
        hold_first[entry] = 1'b0;
        hold_last[entry] = return_last;
        hold_valid[entry] = 1'b1;
      end

      if (entry < DEPTH - 1) begin
        shift_data[entry] = queue_data[entry + 1];
        shift_first[entry] = queue_first[entry + 1];
        shift_last[entry] = queue_last[entry + 1];
        shift_valid[entry] = queue_valid[entry + 1];
      end else begin
        shift_data[entry] = queue_data[entry];
        shift_first[entry] = 1'b0;
        shift_last[entry] = 1'b0;
        shift_valid[entry] = 1'b0;
      end
      if (return_valid && (3'(entry) + 3'd1 == queue_count)) begin
        shift_data[entry] = beat_low;
        shift_first[entry] = return_first;
        shift_last[entry] = 1'b0;
        shift_valid[entry] = 1'b1;
      end
      if (return_valid && (3'(entry) == queue_count)) begin
        shift_data[entry] = beat_high;
        shift_first[entry] = 1'b0;
        shift_last[entry] = return_last;
        shift_valid[entry] = 1'b1;
      end

      queue_data_next[entry] = pop ? shift_data[entry] : hold_data[entry];
      queue_first_next[entry] = pop ? shift_first[entry] : hold_first[entry];
      queue_last_next[entry] = pop ? shift_last[entry] : hold_last[entry];
      queue_valid_next[entry] = pop ? shift_valid[entry] : hold_valid[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        queue_data[entry] <= '0;
        queue_first[entry] <= 1'b0;
        queue_last[entry] <= 1'b0;
      end
    end else begin
      queue_valid <= queue_valid_next;
      for (int entry = 0; entry < DEPTH; entry++) begin
        queue_data[entry] <= queue_data_next[entry];
        queue_first[entry] <= queue_first_next[entry];
        queue_last[entry] <= queue_last_next[entry];
      end
    end
  end

  assign wt_valid = queue_valid[0];
  assign wt_data = queue_data[0];
  assign wt_first = queue_first[0];

  // Drain handshake and queue room
  drain_start_when_idle : assert property (
    @(posedge clk) disable iff (!rst_n) !(drain_start && busy)
  ) else $error("wt_link: drain_start while a drain is running");

  queue_room : assert property (
    @(posedge clk) disable iff (!rst_n) !(return_valid && (fill > 3'(DEPTH)))
  ) else $error("wt_link: read data with no room in the queue");

endmodule
