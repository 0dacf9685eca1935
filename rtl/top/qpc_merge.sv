module qpc_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   lane_valid,
  input  logic [127:0] lane_data [4],
  output logic [3:0]   lane_take,
  input  logic         space_next,
  output logic         merge_valid,
  output logic [127:0] merge_data
);

  logic       space;
  logic [1:0] last_grant;
  logic [1:0] grant;
  logic       found;
  logic       advance;

  // round robin, starting after the last lane served
  always_comb begin
    grant = last_grant;
    found = 1'b0;
    for (int offset = 1; offset <= 4; offset++) begin
      if (!found && lane_valid[2'(last_grant + 2'(offset))]) begin
        grant = 2'(last_grant + 2'(offset));
        found = 1'b1;
      end
    end
  end

  assign advance = found && space;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign lane_take[lane] = advance && (grant == 2'(lane));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space <= 1'b0;
      last_grant <= '0;
      merge_valid <= 1'b0;
    end else begin
      space <= space_next;
      last_grant <= advance ? grant : last_grant;
      merge_valid <= advance;
    end
  end

  // data is only looked at with merge_valid
  always_ff @(posedge clk) begin
    merge_data <= lane_data[grant];
  end

endmodule
