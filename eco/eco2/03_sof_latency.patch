diff --git a/rtl/gunnera_sas.sv b/rtl/gunnera_sas.sv
index 30369a3..1d4f164 100644
--- a/rtl/gunnera_sas.sv
+++ b/rtl/gunnera_sas.sv
@@ -288,6 +288,7 @@ module gunnera_sas
   logic        txbuf0_send_exists;
   logic        txbuf0_send_ready;
   logic [4:0]  txbuf0_send_nexus;
+  logic [4:0]  txbuf0_select_nexus;
   logic        txbuf0_data_valid;
   logic [31:0] txbuf0_data;
   logic        txbuf0_data_last;
@@ -334,6 +335,7 @@ module gunnera_sas
   logic        txbuf1_send_exists;
   logic        txbuf1_send_ready;
   logic [4:0]  txbuf1_send_nexus;
+  logic [4:0]  txbuf1_select_nexus;
   logic        txbuf1_data_valid;
   logic [31:0] txbuf1_data;
   logic        txbuf1_data_last;
@@ -394,6 +396,7 @@ module gunnera_sas
     .txbuf_send_exists      (txbuf0_send_exists),
     .txbuf_send_ready       (txbuf0_send_ready),
     .txbuf_send_nexus       (txbuf0_send_nexus),
+    .txbuf_select_nexus     (txbuf0_select_nexus),
     .txbuf_data_valid       (txbuf0_data_valid),
     .txbuf_data             (txbuf0_data),
     .txbuf_data_last        (txbuf0_data_last),
@@ -465,6 +468,7 @@ module gunnera_sas
     .send_exists       (txbuf0_send_exists),
     .send_ready        (txbuf0_send_ready),
     .send_nexus        (txbuf0_send_nexus),
+    .select_nexus      (txbuf0_select_nexus),
     .data_valid        (txbuf0_data_valid),
     .data              (txbuf0_data),
     .data_last         (txbuf0_data_last),
@@ -549,6 +553,7 @@ module gunnera_sas
     .txbuf_send_exists      (txbuf1_send_exists),
     .txbuf_send_ready       (txbuf1_send_ready),
     .txbuf_send_nexus       (txbuf1_send_nexus),
+    .txbuf_select_nexus     (txbuf1_select_nexus),
     .txbuf_data_valid       (txbuf1_data_valid),
     .txbuf_data             (txbuf1_data),
     .txbuf_data_last        (txbuf1_data_last),
@@ -620,6 +625,7 @@ module gunnera_sas
     .send_exists       (txbuf1_send_exists),
     .send_ready        (txbuf1_send_ready),
     .send_nexus        (txbuf1_send_nexus),
+    .select_nexus      (txbuf1_select_nexus),
     .data_valid        (txbuf1_data_valid),
     .data              (txbuf1_data),
     .data_last         (txbuf1_data_last),
diff --git a/rtl/link_engine.sv b/rtl/link_engine.sv
index 98ee54a..661cc07 100644
--- a/rtl/link_engine.sv
+++ b/rtl/link_engine.sv
@@ -55,6 +55,7 @@ module link_engine
   input  logic                       txbuf_send_exists,
   input  logic                       txbuf_send_ready,
   input  logic [4:0]                 txbuf_send_nexus,
+  input  logic [4:0]                 txbuf_select_nexus,
   input  logic                       txbuf_data_valid,
   input  logic [31:0]                txbuf_data,
   input  logic                       txbuf_data_last,
@@ -391,15 +392,16 @@ module link_engine
   logic        clk_address_low;
 
   // Read the nexus entry of the frame at the send position
-  // The select is a register, so a new frame's entry is known one cycle
-  // after its record appears, still in time for its SOF.
+  // The select is a register. It takes a new frame's nexus from the router as
+  // the frame starts with nothing else to send, so that the entry is known as
+  // the frame's record appears, in time for a SOF in the next cycle.
   assign nexus_selected = nexus_address[nexus_select];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       nexus_select <= '0;
     end else begin
-      nexus_select <= txbuf_send_nexus[3:0];
+      nexus_select <= txbuf_select_nexus[3:0];
     end
   end
 
diff --git a/rtl/tx_buffer.sv b/rtl/tx_buffer.sv
index bfeae47..0111b8d 100644
--- a/rtl/tx_buffer.sv
+++ b/rtl/tx_buffer.sv
@@ -34,6 +34,7 @@ module tx_buffer
   output logic        send_exists,
   output logic        send_ready,
   output logic [4:0]  send_nexus,
+  output logic [4:0]  select_nexus,
   output logic        data_valid,
   output logic [31:0] data,
   output logic        data_last,
