// Soft resets against running domains, around the chip's own testbench.
//
// A soft reset clears flops of some domains while others keep running. Each change that it makes at a
// net that a running domain samples must come in step with that domain's clock. A zero-delay RTL run
// clears every flop at one instant, so this bench stands in for the skew of the reset trees: it delays
// the FIFO read side's reset net (+rd_skew_ns) or write side's (+wr_skew_ns) behind its synchronizer,
// and checks:
//   - every descriptor that the core pops was written to the FIFO after the one popped before it, so a
//     descriptor of another entry, of zeros or of a mix fails;
//   - the head's valid flag changes only at core_clk edges, and the head's data while it is valid;
//   - arr_accept, which enables the arrival framing and drop counters, changes only at arr_clk edges;
//   - each arrival drop counter keeps its value or takes one step at an edge, with its Gray copy in step.
// The pad reset is exempt: it resets every domain. The testbench's own run must also pass.

`timescale 1ns/1ps

module reset_skew_tb;

  acr_tb u_tb ();

  real rd_skew_ns;
  real wr_skew_ns;
  int errors;
  int pops;
  int writes;
  int accept_changes;
  int valid_changes;
  realtime core_edge;
  realtime arr_edge;
  logic rd_late;
  logic wr_late;
  logic [60:0] written[$];
  int last_popped;

  wire rd_source = u_tb.test_mode ? u_tb.core_rst_n : u_tb.dut.u_core.u_clock_reset.u_fifo_rd_reset.synced;
  wire wr_source = u_tb.test_mode ? u_tb.core_rst_n : u_tb.dut.u_core.u_clock_reset.u_fifo_wr_reset.synced;
  wire checking = u_tb.core_rst_n === 1'b1 && u_tb.test_mode === 1'b0;

  function automatic void skew_fail(string message);
    errors++;
    $display("[%0.3f ns] RESET SKEW ERROR %s", $realtime, message);
  endfunction

  initial begin
    errors = 0;
    pops = 0;
    writes = 0;
    accept_changes = 0;
    valid_changes = 0;
    last_popped = -1;
    core_edge = -1.0;
    arr_edge = -1.0;
    if (!$value$plusargs("rd_skew_ns=%f", rd_skew_ns)) rd_skew_ns = 0.0;
    if (!$value$plusargs("wr_skew_ns=%f", wr_skew_ns)) wr_skew_ns = 0.0;
    $display("reset skew: read side reset %0.2f ns late, write side reset %0.2f ns late", rd_skew_ns, wr_skew_ns);
    if (rd_skew_ns > 0.0) begin
      force u_tb.dut.u_core.fifo_rd_rst_n = rd_late;
      force u_tb.dut.u_core.u_clock_reset.fifo_rd_rst_n = rd_late;
    end
    if (wr_skew_ns > 0.0) begin
      force u_tb.dut.u_core.fifo_wr_rst_n = wr_late;
      force u_tb.dut.u_core.u_clock_reset.fifo_wr_rst_n = wr_late;
    end
  end

  // the reset nets, late
  always @(rd_source) rd_late <= #(rd_skew_ns) rd_source;
  always @(wr_source) wr_late <= #(wr_skew_ns) wr_source;

  always @(posedge u_tb.dut.u_core.core_clk) core_edge = $realtime;
  always @(posedge u_tb.dut.u_core.arr_clk_g) arr_edge = $realtime;

  // descriptors written, and each pop against them
  always @(posedge u_tb.dut.u_core.arr_clk_g) begin
    if (u_tb.dut.u_core.u_arr_fifo.write === 1'b1) begin
      written.push_back(u_tb.dut.u_core.u_arr_fifo.wr_data);
      writes++;
    end
  end

  always @(posedge u_tb.dut.u_core.core_clk) begin
    if (u_tb.dut.u_core.u_arr_fifo.rd_pop === 1'b1 && u_tb.dut.u_core.u_arr_fifo.rd_valid === 1'b1) begin
      int found;
      found = -1;
      for (int index = last_popped + 1; index < written.size(); index++) begin
        if (written[index] === u_tb.dut.u_core.u_arr_fifo.rd_data) begin
          found = index;
          break;
        end
      end
      if (found < 0) begin
        skew_fail($sformatf("the core popped descriptor %h, which was not written after the one popped before it",
                            u_tb.dut.u_core.u_arr_fifo.rd_data));
      end else begin
        last_popped = found;
      end
      pops++;
    end
  end

  // a pad reset empties the FIFO: later pops follow later writes
  always @(negedge u_tb.core_rst_n) last_popped = written.size() - 1;

  // the head and the arrival enable change in step with their clocks
  always @(u_tb.dut.u_core.fifo_valid) begin
    valid_changes++;
    if (checking && $realtime != core_edge) begin
      skew_fail($sformatf("the FIFO head's valid flag changed to %b off a core_clk edge (last edge %0.3f ns)",
                          u_tb.dut.u_core.fifo_valid, core_edge));
    end
  end

  always @(u_tb.dut.u_core.fifo_data) begin
    if (checking && u_tb.dut.u_core.fifo_valid === 1'b1 && $realtime != core_edge) begin
      skew_fail($sformatf("the FIFO head changed off a core_clk edge while valid (last edge %0.3f ns)", core_edge));
    end
  end

  always @(u_tb.dut.u_core.arr_accept) begin
    accept_changes++;
    if (checking && $realtime != arr_edge) begin
      skew_fail($sformatf("arr_accept changed to %b off an arr_clk edge (last edge %0.3f ns)", u_tb.dut.u_core.arr_accept,
                          arr_edge));
    end
  end

  // drop counters: the old value or one step, with the Gray copy in step
  logic [15:0] partial_before;
  logic [15:0] flowid_before;
  always @(posedge u_tb.dut.u_core.arr_clk_g) begin
    partial_before <= u_tb.dut.u_core.u_arr_capture.partial_count;
    flowid_before <= u_tb.dut.u_core.u_arr_capture.flowid_count;
  end

  always @(negedge u_tb.dut.u_core.arr_clk_g) begin
    logic [15:0] partial;
    logic [15:0] flowid;
    partial = u_tb.dut.u_core.u_arr_capture.partial_count;
    flowid = u_tb.dut.u_core.u_arr_capture.flowid_count;
    if (checking && u_tb.dut.u_core.arr_rst_n_sync === 1'b1) begin
      if (partial !== partial_before && partial !== partial_before + 16'd1) begin
        skew_fail($sformatf("CNT_DROP_PARTIAL went from %0d to %0d", partial_before, partial));
      end
      if (flowid !== flowid_before && flowid !== flowid_before + 16'd1) begin
        skew_fail($sformatf("CNT_DROP_FLOWID went from %0d to %0d", flowid_before, flowid));
      end
    end
    if (u_tb.dut.u_core.u_arr_capture.cnt_partial_gray !== (partial ^ (partial >> 1))) begin
      skew_fail("the Gray copy of CNT_DROP_PARTIAL disagrees with the count");
    end
    if (u_tb.dut.u_core.u_arr_capture.cnt_flowid_gray !== (flowid ^ (flowid >> 1))) begin
      skew_fail("the Gray copy of CNT_DROP_FLOWID disagrees with the count");
    end
  end

  final begin
    $display("reset skew: %0d descriptors written, %0d popped, %0d changes of arr_accept, %0d of the head's valid flag",
             writes, pops, accept_changes, valid_changes);
    if (pops == 0 || writes == 0) skew_fail("no descriptor passed the FIFO");
    if (errors == 0) begin
      $display("RESET SKEW PASS");
    end else begin
      $display("RESET SKEW FAIL %0d errors", errors);
      $error("%0d reset skew errors", errors);
    end
  end

endmodule
