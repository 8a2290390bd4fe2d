diff --git a/rtl/pimc.sv b/rtl/pimc.sv
index d9e7036..029fc3b 100644
--- a/rtl/pimc.sv
+++ b/rtl/pimc.sv
@@ -109,6 +109,7 @@ module pimc
   logic [1:0][K-1:0][4:0]             lane_cand;
   logic [1:0][K-1:0]                  lane_active;
   logic [1:0]                         refused_clear;
+  logic [1:0]                         saturated_clear;
 
   logic [1:0]                         spectrum_request;
   logic                               spectrum_write;
@@ -193,6 +194,7 @@ module pimc
     .lane_cand           (lane_cand),
     .lane_active         (lane_active),
     .refused_clear       (refused_clear),
+    .saturated_clear     (saturated_clear),
     .spectrum_request    (spectrum_request),
     .spectrum_write      (spectrum_write),
     .spectrum_rb         (spectrum_rb),
@@ -526,6 +528,8 @@ module pimc
       .coef_done           (coef_done[b]),
       .coef_read_data      (coef_read_data[b]),
       .refused_clear       (refused_clear[b]),
+      .res_sat             (res_sat[b]),
+      .saturated_clear     (saturated_clear[b]),
       .monitor_status      (monitor_status[b]),
       .trip_count          (trip_count[b]),
       .last_trip           (last_trip[b]),
diff --git a/rtl/pimc_monitor.sv b/rtl/pimc_monitor.sv
index dc30725..4803cf3 100644
--- a/rtl/pimc_monitor.sv
+++ b/rtl/pimc_monitor.sv
@@ -67,6 +67,8 @@ module pimc_monitor
   output logic                                coef_done,
   output logic [31:0]                         coef_read_data,
   input  logic                                refused_clear,
+  input  logic                                res_sat,
+  input  logic                                saturated_clear,
 
   // status
   output logic [23:0]                         monitor_status,
@@ -769,6 +771,7 @@ module pimc_monitor
   logic [1:0]   host_read_pipe;
   logic         host_part_latched;
   logic         refused;
+  logic         saturated;
 
   assign host_start    = coef_request & ~host_busy & host_slot & monitor_clear_done;
   assign host_live     = coef_word < 8'd24;
@@ -832,6 +835,17 @@ module pimc_monitor
     end
   end
 
+  // A residual that saturates in the clearing cycle keeps the flag set.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      saturated <= 1'b0;
+    end else if (res_valid && res_sat) begin
+      saturated <= 1'b1;
+    end else if (saturated_clear) begin
+      saturated <= 1'b0;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Checkpoint word capture
   // ---------------------------------------------------------------------------
@@ -968,6 +982,6 @@ module pimc_monitor
 
   assign restoring = (trip_age >= 4'd2) & (trip_age <= 4'd7);
 
-  assign monitor_status = {good, 5'd0, newest_good, 2'd0, ckpt_active, 2'd0, refused, restoring, frozen_now};
+  assign monitor_status = {good, 5'd0, newest_good, 1'b0, saturated, ckpt_active, 2'd0, refused, restoring, frozen_now};
 
 endmodule
diff --git a/rtl/pimc_regs.sv b/rtl/pimc_regs.sv
index 9c82c15..943d33b 100644
--- a/rtl/pimc_regs.sv
+++ b/rtl/pimc_regs.sv
@@ -51,6 +51,7 @@ module pimc_regs
   input  logic [1:0][K-1:0][4:0]              lane_cand,
   input  logic [1:0][K-1:0]                   lane_active,
   output logic [1:0]                          refused_clear,
+  output logic [1:0]                          saturated_clear,
 
   // spectrum windows
   output logic [1:0]                          spectrum_request,
@@ -209,6 +210,10 @@ module pimc_regs
     end
   end
 
+  // The saturation flag clears in the access cycle itself.
+  assign saturated_clear[0] = branch_write & (branch_offset == 6'h04) & access_data[6] & ~branch;
+  assign saturated_clear[1] = branch_write & (branch_offset == 6'h04) & access_data[6] & branch;
+
   // ---------------------------------------------------------------------------
   // Memory windows
   // ---------------------------------------------------------------------------
