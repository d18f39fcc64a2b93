module ppe_context
  import ppe_pkg::*;
(
  input  logic                              clk,
  input  logic                              scan_en,

  input  logic                              alloc,
  input  logic [SLOT_BITS-1:0]              alloc_slot,

  input  logic                              window_low_load,
  input  logic                              window_high_load,
  input  logic [CHUNK_BITS-1:0]             window_low_data,
  input  logic [CHUNK_BITS-1:0]             window_high_data,

  input  logic [NUM_REGS-1:0]               reg_write,
  input  logic [REG_BITS-1:0]               reg_data,
  input  logic [NUM_REGS-1:0]               key_write,
  input  logic [REG_BITS-1:0]               key_data,
  input  logic                              base_write,
  input  logic [BASE_WORD_BITS-1:0]         base_data,
  input  logic                              end_write,
  input  logic [7:0]                        end_code,
  input  logic [PC_BITS-1:0]                end_pc,
  input  logic                              end_limit,

  input  logic                              lr_write,
  input  logic                              lr_port1,
  input  logic [RSP_BITS-1:0]               rsp0_data,
  input  logic [RSP_BITS-1:0]               rsp1_data,

  output logic [WINDOW_BYTES*8-1:0]         window,
  output logic [NUM_REGS*REG_BITS-1:0]      regs,
  output logic [KEY_BITS-1:0]               key,
  output logic [RSP_BITS-1:0]               lr,
  output logic [BASE_WORD_BITS-1:0]         base,
  output logic [SLOT_BITS-1:0]              slot,
  output logic [7:0]                        code,
  output logic [PC_BITS-1:0]                end_address,
  output logic                              limit,
  output logic                              looked_up
);

  logic [CHUNK_BITS-1:0] window_low;
  logic [CHUNK_BITS-1:0] window_high;
  logic                  window_low_clk;
  logic                  window_high_clk;
  logic                  lr_clk;
  logic                  base_clk;
  logic                  slot_clk;
  logic                  end_clk;

  // window halves
  ppe_clock_gate u_cg_window_low (
    .clk(clk),
    .enable(window_low_load),
    .test_enable(scan_en),
    .gated_clk(window_low_clk)
  );

  ppe_clock_gate u_cg_window_high (
    .clk(clk),
    .enable(window_high_load),
    .test_enable(scan_en),
    .gated_clk(window_high_clk)
  );

  always_ff @(posedge window_low_clk) begin
    window_low <= window_low_data;
  end

  always_ff @(posedge window_high_clk) begin
    window_high <= window_high_data;
  end

  assign window = {window_high, window_low};

  // registers and key words, cleared for each packet
  for (genvar r = 0; r < NUM_REGS; r++) begin : g_word
    logic                reg_clk;
    logic                key_clk;
    logic [REG_BITS-1:0] reg_value;
    logic [REG_BITS-1:0] key_value;

    ppe_clock_gate u_cg_reg (
      .clk(clk),
      .enable(reg_write[r] | alloc),
      .test_enable(scan_en),
      .gated_clk(reg_clk)
    );

    ppe_clock_gate u_cg_key (
      .clk(clk),
      .enable(key_write[r] | alloc),
      .test_enable(scan_en),
      .gated_clk(key_clk)
    );

    always_ff @(posedge reg_clk) begin
      reg_value <= alloc ? '0 : reg_data;
    end

    always_ff @(posedge key_clk) begin
      key_value <= alloc ? '0 : key_data;
    end

    assign regs[r*REG_BITS +: REG_BITS] = reg_value;
    assign key[r*REG_BITS +: REG_BITS] = key_value;
  end

  // last lookup response
  ppe_clock_gate u_cg_lr (
    .clk(clk),
    .enable(lr_write | alloc),
    .test_enable(scan_en),
    .gated_clk(lr_clk)
  );

  always_ff @(posedge lr_clk) begin
    if (alloc) begin
      lr <= '0;
      looked_up <= 1'b0;
    end
    else begin
      lr <= lr_port1 ? rsp1_data : rsp0_data;
      looked_up <= 1'b1;
    end
  end

  // window base in 4-byte words
  ppe_clock_gate u_cg_base (
    .clk(clk),
    .enable(base_write | alloc),
    .test_enable(scan_en),
    .gated_clk(base_clk)
  );

  always_ff @(posedge base_clk) begin
    base <= alloc ? '0 : base_data;
  end

  // header slot
  ppe_clock_gate u_cg_slot (
    .clk(clk),
    .enable(alloc),
    .test_enable(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot <= alloc_slot;
  end

  // end of program
  ppe_clock_gate u_cg_end (
    .clk(clk),
    .enable(end_write),
    .test_enable(scan_en),
    .gated_clk(end_clk)
  );

  always_ff @(posedge end_clk) begin
    code <= end_code;
    end_address <= end_pc;
    limit <= end_limit;
  end

endmodule
