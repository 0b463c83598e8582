diff --git a/tb/toroa_dtl_tb.sv b/tb/toroa_dtl_tb.sv
index d4718a0..724561f 100644
--- a/tb/toroa_dtl_tb.sv
+++ b/tb/toroa_dtl_tb.sv
@@ -22,7 +22,7 @@ module toroa_dtl_tb;
 
   // fetch settings of the bench
   localparam logic [31:0] FETCH_BENCH = 32'h0234_c130;
-  localparam logic [31:0] FETCH_DEFAULT_LIMIT = 32'h0234_c120;
+  localparam logic [31:0] FETCH_RESET = 32'h0034_0030;
 
   // clocks at odd phases so that no two edges meet
   logic fab_clk = 0;
@@ -306,11 +306,15 @@ module toroa_dtl_tb;
     end
   endtask
 
-  // FETCH.OUTSTANDING is taken as 1 when 0 and as 48 above 48
-  logic [31:0] fetch_setting = FETCH_BENCH;
+  // Byte 0 of FETCH is left out of the write unless +outstanding=N is given,
+  // so FETCH.OUTSTANDING keeps its reset value. It is taken as 1 when 0 and as
+  // 48 above 48.
+  logic [31:0] fetch_setting = {FETCH_BENCH[31:8], FETCH_RESET[7:0]};
+  logic [3:0]  fetch_strobe = 4'b1110;
 
   task automatic set_outstanding(input int value);
     fetch_setting[5:0] = 6'(value);
+    fetch_strobe = 4'b1111;
     u_fabric.outstanding_limit = value < 1 ? 1 : value > 48 ? 48 : value;
   endtask
 
@@ -322,7 +326,7 @@ module toroa_dtl_tb;
     u_lite.write(HDR_BASE_HI, {24'h0, cfg_hdr[k][39:32]});
     u_lite.write(SIZE, {8'h0, 8'(cfg_pages_y[k]), 8'h0, 8'(cfg_pages_x[k])});
     u_lite.write(MODE, {27'h0, 1'(cfg_mirror[k]), 2'h0, 2'(cfg_rotation[k])});
-    u_lite.write(FETCH, fetch_setting);
+    u_lite.write(FETCH, fetch_setting, fetch_strobe);
   endtask
 
   // first frame in the programming order
@@ -654,11 +658,19 @@ module toroa_dtl_tb;
         // an access in the first cycle after the reset
         u_lite.check(ID, ID_VALUE);
         u_lite.check(CTRL, 32'h0);
+        u_lite.check(FETCH, FETCH_RESET);
         start_config(reset_config);
+        mark_shadow();
       end
     join
   endtask
 
+  // A value other than the reset value waits in the FETCH shadow without an
+  // update, so the read after the next core reset shows that the shadow was reset.
+  task automatic mark_shadow();
+    u_lite.write(FETCH, 32'h0000_0011, 4'b0001);
+  endtask
+
   task automatic restart_check(input string label, input int lines);
     int started;
     real limit;
@@ -708,6 +720,7 @@ module toroa_dtl_tb;
     end
     expect_frame(1 << reset_config);
     start_config(reset_config);
+    mark_shadow();
     wait_started(1);
     wait_lines(4);
 
@@ -839,7 +852,7 @@ module toroa_dtl_tb;
     values[12] = 32'h0001_0001;
     masks[12] = 32'hffff_ffff;
     masks[13] = 32'hffff_ffff;
-    values[14] = 32'h0034_0020;
+    values[14] = FETCH_RESET;
     masks[14] = 32'hffff_ffff;
     check_all(values, masks);
 
@@ -915,6 +928,9 @@ module toroa_dtl_tb;
 
     same_cycle_sweep();
 
+    // the run's FETCH.OUTSTANDING again
+    u_lite.write(FETCH, fetch_setting);
+
     // update without enable starts nothing
     config_a = 0;
     config_b = 5;
@@ -1046,8 +1062,9 @@ module toroa_dtl_tb;
 
   // main sequence
   initial begin
-    real latency;
-    int  outstanding;
+    real   latency;
+    int    outstanding;
+    string fetch_note = "reset value";
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if ($test$plusargs("trace")) u_fabric.trace = 1;
     void'($value$plusargs("cases=%s", case_root));
@@ -1071,16 +1088,18 @@ module toroa_dtl_tb;
       end
       u_fabric.latency_ns = latency;
     end
-    outstanding = test_name == "stall" ? int'(FETCH_DEFAULT_LIMIT[5:0]) : int'(FETCH_BENCH[5:0]);
+    outstanding = int'(FETCH_RESET[5:0]);
+    u_fabric.outstanding_limit = outstanding;
     if ($value$plusargs("outstanding=%d", outstanding)) begin
       if (outstanding < 0 || outstanding > 63) begin
         fail($sformatf("FETCH.OUTSTANDING of %0d does not fit its 6 bits", outstanding));
         finish_run();
       end
+      set_outstanding(outstanding);
     end
-    set_outstanding(outstanding);
-    $display("fabric latency %0.1f ns, FETCH.OUTSTANDING %0d, at most %0d bursts in flight", u_fabric.latency_ns,
-             outstanding, u_fabric.outstanding_limit);
+    if (fetch_strobe[0]) fetch_note = "written";
+    $display("fabric latency %0.1f ns, FETCH.OUTSTANDING %0d (%s), at most %0d bursts in flight", u_fabric.latency_ns,
+             outstanding, fetch_note, u_fabric.outstanding_limit);
 
     case (test_name)
       "workload", "modeswitch": load_case("workload");
@@ -1097,6 +1116,7 @@ module toroa_dtl_tb;
     if (config_count == 0) finish_run();
 
     power_on_reset();
+    u_lite.check(FETCH, FETCH_RESET);
     case (test_name)
       "workload": run_workload();
       "fourbeat": run_fourbeat();
diff --git a/tests/unit/ctrl/tb_regs.sv b/tests/unit/ctrl/tb_regs.sv
index d9d29e9..9cad312 100644
--- a/tests/unit/ctrl/tb_regs.sv
+++ b/tests/unit/ctrl/tb_regs.sv
@@ -271,7 +271,7 @@ module tb_regs;
     expect_read(12'h02c, 32'h0, "reset HDR_BASE_HI");
     expect_read(12'h030, 32'h0001_0001, "reset SIZE");
     expect_read(12'h034, 32'h0, "reset MODE");
-    expect_read(12'h038, 32'h0034_0020, "reset FETCH");
+    expect_read(12'h038, 32'h0034_0030, "reset FETCH");
     if (irq !== 1'b0 || cfg_ack !== 1'b0 || commit_count !== 2'd0) begin
       $error("reset outputs irq %b cfg_ack %b commit_count %0d", irq, cfg_ack, commit_count);
       errors++;
