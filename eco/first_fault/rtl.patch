--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -1,7 +1,7 @@
-// APB slave with identification, control, sticky status and event counters. Core events
-// are collected on clk and cross to apb_clk as a 4-bit payload under a four-phase request
-// and acknowledge, and the payload is held while the request is high. CONTROL.accept and
-// the core's busy level cross as static levels.
+// APB slave with identification, control, sticky status, event counters and the first
+// faulty subband. Core events are collected on clk and cross to apb_clk as a 4-bit
+// payload under a four-phase request and acknowledge, and the payload is held while the
+// request is high. CONTROL.accept and the core's busy level cross as static levels.
 module apb_regs #(
   parameter int LANES = 8
 ) (
@@ -36,6 +36,7 @@
   localparam logic [9:0] ADDR_FAULT_COUNT = 10'h005;
   localparam logic [9:0] ADDR_CLIP_COUNT = 10'h006;
   localparam logic [9:0] ADDR_FRAMING_COUNT = 10'h007;
+  localparam logic [9:0] ADDR_FIRST_FAULT = 10'h008;
 
   // Payload bits
   localparam int DONE = 0;
@@ -73,6 +74,8 @@
   logic [31:0] fault_count;
   logic [31:0] clip_count;
   logic [31:0] framing_count;
+  logic        first_fault_valid;
+  logic [30:0] first_fault_subband;
   logic [31:0] read_value;
   logic        address_error;
 
@@ -173,6 +176,8 @@
       fault_count <= '0;
       clip_count <= '0;
       framing_count <= '0;
+      first_fault_valid <= 1'b0;
+      first_fault_subband <= '0;
     end else begin
       if (write_access && (word == ADDR_CONTROL)) begin
         accept_apb <= apb_pwdata[0];
@@ -184,6 +189,13 @@
       fault_count <= (clear ? 32'd0 : fault_count) + 32'(events[FAULT]);
       clip_count <= (clear ? 32'd0 : clip_count) + 32'(events[CLIP]);
       framing_count <= (clear ? 32'd0 : framing_count) + 32'(events[FRAMING]);
+      if (events[FAULT] && (clear || !first_fault_valid)) begin
+        first_fault_valid <= 1'b1;
+        first_fault_subband <= clear ? 31'd0 : subband_count[30:0];
+      end else if (clear) begin
+        first_fault_valid <= 1'b0;
+        first_fault_subband <= '0;
+      end
     end
   end
 
@@ -201,6 +213,7 @@
       ADDR_FAULT_COUNT: read_value = fault_count;
       ADDR_CLIP_COUNT: read_value = clip_count;
       ADDR_FRAMING_COUNT: read_value = framing_count;
+      ADDR_FIRST_FAULT: read_value = {first_fault_valid, first_fault_subband};
       default: address_error = 1'b1;
     endcase
   end
