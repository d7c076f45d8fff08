--- a/rtl/loop_engine.sv
+++ b/rtl/loop_engine.sv
@@ -435,6 +435,7 @@
   logic [4:0]  job_candidate;
   logic [31:0] job_nominal_next;
   logic        ring_refuse;
+  logic        ring_waited;
 
   assign init_request = init_pending & cfg_flow_en;
   assign hold_request = hold_pending & cfg_flow_en;
@@ -445,11 +446,23 @@
 
   assign base_write = (phase == 2'd2) && base_wr_valid && cfg_flow_en[base_wr_flow];
   assign job_write = (phase == 2'd2) && !base_write && (job_state == JOB_READY) && !job_abort;
-  assign init_start = (phase == 2'd2) && !base_write && !job_write && (init_request != 32'd0);
-  assign hold_start = (phase == 2'd2) && !base_write && !job_write && !init_start && (job_state == JOB_IDLE) && (hold_request != 32'd0);
+  assign init_start = (phase == 2'd2) && !base_write && !job_write && !ring_waited && (init_request != 32'd0);
+  assign hold_start = (phase == 2'd2) && !base_write && !job_write && !ring_waited && !init_start && (job_state == JOB_IDLE) && (hold_request != 32'd0);
   assign ring_grant = (phase == 2'd2) && !base_write && !job_write && !init_start && !hold_start && ring_req;
   assign ring_refuse = ring_write && cfg_flow_en[ring_addr[4:0]];
 
+  // A ring access refused once goes ahead of initialisations and holdover reads, so that it waits
+  // only for base writes and one job write-back.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ring_waited <= 1'b0;
+    end else if (!ring_req || ring_grant) begin
+      ring_waited <= 1'b0;
+    end else if (phase == 2'd2) begin
+      ring_waited <= 1'b1;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       job_state <= JOB_IDLE;
