module ppe_fetch
  import ppe_pkg::*;
(
  input  logic                    clk,
  input  logic                    srst_n,
  input  logic                    scan_en,

  input  logic [NUM_CONTEXTS-1:0] pick,
  input  logic                    pick_valid,
  input  logic [NUM_CONTEXTS-1:0] alloc,

  input  logic                    prog_write,
  input  logic [PC_BITS-1:0]      prog_address,
  // bits 127:75 of a program word are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [INSN_BITS-1:0]    prog_word,
  // verilator lint_on UNUSEDSIGNAL

  input  logic                    match,
  input  logic [PC_BITS-1:0]      pc_if_match,
  input  logic [PC_BITS-1:0]      pc_if_differ,

  output logic [INSN_BITS-1:0]    word,
  output logic                    x_valid,
  output logic [NUM_CONTEXTS-1:0] x_onehot,
  output logic [PC_BITS-1:0]      x_pc,
  output logic                    x_limit
);

  logic [PC_BITS-1:0]      pc [NUM_CONTEXTS];
  logic [STEP_BITS-1:0]    step [NUM_CONTEXTS];
  logic [NUM_CONTEXTS-1:0] at_limit;
  logic [PC_BITS-1:0]      fetch_pc;
  logic                    fetch_limit;
  logic [PC_BITS-1:0]      address;
  logic [INSN_BITS-1:0]    stored_word;

  // program counter and step count of each context
  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : g_pc
    logic                 pc_load;
    logic                 pc_clk;
    logic [PC_BITS-1:0]   pc_value;
    logic [STEP_BITS-1:0] step_value;
    logic [PC_BITS-1:0]   clear_if_match;
    logic [PC_BITS-1:0]   clear_if_differ;

    assign pc_load = alloc[c] | (x_valid & x_onehot[c]);
    assign at_limit[c] = &step[c];

    ppe_clock_gate u_cg_pc (
      .clk(clk),
      .enable(pc_load),
      .test_enable(scan_en),
      .gated_clk(pc_clk)
    );

    // the compare result arrives last, so it makes the final choice
    assign clear_if_match = alloc[c] ? '0 : pc_if_match;
    assign clear_if_differ = alloc[c] ? '0 : pc_if_differ;

    always_ff @(posedge pc_clk) begin
      pc_value <= match ? clear_if_match : clear_if_differ;
      step_value <= alloc[c] ? '0 : step_value + 1'b1;
    end

    assign pc[c] = pc_value;
    assign step[c] = step_value;
  end

  // picked context's pc onto the memory address
  always_comb begin
    fetch_pc = '0;
    fetch_limit = 1'b0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      fetch_pc = fetch_pc | (pick[c] ? pc[c] : '0);
      fetch_limit = fetch_limit | (pick[c] & at_limit[c]);
    end
  end

  // no context is picked in a program write cycle
  assign address = fetch_pc | (prog_write ? prog_address : '0);

  // The ignored bits of a word hold copies of its offset field, which spread the extract's select load over more
  // memory outputs.
  assign stored_word = {
    {(INSN_BITS - F_COPY_LO - 6 * OFFSET_COPIES){1'b0}},
    {OFFSET_COPIES{prog_word[F_OFF_LO +: 6]}},
    prog_word[F_COPY_LO-1:0]
  };

  ppe_sram_imem u_imem (
    .clk(clk),
    .enable(pick_valid | prog_write),
    .write(prog_write),
    .address(address),
    .write_data(stored_word),
    .read_data(word)
  );

  // issue stage registers
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      x_valid <= 1'b0;
      x_onehot <= '0;
    end
    else begin
      x_valid <= pick_valid;
      x_onehot <= pick;
    end
  end

  always_ff @(posedge clk) begin
    x_pc <= fetch_pc;
    x_limit <= fetch_limit;
  end

endmodule
