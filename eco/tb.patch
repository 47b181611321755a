Revision 2 of the testbench: ID, IDCODE, the case folder, the late run with the merger's edge after it, and the LATE balance

diff --git a/tb/tsf_tb.sv b/tb/tsf_tb.sv
index a2a3897..9cb4aa6 100644
--- a/tb/tsf_tb.sv
+++ b/tb/tsf_tb.sv
@@ -43,10 +43,10 @@ module tsf_tb;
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
@@ -190,6 +190,11 @@ module tsf_tb;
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
@@ -221,17 +226,17 @@ module tsf_tb;
     foreach (reg_list[i]) reg_list[i] = 64'hDEAD_DEAD_DEAD_DEAD;
 
     for (int s = 0; s < SECTORS; s++) begin
-      name = $sformatf("tests/cases/%s_s%0d.hex", case_set, s);
+      name = $sformatf("%s/%s_s%0d.hex", `CASE_DIR, case_set, s);
       $readmemh(name, stim, s * STIM_DEPTH);
       if (stim[s * STIM_DEPTH] === 64'hDEAD_DEAD_DEAD_DEAD) fail({"cannot read ", name});
-      name = $sformatf("tests/cases/%s_seg%0d.hex", case_set, s);
+      name = $sformatf("%s/%s_seg%0d.hex", `CASE_DIR, case_set, s);
       $readmemh(name, exp_seg, s * SEG_DEPTH);
       if (!list_end_found(1, s * SEG_DEPTH, SEG_DEPTH)) fail({"cannot read ", name});
     end
-    name = $sformatf("tests/cases/%s_end.hex", case_set);
+    name = $sformatf("%s/%s_end.hex", `CASE_DIR, case_set);
     $readmemh(name, exp_end);
     if (!list_end_found(2, 0, END_DEPTH)) fail({"cannot read ", name});
-    name = $sformatf("tests/cases/%s_regs.hex", case_set);
+    name = $sformatf("%s/%s_regs.hex", `CASE_DIR, case_set);
     $readmemh(name, reg_list);
     if (!list_end_found(3, 0, REG_DEPTH)) fail({"cannot read ", name});
     for (int s = 0; s < SECTORS; s++) begin
@@ -289,6 +294,7 @@ module tsf_tb;
   int      exp_ptr [SECTORS] = '{default: 0};
   int      end_ptr       = 0;
   int      segments_seen = 0;
+  int      segments_sent = 0;
   int      ends_seen     = 0;
   int      ends_shown    = 0;
   longint  end_edge      = 0;
@@ -396,6 +402,7 @@ module tsf_tb;
           fail($sformatf("%s arrived while window %0d was open", record_text(r), exp_end[end_ptr][59:52]));
         exp_ptr[s]++;
         segments_seen++;
+        segments_sent++;
       end
       2'd1: begin
         if (!last) fail({"no TLAST on ", record_text(r)});
@@ -464,7 +471,8 @@ module tsf_tb;
 
     // segment stream
     if (rst_n !== 1'b1 || !core_reset_acted) begin
-      seg_hold = 1'b0;
+      seg_hold      = 1'b0;
+      segments_sent = 0;
     end else begin
       if (seg_hold && !(seg_tvalid === 1'b1 && seg_tdata === seg_held_data && seg_tlast === seg_held_last))
         fail($sformatf("segment stream changed a stalled word (%016h to valid %b data %016h)",
@@ -891,9 +899,30 @@ module tsf_tb;
     tap_to_reset();
   endtask
 
+  // A slice's segment record is either sent or discarded by the merger, and
+  // only a discarded one counts in LATE. Call at rest, with nothing in flight.
+  task automatic check_segment_balance();
+    longint emitted;
+    emitted = 0;
+    for (int s = 0; s < SECTORS; s++) begin
+      apb_read(REG_SEGMENTS + 12'(4 * s));
+      if (apb_err !== 1'b0 || $isunknown(apb_rdata))
+        fail($sformatf("SEGMENTS%0d reads %08h (pslverr %b)", s, apb_rdata, apb_err));
+      emitted += longint'(apb_rdata);
+    end
+    apb_read(REG_LATE);
+    if (apb_err !== 1'b0 || $isunknown(apb_rdata))
+      fail($sformatf("LATE reads %08h (pslverr %b)", apb_rdata, apb_err));
+    $display("%0d segment records emitted, %0d sent, %0d discarded (LATE)", emitted, segments_sent, apb_rdata);
+    if (emitted != longint'(segments_sent) + longint'(apb_rdata))
+      fail($sformatf("SEGMENTS0..3 add up to %0d, not %0d sent and %0d in LATE", emitted, segments_sent,
+                     apb_rdata));
+  endtask
+
   task automatic finish_counters(logic [7:0] tag);
     repeat (30) @(posedge clk);
     check_registers(tag);
+    check_segment_balance();
   endtask
 
   task automatic run_workload();
@@ -1379,6 +1408,8 @@ module tsf_tb;
     check_bist_passed();
     wait_clk(300);
     ready_mode = 1;
+    wait_clk(30);
+    check_segment_balance();
     core_reset(1, 4);
     ports_closed_expected = 1'b0;
     wait_phase_done();
@@ -1409,6 +1440,7 @@ module tsf_tb;
     tap_check_idcode();
     wait_bist_done(400);
     check_bist_passed();
+    check_segment_balance();
     core_reset(3, 4);
     wait_phase_done();
     finish_counters(3);
@@ -1619,6 +1651,93 @@ module tsf_tb;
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
   // Case sets in turn
   // ==========================================================================
@@ -1641,6 +1760,7 @@ module tsf_tb;
     exp_ptr       = '{default: 0};
     end_ptr       = 0;
     segments_seen = 0;
+    segments_sent = 0;
     ends_seen     = 0;
     ends_shown    = 0;
     end_edge      = 0;
@@ -1710,6 +1830,7 @@ module tsf_tb;
       "bist":       sets = '{"bist", "status_reset"};
       "straight":   sets = '{"straight", "refill", "one_previous"};
       "tap_update": sets = '{"tap_update", "status_handshake"};
+      "late":       sets = '{"late", "merge_edge"};
       default:      sets = '{test};
     endcase
 
@@ -1731,6 +1852,7 @@ module tsf_tb;
         "one_previous":     run_refill();
         "tap_update":       run_tap_update();
         "status_handshake": run_status_handshake();
+        "late":             run_late();
         default:            fail({"unknown case set ", case_set});
       endcase
     end
