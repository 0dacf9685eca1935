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
@@ -2151,6 +2153,34 @@
              replay_low[slice] - replays_before);
   endtask
 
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
+  // The non-resident event is never squashed and its slice has no other traffic, so its result leaves 12 cycles
+  // after it was accepted, whatever happens to the resident events around it.
+  task automatic non_resident_end(string name, int slice, int squashes, int replays);
+    case_end(name, slice, squashes, squashes, replays, replays);
+    watch_active = 1'b0;
+    if (watch_count != 1 || watch_latency != 12) begin
+      fail($sformatf("%s: slice %0d returned %0d results of non-resident qpn %06h, the last with latency %0d, one with 12 expected",
+                     name, slice, watch_count, watch_qpn, watch_latency));
+    end
+  endtask
+
   task automatic run_model_cases();
     logic [23:0] rnr_qpn;
     logic [23:0] copy_qpn;
@@ -2315,6 +2345,50 @@
         expect_outcome(alias_qpn, STATUS_RNR_NAK, 24'h00_0900);
         case_end(name, slice, 1, 1, 1, 1);
       end
+
+      // A non-resident event that issues directly behind a resident event of the same index takes no copy from
+      // it and is not checked against its version, so a bump there squashes nothing. Only the resident event
+      // behind them is matched, two places back, and reads the final copy from the window.
+      name = "non-resident behind a version bump";
+      for (int gap = 0; gap < 5; gap++) begin
+        case_start(name, slice, $sformatf("SEND P in cycle 0 without receive credit, a non-resident event with the same index in cycle %0d, QUERY P behind it", gap + 1));
+        send(send_event(alias_qpn, 24'h00_0900, 1'b1, 1'b1));
+        pause(gap);
+        send_non_resident(alias_qpn, gap);
+        send(query_event(alias_qpn));
+        expect_outcome(alias_qpn, STATUS_RNR_NAK, 24'h00_0900);
+        expect_outcome(alias_qpn, STATUS_ACK, 24'h00_0900);
+        non_resident_end(name, slice, 0, 0);
+      end
+
+      // the squash of the SEND P+1 takes the QUERY with it, but never the non-resident event between them
+      name = "non-resident behind a squashed event";
+      case_start(name, slice, "SEND P and SEND P+1 without receive credit, a non-resident event with the same index, QUERY P, each directly behind the last");
+      send(send_event(alias_qpn, 24'h00_0900, 1'b1, 1'b1));
+      send(send_event(alias_qpn, 24'h00_0901, 1'b1, 1'b1));
+      send_non_resident(alias_qpn, slice);
+      send(query_event(alias_qpn));
+      expect_outcome(alias_qpn, STATUS_RNR_NAK, 24'h00_0900);
+      expect_outcome(alias_qpn, STATUS_NAK_SEQ, 24'h00_0900);
+      expect_outcome(alias_qpn, STATUS_ACK, 24'h00_0900);
+      non_resident_end(name, slice, 1, 2);
+
+      // a READ 1 to 4 cycles behind a MODIFY of pmtu bumps its version in C3, and from 5 cycles on it does not
+      name = "non-resident behind a recounted READ";
+      for (int gap = 0; gap < 5; gap++) begin
+        epsn = 24'h00_5000 + 24'(gap * 16);
+        send(modify_event(alias_qpn, STATE_RTS, 24'h00_0900, 3'd0));
+        case_start(name, slice, $sformatf("MODIFY to pmtu 2 in cycle 0, READ of 4096 bytes at P in cycle %0d, then a non-resident event with the same index and WRITE P+4 directly behind", gap + 1));
+        send(modify_event(alias_qpn, STATE_RTS, epsn, 3'd2));
+        pause(gap);
+        send(read_event(alias_qpn, epsn, 32'd4096));
+        send_non_resident(alias_qpn, gap + 1);
+        send(write_event(alias_qpn, epsn + 24'd4, 1'b1));
+        expect_outcome(alias_qpn, STATUS_ACK, epsn);
+        expect_outcome(alias_qpn, STATUS_ACK, epsn + 24'd4);
+        expect_outcome(alias_qpn, STATUS_ACK, epsn + 24'd5);
+        non_resident_end(name, slice, 0, 0);
+      end
     end
 
     // every output queue filled behind a full result buffer, then drained
