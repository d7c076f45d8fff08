// Bad input of make reset-skew-case: release 1.4's reset block, in which every soft reset asserts the
// FIFO's and the arrival framing's resets asynchronously at once. Taken from commit f9bd92d, with the
// input fifo_soft_reset added, unused, so that it builds in place of the current block.
// Clocks and resets

module clock_reset (
  input  logic core_clk,
  input  logic arr_clk,
  input  logic ring_clk,
  input  logic core_rst_n,
  input  logic test_mode,
  input  logic arr_soft_reset,
  input  logic core_soft_reset,
  input  logic fifo_soft_reset,
  output logic arr_clk_g,
  output logic ring_clk_g,
  output logic core_rst_n_sync,
  output logic arr_rst_n_sync,
  output logic ring_rst_n_sync,
  output logic fifo_wr_rst_n,
  output logic fifo_rd_rst_n,
  output logic fifo_wr_run,
  output logic fifo_rd_run,
  output logic arr_accept,
  output logic core_in_reset_ring
);

  logic core_soft_request;
  logic arr_soft_request;
  logic core_request_n;
  logic arr_request_n;
  logic fifo_request_n;
  logic fifo_wr_up;
  logic fifo_rd_up;
  logic core_up;
  logic core_up_arr;
  logic core_down;

  // select core_clk in test mode
  clock_mux u_arr_clk_mux (
    .clk0   (arr_clk),
    .clk1   (core_clk),
    .sel    (test_mode),
    .clk_out(arr_clk_g)
  );

  clock_mux u_ring_clk_mux (
    .clk0   (ring_clk),
    .clk1   (core_clk),
    .sel    (test_mode),
    .clk_out(ring_clk_g)
  );

  // combine pad and soft reset requests
  // The soft reset bits are scan flops of the ring chain, so test mode blocks them to keep a shift from resetting the
  // synchronizers that sit in the chains.
  assign core_soft_request = core_soft_reset & ~test_mode;
  assign arr_soft_request = arr_soft_reset & ~test_mode;
  assign core_request_n = core_rst_n & ~core_soft_request;
  assign arr_request_n = core_rst_n & ~arr_soft_request;
  assign fifo_request_n = core_rst_n & ~arr_soft_request & ~core_soft_request;

  // synchronize release per domain
  reset_sync u_ring_reset (
    .clk       (ring_clk_g),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .test_rst_n(core_rst_n),
    .rst_n_out (ring_rst_n_sync)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_request_n),
    .test_mode (test_mode),
    .test_rst_n(core_rst_n),
    .rst_n_out (core_rst_n_sync)
  );

  reset_sync u_arr_reset (
    .clk       (arr_clk_g),
    .rst_n     (arr_request_n),
    .test_mode (test_mode),
    .test_rst_n(core_rst_n),
    .rst_n_out (arr_rst_n_sync)
  );

  reset_sync u_fifo_wr_reset (
    .clk       (arr_clk_g),
    .rst_n     (fifo_request_n),
    .test_mode (test_mode),
    .test_rst_n(core_rst_n),
    .rst_n_out (fifo_wr_rst_n)
  );

  reset_sync u_fifo_rd_reset (
    .clk       (core_clk),
    .rst_n     (fifo_request_n),
    .test_mode (test_mode),
    .test_rst_n(core_rst_n),
    .rst_n_out (fifo_rd_rst_n)
  );

  // flag each released side with a flop of its own
  always_ff @(posedge arr_clk_g or negedge fifo_wr_rst_n) begin
    if (!fifo_wr_rst_n) begin
      fifo_wr_up <= 1'b0;
    end else begin
      fifo_wr_up <= 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge fifo_rd_rst_n) begin
    if (!fifo_rd_rst_n) begin
      fifo_rd_up <= 1'b0;
    end else begin
      fifo_rd_up <= 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  // run the FIFO once each side has seen the other released
  sync_bit u_fifo_rd_seen (
    .clk  (arr_clk_g),
    .rst_n(fifo_wr_rst_n),
    .d    (fifo_rd_up),
    .q    (fifo_wr_run)
  );

  sync_bit u_fifo_wr_seen (
    .clk  (core_clk),
    .rst_n(fifo_rd_rst_n),
    .d    (fifo_wr_up),
    .q    (fifo_rd_run)
  );

  // accept arrivals only while the core datapath runs
  sync_bit u_core_up_arr (
    .clk  (arr_clk_g),
    .rst_n(arr_rst_n_sync),
    .d    (core_up),
    .q    (core_up_arr)
  );

  assign arr_accept = fifo_wr_run & core_up_arr;

  // report core reset to the ring
  assign core_down = ~core_up;

  sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_core_reset_ring (
    .clk  (ring_clk_g),
    .rst_n(ring_rst_n_sync),
    .d    (core_down),
    .q    (core_in_reset_ring)
  );

endmodule
