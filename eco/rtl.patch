Revision 2 of the RTL: LATE counts segment records only, ID and IDCODE of revision 2

diff --git a/rtl/tsf_apb_regs.sv b/rtl/tsf_apb_regs.sv
index ef5d278..997f20e 100644
--- a/rtl/tsf_apb_regs.sv
+++ b/rtl/tsf_apb_regs.sv
@@ -41,7 +41,7 @@ module tsf_apb_regs (
   input  logic            evt_late
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5453_4601;
+  localparam logic [31:0] ID_VALUE = 32'h5453_4602;
 
   localparam logic [11:0] ADDR_ID        = 12'h000;
   localparam logic [11:0] ADDR_CTRL      = 12'h004;
diff --git a/rtl/tsf_merger.sv b/rtl/tsf_merger.sv
index f6845a1..091fcde 100644
--- a/rtl/tsf_merger.sv
+++ b/rtl/tsf_merger.sv
@@ -170,7 +170,7 @@ module tsf_merger (
       late_discard   <= 1'b0;
     end else begin
       window_sent  <= send_end;
-      late_discard <= late_mask != 4'd0;
+      late_discard <= (late_mask & ~head_end) != 4'd0;
 
       member <= remaining | join_pulse;
       for (int sector = 0; sector < 4; sector++) begin
diff --git a/rtl/tsf_tap.sv b/rtl/tsf_tap.sv
index fe2e5e7..78bb139 100644
--- a/rtl/tsf_tap.sv
+++ b/rtl/tsf_tap.sv
@@ -41,7 +41,7 @@ module tsf_tap (
   localparam logic [3:0]  IR_IDCODE      = 4'b0001;
   localparam logic [3:0]  IR_BIST_CTRL   = 4'b0010;
   localparam logic [3:0]  IR_BIST_STATUS = 4'b0011;
-  localparam logic [31:0] IDCODE_VALUE   = 32'h1A5F_0C9D;
+  localparam logic [31:0] IDCODE_VALUE   = 32'h2A5F_0C9D;
 
   // --------------------------------------------------------------------------
   // State machine
