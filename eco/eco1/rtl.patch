diff --git a/rtl/cmd_intake.sv b/rtl/cmd_intake.sv
index 8a7cd62..3c2fcc3 100644
--- a/rtl/cmd_intake.sv
+++ b/rtl/cmd_intake.sv
@@ -323,7 +323,9 @@ module cmd_intake
 
   always_comb begin
     allocate = 1'b0;
-    if (capture_task) begin
+    if (capture_task && capture_bad_frame) begin
+      code = RESP_TMF_INVALID_FRAME;
+    end else if (capture_task) begin
       code = decoded_tmf_set ? RESP_TMF_COMPLETE : RESP_TMF_UNSUPPORTED;
     end else if (!nexus_known) begin
       code = RESP_TASK_SET_FULL;
@@ -347,8 +349,10 @@ module cmd_intake
 
   // Ask for a task management purge and wait for it
   // The purge waits for the previous command's context to be taken, so that
-  // command is allocated and purged with the rest of its nexus.
-  assign tmf_purge = capture_task && decoded_tmf_set && nexus_known;
+  // command is allocated and purged with the rest of its nexus. A TASK frame
+  // of the wrong length purges nothing, because its function byte may be
+  // missing and the register then still holds an earlier frame's.
+  assign tmf_purge = capture_task && !capture_bad_frame && decoded_tmf_set && nexus_known;
   assign tmf_valid = decoded && tmf_purge && !ctx_owed;
   assign tmf_nexus = nexus_index;
 
diff --git a/rtl/gunnera_pkg.sv b/rtl/gunnera_pkg.sv
index 99defff..b1fec30 100644
--- a/rtl/gunnera_pkg.sv
+++ b/rtl/gunnera_pkg.sv
@@ -44,7 +44,8 @@ package gunnera_pkg;
     RESP_BAD_FIELD = 4'd6,
     RESP_TASK_SET_FULL = 4'd7,
     RESP_TMF_COMPLETE = 4'd8,
-    RESP_TMF_UNSUPPORTED = 4'd9
+    RESP_TMF_UNSUPPORTED = 4'd9,
+    RESP_TMF_INVALID_FRAME = 4'd10
   } resp_code_t;
 
   // Requests from the command domain to the router
diff --git a/rtl/rx_dispatch.sv b/rtl/rx_dispatch.sv
index 08cff92..13ce68f 100644
--- a/rtl/rx_dispatch.sv
+++ b/rtl/rx_dispatch.sv
@@ -340,7 +340,9 @@ module rx_dispatch
 
   // Hold the command until it moves
   // A port reset withdraws a held command, because the port's tags are being
-  // purged and a command taken after the purge would outlive it.
+  // purged and a command taken after the purge would outlive it. A TASK frame
+  // that ends before dword 4 is dropped, because it carries no initiator tag
+  // to answer it with.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       cmd_valid <= 1'b0;
@@ -349,7 +351,7 @@ module rx_dispatch
     end else if (port_reset) begin
       cmd_valid <= 1'b0;
     end else if (take && rx_last && state == COMMAND) begin
-      cmd_valid <= !rx_error;
+      cmd_valid <= !rx_error && !(frame_task && index < 9'd4);
       cmd_task <= frame_task;
       cmd_bad_frame <= (index != 9'(COMMAND_LAST_INDEX)) || (!frame_task && cdb_length_bad);
     end else if (cmd_move) begin
diff --git a/rtl/tx_frame_builder.sv b/rtl/tx_frame_builder.sv
index 4efc25b..b792abe 100644
--- a/rtl/tx_frame_builder.sv
+++ b/rtl/tx_frame_builder.sv
@@ -479,6 +479,10 @@ module tx_frame_builder
         fields.data_present = 2'd1;
         fields.response_code = 8'h04;
       end
+      RESP_TMF_INVALID_FRAME: begin
+        fields.data_present = 2'd1;
+        fields.response_code = 8'h02;
+      end
       default: begin
         fields.status = 8'h00;
       end
