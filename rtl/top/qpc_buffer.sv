module qpc_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         out_valid,
  output logic [127:0] out_data,
  input  logic         out_take,
  output logic         space_next,
  output logic         memory_read_enable,
  output logic [5:0]   memory_read_address,
  input  logic [127:0] memory_read_data,
  output logic         memory_write_enable,
  output logic [5:0]   memory_write_address,
  output logic [127:0] memory_write_data
);

  localparam int ENTRIES = 64;
  localparam int FREE_MARGIN = 4;

  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [6:0] stored;
  logic [6:0] stored_next;
  logic       read_valid;
  logic       out_free;
  logic       read_taken;
  logic       bypass;
  logic       write;
  logic       read;

  // bypass only when nothing is held ahead of the input
  assign out_free = !out_valid || out_take;
  assign read_taken = read_valid && out_free;
  assign bypass = in_valid && out_free && !read_valid && (stored == 7'd0);
  assign write = in_valid && !bypass;
  assign read = (stored != 7'd0) && (!read_valid || read_taken);

  // space for more than the margin after this edge, compared ahead of the
  // adder so that a late take only selects
  assign stored_next = stored + {6'd0, write} - {6'd0, read};

  always_comb begin
    if (write && !read) begin
      space_next = stored < 7'(ENTRIES - FREE_MARGIN - 1);
    end else if (read && !write) begin
      space_next = stored < 7'(ENTRIES - FREE_MARGIN + 1);
    end else begin
      space_next = stored < 7'(ENTRIES - FREE_MARGIN);
    end
  end

  assign memory_read_enable = read;
  assign memory_read_address = read_pointer;
  assign memory_write_enable = write;
  assign memory_write_address = write_pointer;
  assign memory_write_data = in_data;

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      read_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {5'd0, write};
      read_pointer <= read_pointer + {5'd0, read};
      stored <= stored_next;
      read_valid <= read || (read_valid && !read_taken);
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= read_taken || bypass || (out_valid && !out_take);
    end
  end

  always_ff @(posedge clk) begin
    if (read_taken) begin
      out_data <= memory_read_data;
    end else if (bypass) begin
      out_data <= in_data;
    end
  end

endmodule
