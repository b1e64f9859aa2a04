// Input link and buffer writer. Beats enter a one-entry link buffer behind a registered
// in_ready, and the writer takes them from it: a G beat becomes two Gram words on
// consecutive cycles and an H^H beat one write of two set macros. An H^H beat leaves the
// buffer in the cycle after it enters, and in_ready is 0 for a cycle after a start or G
// beat, so the buffer never has to hold a second beat. The writer tracks the subband
// framing, so a misplaced in_first cuts the subband and a missing one drops beats.
module in_link (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         accept,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_first,
  input  logic [4:0]   in_exp,

  input  logic         rx_free,
  output logic         rx_start,
  output logic [4:0]   rx_exp,
  output logic         rx_done,
  output logic         rx_abort,
  output logic         framing_error,

  output logic         gram_we,
  output logic [6:0]   gram_waddr,
  output logic [63:0]  gram_wdata,

  output logic         set_we,
  output logic         set_half,
  output logic [6:0]   set_waddr,
  output logic [127:0] set_wdata
);

  localparam int G_BEATS = 34;
  localparam int H_BEATS = 256;
  localparam int SUBBAND_BEATS = G_BEATS + H_BEATS;

  // Port side
  logic       ready_q;
  logic       push;
  logic       push_g;
  logic       port_active;
  logic [8:0] port_beat;
  logic       port_g;
  logic       port_active_next;
  logic [8:0] port_beat_next;
  logic       port_g_next;

  // Link buffer
  logic [127:0] buffer_data;
  logic         buffer_first;
  logic [4:0]   buffer_exp;
  logic         buffer_valid;
  logic         pop;
  logic         buffer_valid_next;

  // Writer
  logic         active;
  logic         g_phase;
  logic [5:0]   g_beat;
  logic [7:0]   h_beat;
  logic         hold_valid;
  logic [63:0]  hold_data;
  logic         dropping;
  logic         head_valid;
  logic         head_first;
  logic [127:0] head_data;
  logic         can_start;
  logic         cut;
  logic         drop;
  logic         take_g;
  logic         take_h;
  logic         last_h;

  assign in_ready = ready_q & rst_n;
  assign push = in_valid & in_ready;

  // Port framing
  // A beat taken while a start or a G beat is expected may need two writer cycles, so
  // in_ready drops for one cycle after it and stays low while the buffer still holds it.
  assign push_g = in_first | port_g;

  always_comb begin
    port_active_next = port_active;
    port_beat_next = port_beat;
    port_g_next = port_g;
    if (push) begin
      if (in_first) begin
        port_active_next = 1'b1;
        port_beat_next = 9'd1;
        port_g_next = 1'b1;
      end else if (port_active) begin
        port_beat_next = port_beat + 9'd1;
        if (port_beat == 9'(G_BEATS - 1)) begin
          port_g_next = 1'b0;
        end
        if (port_beat == 9'(SUBBAND_BEATS - 1)) begin
          port_active_next = 1'b0;
          port_g_next = 1'b1;
        end
      end
    end
  end

  assign buffer_valid_next = push || (buffer_valid && !pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      port_active <= 1'b0;
      port_beat <= '0;
      port_g <= 1'b1;
    end else begin
      ready_q <= !(push && push_g) && (!buffer_valid_next || !port_g_next);
      port_active <= port_active_next;
      port_beat <= port_beat_next;
      port_g <= port_g_next;
    end
  end

  // Link buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
      buffer_data <= '0;
      buffer_first <= 1'b0;
      buffer_exp <= '0;
    end else begin
      if (push) begin
        buffer_data <= in_data;
        buffer_first <= in_first;
        buffer_exp <= in_exp;
      end
      buffer_valid <= buffer_valid_next;
    end
  end

  // Writer decisions
  assign head_valid = buffer_valid;
  assign head_first = buffer_first;
  assign head_data = buffer_data;
  assign last_h = h_beat == 8'(H_BEATS - 1);

  // A start follows the previous one by at least three cycles (a cut waits for the hold
  // register), so rx_free may trail rx_start by up to two cycles.
  assign can_start = head_valid && head_first && !active && !hold_valid && rx_free && accept;
  assign cut = head_valid && head_first && active && !hold_valid;
  assign drop = head_valid && !head_first && !active;
  assign take_g = head_valid && !head_first && active && g_phase && !hold_valid;
  assign take_h = head_valid && !head_first && active && !g_phase;
  assign pop = can_start | drop | take_g | take_h;

  // Writer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      g_phase <= 1'b0;
      g_beat <= '0;
      h_beat <= '0;
      hold_valid <= 1'b0;
      hold_data <= '0;
      dropping <= 1'b0;
    end else begin
      hold_valid <= can_start | take_g;
      if (can_start || take_g) begin
        hold_data <= head_data[127:64];
      end
      if (can_start) begin
        active <= 1'b1;
        g_phase <= 1'b1;
        g_beat <= 6'd1;
        h_beat <= '0;
        dropping <= 1'b0;
      end
      if (cut) begin
        active <= 1'b0;
      end
      if (drop) begin
        dropping <= 1'b1;
      end
      if (take_g) begin
        g_beat <= g_beat + 6'd1;
        if (g_beat == 6'(G_BEATS - 1)) begin
          g_phase <= 1'b0;
        end
      end
      if (take_h) begin
        h_beat <= h_beat + 8'd1;
        if (last_h) begin
          active <= 1'b0;
        end
      end
    end
  end

  // Gram and set writes
  // The second word of a G beat goes out of the hold register, at the next odd address.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_we <= 1'b0;
      gram_waddr <= '0;
      gram_wdata <= '0;
      set_we <= 1'b0;
      set_half <= 1'b0;
      set_waddr <= '0;
      set_wdata <= '0;
    end else begin
      gram_we <= can_start | take_g | hold_valid;
      if (hold_valid) begin
        gram_waddr <= {gram_waddr[6:1], 1'b1};
        gram_wdata <= hold_data;
      end else begin
        gram_waddr <= can_start ? 7'd0 : {g_beat, 1'b0};
        gram_wdata <= head_data[63:0];
      end
      set_we <= take_h;
      set_half <= h_beat[0];
      set_waddr <= {h_beat[3:1], h_beat[7:4]};
      set_wdata <= head_data;
    end
  end

  // Receive events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_start <= 1'b0;
      rx_exp <= '0;
      rx_done <= 1'b0;
      rx_abort <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      rx_start <= can_start;
      if (can_start) begin
        rx_exp <= buffer_exp;
      end
      rx_done <= take_h & last_h;
      rx_abort <= cut;
      framing_error <= cut | (drop & !dropping);
    end
  end

  // A beat never meets a full buffer that does not empty in the same cycle
  buffer_overflow : assert property (
    @(posedge clk) disable iff (!rst_n) !(push && buffer_valid && !pop)
  ) else $error("in_link: beat taken with the link buffer full");

endmodule
