module qpc_slice_input_fifo #(
  parameter int WIDTH = 115,
  parameter int DEPTH = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS:0]   fill;
  logic [POINTER_BITS:0]   fill_next;
  logic                    empty;
  logic                    write;
  logic                    read;
  logic [WIDTH-1:0]        entry_data [DEPTH];
  logic [WIDTH-1:0]        head_entry;

  // the pointer never passes the last entry, so the select needs no case beyond it
  always_comb begin
    head_entry = entry_data[0];
    for (int entry = 1; entry < DEPTH; entry++) begin
      if (read_pointer == POINTER_BITS'(entry)) begin
        head_entry = entry_data[entry];
      end
    end
  end

  assign fill_next = fill + (POINTER_BITS + 1)'(write) - (POINTER_BITS + 1)'(read);

  // an empty queue passes the port register straight to issue, steered by a flop because it selects the bank read address
  assign head_valid = empty ? push_valid : 1'b1;
  assign head_data = empty ? push_data : head_entry;
  assign write = push_valid & ~(empty & pop);
  assign read = pop & ~empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      fill <= '0;
      empty <= 1'b1;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      fill <= fill_next;
      empty <= fill_next == '0;
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clock;
    logic [WIDTH-1:0] stored;

    qpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write & (write_pointer == POINTER_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= push_data;
    end

    assign entry_data[entry] = stored;
  end

endmodule
