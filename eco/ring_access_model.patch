--- a/model/acr_model.sv
+++ b/model/acr_model.sv
@@ -60,6 +60,12 @@
   // Core cycles from an arrival's capture to its frequency word in the NCO
   localparam int LOAD_LATENCY = 16;
 
+  // Core cycles within which a queued holdover job or initialisation has written its loop word. The jobs of
+  // all 32 flows take at most 64 slots, base writes can hold them back by 32 slots, and a ring access by one
+  // slot in each of two frames.
+  localparam int JOB_CYCLES = 4 * (64 + 32 + 2);
+  localparam longint NEVER = 64'sh7FFF_FFFF_FFFF_FFFF;
+
   // Writable bits of each core register
   function automatic bit [31:0] register_mask(bit [7:0] addr);
     case (addr)
@@ -293,6 +299,13 @@
     // Loop memory: word f {integrator, freq}, word 32+f {base, setpoint, spare}
     bit [63:0] loop_mem[64];
 
+    // Words that loop word f held before a job that may not have run yet, and the cycle by which it has run.
+    // A ring read of the word may return any of them or the current word, because the host cannot see
+    // whether its access waited for the job.
+    bit [63:0] job_before[FLOWS][$];
+    longint job_until[FLOWS][$];
+    bit [63:0] mem_rdata_older[$];
+
     flow_state flows[FLOWS];
     longint last_tick_cycle;
 
@@ -322,8 +335,10 @@
       processed = 0;
       drop_disabled = 0;
       drop_full = 0;
+      mem_rdata_older.delete();
       last_tick_cycle = cycle;
       foreach (flows[flow]) begin
+        drop_jobs(flow, cycle);
         flows[flow].mode = MODE_OFF;
         flows[flow].lock_count = 0;
         flows[flow].age = 0;
@@ -378,6 +393,45 @@
       irq_status[bit_index] = 1'b1;
     endfunction
 
+    // Queue a job that writes loop word f. A job still queued keeps its word until the later one has run.
+    function void queue_job(int flow, longint cycle);
+      foreach (job_until[flow][index]) begin
+        if (job_until[flow][index] > cycle) job_until[flow][index] = cycle + longint'(JOB_CYCLES);
+      end
+      job_before[flow].push_back(loop_mem[flow]);
+      job_until[flow].push_back(cycle + longint'(JOB_CYCLES));
+    endfunction
+
+    // Forget the jobs of a flow that have run by a cycle
+    function void prune_jobs(int flow, longint cycle);
+      for (int index = job_until[flow].size() - 1; index >= 0; index--) begin
+        if (job_until[flow][index] <= cycle) begin
+          job_before[flow].delete(index);
+          job_until[flow].delete(index);
+        end
+      end
+    endfunction
+
+    // A dropped job may have run or not, so its word stays possible until the next write of the word
+    function void drop_jobs(int flow, longint cycle);
+      prune_jobs(flow, cycle);
+      foreach (job_until[flow][index]) job_until[flow][index] = NEVER;
+    endfunction
+
+    function void forget_jobs(int flow);
+      job_before[flow].delete();
+      job_until[flow].delete();
+    endfunction
+
+    // Whether a ring read's result, under a mask, is the word read or a word before a job queued at the read
+    function bit mem_rdata_allows(bit [63:0] seen, bit [63:0] mask = 64'hFFFF_FFFF_FFFF_FFFF);
+      if (((seen ^ mem_rdata) & mask) == 64'h0) return 1'b1;
+      foreach (mem_rdata_older[index]) begin
+        if (((seen ^ mem_rdata_older[index]) & mask) == 64'h0) return 1'b1;
+      end
+      return 1'b0;
+    endfunction
+
     // Register write from the ring
     function void write_register(bit [7:0] addr, bit [31:0] data, longint cycle);
       bit [31:0] value;
@@ -419,12 +473,14 @@
           state.mode = MODE_ACQUIRE;
           state.lock_count = 0;
           state.age = 0;
+          queue_job(flow, cycle);
           loop_mem[flow] = {32'h0, nominal_of(flow)};
           void'(state.phase_at(cycle));
           state.load(cycle + 4, nominal_of(flow));
         end
         if (!value[flow] && flow_enable[flow]) begin
           flows[flow].mode = MODE_OFF;
+          drop_jobs(flow, cycle);
           end
       end
       flow_enable = value;
@@ -438,6 +494,11 @@
       word = int'(mem_addr[5:0]);
       if (command[1:0] == 2'd1) begin
         mem_rdata = (select == MEM_LOOP) ? loop_mem[word] : 64'h0;
+        mem_rdata_older.delete();
+        if (select == MEM_LOOP && word < FLOWS) begin
+          prune_jobs(word, cycle);
+          mem_rdata_older = job_before[word];
+        end
       end else if (command[1:0] == 2'd2) begin
         mem_refused = 1'b0;
         if (select == MEM_LOOP) begin
@@ -446,6 +507,7 @@
             raise(IRQ_REFUSED);
           end else begin
             loop_mem[word] = mem_wdata;
+            if (word < FLOWS) forget_jobs(word);
           end
         end
       end
@@ -513,6 +575,7 @@
       bit [31:0] freq;
       flows[flow].mode = MODE_HOLD;
       raise(IRQ_HOLDOVER);
+      queue_job(flow, cycle);
       freq = holdover_freq(nominal_of(flow), int'(loop_mem[flow][63:32]));
       loop_mem[flow][31:0] = freq;
       void'(flows[flow].phase_at(cycle));
