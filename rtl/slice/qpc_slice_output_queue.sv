module qpc_slice_output_queue
  import qpc_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        commit_valid,
  input  result_t                     commit_result,
  output logic [$clog2(DEPTH+1)-1:0]  fill,
  input  logic                        credit_return,
  output logic                        res_valid,
  output result_t                     res_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [2:0]              credit_count;
  logic                    empty;
  logic                    send;
  logic                    write;
  logic                    read;
  result_t                 entry_data [DEPTH];

  assign empty = fill == '0;

  // a result leaves only against a result credit, which can be spent in the cycle it arrives
  assign send = ((credit_count != 3'd0) | credit_return) & (commit_valid | ~empty);
  assign write = commit_valid & ~(empty & send);
  assign read = send & ~empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      fill <= '0;
      credit_count <= '0;
      res_valid <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fill <= fill + ($clog2(DEPTH+1))'(write) - ($clog2(DEPTH+1))'(read);
      credit_count <= credit_count + 3'(credit_return) - 3'(send);
      res_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      res_data <= empty ? commit_result : entry_data[read_pointer];
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clock;
    result_t stored;

    qpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write & (write_pointer == POINTER_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= commit_result;
    end

    assign entry_data[entry] = stored;
  end

endmodule
