module qpc_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]  scan_out,
  input  logic         evt_valid,
  input  logic [127:0] evt_data,
  output logic         evt_ready,
  output logic         res_valid,
  output logic [127:0] res_data,
  input  logic         res_ready,
  input  logic         bus_in_valid,
  input  logic [575:0] bus_in_data,
  output logic         bus_out_valid,
  output logic [575:0] bus_out_data,
  input  logic         ring_in,
  input  logic [1:0]   ring_op,
  output logic         ring_out
);

  // group 0 is the top, group n+1 is u_slicen
  localparam int GROUPS = 5;

  // twelve delay cells make a step of about 0.5 ns at FF and 1.1 ns at SS, so four steps
  // stay under half the shift period while each step keeps 400 ps with tree skew at FF
  localparam int SHIFT_STEP_STAGES = 12;

  logic               shift_mode;
  logic [GROUPS-1:0]  shift_clock;
  logic [GROUPS-1:0]  core_clock;
  logic [GROUPS-1:0]  ring_clock;

  logic               reset_sync_n;
  logic               reset_stage_n;
  logic               reset_n;
  logic [3:0]         slice_reset_n;
  logic               ring_reset_sync_n;
  logic               ring_reset_stage_n;
  logic               ring_reset_n;
  logic [3:0]         slice_ring_reset_n;

  logic               event_in_valid;
  logic [127:0]       event_in_data;
  logic               event_ready;
  logic               event_space_next;
  logic               head_valid;
  logic [127:0]       head_data;
  logic               head_take;
  logic               credits_ready;
  logic [3:0]         dispatch_valid;
  logic [127:0]       dispatch_data [4];
  logic [3:0]         event_credit;

  logic [3:0]         slice_result_valid;
  logic [127:0]       slice_result_data [4];
  logic [3:0]         result_credit;
  logic [3:0]         lane_valid;
  logic [127:0]       lane_data [4];
  logic [3:0]         lane_take;
  logic               merge_valid;
  logic [127:0]       merge_data;
  logic               result_space_next;
  logic               result_out_valid;
  logic               result_take;
  logic               result_returned;

  logic               bus_middle_valid;
  logic [575:0]       bus_middle_data;

  // bit 1 (count_enable) is used inside the node
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]         enable_sync;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               ring_in_stage1;
  logic               ring_in_stage2;
  logic [1:0]         ring_op_stage1;
  logic [1:0]         ring_op_stage2;
  logic [4:0]         ring_chain;

  logic               event_read_enable;
  logic [5:0]         event_read_address;
  logic [127:0]       event_read_data;
  logic               event_write_enable;
  logic [5:0]         event_write_address;
  logic [127:0]       event_write_data;
  logic               result_read_enable;
  logic [5:0]         result_read_address;
  logic [127:0]       result_read_data;
  logic               result_write_enable;
  logic [5:0]         result_write_address;
  logic [127:0]       result_write_data;

  // shift clock stagger, one step per group
  assign shift_mode = test_mode & scan_en;
  assign shift_clock[0] = scan_clk;

  for (genvar group = 1; group < GROUPS; group++) begin : g_shift_delay
    qpc_delay_line #(
      .STAGES (SHIFT_STEP_STAGES)
    ) u_delay (
      .delay_in  (shift_clock[group-1]),
      .delay_out (shift_clock[group])
    );
  end

  // clock selection per group
  // in both test modes the ring flops take the core clock of their group
  for (genvar group = 0; group < GROUPS; group++) begin : g_clock
    qpc_clock_mux u_core_clock_mux (
      .clk_0   (clk),
      .clk_1   (shift_clock[group]),
      .select  (shift_mode),
      .clk_out (core_clock[group])
    );

    qpc_clock_mux u_ring_clock_mux (
      .clk_0   (ring_clk),
      .clk_1   (core_clock[group]),
      .select  (test_mode),
      .clk_out (ring_clock[group])
    );
  end

  // reset synchronizers
  qpc_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_reset_sync (
    .clk        (core_clock[0]),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (reset_sync_n)
  );

  qpc_reset_sync u_ring_reset_sync (
    .clk        (ring_clock[0]),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ring_reset_sync_n)
  );

  // reset distribution
  // the top takes two stages and each slice one stage plus its own port register,
  // so every register of a domain leaves reset on the same edge. the slice stages
  // are one register per slice, placed beside its port
  always_ff @(posedge core_clock[0]) begin
    reset_stage_n <= reset_sync_n;
    reset_n <= reset_stage_n;
    slice_reset_n <= {4{reset_sync_n}};
  end

  always_ff @(posedge ring_clock[0]) begin
    ring_reset_stage_n <= ring_reset_sync_n;
    ring_reset_n <= ring_reset_stage_n;
    slice_ring_reset_n <= {4{ring_reset_sync_n}};
  end

  // event input register
  // the synchronized reset changes only on a clk edge, so the gate closes the port on an edge
  assign evt_ready = event_ready & reset_sync_n;

  always_ff @(posedge core_clock[0]) begin
    if (!reset_n) begin
      event_in_valid <= 1'b0;
    end else begin
      event_in_valid <= evt_valid & evt_ready;
    end
  end

  always_ff @(posedge core_clock[0]) begin
    event_in_data <= evt_data;
  end

  always_ff @(posedge core_clock[0]) begin
    if (!reset_n) begin
      event_ready <= 1'b0;
    end else begin
      event_ready <= event_space_next & enable_sync[0] & credits_ready;
    end
  end

  // event buffer
  qpc_buffer u_event_buffer (
    .clk                  (core_clock[0]),
    .rst_n                (reset_n),
    .in_valid             (event_in_valid),
    .in_data              (event_in_data),
    .out_valid            (head_valid),
    .out_data             (head_data),
    .out_take             (head_take),
    .space_next           (event_space_next),
    .memory_read_enable   (event_read_enable),
    .memory_read_address  (event_read_address),
    .memory_read_data     (event_read_data),
    .memory_write_enable  (event_write_enable),
    .memory_write_address (event_write_address),
    .memory_write_data    (event_write_data)
  );

  qpc_ram_64x64 u_evt_buf_lo (
    .clk           (core_clock[0]),
    .read_enable   (event_read_enable),
    .read_address  (event_read_address),
    .read_data     (event_read_data[63:0]),
    .write_enable  (event_write_enable),
    .write_address (event_write_address),
    .write_data    (event_write_data[63:0])
  );

  qpc_ram_64x64 u_evt_buf_hi (
    .clk           (core_clock[0]),
    .read_enable   (event_read_enable),
    .read_address  (event_read_address),
    .read_data     (event_read_data[127:64]),
    .write_enable  (event_write_enable),
    .write_address (event_write_address),
    .write_data    (event_write_data[127:64])
  );

  // dispatch
  qpc_dispatch u_dispatch (
    .clk            (core_clock[0]),
    .rst_n          (reset_n),
    .test_enable    (scan_en),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_take      (head_take),
    .event_credit   (event_credit),
    .dispatch_valid (dispatch_valid),
    .dispatch_data  (dispatch_data),
    .credits_ready  (credits_ready)
  );

  // slices
  // Scan chains are stitched after synthesis. Chain k of slice N enters at scan_in[8N + 8 + k], the port
  // that the stitched chain starts from, so in RTL the slice's chains carry the shift data that the
  // chip's scan inputs bring; the slice scan outputs are left open here.
  /* verilator lint_off PINCONNECTEMPTY */
  qpc_slice u_slice0 (
    .clk        (core_clock[1]),
    .rst_n      (slice_reset_n[0]),
    .ring_clk   (ring_clock[1]),
    .ring_rst_n (slice_ring_reset_n[0]),
    .ring_in    (ring_chain[0]),
    .ring_op    (ring_op_stage1),
    .ring_out   (ring_chain[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:8]),
    .scan_out   (),
    .evt_valid  (dispatch_valid[0]),
    .evt_data   (dispatch_data[0]),
    .evt_credit (event_credit[0]),
    .res_valid  (slice_result_valid[0]),
    .res_data   (slice_result_data[0]),
    .res_credit (result_credit[0])
  );

  qpc_slice u_slice1 (
    .clk        (core_clock[2]),
    .rst_n      (slice_reset_n[1]),
    .ring_clk   (ring_clock[2]),
    .ring_rst_n (slice_ring_reset_n[1]),
    .ring_in    (ring_chain[1]),
    .ring_op    (ring_op_stage1),
    .ring_out   (ring_chain[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[23:16]),
    .scan_out   (),
    .evt_valid  (dispatch_valid[1]),
    .evt_data   (dispatch_data[1]),
    .evt_credit (event_credit[1]),
    .res_valid  (slice_result_valid[1]),
    .res_data   (slice_result_data[1]),
    .res_credit (result_credit[1])
  );

  qpc_slice u_slice2 (
    .clk        (core_clock[3]),
    .rst_n      (slice_reset_n[2]),
    .ring_clk   (ring_clock[3]),
    .ring_rst_n (slice_ring_reset_n[2]),
    .ring_in    (ring_chain[2]),
    .ring_op    (ring_op_stage1),
    .ring_out   (ring_chain[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[31:24]),
    .scan_out   (),
    .evt_valid  (dispatch_valid[2]),
    .evt_data   (dispatch_data[2]),
    .evt_credit (event_credit[2]),
    .res_valid  (slice_result_valid[2]),
    .res_data   (slice_result_data[2]),
    .res_credit (result_credit[2])
  );

  qpc_slice u_slice3 (
    .clk        (core_clock[4]),
    .rst_n      (slice_reset_n[3]),
    .ring_clk   (ring_clock[4]),
    .ring_rst_n (slice_ring_reset_n[3]),
    .ring_in    (ring_chain[3]),
    .ring_op    (ring_op_stage1),
    .ring_out   (ring_chain[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[39:32]),
    .scan_out   (),
    .evt_valid  (dispatch_valid[3]),
    .evt_data   (dispatch_data[3]),
    .evt_credit (event_credit[3]),
    .res_valid  (slice_result_valid[3]),
    .res_data   (slice_result_data[3]),
    .res_credit (result_credit[3])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // landing fifos
  for (genvar slice = 0; slice < 4; slice++) begin : g_landing
    qpc_landing_fifo u_landing_fifo (
      .clk           (core_clock[0]),
      .rst_n         (reset_n),
      .test_enable   (scan_en),
      .in_valid      (slice_result_valid[slice]),
      .in_data       (slice_result_data[slice]),
      .out_valid     (lane_valid[slice]),
      .out_data      (lane_data[slice]),
      .out_take      (lane_take[slice]),
      .result_credit (result_credit[slice])
    );
  end

  // merge
  qpc_merge u_merge (
    .clk         (core_clock[0]),
    .rst_n       (reset_n),
    .lane_valid  (lane_valid),
    .lane_data   (lane_data),
    .lane_take   (lane_take),
    .space_next  (result_space_next),
    .merge_valid (merge_valid),
    .merge_data  (merge_data)
  );

  // result buffer and output register
  assign res_valid = result_out_valid & reset_sync_n;
  assign result_take = res_valid & res_ready;

  qpc_buffer u_result_buffer (
    .clk                  (core_clock[0]),
    .rst_n                (reset_n),
    .in_valid             (merge_valid),
    .in_data              (merge_data),
    .out_valid            (result_out_valid),
    .out_data             (res_data),
    .out_take             (result_take),
    .space_next           (result_space_next),
    .memory_read_enable   (result_read_enable),
    .memory_read_address  (result_read_address),
    .memory_read_data     (result_read_data),
    .memory_write_enable  (result_write_enable),
    .memory_write_address (result_write_address),
    .memory_write_data    (result_write_data)
  );

  qpc_ram_64x64 u_res_buf_lo (
    .clk           (core_clock[0]),
    .read_enable   (result_read_enable),
    .read_address  (result_read_address),
    .read_data     (result_read_data[63:0]),
    .write_enable  (result_write_enable),
    .write_address (result_write_address),
    .write_data    (result_write_data[63:0])
  );

  qpc_ram_64x64 u_res_buf_hi (
    .clk           (core_clock[0]),
    .read_enable   (result_read_enable),
    .read_address  (result_read_address),
    .read_data     (result_read_data[127:64]),
    .write_enable  (result_write_enable),
    .write_address (result_write_address),
    .write_data    (result_write_data[127:64])
  );

  // payload bus, stage 1 at the south edge and stage 2 at the north edge
  qpc_bus_stage u_bus_stage1 (
    .clk         (core_clock[0]),
    .test_enable (scan_en),
    .in_valid    (bus_in_valid),
    .in_data     (bus_in_data),
    .out_valid   (bus_middle_valid),
    .out_data    (bus_middle_data)
  );

  qpc_bus_stage u_bus_stage2 (
    .clk         (core_clock[0]),
    .test_enable (scan_en),
    .in_valid    (bus_middle_valid),
    .in_data     (bus_middle_data),
    .out_valid   (bus_out_valid),
    .out_data    (bus_out_data)
  );

  // ring ports
  always_ff @(posedge ring_clock[0]) begin
    if (!ring_reset_n) begin
      ring_in_stage1 <= 1'b0;
      ring_in_stage2 <= 1'b0;
      ring_op_stage1 <= qpc_pkg::RING_IDLE;
      ring_op_stage2 <= qpc_pkg::RING_IDLE;
      ring_out <= 1'b0;
    end else begin
      ring_in_stage1 <= ring_in;
      ring_in_stage2 <= ring_in_stage1;
      ring_op_stage1 <= ring_op;
      ring_op_stage2 <= ring_op_stage1;
      ring_out <= ring_chain[4];
    end
  end

  // top ring node
  always_ff @(posedge core_clock[0]) begin
    if (!reset_n) begin
      result_returned <= 1'b0;
    end else begin
      result_returned <= result_take;
    end
  end

  qpc_ring_node #(
    .COUNTERS         (4),
    .ENABLES          (2),
    .COUNT_ENABLE_BIT (1)
  ) u_ring_node (
    .clk         (core_clock[0]),
    .rst_n       (reset_n),
    .count_pulse ({bus_out_valid, !evt_ready, result_returned, event_in_valid}),
    .enable_sync (enable_sync),
    .ring_clk    (ring_clock[0]),
    .ring_rst_n  (ring_reset_n),
    .ring_op     (ring_op_stage2),
    .ring_in     (ring_in_stage2),
    .ring_out    (ring_chain[0])
  );

  // scan is inserted after synthesis
  assign scan_out = '0;

endmodule
