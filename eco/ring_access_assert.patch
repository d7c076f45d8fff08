--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -261,6 +261,11 @@
   assign mem_local = mem_busy & ~mem_exists;
   assign mem_finish = mem_busy & (mem_done | mem_local);
 
+  // Bound the access time. A loop SRAM access is refused at most 34 times, so busy clears within 146 core
+  // cycles of the MEM_CMD write. Commands are at least a frame (261 core cycles) apart, so busy 146 cycles
+  // after a start still belongs to that access.
+  access_bound: assert property (@(posedge core_clk) disable iff (!core_rst_n) $past(mem_start, 146) |-> !mem_busy);
+
   // Complete accesses to memories 9 to 15 here, with zero data and no request pulse, because they do not exist.
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
