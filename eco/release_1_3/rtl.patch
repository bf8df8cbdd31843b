diff -ru a/rtl/mrt.sv b/rtl/mrt.sv
--- a/rtl/mrt.sv	2026-12-26 13:13:37.214843609 +0000
+++ b/rtl/mrt.sv	2026-12-26 13:13:37.219262248 +0000
@@ -79,6 +79,7 @@
   logic         checked_ready;
   logic [7:0]   checked_tag;
   logic [7:0]   checked_index;
+  logic [15:0]  checked_key;
   logic [26:0]  checked_page;
   logic [20:0]  checked_offset;
   logic [31:0]  checked_length;
@@ -182,6 +183,7 @@
     .checked_ready          (checked_ready),
     .checked_tag            (checked_tag),
     .checked_index          (checked_index),
+    .checked_key            (checked_key),
     .checked_page           (checked_page),
     .checked_offset         (checked_offset),
     .checked_length         (checked_length),
@@ -242,6 +244,9 @@
     .command_read_valid_bit (command_read_valid_bit),
     .flush                  (flush),
     .tag_open               (tag_open),
+    .checked_index          (checked_index),
+    .checked_key            (checked_key),
+    .checked_tag            (checked_tag),
     .event_request          (event_request),
     .event_reject_invalid   (event_reject_invalid),
     .event_reject_key       (event_reject_key),
diff -ru a/rtl/mrt_csr.sv b/rtl/mrt_csr.sv
--- a/rtl/mrt_csr.sv	2026-12-26 13:13:37.214999271 +0000
+++ b/rtl/mrt_csr.sv	2026-12-26 13:13:37.219375460 +0000
@@ -28,6 +28,10 @@
 
   input  logic [255:0] tag_open,
 
+  input  logic [7:0]   checked_index,
+  input  logic [15:0]  checked_key,
+  input  logic [7:0]   checked_tag,
+
   input  logic         event_request,
   input  logic         event_reject_invalid,
   input  logic         event_reject_key,
@@ -94,6 +98,9 @@
     .command_read_valid_bit (command_read_valid_bit),
     .flush                  (flush),
     .tag_open               (tag_open),
+    .checked_index          (checked_index),
+    .checked_key            (checked_key),
+    .checked_tag            (checked_tag),
     .event_request          (event_request),
     .event_reject_invalid   (event_reject_invalid),
     .event_reject_key       (event_reject_key),
diff -ru a/rtl/mrt_csr_core.sv b/rtl/mrt_csr_core.sv
--- a/rtl/mrt_csr_core.sv	2026-12-26 13:13:37.215147709 +0000
+++ b/rtl/mrt_csr_core.sv	2026-12-26 13:13:37.219523728 +0000
@@ -27,6 +27,10 @@
 
   input  logic [255:0] tag_open,
 
+  input  logic [7:0]   checked_index,
+  input  logic [15:0]  checked_key,
+  input  logic [7:0]   checked_tag,
+
   input  logic         event_request,
   input  logic         event_reject_invalid,
   input  logic         event_reject_key,
@@ -58,6 +62,8 @@
   logic                select_command;
   logic                select_staging;
   logic                select_counter;
+  logic                select_error_handle;
+  logic                select_error_info;
   logic [31:0]         read_value;
 
   logic [COUNTERS-1:0] counted;
@@ -74,6 +80,17 @@
   logic                command_overrun;
   logic                command_read_done;
 
+  logic                reject_checked;
+  logic                reject_counted;
+  logic                error_write;
+  logic                error_clear;
+  logic                error_held;
+  logic                error_load;
+  logic                error_valid;
+  logic [23:0]         error_handle;
+  logic [7:0]          error_tag;
+  logic [1:0]          error_reason;
+
   // reset pipeline
   always_ff @(posedge clk) begin
     reset_delay <= {reset_delay[0], reset_n};
@@ -110,6 +127,8 @@
   assign select_command = request_word == 14'h0008;
   assign select_staging = request_word[13:3] == 11'h002;
   assign select_counter = request_word[13:4] == 10'h002 && request_word[3:0] < 4'(COUNTERS);
+  assign select_error_handle = request_word == 14'h0030;
+  assign select_error_info   = request_word == 14'h0031;
 
   always_comb begin
     read_value = '0;
