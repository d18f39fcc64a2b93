module ppe_engine
  import ppe_pkg::*;
(
  input  logic                     pkt_clk,
  input  logic                     pkt_srst_n,

  input  logic                     hdr_valid,
  input  logic                     hdr_sel,
  input  logic                     hdr_last,
  input  logic                     hdr_prog,
  input  logic [BEAT_BITS-1:0]     hdr_data,
  input  logic [SIDE_BITS-1:0]     hdr_side,

  input  logic                     res_sel,
  output logic                     res_ready,
  output logic                     res_valid,
  output logic [RESULT_BITS-1:0]   res_data,

  output logic                     lkp_req,
  output logic [CTX_BITS-1:0]      lkp_req_ctx,
  output logic [KEY_BITS-1:0]      lkp_req_key,
  input  logic                     lkp_grant,
  input  logic                     lkp_rsp0_valid,
  input  logic [CTX_BITS-1:0]      lkp_rsp0_ctx,
  input  logic [RSP_BITS-1:0]      lkp_rsp0_data,
  input  logic                     lkp_rsp1_valid,
  input  logic [CTX_BITS-1:0]      lkp_rsp1_ctx,
  input  logic [RSP_BITS-1:0]      lkp_rsp1_data,

  output logic                     slot_free,

  input  logic                     scan_en,
  // the chains are stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [ENGINE_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [ENGINE_CHAINS-1:0] scan_out
);

  localparam int N = NUM_CONTEXTS;

  logic                                      srst_n;

  logic                                      prog_write;
  logic [PC_BITS-1:0]                        prog_address;
  logic [INSN_BITS-1:0]                      prog_word;
  logic [SLOT_BITS:0]                        tail;
  logic                                      load_request;
  logic [1:0]                                load_enable;
  logic [BANK_ADDR_BITS-1:0]                 load_address0;
  logic [BANK_ADDR_BITS-1:0]                 load_address1;
  logic                                      load_grant;
  logic                                      stage_request;
  logic [SLOT_BITS-1:0]                      stage_slot;
  logic                                      stage_grant;
  logic [SIDE_BITS-1:0]                      stage_side;
  logic                                      write_request;
  logic [SLOT_BITS-1:0]                      write_slot;
  logic [CHUNK_BITS-1:0]                     write_data;
  logic                                      write_grant;
  logic [CHUNK_BITS-1:0]                     bank0_data;
  logic [CHUNK_BITS-1:0]                     bank1_data;

  logic [N-1:0]                              pick;
  logic                                      pick_valid;
  logic [N-1:0]                              alloc;
  logic [SLOT_BITS-1:0]                      alloc_slot;
  logic [N-1:0]                              loading;
  logic [N-1:0]                              done;
  logic [N-1:0]                              load_ready;
  logic [N-1:0]                              result_written;

  logic [INSN_BITS-1:0]                      word;
  logic                                      x_valid;
  logic [N-1:0]                              x_onehot;
  logic [PC_BITS-1:0]                        x_pc;
  logic                                      x_limit;
  logic                                      match;
  logic [PC_BITS-1:0]                        pc_if_match;
  logic [PC_BITS-1:0]                        pc_if_differ;
  logic                                      x_end;
  logic                                      x_lookup;
  logic                                      x_win;
  logic [N-1:0]                              lookup_issue;

  logic [N-1:0][NUM_REGS-1:0]                reg_write;
  logic [REG_BITS-1:0]                       reg_data;
  logic [N-1:0][NUM_REGS-1:0]                key_write;
  logic [REG_BITS-1:0]                       key_data;
  logic [N-1:0]                              base_write;
  logic [BASE_WORD_BITS-1:0]                 base_data;
  logic [N-1:0]                              end_write;
  logic [7:0]                                end_code;
  logic [PC_BITS-1:0]                        end_pc;
  logic                                      end_limit;

  logic [N-1:0]                              window_low_load;
  logic [N-1:0]                              window_high_load;
  logic [CHUNK_BITS-1:0]                     window_low_data;
  logic [CHUNK_BITS-1:0]                     window_high_data;

  logic [N-1:0]                              lr_write;
  logic [N-1:0]                              lr_port1;
  logic [RSP_BITS-1:0]                       rsp0_data;
  logic [RSP_BITS-1:0]                       rsp1_data;

  logic [N-1:0][WINDOW_BYTES*8-1:0]          windows;
  logic [N-1:0][NUM_REGS*REG_BITS-1:0]       regs;
  logic [N-1:0][KEY_BITS-1:0]                keys;
  logic [N-1:0][RSP_BITS-1:0]                lrs;
  logic [N-1:0][BASE_WORD_BITS-1:0]          bases;
  logic [N-1:0][SLOT_BITS-1:0]               slots;
  logic [N-1:0][7:0]                         codes;
  logic [N-1:0][PC_BITS-1:0]                 end_addresses;
  logic [N-1:0]                              limits;
  logic [N-1:0]                              looked_up;

  // reset pin register
  always_ff @(posedge pkt_clk) begin
    srst_n <= pkt_srst_n;
  end

  assign scan_out = '0;

  ppe_hdr_buffer u_hdr_buffer (
    .clk(pkt_clk),
    .srst_n(srst_n),
    .scan_en(scan_en),
    .hdr_valid(hdr_valid),
    .hdr_sel(hdr_sel),
    .hdr_last(hdr_last),
    .hdr_prog(hdr_prog),
    .hdr_data(hdr_data),
    .hdr_side(hdr_side),
    .prog_write(prog_write),
    .prog_address(prog_address),
    .prog_word(prog_word),
    .tail(tail),
    .load_request(load_request),
    .load_enable(load_enable),
    .load_address0(load_address0),
    .load_address1(load_address1),
    .load_grant(load_grant),
    .stage_request(stage_request),
    .stage_slot(stage_slot),
    .stage_grant(stage_grant),
    .stage_side(stage_side),
    .write_request(write_request),
    .write_slot(write_slot),
    .write_data(write_data),
    .write_grant(write_grant),
    .bank0_data(bank0_data),
    .bank1_data(bank1_data)
  );

  ppe_ctx_sched u_ctx_sched (
    .clk(pkt_clk),
    .srst_n(srst_n),
    .tail(tail),
    .prog_write(prog_write),
    .x_end(x_end),
    .x_lookup(x_lookup),
    .x_win(x_win),
    .load_ready(load_ready),
    .wake(lr_write),
    .result_written(result_written),
    .pick(pick),
    .pick_valid(pick_valid),
    .alloc(alloc),
    .alloc_slot(alloc_slot),
    .loading(loading),
    .done(done)
  );

  ppe_fetch u_fetch (
    .clk(pkt_clk),
    .srst_n(srst_n),
    .scan_en(scan_en),
    .pick(pick),
    .pick_valid(pick_valid),
    .alloc(alloc),
    .prog_write(prog_write),
    .prog_address(prog_address),
    .prog_word(prog_word),
    .match(match),
    .pc_if_match(pc_if_match),
    .pc_if_differ(pc_if_differ),
    .word(word),
    .x_valid(x_valid),
    .x_onehot(x_onehot),
    .x_pc(x_pc),
    .x_limit(x_limit)
  );

  ppe_execute u_execute (
    .clk(pkt_clk),
    .srst_n(srst_n),
    .scan_en(scan_en),
    .word(word),
    .x_valid(x_valid),
    .x_onehot(x_onehot),
    .x_pc(x_pc),
    .x_limit(x_limit),
    .windows(windows),
    .regs(regs),
    .lrs(lrs),
    .bases(bases),
    .match(match),
    .pc_if_match(pc_if_match),
    .pc_if_differ(pc_if_differ),
    .reg_write(reg_write),
    .reg_data(reg_data),
    .key_write(key_write),
    .key_data(key_data),
    .base_write(base_write),
    .base_data(base_data),
    .end_write(end_write),
    .end_code(end_code),
    .end_pc(end_pc),
    .end_limit(end_limit),
    .x_end(x_end),
    .x_lookup(x_lookup),
    .x_win(x_win)
  );

  ppe_window_load u_window_load (
    .clk(pkt_clk),
    .srst_n(srst_n),
    .scan_en(scan_en),
    .loading(loading),
    .base_write(base_write),
    .bases(bases),
    .slots(slots),
    .load_request(load_request),
    .load_enable(load_enable),
    .load_address0(load_address0),
    .load_address1(load_address1),
    .load_grant(load_grant),
    .bank0_data(bank0_data),
    .bank1_data(bank1_data),
    .load_ready(load_ready),
    .window_low_load(window_low_load),
    .window_high_load(window_high_load),
    .window_low_data(window_low_data),
    .window_high_data(window_high_data)
  );

  for (genvar c = 0; c < N; c++) begin : g_context
    ppe_context u_context (
      .clk(pkt_clk),
      .scan_en(scan_en),
      .alloc(alloc[c]),
      .alloc_slot(alloc_slot),
      .window_low_load(window_low_load[c]),
      .window_high_load(window_high_load[c]),
      .window_low_data(window_low_data),
      .window_high_data(window_high_data),
      .reg_write(reg_write[c]),
      .reg_data(reg_data),
      .key_write(key_write[c]),
      .key_data(key_data),
      .base_write(base_write[c]),
      .base_data(base_data),
      .end_write(end_write[c]),
      .end_code(end_code),
      .end_pc(end_pc),
      .end_limit(end_limit),
      .lr_write(lr_write[c]),
      .lr_port1(lr_port1[c]),
      .rsp0_data(rsp0_data),
      .rsp1_data(rsp1_data),
      .window(windows[c]),
      .regs(regs[c]),
      .key(keys[c]),
      .lr(lrs[c]),
      .base(bases[c]),
      .slot(slots[c]),
      .code(codes[c]),
      .end_address(end_addresses[c]),
      .limit(limits[c]),
      .looked_up(looked_up[c])
    );
  end

  ppe_result u_result (
    .clk(pkt_clk),
    .srst_n(srst_n),
    .scan_en(scan_en),
    .res_sel(res_sel),
    .res_ready(res_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .slot_free(slot_free),
    .done(done),
    .regs(regs),
    .lrs(lrs),
    .slots(slots),
    .codes(codes),
    .end_addresses(end_addresses),
    .limits(limits),
    .looked_up(looked_up),
    .result_written(result_written),
    .write_request(write_request),
    .write_slot(write_slot),
    .write_data(write_data),
    .write_grant(write_grant),
    .stage_request(stage_request),
    .stage_slot(stage_slot),
    .stage_grant(stage_grant),
    .stage_side(stage_side),
    .bank0_data(bank0_data)
  );

  assign lookup_issue = x_lookup ? x_onehot : '0;

  ppe_lookup_port u_lookup_port (
    .clk(pkt_clk),
    .srst_n(srst_n),
    .scan_en(scan_en),
    .lookup_issue(lookup_issue),
    .keys(keys),
    .lkp_req(lkp_req),
    .lkp_req_ctx(lkp_req_ctx),
    .lkp_req_key(lkp_req_key),
    .lkp_grant(lkp_grant),
    .lkp_rsp0_valid(lkp_rsp0_valid),
    .lkp_rsp0_ctx(lkp_rsp0_ctx),
    .lkp_rsp0_data(lkp_rsp0_data),
    .lkp_rsp1_valid(lkp_rsp1_valid),
    .lkp_rsp1_ctx(lkp_rsp1_ctx),
    .lkp_rsp1_data(lkp_rsp1_data),
    .lr_write(lr_write),
    .lr_port1(lr_port1),
    .rsp0_data(rsp0_data),
    .rsp1_data(rsp1_data)
  );

endmodule