@@ -368,6 +369,9 @@ module tx_buffer
   assign send_live = send != head;
   assign send_exists = send_live && !record_done[send_index] && !send_blocked;
   assign send_nexus = record_nexus[send_index];
+  // With nothing to send, the nexus of a frame that the router starts, which
+  // the link engine selects as the frame's record appears
+  assign select_nexus = send_live ? record_nexus[send_index] : tx_nexus;
 
   // Skip a dropped record, or one whose tag was aborted before it started
   // A RESPONSE of a tag is skipped only when its release can be held.
@@ -498,6 +502,49 @@ module tx_buffer
   assign ram_read_enable = issue;
   assign ram_read_address = fetch_pointer;
 
+  // Forward a dword to the read stages as it is written
+  // The dword that the router writes in a cycle is the next one to read when
+  // a frame starts with nothing else to send, or when the reader has caught
+  // up with the writer in an incomplete frame. It then enters the read stages
+  // at once, beside the SRAM, so that a frame reaches the link engine a cycle
+  // sooner than through a read after its write. Each later dword is forwarded
+  // as it is written while the reader keeps up, and read from the SRAM
+  // otherwise, as after a rewind.
+  logic        forward_start;
+  logic        forward_next;
+  logic        forward;
+  logic        stage1_forward;
+  logic        stage2_forward;
+  logic [31:0] stage1_data;
+  logic [31:0] stage2_data;
+  logic [31:0] read_word;
+
+  assign forward_start = !send_live && allocate && !new_dropped && !rewind_pending
+                         && fetch_pointer == write_pointer && in_flight < 3'(OUT_DEPTH) && !retarget && !purge;
+  assign forward_next = send_exists && (!rewind_pending || sending) && !fetch_done && !fetch_available
+                        && write_frame && !tx_first && in_flight < 3'(OUT_DEPTH) && !retarget && !purge;
+  assign forward = forward_start || forward_next;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stage1_forward <= 1'b0;
+      stage2_forward <= 1'b0;
+      stage1_data <= '0;
+      stage2_data <= '0;
+    end else begin
+      stage1_forward <= forward;
+      stage2_forward <= stage1_forward;
+      if (forward) begin
+        stage1_data <= tx_data;
+      end
+      if (stage1_forward) begin
+        stage2_data <= stage1_data;
+      end
+    end
+  end
+
+  assign read_word = stage2_forward ? stage2_data : ram_read_data;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       fetch_pointer <= '0;
@@ -515,21 +562,24 @@ module tx_buffer
       if (retarget) begin
         fetch_pointer <= retarget_start;
         fetch_done <= 1'b0;
+      end else if (forward_start) begin
+        fetch_pointer <= write_pointer + 9'd1;
+        fetch_done <= tx_last;
       end else if (!send_live) begin
         fetch_pointer <= write_pointer;
         fetch_done <= 1'b0;
-      end else if (issue) begin
+      end else if (issue || forward_next) begin
         fetch_pointer <= fetch_pointer + 9'd1;
-        fetch_done <= fetch_last;
+        fetch_done <= forward_next ? tx_last : fetch_last;
       end
-      stage1_valid <= issue;
-      stage1_last <= fetch_last;
+      stage1_valid <= issue || forward;
+      stage1_last <= forward ? tx_last : fetch_last;
       stage2_valid <= stage1_valid && !retarget;
       stage2_last <= stage1_last;
     end
   end
 
-  // Queue read data, passing the SRAM output straight through when empty
+  // Queue read data, passing the read stage's word straight through when empty
   logic [31:0] out_data [OUT_DEPTH];
   logic [OUT_DEPTH-1:0] out_last;
   logic        out_pop;
@@ -539,7 +589,7 @@ module tx_buffer
   logic [OUT_DEPTH-1:0] clk_out;
 
   assign data_valid = out_count != 2'd0 || stage2_valid;
-  assign data = out_count != 2'd0 ? out_data[0] : ram_read_data;
+  assign data = out_count != 2'd0 ? out_data[0] : read_word;
   assign data_last = out_count != 2'd0 ? out_last[0] : stage2_last;
   assign send_ready = send_exists && !rewind_pending && (out_count != 2'd0 || stage1_valid || stage2_valid);
 
@@ -563,7 +613,7 @@ module tx_buffer
       assign shift_data = out_data[i+1];
       assign shift_last = out_last[i+1];
     end else begin : g_top
-      assign shift_data = ram_read_data;
+      assign shift_data = read_word;
       assign shift_last = stage2_last;
     end
 
@@ -579,7 +629,7 @@ module tx_buffer
         entry_data <= '0;
         entry_last <= 1'b0;
       end else begin
-        entry_data <= landing ? ram_read_data : shift_data;
+        entry_data <= landing ? read_word : shift_data;
         entry_last <= landing ? stage2_last : shift_last;
       end
     end