@@ -117,7 +136,7 @@
       read_value = {28'd0, rights_mask};
     end
     if (select_status) begin
-      read_value = {22'd0, read_valid, command_busy, 5'd0, sticky};
+      read_value = {22'd0, read_valid, command_busy, 4'd0, error_valid, sticky};
     end
     if (select_staging) begin
       read_value = staging[request_word[2:0]];
@@ -125,6 +144,12 @@
     if (select_counter) begin
       read_value = counter[request_word[3:0]];
     end
+    if (select_error_handle && error_valid) begin
+      read_value = {8'd0, error_handle};
+    end
+    if (select_error_info && error_valid) begin
+      read_value = {1'b1, 20'd0, {1'b0, error_reason} + 3'd1, error_tag};
+    end
   end
 
   // read data held for the port until the next access
@@ -174,6 +199,36 @@
     end
   end
 
+  // reject capture
+  // a reject is loaded one edge before its count, while the checked registers of mrt_desc still hold the request,
+  // and turns valid with the count. A write of 1 to bit 3 clears one edge late, so the load knows whether the
+  // reject counted on the clearing edge is kept. The held capture may then change one edge early, in a cycle that
+  // no read can sample because the clearing access has only just been made.
+  assign reject_checked = event_reject_invalid || event_reject_key || event_reject_rights || event_reject_bounds;
+  assign reject_counted = |counted[11:8];
+  assign error_write    = access_write && select_status && request_data[3];
+  assign error_held     = reject_counted || (error_valid && !error_clear);
+  assign error_load     = reject_checked && (!error_held || error_write);
+
+  always_ff @(posedge clk) begin
+    if (!unit_reset_n) begin
+      error_clear <= 1'b0;
+      error_valid <= 1'b0;
+    end else begin
+      error_clear <= error_write;
+      error_valid <= error_held;
+    end
+  end
+
+  // reason stored less one
+  always_ff @(posedge clk) begin
+    if (error_load) begin
+      error_handle <= {checked_index, checked_key};
+      error_tag <= checked_tag;
+      error_reason <= {event_reject_rights || event_reject_bounds, event_reject_key || event_reject_bounds};
+    end
+  end
+
   // commands
   // a write of operation 0 starts nothing
   assign command_start   = access_write && select_command && !command_busy && request_data[9:8] != 2'd0;
diff -ru a/rtl/mrt_csr_port.sv b/rtl/mrt_csr_port.sv
--- a/rtl/mrt_csr_port.sv	2026-12-26 13:13:37.215206159 +0000
+++ b/rtl/mrt_csr_port.sv	2026-12-26 13:13:37.219582919 +0000
@@ -23,10 +23,20 @@
 
   localparam logic [31:0] IDENTITY = 32'h4D52_5401;
 
-  logic reply_seen;
-  logic core_running_seen;
-  logic local_access;
-  logic crossing_start;
+  logic [1:0] reset_pipeline;
+  logic       unit_reset_n;
+  logic       reply_seen;
+  logic       core_running_seen;
+  logic       local_access;
+  logic       crossing_start;
+
+  // reset pipeline
+  // the synchronizer's output falls between edges, so the whole port enters reset from here on one edge
+  always_ff @(posedge clk) begin
+    reset_pipeline <= {reset_pipeline[0], reset_n};
+  end
+
+  assign unit_reset_n = reset_pipeline[1];
 
   // neither synchronizer is reset, so after a port reset both show the core domain's real state
   mrt_sync u_reply_sync (
@@ -47,11 +57,11 @@
   assign local_access = csr_addr[15:3] == '0;
 
   // a crossing starts only once the core domain has dropped the reply of the previous one
-  assign crossing_start = reset_n && csr_req && !csr_ack && !request_level && !local_access && !reply_seen;
+  assign crossing_start = unit_reset_n && csr_req && !csr_ack && !request_level && !local_access && !reply_seen;
 
   // handshake
   always_ff @(posedge clk) begin
-    if (!reset_n) begin
+    if (!unit_reset_n) begin
       csr_ack       <= 1'b0;
       csr_rdata     <= '0;
       request_level <= 1'b0;
diff -ru a/rtl/mrt_desc.sv b/rtl/mrt_desc.sv
--- a/rtl/mrt_desc.sv	2026-12-26 13:13:37.215258227 +0000
+++ b/rtl/mrt_desc.sv	2026-12-26 13:13:37.219628826 +0000
@@ -24,6 +24,7 @@
   input  logic         checked_ready,
   output logic [7:0]   checked_tag,
   output logic [7:0]   checked_index,
+  output logic [15:0]  checked_key,
   output logic [26:0]  checked_page,
   output logic [20:0]  checked_offset,
   output logic [31:0]  checked_length,
@@ -56,6 +57,7 @@
   logic         lookup_move;
   logic         request_move;
   logic         command_take;
+  logic         reread;
 
   logic         ram_enable;
   logic         ram_write;
@@ -83,6 +85,7 @@
 
   logic         compare_valid;
   logic [7:0]   compare_index;
+  logic [15:0]  compare_key;
   logic [63:0]  compare_va;
   logic [64:0]  compare_end;
   logic [31:0]  compare_length;
@@ -115,22 +118,38 @@
   // stage flow
   assign output_free = !checked_valid || checked_ready;
   assign compare_free = !compare_valid || output_free;
-  assign lookup_free = !lookup_valid || compare_free;
   assign compare_move = compare_valid && output_free;
-  assign lookup_move = lookup_valid && compare_free;
+  assign lookup_move = lookup_valid && compare_free && !reread;
+  assign lookup_free = !lookup_valid || lookup_move;
 
-  // a stalled lookup stage keeps its descriptor only in the macro outputs, which hold while the macros are idle,
-  // so a command takes the macros only on an edge after which the lookup stage is empty, and new requests wait
-  // while a command is offered
-  assign command_ready = lookup_free;
+  // a command takes the macros at once, and new requests wait while one is offered. A stalled lookup stage keeps
+  // its descriptor only in the macro outputs, so it reads its index again on the edge after a command and does
+  // not move on that edge.
+  assign command_ready = !reread;
   assign command_take = command_valid && command_ready;
   assign request_ready = lookup_free && !command_valid;
   assign request_move = request_valid && request_ready;
 
+  always_ff @(posedge clk) begin
+    if (!unit_reset_n) begin
+      reread <= 1'b0;
+    end else begin
+      reread <= command_take && lookup_valid && !lookup_move;
+    end
+  end
+
   // descriptor macros
-  assign ram_enable = request_move || command_take;
-  assign ram_write = command_valid && command_op == OP_WRITE;
-  assign ram_address = command_valid ? command_index : request_handle[23:16];
+  assign ram_enable = request_move || command_take || reread;
+  assign ram_write = command_take && command_op == OP_WRITE;
+  always_comb begin
+    if (reread) begin
+      ram_address = lookup_index;
+    end else if (command_valid) begin
+      ram_address = command_index;
+    end else begin
+      ram_address = request_handle[23:16];
+    end
+  end
 
   mrt_sram_256x128 u_ram_low (
     .clk        (clk),
@@ -221,13 +240,14 @@
     if (!unit_reset_n) begin
       compare_valid <= 1'b0;
     end else if (compare_free) begin
-      compare_valid <= lookup_valid;
+      compare_valid <= lookup_move;
     end
   end
 
   always_ff @(posedge clk) begin
     if (lookup_move) begin
       compare_index <= lookup_index;
+      compare_key <= lookup_key;
       compare_va <= lookup_va;
       compare_end <= lookup_end;
       compare_length <= lookup_length;
@@ -270,6 +290,7 @@
     if (compare_move) begin
       checked_tag <= compare_tag;
       checked_index <= compare_index;
+      checked_key <= compare_key;
       checked_page <= va_page - base_page;
       checked_offset <= region_huge ? compare_va[20:0] : {9'd0, compare_va[11:0]};
       checked_length <= compare_length;
diff -ru a/rtl/mrt_req_in.sv b/rtl/mrt_req_in.sv
--- a/rtl/mrt_req_in.sv	2026-12-26 13:13:37.215616880 +0000
+++ b/rtl/mrt_req_in.sv	2026-12-26 13:13:37.219908310 +0000
@@ -48,8 +48,8 @@
 
   assign unit_reset_n = reset_pipeline[1];
 
-  // the synchronized reset also closes the port at once, before the pipeline has cleared the ready register
-  assign req_ready = ready & reset_n;
+  // the port closes once the first stage has seen the reset, an edge before any unit can enter it
+  assign req_ready = ready & reset_pipeline[0];
   assign accept = req_valid & req_ready;
   assign event_request = accept;
 
