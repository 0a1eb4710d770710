--- a/rtl/tre_apb.sv
+++ b/rtl/tre_apb.sv
@@ -27,7 +27,7 @@
   input  logic        core_ready
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5452_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5452_4502;
 
   logic acknowledge_sync;
   logic core_ready_sync;
--- a/rtl/tre_registers.sv
+++ b/rtl/tre_registers.sv
@@ -100,7 +100,8 @@
       if (act && request_write && request_address == OPEN_SEQ_WORD) begin
         open_seq_q <= request_wdata;
       end
-      pending_cap <= cap_q > CAP_LIMIT ? CAP_LIMIT : cap_q;
+      // a cap of 0 acts as the limit, so that a context has no cap below the node count
+      pending_cap <= (cap_q > CAP_LIMIT || cap_q == 9'd0) ? CAP_LIMIT : cap_q;
     end
   end
 
