module qpc_delay_line #(
  parameter int STAGES = 8
) (
  input  logic delay_in,
  output logic delay_out
);

  logic [STAGES:0] tap;

  assign tap[0] = delay_in;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    HB4xp67_ASAP7_75t_R u_delay (
      .A (tap[stage]),
      .Y (tap[stage + 1])
    );
  end

  assign delay_out = tap[STAGES];

endmodule
