--- a/tb/qpc_tb.sv
+++ b/tb/qpc_tb.sv
@@ -49,6 +49,38 @@
     .ring_out(ring_out)
   );
 
+  // a slice of its own for the event credit check, with scan tied off and the ring idle
+  logic credit_rst_n;
+  logic credit_ring_rst_n;
+  logic credit_evt_valid;
+  logic [127:0] credit_evt_data;
+  logic credit_evt_credit;
+  logic credit_res_valid;
+  logic [127:0] credit_res_data;
+  logic credit_res_credit;
+  logic credit_ring_out;
+  logic [7:0] credit_scan_out;
+
+  qpc_slice u_credit_slice (
+    .clk(clk),
+    .rst_n(credit_rst_n),
+    .ring_clk(ring_clk),
+    .ring_rst_n(credit_ring_rst_n),
+    .ring_in(1'b0),
+    .ring_op(RING_IDLE),
+    .ring_out(credit_ring_out),
+    .scan_en(1'b0),
+    .test_mode(1'b0),
+    .scan_in(8'd0),
+    .scan_out(credit_scan_out),
+    .evt_valid(credit_evt_valid),
+    .evt_data(credit_evt_data),
+    .evt_credit(credit_evt_credit),
+    .res_valid(credit_res_valid),
+    .res_data(credit_res_data),
+    .res_credit(credit_res_credit)
+  );
+
   // run control
   string test_name;
   int seed;
@@ -2432,6 +2464,272 @@
     check_counters("random end");
   endtask
 
+  // event credits of u_credit_slice
+  // Its sender spends each credit on the edge after the pulse arrives, from the first initial credit on, so that
+  // events issue while initial credits are still due. With credit_lag 1 the credit goes out on the edge that
+  // samples evt_credit, with 2 one edge later, as the top's dispatch register takes it.
+  localparam int CREDIT_ROUNDS = 12;
+  localparam int CREDIT_QUIET = 16;
+  localparam int CREDIT_LIMIT = 4000;
+
+  bit credit_check_enable;
+  bit credit_go;
+  bit credit_done;
+  bit credit_sending;
+  int credit_lag;
+  int credit_take_percent;
+  bit credit_port_reset_n;
+  int credit_held;
+  int credit_landing;
+  int credit_initial_sent;
+  int credit_outstanding;
+  longint credit_sent;
+  longint credit_first_credit_cycle;
+  bit credit_first_spent;
+  bit credit_ring_event_due;
+  bit credit_excess_seen;
+  bit credit_result_reported;
+  bit credit_model_clear;
+  string credit_label;
+  logic [23:0] credit_qpns[4];
+  word_t credit_contexts[512];
+  word_t credit_expected[int][$];
+  random_source credit_random;
+
+  function automatic void credit_fail(string message);
+    fail($sformatf("slice credit check, u_credit_slice, cycle %0d, %s: %s", cycle, credit_label, message));
+  endfunction
+
+  // four queue pairs with few receive credits, so that RNR NAKs and MODIFYs of pmtu squash the events behind them
+  function automatic word_t credit_event();
+    logic [23:0] qpn;
+    word_t context_word;
+    logic [23:0] epsn;
+    int choice;
+    qpn = credit_qpns[credit_random.below(4)];
+    context_word = credit_contexts[qpn[10:2]];
+    epsn = context_epsn(context_word);
+    if (context_word[66:64] != STATE_RTS) begin
+      return modify_event(qpn, STATE_RTS, 24'(credit_random.word32()), 3'(credit_random.below(5)));
+    end
+    choice = credit_random.below(100);
+    if (choice < 35) begin
+      return send_event(qpn, epsn, credit_random.chance(60), credit_random.chance(60));
+    end
+    if (choice < 55) begin
+      return write_event(qpn, credit_random.chance(10) ? epsn + 24'd1 : epsn, credit_random.chance(50));
+    end
+    if (choice < 70) begin
+      return read_event(qpn, epsn, 32'(credit_random.below(20000)));
+    end
+    if (choice < 80) begin
+      return post_recv_event(qpn, 16'(credit_random.below(3)));
+    end
+    if (choice < 90) begin
+      return modify_event(qpn, STATE_RTS, epsn, 3'(credit_random.below(5)));
+    end
+    return query_event(qpn);
+  endfunction
+
+  function automatic void credit_accept(word_t event_word);
+    logic [23:0] qpn;
+    word_t context_word;
+    qpn = event_qpn(event_word);
+    context_word = credit_contexts[qpn[10:2]];
+    credit_expected[int'(qpn)].push_back(apply_event(context_word, event_word));
+    credit_contexts[qpn[10:2]] = context_word;
+    credit_outstanding++;
+    credit_sent++;
+  endfunction
+
+  function automatic void credit_check_result(word_t result_word);
+    int key;
+    word_t expected_word;
+    key = int'(result_word[23:0]);
+    if (!credit_expected.exists(key) || credit_expected[key].size() == 0) begin
+      if (!credit_result_reported) begin
+        credit_fail($sformatf("result without an event: %s", show_result(result_word)));
+      end
+      credit_result_reported = 1'b1;
+      return;
+    end
+    expected_word = credit_expected[key].pop_front();
+    credit_outstanding--;
+    if (result_word !== expected_word && !credit_result_reported) begin
+      credit_fail($sformatf("result mismatch\n  got      %s\n  expected %s", show_result(result_word),
+                            show_result(expected_word)));
+      credit_result_reported = 1'b1;
+    end
+  endfunction
+
+  // the top's side of the port: dispatch, event credit count, and a landing FIFO of 4 entries that returns 4
+  // initial result credits and then one for each result taken
+  always @(posedge clk) begin
+    bit spend;
+    bit take;
+    int available;
+    word_t event_word;
+    credit_port_reset_n <= credit_rst_n;
+    if (!credit_port_reset_n) begin
+      if (!credit_model_clear) begin
+        for (int index = 0; index < 512; index++) begin
+          credit_contexts[index] = '0;
+        end
+        credit_expected.delete();
+        credit_model_clear = 1'b1;
+      end
+      credit_held = 0;
+      credit_landing = 0;
+      credit_initial_sent = 0;
+      credit_outstanding = 0;
+      credit_first_credit_cycle = -1;
+      credit_first_spent = 1'b0;
+      credit_evt_valid <= 1'b0;
+      credit_res_credit <= 1'b0;
+    end else begin
+      credit_model_clear = 1'b0;
+      take = credit_landing != 0 && credit_random.chance(credit_take_percent);
+      credit_res_credit <= credit_initial_sent != 4 || take;
+      if (credit_initial_sent != 4) begin
+        credit_initial_sent++;
+      end
+      credit_landing = credit_landing - int'(take) + int'(credit_res_valid);
+      if (credit_landing > 4) begin
+        credit_fail("a result was sent without a result credit");
+      end
+      if (credit_res_valid) begin
+        credit_check_result(credit_res_data);
+      end
+
+      // one credit is kept through a ring reset for the event in the first cycle after it
+      if (credit_evt_credit && credit_first_credit_cycle < 0) begin
+        credit_first_credit_cycle = cycle;
+      end
+      available = credit_held + (credit_lag == 1 ? int'(credit_evt_credit) : 0);
+      spend = credit_sending && available > (credit_ring_rst_n ? 0 : 1);
+      if (credit_ring_event_due) begin
+        credit_ring_event_due = 1'b0;
+        if (!spend) begin
+          credit_fail("no event sent in the first cycle after ring_rst_n rose");
+        end
+      end
+      if (spend && !credit_first_spent) begin
+        credit_first_spent = 1'b1;
+        if (cycle - credit_first_credit_cycle != longint'(credit_lag - 1)) begin
+          credit_fail($sformatf("the first initial credit came at cycle %0d and was not spent on the edge after it",
+                                credit_first_credit_cycle));
+        end
+      end
+      credit_held = credit_held + int'(credit_evt_credit) - int'(spend);
+      if (credit_held > 6 && !credit_excess_seen) begin
+        credit_fail($sformatf("%0d event credits held, more than the slice was given", credit_held));
+        credit_excess_seen = 1'b1;
+      end
+      credit_evt_valid <= spend;
+      if (spend) begin
+        event_word = credit_event();
+        credit_accept(event_word);
+        credit_evt_data <= event_word;
+      end
+    end
+  end
+
+  // traffic from the first credit after a reset, then the count once it has drained
+  task automatic credit_round(string label);
+    longint sent_before;
+    longint last_count;
+    int events;
+    int waited;
+    int quiet;
+    credit_label = label;
+    credit_excess_seen = 1'b0;
+    credit_result_reported = 1'b0;
+    events = 150 + credit_random.below(250);
+    sent_before = credit_sent;
+    last_count = credit_sent;
+    credit_sending = 1'b1;
+    waited = 0;
+    while (credit_sent - sent_before < longint'(events) && waited < CREDIT_LIMIT) begin
+      @(negedge clk);
+      waited = credit_sent == last_count ? waited + 1 : 0;
+      last_count = credit_sent;
+    end
+    credit_sending = 1'b0;
+    if (credit_sent - sent_before < longint'(events)) begin
+      credit_fail($sformatf("%0d of %0d events sent, none for %0d cycles", credit_sent - sent_before, events,
+                            CREDIT_LIMIT));
+    end
+
+    waited = 0;
+    quiet = 0;
+    while (quiet < CREDIT_QUIET && waited < CREDIT_LIMIT) begin
+      @(negedge clk);
+      waited++;
+      quiet = credit_outstanding == 0 && credit_landing == 0 ? quiet + 1 : 0;
+    end
+    if (quiet < CREDIT_QUIET) begin
+      credit_fail($sformatf("%0d results missing %0d cycles after the last event", credit_outstanding, waited));
+    end
+    $display("slice credits, %s: %0d events at lag %0d, %0d event credits held when drained at cycle %0d", label,
+             credit_sent - sent_before, credit_lag, credit_held, cycle);
+    if (credit_held != 6) begin
+      credit_fail($sformatf("%0d event credits held once traffic drained, 6 expected", credit_held));
+    end
+  endtask
+
+  task automatic credit_core_reset();
+    @(negedge clk);
+    credit_rst_n = 1'b0;
+    clk_cycles(8 + credit_random.below(24));
+    credit_rst_n = 1'b1;
+  endtask
+
+  task automatic credit_run();
+    string label;
+    credit_sending = 1'b1;
+    ring_cycles(2);
+    credit_ring_rst_n = 1'b1;
+    clk_cycles(4);
+    credit_rst_n = 1'b1;
+    credit_round("start");
+    for (int round = 0; round < CREDIT_ROUNDS; round++) begin
+      credit_lag = 1 + (round / 3) % 2;
+      credit_take_percent = round % 4 == 3 ? 50 : 100;
+      credit_label = $sformatf("traffic ahead of round %0d", round);
+      credit_sending = 1'b1;
+      clk_cycles(20 + credit_random.below(300));
+      case (round % 3)
+        0: begin
+          label = "rst_n alone in traffic";
+          credit_core_reset();
+        end
+        1: begin
+          label = "ring_rst_n alone in traffic";
+          @(negedge ring_clk);
+          credit_ring_rst_n = 1'b0;
+          ring_cycles(2 + credit_random.below(4));
+          credit_ring_rst_n = 1'b1;
+          credit_ring_event_due = 1'b1;
+        end
+        default: begin
+          // the second reset falls in the release cycles, with events issuing
+          label = "rst_n in traffic, again while initial credits are due";
+          credit_core_reset();
+          wait (credit_first_credit_cycle >= 0);
+          clk_cycles(credit_random.below(8));
+          credit_core_reset();
+        end
+      endcase
+      credit_round($sformatf("round %0d, %s", round, label));
+    end
+  endtask
+
+  initial begin
+    wait (credit_go);
+    credit_run();
+    credit_done = 1'b1;
+  end
+
   initial begin
     // every bench variable is set here, before any clock runs
     failures = 0;
@@ -2515,6 +2813,31 @@
     model_reset_contexts();
     model_flush_results();
     model_clear_counters();
+    credit_check_enable = 1'b0;
+    credit_go = 1'b0;
+    credit_done = 1'b0;
+    credit_sending = 1'b0;
+    credit_lag = 1;
+    credit_take_percent = 100;
+    credit_rst_n = 1'b0;
+    credit_ring_rst_n = 1'b0;
+    credit_port_reset_n = 1'b0;
+    credit_evt_valid = 1'b0;
+    credit_evt_data = '0;
+    credit_res_credit = 1'b0;
+    credit_held = 0;
+    credit_landing = 0;
+    credit_initial_sent = 0;
+    credit_outstanding = 0;
+    credit_sent = 0;
+    credit_first_credit_cycle = -1;
+    credit_first_spent = 1'b0;
+    credit_ring_event_due = 1'b0;
+    credit_excess_seen = 1'b0;
+    credit_result_reported = 1'b0;
+    credit_model_clear = 1'b0;
+    credit_label = "start";
+    credit_qpns = '{24'h00_0010, 24'h00_0014, 24'h00_0208, 24'h00_040c};
 
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
@@ -2528,6 +2851,7 @@
     event_random = new(seed);
     bus_random = new(seed + 1000);
     misc_random = new(seed + 2000);
+    credit_random = new(seed + 3000);
     if (!$value$plusargs("ring_period_ns=%f", ring_period_ns)) begin
       ring_period_ns = 5.0;
     end
@@ -2537,11 +2861,15 @@
     watchdog_ns = 600000.0;
     $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);
 
+    // the slice credit check runs beside the resets run and the random run with resets in it
+    credit_check_enable = test_name == "resets" || (test_name == "random" && seed % 3 == 0);
+
     #3;
     bench_started = 1'b1;
     clk_enable = 1'b1;
     ring_enable = 1'b1;
     reset_all();
+    credit_go = credit_check_enable;
 
     case (test_name)
       "workload": run_workload();
@@ -2557,6 +2885,15 @@
       default: fail($sformatf("unknown run %s", test_name));
     endcase
 
+    if (credit_check_enable) begin
+      for (int waited = 0; waited < 100000 && !credit_done; waited++) begin
+        @(negedge clk);
+      end
+      if (!credit_done) begin
+        credit_fail("the check did not finish");
+      end
+    end
+
     wait_drained(3000);
     $display("accepted %0d events, returned %0d results, %0d bus words, %0.1f ns", accepted_total, results_total,
              bus_words_seen, $realtime);
