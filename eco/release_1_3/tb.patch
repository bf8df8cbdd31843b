diff --git a/tb/mrt_model.sv b/tb/mrt_model.sv
index e67cf67..ff38324 100644
--- a/tb/mrt_model.sv
+++ b/tb/mrt_model.sv
@@ -14,12 +14,16 @@ package mrt_model;
   localparam logic [15:0] ADDRESS_COMMAND = 16'h0020;
   localparam logic [15:0] ADDRESS_STAGING = 16'h0040;
   localparam logic [15:0] ADDRESS_COUNTERS = 16'h0080;
+  localparam logic [15:0] ADDRESS_ERROR_HANDLE = 16'h00C0;
+  localparam logic [15:0] ADDRESS_ERROR_INFO = 16'h00C4;
 
   localparam int STATUS_STALE_FETCH = 0;
   localparam int STATUS_STALE_COMPLETION = 1;
   localparam int STATUS_OVERRUN = 2;
+  localparam int STATUS_ERROR_CAPTURED = 3;
   localparam int STATUS_BUSY = 8;
   localparam int STATUS_READ_VALID = 9;
+  localparam int INFO_VALID = 31;
 
   localparam logic [1:0] OPERATION_WRITE = 2'd1;
   localparam logic [1:0] OPERATION_INVALIDATE = 2'd2;
@@ -143,6 +147,21 @@ package mrt_model;
     endfunction
   endclass
 
