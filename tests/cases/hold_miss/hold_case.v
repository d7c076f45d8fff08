// Hold miss case

module hold_case (
  input  clk,
  input  rst_n,
  input  d,
  output q
);

  wire launch_q;
  wire clk_1;
  wire clk_2;
  wire clk_late;

  sg13g2_dfrbpq_1 u_launch (
    .CLK    (clk),
    .RESET_B(rst_n),
    .D      (d),
    .Q      (launch_q)
  );

  sg13g2_dlygate4sd3_1 u_clock_delay_0 (
    .A(clk),
    .X(clk_1)
  );

  sg13g2_dlygate4sd3_1 u_clock_delay_1 (
    .A(clk_1),
    .X(clk_2)
  );

  sg13g2_dlygate4sd3_1 u_clock_delay_2 (
    .A(clk_2),
    .X(clk_late)
  );

  sg13g2_dfrbpq_1 u_capture (
    .CLK    (clk_late),
    .RESET_B(rst_n),
    .D      (launch_q),
    .Q      (q)
  );

endmodule
