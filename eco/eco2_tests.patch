diff -ruN a/tb/ppe_model_pkg.sv b/tb/ppe_model_pkg.sv
--- a/tb/ppe_model_pkg.sv	2026-12-26 04:24:01.916551539 +0000
+++ b/tb/ppe_model_pkg.sv	2026-12-26 04:24:01.920752237 +0000
@@ -288,6 +288,8 @@
     int unsigned header_count;
     int unsigned result_count;
     int unsigned drop_count;
+    bit revision_b;
+    bit [5:0] dispatch_limit;
     ppe_program programs[NUM_ENGINES];
 
     function new();
@@ -306,6 +308,7 @@
       header_count = 0;
       result_count = 0;
       drop_count = 0;
+      dispatch_limit = 0;
     endfunction
 
     function bit [1:0] access(bit write, bit [15:0] address, bit [31:0] data, output bit [31:0] read_data);
@@ -339,7 +342,11 @@
         REG_HEADER_COUNT: read_data = header_count;
         REG_RESULT_COUNT: read_data = result_count;
         REG_DROP_COUNT: read_data = drop_count;
-        REG_DISPATCH_LIMIT: read_data = 0;
+        REG_DISPATCH_LIMIT: begin
+          if (write && revision_b)
+            dispatch_limit = data[5:0];
+          read_data = {26'd0, dispatch_limit};
+        end
         default: return STATUS_NO_REG;
       endcase
       if (write)
diff -ruN a/tb/ppe_stimulus_pkg.sv b/tb/ppe_stimulus_pkg.sv
--- a/tb/ppe_stimulus_pkg.sv	2026-12-26 04:24:01.916781680 +0000
+++ b/tb/ppe_stimulus_pkg.sv	2026-12-26 04:24:01.920249634 +0000
@@ -53,6 +53,7 @@
   localparam int WAKE_LOOP = 10;
   localparam int WAKE_WORDS = WAKE_LOOP + 1;
   localparam bit [7:0] CODE_WAKE = 8'h3E;
+  localparam bit [7:0] CODE_DISPATCH = 8'h3D;
 
   function automatic bit [31:0] random32();
     return $urandom();
@@ -466,6 +467,17 @@
     return header;
   endfunction
 
+  // One lookup a header, so that a held response keeps the header's slot. Its key is header bytes 0 and 1, so
+  // that the table sees which engine took each header.
+  function automatic ppe_program dispatch_program();
+    ppe_program instructions;
+    instructions = new();
+    instructions.write(0, encode(0, 16'hFFFF, 0, COND_NEVER, 0, OP_KEY, 3'd0, SRC_FIELD, 0));
+    instructions.write(1, encode(0, 0, 0, COND_NEVER, 0, OP_LOOKUP, 0, 4'd14, 0));
+    instructions.write(2, encode(0, 0, 0, COND_NEVER, 0, OP_END, 0, 4'd14, {8'd0, CODE_DISPATCH}));
+    return instructions;
+  endfunction
+
   function automatic insn_t random_word(bit [3:0] op, int first, int last);
     insn_t word;
     bit [15:0] mask;
diff -ruN a/tb/ppe_tb.sv b/tb/ppe_tb.sv
--- a/tb/ppe_tb.sv	2026-12-26 04:24:01.916593668 +0000
+++ b/tb/ppe_tb.sv	2026-12-26 04:24:01.920361193 +0000
@@ -245,6 +245,33 @@
   int word_tag;
   longint word_lead;
 
+  // the dispatch cases hold each reset for the eight ring_clk edges that both resets need
+  localparam int MINIMUM_RING_EDGES = 8;
+
+  // revision B: the dispatcher's choices, each seen in the tag of its header's lookup
+  class dispatch_record;
+    longint accepted;
+    int serial;
+    int engine;
+    bit [7:0] enable;
+    int window;
+    int limit;
+    bit case_header;
+  endclass
+
+  dispatch_record dispatch_records[$];
+  int lookup_engines[int];
+  int lookup_repeats;
+  bit dispatch_watch;
+  bit dispatch_case_headers;
+  int limit_window;
+  int window_old[$];
+  int window_new[$];
+  int source_gap_fixed;
+  bit trace_enable;
+  bit [63:0] trace_digest;
+  longint trace_cycles;
+
   // pass-through
   logic [559:0] pt_history[3];
   int pt_samples;
@@ -399,6 +426,7 @@
   // packet clock domain of the testbench
   always @(posedge pkt_clk) begin
     pkt_cycle++;
+    sample_dispatch();
     sample_word_ready();
 
     // first hdr_ready after a packet reset
@@ -438,7 +466,10 @@
         source_beat = 2;
       else begin
         source_beat = 0;
-        source_gap = (source_gap_max > 0) ? int'($urandom_range(source_gap_max, 0)) : 0;
+        if (source_gap_fixed > 0)
+          source_gap = source_gap_fixed;
+        else
+          source_gap = (source_gap_max > 0) ? int'($urandom_range(source_gap_max, 0)) : 0;
       end
     end
     if (source_beat == 0) begin
@@ -519,6 +550,7 @@
       assembling.number = header_number++;
       expected_queue.push_back(assembling);
       accept_cycles.push_back(pkt_cycle);
+      record_dispatch(data);
       registers.header_count++;
       mirror_expect_first = 1'b0;
     end else begin
@@ -611,6 +643,8 @@
     request_cycles.push_back(pkt_cycle);
     request_tags.push_back(int'(tag));
     request_ports.push_back(port);
+    if (dispatch_watch)
+      note_lookup(tag, key);
     lookups_by_engine[engine]++;
     outstanding_by_engine[engine]++;
     if (engine == order_engine) begin
@@ -1030,6 +1064,7 @@
     sink_held = 1'b0;
     table_clear();
     table_allowed_engines = '1;
+    clear_dispatch();
   endfunction
 
   task automatic pkt_reset_assert();
@@ -2232,7 +2267,9 @@
   typedef enum int {
     WORK_NONE,
     WORK_ACCESS,
-    WORK_COUNTERS
+    WORK_COUNTERS,
+    WORK_START,
+    WORK_CHECK
   } work_t;
 
   work_t work_kind;
@@ -2242,6 +2279,10 @@
   bit work_compare;
   int work_status;
   logic [31:0] work_read_data;
+  bit work_hold;
+  string work_name;
+  int work_expected[$];
+  int work_visible;
 
   initial begin : worker
     work_kind = WORK_NONE;
@@ -2250,6 +2291,8 @@
       case (work_kind)
         WORK_ACCESS: ring_access(work_write, work_address, work_data, work_status, work_read_data, work_compare);
         WORK_COUNTERS: check_counters();
+        WORK_START: start_dispatch_case(work_hold);
+        WORK_CHECK: check_dispatch(work_name, work_expected, work_visible);
         default: ;
       endcase
       work_kind = WORK_NONE;
@@ -2918,6 +2961,472 @@
     eco_work(WORK_COUNTERS);
   endtask
 
+  // a digest of hdr_ready and the table requests, for the comparison of runs
+  function automatic void sample_dispatch();
+    bit [63:0] folded;
+    if (!pkt_rst_n || !trace_enable)
+      return;
+    folded = {59'd0, hdr_ready, hdr_valid, hdr_last && hdr_valid, res_tvalid, 1'b0};
+    for (int p = 0; p < 2; p++)
+      if (tbl_req_valid[p])
+        folded ^= mix64(tbl_req_key[p][63:0] ^ {tbl_req_key[p][127:64]} ^ 64'({p, tbl_req_tag[p]}));
+    trace_digest = mix64(trace_digest ^ folded ^ 64'(trace_cycles));
+    trace_cycles++;
+  endfunction
+
+  // header bytes 0 and 1 carry the header's serial number, which its program makes key word 0
+  function automatic void record_dispatch(logic [511:0] data);
+    dispatch_record record;
+    if (!dispatch_watch)
+      return;
+    record = new();
+    record.accepted = pkt_cycle;
+    record.serial = int'({data[7:0], data[15:8]});
+    record.engine = -1;
+    record.enable = registers.engine_enable;
+    record.window = limit_window;
+    record.limit = int'(registers.dispatch_limit);
+    record.case_header = dispatch_case_headers;
+    dispatch_records.push_back(record);
+  endfunction
+
+  function automatic void note_lookup(logic [TAG_BITS-1:0] tag, logic [KEY_BITS-1:0] key);
+    if (lookup_engines.exists(int'(key[15:0])))
+      lookup_repeats++;
+    lookup_engines[int'(key[15:0])] = int'(tag[5:3]);
+  endfunction
+
+  function automatic void clear_dispatch();
+    dispatch_records.delete();
+    lookup_engines.delete();
+    lookup_repeats = 0;
+  endfunction
+
+  // No slot is freed while the table holds every response, so the queued count of an engine takes every header
+  // sent to it from a + 2 on. The engines over the limit drop out unless all of them are over it, and the round
+  // robin starts at the engine after the last one chosen.
+  function automatic int predict_engine(int k, int limit);
+    int queued[NUM_ENGINES];
+    bit [NUM_ENGINES-1:0] with_credit;
+    bit [NUM_ENGINES-1:0] under;
+    bit [NUM_ENGINES-1:0] candidates;
+    int pointer;
+    longint accepted;
+    accepted = dispatch_records[k].accepted;
+    foreach (queued[e])
+      queued[e] = 0;
+    for (int j = 0; j < k; j++)
+      if (dispatch_records[j].engine >= 0 && dispatch_records[j].accepted + 2 <= accepted)
+        queued[dispatch_records[j].engine]++;
+    for (int e = 0; e < NUM_ENGINES; e++) begin
+      with_credit[e] = dispatch_records[k].enable[e] && queued[e] < NUM_SLOTS;
+      under[e] = with_credit[e] && !(limit != 0 && queued[e] > limit);
+    end
+    candidates = (under != 0) ? under : with_credit;
+    pointer = (k == 0) ? 0 : (dispatch_records[k - 1].engine + 1) % NUM_ENGINES;
+    for (int i = 0; i < NUM_ENGINES; i++)
+      if (candidates[(pointer + i) % NUM_ENGINES])
+        return (pointer + i) % NUM_ENGINES;
+    return -1;
+  endfunction
+
+  // Every header is held to the rule with the limit of its cycle. A header accepted while a write of the limit is
+  // under way may follow either value, but once one has followed the new value every later one must.
+  task automatic check_dispatch(string name, int expected[$], input int need_visible = 0);
+    int engines[$];
+    int visible;
+    int predicted;
+    int old_choice;
+    int new_choice;
+    bit switched[$];
+    int misses;
+    bit same;
+    dispatch_record record;
+
+    // every response released, and each header's engine read from the tag of its lookup
+    while (source_queue.size() > 0 || source_beat != 0)
+      @(negedge pkt_clk);
+    wait_pkt(10);
+    trace_enable = 1'b0;
+    release_table();
+    wait_drained();
+    misses = 0;
+    visible = 0;
+    if (lookup_repeats != 0) begin
+      fail($sformatf("dispatch case %s: %0d headers looked up more than once", name, lookup_repeats));
+      misses++;
+    end
+    foreach (dispatch_records[k]) begin
+      if (lookup_engines.exists(dispatch_records[k].serial))
+        dispatch_records[k].engine = lookup_engines[dispatch_records[k].serial];
+      else begin
+        fail($sformatf("dispatch case %s: header %0d accepted in %0d made no lookup", name, k,
+                       dispatch_records[k].accepted));
+        return;
+      end
+    end
+    foreach (window_old[w])
+      switched.push_back(1'b0);
+    foreach (dispatch_records[k]) begin
+      record = dispatch_records[k];
+      if (record.case_header)
+        engines.push_back(record.engine);
+      if (record.window < 0) begin
+        predicted = predict_engine(k, record.limit);
+        if (predicted != predict_engine(k, 0))
+          visible++;
+        else
+          foreach (window_old[w])
+            if (predicted != predict_engine(k, window_old[w]) || predicted != predict_engine(k, window_new[w])) begin
+              visible++;
+              break;
+            end
+        if (record.engine != predicted) begin
+          misses++;
+          fail($sformatf("dispatch case %s: header %0d went to engine %0d, the rule with limit %0d gives %0d", name, k,
+                         record.engine, record.limit, predicted));
+        end
+      end else begin
+        old_choice = predict_engine(k, window_old[record.window]);
+        new_choice = predict_engine(k, window_new[record.window]);
+        if (record.engine == new_choice && new_choice != old_choice)
+          switched[record.window] = 1'b1;
+        else if (record.engine != old_choice || (switched[record.window] && old_choice != new_choice)) begin
+          misses++;
+          fail($sformatf("dispatch case %s: header %0d, during the write of the limit, went to engine %0d (old %0d, new %0d%s)",
+                         name, k, record.engine, old_choice, new_choice, switched[record.window] ? ", after a header took the new" : ""));
+        end
+      end
+    end
+    if (expected.size() > 0) begin
+      same = expected.size() == engines.size();
+      foreach (expected[i])
+        if (same && engines[i] != expected[i])
+          same = 1'b0;
+      if (!same) begin
+        misses++;
+        fail($sformatf("dispatch case %s: engines %p, expected %p", name, engines, expected));
+      end
+    end
+    if (revision_b && visible < need_visible) begin
+      misses++;
+      fail($sformatf("testbench: dispatch case %s: the limit changed %0d choices, at least %0d wanted", name, visible,
+                     need_visible));
+    end
+    $display("dispatch case %s: engines %p, %0d choices changed by the limit: %s", name, engines, visible,
+             (misses == 0) ? "pass" : "MISS");
+    if (misses != 0)
+      foreach (dispatch_records[k])
+        $display("  header %0d accepted in %0d, engine %0d, enable %h, limit %0d, write %0d, rule %0d", k,
+                 dispatch_records[k].accepted, dispatch_records[k].engine, dispatch_records[k].enable,
+                 dispatch_records[k].limit, dispatch_records[k].window, predict_engine(k, dispatch_records[k].limit));
+  endtask
+
+  // a packet reset opens each case, after which the pointer is at engine 0 and every count at 0
+  task automatic start_dispatch_case(bit hold);
+    wait_drained();
+    table_hold = 1'b0;
+    somewhere_in_pkt_cycle();
+    pkt_reset_pulse(PKT_RESET_PKT_EDGES, MINIMUM_RING_EDGES);
+    wait_ring(10);
+    while (!hdr_ready)
+      @(negedge pkt_clk);
+    clear_dispatch();
+    window_old.delete();
+    window_new.delete();
+    limit_window = -1;
+    dispatch_case_headers = 1'b0;
+    dispatch_watch = 1'b1;
+    table_hold = hold;
+    table_allowed_engines = '1;
+  endtask
+
+  task automatic finish_dispatch_case();
+    while (source_queue.size() > 0 || source_beat != 0)
+      @(negedge pkt_clk);
+    wait_pkt(10);
+    trace_enable = 1'b0;
+    dispatch_case_headers = 1'b0;
+    source_gap_fixed = 0;
+    release_table();
+    wait_drained();
+    dispatch_watch = 1'b0;
+    eco_work(WORK_COUNTERS);
+  endtask
+
+  int dispatch_serial;
+
+  task automatic send_headers(int count);
+    for (int i = 0; i < count; i++) begin
+      queue_header(fixed_header(dispatch_serial, 16'(dispatch_serial)), {16'hEC04, 16'(dispatch_serial)});
+      dispatch_serial++;
+    end
+  endtask
+
+  task automatic wait_sent();
+    while (source_queue.size() > 0 || source_beat != 0)
+      @(negedge pkt_clk);
+  endtask
+
+  task automatic preload(int engine, int count);
+    eco_enable(8'(1 << engine));
+    wait_pkt(8);
+    send_headers(count);
+    wait_sent();
+  endtask
+
+  task automatic start_case_headers();
+    eco_enable(8'hFF);
+    wait_pkt(20);
+    dispatch_case_headers = 1'b1;
+  endtask
+
+  task automatic wait_accepted(int count);
+    int seen;
+    do begin
+      @(negedge pkt_clk);
+      seen = 0;
+      foreach (dispatch_records[k])
+        if (dispatch_records[k].case_header)
+          seen++;
+    end while (seen < count);
+  endtask
+
+  task automatic limit_write_in_traffic(logic [31:0] value);
+    int status;
+    logic [31:0] read_data;
+    window_old.push_back(int'(registers.dispatch_limit));
+    limit_window = window_old.size() - 1;
+    eco_access(1'b1, REG_DISPATCH_LIMIT, value, 1'b1, status, read_data);
+    window_new.push_back(int'(registers.dispatch_limit));
+    limit_window = -1;
+    if (status != STATUS_DONE)
+      fail($sformatf("write of %0d to DISPATCH_LIMIT in traffic answered with status %0d", value, status));
+  endtask
+
+  function automatic void round_robin(ref int expected[$], input int first, input int count, input int width);
+    for (int i = 0; i < count; i++)
+      expected.push_back((first + i) % width);
+  endfunction
+
+  task automatic skip_at_one(string name);
+    int expected[$];
+    preload(3, 3);
+    eco_write(REG_DISPATCH_LIMIT, 2);
+    start_case_headers();
+    send_headers(23);
+    wait_sent();
+    if (revision_b) begin
+      for (int pass = 0; pass < 3; pass++)
+        expected = {expected, 4, 5, 6, 7, 0, 1, 2};
+      expected = {expected, 3, 4};
+    end else
+      round_robin(expected, 4, 23, NUM_ENGINES);
+    eco_check(name, expected, 2);
+  endtask
+
+  task automatic test_eco_dispatch();
+    ppe_program lookup_end;
+    int expected[$];
+    int status;
+    logic [31:0] read_data;
+    bit [63:0] digests[$];
+    int limits[3];
+    int headers_before;
+    longint stalls_mark;
+
+    lookup_end = dispatch_program();
+    wait_drained();
+    load_program(lookup_end, 3, 8'hFF);
+    active_program = lookup_end;
+    eco_enable(8'hFF);
+    settle_allowed_engines();
+    source_gap_max = 0;
+    sink_ready_percent = 100;
+    dispatch_serial = 0;
+
+    // register
+    eco_start(1'b0);
+    eco_write(REG_DISPATCH_LIMIT, 32'hFFFF_FFC5);
+    eco_access(1'b0, REG_DISPATCH_LIMIT, 0, 1'b0, status, read_data);
+    $display("dispatch case register: status %0d, reads %h: %s", status, read_data,
+             (status == STATUS_DONE && read_data == (revision_b ? 32'h5 : 32'h0)) ? "pass" : "MISS");
+    if (status != STATUS_DONE || read_data != (revision_b ? 32'h5 : 32'h0))
+      fail($sformatf("DISPATCH_LIMIT read %h with status %0d after a write of ffffffc5, expected %h", read_data,
+                     status, revision_b ? 32'h5 : 32'h0));
+    dispatch_watch = 1'b0;
+
+    // reset value, then 32 and 63, each the same as revision A
+    limits = '{-1, 32, 63};
+    foreach (limits[i]) begin
+      eco_start(1'b1);
+      if (limits[i] >= 0)
+        eco_write(REG_DISPATCH_LIMIT, limits[i]);
+      wait_pkt(20);
+      dispatch_serial = 0;
+      trace_digest = '0;
+      trace_cycles = 0;
+      trace_enable = 1'b1;
+      dispatch_case_headers = 1'b1;
+      send_headers(40);
+      wait_sent();
+      wait_pkt(60);
+      trace_enable = 1'b0;
+      expected.delete();
+      round_robin(expected, 0, 40, NUM_ENGINES);
+      eco_check($sformatf("reset value (%s)", limits[i] < 0 ? "untouched" : $sformatf("written %0d", limits[i])),
+                     expected);
+      $display("TRACE dispatch_reset_value %h %0d", trace_digest, trace_cycles);
+      digests.push_back(trace_digest);
+      finish_dispatch_case();
+    end
+    foreach (digests[i])
+      if (digests[i] != digests[0])
+        fail("dispatch case reset value: hdr_ready or the table requests differ between the limits 0, 32 and 63");
+
+    // one engine over the limit
+    eco_start(1'b1);
+    skip_at_one("skip at one engine");
+    finish_dispatch_case();
+
+    // three engines over the limit
+    eco_start(1'b1);
+    eco_enable(8'h1C);
+    wait_pkt(8);
+    send_headers(9);
+    wait_sent();
+    eco_write(REG_DISPATCH_LIMIT, 2);
+    start_case_headers();
+    send_headers(17);
+    wait_sent();
+    expected.delete();
+    if (revision_b) begin
+      for (int pass = 0; pass < 3; pass++)
+        expected = {expected, 5, 6, 7, 0, 1};
+      expected = {expected, 2, 3};
+    end else
+      round_robin(expected, 5, 17, NUM_ENGINES);
+    eco_check("skip at several engines", expected, 2);
+    finish_dispatch_case();
+
+    // every enabled engine over the limit
+    eco_start(1'b1);
+    eco_write(REG_DISPATCH_LIMIT, 1);
+    eco_enable(8'h0F);
+    wait_pkt(20);
+    headers_before = accept_cycles.size();
+    dispatch_case_headers = 1'b1;
+    send_headers(16);
+    wait_sent();
+    expected.delete();
+    round_robin(expected, 0, 16, 4);
+    eco_check("every engine over the limit", expected);
+    for (int i = headers_before + 1; i < accept_cycles.size(); i++)
+      if (accept_cycles[i] - accept_cycles[i - 1] != 2)
+        fail($sformatf("dispatch case every engine over the limit: header %0d accepted %0d cycles after the one before",
+                       i - headers_before, accept_cycles[i] - accept_cycles[i - 1]));
+    finish_dispatch_case();
+
+    // writes of the limit while headers flow, one every 21 cycles
+    eco_start(1'b1);
+    preload(3, 3);
+    start_case_headers();
+    source_gap_fixed = 20;
+    stalls_mark = source_stall_cycles;
+    send_headers(20);
+    wait_accepted(1);
+    limit_write_in_traffic(2);
+    wait_accepted(9);
+    limit_write_in_traffic(0);
+    wait_sent();
+    if (source_stall_cycles != stalls_mark)
+      fail($sformatf("dispatch case write in mid-traffic: hdr_ready held a header for %0d cycles",
+                     source_stall_cycles - stalls_mark));
+    expected.delete();
+    eco_check("write in mid-traffic", expected, 2);
+    finish_dispatch_case();
+
+    // packet resets in mid-traffic, each with the limit at 2
+    eco_start(1'b1);
+    eco_write(REG_DISPATCH_LIMIT, 2);
+    for (int round = 0; round < 2; round++) begin
+      send_headers(20);
+      wait_pkt(12 + 5 * round);
+      source_queue.delete();
+      wait_sent();
+      somewhere_in_pkt_cycle();
+      pkt_reset_pulse(PKT_RESET_PKT_EDGES, MINIMUM_RING_EDGES);
+      ring_error_allowed = 1'b1;
+      if (round == 0) begin
+        do
+          eco_access(1'b0, REG_DISPATCH_LIMIT, 0, 1'b0, status, read_data);
+        while (status == STATUS_ERROR);
+        $display("dispatch case after a packet reset: read %h with status %0d: %s", read_data, status,
+                 (status == STATUS_DONE && read_data == 0) ? "pass" : "MISS");
+        if (status != STATUS_DONE || read_data != 0)
+          fail($sformatf("DISPATCH_LIMIT read %h with status %0d after a packet reset, expected 0", read_data, status));
+        eco_write(REG_DISPATCH_LIMIT, 2);
+      end else begin
+        eco_access(1'b1, REG_DISPATCH_LIMIT, 2, 1'b1, status, read_data);
+        $display("dispatch case after a packet reset: write in the first ring cycle answered status %0d", status);
+        if (!(status inside {STATUS_DONE, STATUS_ERROR}))
+          fail($sformatf("write of DISPATCH_LIMIT after a packet reset answered with status %0d", status));
+        if (status == STATUS_ERROR) begin
+          eco_access(1'b1, REG_DISPATCH_LIMIT, 2, 1'b1, status, read_data);
+          if (status != STATUS_DONE)
+            fail($sformatf("repeated write of DISPATCH_LIMIT after a packet reset answered with status %0d", status));
+        end
+      end
+      ring_error_allowed = 1'b0;
+    end
+    eco_access(1'b0, REG_DISPATCH_LIMIT, 0, 1'b0, status, read_data);
+    if (status != STATUS_DONE || read_data != (revision_b ? 32'd2 : 32'd0))
+      fail($sformatf("DISPATCH_LIMIT read %h with status %0d after the write, expected %h", read_data, status,
+                     revision_b ? 32'd2 : 32'd0));
+    wait_sent();
+    while (!hdr_ready)
+      @(negedge pkt_clk);
+    table_hold = 1'b1;
+    skip_at_one("after a packet reset");
+    finish_dispatch_case();
+
+    // a ring reset in mid-traffic, a write lost in its first ring cycle and one that lands
+    eco_start(1'b1);
+    eco_write(REG_DISPATCH_LIMIT, 2);
+    preload(3, 3);
+    preload(0, 1);
+    start_case_headers();
+    source_gap_fixed = 30;
+    send_headers(20);
+    wait_accepted(1);
+    ring_reset_pulse(RING_RESET_PKT_EDGES, MINIMUM_RING_EDGES);
+    ring_send.push_back(ring_slot(1'b1, ring_request(1'b1, REG_DISPATCH_LIMIT, 3)));
+    limit_write_in_traffic(3);
+    eco_access(1'b0, REG_DISPATCH_LIMIT, 0, 1'b0, status, read_data);
+    if (status != STATUS_DONE || read_data != (revision_b ? 32'd3 : 32'd0))
+      fail($sformatf("DISPATCH_LIMIT read %h with status %0d after a ring reset and a write of 3, expected %h",
+                     read_data, status, revision_b ? 32'd3 : 32'd0));
+    wait_sent();
+    expected.delete();
+    eco_check("after a ring reset", expected, 2);
+    finish_dispatch_case();
+
+    eco_enable(8'hFF);
+    eco_work(WORK_COUNTERS);
+  endtask
+
+  task automatic eco_start(bit hold);
+    work_hold = hold;
+    eco_work(WORK_START);
+  endtask
+
+  task automatic eco_check(string name, int expected[$], input int need_visible = 0);
+    work_name = name;
+    work_expected = expected;
+    work_visible = need_visible;
+    eco_work(WORK_CHECK);
+  endtask
+
   // run selection
   initial begin : main
     int seed;
@@ -2930,6 +3439,7 @@
       void'($urandom(seed));
     void'($value$plusargs("max_errors=%d", max_errors));
     revision_b = !$test$plusargs("revision=a");
+    registers.revision_b = revision_b;
     case (test_name)
       "protocols", "ring_reset", "ring_busy": ring_node_id = 2'd1;
       "workload", "pkt_reset", "passthru": ring_node_id = 2'd2;
@@ -2955,7 +3465,11 @@
       "pkt_reset": test_pkt_reset();
       "ring_reset": test_ring_reset();
       "reset_min": test_reset_min();
-      "ordering": test_ordering();
+      "ordering": begin
+        test_ordering();
+        test_eco_dispatch();
+      end
+      "eco_dispatch": test_eco_dispatch();
       "ring_busy": begin
         test_ring_busy();
         test_ring_retry();
