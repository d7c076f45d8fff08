// Gate-level reset from a random start
`timescale 1ns/1ps

module gate_reset_tb;

  // Hold the pad reset low from the start, so that it has no falling edge, as on a chip that powers
  // up in reset. Every register must then take its reset value from the reset level and the clocks.
  logic core_clk = 1'b0;
  logic arr_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic arr_valid = 1'b0;
  logic [15:0] arr_data = '0;
  logic ring_in = 1'b0;
  wire [31:0] play_clk;
  wire ring_out;
  wire irq;

  acr_chip dut (
    .arr_clk(arr_clk),
    .arr_valid(arr_valid),
    .arr_data(arr_data),
    .play_clk(play_clk),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .irq(irq)
  );

  int checked;
  int failures;
  int core_edges;
  bit counting;

  `include "gate_edges.svh"

  task automatic check_reset(input logic value, input string name);
    checked++;
    if (value !== 1'b0) begin
      failures++;
      if (failures <= 10) $display("not reset: %s holds %b", name, value);
    end
  endtask

  // Clocks at their stated periods
  initial forever #3.75 core_clk = ~core_clk;
  initial forever #5.0 arr_clk = ~arr_clk;
  initial forever #20.0 ring_clk = ~ring_clk;

  always @(posedge core_clk) if (counting) core_edges++;

  // Count the edges that every clock gate passes in reset, once the synchronizers hold their
  // domains in reset, then check every register with a reset after eight ring clock periods
  initial begin
    $display("GATE RESET: holding the pad reset low from the start");
    #100.0;
    counting = 1'b1;
    #220.0;
    counting = 1'b0;
    for (int index = 0; index < GATES; index++) begin
      if (gate_edges[index] != core_edges) begin
        failures++;
        if (failures <= 10) begin
          $display("closed in reset: %s passed %0d of %0d clock edges", gate_names[index], gate_edges[index], core_edges);
        end
      end
    end
    $display("GATE RESET: %0d clock gates checked over %0d core clock edges, %0d closed", GATES, core_edges, failures);
    `include "reset_checks.svh"
    if (failures > 0) begin
      $error("GATE RESET FAIL: %0d of %0d gates and registers failed", failures, checked + GATES);
    end else begin
      $display("GATE RESET PASS: %0d gates open and %0d registers at their reset value", GATES, checked);
    end
    $finish;
  end

endmodule
