module ppe_tb;

  import ppe_pkg::*;
  import ppe_model_pkg::*;
  import ppe_stimulus_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_ERRORS = 5;
  localparam int STALL_LIMIT = 20000;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real TIME_LIMIT_NS = 120_000.0;
  localparam bit [15:0] SLOW_MARK = 16'hC0DE;
  localparam int PKT_RESET_PKT_EDGES = 16;
  localparam int PKT_RESET_RING_EDGES = 8;
  localparam int RING_RESET_PKT_EDGES = 8;
  localparam int RING_RESET_RING_EDGES = 8;
  localparam int PREFIX_WORDS = 43;
  localparam int ISA_WORDS = 28;
  localparam int FAIR_WAIT = 250;

  // ring_clk cycles from a request on ring_in to its reply on ring_out, taken at once or kept, and from the start
  // of an access to an idle handshake, all with pkt_clk at its func period
  localparam real PKT_FUNC_PERIOD_NS = 1.12;
  localparam int RING_IDLE_REPLY = 5;
  localparam int RING_KEPT_REPLY = 7;
  localparam int RING_HANDSHAKE_IDLE = 6;

  // three synchronizer stages and two retiming flops keep the logic in reset through the fifth edge after
  // pkt_rst_n rises, so the registered hdr_ready can first be high at the seventh
  localparam int PKT_RELEASE_EDGES = 6;

  // a stray packet runs 253 instructions after its lookup and one before the next packet's lookup in that
  // context, so a stray sent within this many cycles of the response cannot meet a new lookup
  localparam int STRAY_WINDOW = 100;

  // cluster ports
  logic pkt_clk;
  logic ring_clk;
  logic pkt_rst_n;
  logic ring_rst_n;
  logic hdr_valid;
  logic hdr_ready;
  logic hdr_last;
  logic [BEAT_BITS-1:0] hdr_data;
  logic [SIDE_BITS-1:0] hdr_side;
  logic [511:0] pt_in_data;
  logic [47:0] pt_in_side;
  logic [511:0] pt_out_data;
  logic [47:0] pt_out_side;
  logic res_tvalid;
  logic res_tready;
  logic [RESULT_BITS-1:0] res_tdata;
  logic tbl_req_valid[2];
  logic [KEY_BITS-1:0] tbl_req_key[2];
  logic [TAG_BITS-1:0] tbl_req_tag[2];
  logic tbl_credit[2];
  logic tbl_rsp_valid[2];
  logic [RSP_BITS-1:0] tbl_rsp_data[2];
  logic [TAG_BITS-1:0] tbl_rsp_tag[2];
  logic ring_in_valid;
  logic [63:0] ring_in_data;
  logic ring_out_valid;
  logic [63:0] ring_out_data;
  logic [1:0] ring_node_id;
  logic scan_en;
  logic scan_mode;
  logic [SCAN_PORTS-1:0] scan_in;
  logic [SCAN_PORTS-1:0] scan_out;

  ppe_cluster dut (
    .pkt_clk(pkt_clk),
    .ring_clk(ring_clk),
    .pkt_rst_n(pkt_rst_n),
    .ring_rst_n(ring_rst_n),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_last(hdr_last),
    .hdr_data(hdr_data),
    .hdr_side(hdr_side),
    .pt_in_data(pt_in_data),
    .pt_in_side(pt_in_side),
    .pt_out_data(pt_out_data),
    .pt_out_side(pt_out_side),
    .res_tvalid(res_tvalid),
    .res_tready(res_tready),
    .res_tdata(res_tdata),
    .tbl0_req_valid(tbl_req_valid[0]),
    .tbl0_req_key(tbl_req_key[0]),
    .tbl0_req_tag(tbl_req_tag[0]),
    .tbl0_credit(tbl_credit[0]),
    .tbl0_rsp_valid(tbl_rsp_valid[0]),
    .tbl0_rsp_data(tbl_rsp_data[0]),
    .tbl0_rsp_tag(tbl_rsp_tag[0]),
    .tbl1_req_valid(tbl_req_valid[1]),
    .tbl1_req_key(tbl_req_key[1]),
    .tbl1_req_tag(tbl_req_tag[1]),
    .tbl1_credit(tbl_credit[1]),
    .tbl1_rsp_valid(tbl_rsp_valid[1]),
    .tbl1_rsp_data(tbl_rsp_data[1]),
    .tbl1_rsp_tag(tbl_rsp_tag[1]),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_node_id(ring_node_id),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name;
  int errors;
  real pkt_period_ns;
  longint pkt_cycle;
  longint ring_cycle;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns, pkt cycle %0d, ring cycle %0d: %s", $realtime, pkt_cycle, ring_cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic logic [511:0] random_beat();
    logic [511:0] value;
    for (int i = 0; i < 16; i++)
      value[i*32 +: 32] = $urandom();
    return value;
  endfunction

  // clocks
  initial begin
    pkt_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", pkt_period_ns))
      pkt_period_ns = PKT_FUNC_PERIOD_NS;
    forever #(pkt_period_ns / 2.0) pkt_clk = ~pkt_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // header source, never reset
  class source_item;
    header_t header;
    bit [SIDE_BITS-1:0] side;
    bit lone_last;
  endclass

  source_item source_queue[$];
  source_item source_current;
  int source_beat;
  int source_gap;
  int source_gap_max;
  bit source_pause;
  longint source_stall_cycles;

  // scoreboard of the dispatcher's view
  class expected_entry;
    header_t header;
    bit [SIDE_BITS-1:0] side;
    result_t result;
    bit complete;
    int number;
  endclass

  expected_entry expected_queue[$];
  expected_entry assembling;
  bit mirror_expect_first;
  int header_number;
  longint accept_cycles[$];
  ppe_program active_program;
  ppe_table_function table_function;
  ppe_register_model registers;
  int code_counts[256];
  int results_seen;
  int limit_results;
  longint last_progress_cycle;

  // result sink
  bit sink_force_low;
  int sink_ready_percent;
  bit sink_held;
  logic [RESULT_BITS-1:0] sink_held_data;

  // table
  class table_request;
    int port;
    bit [TAG_BITS-1:0] tag;
    bit [KEY_BITS-1:0] key;
    longint issued;
    longint due;
  endclass

  class table_credit_item;
    int port;
    longint due;
  endclass

  table_request table_pending[$];
  table_credit_item table_credits[$];
  bit table_tag_busy[64];
  int table_debt[2];
  int table_debt_peak[2];
  int latency_min;
  int latency_max;
  bit slow_enable;
  int slow_latency;
  int credit_delay_min;
  int credit_delay_max;
  bit [NUM_ENGINES-1:0] table_allowed_engines;
  int lookups_by_engine[NUM_ENGINES];
  int outstanding_by_engine[NUM_ENGINES];
  int outstanding_peak_by_engine[NUM_ENGINES];
  int overtaking_responses;
  int stray_responses[2];
  int stray_credits[2];
  longint response_cycle[64];
  int stray_percent;
  int stray_live[2];
  int stray_absent[2];
  int stray_by_tag[64];
  int credit_allowance[2];
  int order_engine;
  int order_contexts[$];
  longint order_cycles[$];

  // pass-through
  logic [559:0] pt_history[3];
  int pt_samples;

  // ring
  typedef struct packed {
    logic valid;
    logic [63:0] data;
  } ring_slot_t;

  typedef enum int {
    EVENT_ACCEPTED,
    EVENT_KEPT,
    EVENT_BUSY,
    EVENT_REPLY,
    EVENT_LOST
  } ring_event_kind_t;

  class ring_event;
    ring_event_kind_t kind;
    logic [63:0] message;
    longint cycle;
  endclass

  ring_slot_t ring_send[$];

  function automatic ring_slot_t ring_slot(logic valid, logic [63:0] data);
    return {valid, data};
  endfunction
  ring_event ring_events[$];
  ring_event ring_log[$];
  bit ring_log_enable;
  logic ring_prev_valid;
  logic [63:0] ring_prev_data;
  longint ring_reset_edge;
  bit ring_lock;
  bit ring_error_allowed;
  bit counters_quiet;
  int pkt_reset_count;
  int ring_busy_replies;

  // the node as the Ring section describes it: the access it makes, its request and when it is idle again
  bit ring_node_access;
  logic [63:0] ring_node_request;
  longint ring_node_arrival;
  bit ring_node_kept;
  longint ring_node_start;
  bit ring_node_timed;
  int ring_node_passed;
  longint ring_node_free;
  bit ring_node_free_known;
  longint ring_pkt_reset_edge;

  // messages in the four ring edges after release, which the node drops
  bit ring_probe_enable;
  bit ring_probe_phase;
  int ring_probe_seen[2][4];

  // first hdr_ready after each packet reset
  longint pkt_reset_edge;
  bit ready_pending;
  int ready_edges_min;
  int ready_edges_max;

  initial begin
    errors = 0;
    pkt_cycle = 0;
    ring_cycle = 0;
    pkt_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    hdr_valid = 1'b0;
    hdr_last = 1'b0;
    hdr_data = '0;
    hdr_side = '0;
    pt_in_data = '0;
    pt_in_side = '0;
    res_tready = 1'b0;
    for (int p = 0; p < 2; p++) begin
      tbl_credit[p] = 1'b0;
      tbl_rsp_valid[p] = 1'b0;
      tbl_rsp_data[p] = '0;
      tbl_rsp_tag[p] = '0;
      table_debt[p] = 0;
      table_debt_peak[p] = 0;
      stray_responses[p] = 0;
      stray_credits[p] = 0;
      stray_live[p] = 0;
      stray_absent[p] = 0;
      credit_allowance[p] = -1;
    end
    order_engine = -1;
    stray_percent = 0;
    foreach (response_cycle[i]) begin
      response_cycle[i] = -1;
      stray_by_tag[i] = 0;
    end
    ring_probe_enable = 1'b0;
    ring_probe_phase = 1'b0;
    foreach (ring_probe_seen[k, i])
      ring_probe_seen[k][i] = 0;
    pkt_reset_edge = 0;
    ready_pending = 1'b1;
    ready_edges_min = 1000;
    ready_edges_max = 0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    source_beat = 0;
    source_gap = 0;
    source_gap_max = 0;
    source_pause = 1'b0;
    source_stall_cycles = 0;
    mirror_expect_first = 1'b1;
    header_number = 0;
    results_seen = 0;
    limit_results = 0;
    last_progress_cycle = 0;
    sink_force_low = 1'b0;
    sink_ready_percent = 100;
    sink_held = 1'b0;
    sink_held_data = '0;
    foreach (code_counts[i])
      code_counts[i] = 0;
    foreach (table_tag_busy[i])
      table_tag_busy[i] = 1'b0;
    latency_min = 20;
    latency_max = 40;
    slow_enable = 1'b0;
    slow_latency = 300;
    credit_delay_min = 0;
    credit_delay_max = 0;
    table_allowed_engines = '1;
    foreach (lookups_by_engine[e]) begin
      lookups_by_engine[e] = 0;
      outstanding_by_engine[e] = 0;
      outstanding_peak_by_engine[e] = 0;
    end
    overtaking_responses = 0;
    foreach (pt_history[i])
      pt_history[i] = '0;
    pt_samples = 0;
    ring_log_enable = 1'b0;
    ring_prev_valid = 1'b0;
    ring_prev_data = '0;
    ring_node_clear();
    ring_node_request = '0;
    ring_pkt_reset_edge = 0;
    ring_reset_edge = 0;
    ring_lock = 1'b0;
    ring_error_allowed = 1'b0;
    counters_quiet = 1'b0;
    pkt_reset_count = 0;
    ring_busy_replies = 0;
    table_function = new();
    registers = new();
  end

  // packet clock domain of the testbench
  always @(posedge pkt_clk) begin
    pkt_cycle++;

    // first hdr_ready after a packet reset
    if (!pkt_rst_n) begin
      pkt_reset_edge = pkt_cycle;
      ready_pending = 1'b1;
    end else if (ready_pending && hdr_ready) begin
      ready_pending = 1'b0;
      if (pkt_cycle - pkt_reset_edge <= PKT_RELEASE_EDGES)
        fail($sformatf("hdr_ready high at the edge %0d after pkt_rst_n rose, while the logic is in reset",
                       pkt_cycle - pkt_reset_edge));
      if (int'(pkt_cycle - pkt_reset_edge) < ready_edges_min)
        ready_edges_min = int'(pkt_cycle - pkt_reset_edge);
      if (int'(pkt_cycle - pkt_reset_edge) > ready_edges_max)
        ready_edges_max = int'(pkt_cycle - pkt_reset_edge);
    end

    // result sink
    if (sink_held && pkt_rst_n) begin
      if (!res_tvalid)
        fail("res_tvalid fell before res_tready");
      else if (res_tdata != sink_held_data)
        fail($sformatf("res_tdata changed while waiting: %h then %h", sink_held_data, res_tdata));
    end
    sink_held = res_tvalid && !res_tready && pkt_rst_n;
    sink_held_data = res_tdata;
    if (res_tvalid && res_tready && pkt_rst_n)
      check_result(res_tdata);
    res_tready <= !sink_force_low && (int'($urandom_range(99, 0)) < sink_ready_percent);

    // header source
    if (hdr_valid && !hdr_ready)
      source_stall_cycles++;
    if (hdr_valid && hdr_ready && pkt_rst_n) begin
      mirror_accept(hdr_last, hdr_data, hdr_side);
      if (source_beat == 1 && !source_current.lone_last)
        source_beat = 2;
      else begin
        source_beat = 0;
        source_gap = (source_gap_max > 0) ? int'($urandom_range(source_gap_max, 0)) : 0;
      end
    end
    if (source_beat == 0) begin
      if (source_gap > 0)
        source_gap--;
      else if (!source_pause && source_queue.size() > 0) begin
        source_current = source_queue.pop_front();
        source_beat = 1;
      end
    end
    if (source_beat != 0) begin
      hdr_valid <= 1'b1;
      hdr_last <= (source_beat == 2) || source_current.lone_last;
      hdr_data <= (source_beat == 2) ? source_current.header[1023:512] : source_current.header[511:0];
      hdr_side <= (source_beat == 1) ? source_current.side : $urandom();
    end else begin
      hdr_valid <= 1'b0;
      hdr_last <= 1'($urandom());
      hdr_data <= random_beat();
      hdr_side <= $urandom();
    end

    // table
    table_step();

    // pass-through: pt_out carries what was sampled three edges earlier
    if (pt_samples >= 3 && {pt_out_data, pt_out_side} != pt_history[2])
      fail($sformatf("pt_out %h differs from pt_in three cycles earlier %h", {pt_out_data, pt_out_side},
                     pt_history[2]));
    pt_history[2] = pt_history[1];
    pt_history[1] = pt_history[0];
    pt_history[0] = {pt_in_data, pt_in_side};
    pt_samples++;
    pt_in_data <= random_beat();
    pt_in_side <= {$urandom(), 16'($urandom())};

    // hang watchdog
    if (expected_queue.size() > 0 && !sink_force_low && pkt_rst_n) begin
      if (pkt_cycle - last_progress_cycle > STALL_LIMIT) begin
        fail($sformatf("no result for %0d cycles with %0d headers outstanding", STALL_LIMIT,
                       expected_queue.size()));
        last_progress_cycle = pkt_cycle;
      end
    end else
      last_progress_cycle = pkt_cycle;
  end

  // no transfer is offered while a domain is in reset, sampled just after each clock edge
  always @(posedge pkt_clk or negedge pkt_clk) begin
    #0.001;
    check_pkt_outputs_low("");
  end

  always @(posedge ring_clk or negedge ring_clk) begin
    #0.001;
    if (!ring_rst_n && ring_out_valid)
      fail("ring_out_valid high while ring_rst_n is low");
  end

  function automatic void check_pkt_outputs_low(string where);
    if (!pkt_rst_n && (hdr_ready || res_tvalid || tbl_req_valid[0] || tbl_req_valid[1]))
      fail($sformatf("hdr_ready %b res_tvalid %b tbl0_req_valid %b tbl1_req_valid %b while pkt_rst_n is low %s",
                     hdr_ready, res_tvalid, tbl_req_valid[0], tbl_req_valid[1], where));
  endfunction

  function automatic void mirror_accept(logic last, logic [511:0] data, logic [31:0] side);
    ppe_packet_model packet;
    if (mirror_expect_first) begin
      if (last) begin
        registers.drop_count++;
        return;
      end
      assembling = new();
      assembling.header = '0;
      assembling.header[511:0] = data;
      assembling.side = side;
      assembling.complete = 1'b0;
      assembling.number = header_number++;
      expected_queue.push_back(assembling);
      accept_cycles.push_back(pkt_cycle);
      registers.header_count++;
      mirror_expect_first = 1'b0;
    end else begin
      assembling.header[1023:512] = data;
      if (active_program == null) begin
        fail("testbench: header accepted with no program chosen");
        return;
      end
      packet = trace_packet(assembling.header, assembling.side, active_program, table_function);
      if (packet.unloaded_fetch)
        fail($sformatf("testbench: header %0d reaches a word that was never loaded", assembling.number));
      assembling.result = packet.result();
      assembling.complete = 1'b1;
      mirror_expect_first = 1'b1;
    end
  endfunction

  function automatic string describe_result(result_t value);
    return $sformatf("regs %h lr %h side %h code %h pc %h lookup %b limit %b top %h", value[127:0],
                     value[191:128], value[223:192], value[231:224], value[239:232], value[240], value[241],
                     value[255:242]);
  endfunction

  function automatic void check_result(result_t seen);
    expected_entry entry;
    if (expected_queue.size() == 0) begin
      fail($sformatf("result with no header outstanding: %s", describe_result(seen)));
      return;
    end
    entry = expected_queue.pop_front();
    if (!entry.complete)
      fail($sformatf("result for header %0d before its second beat was accepted", entry.number));
    else if (seen[R_CODE_LO +: 8] == CODE_SWEEP_MISMATCH && entry.result[R_CODE_LO +: 8] == CODE_SWEEP_PASS)
      fail($sformatf("extract sweep of header %0d (side %h) failed at offset %0d", entry.number,
                     seen[R_SIDE_LO +: 32], seen[15:0]));
    else if (seen != entry.result)
      fail($sformatf("header %0d result\n  seen     %s\n  expected %s", entry.number, describe_result(seen),
                     describe_result(entry.result)));
    registers.result_count++;
    results_seen++;
    code_counts[entry.result[R_CODE_LO +: 8]]++;
    if (entry.result[R_LIMIT_BIT])
      limit_results++;
    last_progress_cycle = pkt_cycle;
  endfunction

  function automatic int lookup_latency(logic [KEY_BITS-1:0] key);
    if (slow_enable && key[15:0] == SLOW_MARK)
      return slow_latency;
    return int'($urandom_range(latency_max, latency_min));
  endfunction

  function automatic void table_clear();
    table_pending.delete();
    table_credits.delete();
    foreach (table_tag_busy[i])
      table_tag_busy[i] = 1'b0;
    foreach (outstanding_by_engine[e])
      outstanding_by_engine[e] = 0;
    foreach (response_cycle[i])
      response_cycle[i] = -1;
    table_debt[0] = 0;
    table_debt[1] = 0;
  endfunction

  function automatic void table_accept(int port, logic [TAG_BITS-1:0] tag, logic [KEY_BITS-1:0] key);
    table_request request;
    int engine;
    engine = int'(tag[5:3]);
    if (int'(tag[2:0]) >= NUM_CONTEXTS)
      fail($sformatf("tbl%0d request with tag %h names context %0d", port, tag, tag[2:0]));
    if (!table_allowed_engines[engine])
      fail($sformatf("tbl%0d request from engine %0d, which was given no header", port, engine));
    if (table_tag_busy[tag])
      fail($sformatf("tbl%0d request with tag %h, which is already outstanding", port, tag));
    if (table_debt[port] >= TABLE_DEPTH)
      fail($sformatf("tbl%0d request with no credit left (%0d outstanding)", port, table_debt[port]));
    table_tag_busy[tag] = 1'b1;
    table_debt[port]++;
    if (table_debt[port] > table_debt_peak[port])
      table_debt_peak[port] = table_debt[port];
    request = new();
    request.port = port;
    request.tag = tag;
    request.key = key;
    request.issued = pkt_cycle;
    request.due = pkt_cycle + lookup_latency(key) - 1;
    table_pending.push_back(request);
    lookups_by_engine[engine]++;
    outstanding_by_engine[engine]++;
    if (engine == order_engine) begin
      order_contexts.push_back(int'(tag[2:0]));
      order_cycles.push_back(pkt_cycle);
    end
    if (outstanding_by_engine[engine] > outstanding_peak_by_engine[engine])
      outstanding_peak_by_engine[engine] = outstanding_by_engine[engine];
  endfunction

  // a context past its lookup, else one that does not exist
  function automatic logic [TAG_BITS-1:0] stray_tag(int port);
    logic [TAG_BITS-1:0] live[$];
    logic [TAG_BITS-1:0] tag;
    for (int t = 0; t < 64; t++)
      if (int'(t[2:0]) < NUM_CONTEXTS && !table_tag_busy[t] && response_cycle[t] >= 0 &&
          pkt_cycle > response_cycle[t] && pkt_cycle - response_cycle[t] <= STRAY_WINDOW)
        live.push_back(6'(t));
    if (live.size() > 0 && $urandom_range(7, 0) != 0) begin
      tag = live[$urandom_range(live.size() - 1, 0)];
      stray_live[port]++;
      stray_by_tag[tag]++;
    end else begin
      tag = {3'($urandom()), 3'($urandom_range(7, NUM_CONTEXTS))};
      stray_absent[port]++;
    end
    return tag;
  endfunction

  task automatic table_step();
    int pick;
    int credit_pick;
    int engine;
    table_request request;
    table_credit_item credit;

    if (!pkt_rst_n)
      table_clear();
    else
      for (int p = 0; p < 2; p++)
        if (tbl_req_valid[p])
          table_accept(p, tbl_req_tag[p], tbl_req_key[p]);

    for (int p = 0; p < 2; p++) begin
      // earliest due response of this port
      pick = -1;
      for (int i = 0; i < table_pending.size(); i++)
        if (table_pending[i].port == p && table_pending[i].due <= pkt_cycle &&
            (pick < 0 || table_pending[i].due < table_pending[pick].due))
          pick = i;
      if (pick >= 0) begin
        request = table_pending[pick];
        table_pending.delete(pick);
        engine = int'(request.tag[5:3]);
        foreach (table_pending[i])
          if (int'(table_pending[i].tag[5:3]) == engine && table_pending[i].issued < request.issued)
            overtaking_responses++;
        table_tag_busy[request.tag] = 1'b0;
        response_cycle[request.tag] = pkt_cycle;
        outstanding_by_engine[engine]--;
        tbl_rsp_valid[p] <= 1'b1;
        tbl_rsp_tag[p] <= request.tag;
        tbl_rsp_data[p] <= table_function.respond(request.key);
        credit = new();
        credit.port = p;
        credit.due = pkt_cycle + ((credit_delay_max > 0) ?
                                  longint'($urandom_range(credit_delay_max, credit_delay_min)) : 0);
        table_credits.push_back(credit);
      end else if (stray_responses[p] > 0) begin
        stray_responses[p]--;
        tbl_rsp_valid[p] <= 1'b1;
        tbl_rsp_tag[p] <= 6'($urandom());
        tbl_rsp_data[p] <= {$urandom(), $urandom()};
      end else if (stray_percent > 0 && int'($urandom_range(99, 0)) < stray_percent) begin
        tbl_rsp_valid[p] <= 1'b1;
        tbl_rsp_tag[p] <= stray_tag(p);
        tbl_rsp_data[p] <= {$urandom(), $urandom()};
      end else begin
        tbl_rsp_valid[p] <= 1'b0;
        tbl_rsp_tag[p] <= 6'($urandom());
        tbl_rsp_data[p] <= {$urandom(), $urandom()};
      end

      // one credit pulse a cycle
      credit_pick = -1;
      for (int i = 0; i < table_credits.size(); i++)
        if (table_credits[i].port == p && table_credits[i].due <= pkt_cycle &&
            (credit_pick < 0 || table_credits[i].due < table_credits[credit_pick].due))
          credit_pick = i;
      if (credit_pick >= 0 && credit_allowance[p] != 0) begin
        table_credits.delete(credit_pick);
        table_debt[p]--;
        tbl_credit[p] <= 1'b1;
        if (credit_allowance[p] > 0)
          credit_allowance[p]--;
      end else if (stray_credits[p] > 0) begin
        stray_credits[p]--;
        tbl_credit[p] <= 1'b1;
      end else
        tbl_credit[p] <= 1'b0;
    end
  endtask

  // ring: monitor of the node, then the upstream driver
  function automatic logic [63:0] busy_reply(logic [63:0] request);
    return {RING_REPLY, ring_node_id, STATUS_BUSY, 10'd0, request[47:32], 32'd0};
  endfunction

  function automatic bit for_this_node(logic [63:0] message);
    return message[63:62] inside {RING_WRITE, RING_READ} && message[61:60] == ring_node_id;
  endfunction

  function automatic bit reply_fits(logic [63:0] reply, logic [63:0] request);
    if (reply[63:62] != RING_REPLY || reply[61:60] != ring_node_id || reply[59:58] == STATUS_BUSY)
      return 1'b0;
    if (reply[57:48] != 0 || reply[47:32] != request[47:32])
      return 1'b0;
    if ((reply[59:58] != STATUS_DONE || request[63:62] == RING_WRITE) && reply[31:0] != 0)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic void ring_post(ring_event_kind_t kind, logic [63:0] message);
    ring_event item;
    item = new();
    item.kind = kind;
    item.message = message;
    item.cycle = ring_cycle;
    ring_events.push_back(item);
    if (ring_log_enable)
      ring_log.push_back(item);
  endfunction

  function automatic void ring_node_clear();
    ring_node_access = 1'b0;
    ring_node_kept = 1'b0;
    ring_node_free = 0;
    ring_node_free_known = 1'b1;
  endfunction

  // a request taken off the ring in cycle slot starts at once, or once the handshake is idle if it was kept
  function automatic void ring_node_take(logic [63:0] request, longint slot, bit kept);
    ring_node_access = 1'b1;
    ring_node_request = request;
    ring_node_arrival = slot;
    ring_node_kept = kept;
    ring_node_start = slot;
    if (kept)
      ring_node_start = (ring_node_free > slot + 1) ? ring_node_free : slot + 1;
    ring_node_timed = pkt_period_ns > 0.99 * PKT_FUNC_PERIOD_NS && pkt_period_ns < 1.01 * PKT_FUNC_PERIOD_NS &&
                      slot - ring_pkt_reset_edge > 3 && (ring_node_free_known || !kept);
    ring_node_passed = 0;
    ring_post(kept ? EVENT_KEPT : EVENT_ACCEPTED, request);
  endfunction

  // the message on ring_in in cycle slot against ring_out in cycle slot + 1
  function automatic void ring_node_slot(longint slot);
    bit request;
    bit ready;
    bit reply;
    bit busy;
    longint bound;

    // a packet reset leaves open when the access it meets replies, and when the handshake is idle again
    if (slot - ring_pkt_reset_edge <= 3) begin
      if (ring_node_access && !(ring_node_timed && slot >= ring_node_start + RING_IDLE_REPLY - 1))
        ring_node_timed = 1'b0;
      if (!ring_node_access && slot < ring_node_free)
        ring_node_free_known = 1'b0;
    end
    request = ring_prev_valid && for_this_node(ring_prev_data);
    ready = ring_node_access && ring_node_timed && slot >= ring_node_start + RING_IDLE_REPLY - 1;

    // forwarded messages go first
    if (ring_prev_valid && !request) begin
      if (!ring_out_valid || ring_out_data != ring_prev_data)
        fail($sformatf("ring message %h not forwarded unchanged: ring_out_valid %b data %h", ring_prev_data,
                       ring_out_valid, ring_out_data));
      if (ready)
        ring_node_passed++;
      return;
    end

    reply = ring_node_access && ring_out_valid && reply_fits(ring_out_data, ring_node_request);
    busy = request && ring_out_valid && ring_out_data == busy_reply(ring_prev_data);
    if (ring_out_valid && !reply && !busy)
      fail($sformatf("unexpected ring message %h in the slot of %h (access %b to %h)", ring_out_data,
                     ring_prev_valid ? ring_prev_data : 64'd0, ring_node_access, ring_node_request));
    else if (ready && !reply)
      fail($sformatf("reply to %h not sent in the free slot of ring cycle %0d: ring_out_valid %b data %h",
                     ring_node_request, slot, ring_out_valid, ring_out_data));
    else if (reply && ring_node_timed && !ready)
      fail($sformatf("reply %h to %h in ring cycle %0d, before its access started in %0d can reply", ring_out_data,
                     ring_node_request, slot + 1, ring_node_start));
    else if (request && !reply) begin
      if (ring_node_access || (ring_node_free_known && slot < ring_node_free)) begin
        if (!busy)
          fail($sformatf("request %h to a busy node: ring_out_valid %b data %h, expected busy reply %h",
                         ring_prev_data, ring_out_valid, ring_out_data, busy_reply(ring_prev_data)));
      end else if (busy && ring_node_free_known)
        fail($sformatf("request %h to an idle node answered busy", ring_prev_data));
    end

    if (reply) begin
      ring_post(EVENT_REPLY, ring_out_data);
      bound = ring_node_arrival + (ring_node_kept ? RING_KEPT_REPLY : RING_IDLE_REPLY) + ring_node_passed;
      if (ring_node_timed && slot + 1 > bound)
        fail($sformatf("reply %h in ring cycle %0d, after the bound of %0d (request %s in %0d, %0d messages passed)",
                       ring_out_data, slot + 1, bound, string'(ring_node_kept ? "kept" : "taken"),
                       ring_node_arrival, ring_node_passed));
      ring_node_access = 1'b0;
      ring_node_free = ring_node_start + RING_HANDSHAKE_IDLE;
      ring_node_free_known = ring_node_timed;

      // the reply took the slot of a request, which is the next access
      if (request)
        ring_node_take(ring_prev_data, slot, 1'b1);
    end else if (busy)
      ring_post(EVENT_BUSY, ring_prev_data);
    else if (request && !ring_out_valid)
      ring_node_take(ring_prev_data, slot, 1'b0);
  endfunction

  always @(posedge ring_clk) begin
    ring_slot_t slot;
    ring_cycle++;

    if (!ring_rst_n) begin
      ring_reset_edge = ring_cycle;
      ring_node_clear();
    end else if (ring_cycle <= ring_reset_edge + 5) begin
      // inputs sampled in the four edges before the node leaves reset are dropped
      if (ring_out_valid)
        fail($sformatf("ring_out_valid %h before the node left reset", ring_out_data));
    end else
      ring_node_slot(ring_cycle - 1);
    if (ring_rst_n && ring_in_valid && ring_cycle <= ring_reset_edge + 4)
      ring_probe_seen[for_this_node(ring_in_data)][ring_cycle - ring_reset_edge - 1]++;
    ring_prev_valid = ring_in_valid && ring_rst_n;
    ring_prev_data = ring_in_data;
    if (!pkt_rst_n)
      ring_pkt_reset_edge = ring_cycle;

    // probes fill the idle slots in reset and in the first three edges after it, so that the node samples
    // one in each of the four edges it must drop; their kind alternates by edge and by reset
    if (ring_probe_enable && (!ring_rst_n || ring_cycle <= ring_reset_edge + 3) &&
        (ring_send.size() == 0 || !ring_send[0].valid)) begin
      if (ring_send.size() > 0)
        ring_send.delete(0);
      if (ring_rst_n ? ring_probe_phase ^ ring_cycle[0] ^ ring_reset_edge[0] : ring_probe_phase)
        slot = ring_slot(1'b1, ring_request(1'($urandom()), REG_DISPATCH_LIMIT, $urandom()));
      else
        slot = ring_slot(1'b1, ring_other_message());
    end else if (ring_send.size() > 0) begin
      // pop_front of a packed struct returns zero in this simulator, so index and delete
      slot = ring_send[0];
      ring_send.delete(0);
    end else
      slot = ring_slot(1'b0, '0);
    ring_in_valid <= slot.valid;
    ring_in_data <= slot.valid ? slot.data : {$urandom(), $urandom()};
  end

  task automatic wait_pkt(int cycles);
    repeat (cycles) @(negedge pkt_clk);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  function automatic logic [63:0] ring_request(bit write, logic [15:0] address, logic [31:0] data);
    return {write ? RING_WRITE : RING_READ, ring_node_id, 2'b00, 10'd0, address, write ? data : 32'd0};
  endfunction

  function automatic logic [63:0] ring_other_message();
    logic [63:0] message;
    message = {$urandom(), $urandom()};
    if (for_this_node(message))
      message[61:60] = ~ring_node_id;
    return message;
  endfunction

  // one register access, retried while the node is busy
  // status: 0 to 3 as on the ring, -1 lost in a ring reset, -2 no answer
  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output int status, output logic [31:0] read_data, input bit compare = 1'b1,
                             input int lead_slots = 0);
    logic [63:0] request;
    ring_event item;
    bit accepted;
    bit busy;
    bit replied;
    logic [63:0] reply;
    longint deadline;
    int resets_before;
    logic [31:0] model_data;
    logic [1:0] model_status;

    while (ring_lock || !ring_rst_n)
      @(negedge ring_clk);
    ring_lock = 1'b1;
    request = ring_request(write, address, data);
    status = -2;
    read_data = '0;
    forever begin
      ring_events.delete();
      resets_before = pkt_reset_count;

      // the node drops what it samples before its synchronizer releases it
      if (ring_reset_edge + 3 - ring_cycle > lead_slots)
        lead_slots = int'(ring_reset_edge + 3 - ring_cycle);
      repeat (lead_slots)
        ring_send.push_back(ring_slot(1'b0, '0));
      ring_send.push_back(ring_slot(1'b1, request));
      deadline = ring_cycle + 400;
      accepted = 1'b0;
      busy = 1'b0;
      replied = 1'b0;
      while (!busy && !replied) begin
        @(negedge ring_clk);
        if (ring_cycle > deadline) begin
          fail($sformatf("no reply to ring request %h", request));
          ring_lock = 1'b0;
          return;
        end
        while (ring_events.size() > 0) begin
          item = ring_events.pop_front();
          case (item.kind)
            EVENT_LOST: begin
              status = -1;
              ring_lock = 1'b0;
              return;
            end
            EVENT_BUSY: if (item.message == request)
              busy = 1'b1;
            EVENT_ACCEPTED, EVENT_KEPT: if (item.message == request)
              accepted = 1'b1;
            EVENT_REPLY: if (accepted) begin
              replied = 1'b1;
              reply = item.message;
            end
            default: ;
          endcase
        end
      end
      if (busy) begin
        ring_busy_replies++;
        lead_slots = int'($urandom_range(3, 0));
        continue;
      end

      status = int'(reply[59:58]);
      read_data = reply[31:0];
      if (pkt_reset_count != resets_before || !pkt_rst_n) begin
        // a packet reset met the access: the caller judges it
        if (!ring_error_allowed)
          fail($sformatf("packet reset during ring access %h", request));
      end else if (status == STATUS_ERROR) begin
        if (!ring_error_allowed)
          fail($sformatf("ring request %h answered with the error status", request));
      end else begin
        model_status = registers.access(write, address, data, model_data);
        if (status != int'(model_status))
          fail($sformatf("ring request %h answered with status %0d, expected %0d", request, status, model_status));
        else if (!write && compare && status == STATUS_DONE && read_data != model_data &&
                 (counters_quiet || !(address inside {REG_STATUS, REG_HEADER_COUNT, REG_RESULT_COUNT,
                                                       REG_DROP_COUNT})))
          fail($sformatf("register %h read %h, expected %h", address, read_data, model_data));
      end
      ring_lock = 1'b0;
      return;
    end
  endtask

  task automatic ring_write(logic [15:0] address, logic [31:0] data);
    int status;
    logic [31:0] read_data;
    ring_access(1'b1, address, data, status, read_data);
    if (status != STATUS_DONE && !ring_error_allowed)
      fail($sformatf("write of %h to register %h ended with status %0d", data, address, status));
  endtask

  task automatic ring_read(logic [15:0] address, output logic [31:0] read_data);
    int status;
    ring_access(1'b0, address, 0, status, read_data);
    if (status != STATUS_DONE && !ring_error_allowed)
      fail($sformatf("read of register %h ended with status %0d", address, status));
  endtask

  task automatic ring_read_expect(logic [15:0] address, logic [31:0] expected);
    logic [31:0] read_data;
    int status;
    ring_access(1'b0, address, 0, status, read_data, 1'b0);
    if (status != STATUS_DONE || read_data != expected)
      fail($sformatf("register %h read %h with status %0d, expected %h", address, read_data, status, expected));
  endtask

  task automatic set_enable(logic [7:0] mask);
    table_allowed_engines = table_allowed_engines | mask;
    ring_write(REG_ENGINE_ENABLE, {24'd0, mask});
  endtask

  // engines that can still send lookups, once the traffic before has drained
  task automatic settle_allowed_engines();
    wait_drained();
    table_allowed_engines = registers.engine_enable;
  endtask

  task automatic load_program(ppe_program instructions, int length, logic [7:0] mask);
    insn_t word;
    ring_write(REG_IMEM_MASK, {24'd0, mask});
    ring_write(REG_IMEM_ADDR, 0);
    for (int address = 0; address < length; address++) begin
      word = instructions.words[address];
      for (int i = 0; i < 3; i++)
        if (registers.imem_data[i] != word[i*32 +: 32])
          ring_write(REG_IMEM_DATA0 + 16'(i), word[i*32 +: 32]);
      ring_write(REG_IMEM_DATA3, word[127:96]);
    end
    ring_read_expect(REG_IMEM_ADDR, 32'(length % 256));
  endtask

  ppe_program reference;
  int reference_length;
  int loaded_words;

  // the untagged ipv4 part of the program serves every run but the workload and protocol runs
  task automatic load_reference(logic [7:0] mask, int words);
    load_program(reference, words, mask);
    active_program = reference;
    loaded_words = words;
  endtask

  function automatic void queue_header(header_t header, logic [31:0] side);
    source_item item;
    item = new();
    item.header = header;
    item.side = side;
    item.lone_last = 1'b0;
    source_queue.push_back(item);
  endfunction

  function automatic void queue_lone_last();
    source_item item;
    item = new();
    item.header = {random_beat(), random_beat()};
    item.side = $urandom();
    item.lone_last = 1'b1;
    source_queue.push_back(item);
  endfunction

  function automatic header_t any_protocol_header();
    return protocol_header(packet_kind_t'($urandom_range(KIND_COUNT - 1, 0)), encap_t'($urandom_range(2, 0)),
                           random_range(5, 15));
  endfunction

  function automatic header_t traffic_header();
    if (loaded_words >= reference_length)
      return any_protocol_header();
    return untagged_header();
  endfunction

  task automatic wait_drained();
    while (source_queue.size() > 0 || source_beat != 0 || expected_queue.size() > 0)
      @(negedge pkt_clk);
  endtask

  task automatic check_counters();
    wait_drained();
    counters_quiet = 1'b1;
    ring_read_expect(REG_HEADER_COUNT, registers.header_count);
    ring_read_expect(REG_RESULT_COUNT, registers.result_count);
    ring_read_expect(REG_DROP_COUNT, registers.drop_count);
    ring_read_expect(REG_STATUS, 0);
    counters_quiet = 1'b0;
  endtask

  // resets
  function automatic void on_pkt_reset();
    pkt_reset_count++;
    expected_queue.delete();
    mirror_expect_first = 1'b1;
    registers.reset();
    sink_held = 1'b0;
    table_clear();
    table_allowed_engines = '1;
  endfunction

  task automatic pkt_reset_assert();
    pkt_rst_n = 1'b0;
    on_pkt_reset();
    #0.001;
    check_pkt_outputs_low("just after it fell");
  endtask

  task automatic ring_reset_assert();
    ring_rst_n = 1'b0;
    ring_probe_phase = !ring_probe_phase;
    ring_send.delete();
    ring_post(EVENT_LOST, '0);
    #0.001;
    if (ring_out_valid)
      fail("ring_out_valid high just after ring_rst_n fell");
  endtask

  task automatic wait_edges(longint pkt_start, int pkt_edges, longint ring_start, int ring_edges);
    while (pkt_cycle - pkt_start < pkt_edges || ring_cycle - ring_start < ring_edges) begin
      @(posedge pkt_clk or posedge ring_clk);
      #0.001;
    end
  endtask

  // asserted now, released one picosecond after the last edge it needs
  task automatic pkt_reset_pulse(int pkt_edges, int ring_edges);
    longint pkt_start;
    longint ring_start;
    pkt_reset_assert();
    pkt_start = pkt_cycle;
    ring_start = ring_cycle;
    wait_edges(pkt_start, pkt_edges, ring_start, ring_edges);
    pkt_rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(int pkt_edges, int ring_edges);
    longint pkt_start;
    longint ring_start;
    ring_reset_assert();
    pkt_start = pkt_cycle;
    ring_start = ring_cycle;
    wait_edges(pkt_start, pkt_edges, ring_start, ring_edges);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_resets_pulse();
    longint pkt_start;
    longint ring_start;
    bit pkt_done;
    bit ring_done;
    pkt_reset_assert();
    ring_reset_assert();
    pkt_start = pkt_cycle;
    ring_start = ring_cycle;
    pkt_done = 1'b0;
    ring_done = 1'b0;
    while (!pkt_done || !ring_done) begin
      @(posedge pkt_clk or posedge ring_clk);
      #0.001;
      if (!ring_done && pkt_cycle - pkt_start >= RING_RESET_PKT_EDGES && ring_cycle - ring_start >= RING_RESET_RING_EDGES) begin
        ring_rst_n = 1'b1;
        ring_done = 1'b1;
      end
      if (!pkt_done && pkt_cycle - pkt_start >= PKT_RESET_PKT_EDGES && ring_cycle - ring_start >= PKT_RESET_RING_EDGES) begin
        pkt_rst_n = 1'b1;
        pkt_done = 1'b1;
      end
    end
  endtask

  // a random point inside the current packet clock cycle
  task automatic somewhere_in_pkt_cycle();
    @(posedge pkt_clk);
    #(pkt_period_ns * (0.05 + 0.9 * real'($urandom_range(1000, 0)) / 1000.0));
  endtask

  task automatic power_up();
    #(RING_PERIOD_NS * 12 + 0.37);
    ring_rst_n = 1'b1;
    #(pkt_period_ns * 2.3);
    pkt_rst_n = 1'b1;
    wait_ring(4);
  endtask

  // The source offers a header every 2 cycles and outruns the engines until the cluster's 256 header slots are full,
  // so the interval is taken over headers FIRST to LAST, long after the first header is held back.
  task automatic test_workload();
    localparam int COUNT = 6000;
    localparam int FIRST = 3000;
    localparam int LAST = 5800;
    real interval;
    int held;
    load_reference(8'hFF, reference_length);
    accept_cycles.delete();
    source_gap_max = 0;
    sink_ready_percent = 100;
    for (int i = 0; i < COUNT; i++)
      queue_header(workload_header($urandom_range(1, 0) != 0), $urandom());
    wait_drained();

    // steady state
    held = 1;
    while (held < COUNT && accept_cycles[held] - accept_cycles[held - 1] <= 2)
      held++;
    $display("workload: header %0d first held back, interval over headers %0d to %0d", held, FIRST, LAST);
    if (held >= FIRST)
      fail($sformatf("header_interval_cycles window starts at header %0d, before header %0d was first held back",
                     FIRST, held));
    interval = real'(accept_cycles[LAST] - accept_cycles[FIRST]) / real'(LAST - FIRST);
    $display("FIGURE header_interval_cycles %0.2f", interval);
    if (interval > 3.0)
      fail($sformatf("header_interval_cycles %0.2f is above the goal of 3.0", interval));
    foreach (lookups_by_engine[e])
      if (lookups_by_engine[e] == 0)
        fail($sformatf("engine %0d took no header", e));
    check_counters();
  endtask

  task automatic test_protocols();
    source_item items[$];
    source_item item;
    int slot;
    packet_kind_t v4_kinds[7];
    bit [7:0] codes[9];

    load_reference(8'hFF, reference_length);
    v4_kinds = '{KIND_V4_TCP, KIND_V4_UDP, KIND_V4_OTHER, KIND_V4_FIRST_FRAGMENT, KIND_V4_FRAGMENT,
                 KIND_BAD_VERSION, KIND_TTL_ZERO};
    for (int encap = 0; encap < 3; encap++) begin
      for (int ihl = 5; ihl <= 15; ihl++)
        foreach (v4_kinds[k])
          queue_header(protocol_header(v4_kinds[k], encap_t'(encap), ihl), $urandom());
      for (int k = KIND_V6_TCP; k <= KIND_HOP_LIMIT_ZERO; k++)
        for (int n = 0; n < 3; n++)
          queue_header(protocol_header(packet_kind_t'(k), encap_t'(encap), 5), $urandom());
    end
    for (int n = 0; n < 3; n++)
      queue_header(protocol_header(KIND_BAD_INNER_TPID, ENCAP_QINQ, 5), $urandom());

    // shuffle, with three lone last beats among the headers
    items = source_queue;
    source_queue.delete();
    items.shuffle();
    for (int n = 0; n < 3; n++) begin
      item = new();
      item.header = {random_beat(), random_beat()};
      item.side = $urandom();
      item.lone_last = 1'b1;
      slot = $urandom_range(items.size() - 1, 1);
      items.insert(slot, item);
    end
    source_gap_max = 3;
    sink_ready_percent = 80;
    foreach (items[i])
      source_queue.push_back(items[i]);
    wait_drained();

    codes = '{CODE_NOT_IP, CODE_MALFORMED, CODE_V4_TCP, CODE_V4_UDP, CODE_V4_OTHER, CODE_V4_FRAGMENT, CODE_V6_TCP,
              CODE_V6_UDP, CODE_V6_OTHER};
    foreach (codes[i])
      if (code_counts[codes[i]] == 0)
        fail($sformatf("testbench: no packet ended with code %h", codes[i]));
    if (registers.drop_count != 3)
      fail($sformatf("testbench: %0d lone last beats discarded, 3 sent", registers.drop_count));
    check_counters();
  endtask

  task automatic test_backpressure();
    bit done;
    load_reference(8'hFF, PREFIX_WORDS);

    // stray credits while idle are ignored, since the counters stand at 32
    stray_credits[0] = 6;
    stray_credits[1] = 6;
    wait_pkt(40);

    credit_delay_min = 150;
    credit_delay_max = 300;
    source_gap_max = 0;
    sink_ready_percent = 70;
    for (int i = 0; i < 500; i++)
      queue_header(traffic_header(), $urandom());
    done = 1'b0;
    fork
      begin
        // the first hold outlasts 256 headers in flight, so the source is always held back
        sink_force_low = 1'b1;
        wait_pkt(1500);
        sink_force_low = 1'b0;
        wait_pkt(random_range(100, 400));
        while (!done) begin
          sink_force_low = 1'b1;
          wait_pkt(random_range(300, 800));
          sink_force_low = 1'b0;
          wait_pkt(random_range(100, 400));
        end
      end
      begin
        while (source_queue.size() > 250)
          @(negedge pkt_clk);
        credit_delay_min = 0;
        credit_delay_max = 0;
        wait_drained();
        done = 1'b1;
      end
    join
    sink_force_low = 1'b0;
    if (source_stall_cycles < 200)
      fail($sformatf("testbench: hdr_ready held the source for only %0d cycles", source_stall_cycles));
    if (table_debt_peak[0] < TABLE_DEPTH && table_debt_peak[1] < TABLE_DEPTH)
      fail($sformatf("testbench: credit peak %0d and %0d, no port ran out of credit", table_debt_peak[0],
                     table_debt_peak[1]));
    check_counters();
  endtask

  task automatic test_program_load();
    ppe_program decoy;
    ppe_program isa;
    header_t headers[$];
    int limits;
    ppe_packet_model packet;
    int accepted_before;
    bit loaded;

    decoy = new();
    decoy.write(0, encode(0, 0, 0, COND_NEVER, 0, OP_END, 0, 4'd14, 16'h00EE));

    set_enable(8'h7F);
    table_allowed_engines = 8'h7F;
    load_reference(8'h7F, PREFIX_WORDS);
    load_program(decoy, 1, 8'h80);

    // engine 7 is loaded over the ring while the others carry traffic
    source_gap_max = 6;
    sink_ready_percent = 90;
    loaded = 1'b0;
    fork
      begin
        load_program(reference, PREFIX_WORDS, 8'h80);
        loaded = 1'b1;
      end
      while (!loaded) begin
        if (source_queue.size() < 4)
          queue_header(traffic_header(), $urandom());
        @(negedge pkt_clk);
      end
    join
    if (lookups_by_engine[7] != 0)
      fail("engine 7 made lookups while disabled");

    set_enable(8'hFF);
    for (int i = 0; i < 160; i++)
      queue_header(traffic_header(), $urandom());
    wait_drained();
    if (lookups_by_engine[7] == 0)
      fail("engine 7 took no header after it was enabled");

    // no engine enabled: hdr_ready stays low while a header waits
    set_enable(8'h00);
    settle_allowed_engines();
    accepted_before = int'(registers.header_count);
    for (int attempt = 0; attempt < 20; attempt++) begin
      isa = random_isa_program(ISA_WORDS);
      headers.delete();
      limits = 0;
      for (int i = 0; i < 80; i++) begin
        headers.push_back(random_header());
        packet = trace_packet(headers[i], 0, isa, table_function);
        if (packet.limit_reached)
          limits++;
      end
      if (limits >= 8 && limits <= 72)
        break;
    end
    load_program(isa, ISA_WORDS, 8'hFF);
    active_program = isa;
    foreach (headers[i])
      queue_header(headers[i], $urandom());
    wait_pkt(200);
    if (int'(registers.header_count) != accepted_before)
      fail("a header was accepted with every engine disabled");
    set_enable(8'hFF);
    wait_drained();
    if (limit_results == 0 || limit_results == int'(headers.size()))
      fail($sformatf("testbench: %0d of %0d packets reached the step limit", limit_results, headers.size()));

    extract_sweep();
    window_sweep();
    check_counters();
  endtask

  // headers steered to one engine at a time
  task automatic send_to_engine(int engine, header_t headers[$], logic [15:0] mark);
    set_enable(8'(1 << engine));
    foreach (headers[i])
      queue_header(headers[i], {mark, 8'(i), 8'(engine)});
    while (source_queue.size() > 0 || source_beat != 0)
      @(negedge pkt_clk);
  endtask

  // a header and its complement through every engine, each against a program built from it
  task automatic extract_sweep();
    header_t pattern;
    header_t header;
    header_t headers[$];
    ppe_program sweep;
    ppe_packet_model packet;
    int passed;

    pattern = random_header();
    passed = code_counts[CODE_SWEEP_PASS];
    for (int polarity = 0; polarity < 2; polarity++) begin
      header = (polarity != 0) ? ~pattern : pattern;
      sweep = extract_sweep_program(header);
      packet = trace_packet(header, 0, sweep, table_function);
      if (packet.end_code != CODE_SWEEP_PASS || packet.issued != EXTRACT_WORDS - 1)
        fail($sformatf("testbench: extract sweep ends with code %h after %0d instructions", packet.end_code,
                       packet.issued));
      wait_drained();
      load_program(sweep, EXTRACT_WORDS, 8'hFF);
      active_program = sweep;
      headers = '{header};
      for (int engine = 0; engine < NUM_ENGINES; engine++)
        send_to_engine(engine, headers, {8'h5E, 8'(polarity)});
      wait_drained();
    end
    if (code_counts[CODE_SWEEP_PASS] - passed != 2 * NUM_ENGINES)
      fail($sformatf("%0d of %0d extract sweeps passed", code_counts[CODE_SWEEP_PASS] - passed, 2 * NUM_ENGINES));
    set_enable(8'hFF);
  endtask

  // every window base in every engine
  task automatic window_sweep();
    header_t headers[$];
    ppe_program sweep;
    ppe_packet_model packet;

    sweep = window_sweep_program();
    wait_drained();
    load_program(sweep, WINDOW_WORDS, 8'hFF);
    active_program = sweep;
    source_gap_max = 0;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      headers.delete();
      for (int base = 0; base <= MAX_BASE; base += 4)
        headers.push_back(window_sweep_header(base));
      headers.shuffle();
      foreach (headers[i]) begin
        packet = trace_packet(headers[i], 0, sweep, table_function);
        if (packet.end_code != CODE_SWEEP_PASS || packet.regs[6] != 16'(headers[i][15:8]) || packet.lookups != 4)
          fail($sformatf("testbench: window sweep to base %0d ends with code %h, base %0d and %0d lookups",
                         headers[i][15:8], packet.end_code, packet.regs[6], packet.lookups));
      end
      send_to_engine(engine, headers, 16'h3B00);
    end
    wait_drained();
    set_enable(8'hFF);
  endtask

  task automatic test_pkt_reset();
    logic [31:0] value;
    int status;
    logic [31:0] read_data;

    load_reference(8'hFF, PREFIX_WORDS);
    set_enable(8'hBF);
    source_gap_max = 2;
    sink_ready_percent = 90;
    for (int i = 0; i < 400; i++)
      queue_header(traffic_header(), $urandom());

    // reset with lookups outstanding and the second beat of a header held
    wait_pkt(300);
    while (table_pending.size() < 8 || source_beat != 2)
      @(negedge pkt_clk);
    source_pause = 1'b1;
    #(pkt_period_ns * 0.2);
    stray_responses[0] = 3;
    stray_responses[1] = 3;
    stray_credits[0] = 3;
    stray_credits[1] = 3;
    pkt_reset_pulse(20, 5);

    // register access at once after the reset
    ring_error_allowed = 1'b1;
    do begin
      ring_access(1'b0, REG_ENGINE_ENABLE, 0, status, read_data, 1'b0);
      if (status == STATUS_DONE && read_data != 32'hFF)
        fail($sformatf("ENGINE_ENABLE read %h after a packet reset, expected ff", read_data));
      if (status == STATUS_ERROR && read_data != 0)
        fail($sformatf("error reply with data %h", read_data));
    end while (status == STATUS_ERROR);
    ring_error_allowed = 1'b0;

    // the held beat is a lone last beat now
    while (source_beat != 0)
      @(negedge pkt_clk);
    if (registers.drop_count != 1)
      fail("testbench: the held second beat was not the first beat taken after the reset");

    // stray responses while every context is idle are dropped
    stray_responses[0] = 4;
    stray_responses[1] = 4;
    wait_pkt(40);
    source_pause = 1'b0;

    // reset while a first beat waits for hdr_ready
    sink_force_low = 1'b1;
    while (!(source_beat == 1 && hdr_valid && !hdr_ready))
      @(negedge pkt_clk);
    wait_pkt(20);
    sink_force_low = 1'b0;
    #(pkt_period_ns * 0.3);
    pkt_reset_pulse(PKT_RESET_PKT_EDGES, PKT_RESET_RING_EDGES);
    wait_pkt(100);
    if (registers.drop_count != 0 || registers.header_count == 0)
      fail("testbench: the held first beat was not taken as a first beat");

    // reset during a ring write
    ring_error_allowed = 1'b1;
    fork
      ring_access(1'b1, REG_IMEM_MASK, 32'h5A, status, read_data);
      begin
        wait_ring(2);
        somewhere_in_pkt_cycle();
        pkt_reset_pulse(PKT_RESET_PKT_EDGES, PKT_RESET_RING_EDGES);
      end
    join
    if (!(status inside {STATUS_DONE, STATUS_ERROR}))
      fail($sformatf("ring write met by a packet reset ended with status %0d", status));
    ring_error_allowed = 1'b0;
    // the ring side sees the release through its own synchronizer, and may answer with the error status until then
    wait_ring(8);
    ring_read(REG_IMEM_MASK, value);

    // full traffic afterwards, with credits returned late
    credit_delay_min = 200;
    credit_delay_max = 400;
    source_gap_max = 0;
    sink_ready_percent = 100;
    for (int i = 0; i < 300; i++)
      queue_header(traffic_header(), $urandom());
    wait_drained();

    stray_traffic();
    check_counters();
  endtask

  // stray responses in traffic, to contexts past their lookup and to contexts that do not exist
  task automatic stray_traffic();
    ppe_program strays;
    header_t header;
    ppe_packet_model packet;
    int fewest;

    strays = stray_program();
    load_program(strays, STRAY_WORDS, 8'hFF);
    active_program = strays;
    credit_delay_min = 0;
    credit_delay_max = 0;
    sink_ready_percent = 90;
    stray_percent = 100;
    for (int i = 0; i < 120; i++) begin
      header = random_header();
      packet = trace_packet(header, 0, strays, table_function);
      if (packet.issued != STEP_LIMIT || packet.lookups != 1)
        fail($sformatf("testbench: stray packet issues %0d instructions and %0d lookups", packet.issued,
                       packet.lookups));
      queue_header(header, $urandom());
    end
    wait_drained();
    stray_percent = 0;

    fewest = stray_live[0] + stray_live[1];
    for (int t = 0; t < 64; t++)
      if (int'(t[2:0]) < NUM_CONTEXTS && stray_by_tag[t] < fewest)
        fewest = stray_by_tag[t];
    $display("stray responses: %0d and %0d to contexts past their lookup, at least %0d each, %0d and %0d to %s",
             stray_live[0], stray_live[1], fewest, stray_absent[0], stray_absent[1], "absent contexts");
    if (fewest == 0 || stray_live[0] == 0 || stray_live[1] == 0)
      fail($sformatf("testbench: some context got only %0d stray responses while past its lookup", fewest));
  endtask

  bit traffic_running;

  task automatic keep_traffic(int gap_max);
    source_gap_max = gap_max;
    while (traffic_running) begin
      if (source_queue.size() < 4)
        queue_header(traffic_header(), $urandom());
      @(negedge pkt_clk);
    end
  endtask

  task automatic test_ring_reset();
    int status;
    logic [31:0] read_data;
    logic [31:0] old_mask;
    logic [31:0] new_mask;
    int accepted_before;
    int accepted_in_reset;

    load_reference(8'hFF, PREFIX_WORDS);
    set_enable(8'hF7);
    ring_probe_enable = 1'b1;
    sink_ready_percent = 85;
    traffic_running = 1'b1;
    accepted_in_reset = 0;
    fork
      keep_traffic(3);
      begin
        wait_pkt(200);
        for (int k = 0; k < 6; k++) begin
          old_mask = registers.imem_mask;
          new_mask = 32'(k * 17 + 3) & 32'hFF;
          fork
            ring_access(1'b1, REG_IMEM_MASK, new_mask, status, read_data);
            begin
              while (!(ring_in_valid && ring_in_data == ring_request(1'b1, REG_IMEM_MASK, new_mask)))
                @(negedge ring_clk);
              wait_ring(k);
              #(RING_PERIOD_NS * 0.1 * real'($urandom_range(4, 1)));
              accepted_before = int'(registers.header_count);
              ring_reset_pulse(RING_RESET_PKT_EDGES, RING_RESET_RING_EDGES + int'($urandom_range(2, 0)));
              accepted_in_reset += int'(registers.header_count) - accepted_before;
            end
          join

          // an access in the first ring cycle out of reset
          ring_access(1'b0, REG_ENGINE_ENABLE, 0, status, read_data, 1'b1, 1);
          if (status != STATUS_DONE || read_data != 32'hF7)
            fail($sformatf("first access after a ring reset: status %0d data %h, expected 0 and f7", status,
                           read_data));

          // the write in flight may or may not have taken effect
          ring_access(1'b0, REG_IMEM_MASK, 0, status, read_data, 1'b0);
          if (status != STATUS_DONE || (read_data != old_mask && read_data != new_mask))
            fail($sformatf("IMEM_MASK read %h after a ring reset, expected %h or %h", read_data, old_mask,
                           new_mask));
          registers.imem_mask = read_data[7:0];
        end

        // ring reset while a reply waits behind passing messages
        fork
          ring_access(1'b0, REG_ID, 0, status, read_data);
          begin
            while (!(ring_in_valid && ring_in_data == ring_request(1'b0, REG_ID, 0)))
              @(negedge ring_clk);
            repeat (30)
              ring_send.push_back(ring_slot(1'b1, ring_other_message()));
            wait_ring(12);
            ring_reset_pulse(RING_RESET_PKT_EDGES, RING_RESET_RING_EDGES);
          end
        join
        ring_read_expect(REG_ID, ID_VALUE);
        traffic_running = 1'b0;
      end
    join
    if (accepted_in_reset == 0)
      fail("no header was accepted while ring_rst_n was low");
    ring_read_expect(REG_ENGINE_ENABLE, 32'hF7);
    check_counters();
  endtask

  // random traffic and ring activity, left running until the caller stops it
  task automatic random_activity();
    int status;
    logic [31:0] read_data;
    logic [15:0] address;
    fork
      keep_traffic(int'($urandom_range(4, 0)));
      while (traffic_running) begin
        case ($urandom_range(4, 0))
          0: ring_access(1'b1, REG_IMEM_MASK, $urandom(), status, read_data);
          1: ring_access(1'b1, REG_ENGINE_ENABLE, {24'd0, 8'($urandom_range(255, 1))}, status, read_data);
          2: ring_access(1'b1, REG_IMEM_DATA0 + 16'($urandom_range(2, 0)), $urandom(), status, read_data);
          3: begin
            address = 16'($urandom_range(15, 0));
            ring_access(1'b0, address, 0, status, read_data, 1'b0);
          end
          default: repeat ($urandom_range(20, 1))
            ring_send.push_back(ring_slot(1'($urandom()), ring_other_message()));
        endcase
        wait_ring(int'($urandom_range(3, 0)));
      end
    join_none
  endtask

  // after a ring reset met a write, adopt what the registers hold
  task automatic resync_registers();
    int status;
    logic [31:0] read_data;
    logic [15:0] addresses[6];
    addresses = '{REG_ENGINE_ENABLE, REG_IMEM_ADDR, REG_IMEM_MASK, REG_IMEM_DATA0, REG_IMEM_DATA0 + 16'd1,
                  REG_IMEM_DATA0 + 16'd2};
    foreach (addresses[i]) begin
      do
        ring_access(1'b0, addresses[i], 0, status, read_data, 1'b0);
      while (status == STATUS_ERROR);
      case (addresses[i])
        REG_ENGINE_ENABLE: registers.engine_enable = read_data[7:0];
        REG_IMEM_ADDR: registers.imem_addr = read_data[7:0];
        REG_IMEM_MASK: registers.imem_mask = read_data[7:0];
        default: registers.imem_data[addresses[i] - REG_IMEM_DATA0] = read_data;
      endcase
    end
  endtask

  task automatic settle_after_reset();
    traffic_running = 1'b0;
    wait (!ring_lock);
    resync_registers();
    wait_ring(3);
    ring_error_allowed = 1'b0;
    table_allowed_engines = '1;
    ring_write(REG_ENGINE_ENABLE, 32'hFF);
    for (int i = 0; i < 24; i++)
      queue_header(traffic_header(), $urandom());
    wait_drained();
    ring_read_expect(REG_ID, ID_VALUE);
  endtask

  task automatic start_random_state();
    ring_error_allowed = 1'b1;
    traffic_running = 1'b1;
    random_activity();
    wait_pkt(random_range(50, 600));
    somewhere_in_pkt_cycle();
  endtask

  bit sweep_access_done;
  bit sweep_past_reply;

  task automatic test_reset_min();
    int status;
    logic [31:0] read_data;
    logic [31:0] value;
    logic [63:0] request;
    int done_count;
    int error_count;
    int read_status;
    logic [31:0] read_back;

    load_reference(8'hFF, PREFIX_WORDS);
    sink_ready_percent = 90;
    ring_probe_enable = 1'b1;

    // each reset alone and both together at their minimum lengths, from random states
    start_random_state();
    pkt_reset_pulse(PKT_RESET_PKT_EDGES, PKT_RESET_RING_EDGES);
    settle_after_reset();

    start_random_state();
    ring_reset_pulse(RING_RESET_PKT_EDGES, RING_RESET_RING_EDGES);
    settle_after_reset();

    start_random_state();
    both_resets_pulse();
    settle_after_reset();

    start_random_state();
    ring_reset_assert();
    wait_pkt(random_range(1, 12));
    pkt_reset_pulse(PKT_RESET_PKT_EDGES, PKT_RESET_RING_EDGES);
    wait_edges(pkt_cycle, 0, ring_cycle, 1);
    ring_rst_n = 1'b1;
    settle_after_reset();

    // a packet reset in each packet cycle of a ring read, then of a ring write, until the reply is back
    ring_error_allowed = 1'b1;
    for (int write = 0; write < 2; write++) begin
      done_count = 0;
      error_count = 0;
      for (int offset = 0; offset < 100; offset++) begin
        value = 32'((offset * 7 + 1) % 255 + 1);
        if (write == 0)
          do
            ring_access(1'b1, REG_IMEM_ADDR, value, status, read_data);
          while (status == STATUS_ERROR);
        request = ring_request(write != 0, REG_IMEM_ADDR, write != 0 ? value : 32'd0);
        sweep_access_done = 1'b0;
        sweep_past_reply = 1'b0;
        fork
          begin
            ring_access(write != 0, REG_IMEM_ADDR, value, status, read_data, 1'b0);
            sweep_access_done = 1'b1;
          end
          begin
            while (!(ring_in_valid && ring_in_data == request))
              @(negedge ring_clk);
            @(posedge ring_clk);
            repeat (offset)
              @(posedge pkt_clk);
            #(pkt_period_ns * (0.1 + 0.8 * real'($urandom_range(100, 0)) / 100.0));
            sweep_past_reply = sweep_access_done;
            pkt_reset_pulse(PKT_RESET_PKT_EDGES, PKT_RESET_RING_EDGES);
          end
        join
        wait_ring(3);
        if (status == STATUS_DONE)
          done_count++;
        else if (status == STATUS_ERROR)
          error_count++;
        if (status == STATUS_DONE && write == 0 && read_data != value)
          fail($sformatf("read met by a packet reset %0d cycles in: done with data %h, expected %h", offset,
                         read_data, value));
        else if (status == STATUS_ERROR && read_data != 0)
          fail($sformatf("error reply with data %h, %0d cycles in", read_data, offset));
        else if (!(status inside {STATUS_DONE, STATUS_ERROR}))
          fail($sformatf("access met by a packet reset %0d cycles in ended with status %0d", offset, status));

        // a write that completed is cleared by the reset, one that failed may have landed
        if (write != 0) begin
          do
            ring_access(1'b0, REG_IMEM_ADDR, 0, read_status, read_back, 1'b0);
          while (read_status == STATUS_ERROR);
          if (read_status != STATUS_DONE || !(read_back == 0 || (status == STATUS_ERROR && read_back == value)))
            fail($sformatf("IMEM_ADDR read %h with status %0d after a write that ended with status %0d and a reset %0d cycles in",
                           read_back, read_status, status, offset));
        end
        if (sweep_past_reply)
          break;
      end
      $display("packet reset across a ring %s: %0d done, %0d error", write != 0 ? "write" : "read", done_count,
               error_count);
      if (done_count == 0 || error_count == 0)
        fail("testbench: the reset sweep did not cover both outcomes");
    end

    // a ring reset in each ring cycle of a write
    for (int offset = 0; offset < 8; offset++) begin
      value = 32'(offset + 100);
      request = ring_request(1'b1, REG_IMEM_MASK, value);
      fork
        ring_access(1'b1, REG_IMEM_MASK, value, status, read_data);
        begin
          while (!(ring_in_valid && ring_in_data == request))
            @(negedge ring_clk);
          wait_ring(offset);
          #(RING_PERIOD_NS * 0.1 * real'($urandom_range(4, 1)));
          ring_reset_pulse(RING_RESET_PKT_EDGES, RING_RESET_RING_EDGES);
        end
      join
      ring_access(1'b0, REG_IMEM_MASK, 0, status, read_data, 1'b0, 1);
      if (status != STATUS_DONE)
        fail($sformatf("first access after a ring reset ended with status %0d", status));
      registers.imem_mask = read_data[7:0];
    end
    ring_error_allowed = 1'b0;

    for (int i = 0; i < 100; i++)
      queue_header(traffic_header(), $urandom());
    check_counters();
  endtask

  task automatic test_ordering();
    bit slow;
    load_reference(8'hFF, PREFIX_WORDS);

    // one engine: an older packet with a long lookup and younger ones with short lookups
    set_enable(8'h08);
    settle_allowed_engines();
    slow_enable = 1'b1;
    slow_latency = 300;
    latency_min = 20;
    latency_max = 20;
    source_gap_max = 0;
    sink_ready_percent = 100;
    for (int i = 0; i < 40; i++) begin
      slow = (i % 4) == 0;
      queue_header(workload_header_from($urandom_range(1, 0) != 0, slow ? {SLOW_MARK, 16'($urandom())} :
                                        {16'h0A00, 16'($urandom())}), $urandom());
    end
    wait_drained();
    if (overtaking_responses == 0)
      fail("testbench: no younger lookup finished before an older one");
    if (outstanding_peak_by_engine[3] < 2)
      fail("testbench: engine 3 never had two lookups outstanding");
    foreach (lookups_by_engine[e])
      if (e != 3 && lookups_by_engine[e] != 0)
        fail($sformatf("engine %0d made lookups while only engine 3 was enabled", e));

    // every engine has results waiting behind one slow packet
    set_enable(8'hFF);
    table_allowed_engines = '1;
    slow_latency = 600;
    queue_header(workload_header_from(1'b0, {SLOW_MARK, 16'h0001}), $urandom());
    for (int i = 0; i < 100; i++)
      queue_header(workload_header_from($urandom_range(1, 0) != 0, {16'h0A00, 16'($urandom())}), $urandom());
    wait_drained();

    // one requesting engine with a receiver that stalls
    set_enable(8'h08);
    settle_allowed_engines();
    latency_min = 20;
    latency_max = 40;
    slow_latency = 150;
    sink_ready_percent = 50;
    for (int i = 0; i < 60; i++) begin
      slow = $urandom_range(5, 0) == 0;
      queue_header(workload_header_from($urandom_range(1, 0) != 0, slow ? {SLOW_MARK, 16'($urandom())} :
                                        {16'h0A00, 16'($urandom())}), $urandom());
    end
    wait_drained();
    check_counters();
  endtask

  task automatic test_ring_busy();
    logic [63:0] first;
    logic [63:0] second;
    logic [63:0] request;
    longint stream_end;
    longint request_cycle;
    ring_event item;
    int status;
    logic [31:0] read_data;
    logic [31:0] enable_value;
    int replies;
    bit busy_seen;
    bit kept_seen;

    // two requests in consecutive ring cycles
    wait (!ring_lock);
    ring_lock = 1'b1;
    ring_log.delete();
    ring_log_enable = 1'b1;
    first = ring_request(1'b0, REG_ID, 0);
    second = ring_request(1'b0, REG_ENGINE_ENABLE, 0);
    ring_send.push_back(ring_slot(1'b1, first));
    ring_send.push_back(ring_slot(1'b1, second));
    while (ring_send.size() > 0)
      @(negedge ring_clk);
    stream_end = ring_cycle;
    wait_ring(30);
    busy_seen = 1'b0;
    replies = 0;
    foreach (ring_log[i]) begin
      if (ring_log[i].kind == EVENT_BUSY && ring_log[i].message == second)
        busy_seen = 1'b1;
      if (ring_log[i].kind == EVENT_REPLY) begin
        replies++;
        if (ring_log[i].message != {RING_REPLY, ring_node_id, STATUS_DONE, 10'd0, REG_ID, ID_VALUE})
          fail($sformatf("reply %h to the first of two requests", ring_log[i].message));
        if (ring_log[i].cycle != stream_end + RING_IDLE_REPLY)
          fail($sformatf("reply to the first of two requests in ring cycle %0d, expected %0d", ring_log[i].cycle,
                         stream_end + RING_IDLE_REPLY));
      end
    end
    if (!busy_seen || replies != 1)
      fail($sformatf("two back-to-back requests: busy reply %b, %0d replies", busy_seen, replies));

    // A reply waits while messages pass and then takes the slot of a request to the node, which is kept. The read of
    // ID is on ring_in in cycle c and message i in c + 1 + i, with second as message 12. The reply to ID may leave in
    // the slot of c + 4 and waits behind messages 3 to 11, so it takes the slot of second in c + 13. second starts in
    // c + 14, its reply may leave in the slot of c + 18, and waits behind messages 17 to 24 for the empty slot.
    ring_log.delete();
    void'(registers.access(1'b0, REG_ENGINE_ENABLE, 0, enable_value));
    request = ring_request(1'b0, REG_ID, 0);
    ring_send.push_back(ring_slot(1'b1, request));
    for (int i = 0; i < 25; i++)
      ring_send.push_back(ring_slot(1'b1, (i == 12) ? second : ring_other_message()));
    while (ring_send.size() > 0)
      @(negedge ring_clk);
    stream_end = ring_cycle;
    request_cycle = stream_end - 24;
    wait_ring(10);
    replies = 0;
    busy_seen = 1'b0;
    kept_seen = 1'b0;
    foreach (ring_log[i]) begin
      if (ring_log[i].kind == EVENT_BUSY && ring_log[i].message == second)
        busy_seen = 1'b1;
      if (ring_log[i].kind == EVENT_KEPT && ring_log[i].message == second)
        kept_seen = 1'b1;
      if (ring_log[i].kind == EVENT_REPLY) begin
        replies++;
        if (replies == 1 && (ring_log[i].cycle != request_cycle + 14 ||
                             ring_log[i].message != {RING_REPLY, ring_node_id, STATUS_DONE, 10'd0, REG_ID, ID_VALUE}))
          fail($sformatf("reply %h in ring cycle %0d, expected the reply to ID in the slot of second, in %0d",
                         ring_log[i].message, ring_log[i].cycle, request_cycle + 14));
        if (replies == 2 && (ring_log[i].cycle != request_cycle + 27 ||
                             ring_log[i].message != {RING_REPLY, ring_node_id, STATUS_DONE, 10'd0, REG_ENGINE_ENABLE,
                                                     enable_value}))
          fail($sformatf("reply %h in ring cycle %0d, expected the reply to second in the first empty slot, in %0d",
                         ring_log[i].message, ring_log[i].cycle, request_cycle + 27));
      end
    end
    if (busy_seen || !kept_seen || replies != 2)
      fail($sformatf("reply behind passing messages: second busy %b, kept %b, %0d replies", busy_seen, kept_seen,
                     replies));
    ring_log_enable = 1'b0;
    ring_lock = 1'b0;

    // mixed traffic on the ring, with register accesses between other nodes' messages
    for (int i = 0; i < 30; i++) begin
      fork
        begin
          case ($urandom_range(3, 0))
            0: ring_access(1'b0, 16'($urandom_range(20, 0)), 0, status, read_data);
            1: ring_access(1'b1, 16'($urandom_range(3, 1)), {24'd0, 8'($urandom_range(255, 1))}, status, read_data);
            2: ring_access(1'b1, 16'($urandom_range(16'hFFFF, 16'h000D)), $urandom(), status, read_data);
            default: ring_access(1'b1, 16'($urandom_range(16'h000C, 16'h0008)), $urandom(), status, read_data);
          endcase
        end
        repeat ($urandom_range(12, 0))
          ring_send.push_back(ring_slot(1'($urandom()), ring_other_message()));
      join
    end
    wait_ring(5);
    for (int address = 0; address <= 12; address++)
      ring_read(16'(address), read_data);

    check_counters();
  endtask

  // requests to this node in every ring slot while a reply waits, as two senders that each send again at once
  task automatic test_ring_retry();
    localparam int RETRY_SLOTS = 300;
    localparam int DRAIN_SLOTS = RING_KEPT_REPLY + 1;
    logic [15:0] addresses[3];
    bit slot_request[longint];
    logic [15:0] slot_address[longint];
    int performed[3];
    int refused[3];
    bit open;
    bit open_kept;
    logic [15:0] open_address;
    longint open_slot;
    longint open_bound;
    bit late;
    longint last_done;
    longint id_reply;
    longint stream_end;
    bit stalled;
    int kept;
    int requests;
    logic [31:0] model_data;
    logic [63:0] expected;

    addresses = '{REG_ID, REG_HEADER_COUNT, REG_RESULT_COUNT};
    performed = '{0, 0, 0};
    refused = '{0, 0, 0};
    open = 1'b0;
    late = 1'b0;
    last_done = 0;
    id_reply = -1;
    stalled = 1'b0;
    kept = 0;
    requests = 0;

    wait (!ring_lock);
    ring_lock = 1'b1;
    @(negedge ring_clk);
    ring_send.push_back(ring_slot(1'b1, ring_request(1'b0, REG_ID, 0)));
    ring_send.push_back(ring_slot(1'b0, '0));
    for (int i = 0; i < RETRY_SLOTS; i++)
      ring_send.push_back(ring_slot(1'b1, ring_request(1'b0, addresses[1 + i % 2], 0)));
    stream_end = RETRY_SLOTS + 2;

    // Slot n is on ring_in at negedge n and its answer on ring_out at negedge n + 1. One access is open at a time,
    // so a reply that is not busy answers the open one. No message passes, so the bounds are c + 5 and c + 7.
    for (longint n = 1; n <= stream_end + DRAIN_SLOTS; n++) begin
      @(negedge ring_clk);

      // the answer in the slot of cycle n - 1
      if (n > 1 && ring_out_valid) begin
        if (ring_out_data[63:60] != {RING_REPLY, ring_node_id} || ring_out_data[57:48] != 0)
          fail($sformatf("ring_out %h in ring cycle %0d is no reply of this node", ring_out_data, n));
        else if (ring_out_data[59:58] == STATUS_BUSY) begin
          if (!slot_request[n - 1] || ring_out_data != busy_reply(ring_request(1'b0, slot_address[n - 1], 0)))
            fail($sformatf("busy answer %h in ring cycle %0d, to no request of cycle %0d", ring_out_data, n, n - 1));
          else
            for (int a = 0; a < 3; a++)
              if (slot_address[n - 1] == addresses[a])
                refused[a]++;
        end else if (!open)
          fail($sformatf("reply %h in ring cycle %0d with no access open", ring_out_data, n));
        else begin
          void'(registers.access(1'b0, open_address, 0, model_data));
          expected = {RING_REPLY, ring_node_id, STATUS_DONE, 10'd0, open_address, model_data};
          if (ring_out_data != expected)
            fail($sformatf("ring_out %h, expected %h", ring_out_data, expected));
          for (int a = 0; a < 3; a++)
            if (open_address == addresses[a])
              performed[a]++;
          if (open_address == REG_ID)
            id_reply = n;
          last_done = n;
          open = 1'b0;
          late = 1'b0;

          // the reply took the slot of a request, which is kept as the next access
          if (slot_request[n - 1]) begin
            open = 1'b1;
            open_kept = 1'b1;
            open_address = slot_address[n - 1];
            open_slot = n - 1;
            open_bound = n - 1 + RING_KEPT_REPLY;
            kept++;
          end
        end
      end else if (n > 1 && slot_request[n - 1]) begin
        if (open)
          fail($sformatf("request %h of ring cycle %0d neither refused nor taken while the read from %0d is open",
                         slot_address[n - 1], n - 1, open_slot));
        else begin
          open = 1'b1;
          open_kept = 1'b0;
          open_address = slot_address[n - 1];
          open_slot = n - 1;
          open_bound = n - 1 + RING_IDLE_REPLY;
        end
      end

      slot_request[n] = ring_in_valid;
      slot_address[n] = ring_in_data[47:32];
      if (ring_in_valid)
        requests++;

      if (open && !late && n >= open_bound) begin
        late = 1'b1;
        fail($sformatf("read of register %h %s in ring cycle %0d has no answer by %0d", open_address,
                       string'(open_kept ? "kept" : "taken"), open_slot, open_bound));
      end

      // each reply keeps the request in its slot, so under retries an access is performed every six cycles
      if (!stalled && last_done - 1 <= stream_end && n - last_done > RING_KEPT_REPLY - 1) begin
        stalled = 1'b1;
        fail($sformatf("no access performed in ring cycles %0d to %0d while requests retry", last_done, n));
      end
    end

    // the node keeps no record of senders, so one of them may be refused every time; that is printed, not judged
    $display("ring_retry: %0d requests in ring cycles 1 to %0d, reply to ID in cycle %0d, %0d requests kept",
             requests, stream_end, id_reply, kept);
    for (int a = 1; a < 3; a++)
      $display("ring_retry: register %h read %0d times and refused %0d times", addresses[a], performed[a],
               refused[a]);
    if (performed[0] != 1)
      fail($sformatf("the read of ID performed %0d times", performed[0]));
    if (open)
      fail($sformatf("read of register %h from ring cycle %0d never answered", open_address, open_slot));
    if (requests != performed.sum() + refused.sum())
      fail($sformatf("%0d requests, %0d answers", requests, performed.sum() + refused.sum()));
    ring_busy_replies += refused.sum();
    ring_lock = 1'b0;

    ring_read_expect(REG_ID, ID_VALUE);
    check_counters();
  endtask

  task automatic test_instruction_set();
    ppe_program near_miss;
    ppe_program loop;
    header_t header;
    ppe_packet_model packet;
    int matched;
    int long_packets;

    // register operations and compares that miss by one bit
    near_miss = near_miss_program();
    load_program(near_miss, NEAR_MISS_WORDS, 8'hFF);
    active_program = near_miss;
    source_gap_max = 1;
    sink_ready_percent = 90;
    for (int i = 0; i < 160; i++)
      queue_header(near_miss_header(near_miss), $urandom());
    wait_drained();
    matched = 0;
    for (int i = 0; i < COMPARE_WORDS; i++)
      matched += code_counts[CODE_MATCH + 8'(i)];
    if (matched == 0 || code_counts[CODE_NO_MATCH] == 0)
      fail($sformatf("testbench: %0d packets matched a compare and %0d matched none", matched,
                     code_counts[CODE_NO_MATCH]));

    // long packets, most ending after 128 to 251 instructions, and some at the step limit
    loop = loop_program();
    load_program(loop, LOOP_WORDS, 8'hFF);
    active_program = loop;
    long_packets = 0;
    for (int i = 0; i < 48; i++) begin
      header = loop_header((i % 6 == 5) ? -1 : random_range(12, 31));
      packet = trace_packet(header, 0, loop, table_function);
      if (!packet.limit_reached && packet.issued >= 128)
        long_packets++;
      queue_header(header, $urandom());
    end
    wait_drained();
    if (long_packets == 0 || limit_results == 0)
      fail($sformatf("testbench: %0d packets ended normally after 128 instructions, %0d at the step limit",
                     long_packets, limit_results));
    check_counters();
  endtask

  // Every lookup of a burst is pending once the first is granted, so the port sends the rest in round-robin
  // order after it. When every packet takes the short path, context 0 takes the first header and looks up first.
  function automatic void check_lookup_order(int burst, bit first_known);
    bit [NUM_CONTEXTS-1:0] left;
    int expected;
    if (order_contexts.size() != NUM_CONTEXTS) begin
      fail($sformatf("burst %0d: %0d lookups from engine 0, %0d expected", burst, order_contexts.size(),
                     NUM_CONTEXTS));
      return;
    end
    left = '1;
    foreach (order_contexts[i]) begin
      if (i == 0) begin
        if (first_known && order_contexts[0] != 0)
          fail($sformatf("burst %0d: first lookup from context %0d, expected from context 0", burst,
                         order_contexts[0]));
      end else begin
        expected = order_contexts[i - 1];
        do
          expected = (expected + 1) % NUM_CONTEXTS;
        while (!left[expected]);
        if (order_contexts[i] != expected)
          fail($sformatf("burst %0d: lookups in context order %p, round robin gives context %0d after %0d",
                         burst, order_contexts, expected, order_contexts[i - 1]));
      end
      if (!left[order_contexts[i]]) begin
        fail($sformatf("burst %0d: context %0d looked up twice", burst, order_contexts[i]));
        return;
      end
      left[order_contexts[i]] = 1'b0;
    end
  endfunction

  task automatic test_arbitration();
    ppe_program order;
    bit [NUM_CONTEXTS-1:0] slow;
    int first;

    order = lookup_order_program();
    load_program(order, ORDER_WORDS, 8'hFF);
    active_program = order;
    source_gap_max = 0;
    sink_ready_percent = 100;

    // engine 0 takes no header until every credit of both ports is held by the table
    set_enable(8'hFE);
    credit_allowance[0] = 0;
    credit_allowance[1] = 0;
    for (int i = 0; i < 2 * TABLE_DEPTH; i++)
      queue_header(lookup_order_header($urandom_range(1, 0) != 0 ? PATH_SLOW : PATH_FAST), $urandom());
    wait_drained();
    if (table_debt[0] != TABLE_DEPTH || table_debt[1] != TABLE_DEPTH)
      fail($sformatf("testbench: %0d and %0d credits held, %0d each expected", table_debt[0], table_debt[1],
                     TABLE_DEPTH));

    // five headers back to back into engine 0, whose lookups wait until credits are returned; in the odd
    // bursts context 0 and some others take the long path to their lookup
    set_enable(8'h01);
    for (int burst = 0; burst < 10; burst++) begin
      slow = '0;
      if (burst % 2 == 1) begin
        slow = NUM_CONTEXTS'($urandom()) | NUM_CONTEXTS'(1);
        if (&slow)
          slow[$urandom_range(NUM_CONTEXTS - 1, 1)] = 1'b0;
      end
      for (int c = 0; c < NUM_CONTEXTS; c++)
        queue_header(lookup_order_header(slow[c] ? PATH_SLOW : PATH_FAST), {16'h0DE5, 8'(burst), 8'(c)});
      while (source_queue.size() > 0 || source_beat != 0)
        @(negedge pkt_clk);
      wait_pkt(300);
      order_contexts.delete();
      order_engine = 0;
      credit_allowance[burst % 2] = NUM_CONTEXTS;
      wait_drained();
      order_engine = -1;
      check_lookup_order(burst, burst % 2 == 0);
    end

    credit_allowance[0] = -1;
    credit_allowance[1] = -1;
    while (table_credits.size() > 0)
      @(negedge pkt_clk);

    // Context 0 takes the slow path while the four others spin on window moves. With round robin at the issue
    // slot and at the window loader, its 22 instructions and two loads take well under FAIR_WAIT cycles. A loader
    // that passed it over would hold it until the spinning packets reach the step limit, at least 510 cycles.
    for (int burst = 0; burst < 2; burst++) begin
      first = accept_cycles.size();
      order_contexts.delete();
      order_cycles.delete();
      order_engine = 0;
      queue_header(lookup_order_header(PATH_SLOW), {16'h0FA1, 8'(burst), 8'd0});
      for (int c = 1; c < NUM_CONTEXTS; c++)
        queue_header(lookup_order_header(PATH_SPIN), {16'h0FA1, 8'(burst), 8'(c)});
      wait_drained();
      order_engine = -1;
      if (order_contexts.size() != 1 || order_contexts[0] != 0)
        fail($sformatf("spin burst %0d: lookups from contexts %p, one from context 0 expected", burst,
                       order_contexts));
      else begin
        $display("spin burst %0d: lookup of context 0 sent %0d cycles after its header", burst,
                 order_cycles[0] - accept_cycles[first]);
        if (order_cycles[0] - accept_cycles[first] > FAIR_WAIT)
          fail($sformatf("spin burst %0d: lookup of context 0 sent %0d cycles after its header, more than %0d",
                         burst, order_cycles[0] - accept_cycles[first], FAIR_WAIT));
      end
    end
    if (limit_results != 2 * (NUM_CONTEXTS - 1))
      fail($sformatf("testbench: %0d packets reached the step limit, %0d spun", limit_results,
                     2 * (NUM_CONTEXTS - 1)));

    set_enable(8'hFF);
    check_counters();
  endtask

  task automatic test_passthru();
    sink_ready_percent = 100;
    ring_probe_enable = 1'b1;
    wait_pkt(100);
    somewhere_in_pkt_cycle();
    pkt_reset_pulse(PKT_RESET_PKT_EDGES + 5, PKT_RESET_RING_EDGES);
    wait_pkt(50);
    ring_reset_pulse(RING_RESET_PKT_EDGES, RING_RESET_RING_EDGES + 2);
    wait_pkt(50);
    both_resets_pulse();
    wait_pkt(200);
    ring_read_expect(REG_ID, ID_VALUE);
  endtask

  function automatic void check_ring_probe();
    $display("messages sampled in edges 1 to 4 after a ring reset: requests %p, others %p", ring_probe_seen[1],
             ring_probe_seen[0]);
    for (int k = 0; k < 2; k++)
      for (int i = 0; i < 4; i++)
        if (ring_probe_seen[k][i] == 0)
          fail($sformatf("testbench: no %s sampled in edge %0d after a ring reset",
                         k != 0 ? "request for this node" : "message for another node", i + 1));
  endfunction

  // run selection
  initial begin : main
    int seed;
    insn_t image[256];

    #0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    case (test_name)
      "protocols", "ring_reset", "ring_busy": ring_node_id = 2'd1;
      "workload", "pkt_reset", "passthru": ring_node_id = 2'd2;
      "backpressure", "reset_min", "ring_retry": ring_node_id = 2'd3;
      default: ring_node_id = 2'd0;
    endcase

    foreach (image[i])
      image[i] = '1;
    $readmemh("tests/cases/parse.hex", image);
    reference = program_from_image(image, reference_length);
    if (reference_length < 20)
      fail($sformatf("tests/cases/parse.hex holds %0d words", reference_length));
    if (model_self_test(reference) != 0)
      fail("reference model self-test");

    power_up();
    case (test_name)
      "workload": test_workload();
      "protocols": test_protocols();
      "backpressure": test_backpressure();
      "program_load": test_program_load();
      "pkt_reset": test_pkt_reset();
      "ring_reset": test_ring_reset();
      "reset_min": test_reset_min();
      "ordering": test_ordering();
      "ring_busy": begin
        test_ring_busy();
        test_ring_retry();
      end
      "passthru": test_passthru();
      "instruction_set": test_instruction_set();
      "arbitration": test_arbitration();
      "ring_retry": test_ring_retry();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_drained();
    if (ring_probe_enable)
      check_ring_probe();

    $display("%s: %0d results checked, %0d busy replies, lookups by engine %p", test_name, results_seen,
             ring_busy_replies, lookups_by_engine);
    $display("first hdr_ready after a packet reset: edge %0d to %0d after release", ready_edges_min,
             ready_edges_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  end

  initial begin : watchdog
    #(TIME_LIMIT_NS);
    $display("ERROR watchdog: test %s still running after %0.0f ns", test_name, TIME_LIMIT_NS);
    $display("BENCH FAIL: watchdog in test %s", test_name);
    $finish;
  end

endmodule
