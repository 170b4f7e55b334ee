diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -80,7 +80,7 @@
       "+test=reset_reg",
       "+test=purge",
       "+test=overlap",
-      "+test=crc_error",
+      "+test=crc_error +case=short_task",
       "+test=tags",
       "+test=read_stall",
       "+test=credit_hold",
diff -ruN a/tb/gunnera_partner.sv b/tb/gunnera_partner.sv
--- a/tb/gunnera_partner.sv
+++ b/tb/gunnera_partner.sv
@@ -193,11 +193,11 @@
         w.push_back({24'h000000, c.additional_cdb, 2'b00});
         for (int i = 0; i < 4; i++)
           w.push_back({c.cdb[4 * i], c.cdb[4 * i + 1], c.cdb[4 * i + 2], c.cdb[4 * i + 3]});
-        while (w.size() > 6 + c.payload_dwords)
-          void'(w.pop_back());
-        while (w.size() < 6 + c.payload_dwords)
-          w.push_back(32'h0);
       end
+      while (w.size() > 6 + c.payload_dwords)
+        void'(w.pop_back());
+      while (w.size() < 6 + c.payload_dwords)
+        w.push_back(32'h0);
       f.words = w;
       return f;
     endfunction
diff -ruN a/tb/gunnera_ref.sv b/tb/gunnera_ref.sv
--- a/tb/gunnera_ref.sv
+++ b/tb/gunnera_ref.sv
@@ -50,6 +50,7 @@
   localparam int OUT_BAD_FIELD      = 1 << 8;
   localparam int OUT_TM_COMPLETE    = 1 << 9;
   localparam int OUT_TM_UNSUPPORTED = 1 << 10;
+  localparam int OUT_TM_INVALID     = 1 << 11;
 
   // Abort causes
   localparam int CAUSE_NONE      = 0;
@@ -198,6 +199,7 @@
     if (mask & OUT_BAD_FIELD)      s = {s, " INVALID_FIELD"};
     if (mask & OUT_TM_COMPLETE)    s = {s, " FUNCTION_COMPLETE"};
     if (mask & OUT_TM_UNSUPPORTED) s = {s, " FUNCTION_NOT_SUPPORTED"};
+    if (mask & OUT_TM_INVALID)     s = {s, " INVALID_FRAME"};
     if (s == "")                   s = " (none)";
     return s;
   endfunction
@@ -361,7 +363,9 @@
 
     function string name();
       string kind;
-      if (is_task)
+      if (is_task && payload_dwords != 7)
+        kind = $sformatf("TASK fn %02h payload %0d", tm_function, payload_dwords);
+      else if (is_task)
         kind = $sformatf("TASK fn %02h", tm_function);
       else if (is_read)
         kind = "READ";
@@ -531,7 +535,8 @@
       return c;
     endfunction
 
-    function sas_command new_task(initiator_info init, logic [7:0] tm_function, logic [15:0] target);
+    function sas_command new_task(initiator_info init, logic [7:0] tm_function, logic [15:0] target,
+                                  int payload_dwords = 7);
       sas_command c;
       c = new();
       c.id          = next_id++;
@@ -541,11 +546,17 @@
       c.itag        = 16'(init.next_itag++);
       c.tm_function = tm_function;
       c.tm_target   = target;
+      c.payload_dwords = payload_dwords;
       c.needs_tag      = 0;
-      case (tm_function)
-        8'h02, 8'h04, 8'h10: c.reject_outcome = OUT_TM_COMPLETE;
-        default:             c.reject_outcome = OUT_TM_UNSUPPORTED;
-      endcase
+
+      // a payload of the wrong length is an invalid frame whatever its function byte, and aborts nothing
+      if (payload_dwords != 7)
+        c.reject_outcome = OUT_TM_INVALID;
+      else
+        case (tm_function)
+          8'h02, 8'h04, 8'h10: c.reject_outcome = OUT_TM_COMPLETE;
+          default:             c.reject_outcome = OUT_TM_UNSUPPORTED;
+        endcase
       commands.push_back(c);
       return c;
     endfunction
@@ -1133,6 +1144,8 @@
           end
           if (words[12][7:0] == 8'h00)
             return OUT_TM_COMPLETE;
+          if (words[12][7:0] == 8'h02)
+            return OUT_TM_INVALID;
           if (words[12][7:0] == 8'h04)
             return OUT_TM_UNSUPPORTED;
           fail(where, $sformatf("task management response code %02h", words[12][7:0]));
@@ -1179,7 +1192,7 @@
       got = decode_response(words, where);
       if (got == 0)
         return;
-      c = find_itag(init, words[4][31:16], got == OUT_TM_COMPLETE || got == OUT_TM_UNSUPPORTED);
+      c = find_itag(init, words[4][31:16], got inside {OUT_TM_COMPLETE, OUT_TM_UNSUPPORTED, OUT_TM_INVALID});
       if (c == null) begin
         fail(where, $sformatf("RESPONSE%s for initiator tag %04h, no such command of %s", outcome_names(got),
                               words[4][31:16], init.name()));
diff -ruN a/tb/gunnera_tb.sv b/tb/gunnera_tb.sv
--- a/tb/gunnera_tb.sv
+++ b/tb/gunnera_tb.sv
@@ -9,6 +9,7 @@
 
   // Run options
   string   test_name;
+  string   case_name;
   int      seed;
   real     period_ns;
   longint  cycle_limit;
@@ -729,6 +730,7 @@
   `include "hazard_counterexamples.svh"
   `include "port_cases.svh"
   `include "race_cases.svh"
+  `include "task_length_cases.svh"
 
   // Tests
 
@@ -2028,6 +2030,16 @@
         $finish;
       end
     endcase
+
+    // a case added to a run goes after the run's own sequence, which stays as it was
+    if ($value$plusargs("case=%s", case_name))
+      case (case_name)
+        "short_task": short_task_frames();
+        default: begin
+          fail("bench", $sformatf("unknown case %s", case_name));
+          $finish;
+        end
+      endcase
     finish_run();
   end
 
diff -ruN a/tests/cases/task_length_cases.svh b/tests/cases/task_length_cases.svh
--- a/tests/cases/task_length_cases.svh
+++ b/tests/cases/task_length_cases.svh
@@ -0,0 +1,107 @@
+// TASK frames of the wrong length
+
+// Queue a TASK frame whose payload holds the given number of dwords
+function automatic sas_command send_sized_task(initiator_info init, logic [7:0] fn, int payload_dwords);
+  sas_command c;
+  c = model.new_task(init, fn, 16'h0, payload_dwords);
+  partner[init.port].send_command(c);
+  return c;
+endfunction
+
+// Commands whose completions the FTL holds until the case lets them go
+task automatic send_held(initiator_info init, longint unsigned lba, ref sas_command held[$]);
+  sas_command r;
+  sas_command w;
+  r = read(init, lba, 2);
+  w = write(init, lba + 16, 2);
+  r.hold_completion = 1;
+  w.hold_completion = 1;
+  held.push_back(r);
+  held.push_back(w);
+  wait_issued(r, 4000);
+  wait_issued(w, 4000);
+endtask
+
+task automatic expect_invalid_frame(sas_command c);
+  wait_responded(c, 20000);
+  if (c.responded && c.outcome != OUT_TM_INVALID)
+    fail("task management", $sformatf("%s answered%s, expected INVALID_FRAME", c.name(), outcome_names(c.outcome)));
+endtask
+
+task automatic expect_not_aborted(sas_command held[$], string when);
+  foreach (held[i])
+    if (held[i].abort_desc || held[i].responded)
+      fail("task management", $sformatf("%s %s %s", held[i].name(), held[i].abort_desc ? "aborted" : "answered",
+                                        when));
+endtask
+
+// Short TASK frames end at dwords 5 to 11 and one long frame at dword 13, on each port. In the first part every
+// short frame follows a full ABORT TASK SET of the same port, and comes alternately from another initiator, whose
+// commands are outstanding, and from the initiator that sent the ABORT TASK SET. In the second part the frames
+// follow COMMAND frames of their own nexus, whose commands are outstanding, and carry an aborting function byte
+// where they reach dword 8. Every short frame must get response code 02 and abort nothing.
+task automatic short_task_frames();
+  logic [7:0] functions[3] = '{8'h02, 8'h04, 8'h10};
+  for (int p = 0; p < 2; p++) begin
+    initiator_info owner;
+    initiator_info other;
+    sas_command held[$];
+    sas_command tasks[$];
+    sas_command aborted;
+    sas_command full;
+    sas_command long_task;
+    tx_frame f;
+    longint unsigned base;
+    wait_until_quiet("before the short TASK frames", 40000);
+    base = 64'hD000 + 64'h1000 * p;
+    owner = new_initiator(p);
+    other = new_initiator(p);
+
+    note($sformatf("short_task: port %0d, short TASK frames after a full ABORT TASK SET", p));
+    send_held(other, base, held);
+    aborted = read(owner, base + 64'h100, 2);
+    aborted.hold_completion = 1;
+    wait_issued(aborted, 4000);
+    `WAIT_FOR(aborted.read_received == aborted.total_bytes(), 8000, "the read data")
+    for (int n = 0; n < 7; n++) begin
+      full = send_task(owner, 8'h02, 16'h0);
+      wait_responded(full, 20000);
+      expect_invalid_frame(send_sized_task(n % 2 == 0 ? other : owner, 8'h02, n));
+    end
+    expect_not_aborted(held, "by a short TASK frame after ABORT TASK SET");
+
+    note($sformatf("short_task: port %0d, short and long TASK frames after COMMAND frames of their nexus", p));
+    send_held(owner, base + 64'h200, held);
+    for (int n = 0; n < 7; n++)
+      tasks.push_back(send_sized_task(owner, functions[n % 3], n));
+
+    // one dword past a full payload is more than the block stores of a TASK frame, so the frame is NAKed
+    long_task = model.new_task(owner, 8'h02, 16'h0);
+    f = partner[p].command_frame(long_task);
+    f.extra_dwords = 1;
+    partner[p].queue_frame(owner, f);
+
+    // check that the short frames leave nothing behind for a full frame
+    full = send_task(owner, 8'h08, 16'h0);
+    foreach (tasks[i])
+      expect_invalid_frame(tasks[i]);
+    wait_responded(full, 20000);
+    wait_cycles(400);
+    if (long_task.responded || !long_task.corrupted_frame)
+      fail("task management", $sformatf("%s in a frame of 15 dwords was %s", long_task.name(),
+                                        long_task.responded ? "answered" : "not sent"));
+    expect_not_aborted(held, "by a short or long TASK frame");
+
+    // the outstanding commands end with their own RESPONSE
+    foreach (held[i])
+      held[i].hold_completion = 0;
+    ftl.release_held(cycle);
+    foreach (held[i]) begin
+      wait_responded(held[i], 20000);
+      if (held[i].responded && held[i].outcome != OUT_GOOD)
+        fail("task management", $sformatf("%s answered%s after the short TASK frames", held[i].name(),
+                                          outcome_names(held[i].outcome)));
+    end
+  end
+  wait_until_quiet("after the short TASK frames", 40000);
+endtask
