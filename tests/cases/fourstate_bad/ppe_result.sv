// deliberate test fault: the result head pointer has lost its reset
module ppe_result
  import ppe_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          srst_n,
  input  logic                                          scan_en,

  input  logic                                          res_sel,
  output logic                                          res_ready,
  output logic                                          res_valid,
  output logic [RESULT_BITS-1:0]                        res_data,
  output logic                                          slot_free,

  input  logic [NUM_CONTEXTS-1:0]                       done,
  input  logic [NUM_CONTEXTS-1:0][NUM_REGS*REG_BITS-1:0] regs,
  input  logic [NUM_CONTEXTS-1:0][RSP_BITS-1:0]         lrs,
  input  logic [NUM_CONTEXTS-1:0][SLOT_BITS-1:0]        slots,
  input  logic [NUM_CONTEXTS-1:0][7:0]                  codes,
  input  logic [NUM_CONTEXTS-1:0][PC_BITS-1:0]          end_addresses,
  input  logic [NUM_CONTEXTS-1:0]                       limits,
  input  logic [NUM_CONTEXTS-1:0]                       looked_up,
  output logic [NUM_CONTEXTS-1:0]                       result_written,

  output logic                                          write_request,
  output logic [SLOT_BITS-1:0]                          write_slot,
  output logic [CHUNK_BITS-1:0]                         write_data,
  input  logic                                          write_grant,

  output logic                                          stage_request,
  output logic [SLOT_BITS-1:0]                          stage_slot,
  input  logic                                          stage_grant,
  input  logic [SIDE_BITS-1:0]                          stage_side,
  // the sideband field of a written result is replaced from the slot's flops
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CHUNK_BITS-1:0]                         bank0_data
  // verilator lint_on UNUSEDSIGNAL
);

  logic [NUM_CONTEXTS-1:0]      writer;
  logic [NUM_REGS*REG_BITS-1:0] write_regs;
  logic [RSP_BITS-1:0]          write_lr;
  logic [7:0]                   write_code;
  logic [PC_BITS-1:0]           write_address;
  logic                         write_limit;
  logic                         write_looked_up;
  logic [NUM_SLOTS-1:0]         finished;
  logic [SLOT_BITS-1:0]         head;
  logic                         stage_wait;
  logic                         staged;
  logic [RESULT_BITS-1:0]       staging;
  logic                         staging_clk;
  logic                         select;
  logic                         take;
  logic                         output_load;
  logic                         output_clk;

  // one ended context at a time writes its result into its own slot
  assign writer[0] = done[0];

  for (genvar c = 1; c < NUM_CONTEXTS; c++) begin : g_writer
    assign writer[c] = done[c] & ~(|done[c-1:0]);
  end

  always_comb begin
    write_regs = '0;
    write_lr = '0;
    write_slot = '0;
    write_code = '0;
    write_address = '0;
    write_limit = 1'b0;
    write_looked_up = 1'b0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      write_regs = write_regs | (writer[c] ? regs[c] : '0);
      write_lr = write_lr | (writer[c] ? lrs[c] : '0);
      write_slot = write_slot | (writer[c] ? slots[c] : '0);
      write_code = write_code | (writer[c] ? codes[c] : '0);
      write_address = write_address | (writer[c] ? end_addresses[c] : '0);
      write_limit = write_limit | (writer[c] & limits[c]);
      write_looked_up = write_looked_up | (writer[c] & looked_up[c]);
    end
  end

  // the sideband field is filled in from the slot's flops when the result is staged
  assign write_request = |done;
  assign write_data = {
    {(RESULT_BITS - R_LIMIT_BIT - 1){1'b0}},
    write_limit,
    write_looked_up,
    write_address,
    write_code,
    {SIDE_BITS{1'b0}},
    write_lr,
    write_regs
  };
  assign result_written = write_grant ? writer : '0;

  // results written, by slot
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      finished <= '0;
    end
    else begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (write_grant && write_slot == SLOT_BITS'(s)) begin
          finished[s] <= 1'b1;
        end
        else if (take && head == SLOT_BITS'(s)) begin
          finished[s] <= 1'b0;
        end
      end
    end
  end

  // oldest slot's result into the staging register
  assign stage_slot = head;
  assign stage_request = finished[head] & ~staged & ~stage_wait;
  assign take = select & staged;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      stage_wait <= 1'b0;
      staged <= 1'b0;
    end
    else begin
      stage_wait <= stage_grant;
      if (stage_wait) begin
        staged <= 1'b1;
      end
      else if (take) begin
        staged <= 1'b0;
        head <= head + 1'b1;
      end
    end
  end

  ppe_clock_gate u_cg_staging (
    .clk(clk),
    .enable(stage_wait),
    .test_enable(scan_en),
    .gated_clk(staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= {bank0_data[RESULT_BITS-1:R_CODE_LO], stage_side, bank0_data[R_SIDE_LO-1:0]};
  end

  // result port registers
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      select <= 1'b0;
      res_ready <= 1'b0;
      res_valid <= 1'b0;
      slot_free <= 1'b0;
    end
    else begin
      select <= res_sel;
      res_ready <= stage_wait;
      res_valid <= take;
      slot_free <= take;
    end
  end

  // Output data returns to zero the cycle after a result, so its gate also opens while res_valid is high.
  assign output_load = take | res_valid | ~srst_n;

  ppe_clock_gate u_cg_output (
    .clk(clk),
    .enable(output_load),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!srst_n) begin
      res_data <= '0;
    end
    else begin
      res_data <= take ? staging : '0;
    end
  end

endmodule
