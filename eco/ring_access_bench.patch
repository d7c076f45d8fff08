--- a/tb/acr_tb.sv
+++ b/tb/acr_tb.sv
@@ -426,11 +426,14 @@
     refused = ring_back[seq][1];
   endtask
 
-  // Loop word {integrator, freq} of a flow, compared with the model
+  // Loop word {integrator, freq} of a flow, compared with the model, which also allows the word before a job
+  // that may still be queued
   task automatic expect_loop_word(int flow, string what);
     bit [63:0] value;
     mem_read(MEM_LOOP, flow, value);
-    check_value(value, model.loop_mem[flow], $sformatf("%s: loop word of flow %0d", what, flow));
+    if (!model.mem_rdata_allows(value)) begin
+      fail($sformatf("%s: loop word of flow %0d: expected %h, seen %h", what, flow, model.mem_rdata, value));
+    end
   endtask
 
   task automatic expect_base_word(int flow, string what);
@@ -1161,6 +1164,86 @@
 
   // Run: holdover entry and exit
 
+  // Rising edges of the interrupt pad. A holdover entry dates the age tick, which runs on a fixed period.
+  realtime irq_rise;
+
+  always @(posedge irq) irq_rise = $realtime;
+
+  // Ring read of a loop word at the holdover tick. The flows start again with no base and age into holdover
+  // without traffic. At the tick 32 first arrivals come back to back while a MEM_CMD read of loop word 31 is
+  // written, and MEM_RDATA is read in the frames after it without polling. The figure is the first frame
+  // that returns the new word.
+  task automatic ring_read_at_tick();
+    realtime tick_period;
+    realtime tick;
+    realtime rise;
+    realtime landing;
+    bit [63:0] previous;
+    bit [31:0] low;
+    bit [31:0] high;
+    int seqs[$];
+    int frames;
+
+    note("ring read at the holdover tick, behind 32 first arrivals");
+    tick_period = real'(model.hold_cfg[23:0] + 24'd1) * core_period;
+    check(irq_rise > 0.0, "holdover entry seen on irq before the ring read case");
+    set_flow_enable(32'h0);
+
+    // Enable just after a tick, so that every flow enters holdover three ticks later
+    tick = irq_rise + tick_period * $ceil(($realtime + 100.0 - irq_rise) / tick_period);
+    wait_until(tick + 100.0);
+    reg_write(REG_FLOW_EN, 32'hFFFF_FFFF);
+    reg_write(REG_IRQ_STATUS, 32'hF);
+    rise = tick + 3.0 * tick_period;
+
+    // Leave a word in MEM_RDATA that the read must replace
+    mem_read(MEM_LOOP, 32 + 6, previous);
+    reg_post(REG_MEM_ADDR, {20'h0, 4'(MEM_LOOP), 2'b00, 6'd31});
+    ring_drain();
+
+    // A queued frame's write reaches the core about 51 ring cycles later. It is aimed 10 core cycles after the
+    // entry, just ahead of the base writes, where the access waits longest and the release waits for all 96
+    // slots of jobs and base writes.
+    wait_until(rise + 10.0 * core_period - 51.0 * ring_period);
+    for (int flow = 0; flow < FLOWS; flow++) push_descriptor(8'(flow), $urandom(), rise, 1'b0, 1'b1);
+    seqs.push_back(ring_queue(4'd0, CMD_WRITE, REG_MEM_CMD, 32'h1, EXPECT_EXEC));
+    model.write_register(REG_MEM_CMD, 32'h1, cycle_at($realtime));
+    check(!model.mem_rdata_allows(previous, 64'h0000_0000_FFFF_FFFF), "previous MEM_RDATA word differs from loop word 31");
+    repeat (3) seqs.push_back(ring_queue(4'd0, CMD_READ, REG_MEM_RDATA_LO, 32'h0, EXPECT_EXEC));
+    seqs.push_back(ring_queue(4'd0, CMD_READ, REG_MEM_RDATA_HI, 32'h0, EXPECT_EXEC));
+    seqs.push_back(ring_queue(4'd0, CMD_NONE, REG_ID, 32'h0, EXPECT_EXEC));
+    ring_wait(seqs[$]);
+    landing = ring_last_bit_time[seqs[0]] + 2.5 * ring_period + 2.0 * core_period;
+    note($sformatf("MEM_CMD write reached the core about %0d core cycles after irq rose",
+                   longint'((landing - rise) / core_period)));
+    check_range(longint'((irq_rise - rise) / core_period), -1, 1, "holdover entry against the predicted tick, core cycles");
+
+    // Frame k after the MEM_CMD write reads MEM_RDATA_LO, and frame k + 1 returns it
+    frames = 0;
+    for (int frame = 1; frame <= 3; frame++) begin
+      low = ring_back[seqs[frame + 1]][31:0];
+      if (model.mem_rdata_allows({32'h0, low}, 64'h0000_0000_FFFF_FFFF)) begin
+        if (frames == 0) frames = frame;
+      end else if (frames != 0 || low != previous[31:0]) begin
+        fail($sformatf("MEM_RDATA_LO %0d frames after the MEM_CMD write: %h, neither loop word 31 nor the previous word",
+                       frame, low));
+      end
+    end
+    if (frames == 0) frames = 4;
+    $display("FIGURE ring_read_frames %0d", frames);
+    note($sformatf("MEM_RDATA returned the new word %0d frames after the MEM_CMD write", frames));
+    check(frames == 1, "MEM_RDATA read in the frame after the MEM_CMD write returned the previous word");
+    high = ring_back[seqs[5]][31:0];
+    if (!model.mem_rdata_allows({high, low})) fail($sformatf("loop word 31 read at the tick: %h", {high, low}));
+
+    // Every flow stays in holdover, since one sample is fewer than K
+    arrivals_idle();
+    #(500.0);
+    reg_expect(REG_FLOW_MODE_LO, 32'hFFFF_FFFF, "flow modes 0..15 after the ring read at the tick");
+    reg_expect(REG_FLOW_MODE_HI, 32'hFFFF_FFFF, "flow modes 16..31 after the ring read at the tick");
+    expect_loop_word(31, "after the holdover tick");
+  endtask
+
   task automatic run_holdover();
     bit [31:0] value;
     bit [63:0] word;
@@ -1243,6 +1326,7 @@
     reg_expect(REG_FLOW_MODE_LO, 32'hFFFF_FFFF, "flow modes 0..15 after an arrival below K samples");
     reg_expect(REG_FLOW_MODE_HI, 32'hFFFF_FFFF, "flow modes 16..31 after an arrival below K samples");
     reg_expect(REG_IRQ_STATUS, 32'hF, "interrupt status");
+    ring_read_at_tick();
   endtask
 
   // Run: enable, NCO start at nominal, same-flow back to back, window and lock rules
