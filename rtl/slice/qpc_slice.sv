module qpc_slice
  import qpc_pkg::*;
#(
  parameter int WINDOW_DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in,
  input  logic [1:0]   ring_op,
  output logic         ring_out,
  input  logic         scan_en,
  // scan is stitched after placement, and no slice logic depends on the test mode
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  input  logic         evt_valid,
  // bits [127:110] and [7:6] of a descriptor are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] evt_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         evt_credit,
  output logic         res_valid,
  output logic [127:0] res_data,
  input  logic         res_credit
);

  localparam int INPUT_DEPTH = 6;
  localparam int QUEUE_DEPTH = 8;
  localparam int FILL_BITS = $clog2(QUEUE_DEPTH + 1);

  logic                 reset_n;
  logic                 ring_reset_n;
  logic [1:0]           ring_op_port;

  logic                 port_valid;
  logic [107:0]         port_descriptor;
  logic                 credit_port;
  logic [6:0]           sequence_index;

  logic                 head_valid;
  logic [114:0]         head_data;
  logic                 new_accept;

  logic                 sweep_active;
  logic [6:0]           sweep_row;
  logic                 credit_release;

  logic                 log_read_enable;
  logic [6:0]           log_read_address;
  // the log keeps a 108-bit descriptor and its top bits are written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]         log_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [3:0]           bank_read_enable;
  logic [6:0]           bank_read_address;
  logic [3:0][127:0]    bank_read_data;
  logic [3:0][93:0]     bank_context;
  logic [3:0]           bank_write_enable;
  logic [6:0]           bank_write_address;
  logic [127:0]         bank_write_data;

  logic [FILL_BITS-1:0] queue_fill;
  logic                 commit_valid;
  result_t              commit_result;
  result_t              result_port;
  logic                 squash_pulse;
  logic                 replay_pulse;
  logic [4:0]           count_pulse;

  // port registers
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_op_port <= RING_IDLE;
    end else begin
      ring_op_port <= ring_op;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
      credit_port <= 1'b0;
    end else begin
      port_valid <= evt_valid;
      credit_port <= res_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (evt_valid) begin
      port_descriptor <= {evt_data[109:8], evt_data[5:0]};
    end
  end

  // replay log, indexed by the slice sequence number
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sequence_index <= '0;
    end else if (port_valid) begin
      sequence_index <= sequence_index + 7'd1;
    end
  end

  qpc_slice_input_fifo #(
    .WIDTH (115),
    .DEPTH (INPUT_DEPTH)
  ) u_input_fifo (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .push_valid (port_valid),
    .push_data  ({sequence_index, port_descriptor}),
    .head_valid (head_valid),
    .head_data  (head_data),
    .pop        (new_accept)
  );

  qpc_slice_reset_sweep #(
    .CREDITS (INPUT_DEPTH)
  ) u_reset_sweep (
    .clk            (clk),
    .rst_n          (reset_n),
    .event_waiting  (head_valid),
    .sweep_active   (sweep_active),
    .sweep_row      (sweep_row),
    .credit_release (credit_release)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_context
    assign bank_context[bank] = bank_read_data[bank][93:0];
  end

  qpc_slice_pipeline #(
    .WINDOW_DEPTH (WINDOW_DEPTH),
    .QUEUE_DEPTH  (QUEUE_DEPTH)
  ) u_pipeline (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .sweep_active        (sweep_active),
    .sweep_row           (sweep_row),
    .new_valid           (head_valid),
    .new_descriptor      (head_data[107:0]),
    .new_log_index       (head_data[114:108]),
    .new_accept          (new_accept),
    .log_read_enable     (log_read_enable),
    .log_read_address    (log_read_address),
    .log_read_descriptor (log_read_data[107:0]),
    .bank_read_enable    (bank_read_enable),
    .bank_read_address   (bank_read_address),
    .bank_read_data      (bank_context),
    .bank_write_enable   (bank_write_enable),
    .bank_write_address  (bank_write_address),
    .bank_write_data     (bank_write_data),
    .queue_count         (queue_fill),
    .commit_valid        (commit_valid),
    .commit_result       (commit_result),
    .squash_pulse        (squash_pulse),
    .replay_pulse        (replay_pulse)
  );

  qpc_slice_output_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_output_queue (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .commit_valid  (commit_valid),
    .commit_result (commit_result),
    .fill          (queue_fill),
    .credit_return (credit_port),
    .res_valid     (res_valid),
    .res_data      (result_port)
  );

  assign res_data = result_port;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      evt_credit <= 1'b0;
    end else begin
      evt_credit <= new_accept | credit_release;
    end
  end

  // context banks
  qpc_ram_128x64 u_bank0_lo (
    .clk           (clk),
    .read_enable   (bank_read_enable[0]),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[0][63:0]),
    .write_enable  (bank_write_enable[0]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data[63:0])
  );

  qpc_ram_128x64 u_bank0_hi (
    .clk           (clk),
    .read_enable   (bank_read_enable[0]),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[0][127:64]),
    .write_enable  (bank_write_enable[0]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data[127:64])
  );

  qpc_ram_128x64 u_bank1_lo (
    .clk           (clk),
    .read_enable   (bank_read_enable[1]),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[1][63:0]),
    .write_enable  (bank_write_enable[1]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data[63:0])
  );

  qpc_ram_128x64 u_bank1_hi (
    .clk           (clk),
    .read_enable   (bank_read_enable[1]),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[1][127:64]),
    .write_enable  (bank_write_enable[1]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data[127:64])
  );

  qpc_ram_128x64 u_bank2_lo (
    .clk           (clk),
    .read_enable   (bank_read_enable[2]),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[2][63:0]),
    .write_enable  (bank_write_enable[2]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data[63:0])
  );

  qpc_ram_128x64 u_bank2_hi (
    .clk           (clk),
    .read_enable   (bank_read_enable[2]),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[2][127:64]),
    .write_enable  (bank_write_enable[2]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data[127:64])
  );

  qpc_ram_128x64 u_bank3_lo (
    .clk           (clk),
    .read_enable   (bank_read_enable[3]),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[3][63:0]),
    .write_enable  (bank_write_enable[3]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data[63:0])
  );

  qpc_ram_128x64 u_bank3_hi (
    .clk           (clk),
    .read_enable   (bank_read_enable[3]),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[3][127:64]),
    .write_enable  (bank_write_enable[3]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data[127:64])
  );

  // replay log
  qpc_ram_128x64 u_log_lo (
    .clk           (clk),
    .read_enable   (log_read_enable),
    .read_address  (log_read_address),
    .read_data     (log_read_data[63:0]),
    .write_enable  (port_valid),
    .write_address (sequence_index),
    .write_data    ({20'd0, port_descriptor}[63:0])
  );

  qpc_ram_128x64 u_log_hi (
    .clk           (clk),
    .read_enable   (log_read_enable),
    .read_address  (log_read_address),
    .read_data     (log_read_data[127:64]),
    .write_enable  (port_valid),
    .write_address (sequence_index),
    .write_data    ({20'd0, port_descriptor}[127:64])
  );

  // ring counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_pulse <= '0;
    end else begin
      count_pulse[0] <= commit_valid;
      count_pulse[1] <= squash_pulse;
      count_pulse[2] <= replay_pulse;
      count_pulse[3] <= commit_valid & ((commit_result.status == ST_NAK_SEQ) | (commit_result.status == ST_RNR_NAK));
      count_pulse[4] <= commit_valid & (commit_result.status == ST_DUPLICATE);
    end
  end

  qpc_ring_node #(
    .COUNTERS         (5),
    .ENABLES          (1),
    .COUNT_ENABLE_BIT (0)
  ) u_ring_node (
    .clk         (clk),
    .rst_n       (reset_n),
    .count_pulse (count_pulse),
    // the node gates its own counters with count_enable
    /* verilator lint_off PINCONNECTEMPTY */
    .enable_sync (),
    /* verilator lint_on PINCONNECTEMPTY */
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_reset_n),
    .ring_op     (ring_op_port),
    .ring_in     (ring_in),
    .ring_out    (ring_out)
  );

  assign scan_out = '0;

endmodule
