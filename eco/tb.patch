Revision 2 of the testbench: ID, IDCODE, the case folder and the late run

diff --git a/tb/tsf_tb.sv b/tb/tsf_tb.sv
index ad97f9f..8db0bea 100644
--- a/tb/tsf_tb.sv
+++ b/tb/tsf_tb.sv
@@ -42,10 +42,10 @@ module tsf_tb;
   localparam logic [11:0] REG_WINDOWS   = 12'h060;
   localparam logic [11:0] REG_LATE      = 12'h064;
 
-  localparam logic [31:0] ID_VALUE      = 32'h5453_4601;
+  localparam logic [31:0] ID_VALUE      = 32'h5453_4602;
   localparam logic [31:0] CTRL_RESET    = 32'h0000_000F;
   localparam logic [31:0] CFG_RESET     = 32'h0010_1004;
-  localparam logic [31:0] IDCODE_VALUE  = 32'h1A5F_0C9D;
+  localparam logic [31:0] IDCODE_VALUE  = 32'h2A5F_0C9D;
 
   // TAP instructions
   localparam logic [3:0] IR_IDCODE      = 4'b0001;
@@ -181,6 +181,11 @@ module tsf_tb;
   // ==========================================================================
   // Case data
   // ==========================================================================
+  // A build of a patched copy names the copy's case folder.
+`ifndef CASE_DIR
+  `define CASE_DIR "tests/cases"
+`endif
+
   logic [63:0] stim     [SECTORS * STIM_DEPTH];
   logic [63:0] exp_seg  [SECTORS * SEG_DEPTH];
   logic [63:0] exp_end  [END_DEPTH];
@@ -196,17 +201,17 @@ module tsf_tb;
     foreach (reg_list[i]) reg_list[i] = 64'hDEAD_DEAD_DEAD_DEAD;
 
     for (int s = 0; s < SECTORS; s++) begin
-      name = $sformatf("tests/cases/%s_s%0d.hex", test, s);
+      name = $sformatf("%s/%s_s%0d.hex", `CASE_DIR, test, s);
       $readmemh(name, stim, s * STIM_DEPTH);
       if (stim[s * STIM_DEPTH] === 64'hDEAD_DEAD_DEAD_DEAD) fail({"cannot read ", name});
-      name = $sformatf("tests/cases/%s_seg%0d.hex", test, s);
+      name = $sformatf("%s/%s_seg%0d.hex", `CASE_DIR, test, s);
       $readmemh(name, exp_seg, s * SEG_DEPTH);
       if (!list_end_found(1, s * SEG_DEPTH, SEG_DEPTH)) fail({"cannot read ", name});
     end
-    name = $sformatf("tests/cases/%s_end.hex", test);
+    name = $sformatf("%s/%s_end.hex", `CASE_DIR, test);
     $readmemh(name, exp_end);
     if (!list_end_found(2, 0, END_DEPTH)) fail({"cannot read ", name});
-    name = $sformatf("tests/cases/%s_regs.hex", test);
+    name = $sformatf("%s/%s_regs.hex", `CASE_DIR, test);
     $readmemh(name, reg_list);
     if (!list_end_found(3, 0, REG_DEPTH)) fail({"cannot read ", name});
     for (int s = 0; s < SECTORS; s++) begin
@@ -1386,6 +1391,93 @@ module tsf_tb;
     finish_counters(3);
   endtask
 
+  // ==========================================================================
+  // Late records and the first accesses after each reset
+  // ==========================================================================
+  // Sectors 1 to 3 join in the cycle in which sector 0 opens the merge, with
+  // earlier windows, so their records of those windows are late. In phase 0
+  // their late windows arrive together, and in phase 1 one sector after
+  // another. In each phase one sector is disabled before its last late
+  // marker, and its late end record with the leave flag must take it out of
+  // the merge, or the next window never closes.
+  task automatic leave_at(int s, int ident, logic [31:0] ctrl);
+    wait_barrier(s, ident);
+    expect_write(REG_CTRL, ctrl, "CTRL");
+    release_barrier(s, ident);
+  endtask
+
+  // An APB read of ID and an IDCODE scan, each from the first edge of its
+  // clock after a reset. A read around the release of a core reset may end
+  // with pslverr instead, and a second read 20 core cycles later must land.
+  task automatic first_accesses(string reset);
+    fork
+      begin
+        apb_read(REG_ID);
+        if (reset == "core" && apb_err === 1'b1) begin
+          wait_clk(20);
+          apb_read(REG_ID);
+        end
+        if (apb_err !== 1'b0 || apb_rdata !== ID_VALUE)
+          fail($sformatf("ID reads %08h (pslverr %b) after the %s reset", apb_rdata, apb_err, reset));
+      end
+      begin
+        if (reset == "TAP") begin
+          tap_check_idcode_after_reset();
+        end else begin
+          tap_instruction(IR_IDCODE);
+          tap_check_idcode();
+        end
+      end
+    join
+  endtask
+
+  task automatic run_late();
+    ready_mode = 1;
+    expect_read(REG_ID, ID_VALUE, "ID");
+    tap_instruction(IR_IDCODE);
+    tap_check_idcode();
+
+    // late windows together
+    leave_at(3, 1, case_value(TAG_PARAM, 0));
+    wait_phase_done();
+    finish_counters(1);
+
+    // late windows in turn, each sector's drained before the next starts
+    core_reset(1, 4);
+    ready_mode = 2;
+    wait_barrier(1, 2);
+    release_barrier(1, 2);
+    wait_barrier(1, 3);
+    wait_clk(400);
+    release_barrier(1, 3);
+    release_barrier(2, 4);
+    leave_at(2, 5, case_value(TAG_PARAM, 1));
+    wait_clk(400);
+    release_barrier(3, 6);
+    wait_phase_done();
+    ready_mode = 1;
+    finish_counters(3);
+
+    // APB and TAP resets leave the core registers as they were
+    @(posedge pclk);
+    #3.3;
+    presetn = 1'b0;
+    #57.1;
+    presetn = 1'b1;
+    first_accesses("APB");
+    @(posedge tck);
+    #4.1;
+    trst_n = 1'b0;
+    #61.7;
+    trst_n = 1'b1;
+    first_accesses("TAP");
+    check_registers(3);
+
+    core_reset(-1, 4);
+    first_accesses("core");
+    check_registers(2);
+  endtask
+
   // ==========================================================================
   // Main sequence and watchdog
   // ==========================================================================
@@ -1414,6 +1506,7 @@ module tsf_tb;
       "apb":          run_apb();
       "merge_edge":   run_merge_edge();
       "status_reset": run_status_reset();
+      "late":         run_late();
       default:        fail({"unknown test ", test});
     endcase
 
