// APB slave with identification, control, sticky status, event counters, the first
// faulty subband and the release number. Core events are collected on clk and cross to
// apb_clk as a 4-bit payload under a four-phase request and acknowledge, and the payload
// is held while the request is high. CONTROL.accept and the core's busy level cross as
// static levels.
module apb_regs #(
  parameter int LANES = 8
) (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_done,
  input  logic        event_fault,
  input  logic        event_clip,
  input  logic        event_framing,
  input  logic        core_busy,
  output logic        accept
);

  localparam logic [31:0] ID_VALUE = 32'h4D4D_5345;
  localparam logic [31:0] RELEASE_VALUE = 32'h0000_0106;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONFIG = 10'h001;
  localparam logic [9:0] ADDR_CONTROL = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_SUBBAND_COUNT = 10'h004;
  localparam logic [9:0] ADDR_FAULT_COUNT = 10'h005;
  localparam logic [9:0] ADDR_CLIP_COUNT = 10'h006;
  localparam logic [9:0] ADDR_FRAMING_COUNT = 10'h007;
  localparam logic [9:0] ADDR_FIRST_FAULT = 10'h008;
  localparam logic [9:0] ADDR_RELEASE = 10'h009;

  // Payload bits
  localparam int DONE = 0;
  localparam int FAULT = 1;
  localparam int CLIP = 2;
  localparam int FRAMING = 3;

  // Event crossing
  logic [3:0]  core_events;
  logic [3:0]  pending;
  logic [3:0]  payload;
  logic        request;
  logic        acknowledge_core;
  logic [5:0]  hold_count;
  logic        settled;
  logic        send;
  logic        request_apb;
  logic        acknowledge;
  logic        take;
  logic [3:0]  events;

  // Level crossings
  logic        accept_apb;
  logic        busy_apb;

  // Registers
  logic        access;
  logic        write_access;
  logic [9:0]  word;
  logic        clear;
  logic [2:0]  status_clear;
  logic        status_fault;
  logic        status_clip;
  logic        status_framing;
  logic [31:0] subband_count;
  logic [31:0] fault_count;
  logic [31:0] clip_count;
  logic [31:0] framing_count;
  logic        first_fault_valid;
  logic [30:0] first_fault_subband;
  logic [31:0] read_value;
  logic        address_error;

  // Core side of the event crossing
  assign core_events = {event_framing, event_clip, event_fault, event_done};

  // A core reset can drop a request that the APB side has not taken yet, and that side
  // may still take it, with the payload, up to three apb_clk cycles later and then raise
  // its acknowledge. So after a core reset we raise no request and load no payload for 48
  // cycles, which is 35.5 ns at 739.8 ps, and by then the acknowledge synchronizer shows
  // any acknowledge of the dropped request.
  assign settled = hold_count[5] && hold_count[4];
  assign send = !request && !acknowledge_core && settled && (pending != 4'b0000);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      request <= 1'b0;
      hold_count <= '0;
    end else begin
      if (!settled) begin
        hold_count <= hold_count + 6'd1;
      end
      if (send) begin
        pending <= core_events;
        request <= 1'b1;
      end else begin
        pending <= pending | core_events;
      end
      if (request && acknowledge_core) begin
        request <= 1'b0;
      end
    end
  end

  // The payload keeps its value through a core reset, so that the APB side never samples
  // it while it changes under a request that the reset cut short.
  always_ff @(posedge clk) begin
    if (send) begin
      payload <= pending;
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (acknowledge),
    .q    (acknowledge_core)
  );

  // APB side of the event crossing
  sync_2ff u_request_sync (
    .clk  (apb_clk),
    .rst_n(apb_rst_n),
    .d    (request),
    .q    (request_apb)
  );

  assign take = request_apb && !acknowledge;
  assign events = take ? payload : 4'b0000;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_apb;
    end
  end

  // Level crossings
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_accept_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (accept_apb),
    .q    (accept)
  );

  sync_2ff u_busy_sync (
    .clk  (apb_clk),
    .rst_n(apb_rst_n),
    .d    (core_busy),
    .q    (busy_apb)
  );

  // Register access
  assign apb_pready = apb_rst_n;
  assign access = apb_psel && apb_penable && apb_pready;
  assign write_access = access && apb_pwrite;
  assign word = apb_paddr[11:2];
  assign clear = write_access && (word == ADDR_CONTROL) && apb_pwdata[1];
  assign status_clear = (write_access && (word == ADDR_STATUS)) ? apb_pwdata[2:0] : 3'b000;

  // Control, sticky status and counters
  // An event in the same cycle as a clear or a W1C write wins, so it is never lost.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      accept_apb <= 1'b1;
      status_fault <= 1'b0;
      status_clip <= 1'b0;
      status_framing <= 1'b0;
      subband_count <= '0;
      fault_count <= '0;
      clip_count <= '0;
      framing_count <= '0;
      first_fault_valid <= 1'b0;
      first_fault_subband <= '0;
    end else begin
      if (write_access && (word == ADDR_CONTROL)) begin
        accept_apb <= apb_pwdata[0];
      end
      status_fault <= (status_fault && !clear && !status_clear[0]) || events[FAULT];
      status_clip <= (status_clip && !clear && !status_clear[1]) || events[CLIP];
      status_framing <= (status_framing && !clear && !status_clear[2]) || events[FRAMING];
      subband_count <= (clear ? 32'd0 : subband_count) + 32'(events[DONE]);
      fault_count <= (clear ? 32'd0 : fault_count) + 32'(events[FAULT]);
      clip_count <= (clear ? 32'd0 : clip_count) + 32'(events[CLIP]);
      framing_count <= (clear ? 32'd0 : framing_count) + 32'(events[FRAMING]);
      if (events[FAULT] && (clear || !first_fault_valid)) begin
        first_fault_valid <= 1'b1;
        first_fault_subband <= clear ? 31'd0 : subband_count[30:0];
      end else if (clear) begin
        first_fault_valid <= 1'b0;
        first_fault_subband <= '0;
      end
    end
  end

  // Read data, decoded in the access phase so that an access right after the reset sees
  // the registers as they are then
  always_comb begin
    read_value = '0;
    address_error = 1'b0;
    case (word)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONFIG: read_value = {24'd0, 8'(LANES)};
      ADDR_CONTROL: read_value = {31'd0, accept_apb};
      ADDR_STATUS: read_value = {23'd0, busy_apb, 5'd0, status_framing, status_clip, status_fault};
      ADDR_SUBBAND_COUNT: read_value = subband_count;
      ADDR_FAULT_COUNT: read_value = fault_count;
      ADDR_CLIP_COUNT: read_value = clip_count;
      ADDR_FRAMING_COUNT: read_value = framing_count;
      ADDR_FIRST_FAULT: read_value = {first_fault_valid, first_fault_subband};
      ADDR_RELEASE: read_value = RELEASE_VALUE;
      default: address_error = 1'b1;
    endcase
  end

  assign apb_prdata = (access && !apb_pwrite) ? read_value : 32'd0;
  assign apb_pslverr = access && address_error;

endmodule
