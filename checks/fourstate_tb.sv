`timescale 1ns/1ps

module fourstate_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;
  logic         evt_valid = 1'b0;
  logic [127:0] evt_data = '0;
  logic         evt_ready;
  logic         res_valid;
  logic [127:0] res_data;
  logic         res_ready = 1'b1;
  logic         bus_in_valid = 1'bx;
  logic [575:0] bus_in_data = 'x;
  logic         bus_out_valid;
  logic [575:0] bus_out_data;
  logic         ring_in = 1'b0;
  logic [1:0]   ring_op = 2'd0;
  logic         ring_out;

  qpc_top dut (.*);

  always #0.588 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;
  always #5.0 scan_clk = ~scan_clk;

  // checks on every falling clk edge once each output is due
  logic core_checked = 1'b0;
  logic ring_checked = 1'b0;
  int   bus_cycles = 0;
  int   unknown_count = 0;
  int   checked_cycles = 0;
  int   results = 0;

  task automatic flag(input string name);
    unknown_count++;
    if (unknown_count <= 10) begin
      $display("FAIL %s unknown at %t", name, $realtime);
    end
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      checked_cycles++;
      if ($isunknown(evt_ready)) flag("evt_ready");
      if ($isunknown(res_valid)) flag("res_valid");
      if ($isunknown(scan_out)) flag("scan_out");
    end
    if (ring_checked && $isunknown(ring_out)) flag("ring_out");
    if (bus_cycles >= 2 && $isunknown(bus_out_valid)) flag("bus_out_valid");
    if (!$isunknown(bus_in_valid)) bus_cycles++;
  end

  always @(posedge clk) begin
    if (res_valid === 1'b1 && res_ready) results++;
  end

  task automatic send(input logic [3:0] opcode, input logic [23:0] qpn, input logic [23:0] psn,
                      input logic [127:88] upper);
    evt_data <= {upper, 32'd0, psn, qpn, 2'b00, 2'b11, opcode};
    evt_valid <= 1'b1;
    do @(posedge clk); while (evt_ready !== 1'b1);
    evt_valid <= 1'b0;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // both resets asserted together, bus input still unknown
    repeat (2) @(posedge clk);
    rst_n <= 1'b0;
    ring_rst_n <= 1'b0;
    repeat (8) @(posedge ring_clk);
    @(posedge clk);
    rst_n <= 1'b1;
    bus_in_valid <= 1'b0;
    bus_in_data <= '0;
    @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    core_checked <= 1'b1;
    ring_checked <= 1'b1;

    // traffic once the slices have swept their contexts
    fork
      begin
        for (int qpn = 0; qpn < 8; qpn++) begin
          send(4'd4, 24'(qpn), 24'd100, {18'd0, 3'd0, 3'd3, 16'd0});
          send(4'd3, 24'(qpn), 24'd0, {18'd0, 3'd0, 3'd0, 16'd4});
          send(4'd0, 24'(qpn), 24'd100, '0);
          send(4'd2, 24'(qpn), 24'd101, '0);
        end
        send(4'd0, 24'h80_0001, 24'd0, '0);
      end
      begin
        repeat (40) @(posedge clk);
        bus_in_valid <= 1'b1;
        bus_in_data <= {18{32'h5a5a_0f0f}};
        repeat (3) @(posedge clk);
        bus_in_valid <= 1'b0;
      end
      begin
        // ring: idle after its reset, then a capture and some shifts
        repeat (20) @(posedge ring_clk);
        ring_op <= 2'd2;
        @(posedge ring_clk);
        ring_op <= 2'd1;
        repeat (40) @(posedge ring_clk);
        ring_op <= 2'd0;
      end
    join
    repeat (100) @(posedge clk);

    if (checked_cycles < 300 || results == 0) begin
      $display("FAIL only %0d cycles checked and %0d results returned", checked_cycles, results);
      $error("four-state check too short");
    end else if (unknown_count != 0) begin
      $display("FAIL %0d unknown control outputs in %0d cycles after reset", unknown_count, checked_cycles);
      $error("unknown control output");
    end else begin
      $display("PASS no unknown control output in %0d cycles after reset, %0d results returned", checked_cycles, results);
    end
    $finish;
  end

  initial begin
    #20us;
    $display("FAIL watchdog at %t, %0d results returned", $realtime, results);
    $error("watchdog");
    $finish;
  end

endmodule
