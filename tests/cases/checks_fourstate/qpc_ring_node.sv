module qpc_ring_node #(
  parameter int COUNTERS = 5,
  parameter int ENABLES = 1,
  parameter int COUNT_ENABLE_BIT = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [COUNTERS-1:0] count_pulse,
  output logic [ENABLES-1:0]  enable_sync,
  input  logic                ring_clk,
  input  logic                ring_rst_n,
  input  logic [1:0]          ring_op,
  input  logic                ring_in,
  output logic                ring_out
);

  localparam int COUNTER_BITS = 32 * COUNTERS;
  localparam int SEGMENT_BITS = ENABLES + COUNTER_BITS;

  logic [COUNTER_BITS-1:0] counters;
  logic [COUNTER_BITS-1:0] snapshot;
  logic                    request;
  logic                    acknowledge_sync;

  logic [COUNTER_BITS-1:0] shadows;
  logic [ENABLES-1:0]      enables;
  logic [SEGMENT_BITS-1:0] segment;
  logic                    request_sync;
  logic                    acknowledge;

  // enables into clk
  // The enable registers keep their values over a core reset, so their synchronizers take no core reset:
  // from the first clk edge after it they show what the ring domain holds. The ring reset sets every
  // enable to 1, and two clk edges carry that value through.
  for (genvar bit_index = 0; bit_index < ENABLES; bit_index++) begin : g_enable
    qpc_sync_2ff u_enable_sync (
      .clk      (clk),
      .rst_n    (1'b1),
      .data_in  (enables[bit_index]),
      .data_out (enable_sync[bit_index])
    );
  end

  // event counters
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counters[32*index +: 32] <= '0;
      end else if (count_pulse[index] && enable_sync[COUNT_ENABLE_BIT]) begin
        counters[32*index +: 32] <= counters[32*index +: 32] + 32'd1;
      end
    end
  end

  // snapshot and request, clk side
  // the snapshot is loaded only while request and acknowledge are both low, so it is stable
  // from the rise of request until the ring side has copied it and acknowledged
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot <= '0;
      request <= 1'b0;
    end else if (!request && !acknowledge_sync) begin
      snapshot <= counters;
      request <= 1'b1;
    end else if (request && acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  qpc_sync_2ff u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  qpc_sync_2ff u_request_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  // shadow copy, ring side
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      shadows <= '0;
      acknowledge <= 1'b0;
    end else if (request_sync && !acknowledge) begin
      shadows <= snapshot;
      acknowledge <= 1'b1;
    end else if (!request_sync && acknowledge) begin
      acknowledge <= 1'b0;
    end
  end

  // shift segment
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      segment <= '0;
    end else if (ring_op == qpc_pkg::RING_SHIFT) begin
      segment <= {ring_in, segment[SEGMENT_BITS-1:1]};
    end else if (ring_op == qpc_pkg::RING_CAPTURE) begin
      segment <= {shadows, enables};
    end
  end

  // enable registers
  always_ff @(posedge ring_clk) begin
    if (ring_op == qpc_pkg::RING_UPDATE) begin
      enables <= segment[ENABLES-1:0];
    end
  end

  assign ring_out = segment[0];

endmodule
