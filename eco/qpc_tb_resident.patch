--- a/tb/qpc_tb.sv
+++ b/tb/qpc_tb.sv
@@ -169,6 +169,7 @@
   int watch_count;
   longint watch_first_cycle;
   longint watch_last_cycle;
+  int watch_latency;
   bit reset_seen_since_hold;
 
   // counters and enables as the bench expects them
@@ -390,6 +391,7 @@
         watch_first_cycle = cycle;
       end
       watch_last_cycle = cycle;
+      watch_latency = int'(cycle - accepted_cycle - 1);
       watch_count++;
     end
     latency = int'(cycle - accepted_cycle - 1);
@@ -2151,6 +2153,41 @@
              replay_low[slice] - replays_before);
   endtask
 
+  // back-to-back WRITEs in sequence, which take window entries 0 up to count - 1 of an empty window
+  task automatic send_fillers(logic [23:0] qpn, int count);
+    for (int index = 0; index < count; index++) begin
+      send_tracked(write_event(qpn, 24'd0, 1'b0), 0);
+    end
+  endtask
+
+  // a non-resident event on the index of a resident queue pair, watched at the result port
+  task automatic send_non_resident(logic [23:0] qpn, int kind);
+    logic [23:0] non_resident_qpn;
+    non_resident_qpn = qpn | 24'h00_0800;
+    case (kind % 5)
+      0: send(query_event(non_resident_qpn));
+      1: send(write_event(non_resident_qpn, 24'h00_0900, 1'b1));
+      2: send(send_event(non_resident_qpn, 24'h00_0900, 1'b1, 1'b1));
+      3: send(read_event(non_resident_qpn, 24'h00_0900, 32'd4096));
+      default: send(modify_event(non_resident_qpn, STATE_RTS, 24'h00_0900, 3'd2));
+    endcase
+    expect_outcome(non_resident_qpn, STATUS_NOT_RESIDENT, 24'd0);
+    watch_qpn = non_resident_qpn;
+    watch_count = 0;
+    watch_active = 1'b1;
+  endtask
+
+  // The non-resident event is never squashed and nothing holds the results of its slice, so its result leaves
+  // 12 cycles after it was accepted, whatever happens to the resident events around it.
+  task automatic non_resident_result(string name, int slice, int entry);
+    wait_drained(500);
+    watch_active = 1'b0;
+    if (watch_count != 1 || watch_latency != 12) begin
+      fail($sformatf("%s, entry %0d: slice %0d returned %0d results of non-resident qpn %06h, the last with latency %0d, one with 12 expected",
+                     name, entry, slice, watch_count, watch_qpn, watch_latency));
+    end
+  endtask
+
   task automatic run_model_cases();
     logic [23:0] rnr_qpn;
     logic [23:0] copy_qpn;
@@ -2167,6 +2204,7 @@
     string name;
     string scenario;
     int stalled;
+    int entries;
 
     for (int slice = 0; slice < 4; slice++) begin
       rnr_qpn = 24'(4 + slice);
@@ -2315,6 +2353,67 @@
         expect_outcome(alias_qpn, STATUS_RNR_NAK, 24'h00_0900);
         case_end(name, slice, 1, 1, 1, 1);
       end
+
+      // A non-resident event that issues directly behind a resident event of the same index takes no copy from
+      // it and is not checked against its version, so a bump there squashes nothing. Only the resident event
+      // behind them is matched, two places back, and reads the final copy from the window.
+      // Each window entry has its own match term, so back-to-back WRITEs of another queue pair ahead of the case
+      // place the event that the non-resident event follows in every entry that a full-rate stream cycles
+      // through. The placements of one case share its counter check, because a ring capture is far longer than
+      // the case itself.
+      entries = 6;
+      name = "non-resident behind a version bump";
+      for (int gap = 0; gap < 5; gap++) begin
+        for (int fillers = 0; fillers < (gap == 0 ? entries : 1); fillers++) begin
+          case_start(name, slice, $sformatf("%0d WRITEs of another queue pair, SEND P without receive credit in cycle 0 and entry %0d, a non-resident event with the same index in cycle %0d, QUERY P behind it", fillers, fillers, gap + 1));
+          send_fillers(filler_qpn, fillers);
+          send(send_event(alias_qpn, 24'h00_0900, 1'b1, 1'b1));
+          pause(gap);
+          send_non_resident(alias_qpn, gap + fillers);
+          send(query_event(alias_qpn));
+          expect_outcome(alias_qpn, STATUS_RNR_NAK, 24'h00_0900);
+          expect_outcome(alias_qpn, STATUS_ACK, 24'h00_0900);
+          non_resident_result(name, slice, fillers);
+        end
+        case_end(name, slice, 0, 0, 0, 0);
+      end
+
+      // the squash of the SEND P+1 takes the QUERY with it, but never the non-resident event between them
+      name = "non-resident behind a squashed event";
+      for (int fillers = 0; fillers < entries; fillers++) begin
+        case_start(name, slice, $sformatf("%0d WRITEs of another queue pair, SEND P and SEND P+1 without receive credit, SEND P+1 in entry %0d, a non-resident event with the same index, QUERY P, each directly behind the last", fillers, (fillers + 1) % entries));
+        send_fillers(filler_qpn, fillers);
+        send(send_event(alias_qpn, 24'h00_0900, 1'b1, 1'b1));
+        send(send_event(alias_qpn, 24'h00_0901, 1'b1, 1'b1));
+        send_non_resident(alias_qpn, slice + fillers);
+        send(query_event(alias_qpn));
+        expect_outcome(alias_qpn, STATUS_RNR_NAK, 24'h00_0900);
+        expect_outcome(alias_qpn, STATUS_NAK_SEQ, 24'h00_0900);
+        expect_outcome(alias_qpn, STATUS_ACK, 24'h00_0900);
+        non_resident_result(name, slice, (fillers + 1) % entries);
+      end
+      case_end(name, slice, entries, entries, 2 * entries, 2 * entries);
+
+      // a READ 1 to 4 cycles behind a MODIFY of pmtu bumps its version in C3, and from 5 cycles on it does not
+      name = "non-resident behind a recounted READ";
+      for (int gap = 0; gap < 5; gap++) begin
+        for (int fillers = 0; fillers < (gap == 0 ? entries : 1); fillers++) begin
+          epsn = 24'h00_5000 + 24'(gap * 16 + fillers * 128);
+          send(modify_event(alias_qpn, STATE_RTS, 24'h00_0900, 3'd0));
+          case_start(name, slice, $sformatf("%0d WRITEs of another queue pair, MODIFY to pmtu 2 in cycle 0, READ of 4096 bytes at P in cycle %0d and entry %0d, then a non-resident event with the same index and WRITE P+4 directly behind", fillers, gap + 1, (fillers + 1) % entries));
+          send_fillers(filler_qpn, fillers);
+          send(modify_event(alias_qpn, STATE_RTS, epsn, 3'd2));
+          pause(gap);
+          send(read_event(alias_qpn, epsn, 32'd4096));
+          send_non_resident(alias_qpn, gap + fillers + 1);
+          send(write_event(alias_qpn, epsn + 24'd4, 1'b1));
+          expect_outcome(alias_qpn, STATUS_ACK, epsn);
+          expect_outcome(alias_qpn, STATUS_ACK, epsn + 24'd4);
+          expect_outcome(alias_qpn, STATUS_ACK, epsn + 24'd5);
+          non_resident_result(name, slice, (fillers + 1) % entries);
+        end
+        case_end(name, slice, 0, 0, 0, 0);
+      end
     end
 
     // every output queue filled behind a full result buffer, then drained
