module ppe_execute
  import ppe_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                srst_n,
  input  logic                                                scan_en,

  // bits above the offset copies are zero
  // verilator lint_off UNUSEDSIGNAL
  input  logic [INSN_BITS-1:0]                                word,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                                                x_valid,
  input  logic [NUM_CONTEXTS-1:0]                             x_onehot,
  input  logic [PC_BITS-1:0]                                  x_pc,
  input  logic                                                x_limit,

  input  logic [NUM_CONTEXTS-1:0][WINDOW_BYTES*8-1:0]         windows,
  input  logic [NUM_CONTEXTS-1:0][NUM_REGS*REG_BITS-1:0]      regs,
  input  logic [NUM_CONTEXTS-1:0][RSP_BITS-1:0]               lrs,
  input  logic [NUM_CONTEXTS-1:0][BASE_WORD_BITS-1:0]         bases,

  output logic                                                match,
  output logic [PC_BITS-1:0]                                  pc_if_match,
  output logic [PC_BITS-1:0]                                  pc_if_differ,
  output logic [NUM_CONTEXTS-1:0][NUM_REGS-1:0]               reg_write,
  output logic [REG_BITS-1:0]                                 reg_data,
  output logic [NUM_CONTEXTS-1:0][NUM_REGS-1:0]               key_write,
  output logic [REG_BITS-1:0]                                 key_data,
  output logic [NUM_CONTEXTS-1:0]                             base_write,
  output logic [BASE_WORD_BITS-1:0]                           base_data,
  output logic [NUM_CONTEXTS-1:0]                             end_write,
  output logic [7:0]                                          end_code,
  output logic [PC_BITS-1:0]                                  end_pc,
  output logic                                                end_limit,
  output logic                                                x_end,
  output logic                                                x_lookup,
  output logic                                                x_win
);

  logic [WINDOW_BYTES*8-1:0]    window;
  logic [NUM_REGS*REG_BITS-1:0] reg_file;
  logic [RSP_BITS-1:0]          lr;
  logic [BASE_WORD_BITS-1:0]    base;
  logic [5:0]                   offset;
  logic [REG_BITS-1:0]          mask;
  logic [REG_BITS-1:0]          value;
  logic [1:0]                   cond;
  logic [PC_BITS-1:0]           target;
  logic [3:0]                   op;
  logic [2:0]                   rd;
  logic [3:0]                   src;
  logic [REG_BITS-1:0]          imm;
  logic [REG_BITS-1:0]          lane [7][WINDOW_BYTES] /* verilator split_var */;
  logic [5:0]                   select [OFFSET_COPIES+1];
  logic [REG_BITS-1:0]          extracted;
  logic [REG_BITS-1:0]          field;
  logic [REG_BITS-1:0]          match_if_one;
  logic [REG_BITS-1:0]          match_if_zero;
  logic [REG_BITS-1:0]          bit_match;
  logic [REG_BITS-1:0]          stored_source;
  logic [REG_BITS-1:0]          source;
  logic                         issue;
  logic                         operand_load;
  logic                         operand_clk;
  logic [NUM_CONTEXTS-1:0]      w_reg;
  logic [NUM_CONTEXTS-1:0]      w_key;
  logic [NUM_CONTEXTS-1:0]      w_base;
  logic [2:0]                   w_op;
  logic [2:0]                   w_rd;
  logic [REG_BITS-1:0]          w_source;
  logic [REG_BITS-1:0]          w_imm;
  logic [REG_BITS-1:0]          sum;

  // issuing context's state, selected by the one-hot pick registered in F
  always_comb begin
    window = '0;
    reg_file = '0;
    lr = '0;
    base = '0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      window = window | (x_onehot[c] ? windows[c] : '0);
      reg_file = reg_file | (x_onehot[c] ? regs[c] : '0);
      lr = lr | (x_onehot[c] ? lrs[c] : '0);
      base = base | (x_onehot[c] ? bases[c] : '0);
    end
  end

  // instruction fields
  assign offset = word[F_OFF_LO +: 6];
  assign mask = word[F_MASK_LO +: REG_BITS];
  assign value = word[F_VALUE_LO +: REG_BITS];
  assign cond = word[F_COND_LO +: 2];
  assign target = word[F_TARGET_LO +: PC_BITS];
  assign op = word[F_OP_LO +: 4];
  assign rd = word[F_RD_LO +: 3];
  assign src = word[F_SRC_LO +: 4];
  assign imm = word[F_IMM_LO +: REG_BITS];

  // Field extract as a tree of 2:1 muxes over the 64 candidate fields {W[i], W[i+1]}, lowest offset bit first.
  // W[64] reads zero. Each pair of field bits takes its selects from its own copy of the offset in the word.
  assign select[0] = offset;

  for (genvar k = 1; k <= OFFSET_COPIES; k++) begin : g_copy
    assign select[k] = word[F_COPY_LO + 6*(k-1) +: 6];
  end

  for (genvar i = 0; i < WINDOW_BYTES; i++) begin : g_lane
    if (i < WINDOW_BYTES - 1) begin : g_inner
      assign lane[0][i] = {window[i*8 +: 8], window[(i+1)*8 +: 8]};
    end
    else begin : g_last
      assign lane[0][i] = {window[i*8 +: 8], 8'h00};
    end
  end

  for (genvar level = 1; level <= 6; level++) begin : g_level
    for (genvar i = 0; i < (WINDOW_BYTES >> level); i++) begin : g_mux
      for (genvar j = 0; j < REG_BITS; j++) begin : g_bit
        assign lane[level][i][j] = select[j/2][level-1] ? lane[level-1][2*i+1][j] : lane[level-1][2*i][j];
      end
    end
  end

  assign extracted = lane[6][0];
  assign field = extracted & mask;

  // compare, with the mask and value folded into a choice made by each extracted bit
  assign match_if_one = ~(mask ^ value);
  assign match_if_zero = ~value;
  assign bit_match = (extracted & match_if_one) | (~extracted & match_if_zero);
  assign match = &bit_match;

  // both branch outcomes, formed while the extract settles
  assign pc_if_match = (cond == COND_ALWAYS || cond == COND_EQ) ? target : x_pc + 1'b1;
  assign pc_if_differ = (cond == COND_ALWAYS || cond == COND_NE) ? target : x_pc + 1'b1;

  // source operand, with the late field selected last
  always_comb begin
    stored_source = '0;
    if (!src[3]) begin
      stored_source = reg_file[src[2:0]*REG_BITS +: REG_BITS];
    end
    else if (src[3:2] == 2'b10) begin
      stored_source = lr[src[1:0]*REG_BITS +: REG_BITS];
    end
    else if (src == SRC_BASE) begin
      stored_source = REG_BITS'({base, 2'b00});
    end
  end

  assign source = (src == SRC_FIELD) ? field : stored_source;

  // state changes at the end of X; the step limit replaces the instruction
  assign issue = x_valid & ~x_limit;
  assign x_end = x_valid & (x_limit | (op == OP_END));
  assign x_lookup = issue & (op == OP_LOOKUP);
  assign x_win = issue & (op == OP_WIN);
  assign end_write = x_end ? x_onehot : '0;
  assign end_code = x_limit ? LIMIT_CODE : imm[7:0];
  assign end_pc = x_pc;
  assign end_limit = x_limit;

  // The register, key and base writes of an instruction land one cycle after X, in W, because an add on the
  // extracted field does not fit behind the extract. A context issues at most every other cycle, so its next
  // instruction still sees them.
  assign operand_load = issue & (op >= OP_ADD) & (op <= OP_WIN);

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      w_reg <= '0;
      w_key <= '0;
      w_base <= '0;
    end
    else begin
      w_reg <= (issue && op >= OP_ADD && op <= OP_SHR) ? x_onehot : '0;
      w_key <= (issue && op == OP_KEY) ? x_onehot : '0;
      w_base <= x_win ? x_onehot : '0;
    end
  end

  ppe_clock_gate u_cg_operand (
    .clk(clk),
    .enable(operand_load),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    w_op <= op[2:0];
    w_rd <= rd;
    w_source <= source;
    w_imm <= imm;
  end

  // register operations in W
  assign sum = w_source + w_imm;

  always_comb begin
    case (w_op)
      OP_AND[2:0]: reg_data = w_source & w_imm;
      OP_SHL[2:0]: reg_data = w_source << w_imm[3:0];
      OP_SHR[2:0]: reg_data = w_source >> w_imm[3:0];
      default: reg_data = sum;
    endcase
  end

  assign key_data = w_source;
  assign base_data = (|sum[REG_BITS-1:7]) ? '1 : sum[6:2];
  assign base_write = w_base;

  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : g_write
    for (genvar r = 0; r < NUM_REGS; r++) begin : g_reg
      assign reg_write[c][r] = w_reg[c] & (w_rd == 3'(r));
      assign key_write[c][r] = w_key[c] & (w_rd == 3'(r));
    end
  end

endmodule
