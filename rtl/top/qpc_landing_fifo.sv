module qpc_landing_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         out_valid,
  output logic [127:0] out_data,
  input  logic         out_take,
  output logic         result_credit
);

  localparam int DEPTH = 4;

  logic [127:0]     entries [DEPTH];
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;
  logic [2:0]       initial_sent;
  logic             initial_pending;
  logic [DEPTH-1:0] entry_clock;

  assign out_valid = count != 3'd0;
  assign out_data = entries[read_pointer];

  // entries, written only on a landing result
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [127:0] data;

    qpc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (in_valid && (write_pointer == 2'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clock[entry])
    );

    always_ff @(posedge entry_clock[entry]) begin
      data <= in_data;
    end

    assign entries[entry] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + {1'b0, in_valid};
      read_pointer <= read_pointer + {1'b0, out_take};
      count <= count + {2'd0, in_valid} - {2'd0, out_take};
    end
  end

  // one credit per entry that leaves, after the initial credits
  // the fifo stays empty while the initial credits go out, because no event can
  // reach a slice before every slice has returned its event credits
  assign initial_pending = initial_sent != 3'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initial_sent <= '0;
      result_credit <= 1'b0;
    end else begin
      initial_sent <= initial_sent + {2'd0, initial_pending};
      result_credit <= initial_pending || out_take;
    end
  end

endmodule
