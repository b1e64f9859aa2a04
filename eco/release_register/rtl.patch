--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -1,7 +1,8 @@
-// APB slave with identification, control, sticky status, event counters and the first
-// faulty subband. Core events are collected on clk and cross to apb_clk as a 4-bit
-// payload under a four-phase request and acknowledge, and the payload is held while the
-// request is high. CONTROL.accept and the core's busy level cross as static levels.
+// APB slave with identification, control, sticky status, event counters, the first
+// faulty subband and the release number. Core events are collected on clk and cross to
+// apb_clk as a 4-bit payload under a four-phase request and acknowledge, and the payload
+// is held while the request is high. CONTROL.accept and the core's busy level cross as
+// static levels.
 module apb_regs #(
   parameter int LANES = 8
 ) (
@@ -27,6 +28,7 @@
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4D4D_5345;
+  localparam logic [31:0] RELEASE_VALUE = 32'h0000_0104;
 
   localparam logic [9:0] ADDR_ID = 10'h000;
   localparam logic [9:0] ADDR_CONFIG = 10'h001;
@@ -37,6 +39,7 @@
   localparam logic [9:0] ADDR_CLIP_COUNT = 10'h006;
   localparam logic [9:0] ADDR_FRAMING_COUNT = 10'h007;
   localparam logic [9:0] ADDR_FIRST_FAULT = 10'h008;
+  localparam logic [9:0] ADDR_RELEASE = 10'h009;
 
   // Payload bits
   localparam int DONE = 0;
@@ -214,6 +217,7 @@
       ADDR_CLIP_COUNT: read_value = clip_count;
       ADDR_FRAMING_COUNT: read_value = framing_count;
       ADDR_FIRST_FAULT: read_value = {first_fault_valid, first_fault_subband};
+      ADDR_RELEASE: read_value = RELEASE_VALUE;
       default: address_error = 1'b1;
     endcase
   end
