module qpc_dispatch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         head_valid,
  input  logic [127:0] head_data,
  output logic         head_take,
  input  logic [3:0]   event_credit,
  output logic [3:0]   dispatch_valid,
  output logic [127:0] dispatch_data [4],
  output logic         credits_ready
);

  localparam int SLICE_CREDITS = 6;

  logic [1:0] head_slice;
  logic [3:0] send;
  logic [3:0] credit_available;
  logic [3:0] credits_seen;
  logic [2:0] credit_count [4];
  logic [2:0] credit_next [4];
  logic [3:0] data_clock;

  // steer by qpn[1:0]
  assign head_slice = head_data[9:8];
  assign head_take = head_valid && credit_available[head_slice];

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic [127:0] data;

    assign send[slice] = head_take && (head_slice == 2'(slice));
    assign credit_next[slice] = credit_count[slice] + {2'd0, event_credit[slice]} - {2'd0, send[slice]};

    // event credits
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count[slice] <= '0;
        credit_available[slice] <= 1'b0;
        credits_seen[slice] <= 1'b0;
      end else begin
        credit_count[slice] <= credit_next[slice];
        credit_available[slice] <= credit_next[slice] != 3'd0;
        credits_seen[slice] <= credits_seen[slice] || (credit_next[slice] == 3'(SLICE_CREDITS));
      end
    end

    // dispatch register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        dispatch_valid[slice] <= 1'b0;
      end else begin
        dispatch_valid[slice] <= send[slice];
      end
    end

    qpc_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (send[slice]),
      .test_enable (test_enable),
      .gated_clk   (data_clock[slice])
    );

    always_ff @(posedge data_clock[slice]) begin
      data <= head_data;
    end

    assign dispatch_data[slice] = data;
  end

  // every slice has returned its full credit once since reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_ready <= 1'b0;
    end else begin
      credits_ready <= &credits_seen;
    end
  end

endmodule
