module qpc_slice_reset_sweep #(
  parameter int CREDITS = 6
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       event_waiting,
  output logic       sweep_active,
  output logic [6:0] sweep_row,
  output logic       credit_release
);

  localparam logic [7:0] LAST_STEP = 8'(128 + CREDITS);

  logic [7:0] step;

  // 128 rows of zeros, then one event credit a cycle
  // a credit release waits while an event waits to issue, because that issue returns its own credit on the
  // same edge and the two would leave as one pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else if (step != LAST_STEP && !(step[7] && event_waiting)) begin
      step <= step + 8'd1;
    end
  end

  assign sweep_active = ~step[7];
  assign sweep_row = step[6:0];
  assign credit_release = step[7] & (step != LAST_STEP) & ~event_waiting;

endmodule
