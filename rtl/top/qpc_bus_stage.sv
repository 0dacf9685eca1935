module qpc_bus_stage #(
  parameter int WIDTH = 576
) (
  input  logic             clk,
  input  logic             test_enable,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic data_clock;

  // no reset, so a word in flight survives a reset of the core
  always_ff @(posedge clk) begin
    out_valid <= in_valid;
  end

  qpc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    out_data <= in_data;
  end

endmodule
