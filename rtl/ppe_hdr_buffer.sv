module ppe_hdr_buffer
  import ppe_pkg::*;
(
  input  logic                      clk,
  input  logic                      srst_n,
  input  logic                      scan_en,

  input  logic                      hdr_valid,
  input  logic                      hdr_sel,
  input  logic                      hdr_last,
  input  logic                      hdr_prog,
  input  logic [BEAT_BITS-1:0]      hdr_data,
  input  logic [SIDE_BITS-1:0]      hdr_side,

  output logic                      prog_write,
  output logic [PC_BITS-1:0]        prog_address,
  output logic [INSN_BITS-1:0]      prog_word,
  output logic [SLOT_BITS:0]        tail,

  input  logic                      load_request,
  input  logic [1:0]                load_enable,
  input  logic [BANK_ADDR_BITS-1:0] load_address0,
  input  logic [BANK_ADDR_BITS-1:0] load_address1,
  output logic                      load_grant,

  input  logic                      stage_request,
  input  logic [SLOT_BITS-1:0]      stage_slot,
  output logic                      stage_grant,
  output logic [SIDE_BITS-1:0]      stage_side,

  input  logic                      write_request,
  input  logic [SLOT_BITS-1:0]      write_slot,
  input  logic [CHUNK_BITS-1:0]     write_data,
  output logic                      write_grant,

  output logic [CHUNK_BITS-1:0]     bank0_data,
  output logic [CHUNK_BITS-1:0]     bank1_data
);

  logic                      last;
  logic [BEAT_BITS-1:0]      data;
  logic [SIDE_BITS-1:0]      side;
  logic                      header_write;
  logic [SIDE_BITS-1:0]      slot_side [NUM_SLOTS];
  logic                      bank0_enable;
  logic                      bank0_write;
  logic [BANK_ADDR_BITS-1:0] bank0_address;
  logic [CHUNK_BITS-1:0]     bank0_write_data;
  logic                      bank1_enable;
  logic [BANK_ADDR_BITS-1:0] bank1_address;
  logic [BANK_ADDR_BITS-1:0] header_address;

  // header bus pin registers, with a flag of its own for a program word because it blocks the issue select
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      header_write <= 1'b0;
      prog_write <= 1'b0;
    end
    else begin
      header_write <= hdr_valid & hdr_sel & ~hdr_prog;
      prog_write <= hdr_valid & hdr_sel & hdr_prog;
    end
  end

  always_ff @(posedge clk) begin
    last <= hdr_last;
    data <= hdr_data;
    side <= hdr_side;
  end

  assign prog_address = data[PROG_ADDR_LO +: PC_BITS];
  assign prog_word = data[INSN_BITS-1:0];
  assign header_address = {tail[SLOT_BITS-1:0], last};

  // tail slot, advanced by the second beat
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      tail <= '0;
    end
    else if (header_write && last) begin
      tail <= tail + 1'b1;
    end
  end

  // slot sideband from the first beat
  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_side
    logic                 side_load;
    logic                 side_clk;
    logic [SIDE_BITS-1:0] side_value;

    assign side_load = header_write & ~last & (tail[SLOT_BITS-1:0] == SLOT_BITS'(s));

    ppe_clock_gate u_cg_side (
      .clk(clk),
      .enable(side_load),
      .test_enable(scan_en),
      .gated_clk(side_clk)
    );

    always_ff @(posedge side_clk) begin
      side_value <= side;
    end

    assign slot_side[s] = side_value;
  end

  assign stage_side = slot_side[stage_slot];

  // bank port priority: header write, window load, result staging, result write
  assign load_grant = load_request & ~header_write;
  assign stage_grant = stage_request & ~header_write & ~load_request;
  assign write_grant = write_request & ~header_write & ~load_request & ~stage_request;

  always_comb begin
    bank0_enable = 1'b1;
    bank0_write = 1'b0;
    bank0_address = {write_slot, 1'b0};
    bank0_write_data = write_data;
    if (header_write) begin
      bank0_write = 1'b1;
      bank0_address = header_address;
      bank0_write_data = data[CHUNK_BITS-1:0];
    end
    else if (load_request) begin
      bank0_enable = load_enable[0];
      bank0_address = load_address0;
    end
    else if (stage_request) begin
      bank0_address = {stage_slot, 1'b0};
    end
    else if (write_request) begin
      bank0_write = 1'b1;
    end
    else begin
      bank0_enable = 1'b0;
    end
  end

  assign bank1_enable = header_write | (load_request & load_enable[1]);
  assign bank1_address = header_write ? header_address : load_address1;

  ppe_sram_hdr u_bank0 (
    .clk(clk),
    .enable(bank0_enable),
    .write(bank0_write),
    .address(bank0_address),
    .write_data(bank0_write_data),
    .read_data(bank0_data)
  );

  ppe_sram_hdr u_bank1 (
    .clk(clk),
    .enable(bank1_enable),
    .write(header_write),
    .address(bank1_address),
    .write_data(data[BEAT_BITS-1:CHUNK_BITS]),
    .read_data(bank1_data)
  );

endmodule
