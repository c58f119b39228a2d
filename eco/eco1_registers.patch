--- a/rtl/axil_registers.sv
+++ b/rtl/axil_registers.sv
@@ -56,6 +56,9 @@
   localparam int KINDS = 9;
   localparam logic [5:0] LAST_COUNTER = REG_CH_RET_MALFORMED;
 
+  // Error kinds hold at the top of their count
+  localparam logic [KINDS-1:0] SATURATES = 9'b1_1011_1000;
+
   // Counters in the core domain, in register order
   logic [7:0][KINDS-1:0]       event_pulse;
   logic [7:0][KINDS-1:0][15:0] counter;
@@ -69,7 +72,7 @@
       always_ff @(posedge clk_core) begin
         if (!core_rst_n) begin
           counter[c][k] <= 16'd0;
-        end else if (event_pulse[c][k]) begin
+        end else if (event_pulse[c][k] && !(SATURATES[k] && counter[c][k] == 16'hFFFF)) begin
           counter[c][k] <= counter[c][k] + 16'd1;
         end
       end
