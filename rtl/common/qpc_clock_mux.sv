module qpc_clock_mux (
  input  logic clk_0,
  input  logic clk_1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // kit cells, so that synthesis adds no consensus term (clk_0 & clk_1); that term puts each clock
  // on two pins of the mux and costs every hold check through it the spread between them
  // the sum of products (select & clk_1) | (!select & clk_0) stays low for any select edge while both
  // clocks are low, and the select changes only while both clocks are stopped low
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (select),
    .A2 (clk_1),
    .B1 (select_n),
    .B2 (clk_0),
    .Y  (clk_out)
  );

endmodule
