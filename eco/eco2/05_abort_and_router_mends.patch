diff -ru a/rtl/find_first.sv b/rtl/find_first.sv
--- a/rtl/find_first.sv
+++ b/rtl/find_first.sv
@@ -1,7 +1,8 @@
 // Lowest set bit at or above a start position
 
 module find_first #(
-  parameter int WIDTH = 256
+  parameter int WIDTH = 256,
+  parameter bit EXACT_START = 1'b1
 ) (
   input  logic [WIDTH-1:0] bits,
   input  logic [7:0]       start,
@@ -44,11 +45,14 @@
   end
 
   // Flag groups holding a candidate
+  // Without an exact start the start group counts whole, which saves a masked
+  // test of every group. The index then lies below the start when that group
+  // holds lower bits only, and the caller moves on to the next group.
   always_comb begin
     group_any = '0;
     for (int g = 0; g < GROUPS; g++) begin
       if (4'(g) == start[7:4]) begin
-        group_any[g] = |(padded[g*GROUP +: GROUP] & start_mask);
+        group_any[g] = EXACT_START ? |(padded[g*GROUP +: GROUP] & start_mask) : |padded[g*GROUP +: GROUP];
       end else begin
         group_any[g] = 4'(g) > start[7:4] && |padded[g*GROUP +: GROUP];
       end
diff -ru a/rtl/ftl_port.sv b/rtl/ftl_port.sv
--- a/rtl/ftl_port.sv
+++ b/rtl/ftl_port.sv
@@ -54,6 +54,7 @@
   output logic                 route_response_valid,
   output logic                 route_response_taken,
   input  logic                 route_cancel,
+  input  logic                 route_bounce,
 
   output logic                 route_valid,
   input  logic                 route_ready,
@@ -107,6 +108,11 @@
   logic        abort_start;
   logic        respond_found;
   logic [7:0]  respond_tag;
+  logic        respond_rotate;
+  logic        respond_next_group;
+  logic [7:0]  respond_start;
+  logic        respond_skip;
+  logic        respond_ready;
   logic        response_load;
   resp_code_t  response_code;
   logic        flush_done;
@@ -295,14 +301,46 @@
   // still to be reached must not answer a completion that came after the
   // event.
   find_first #(
-    .WIDTH (TAGS)
+    .WIDTH       (TAGS),
+    .EXACT_START (1'b0)
   ) u_respond_pick (
     .bits  (respond),
-    .start (8'd0),
+    .start (respond_start),
     .found (respond_found),
     .index (respond_tag)
   );
 
+  // Take turns after the router gives a RESPONSE back
+  // The router gives one back while its port holds two RESPONSEs that cannot
+  // leave. The pick then starts above the last routed tag, and from tag 0 again
+  // once nothing is found there, so the RESPONSEs of the other port are not
+  // held behind a lower tag that keeps coming back. A pick below the start
+  // means that the start's group holds lower tags only, and the next pick
+  // starts at the following group.
+  assign respond_start = !respond_rotate ? 8'd0
+                       : respond_next_group ? {route_tag[7:4] + 4'd1, 4'd0}
+                       : route_tag + 8'd1;
+  assign respond_skip = respond_tag < respond_start;
+  assign respond_ready = respond_found && !respond_skip;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      respond_rotate <= 1'b0;
+      respond_next_group <= 1'b0;
+    end else begin
+      if (route_bounce) begin
+        respond_rotate <= 1'b1;
+      end else if (!respond_found) begin
+        respond_rotate <= 1'b0;
+      end
+      if (route_bounce || response_load || !respond_found) begin
+        respond_next_group <= 1'b0;
+      end else if (respond_skip) begin
+        respond_next_group <= 1'b1;
+      end
+    end
+  end
+
   // Keep a completion's code for a tag aborted by a host reset
   // Such a RESPONSE only follows the tag's read data to the transmit buffer,
   // which drops it there.
@@ -314,7 +352,7 @@
     end
   end
 
-  assign response_load = !route_valid && respond_found && !write_in_desc
+  assign response_load = !route_valid && respond_ready && !write_in_desc
                          && !(issue_load && issue_write)
                          && !(purge_holding && !(purge_walking && respond_tag < purge_position));
 
diff -ru a/rtl/gunnera_sas.sv b/rtl/gunnera_sas.sv
--- a/rtl/gunnera_sas.sv
+++ b/rtl/gunnera_sas.sv
@@ -249,6 +249,9 @@
   resp_code_t                 reject1_code;
   logic [NUM_TAGS-1:0]        tag_aborted;
   logic                       flush_pending;
+  logic                       response_hold;
+  logic                       response_bounce;
+  logic [7:0]                 response_bounce_tag;
 
   // Counters and interrupt sources
   logic [31:0]                commands_count;
@@ -485,6 +488,7 @@
     .nexus_drop        (txbuf0_nexus_drop),
     .nexus_drop_index  (txbuf0_nexus_drop_index),
     .tag_aborted       (tag_aborted),
+    .response_hold     (response_hold),
     .release_valid     (txbuf0_release_valid),
     .release_aborted   (txbuf0_release_aborted),
     .release_tag       (txbuf0_release_tag)
@@ -642,6 +646,7 @@
     .nexus_drop        (txbuf1_nexus_drop),
     .nexus_drop_index  (txbuf1_nexus_drop_index),
     .tag_aborted       (tag_aborted),
+    .response_hold     (response_hold),
     .release_valid     (txbuf1_release_valid),
     .release_aborted   (txbuf1_release_aborted),
     .release_tag       (txbuf1_release_tag)
@@ -878,6 +883,9 @@
     .reject1_code          (reject1_code),
     .tag_aborted           (tag_aborted),
     .flush_pending         (flush_pending),
+    .release_busy          (txbuf0_release_valid),
+    .bounce_valid          (response_bounce),
+    .bounce_tag            (response_bounce_tag),
     .port_reset0           (port_reset0),
     .port_reset1           (port_reset1),
     .nexus_lost0           (nexus_lost0),
@@ -1031,6 +1039,7 @@
   logic         purge_abort_valid;
   abort_cause_t purge_abort_cause;
   logic         purge_abort_silence;
+  logic         purge_abort_port;
   logic [7:0]   purge_abort_tag;
 
   logic        key_lo_write_enable;
@@ -1218,11 +1227,12 @@
     .release_valid        ({txbuf1_release_valid, txbuf0_release_valid}),
     .release_aborted      ({txbuf1_release_aborted, txbuf0_release_aborted}),
     .release_tag          ({txbuf1_release_tag, txbuf0_release_tag}),
-    .purge_take           ({purge1_ready, purge0_ready}),
-    .purge_nexus_loss     ({purge1_nexus_loss, purge0_nexus_loss}),
+    .bounce_valid         (response_bounce),
+    .bounce_tag           (response_bounce_tag),
     .abort_valid          (purge_abort_valid),
     .abort_cause          (purge_abort_cause),
     .abort_silence        (purge_abort_silence),
+    .abort_port           (purge_abort_port),
     .abort_tag            (purge_abort_tag),
     .reserve_select       (tag_reserve_select),
     .allocated            (tag_allocated),
@@ -1308,9 +1318,11 @@
     .record_port          (record_port),
     .applying             (purge_applying),
     .response_walk        (purge_response_walk),
+    .response_hold        (response_hold),
     .abort_valid          (purge_abort_valid),
     .abort_cause          (purge_abort_cause),
     .abort_silence        (purge_abort_silence),
+    .abort_port           (purge_abort_port),
     .abort_tag            (purge_abort_tag),
     .nexus_release_valid  (nexus_release_valid),
     .nexus_release_index  (nexus_release_index)
@@ -1357,6 +1369,7 @@
     .route_response_valid (route_response_valid),
     .route_response_taken (route_response_taken),
     .route_cancel         (route_cancel),
+    .route_bounce         (response_bounce),
     .route_valid          (route_valid),
     .route_ready          (route_ready),
     .route_kind           (route_kind),
diff -ru a/rtl/nexus_purge.sv b/rtl/nexus_purge.sv
--- a/rtl/nexus_purge.sv
+++ b/rtl/nexus_purge.sv
@@ -41,9 +41,11 @@
 
   output logic            applying,
   output logic            response_walk,
+  output logic            response_hold,
   output logic            abort_valid,
   output abort_cause_t    abort_cause,
   output logic            abort_silence,
+  output logic            abort_port,
   output logic [7:0]      abort_tag,
   output logic            nexus_release_valid,
   output logic [3:0]      nexus_release_index
@@ -77,6 +79,7 @@
   logic         release_owed;
   logic [3:0]   release_index;
   logic         reset_pending;
+  logic         reset_trail;
   logic [3:0]   source;
   logic [3:0]   taking;
   logic         walk_last;
@@ -199,6 +202,23 @@
   assign reset_hold = reset_pending;
   assign tmf_done = walk_end && event_tmf;
 
+  // Hold GOOD and MEDIUM ERROR RESPONSEs in the transmit buffers
+  // The hold lasts until a clk_cmd cycle after the walk that follows a
+  // command-domain reset, because the transmit buffers look up the aborted
+  // tags a clk_link cycle late. Every tag that such a RESPONSE answers is
+  // then aborted and the RESPONSE is dropped for its CHECK CONDITION. The
+  // pending reset rises only with the reset itself, so the trailing register
+  // alone covers it, and the hold leaves a flop for the clk_link domain.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      reset_trail <= 1'b1;
+    end else begin
+      reset_trail <= reset_pending;
+    end
+  end
+
+  assign response_hold = reset_trail;
+
   // Keep a port reset or nexus loss until its own walk ends
   // The link engine drops its request once the purge is taken, and a
   // command-domain reset clears the sequencer. The purge is then walked again
@@ -271,9 +291,11 @@
   // nexus loss is still owed, because that purge may yet silence them.
   assign response_walk = state == STATE_WALK && !(reset_pending && purge_owed);
 
-  // Silence the tags that a port reset or a nexus loss finds already aborted
+  // Silence the tags that a host-reset walk finds already aborted
   // A RESPONSE that such a tag still owes would reach a port whose initiator
-  // state is gone, or a nexus entry that another initiator may take next.
-  assign abort_silence = state == STATE_WALK && event_cause == CAUSE_HOST && !event_tmf;
+  // state is gone, or a nexus entry that another initiator may take next, or
+  // follow the task management response that aborted its command.
+  assign abort_silence = state == STATE_WALK && event_cause == CAUSE_HOST;
+  assign abort_port = state == STATE_WALK && event_kind == KIND_PORT;
 
 endmodule
diff -ru a/rtl/resp_router.sv b/rtl/resp_router.sv
--- a/rtl/resp_router.sv
+++ b/rtl/resp_router.sv
@@ -55,6 +55,11 @@
   input  logic [NUM_TAGS-1:0]        tag_aborted,
   input  logic                       flush_pending,
 
+  // RESPONSEs given back to the command domain on port 0's release channel
+  input  logic                       release_busy,
+  output logic                       bounce_valid,
+  output logic [7:0]                 bounce_tag,
+
   // Port events
   input  logic                       port_reset0,
   input  logic                       port_reset1,
@@ -176,6 +181,9 @@
   logic             kill;
   logic [7:0]       kill_tag;
   logic             engine_kill;
+  logic             response_stuck;
+  logic             bounce_held;
+  logic             bounce_take;
 
   // Read beat registered at the port
   logic             in_valid;
@@ -262,6 +270,7 @@
   logic [1:0]       response_valid;
   logic [1:0]       response_ready;
   logic [1:0]       response_free;
+  logic [1:0]       response_pending;
   logic [1:0]       reject_take;
   logic [1:0]       reject_hold;
   logic [1:0]       head_valid;
@@ -454,13 +463,34 @@
 
   // Clear router state of a reallocated or finished tag
   assign engine_kill = e_state == E_HANDOFF && e_request == REQUEST_RESPONSE
-                     && response_clear_of_beats && !ctx_move
+                     && response_clear_of_beats && !ctx_move && !bounce_held
                      && (response_free[e_target] || !park_valid[e_target] || e_dropped);
   assign kill = ctx_move || engine_kill;
   assign kill_tag = ctx_move ? ctx_tag : e_tag;
   assign xfer_kill = kill;
   assign xfer_kill_tag = kill_tag;
 
+  // Give back a RESPONSE whose port holds two that cannot leave
+  // Its tag then waits in the command domain, so the engine and the context
+  // writes go on for the other port. The give-back is registered, and the
+  // engine keeps the tag until a clk_cmd edge at which port 0's transmit
+  // buffer releases no tag, so the command domain sees flops only.
+  assign response_stuck = park_valid[e_target] && !response_ready[e_target] && !e_dropped;
+  assign bounce_take = bounce_held && cmd_tick && !release_busy;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      bounce_held <= 1'b0;
+    end else if (bounce_take) begin
+      bounce_held <= 1'b0;
+    end else if (e_state == E_HANDOFF && e_request == REQUEST_RESPONSE && response_stuck) begin
+      bounce_held <= 1'b1;
+    end
+  end
+
+  assign bounce_valid = bounce_held && !release_busy;
+  assign bounce_tag = e_tag;
+
   // Keep each tag's port
   // The context write is the only source of a tag's port, so the port of a
   // beat is known when the beat is taken.
@@ -920,14 +950,18 @@
           // The builder itself holds it behind the tag's staged beats. A tag
           // allocated before a reset of its port carries an old port epoch, so
           // its RESPONSE is dropped whatever its abort cause. While the port's
-          // RESPONSE register is taken the RESPONSE is parked, so a port without
-          // credit never holds the engine or the context writes.
+          // RESPONSE register is taken the RESPONSE is parked, and while the
+          // park is taken too it is given back, so a port without credit never
+          // holds the engine or the context writes.
           REQUEST_RESPONSE: begin
             if (engine_kill) begin
               response_valid[e_target] = !e_dropped && response_free[e_target];
               park_load[e_target] = !e_dropped && !response_free[e_target];
               resp_clear = 1'b1;
               e_state_next = E_IDLE;
+            end else if (bounce_take) begin
+              resp_clear = 1'b1;
+              e_state_next = E_IDLE;
             end
           end
 
@@ -1028,6 +1062,7 @@
       builder_response_itag[p] = park_send[p] ? park_itag[p] : e_itag;
       builder_response_tag[p] = park_send[p] ? park_tag[p] : e_tag;
       builder_response_code[p] = park_send[p] ? park_code[p] : e_code;
+      response_pending[p] = park_valid[p] || resp_unread;
     end
   end
 
@@ -1122,6 +1157,7 @@
       .response_initiator_tag (builder_response_itag[p]),
       .response_tag         (builder_response_tag[p]),
       .response_code        (builder_response_code[p]),
+      .response_pending     (response_pending[p]),
       .reject_valid         (head_valid[p]),
       .reject_take          (reject_take[p]),
       .reject_hold          (reject_hold[p]),
diff -ru a/rtl/tag_state.sv b/rtl/tag_state.sv
--- a/rtl/tag_state.sv
+++ b/rtl/tag_state.sv
@@ -42,13 +42,13 @@
   input  logic [1:0]           release_valid,
   input  logic [1:0]           release_aborted,
   input  logic [1:0][7:0]      release_tag,
-
-  input  logic [1:0]           purge_take,
-  input  logic [1:0]           purge_nexus_loss,
+  input  logic                 bounce_valid,
+  input  logic [7:0]           bounce_tag,
 
   input  logic                 abort_valid,
   input  abort_cause_t         abort_cause,
   input  logic                 abort_silence,
+  input  logic                 abort_port,
   input  logic [7:0]           abort_tag,
 
   output logic [TAGS-1:0]      reserve_select,
@@ -70,7 +70,6 @@
   logic [TAGS-1:0] routed;
   // Cleared with the command domain
   logic [TAGS-1:0] held;
-  logic            port_walk;
 
   logic [TAGS-1:0] queued_select;
   logic [TAGS-1:0] described_select;
@@ -85,6 +84,9 @@
   logic [TAGS-1:0] abort_select;
   logic [TAGS-1:0] release0_select;
   logic [TAGS-1:0] release1_select;
+  logic            channel_valid;
+  logic            channel_again;
+  logic [7:0]      channel_tag;
 
   logic [TAGS-1:0] committed;
   logic [TAGS-1:0] answering;
@@ -200,11 +202,18 @@
     .select (abort_select)
   );
 
+  // Share port 0's release channel with RESPONSEs that the router gives back
+  // The router gives one back only in a clk_cmd cycle in which that channel
+  // is free, and the tag then answers again.
+  assign channel_valid = release_valid[0] || bounce_valid;
+  assign channel_again = release_aborted[0] || bounce_valid;
+  assign channel_tag = bounce_valid ? bounce_tag : release_tag[0];
+
   tag_decoder #(
     .WIDTH (TAGS)
   ) u_release0_select (
-    .valid  (release_valid[0]),
-    .tag    (release_tag[0]),
+    .valid  (channel_valid),
+    .tag    (channel_tag),
     .select (release0_select)
   );
 
@@ -227,7 +236,7 @@
   // its own RESPONSE once one already taken by the router has been dropped.
   assign abort_answers = abort_cause != CAUSE_DATA_CRC;
   assign abort_frees = abort_cause == CAUSE_HOST;
-  assign port_abort = abort_silence && port_walk;
+  assign port_abort = abort_silence && abort_port;
   assign committed = route_select & {TAGS{route_response_taken}};
   assign answering = routed | committed;
   assign settled = respond | answering;
@@ -261,19 +270,6 @@
   // The request is loaded again from the tag's new state, or not at all.
   assign route_cancel = abort_valid && abort_tag == route_tag && route_response_valid && !route_response_taken;
 
-  // Note whether the purge walk serves a port reset
-  // The walk of a port reset and that of a nexus loss are told apart only by
-  // the purge request that started them.
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      port_walk <= 1'b0;
-    end else if (purge_take[1]) begin
-      port_walk <= !purge_nexus_loss[1];
-    end else if (purge_take[0]) begin
-      port_walk <= !purge_nexus_loss[0];
-    end
-  end
-
   // Accept completions only for outstanding tags
   always_comb begin
     for (int t = 0; t < TAGS; t++) begin
@@ -286,10 +282,12 @@
 
   // Free a tag once its RESPONSE has started on the line or been dropped
   // A RESPONSE dropped for an abort that answers is followed by the abort's
-  // own RESPONSE.
+  // own RESPONSE, and one that the router gives back is routed again. A host
+  // reset's RESPONSE dropped in the edge of a give-back is routed again too,
+  // and is dropped and freed on its next pass.
   assign released = (release0_select | release1_select) & routed;
-  assign owed = ((release0_select & {TAGS{release_aborted[0]}}) | (release1_select & {TAGS{release_aborted[1]}}))
-                & routed & aborted & ~host_cause;
+  assign owed = ((release0_select & {TAGS{channel_again}}) | (release1_select & {TAGS{release_aborted[1]}}))
+                & routed & ~(aborted & host_cause & {TAGS{!bounce_valid}});
   assign free = (released & ~owed)
               | (abort_done & host_cause)
               | never_free
@@ -301,7 +299,9 @@
   // A tag is allocated when the intake reserves it. The intake keeps the
   // context of a reserved tag across a command-domain reset, and purges wait
   // for it to reach the router, so no allocated tag is answered before the
-  // router holds its context.
+  // router holds its context. An aborted tag stays aborted after it is freed,
+  // until it is allocated again, so that the router, the dispatchers and the
+  // transmit buffers keep dropping what is left of its command.
   always_ff @(posedge clk or negedge retain_rst_n) begin
     if (!retain_rst_n) begin
       allocated <= '0;
@@ -313,7 +313,7 @@
     end else begin
       allocated <= (allocated & ~free) | reserve_select;
       issued <= (issued | (accept_select & {TAGS{!accept_abort}})) & ~free & ~committed;
-      aborted <= (aborted | new_abort) & ~free;
+      aborted <= (aborted & ~reserve_select) | new_abort;
       abort_sent <= (abort_sent | (accept_select & {TAGS{accept_abort}})) & ~free & ~committed;
       respond <= ((((respond | done) & ~abort_issued) | (abort_done & ~host_cause) | never_respond
                   | dropped_respond | owed)) & ~free & ~committed;
diff -ru a/rtl/tx_buffer.sv b/rtl/tx_buffer.sv
--- a/rtl/tx_buffer.sv
+++ b/rtl/tx_buffer.sv
@@ -53,6 +53,7 @@
 
   // Tag state
   input  logic [NUM_TAGS-1:0] tag_aborted,
+  input  logic        response_hold,
   output logic        release_valid,
   output logic        release_aborted,
   output logic [7:0]  release_tag
@@ -364,10 +365,20 @@
 
   logic        send_aborted;
   logic        send_blocked;
+  logic        send_held;
+  logic        send_waits;
   logic        release_ready;
 
+  // Hold a GOOD or MEDIUM ERROR RESPONSE until the walk after a
+  // command-domain reset has passed every tag
+  // Its tag may be aborted by that walk, and the RESPONSE is then dropped.
+  // The hold joins the registered abort before the link engine's late
+  // sending term, so the send test keeps the depth it had without the hold.
+  assign send_held = response_hold && record_response[send_index] && record_abortable[send_index];
+  assign send_waits = send_aborted || send_held;
+
   assign send_live = send != head;
-  assign send_exists = send_live && !record_done[send_index] && !send_blocked;
+  assign send_exists = send_live && !record_done[send_index] && !(send_waits && !sending);
   assign send_nexus = record_nexus[send_index];
   // With nothing to send, the nexus of a frame that the router starts, which
   // the link engine selects as the frame's record appears
diff -ru a/rtl/tx_frame_builder.sv b/rtl/tx_frame_builder.sv
--- a/rtl/tx_frame_builder.sv
+++ b/rtl/tx_frame_builder.sv
@@ -38,6 +38,7 @@
   input  logic [15:0]                response_initiator_tag,
   input  logic [7:0]                 response_tag,
   input  resp_code_t                 response_code,
+  input  logic                       response_pending,
 
   // RESPONSE frames of the rejection queue
   input  logic                       reject_valid,
@@ -138,6 +139,8 @@
   logic                     response_load;
   logic                     response_clock;
   logic                     response_tag_staged;
+  logic                     reject_nexus_staged;
+  logic                     reject_wait;
 
   // Control frame being sent, from its held register or the rejection head
   source_t                  active;
@@ -373,6 +376,22 @@
     end
   end
 
+  // Keep a task management response behind its nexus's frames
+  // Read data staged before the abort, and RESPONSEs already taken by the
+  // router, go out ahead of it, because none may follow it. Read data of an
+  // aborted tag that is taken later is dropped at once.
+  always_comb begin
+    reject_nexus_staged = 1'b0;
+    for (int e = 0; e < DEPTH; e++) begin
+      if (entry_valid[e] && !entry_dead[e] && entry_nexus[e] == reject_nexus[3:0]) begin
+        reject_nexus_staged = 1'b1;
+      end
+    end
+  end
+
+  assign reject_wait = reject_code == RESP_TMF_COMPLETE
+                       && (reject_nexus_staged || response_held || response_pending);
+
   // Choose the next frame
   // XFER_RDY and RESPONSE frames go ahead of read data. They are short and
   // their number is bounded by the commands, while a write's initiator may
@@ -380,7 +399,7 @@
   assign ready_source[SOURCE_DATA] = head_ready;
   assign ready_source[SOURCE_XFER] = xfer_held;
   assign ready_source[SOURCE_RESPONSE] = response_held && !response_tag_staged;
-  assign ready_source[SOURCE_REJECT] = reject_valid;
+  assign ready_source[SOURCE_REJECT] = reject_valid && !reject_wait;
 
   always_comb begin
     pick_valid = 1'b1;
