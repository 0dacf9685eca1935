`timescale 1ns/1ps

module scan_shift_tb;

  logic scan_clock = 1'b0;
  logic [`CHAINS-1:0] scan_in = '0;
  logic [`CHAINS-1:0] scan_out;

  always #5 scan_clock = ~scan_clock;

`ifdef TOP_LEVEL
  qpc_top dut (
    .clk           (1'b0),
    .rst_n         (1'b1),
    .ring_clk      (1'b0),
    .ring_rst_n    (1'b1),
    .scan_clk      (scan_clock),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .evt_valid     (1'b0),
    .evt_data      (128'd0),
    .evt_ready     (),
    .res_valid     (),
    .res_data      (),
    .res_ready     (1'b0),
    .bus_in_valid  (1'b0),
    .bus_in_data   (576'd0),
    .bus_out_valid (),
    .bus_out_data  (),
    .ring_in       (1'b0),
    .ring_op       (2'd0),
    .ring_out      ()
  );
`else
  qpc_slice dut (
    .clk        (scan_clock),
    .ring_clk   (scan_clock),
    .rst_n      (1'b1),
    .ring_rst_n (1'b1),
    .ring_in    (1'b0),
    .ring_op    (2'd0),
    .ring_out   (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .evt_valid  (1'b0),
    .evt_data   (128'd0),
    .evt_credit (),
    .res_valid  (),
    .res_data   (),
    .res_credit (1'b0)
  );
`endif

  integer length [`CHAINS];
  integer inversions [`CHAINS];
  integer compared [`CHAINS];
  integer mismatches [`CHAINS];
  logic [`CHAINS-1:0] driven [0:8191];

  integer file;
  integer chain;
  integer cycle;
  integer longest;
  integer seed;
  integer failed;
  reg [8*256-1:0] chains_path;
  logic expected;

  initial begin
    if (!$value$plusargs("chains=%s", chains_path)) begin
      $display("FAIL no +chains=FILE given");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    file = $fopen(chains_path, "r");
    if (file == 0) begin
      $display("FAIL chain file %0s not readable", chains_path);
      $finish;
    end
    longest = 0;
    for (chain = 0; chain < `CHAINS; chain++) begin
      if ($fscanf(file, "%d %d\n", length[chain], inversions[chain]) != 2) begin
        $display("FAIL chain file ends before chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    $fclose(file);

    // a random pattern as long as the longest chain, then as many cycles again to flush it out
    for (cycle = 0; cycle < 2 * longest + 8; cycle++) begin
      @(negedge scan_clock);
      for (chain = 0; chain < `CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = driven[cycle - length[chain]][chain] ^ inversions[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              $display("FAIL scan_out[%0d] is %b in cycle %0d, %b expected", chain, scan_out[chain], cycle, expected);
            end
            mismatches[chain]++;
          end
        end
      end
      for (chain = 0; chain < `CHAINS; chain++) begin
        driven[cycle][chain] = $random(seed);
      end
      scan_in = driven[cycle];
    end

    failed = 0;
    for (chain = 0; chain < `CHAINS; chain++) begin
      if (mismatches[chain] != 0 || compared[chain] < length[chain]) begin
        failed++;
        $display("FAIL chain %0d: %0d flops, %0d inversions, %0d of %0d bits wrong", chain, length[chain],
                 inversions[chain], mismatches[chain], compared[chain]);
      end else begin
        $display("PASS chain %0d: %0d flops, %0s, %0d bits shifted through", chain, length[chain],
                 inversions[chain][0] ? "inverting" : "not inverting", compared[chain]);
      end
    end
    if (failed != 0) begin
      $display("FAIL %0d of %0d chains", failed, `CHAINS);
    end else begin
      $display("SHIFT PASS");
    end
    $finish;
  end

endmodule
