diff -ruN a/tb/ppe_stimulus_pkg.sv b/tb/ppe_stimulus_pkg.sv
--- a/tb/ppe_stimulus_pkg.sv	2026-12-26 04:24:01.885576076 +0000
+++ b/tb/ppe_stimulus_pkg.sv	2026-12-26 04:24:01.889438890 +0000
@@ -48,6 +48,12 @@
   localparam bit [1:0] PATH_SLOW = 2'b10;
   localparam bit [7:0] CODE_ORDER = 8'h4C;
 
+  // waking context
+  localparam bit [15:0] SPIN_MARK = 16'h5350;
+  localparam int WAKE_LOOP = 10;
+  localparam int WAKE_WORDS = WAKE_LOOP + 1;
+  localparam bit [7:0] CODE_WAKE = 8'h3E;
+
   function automatic bit [31:0] random32();
     return $urandom();
   endfunction
@@ -437,6 +443,29 @@
     return builder.pack();
   endfunction
 
+  // a spinner loops at WAKE_LOOP until the step limit, every other packet looks up three times
+  function automatic ppe_program wake_program();
+    ppe_program instructions;
+    instructions = new();
+    for (int address = 0; address < WAKE_WORDS; address++)
+      instructions.write(address, '0);
+    instructions.write(0, encode(0, 16'hFFFF, SPIN_MARK, COND_EQ, 8'(WAKE_LOOP), OP_NOP, 0, 4'd14, 0));
+    for (int address = 1; address <= 3; address++)
+      instructions.write(address, encode(0, 0, 0, COND_NEVER, 0, OP_LOOKUP, 0, 4'd14, 0));
+    instructions.write(4, encode(0, 0, 0, COND_NEVER, 0, OP_END, 0, 4'd14, {8'd0, CODE_WAKE}));
+    instructions.write(WAKE_LOOP, encode(0, 0, 0, COND_ALWAYS, 8'(WAKE_LOOP), OP_NOP, 0, 4'd14, 0));
+    return instructions;
+  endfunction
+
+  // fixed contents, so that two runs send the same headers
+  function automatic header_t fixed_header(int number, bit [15:0] first_bytes);
+    header_t header;
+    for (int i = 0; i < HEADER_BYTES / 8; i++)
+      header[i*64 +: 64] = mix64(64'(number) * 64'd16 + 64'(i));
+    header[15:0] = {first_bytes[7:0], first_bytes[15:8]};
+    return header;
+  endfunction
+
   function automatic insn_t random_word(bit [3:0] op, int first, int last);
     insn_t word;
     bit [15:0] mask;
diff -ruN a/tb/ppe_tb.sv b/tb/ppe_tb.sv
--- a/tb/ppe_tb.sv	2026-12-26 04:24:01.885640146 +0000
+++ b/tb/ppe_tb.sv	2026-12-26 04:24:01.889149016 +0000
@@ -109,6 +109,8 @@
 
   string test_name;
   int errors;
+  int max_errors;
+  real time_limit_ns;
   real pkt_period_ns;
   longint pkt_cycle;
   longint ring_cycle;
@@ -116,7 +118,7 @@
   function automatic void fail(string message);
     errors++;
     $display("ERROR at %0.3f ns, pkt cycle %0d, ring cycle %0d: %s", $realtime, pkt_cycle, ring_cycle, message);
-    if (errors >= MAX_ERRORS) begin
+    if (errors >= max_errors) begin
       $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
       $finish;
     end
@@ -228,6 +230,21 @@
   int order_contexts[$];
   longint order_cycles[$];
 
+  // revision B: cycles of each header's result, held table responses and the requests that the table takes
+  localparam longint HELD = 64'h7FFF_FFFF_FFFF_FFFF;
+  bit revision_b;
+  longint result_cycles[int];
+  bit table_hold;
+  longint request_cycles[$];
+  int request_tags[$];
+  int request_ports[$];
+  bit word_watch;
+  logic [63:0] word_request;
+  longint word_sample_cycle;
+  longint word_ready_cycle;
+  int word_tag;
+  longint word_lead;
+
   // pass-through
   logic [559:0] pt_history[3];
   int pt_samples;
@@ -284,6 +301,8 @@
 
   initial begin
     errors = 0;
+    max_errors = MAX_ERRORS;
+    time_limit_ns = TIME_LIMIT_NS;
     pkt_cycle = 0;
     ring_cycle = 0;
     pkt_rst_n = 1'b0;
@@ -380,6 +399,7 @@
   // packet clock domain of the testbench
   always @(posedge pkt_clk) begin
     pkt_cycle++;
+    sample_word_ready();
 
     // first hdr_ready after a packet reset
     if (!pkt_rst_n) begin
@@ -539,6 +559,7 @@
                      describe_result(entry.result)));
     registers.result_count++;
     results_seen++;
+    result_cycles[entry.number] = pkt_cycle;
     code_counts[entry.result[R_CODE_LO +: 8]]++;
     if (entry.result[R_LIMIT_BIT])
       limit_results++;
@@ -585,8 +606,11 @@
     request.tag = tag;
     request.key = key;
     request.issued = pkt_cycle;
-    request.due = pkt_cycle + lookup_latency(key) - 1;
+    request.due = table_hold ? HELD : pkt_cycle + lookup_latency(key) - 1;
     table_pending.push_back(request);
+    request_cycles.push_back(pkt_cycle);
+    request_tags.push_back(int'(tag));
+    request_ports.push_back(port);
     lookups_by_engine[engine]++;
     outstanding_by_engine[engine]++;
     if (engine == order_engine) begin
@@ -723,6 +747,7 @@
   always @(posedge ring_clk) begin
     ring_slot_t slot;
     ring_cycle++;
+    sample_word_request();
 
     if (!ring_rst_n) begin
       ring_reset_edge = ring_cycle;
@@ -1099,6 +1124,8 @@
     localparam int LAST = 5800;
     real interval;
     int held;
+    longint latency_sum;
+    longint latency_max;
     load_reference(8'hFF, reference_length);
     accept_cycles.delete();
     source_gap_max = 0;
@@ -1117,6 +1144,15 @@
                      FIRST, held));
     interval = real'(accept_cycles[LAST] - accept_cycles[FIRST]) / real'(LAST - FIRST);
     $display("FIGURE header_interval_cycles %0.2f", interval);
+    latency_sum = 0;
+    latency_max = 0;
+    for (int n = FIRST; n <= LAST; n++) begin
+      latency_sum += result_cycles[n] - accept_cycles[n];
+      if (result_cycles[n] - accept_cycles[n] > latency_max)
+        latency_max = result_cycles[n] - accept_cycles[n];
+    end
+    $display("FIGURE result_latency_cycles %0.2f", real'(latency_sum) / real'(LAST - FIRST + 1));
+    $display("FIGURE result_latency_max_cycles %0d", latency_max);
     if (interval > 3.0)
       fail($sformatf("header_interval_cycles %0.2f is above the goal of 3.0", interval));
     foreach (lookups_by_engine[e])
@@ -2191,6 +2227,697 @@
                          k != 0 ? "request for this node" : "message for another node", i + 1));
   endfunction
 
+  // The revision B cases hand their ring accesses and longer checks to this one process. Verilator copies a task
+  // into every place that calls it, so the bench would otherwise take several times longer to compile.
+  typedef enum int {
+    WORK_NONE,
+    WORK_ACCESS,
+    WORK_COUNTERS
+  } work_t;
+
+  work_t work_kind;
+  bit work_write;
+  logic [15:0] work_address;
+  logic [31:0] work_data;
+  bit work_compare;
+  int work_status;
+  logic [31:0] work_read_data;
+
+  initial begin : worker
+    work_kind = WORK_NONE;
+    forever begin
+      wait (work_kind != WORK_NONE);
+      case (work_kind)
+        WORK_ACCESS: ring_access(work_write, work_address, work_data, work_status, work_read_data, work_compare);
+        WORK_COUNTERS: check_counters();
+        default: ;
+      endcase
+      work_kind = WORK_NONE;
+    end
+  end
+
+  task automatic eco_work(work_t kind);
+    work_kind = kind;
+    wait (work_kind == WORK_NONE);
+  endtask
+
+  task automatic eco_access(bit write, logic [15:0] address, logic [31:0] data, bit compare, output int status,
+                            output logic [31:0] read_data);
+    work_write = write;
+    work_address = address;
+    work_data = data;
+    work_compare = compare;
+    eco_work(WORK_ACCESS);
+    status = work_status;
+    read_data = work_read_data;
+  endtask
+
+  task automatic eco_write(logic [15:0] address, logic [31:0] data);
+    int status;
+    logic [31:0] read_data;
+    eco_access(1'b1, address, data, 1'b1, status, read_data);
+    if (status != STATUS_DONE && !ring_error_allowed)
+      fail($sformatf("write of %h to register %h ended with status %0d", data, address, status));
+  endtask
+
+  task automatic eco_enable(logic [7:0] mask);
+    table_allowed_engines = table_allowed_engines | mask;
+    eco_write(REG_ENGINE_ENABLE, {24'd0, mask});
+  endtask
+
+  // A LOOKUP picked in cycle f pulses lkp_req at the engine's pins in f + 3, and the arbiter's pending flag, grant
+  // and request register hand it to the table at the edge f + 6 when no other request waits. A response driven at
+  // edge R is in the arbiter's port register from R + 1 and at the engine's pins in the cycle that ends at R + 2.
+  localparam int PICK_TO_TABLE = 6;
+  localparam int RESPONSE_TO_PINS = 2;
+
+  // hdr_ready falls once the dispatcher holds the program word, which follows the write to IMEM_DATA3
+  function automatic void sample_word_ready();
+    if (word_watch && word_sample_cycle >= 0 && word_ready_cycle < 0 && pkt_rst_n && !hdr_ready)
+      word_ready_cycle = pkt_cycle;
+  endfunction
+
+  // A response that must meet a program word is timed from the ring edge at which the node takes the write to
+  // IMEM_DATA3, because hdr_ready falls too late to launch it. No packet edge meets a ring edge, so hdr_ready
+  // falls a fixed number of packet cycles after that edge.
+  function automatic void sample_word_request();
+    if (word_watch && ring_rst_n && ring_in_valid && ring_in_data == word_request && word_sample_cycle < 0) begin
+      word_sample_cycle = pkt_cycle;
+      if (!hdr_ready)
+        fail("testbench: hdr_ready was low before the program word was written");
+      if (word_tag >= 0 && !time_response(word_tag, pkt_cycle + word_lead))
+        fail($sformatf("testbench: no held request of tag %h to meet the program word", word_tag));
+    end
+  endfunction
+
+  function automatic void clear_requests();
+    request_cycles.delete();
+    request_tags.delete();
+    request_ports.delete();
+  endfunction
+
+  function automatic bit table_holds(logic [TAG_BITS-1:0] tag);
+    foreach (table_pending[i])
+      if (table_pending[i].tag == tag)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic bit time_response(logic [TAG_BITS-1:0] tag, longint due);
+    foreach (table_pending[i])
+      if (table_pending[i].tag == tag) begin
+        table_pending[i].due = due;
+        return 1'b1;
+      end
+    return 1'b0;
+  endfunction
+
+  // held responses leave one a cycle on each port from the normal latency on
+  function automatic void release_table();
+    int count;
+    count = 0;
+    table_hold = 1'b0;
+    foreach (table_pending[i])
+      if (table_pending[i].due == HELD) begin
+        table_pending[i].due = pkt_cycle + latency_min + count;
+        count++;
+      end
+  endfunction
+
+  function automatic longint request_after(logic [TAG_BITS-1:0] tag, longint after);
+    foreach (request_cycles[i])
+      if (request_cycles[i] > after && request_tags[i] == int'(tag))
+        return request_cycles[i];
+    return -1;
+  endfunction
+
+  // edge at which the table takes the next request of this tag
+  task automatic wait_request(logic [TAG_BITS-1:0] tag, longint after, output longint cycle);
+    longint deadline;
+    deadline = pkt_cycle + 400;
+    cycle = request_after(tag, after);
+    while (cycle < 0 && pkt_cycle < deadline) begin
+      @(negedge pkt_clk);
+      cycle = request_after(tag, after);
+    end
+  endtask
+
+  // edge at which the table drives the next response of this tag
+  task automatic wait_response(logic [TAG_BITS-1:0] tag, longint after, output longint cycle);
+    longint deadline;
+    deadline = pkt_cycle + 400;
+    while (response_cycle[tag] <= after && pkt_cycle < deadline)
+      @(negedge pkt_clk);
+    cycle = (response_cycle[tag] > after) ? response_cycle[tag] : -1;
+  endtask
+
+  task automatic wait_table_request(logic [TAG_BITS-1:0] tag, output bit found);
+    longint deadline;
+    deadline = pkt_cycle + 400;
+    while (!table_holds(tag) && pkt_cycle < deadline)
+      @(negedge pkt_clk);
+    found = table_holds(tag);
+  endtask
+
+  // The scheduler's rule, run from cycle start with context last picked in the cycle before. The candidates are
+  // the ready contexts less the one picked in the cycle before, and the first after the last pick wins. A waking
+  // context joins them in r + 1 in revision B and in r + 2 in revision A, and leaves them once it is picked.
+  function automatic longint rule_pick(int target, bit [NUM_CONTEXTS-1:0] waking, bit [NUM_CONTEXTS-1:0] spinners,
+                                       int last, longint start, longint r, bit revision);
+    bit [NUM_CONTEXTS-1:0] candidates;
+    int previous;
+    int pick;
+    previous = last;
+    for (longint cycle = start; cycle <= r + 8; cycle++) begin
+      candidates = spinners;
+      if (cycle >= r + (revision ? 1 : 2))
+        candidates = candidates | waking;
+      if (previous >= 0)
+        candidates[previous] = 1'b0;
+      pick = -1;
+      for (int k = 1; k <= NUM_CONTEXTS && pick < 0; k++)
+        if (candidates[(last + k) % NUM_CONTEXTS])
+          pick = (last + k) % NUM_CONTEXTS;
+      if (pick == target)
+        return cycle;
+      previous = pick;
+      if (pick >= 0) begin
+        last = pick;
+        waking[pick] = 1'b0;
+      end
+    end
+    return -1;
+  endfunction
+
+  // one waking context, picked last in f2 for its second lookup
+  function automatic longint expected_issue(int waking, bit [NUM_CONTEXTS-1:0] spinners, longint f2, longint r,
+                                            bit revision);
+    return rule_pick(waking, NUM_CONTEXTS'(1) << waking, spinners, waking, f2 + 1, r, revision);
+  endfunction
+
+  typedef enum int {
+    WAKE_ALONE,
+    WAKE_ONE_READY,
+    WAKE_TWO_READY,
+    WAKE_FOUR_READY,
+    WAKE_PROGRAM_WORD,
+    WAKE_PAIR_ALONE,
+    WAKE_PAIR_SPINNER
+  } wake_case_t;
+
+  // f3 - r of four others ready for d of 19 to 22, revision A then revision B
+  localparam int FOUR_READY_PLAN[2][4] = '{'{2, 5, 4, 3}, '{2, 1, 4, 3}};
+
+  // 33 lookups, one more than port 0's credits
+  localparam int PAIR_PRELOAD = 11;
+
+  // responses timed from the fall of hdr_ready for the program word, to find the one select cycle that it takes
+  localparam int WORD_FIRST = -1;
+  localparam int WORD_LAST = 2;
+
+  ppe_program wake;
+  int wake_misses[WAKE_PAIR_SPINNER + 1];
+  int wake_runs[WAKE_PAIR_SPINNER + 1];
+  int word_steps[WORD_LAST - WORD_FIRST + 1];
+
+  // word WAKE_LOOP rewritten with its own value, sent by the write to IMEM_DATA3
+  task automatic prepare_loop_word();
+    insn_t word;
+    word = wake.words[WAKE_LOOP];
+    eco_write(REG_IMEM_ADDR, WAKE_LOOP);
+    for (int i = 0; i < 3; i++)
+      eco_write(REG_IMEM_DATA0 + 16'(i), word[i*32 +: 32]);
+  endtask
+
+  task automatic send_loop_word();
+    insn_t word;
+    word = wake.words[WAKE_LOOP];
+    word_request = ring_request(1'b1, REG_IMEM_DATA3, word[127:96]);
+    word_sample_cycle = -1;
+    word_ready_cycle = -1;
+    eco_write(REG_IMEM_DATA3, word[127:96]);
+  endtask
+
+  function automatic string wake_name(wake_case_t kind);
+    case (kind)
+      WAKE_ALONE: return "no other ready";
+      WAKE_ONE_READY: return "one other ready";
+      WAKE_TWO_READY: return "two others ready";
+      WAKE_FOUR_READY: return "four others ready";
+      WAKE_PAIR_ALONE: return "two responses, no other ready";
+      WAKE_PAIR_SPINNER: return "two responses, one spinner";
+      default: return "program word";
+    endcase
+  endfunction
+
+  // Headers 0 to 4 take contexts 0 to 4 of the idle engine 0. The context under test gets its first response
+  // 100 cycles after the last header. The table takes its second request in f2 + 6 and its third in f3 + 6. In the
+  // program word case delay counts from the fall of hdr_ready, and f3 - r is returned for the caller to judge.
+  task automatic wake_case(wake_case_t kind, int waking, int delay, int word_offset, output int step);
+    bit [NUM_CONTEXTS-1:0] spinners;
+    logic [TAG_BITS-1:0] tag;
+    longint last_header;
+    longint sent;
+    longint taken;
+    longint f2;
+    longint f3;
+    longint r;
+    longint target;
+    longint due;
+    longint expected;
+    longint other;
+    bit found;
+    string name;
+    string verdict;
+
+    step = -1;
+    spinners = '0;
+    if (kind == WAKE_ONE_READY || kind == WAKE_TWO_READY)
+      spinners[(waking + 1) % NUM_CONTEXTS] = 1'b1;
+    if (kind == WAKE_TWO_READY)
+      spinners[(waking + 2) % NUM_CONTEXTS] = 1'b1;
+    if (kind == WAKE_FOUR_READY)
+      spinners = ~(NUM_CONTEXTS'(1) << waking);
+    tag = TAG_BITS'(waking);
+    if (kind == WAKE_PROGRAM_WORD)
+      name = $sformatf("%s, W %0d, hdr_ready fall %0d", wake_name(kind), waking, delay);
+    else
+      name = $sformatf("%s, W %0d, d %0d", wake_name(kind), waking, delay);
+
+    wait_drained();
+    if (kind == WAKE_PROGRAM_WORD)
+      prepare_loop_word();
+    clear_requests();
+    table_hold = 1'b1;
+    for (int c = 0; c < NUM_CONTEXTS; c++)
+      queue_header(fixed_header(c, spinners[c] ? SPIN_MARK : 16'h0000), {16'hEC01, 8'(waking), 8'(c)});
+    while (source_queue.size() > 0 || source_beat != 0)
+      @(negedge pkt_clk);
+    last_header = accept_cycles[accept_cycles.size() - 1];
+
+    // first lookup answered
+    wait_table_request(tag, found);
+    if (!found) begin
+      fail($sformatf("%s: no first lookup from context %0d", name, waking));
+      release_table();
+      return;
+    end
+    void'(time_response(tag, (last_header + 100 > pkt_cycle) ? last_header + 100 : pkt_cycle + 1));
+    wait_response(tag, last_header, sent);
+
+    // second lookup picked in f2
+    wait_request(tag, sent, taken);
+    if (sent < 0 || taken < 0) begin
+      fail($sformatf("%s: no second lookup from context %0d", name, waking));
+      release_table();
+      return;
+    end
+    f2 = taken - PICK_TO_TABLE;
+    if (kind == WAKE_PROGRAM_WORD) begin
+      word_lead = word_offset + delay - RESPONSE_TO_PINS;
+      if (word_lead < 1) begin
+        fail($sformatf("testbench: hdr_ready falls %0d cycles after the ring edge, too soon to meet", word_offset));
+        release_table();
+        return;
+      end
+      word_tag = int'(tag);
+      word_watch = 1'b1;
+      send_loop_word();
+      wait_pkt(20);
+      word_watch = 1'b0;
+      word_tag = -1;
+      if (word_sample_cycle < 0 || word_ready_cycle != word_sample_cycle + word_offset) begin
+        fail($sformatf("testbench: %s: hdr_ready fell %0d cycles after the ring edge, %0d before", name,
+                       word_ready_cycle - word_sample_cycle, word_offset));
+        release_table();
+        return;
+      end
+      target = word_ready_cycle + delay;
+    end else begin
+      target = f2 + delay;
+      due = target - RESPONSE_TO_PINS;
+      if (due <= pkt_cycle)
+        fail($sformatf("testbench: %s: the response for cycle %0d had to leave in %0d, now %0d", name, target, due,
+                       pkt_cycle));
+      void'(time_response(tag, due));
+    end
+
+    // response at the pins in r, third lookup picked in f3
+    wait_response(tag, taken, sent);
+    wait_request(tag, sent, taken);
+    if (sent < 0 || taken < 0) begin
+      fail($sformatf("%s: no second response or third lookup of context %0d", name, waking));
+      release_table();
+      return;
+    end
+    r = sent + RESPONSE_TO_PINS;
+    f3 = taken - PICK_TO_TABLE;
+    if (r != target)
+      fail($sformatf("testbench: %s: response at the pins in %0d, wanted %0d", name, r, target));
+
+    if (kind == WAKE_PROGRAM_WORD) begin
+      step = int'(f3 - r);
+      $display("wake case %s: f2 %0d, r = f2 + %0d, f3 = r + %0d", name, f2, r - f2, f3 - r);
+    end else begin
+      expected = expected_issue(waking, spinners, f2, r, revision_b);
+      other = expected_issue(waking, spinners, f2, r, !revision_b);
+      verdict = (f3 == expected) ? "pass" : "MISS";
+      $display("wake case %s: f2 %0d, r = f2 + %0d, f3 = r + %0d, expected r + %0d (revision %s r + %0d): %s", name,
+               f2, r - f2, f3 - r, expected - r, revision_b ? "A" : "B", other - r, verdict);
+      if (f3 != expected)
+        fail($sformatf("%s: third lookup picked in r + %0d, expected r + %0d", name, f3 - r, expected - r));
+    end
+
+    // the cases worked through in the verification plan
+    if (kind == WAKE_TWO_READY && waking == 2 && r - f2 == 20 &&
+        (expected_issue(2, spinners, f2, r, 1) != r + 1 || expected_issue(2, spinners, f2, r, 0) != r + 3))
+      fail("testbench: the rule gives other cycles than the plan for W 2, d 20");
+    if (kind == WAKE_TWO_READY && waking == 2 && r - f2 != 20 &&
+        (expected_issue(2, spinners, f2, r, 1) != r + 2 || expected_issue(2, spinners, f2, r, 0) != r + 2))
+      fail("testbench: the rule gives other cycles than the plan for W 2, d 19 or 21");
+    if (kind == WAKE_FOUR_READY && r - f2 >= 19 && r - f2 <= 22 &&
+        (expected_issue(waking, spinners, f2, r, 1) - r != FOUR_READY_PLAN[1][r - f2 - 19] ||
+         expected_issue(waking, spinners, f2, r, 0) - r != FOUR_READY_PLAN[0][r - f2 - 19]))
+      fail($sformatf("testbench: the rule gives other cycles than the plan for W %0d, d %0d", waking, r - f2));
+
+    release_table();
+    wait_drained();
+  endtask
+
+  // The program word takes one select cycle, so exactly one response time of the sweep issues a cycle late, and
+  // it must be the same one for every context.
+  task automatic word_sweep(int waking, int word_offset, inout int bump_first);
+    int base;
+    int bumps;
+    int bump;
+    int errors_before;
+    string steps;
+    string verdict;
+
+    errors_before = errors;
+    base = revision_b ? 1 : 2;
+    bumps = 0;
+    bump = WORD_FIRST - 1;
+    for (int k = WORD_FIRST; k <= WORD_LAST; k++) begin
+      wake_case(WAKE_PROGRAM_WORD, waking, k, word_offset, word_steps[k - WORD_FIRST]);
+      if (word_steps[k - WORD_FIRST] == base + 1) begin
+        bumps++;
+        bump = k;
+      end else if (word_steps[k - WORD_FIRST] != base)
+        bumps += 2;
+    end
+    if (bump_first < WORD_FIRST && bumps == 1)
+      bump_first = bump;
+    steps = "";
+    foreach (word_steps[i])
+      steps = {steps, $sformatf(" %0d", word_steps[i])};
+    verdict = (bumps == 1 && bump > WORD_FIRST && bump < WORD_LAST && bump == bump_first) ? "pass" : "MISS";
+    $display("wake case program word, W %0d: f3 - r of%s for responses at hdr_ready fall %0d to %0d, expected %0d but one %0d: %s",
+             waking, steps, WORD_FIRST, WORD_LAST, base, base + 1, verdict);
+    if (verdict != "pass")
+      fail($sformatf("program word, W %0d: f3 - r of%s, expected %0d but a single %0d inside the sweep, at hdr_ready fall + %0d as for the first context",
+                     waking, steps, base, base + 1, bump_first));
+    wake_runs[WAKE_PROGRAM_WORD]++;
+    if (errors != errors_before)
+      wake_misses[WAKE_PROGRAM_WORD]++;
+  endtask
+
+  function automatic int table_port(logic [TAG_BITS-1:0] tag);
+    foreach (table_pending[i])
+      if (table_pending[i].tag == tag)
+        return table_pending[i].port;
+    return -1;
+  endfunction
+
+  // one tbl0_credit pulse from the credits that the table holds back
+  task automatic give_port0_credit();
+    credit_allowance[0] = 1;
+    while (credit_allowance[0] != 0)
+      @(negedge pkt_clk);
+  endtask
+
+  // Port 0 holds no credit when a case starts, so every request goes to port 1 until the one tbl0_credit pulse of
+  // the case. The pulse comes before V's first response to put V's second lookup on port 0 (port 0 for V), or after
+  // V's second lookup has reached the table to put W's there (port 0 for W).
+  task automatic pair_case(wake_case_t kind, int first, int second, int delay, bit second_on_port0);
+    bit [NUM_CONTEXTS-1:0] spinners;
+    bit [NUM_CONTEXTS-1:0] waking;
+    int contexts[2];
+    logic [TAG_BITS-1:0] tags[2];
+    longint last_header;
+    longint start;
+    longint sent;
+    longint taken[2];
+    longint f2[2];
+    longint r;
+    longint due;
+    longint picks[2][2];
+    int spinner;
+    int wanted_port;
+    int winner[2];
+    int seen_winner;
+    bit found;
+    string name;
+    string verdict;
+
+    contexts[0] = first;
+    contexts[1] = second;
+    tags[0] = TAG_BITS'(first);
+    tags[1] = TAG_BITS'(second);
+    waking = (NUM_CONTEXTS'(1) << first) | (NUM_CONTEXTS'(1) << second);
+    spinners = '0;
+    spinner = -1;
+    if (kind == WAKE_PAIR_SPINNER) begin
+      for (int c = NUM_CONTEXTS - 1; c >= 0; c--)
+        if (!waking[c])
+          spinner = c;
+      spinners[spinner] = 1'b1;
+    end
+    name = $sformatf("%s, V %0d, W %0d, d %0d, port 0 for %s", wake_name(kind), first, second, delay,
+                     second_on_port0 ? "W" : "V");
+
+    wait_drained();
+    clear_requests();
+    if (table_debt[0] != TABLE_DEPTH) begin
+      fail($sformatf("testbench: %s: port 0 has %0d credits at the start, none expected", name,
+                     TABLE_DEPTH - table_debt[0]));
+      return;
+    end
+    table_hold = 1'b1;
+    for (int c = 0; c < NUM_CONTEXTS; c++)
+      queue_header(fixed_header(c, spinners[c] ? SPIN_MARK : 16'h0000), {16'hEC02, 4'(first), 4'(second), 8'(c)});
+    while (source_queue.size() > 0 || source_beat != 0)
+      @(negedge pkt_clk);
+    last_header = accept_cycles[accept_cycles.size() - 1];
+
+    // every first lookup at the table, then V's answered 100 cycles after the last header and W's 15 later
+    for (int c = 0; c < NUM_CONTEXTS; c++)
+      if (!spinners[c]) begin
+        wait_table_request(TAG_BITS'(c), found);
+        if (!found) begin
+          fail($sformatf("%s: no first lookup from context %0d", name, c));
+          release_table();
+          return;
+        end
+      end
+    if (!second_on_port0)
+      give_port0_credit();
+    start = (last_header + 100 > pkt_cycle) ? last_header + 100 : pkt_cycle + 1;
+    void'(time_response(tags[0], start));
+    void'(time_response(tags[1], start + 15));
+
+    // second lookups picked in f2V and f2W
+    for (int i = 0; i < 2; i++) begin
+      wait_response(tags[i], last_header, sent);
+      wait_request(tags[i], sent, taken[i]);
+      if (sent < 0 || taken[i] < 0) begin
+        fail($sformatf("%s: no second lookup from context %0d", name, contexts[i]));
+        release_table();
+        return;
+      end
+      if (i == 0 && second_on_port0) begin
+        give_port0_credit();
+        if (!table_holds(tags[1]))
+          fail($sformatf("testbench: %s: the tbl0_credit pulse came after W's first response", name));
+      end
+      f2[i] = taken[i] - PICK_TO_TABLE;
+    end
+    if (taken[1] <= taken[0])
+      fail($sformatf("testbench: %s: the table took W's second request in %0d, V's in %0d", name, taken[1],
+                     taken[0]));
+    for (int i = 0; i < 2; i++) begin
+      wanted_port = (i == 1) == second_on_port0 ? 0 : 1;
+      if (table_port(tags[i]) != wanted_port) begin
+        fail($sformatf("testbench: %s: second lookup of context %0d on port %0d, port %0d wanted", name,
+                       contexts[i], table_port(tags[i]), wanted_port));
+        release_table();
+        return;
+      end
+    end
+
+    // both second responses at the pins in r = f2W + d, each on the port of its request
+    r = f2[1] + delay;
+    due = r - RESPONSE_TO_PINS;
+    if (due <= pkt_cycle)
+      fail($sformatf("testbench: %s: the responses for cycle %0d had to leave in %0d, now %0d", name, r, due,
+                     pkt_cycle));
+    void'(time_response(tags[0], due));
+    void'(time_response(tags[1], due));
+    for (int i = 0; i < 2; i++) begin
+      wait_response(tags[i], taken[i], sent);
+      if (sent != due) begin
+        fail($sformatf("testbench: %s: response for %0d driven at %0d, wanted %0d", name, contexts[i], sent, due));
+        release_table();
+        return;
+      end
+    end
+
+    // third lookups at the table, the first of them as the scheduler's first pick after r
+    for (int i = 0; i < 2; i++) begin
+      wait_request(tags[i], due, taken[i]);
+      if (taken[i] < 0) begin
+        fail($sformatf("%s: no third lookup from context %0d", name, contexts[i]));
+        release_table();
+        return;
+      end
+    end
+    seen_winner = taken[0] < taken[1] ? 0 : 1;
+
+    // picks by the rule for both revisions, the revision under test first
+    for (int k = 0; k < 2; k++)
+      for (int i = 0; i < 2; i++)
+        picks[k][i] = rule_pick(contexts[i], waking, spinners, second, f2[1] + 1, r, (k == 0) == revision_b);
+    for (int k = 0; k < 2; k++)
+      winner[k] = (picks[k][1] >= 0 && (picks[k][0] < 0 || picks[k][1] < picks[k][0])) ? 1 : 0;
+    verdict = (seen_winner == winner[0] && taken[seen_winner] == picks[0][winner[0]] + PICK_TO_TABLE) ? "pass" : "MISS";
+    $display("wake case %s: f2V %0d, f2W %0d, r = f2W + %0d, %s", name, f2[0], f2[1], r - f2[1],
+             $sformatf("first L3 from %0d picked in r + %0d, expected %0d in r + %0d (revision %s %0d in r + %0d): %s",
+                       contexts[seen_winner], taken[seen_winner] - PICK_TO_TABLE - r, contexts[winner[0]],
+                       picks[0][winner[0]] - r, revision_b ? "A" : "B", contexts[winner[1]],
+                       picks[1][winner[1]] - r, verdict));
+    if (verdict != "pass")
+      fail($sformatf("%s: first third lookup from context %0d picked in r + %0d, expected context %0d in r + %0d",
+                     name, contexts[seen_winner], taken[seen_winner] - PICK_TO_TABLE - r, contexts[winner[0]],
+                     picks[0][winner[0]] - r));
+
+    // the cases worked through in the verification plan: X is V alone, else the first of V and W after the
+    // spinner, picked in r + 1 in revision B and in r + 2 in revision A
+    winner[0] = 0;
+    if (kind == WAKE_PAIR_SPINNER)
+      for (int k = NUM_CONTEXTS - 1; k >= 1; k--)
+        if ((spinner + k) % NUM_CONTEXTS == first)
+          winner[0] = 0;
+        else if ((spinner + k) % NUM_CONTEXTS == second)
+          winner[0] = 1;
+    if (rule_pick(contexts[winner[0]], waking, spinners, second, f2[1] + 1, r, 1) != r + 1 ||
+        rule_pick(contexts[winner[0]], waking, spinners, second, f2[1] + 1, r, 0) != r + 2 ||
+        rule_pick(contexts[1 - winner[0]], waking, spinners, second, f2[1] + 1, r, 1) <= r + 1 ||
+        rule_pick(contexts[1 - winner[0]], waking, spinners, second, f2[1] + 1, r, 0) <= r + 2)
+      fail($sformatf("testbench: the rule gives other picks than the plan for %s", name));
+
+    release_table();
+    wait_drained();
+  endtask
+
+  task automatic test_eco_issue();
+    localparam real ISSUE_LIMIT_NS = 250_000.0;
+    int offsets[$];
+    bit same;
+    int errors_before;
+    int step;
+    int bump_first;
+
+    // these cases take about 120 us, past the limit that suits the other runs
+    if ($realtime + ISSUE_LIMIT_NS > time_limit_ns)
+      time_limit_ns = $realtime + ISSUE_LIMIT_NS;
+
+    wake = wake_program();
+    same = 1'b1;
+    wait_drained();
+    load_program(wake, WAKE_WORDS, 8'hFF);
+    active_program = wake;
+    eco_enable(8'h01);
+    settle_allowed_engines();
+    word_tag = -1;
+
+    // packet cycles from the ring edge that takes the write to the fall of hdr_ready
+    for (int i = 0; i < 3; i++) begin
+      prepare_loop_word();
+      word_watch = 1'b1;
+      send_loop_word();
+      wait_pkt(40);
+      word_watch = 1'b0;
+      if (word_sample_cycle < 0 || word_ready_cycle < 0)
+        fail("testbench: hdr_ready did not fall after a program word was written");
+      else
+        offsets.push_back(int'(word_ready_cycle - word_sample_cycle));
+    end
+    foreach (offsets[i])
+      if (offsets[i] != offsets[0])
+        same = 1'b0;
+    if (offsets.size() == 0 || !same) begin
+      fail($sformatf("testbench: hdr_ready falls %p cycles after the ring edge that takes the write", offsets));
+      return;
+    end
+    $display("hdr_ready falls %0d packet cycles after the ring edge that takes the write of a program word",
+             offsets[0]);
+
+    foreach (wake_misses[k]) begin
+      wake_misses[k] = 0;
+      wake_runs[k] = 0;
+    end
+    for (int kind = WAKE_ALONE; kind <= WAKE_FOUR_READY; kind++)
+      for (int waking = 0; waking < NUM_CONTEXTS; waking++)
+        for (int delay = 19; delay <= 22; delay++)
+          if (kind == WAKE_FOUR_READY || delay <= 21) begin
+            errors_before = errors;
+            wake_case(wake_case_t'(kind), waking, delay, offsets[0], step);
+            wake_runs[kind]++;
+            if (errors != errors_before)
+              wake_misses[kind]++;
+          end
+    bump_first = WORD_FIRST - 1;
+    for (int waking = 0; waking < NUM_CONTEXTS; waking++)
+      word_sweep(waking, offsets[0], bump_first);
+
+    // preload that leaves port 0 without credit for the cases of two responses
+    while (table_credits.size() > 0)
+      @(negedge pkt_clk);
+    if (table_debt[0] != 0 || table_debt[1] != 0)
+      fail($sformatf("testbench: %0d and %0d requests outstanding before the preload", table_debt[0],
+                     table_debt[1]));
+    credit_allowance[0] = 0;
+    for (int n = 0; n < PAIR_PRELOAD; n++)
+      queue_header(fixed_header(NUM_CONTEXTS + n, 16'h0000), {16'hEC03, 8'd0, 8'(n)});
+    wait_drained();
+    if (table_debt[0] != TABLE_DEPTH)
+      fail($sformatf("testbench: the preload left port 0 with %0d credits, none expected",
+                     TABLE_DEPTH - table_debt[0]));
+    else
+      for (int kind = WAKE_PAIR_ALONE; kind <= WAKE_PAIR_SPINNER; kind++)
+        for (int first = 0; first < NUM_CONTEXTS; first++)
+          for (int second = 0; second < NUM_CONTEXTS; second++)
+            for (int delay = 30; delay <= 31; delay++)
+              for (int port = 0; port < 2; port++)
+                if (first != second) begin
+                  errors_before = errors;
+                  pair_case(wake_case_t'(kind), first, second, delay, port == 1);
+                  wake_runs[kind]++;
+                  if (errors != errors_before)
+                    wake_misses[kind]++;
+                end
+    credit_allowance[0] = -1;
+    while (table_credits.size() > 0)
+      @(negedge pkt_clk);
+
+    for (int kind = WAKE_ALONE; kind <= WAKE_PAIR_SPINNER; kind++)
+      $display("wake cases %s: %0d of %0d as expected for revision %s", wake_name(wake_case_t'(kind)),
+               wake_runs[kind] - wake_misses[kind], wake_runs[kind], revision_b ? "B" : "A");
+
+    eco_enable(8'hFF);
+    eco_work(WORK_COUNTERS);
+  endtask
+
   // run selection
   initial begin : main
     int seed;
@@ -2201,6 +2928,8 @@
       test_name = "workload";
     if ($value$plusargs("seed=%d", seed))
       void'($urandom(seed));
+    void'($value$plusargs("max_errors=%d", max_errors));
+    revision_b = !$test$plusargs("revision=a");
     case (test_name)
       "protocols", "ring_reset", "ring_busy": ring_node_id = 2'd1;
       "workload", "pkt_reset", "passthru": ring_node_id = 2'd2;
@@ -2233,8 +2962,12 @@
       end
       "passthru": test_passthru();
       "instruction_set": test_instruction_set();
-      "arbitration": test_arbitration();
+      "arbitration": begin
+        test_arbitration();
+        test_eco_issue();
+      end
       "ring_retry": test_ring_retry();
+      "eco_issue": test_eco_issue();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_drained();
@@ -2245,6 +2978,7 @@
              ring_busy_replies, lookups_by_engine);
     $display("first hdr_ready after a packet reset: edge %0d to %0d after release", ready_edges_min,
              ready_edges_max);
+    $display("expected behaviour of revision %s", revision_b ? "B" : "A");
     if (errors == 0)
       $display("BENCH PASS");
     else
@@ -2254,7 +2988,9 @@
 
   initial begin : watchdog
     #(TIME_LIMIT_NS);
-    $display("ERROR watchdog: test %s still running after %0.0f ns", test_name, TIME_LIMIT_NS);
+    while ($realtime < time_limit_ns)
+      #(time_limit_ns - $realtime);
+    $display("ERROR watchdog: test %s still running after %0.0f ns", test_name, time_limit_ns);
     $display("BENCH FAIL: watchdog in test %s", test_name);
     $finish;
   end