+  // ERROR_INFO reason of a counted reject, 0 for no reject
+  function automatic int reason_of(counter_t counted);
+    case (counted)
+      COUNT_REJECT_INVALID: return 1;
+      COUNT_REJECT_KEY: return 2;
+      COUNT_REJECT_RIGHTS: return 3;
+      COUNT_REJECT_BOUNDS: return 4;
+      default: return 0;
+    endcase
+  endfunction
+
+  function automatic logic [31:0] info_value(logic [7:0] tag, int reason);
+    return {1'b1, 20'd0, 3'(reason), tag};
+  endfunction
+
   class outcome;
     int              version;
     logic [1:0]      status;
@@ -233,6 +252,29 @@ package mrt_model;
     return result;
   endfunction
 
+  // a request that is or may be rejected, as seen by the first-reject capture
+  class reject_note;
+    logic [23:0] handle;
+    logic [7:0]  tag;
+    bit [4:0]    reasons;
+    longint      accepted;
+    longint      closed;
+    bit          listed;
+    bit          retired;
+
+    // bit 0: the request may pass, bit r: it may be rejected with reason r
+    function void take(outcome outcomes[$]);
+      reasons = '0;
+      foreach (outcomes[k]) begin
+        reasons[reason_of(outcomes[k].counted)] = 1'b1;
+      end
+    endfunction
+
+    function bit surely_rejected();
+      return !reasons[0] && $onehot(reasons);
+    endfunction
+  endclass
+
   class request_record;
     logic [23:0] handle;
     logic [63:0] va;
@@ -245,6 +287,7 @@ package mrt_model;
     int          returned;
     logic [1:0]  worst;
     int          expected_status;
+    reject_note  note;
 
     function string describe();
       return $sformatf("tag %0d (handle 0x%06h va 0x%016h len 0x%0h)", tag, handle, va, length);
@@ -276,6 +319,17 @@ package mrt_model;
     longint unsigned counts[COUNTERS];
     longint unsigned slack[COUNTERS];
 
+    // first-reject capture: held and known, or armed on an edge from arm_low to arm_high
+    bit              capture_held;
+    logic [23:0]     capture_handle;
+    logic [31:0]     capture_info;
+    longint          capture_time;
+    reject_note      capture_note;
+    longint          arm_low;
+    longint          arm_high;
+    longint          clear_from;
+    reject_note      notes[$];
+
     int              errors;
     longint          cycle;
     longint          requests_seen;
@@ -323,6 +377,8 @@ package mrt_model;
         counts[c] = 0;
         slack[c] = 0;
       end
+      notes.delete();
+      arm_capture(-1, -1);
     endfunction
 
     // host address of a fresh page list, 2^31 bytes apart so that no two lists overlap
@@ -372,12 +428,189 @@ package mrt_model;
       if (command_active && command_index == index && command_operation != OPERATION_READ) begin
         record.outcomes.push_back(predict(versions[command_version], command_version, rights_mask, handle, va, length, host));
       end
+      record.note = new;
+      record.note.handle = handle;
+      record.note.tag = tag;
+      record.note.accepted = cycle;
+      record.note.closed = -1;
+      note_outcomes(record);
       open[tag] = record;
       open_count++;
       counts[COUNT_REQUESTS]++;
       requests_seen++;
     endfunction
 
+    // rejects are listed in the order of acceptance, which is the order of the checks
+    function void note_outcomes(request_record record);
+      reject_note note = record.note;
+      int         place;
+      note.take(record.outcomes);
+      if (!note.retired && !note.listed && note.reasons != 5'b00001) begin
+        place = notes.size();
+        while (place > 0 && notes[place - 1].accepted > note.accepted) begin
+          place--;
+        end
+        notes.insert(place, note);
+        note.listed = 1'b1;
+      end
+      settle();
+    endfunction
+
+    function void retire(int position);
+      notes[position].listed = 1'b0;
+      notes[position].retired = 1'b1;
+      notes.delete(position);
+    endfunction
+
+    // the reject at the position is the capture; open requests before it stay listed for a later arming
+    function void hold(int position);
+      reject_note note = notes[position];
+      int         reason = 0;
+      for (int r = 1; r <= 4; r++) begin
+        if (note.reasons[r]) begin
+          reason = r;
+        end
+      end
+      capture_held = 1'b1;
+      capture_handle = note.handle;
+      capture_info = info_value(note.tag, reason);
+      capture_time = cycle;
+      capture_note = note;
+      retire(position);
+    endfunction
+
+    function void relist(reject_note note);
+      int place = notes.size();
+      while (place > 0 && notes[place - 1].accepted > note.accepted) begin
+        place--;
+      end
+      notes.insert(place, note);
+      note.listed = 1'b1;
+      note.retired = 1'b0;
+    endfunction
+
+    // drop rejects that no capture can hold, and hold the first one once it is certain
+    function void settle();
+      while (!capture_held && notes.size() > 0) begin
+        reject_note first = notes[0];
+        if (first.reasons == 5'b00001 || (first.closed >= 0 && first.closed < arm_low)) begin
+          retire(0);
+          continue;
+        end
+        if (first.surely_rejected() && first.accepted >= arm_high && first.closed >= 0) begin
+          hold(0);
+        end
+        break;
+      end
+      // a clear in flight may still arm the capture for requests closed since it started
+      if (capture_held) begin
+        for (int k = notes.size() - 1; k >= 0; k--) begin
+          if (notes[k].closed >= 0 && (clear_from < 0 || notes[k].closed < clear_from)) begin
+            retire(k);
+          end
+        end
+      end
+    endfunction
+
+    function void clear_started(longint from);
+      clear_from = from;
+    endfunction
+
+    // a write of 1 to STATUS bit 3 took effect on an edge from low to high
+    function void arm_capture(longint low, longint high);
+      // a capture of a reject closed after the write started may have landed after the clear took effect
+      if (capture_held && capture_note != null && low >= 0 && (capture_note.closed < 0 || capture_note.closed >= low)) begin
+        relist(capture_note);
+      end
+      capture_held = 1'b0;
+      capture_note = null;
+      capture_handle = '0;
+      capture_info = '0;
+      arm_low = low;
+      arm_high = high;
+      clear_from = -1;
+      settle();
+    endfunction
+
+    // values other than 0 that a read of ERROR_INFO or ERROR_HANDLE sampling on an edge from low to high may return
+    // A capture is taken to land no later than the completion of its request.
+    function void capture_choices(longint low, longint high, output logic [31:0] infos[$], output logic [23:0] handles[$],
+                                  output bit none);
+      infos.delete();
+      handles.delete();
+      none = 1'b1;
+      if (capture_held) begin
+        infos.push_back(capture_info);
+        handles.push_back(capture_handle);
+        none = capture_time > low;
+        return;
+      end
+      foreach (notes[k]) begin
+        reject_note note = notes[k];
+        if ((note.closed < 0 || note.closed >= arm_low) && note.accepted < high) begin
+          for (int r = 1; r <= 4; r++) begin
+            if (note.reasons[r]) begin
+              infos.push_back(info_value(note.tag, r));
+              handles.push_back(note.handle);
+            end
+          end
+        end
+        if (note.surely_rejected() && note.accepted >= arm_high) begin
+          none = !(note.closed >= 0 && note.closed <= low);
+          break;
+        end
+      end
+    endfunction
+
+    // a read that sampled from edge low on saw this capture, so the model holds it, or saw none, so the rejects
+    // closed before low came before the arming
+    function void capture_seen(logic [31:0] info, logic [23:0] handle, longint low);
+      int reason = int'(info[10:8]);
+      if (capture_held) begin
+        return;
+      end
+      if (!info[INFO_VALID]) begin
+        for (int k = notes.size() - 1; k >= 0; k--) begin
+          if (notes[k].closed >= 0 && notes[k].closed <= low) begin
+            retire(k);
+          end
+        end
+        settle();
+        return;
+      end
+      if (reason < 1 || reason > 4) begin
+        return;
+      end
+      foreach (notes[k]) begin
+        if (notes[k].handle == handle && notes[k].tag == info[7:0] && notes[k].reasons[reason]) begin
+          notes[k].reasons = 5'b00001 << reason;
+          hold(k);
+          settle();
+          return;
+        end
+      end
+    endfunction
+
+    function string describe_capture();
+      string text = capture_held ? $sformatf("held handle 0x%06h info 0x%08h since cycle %0d", capture_handle,
+                                             capture_info, capture_time)
+                                 : $sformatf("armed on a cycle from %0d to %0d", arm_low, arm_high);
+      foreach (notes[k]) begin
+        text = {text, $sformatf("\n  tag %0d handle 0x%06h reasons 0x%02h accepted %0d closed %0d", notes[k].tag,
+                                notes[k].handle, notes[k].reasons, notes[k].accepted, notes[k].closed)};
+      end
+      return text;
+    endfunction
+
+    // no capture held, and none that can land
+    function bit surely_armed();
+      logic [31:0] infos[$];
+      logic [23:0] handles[$];
+      bit          none;
+      capture_choices(cycle, cycle, infos, handles, none);
+      return infos.size() == 0;
+    endfunction
+
     function string expected_segment(outcome possible, int position);
       segment_t segment;
       if (position >= possible.segments.size()) begin
@@ -476,6 +709,11 @@ package mrt_model;
           end
         end
       end
+      if (keep.size() > 0) begin
+        record.outcomes = keep;
+      end
+      record.note.closed = cycle;
+      note_outcomes(record);
       if (record.expected_status >= 0 && status != 2'(record.expected_status)) begin
         fail($sformatf("completion of %s: status %0d, the case needs %0d", record.describe(), status,
                        record.expected_status));
@@ -520,6 +758,7 @@ package mrt_model;
           end else if (open[t].handle[23:16] == index) begin
             open[t].outcomes.push_back(predict(versions[version], version, rights_mask, open[t].handle, open[t].va,
                                                open[t].length, host));
+            note_outcomes(open[t]);
           end
         end
       end
@@ -574,6 +813,7 @@ package mrt_model;
                            open[t].describe(), command_index));
           end else begin
             open[t].outcomes = keep;
+            note_outcomes(open[t]);
           end
         end
       end
diff --git a/tb/mrt_tb.sv b/tb/mrt_tb.sv
index 302010b..57dac2b 100644
--- a/tb/mrt_tb.sv
+++ b/tb/mrt_tb.sv
@@ -210,6 +210,8 @@ module mrt_tb;
   logic [31:0]  register_data = '0;
   bit           register_core = 1'b0;
   real          register_ack_time = 0.0;
+  longint       access_start = 0;
+  longint       access_acked = 0;
 
   assign csr_req = register_request & reg_rst_n;
   assign csr_write = register_write;
@@ -240,6 +242,7 @@ module mrt_tb;
   logic [56:0]  fetch_seen = '0;
   int           fetch_wait_run = 0;
   longint       release_cycle = 0;
+  longint       ready_cycle = -1;
   bit           latency_on = 1'b0;
   int           latency_most = 0;
   bit           window_on = 1'b0;
@@ -259,6 +262,7 @@ module mrt_tb;
   int           line_fetches[logic [51:0]];
   longint       line_answered[logic [51:0]];
   longint       partial_taken[TAGS];
+  longint       accept_cycle[TAGS];
   longint       line_sent[logic [51:0]];
 
   function automatic void fail(string message);
@@ -338,6 +342,10 @@ module mrt_tb;
       core_up_edges++;
       if (core_up_edges == 1) begin
         release_cycle = cycle;
+        ready_cycle = -1;
+      end
+      if (ready_cycle < 0 && req_ready) begin
+        ready_cycle = cycle;
       end
       monitor_core();
       drive_requests();
@@ -444,6 +452,7 @@ module mrt_tb;
     // requests
     if (req_valid && req_ready) begin
       board.accept(request_handle, request_va, request_length, request_tag, request_expected);
+      accept_cycle[request_tag] = cycle;
       requests_total++;
       last_progress = cycle;
     end
@@ -785,6 +794,10 @@ module mrt_tb;
     register_address <= address;
     register_data <= write ? data : 32'(random.next());
     register_core = !local_register;
+    access_start = cycle;
+    if (write && address[15:2] == ADDRESS_STATUS[15:2] && data[STATUS_ERROR_CAPTURED]) begin
+      board.clear_started(cycle);
+    end
     settled = reg_up_edges > 6;
     done = 1'b0;
     value = '0;
@@ -798,6 +811,7 @@ module mrt_tb;
         value = csr_rdata;
         done = 1'b1;
         register_ack_time = $realtime;
+        access_acked = cycle;
         break;
       end
       if (core_rst_n && $realtime - core_release_time > 20.0 * reg_period) begin
@@ -853,6 +867,9 @@ module mrt_tb;
       if (data[STATUS_OVERRUN]) begin
         board.overrun = 1'b0;
       end
+      if (data[STATUS_ERROR_CAPTURED]) begin
+        board.arm_capture(access_start, access_acked);
+      end
     end
     if (word >= ADDRESS_STAGING && word < ADDRESS_STAGING + 16'h20) begin
       board.staging[(word - ADDRESS_STAGING) >> 2] = data;
@@ -876,9 +893,29 @@ module mrt_tb;
   endtask
 
   task automatic expect_status();
-    expect_register(ADDRESS_STATUS, board.status_value(), 32'h0000_0207);
+    logic [31:0] expected = board.status_value();
+    logic [31:0] value;
+    read_register(ADDRESS_STATUS, value);
+    if ((value & 32'h0000_0207) != expected) begin
+      fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)", ADDRESS_STATUS, value, expected,
+                     32'h0000_0207));
+    end
+    check_captured_bit(value, "STATUS");
   endtask
 
+  // STATUS bit 3 against the captures that the model allows for the edges of the last read
+  function automatic void check_captured_bit(logic [31:0] value, string when);
+    logic [31:0] infos[$];
+    logic [23:0] handles[$];
+    bit          none;
+    board.capture_choices(access_start, access_acked, infos, handles, none);
+    if (value[STATUS_ERROR_CAPTURED] ? infos.size() == 0 : !none) begin
+      fail($sformatf("%s reads 0x%08h, error_captured %0d, but %0s", when, value, value[STATUS_ERROR_CAPTURED],
+                     value[STATUS_ERROR_CAPTURED] ? "no reject can be captured by then" : "a reject was captured before the read"));
+      $display("  read from cycle %0d to %0d, model %s", access_start, access_acked, board.describe_capture());
+    end
+  endfunction
+
   task automatic run_command(logic [1:0] operation, int index, int version);
     board.command_begin(operation, index, version);
     write_register(ADDRESS_COMMAND, {22'd0, operation, 8'(index)});
@@ -904,6 +941,7 @@ module mrt_tb;
       fail($sformatf("STATUS reads 0x%08h after the command, expected 0x%08h in bits 9 and 2:0", value,
                      board.status_value()));
     end
+    check_captured_bit(value, "STATUS after the command");
   endtask
 
   task automatic register_region(int index, descriptor_t fields);
@@ -960,6 +998,87 @@ module mrt_tb;
     if (counter_values[COUNT_FETCHES] > 0 && counter_values[COUNT_L1_MISSES] == 0) begin
       fail($sformatf("%s: fetches sent but no L1 miss counted", when));
     end
+    check_capture(when);
+  endtask
+
+  function automatic string capture_text(logic [31:0] info, logic [31:0] handle);
+    if (!info[INFO_VALID]) begin
+      return $sformatf("no capture (ERROR_INFO 0x%08h, ERROR_HANDLE 0x%08h)", info, handle);
+    end
+    return $sformatf("handle 0x%06h tag %0d reason %0d (ERROR_INFO 0x%08h, ERROR_HANDLE 0x%08h)", handle[23:0], info[7:0],
+                     info[10:8], info, handle);
+  endfunction
+
+  // ERROR_INFO, then ERROR_HANDLE, each against what the model allows for the edges its read may sample on
+  task automatic check_capture(string when);
+    logic [31:0] info;
+    logic [31:0] handle;
+    logic [31:0] infos[$];
+    logic [23:0] handles[$];
+    logic [31:0] later_infos[$];
+    logic [23:0] later_handles[$];
+    bit          none;
+    bit          later_none;
+    longint      info_start;
+    bit          matched = 1'b0;
+    string       allowed = "";
+
+    read_register(ADDRESS_ERROR_INFO, info);
+    info_start = access_start;
+    board.capture_choices(access_start, access_acked, infos, handles, none);
+    read_register(ADDRESS_ERROR_HANDLE, handle);
+    board.capture_choices(access_start, access_acked, later_infos, later_handles, later_none);
+    if (none) begin
+      allowed = "no capture (both 0)";
+    end
+    foreach (infos[k]) begin
+      allowed = {allowed, (allowed == "") ? "" : " or ", capture_text(infos[k], {8'd0, handles[k]})};
+    end
+
+    // a valid capture holds its handle until it is cleared
+    if (info[INFO_VALID]) begin
+      foreach (infos[k]) begin
+        if (info == infos[k] && handle == {8'd0, handles[k]}) begin
+          matched = 1'b1;
+        end
+      end
+    end else if (info == 32'd0 && none) begin
+      matched = (handle == 32'd0);
+      foreach (later_handles[k]) begin
+        if (handle == {8'd0, later_handles[k]}) begin
+          matched = 1'b1;
+        end
+      end
+    end
+    if (!matched) begin
+      fail($sformatf("%s: capture reads %s, expected %s", when, capture_text(info, handle), allowed));
+      $display("  reads from cycle %0d to %0d, model %s", info_start, access_acked, board.describe_capture());
+    end else begin
+      board.capture_seen(info, handle[23:0], info_start);
+    end
+  endtask
+
+  task automatic clear_capture();
+    write_register(ADDRESS_STATUS, 32'h0000_0008);
+  endtask
+
+  // the case's expectation, first checked against the model, then read
+  task automatic expect_captured(logic [23:0] handle, logic [7:0] tag, int reason, string when);
+    if (!board.capture_held || board.capture_handle != handle || board.capture_info != info_value(tag, reason)) begin
+      fail($sformatf("bench error: %s, the model holds %s, the case needs handle 0x%06h tag %0d reason %0d", when,
+                     board.capture_held ? capture_text(board.capture_info, {8'd0, board.capture_handle}) : "no capture", handle,
+                     tag, reason));
+    end
+    check_capture(when);
+    expect_status();
+  endtask
+
+  task automatic expect_armed(string when);
+    if (!board.surely_armed()) begin
+      fail($sformatf("bench error: %s, the model expects a capture", when));
+    end
+    check_capture(when);
+    expect_status();
   endtask
 
   task automatic wait_cycles(int count);
@@ -1281,15 +1400,24 @@ module mrt_tb;
     neighbours_busy(70);
     tag_random = 1'b1;
     traffic_left = 1500;
-    wait_quiet();
+    fork
+      wait_quiet();
+      watch_capture(20);
+    join
     neighbours_fast();
     partial_in_order = 1'b0;
     partial_delay_high = 6;
     traffic_left = 1000;
-    wait_quiet();
+    fork
+      wait_quiet();
+      watch_capture(20);
+    join
     neighbours_busy(25);
     traffic_left = 500;
-    wait_quiet();
+    fork
+      wait_quiet();
+      watch_capture(20);
+    join
     check_counters("after random traffic");
     expect_status();
   endtask
@@ -1479,6 +1607,10 @@ module mrt_tb;
     write_register(ADDRESS_STATUS, 32'h0000_0007);
     expect_status();
 
+    // first-reject capture
+    check_capture_reasons(plain, open_rights, wide);
+    check_capture_race(plain, open_rights);
+
     // register map
     expect_register(ADDRESS_ID, ID_VALUE);
     check_unmapped(16'h0008);
@@ -1488,6 +1620,8 @@ module mrt_tb;
     check_unmapped(16'h0060);
     check_unmapped(16'h007C);
     check_unmapped(16'h00B4);
+    check_unmapped(16'h00BC);
+    check_unmapped(16'h00C8);
     check_unmapped(16'h0100);
     check_unmapped(16'h4000);
     check_unmapped(16'hFFFC);
@@ -1533,6 +1667,525 @@ module mrt_tb;
     partial_stale_queue.push_back(stale);
   endtask
 
+  // the first reject of each reason, held against later rejects of every reason, and the writes that clear it or not
+  task automatic check_capture_reasons(int plain, int open_rights, int wide);
+    logic [23:0] handle = handle_of(open_rights);
+    logic [63:0] base = base_of(open_rights);
+    logic [63:0] length = board.region_of(open_rights).fields.length;
+    logic [23:0] stranger = {8'h55, 16'h3CA5};
+    logic [23:0] handles[6];
+    logic [63:0] addresses[6];
+    logic [31:0] lengths[6];
+    int          reasons[6] = '{1, 2, 3, 4, 4, 1};
+    logic [7:0]  tags[6] = '{8'hA5, 8'h5A, 8'hC3, 8'h3C, 8'h96, 8'h69};
+    logic [31:0] kept[3] = '{32'h0000_0000, 32'h0000_0007, 32'hFFFF_FFF7};
+    logic [23:0] renewed = handle ^ 24'h00_8001;
+
+    // stale_fetch stays set through the clears of bit 3, and the mask fails the plain region alone
+    stale_fetch(5'd22);
+    wait_quiet();
+    write_register(ADDRESS_RIGHTS_MASK, 32'h0000_0002);
+    handles[0] = {8'hAA, 16'hC35A};
+    handles[1] = handle ^ 24'h00_FFFF;
+    handles[2] = handle_of(plain);
+    handles[3] = handle;
+    handles[4] = handle_of(wide);
+    handles[5] = stranger;
+    addresses[0] = 64'h0123_4567_89AB_CDEF;
+    addresses[1] = base + 64;
+    addresses[2] = base_of(plain) + 64;
+    addresses[3] = base - 1;
+    addresses[4] = base_of(wide) + 64'h80_0000_0000;
+    addresses[5] = 64'h0;
+    lengths = '{32'd0, 32'd64, 32'd64, 32'd2, 32'd4096, 32'd100};
+    for (int round = 0; round < 6; round++) begin
+      string when = $sformatf("first reject of reason %0d, case %0d", reasons[round], round);
+      clear_capture();
+      expect_armed($sformatf("%s, after the clear", when));
+
+      // passing requests, the first reject, then one of every reason
+      push_request(handle, base + 128, 32'd64, 0);
+      push_request(handle, base + length, 32'd0, 0);
+      push_request(handles[round], addresses[round], lengths[round], 3, tags[round]);
+      push_request(stranger ^ 24'(round + 1), 64'h1000, 32'd64, 3);
+      push_request(handle ^ 24'h00_0100, base, 32'd64, 3);
+      push_request(handle_of(plain), base_of(plain), 32'd0, 3);
+      push_request(handle, base + length - 4, 32'd8, 3);
+      push_request(handle, base + 256, 32'd64, 0);
+      wait_quiet();
+      expect_captured(handles[round], tags[round], reasons[round], when);
+    end
+
+    // writes without bit 3 of STATUS, and writes to the read-only registers
+    foreach (kept[k]) begin
+      write_register(ADDRESS_STATUS, kept[k]);
+      expect_captured(stranger, 8'h69, 1, $sformatf("after a write of 0x%08h to STATUS", kept[k]));
+    end
+    write_register(ADDRESS_ERROR_HANDLE, 32'hFFFF_FFFF);
+    write_register(ADDRESS_ERROR_INFO | 16'h0003, 32'hFFFF_FFFF);
+    write_register(ADDRESS_ERROR_INFO, 32'h0000_0000);
+    expect_captured(stranger, 8'h69, 1, "after writes to ERROR_HANDLE and ERROR_INFO");
+    expect_register(ADDRESS_ERROR_INFO | 16'h0002, info_value(8'h69, 1));
+    expect_register(ADDRESS_ERROR_HANDLE | 16'h0001, {8'd0, stranger});
+    expect_register(ADDRESS_STATUS, 32'd0, 32'hFFFF_FCF0);
+
+    // a write of every bit clears, and the next reject is captured
+    write_register(ADDRESS_STATUS, 32'hFFFF_FFFF);
+    expect_armed("after a write of 0xFFFFFFFF to STATUS");
+    push_request(renewed, base + 512, 32'd64, 3, 8'h0F);
+    push_request(handle_of(plain), base_of(plain) + 512, 32'd64, 3);
+    wait_quiet();
+    expect_captured(renewed, 8'h0F, 2, "first reject after a clear by a write of every bit");
+    write_register(ADDRESS_RIGHTS_MASK, 32'h0000_0000);
+  endtask
+
+  // A STATUS access raised on a planned core cycle, with a stale fetch response taken on the cycle at the first
+  // offset from it and a rejected request accepted on the cycle at the second. The access waits for a reg_clk edge
+  // whose next core_clk edge is 0.1 to 0.35 ns away, so every such access reaches the core domain on the same
+  // core cycle after it.
+  task automatic race_access(bit clear, int stale, int request, logic [23:0] handle, logic [63:0] va,
+                             logic [31:0] length, logic [7:0] tag, output logic [31:0] value, output longint low,
+                             output longint high);
+    int     lead = 4;
+    longint start;
+    real    gap;
+    bit     done;
+
+    do begin
+      @(posedge reg_clk);
+      gap = core_rise + core_period - $realtime;
+    end while (gap < 0.1 || gap > 0.35);
+    start = cycle + longint'($floor((reg_period * real'(lead) - gap) / core_period)) + 1;
+    accept_cycle[tag] = -1;
+    push_request(handle, va, length, 3, tag, start + request - 1);
+    forced_id = 5'd20;
+    forced_taken = -1;
+    fork
+      begin
+        repeat (lead - 1) @(posedge reg_clk);
+        csr_access(clear, ADDRESS_STATUS, 32'h0000_0009, value, done);
+      end
+      begin
+        do begin
+          @(negedge core_clk);
+        end while (cycle < start + stale - 1);
+        forced_valid <= 1'b1;
+      end
+    join
+    low = access_start;
+    high = access_acked;
+    while (accept_cycle[tag] < 0 && cycle < start + request + 100) begin
+      @(negedge core_clk);
+    end
+    if (low != start || forced_taken != start + stale || accept_cycle[tag] != start + request) begin
+      fail($sformatf("bench error: access raised on cycle %0d, stale response taken on %0d, request accepted on %0d; planned %0d, %0d and %0d",
+                     low, forced_taken, accept_cycle[tag], start, start + stale, start + request));
+    end
+    if (clear) begin
+      note_write(ADDRESS_STATUS, 32'h0000_0009);
+    end
+  endtask
+
+  // STATUS reads or clears swept over a stale fetch response and a reject that lags it by the given cycles
+  // The outcome of each offset is 0 for neither event, 1 for stale_fetch alone, 2 for error_captured alone and 3 for
+  // both, as seen by a read or kept by a clear.
+  task automatic race_sweep(bit clear, int lag, int reason, logic [23:0] handle, logic [63:0] va, logic [31:0] length,
+                            output int stale_only, output int capture_only);
+    int          earliest = -8;
+    int          latest = 20;
+    logic [31:0] value;
+    longint      low;
+    longint      high;
+    bit          stale[$];
+    bit          captured[$];
+    string       pattern = "";
+    string       name = clear ? "clears" : "reads";
+    string       when;
+
+    stale_only = 0;
+    capture_only = 0;
+    for (int offset = earliest; offset <= latest; offset++) begin
+      when = $sformatf("clear race, reason %0d, %s, offset %0d", reason, name, offset);
+
+      // a read starts with both bits clear, a clear with both set
+      if (clear) begin
+        stale_fetch(5'd21);
+        push_request({8'h66, 16'h0FF0}, 64'h0, 32'd64, 3, 8'h4B);
+      end else begin
+        write_register(ADDRESS_STATUS, 32'h0000_0009);
+      end
+      wait_quiet();
+      expect_status();
+
+      race_access(clear, offset, offset + lag, handle, va, length, 8'hB4, value, low, high);
+      wait_quiet();
+      if (clear) begin
+        read_register(ADDRESS_STATUS, value);
+        if (!value[STATUS_STALE_FETCH] && forced_taken >= high) begin
+          fail($sformatf("%s: stale_fetch cleared by a clear acknowledged before the response", when));
+        end
+        board.stale_fetch = value[STATUS_STALE_FETCH];
+      end else begin
+        if (value[STATUS_STALE_FETCH] && forced_taken >= high) begin
+          fail($sformatf("%s: STATUS read saw stale_fetch before the response was taken", when));
+        end
+        check_captured_bit(value, when);
+      end
+      check_capture(when);
+      if (clear && value[STATUS_ERROR_CAPTURED] != board.capture_held) begin
+        fail($sformatf("%s: STATUS bit 3 reads %0d, but ERROR_INFO.valid %0d", when, value[STATUS_ERROR_CAPTURED],
+                       board.capture_held));
+      end
+      stale.push_back(value[STATUS_STALE_FETCH]);
+      captured.push_back(value[STATUS_ERROR_CAPTURED]);
+      pattern = {pattern, $sformatf("%0d", 2 * value[STATUS_ERROR_CAPTURED] + value[STATUS_STALE_FETCH])};
+      stale_only += int'(value[STATUS_STALE_FETCH] && !value[STATUS_ERROR_CAPTURED]);
+      capture_only += int'(!value[STATUS_STALE_FETCH] && value[STATUS_ERROR_CAPTURED]);
+    end
+    $display("clear race, reason %0d, %s, request lag %0d, offsets %0d to %0d: %s", reason, name, lag, earliest, latest,
+             pattern);
+
+    // each bit steps once inside the window, reads seeing early events and clears keeping late ones
+    foreach (stale[k]) begin
+      if (k > 0 && (stale[k] != stale[k - 1] && stale[k] != clear || captured[k] != captured[k - 1] &&
+                    captured[k] != clear)) begin
+        fail($sformatf("clear race, reason %0d, %s: outcome not a single step at offset %0d (%s)", reason, name,
+                       earliest + k, pattern));
+      end
+    end
+    if (stale[0] == clear || captured[0] == clear || stale[$] != clear || captured[$] != clear) begin
+      fail($sformatf("clear race, reason %0d, %s: offsets %0d to %0d do not span the edge of the access (%s)", reason,
+                     name, earliest, latest, pattern));
+    end
+  endtask
+
+  // The reads find the lag of the request behind the stale response that puts both on one edge, which the second
+  // read sweep confirms. At that lag a clear keeps stale_fetch from the edge on which the write is latched, and
+  // clears the capture one edge later, so exactly one offset keeps stale_fetch alone: the reject counted on the
+  // write's edge is cleared, and the one counted on the next edge, where the clear of bit 3 takes effect, is kept.
+  task automatic check_capture_race(int plain, int open_rights);
+    logic [23:0] handles[4];
+    logic [63:0] addresses[4];
+    logic [31:0] lengths[4] = '{32'd64, 32'd64, 32'd64, 32'd2};
+    int          stale_only;
+    int          capture_only;
+    int          lag;
+
+    write_register(ADDRESS_RIGHTS_MASK, 32'h0000_0002);
+    handles[0] = {8'hD2, 16'h4B1E};
+    handles[1] = handle_of(open_rights) ^ 24'h00_3300;
+    handles[2] = handle_of(plain);
+    handles[3] = handle_of(open_rights);
+    addresses[0] = 64'h2000;
+    addresses[1] = base_of(open_rights) + 64;
+    addresses[2] = base_of(plain) + 64;
+    addresses[3] = base_of(open_rights) - 1;
+    for (int reason = 1; reason <= 4; reason++) begin
+      race_sweep(1'b0, 0, reason, handles[reason - 1], addresses[reason - 1], lengths[reason - 1], stale_only,
+                 capture_only);
+      if (stale_only > 0 && capture_only > 0) begin
+        fail($sformatf("clear race, reason %0d: reads saw stale_fetch alone and error_captured alone, so their delays vary",
+                       reason));
+      end
+      lag = capture_only - stale_only;
+      race_sweep(1'b0, lag, reason, handles[reason - 1], addresses[reason - 1], lengths[reason - 1], stale_only,
+                 capture_only);
+      if (stale_only + capture_only > 0) begin
+        fail($sformatf("clear race, reason %0d: at request lag %0d reads still saw one bit alone", reason, lag));
+      end
+      race_sweep(1'b1, lag, reason, handles[reason - 1], addresses[reason - 1], lengths[reason - 1], stale_only,
+                 capture_only);
+      if (stale_only == 0) begin
+        fail($sformatf("clear race, reason %0d: no offset kept stale_fetch alone, so bit 3 cleared on the write's own edge",
+                       reason));
+      end
+      if (stale_only > 1) begin
+        fail($sformatf("clear race, reason %0d: %0d offsets kept stale_fetch alone, so a reject counted on the edge on which the clear of bit 3 took effect was lost",
+                       reason, stale_only));
+      end
+      if (capture_only > 0) begin
+        fail($sformatf("clear race, reason %0d: a capture was kept where stale_fetch of the same edge was cleared", reason));
+      end
+    end
+    write_register(ADDRESS_RIGHTS_MASK, 32'h0000_0000);
+    expect_status();
+  endtask
+
+  // a core reset clears a held capture, and the first request that the block accepts after it is captured
+  task automatic check_capture_resets();
+    logic [23:0] first = {8'hC6, 16'h9A5F};
+    logic [23:0] second = {8'h39, 16'h65A0};
+    longint      accepted;
+
+    neighbours_fast();
+    partial_in_order = 1'b1;
+    clear_capture();
+    push_request(first, 64'h4000, 32'd64, 3, 8'h93);
+    wait_quiet();
+    expect_captured(first, 8'h93, 1, "before a register reset");
+    pulse_reg_reset();
+    expect_captured(first, 8'h93, 1, "after a register reset");
+
+    pulse_core_reset();
+    expect_armed("after a core reset");
+    expect_register(ADDRESS_ERROR_HANDLE, 32'd0);
+    expect_register(ADDRESS_ERROR_INFO, 32'd0);
+
+    // the request waits at the port through the reset
+    push_request(first, 64'h4000, 32'd64, 3, 8'h93);
+    wait_quiet();
+    expect_captured(first, 8'h93, 1, "before a core reset with a request waiting");
+    fork
+      pulse_core_reset();
+      begin
+        wait (!core_rst_n);
+        #(2.0 * core_period);
+        push_request(second, 64'h8000, 32'd0, 3, 8'h6C);
+      end
+    join
+    wait_accepted(8'h6C, accepted);
+    if (ready_cycle <= release_cycle || accepted != ready_cycle) begin
+      fail($sformatf("request waiting through the core reset accepted on cycle %0d, req_ready first high on %0d, reset released on %0d",
+                     accepted, ready_cycle, release_cycle));
+    end
+    wait_quiet();
+    expect_captured(second, 8'h6C, 1, "first request accepted after a core reset");
+
+    // a register reset with the capture armed leaves it armed
+    clear_capture();
+    pulse_reg_reset();
+    expect_armed("after a register reset with the capture armed");
+    push_request(first ^ 24'h00_00FF, 64'h4000, 32'd64, 3, 8'h27);
+    wait_quiet();
+    expect_captured(first ^ 24'h00_00FF, 8'h27, 1, "first reject after a register reset");
+  endtask
+
+  // The clearing write is raised while the core domain is in reset, so it is carried out after the release and races
+  // the first reject counted then. Offset 0 has the reject waiting at the port through the reset, accepted on the
+  // first cycle with req_ready high; each later offset presents it one cycle later.
+  task automatic clear_over_core_reset(int offsets);
+    logic [23:0] earlier = {8'hB7, 16'h1C3E};
+    logic [23:0] later = {8'h4E, 16'hD029};
+    logic [31:0] info;
+    logic [31:0] handle;
+    logic [31:0] status;
+    logic [31:0] rejects;
+    logic [31:0] ignored;
+    bit          done;
+    bit          held;
+    longint      ready_lag = -1;
+    longint      wait_start;
+    longint      raised;
+    longint      acknowledged;
+    string       outcome;
+    string       pattern = "";
+
+    neighbours_fast();
+    partial_in_order = 1'b1;
+    for (int offset = 0; offset < offsets; offset++) begin
+      logic [23:0] swept = {8'hD4, 8'(offset), 8'h5B};
+      logic [7:0]  tag = 8'(8'h40 + offset);
+      string       when = $sformatf("clear over a core reset, reject at offset %0d", offset);
+
+      clear_capture();
+      push_request(earlier ^ 24'(offset), 64'h6000, 32'd64, 3, 8'hE2);
+      wait_quiet();
+      expect_captured(earlier ^ 24'(offset), 8'hE2, 1, $sformatf("%s, before the reset", when));
+
+      // reset, the write raised inside it, the reject presented after it
+      accept_cycle[tag] = -1;
+      fork
+        pulse_core_reset();
+        begin
+          wait (!core_rst_n);
+          @(posedge reg_clk);
+          if (offset == 0) begin
+            push_request(swept, 64'h2000, 32'd64, 3, tag);
+          end
+          csr_access(1'b1, ADDRESS_STATUS, 32'h0000_0008, ignored, done);
+        end
+        begin
+          wait (!core_rst_n);
+          wait (core_rst_n);
+          if (offset > 0) begin
+            push_request(swept, 64'h2000, 32'd64, 3, tag, cycle + ready_lag + longint'(offset));
+          end
+        end
+      join
+      if (!done || access_acked <= release_cycle) begin
+        fail($sformatf("%s: clearing write raised in the reset acknowledged on cycle %0d, reset released on %0d", when,
+                       access_acked, release_cycle));
+      end
+      note_write(ADDRESS_STATUS, 32'h0000_0008);
+      raised = access_start;
+      acknowledged = access_acked;
+      wait_start = cycle;
+      while (accept_cycle[tag] < 0 && cycle < wait_start + 200) begin
+        @(negedge core_clk);
+      end
+      if (offset == 0) begin
+        ready_lag = ready_cycle - release_cycle;
+      end
+      if (ready_cycle <= release_cycle || accept_cycle[tag] != ready_cycle + longint'(offset)) begin
+        fail($sformatf("bench error: %s accepted on cycle %0d, req_ready first high on %0d, reset released on %0d", when,
+                       accept_cycle[tag], ready_cycle, release_cycle));
+      end
+      wait_quiet();
+
+      // either the reject held with STATUS bit 3, or nothing and bit 3 clear, and counted either way
+      read_register(ADDRESS_ERROR_INFO, info);
+      read_register(ADDRESS_ERROR_HANDLE, handle);
+      read_register(ADDRESS_STATUS, status);
+      read_register(ADDRESS_COUNTERS + 16'(4 * int'(COUNT_REJECT_INVALID)), rejects);
+      held = info[INFO_VALID];
+      if (held && (info != info_value(tag, 1) || handle != {8'd0, swept} || !status[STATUS_ERROR_CAPTURED]) ||
+          !held && (info != 32'd0 || handle != 32'd0 || status[STATUS_ERROR_CAPTURED])) begin
+        fail($sformatf("%s: capture reads %s with STATUS 0x%08h, expected handle 0x%06h tag %0d reason 1 with STATUS bit 3 set, or no capture with bit 3 clear",
+                       when, capture_text(info, handle), status, swept, tag));
+      end
+      if (rejects != 32'd1) begin
+        fail($sformatf("%s: COUNT_REJECT_INVALID reads %0d, expected 1", when, rejects));
+      end
+      outcome = held ? "reject held" : "reject cleared by the write";
+      $display("%s: write raised on cycle %0d and acknowledged on %0d, reset released on %0d, reject accepted on %0d, %s",
+               when, raised, acknowledged, release_cycle, accept_cycle[tag], outcome);
+      pattern = {pattern, held ? "H" : "C"};
+      check_counters(when);
+
+      // a later reject finds the capture armed, or held
+      push_request(later ^ 24'(offset), 64'h3000, 32'd64, 3, 8'hA7);
+      wait_quiet();
+      if (held) begin
+        expect_captured(swept, tag, 1, $sformatf("%s, held, then a later reject", when));
+      end else begin
+        expect_captured(later ^ 24'(offset), 8'hA7, 1, $sformatf("%s, cleared, then a later reject", when));
+      end
+    end
+    $display("clear over a core reset, offsets 0 to %0d (H held, C cleared): %s", offsets - 1, pattern);
+  endtask
+
+  // A clearing write cut by a register reset at points from just after csr_req rises to just before csr_ack. A
+  // reset that falls before the first reg_clk edge after csr_req rose leaves the access unseen, so the old capture
+  // must stay there.
+  task automatic clear_cut_by_reg_reset(int index, int points);
+    logic [23:0] held_handle;
+    logic [23:0] fresh;
+    logic [7:0]  held_tag = 8'h3D;
+    logic [7:0]  fresh_tag = 8'hC8;
+    logic [31:0] info;
+    logic [31:0] handle;
+    logic [31:0] status;
+    logic [31:0] ignored;
+    bit          done;
+    bit          kept;
+    real         start;
+    real         fall;
+    real         span;
+    real         offset;
+    string       outcome;
+    string       pattern = "";
+
+    neighbours_fast();
+    partial_in_order = 1'b1;
+
+    // csr_req to csr_ack of an uncut clear
+    fork
+      csr_access(1'b1, ADDRESS_STATUS, 32'h0000_0008, ignored, done);
+      begin
+        @(posedge reg_clk);
+        start = $realtime;
+      end
+    join
+    note_write(ADDRESS_STATUS, 32'h0000_0008);
+    span = register_ack_time - reg_period - start;
+
+    for (int point = 0; point < points; point++) begin
+      string when;
+      held_handle = handle_of(index) ^ {8'd0, 16'(16'h5A01 + point)};
+      fresh = {8'hE9, 8'(point), 8'h17};
+      offset = 0.3 + (span - 0.6) * real'(point) / real'(points - 1);
+
+      clear_capture();
+      push_request(held_handle, base_of(index) + 64, 32'd64, 3, held_tag);
+      wait_quiet();
+      expect_captured(held_handle, held_tag, 2, $sformatf("clear cut by a register reset, point %0d, before", point));
+
+      fork
+        csr_access(1'b1, ADDRESS_STATUS, 32'h0000_0008, ignored, done);
+        begin
+          @(posedge reg_clk);
+          start = $realtime;
+          #(offset);
+          pulse_reg_reset();
+        end
+        begin
+          @(negedge reg_rst_n);
+          fall = $realtime;
+        end
+      join
+      repeat (3) @(posedge reg_clk);
+      when = $sformatf("clear cut by a register reset %0.2f ns after csr_req", fall - start);
+
+      // the old capture, or nothing with the capture armed
+      read_register(ADDRESS_ERROR_INFO, info);
+      read_register(ADDRESS_ERROR_HANDLE, handle);
+      read_register(ADDRESS_STATUS, status);
+      kept = info[INFO_VALID];
+      if (kept && (info != info_value(held_tag, 2) || handle != {8'd0, held_handle} || !status[STATUS_ERROR_CAPTURED]) ||
+          !kept && (info != 32'd0 || handle != 32'd0 || status[STATUS_ERROR_CAPTURED])) begin
+        fail($sformatf("%s: capture reads %s with STATUS 0x%08h, expected handle 0x%06h tag %0d reason 2 with STATUS bit 3 set, or no capture with bit 3 clear",
+                       when, capture_text(info, handle), status, held_handle, held_tag));
+      end
+      if (kept && done) begin
+        fail($sformatf("%s: the clear was acknowledged, but the capture is still held", when));
+      end
+      if (!kept && fall < start + reg_period) begin
+        fail($sformatf("%s: capture cleared by a write that no reg_clk edge sampled", when));
+      end
+      if (kept) begin
+        board.clear_started(-1);
+      end else begin
+        board.arm_capture(access_start, cycle);
+      end
+      outcome = kept ? "not carried out, capture kept" : "carried out, capture cleared";
+      $display("%s: %s", when, outcome);
+      pattern = {pattern, kept ? "K" : "C"};
+      check_capture(when);
+
+      // one reject shows whether the capture was armed again
+      push_request(fresh, 64'h5000, 32'd64, 3, fresh_tag);
+      wait_quiet();
+      if (kept) begin
+        expect_captured(held_handle, held_tag, 2, $sformatf("%s, kept, then a reject", when));
+      end else begin
+        expect_captured(fresh, fresh_tag, 1, $sformatf("%s, cleared, then a reject", when));
+      end
+    end
+    $display("clear cut by a register reset, %0d points over %0.2f ns (K kept, C cleared): %s", points, span, pattern);
+  endtask
+
+  // the capture read while traffic runs, with a clear now and then
+  task automatic watch_capture(int unsigned clear_percent);
+    int reads = 0;
+    int held = 0;
+    int clears = 0;
+    while (!neighbours_idle()) begin
+      wait_cycles(int'(random.between(20, 300)));
+      if (neighbours_idle()) begin
+        break;
+      end
+      if (random.chance(clear_percent)) begin
+        clear_capture();
+        clears++;
+      end else begin
+        check_capture("in traffic");
+        reads++;
+        held += int'(board.capture_held);
+      end
+    end
+    $display("capture in traffic: %0d reads, %0d of them valid, %0d clears", reads, held, clears);
+  endtask
+
   // more distinct misses than miss entries, slow reordered fetches, lines shared by requests
   task automatic test_miss_storm();
     int          indices[$];
@@ -2287,6 +2940,7 @@ module mrt_tb;
     generator.percent_hot = 50;
     generator.percent_outside = 0;
     generator.percent_bad_key = 0;
+    clear_capture();
 
     // rewrites and invalidates while requests on that index are parked and fetching
     for (int round = 0; round < 6; round++) begin
@@ -2304,6 +2958,7 @@ module mrt_tb;
       end
       wait_cycles(200);
       check_descriptor(12);
+      check_capture("in traffic with commands");
     end
     traffic_left = 0;
     wait_quiet();
@@ -2724,6 +3379,8 @@ module mrt_tb;
       stale_to_queued(92, leads[k]);
     end
     answer_on_transfer(93);
+    check_capture_resets();
+    clear_over_core_reset(10);
 
     // tags and fetch identifiers of before the reset, reused
     setup_traffic_regions(indices, 8);
@@ -3024,10 +3681,12 @@ module mrt_tb;
     bit          done;
 
     setup_traffic_regions(indices, 6);
+    clear_capture();
     neighbours_busy(80);
     tag_random = 1'b1;
     traffic_left = 1000000;
     sweep_reset_over_write(1, 80);
+    check_capture("after register resets over writes");
     sweep_reset_over_read(1, 80);
 
     // a descriptor read command cut off anywhere is carried out once or not at all
@@ -3055,6 +3714,7 @@ module mrt_tb;
     wait_quiet();
     check_counters("after the register resets");
     expect_status();
+    clear_cut_by_reg_reset(indices[0], 16);
   endtask
 
   // both resets together from the state of running traffic
@@ -3821,6 +4481,7 @@ module mrt_tb;
       partial_held[t] = 1'b0;
       partial_forced[t] = -1;
       partial_taken[t] = -1;
+      accept_cycle[t] = -1;
     end
     core_phase = 0.1 + 0.001 * real'(random.below(800));
     reg_phase = 0.1 + 0.001 * real'(random.below(4800));
