module ppe_fourstate_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int ENGINES = 8;
  localparam int RESULT_BITS = 256;
  localparam int SCAN_PORTS = 89;
  localparam int PKT_HALF_PS = 560;
  localparam int RING_HALF_PS = 5000;
  localparam int ASSERT_PS = 2300;
  localparam int WATCHDOG_PS = 2_000_000;
  localparam int IDLE_CYCLES = 100;
  localparam int ERROR_LINES = 40;

  // minimum reset lengths in rising edges, the longer of the two resets for each clock
  localparam int PKT_RESET_EDGES = 16;
  localparam int RING_RESET_EDGES = 8;

  logic pkt_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic pkt_rst_n;
  logic ring_rst_n;

  logic                  hdr_valid;
  logic                  hdr_ready;
  logic                  hdr_last;
  logic [511:0]          hdr_data;
  logic [31:0]           hdr_side;
  logic [511:0]          pt_in_data;
  logic [47:0]           pt_in_side;
  logic [511:0]          pt_out_data;
  logic [47:0]           pt_out_side;
  logic                  res_tvalid;
  logic                  res_tready;
  logic [255:0]          res_tdata;
  logic                  tbl0_req_valid;
  logic [127:0]          tbl0_req_key;
  logic [5:0]            tbl0_req_tag;
  logic                  tbl0_credit;
  logic                  tbl0_rsp_valid;
  logic [63:0]           tbl0_rsp_data;
  logic [5:0]            tbl0_rsp_tag;
  logic                  tbl1_req_valid;
  logic [127:0]          tbl1_req_key;
  logic [5:0]            tbl1_req_tag;
  logic                  tbl1_credit;
  logic                  tbl1_rsp_valid;
  logic [63:0]           tbl1_rsp_data;
  logic [5:0]            tbl1_rsp_tag;
  logic                  ring_in_valid;
  logic [63:0]           ring_in_data;
  logic                  ring_out_valid;
  logic [63:0]           ring_out_data;
  logic [1:0]            ring_node_id;
  logic                  scan_en;
  logic                  scan_mode;
  logic [SCAN_PORTS-1:0] scan_in;
  logic [SCAN_PORTS-1:0] scan_out;

  ppe_cluster dut (.*);

  // engine outputs as the cluster sees them
  logic [ENGINES-1:0]                  engine_res_ready;
  logic [ENGINES-1:0]                  engine_res_valid;
  logic [ENGINES-1:0][RESULT_BITS-1:0] engine_res_data;
  logic [ENGINES-1:0]                  engine_lkp_req;
  logic [ENGINES-1:0]                  engine_slot_free;

  assign engine_res_ready = dut.res_ready;
  assign engine_res_valid = dut.res_valid;
  assign engine_res_data = dut.res_data;
  assign engine_lkp_req = dut.lkp_req;
  assign engine_slot_free = dut.slot_free;

  always #(PKT_HALF_PS) pkt_clk = ~pkt_clk;
  always #(RING_HALF_PS) ring_clk = ~ring_clk;

  int checks = 0;
  int errors = 0;
  bit asserted = 1'b0;
  bit settled = 1'b0;

  function automatic void report(string point, string name, string value, bit failed, bit print);
    string verdict;
    checks++;
    verdict = "ok";
    if (failed) begin
      errors++;
      verdict = "fail";
    end
    if (print || (failed && errors <= ERROR_LINES)) begin
      $display("CHECK point=%s signal=%s value=%s result=%s", point, name, value, verdict);
    end
  endfunction

  // a ready or valid output of a domain in reset must be low, every other output only known
  function automatic void check_flag(string point, string name, logic value, bit must_be_low, bit print);
    report(point, name, $sformatf("%b", value), $isunknown(value) || (must_be_low && value !== 1'b0), print);
  endfunction

  // res_data is zero in every cycle without res_valid
  function automatic void check_data(string point, string name, logic [RESULT_BITS-1:0] value, logic valid, bit print);
    string shown;
    shown = "nonzero";
    if ($isunknown(value)) begin
      shown = "x";
    end
    else if (value == '0) begin
      shown = "0";
    end
    report(point, name, shown, $isunknown(value) || (valid !== 1'b1 && value !== '0), print);
  endfunction

  function automatic void check_cluster(string point, bit print);
    check_flag(point, "hdr_ready", hdr_ready, !pkt_rst_n, print);
    check_flag(point, "res_tvalid", res_tvalid, !pkt_rst_n, print);
    check_flag(point, "tbl0_req_valid", tbl0_req_valid, !pkt_rst_n, print);
    check_flag(point, "tbl1_req_valid", tbl1_req_valid, !pkt_rst_n, print);
    check_flag(point, "ring_out_valid", ring_out_valid, !ring_rst_n, print);
  endfunction

  function automatic void check_engines(string point, bit print);
    for (int e = 0; e < ENGINES; e++) begin
      check_flag(point, $sformatf("u_engine_%0d.res_ready", e), engine_res_ready[e], 1'b0, print);
      check_flag(point, $sformatf("u_engine_%0d.res_valid", e), engine_res_valid[e], 1'b0, print);
      check_flag(point, $sformatf("u_engine_%0d.lkp_req", e), engine_lkp_req[e], 1'b0, print);
      check_flag(point, $sformatf("u_engine_%0d.slot_free", e), engine_slot_free[e], 1'b0, print);
      check_data(point, $sformatf("u_engine_%0d.res_data", e), engine_res_data[e], engine_res_valid[e], print);
    end
  endfunction

  // every pkt_clk cycle from the assertion on, between edges of both clocks
  always @(negedge pkt_clk) begin
    if (asserted) begin
      check_cluster("every_cycle", 1'b0);
    end
    if (settled) begin
      check_engines("every_cycle", 1'b0);
    end
  end

  // Power-up with both clocks running. Data inputs are never driven, so they stay unknown while their valid is low.
  initial begin
    #(ASSERT_PS);
    pkt_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    hdr_valid = 1'b0;
    res_tready = 1'b1;
    tbl0_credit = 1'b0;
    tbl0_rsp_valid = 1'b0;
    tbl1_credit = 1'b0;
    tbl1_rsp_valid = 1'b0;
    ring_in_valid = 1'b0;
    ring_node_id = 2'd1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    asserted = 1'b1;

    fork
      repeat (PKT_RESET_EDGES) @(posedge pkt_clk);
      repeat (RING_RESET_EDGES) @(posedge ring_clk);
    join

    @(negedge pkt_clk);
    settled = 1'b1;
    check_cluster("in_reset", 1'b1);
    check_engines("in_reset", 1'b1);
    pkt_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    @(negedge pkt_clk);
    check_cluster("after_release", 1'b1);
    check_engines("after_release", 1'b1);

    repeat (IDLE_CYCLES) @(negedge pkt_clk);
    check_cluster("after_idle", 1'b1);
    check_engines("after_idle", 1'b1);

    $display("FOURSTATE %s checks=%0d errors=%0d", errors == 0 ? "PASS" : "FAIL", checks, errors);
    $finish(0);
  end

  initial begin
    #(WATCHDOG_PS);
    $display("FOURSTATE FAIL watchdog at %0t ps", $time);
    $finish(0);
  end

endmodule
