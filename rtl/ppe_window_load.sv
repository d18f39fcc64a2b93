module ppe_window_load
  import ppe_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        srst_n,
  input  logic                                        scan_en,

  input  logic [NUM_CONTEXTS-1:0]                     loading,
  input  logic [NUM_CONTEXTS-1:0]                     base_write,
  input  logic [NUM_CONTEXTS-1:0][BASE_WORD_BITS-1:0] bases,
  input  logic [NUM_CONTEXTS-1:0][SLOT_BITS-1:0]      slots,

  output logic                                        load_request,
  output logic [1:0]                                  load_enable,
  output logic [BANK_ADDR_BITS-1:0]                   load_address0,
  output logic [BANK_ADDR_BITS-1:0]                   load_address1,
  input  logic                                        load_grant,
  input  logic [CHUNK_BITS-1:0]                       bank0_data,
  input  logic [CHUNK_BITS-1:0]                       bank1_data,

  output logic [NUM_CONTEXTS-1:0]                     load_ready,
  output logic [NUM_CONTEXTS-1:0]                     window_low_load,
  output logic [NUM_CONTEXTS-1:0]                     window_high_load,
  output logic [CHUNK_BITS-1:0]                       window_low_data,
  output logic [CHUNK_BITS-1:0]                       window_high_data
);

  localparam int POINTER_BITS = $clog2(NUM_CONTEXTS);

  logic [NUM_CONTEXTS-1:0]   start;
  logic [NUM_CONTEXTS-1:0]   start_request;
  logic [POINTER_BITS-1:0]   pointer;
  logic [POINTER_BITS-1:0]   start_index;
  logic                      start_valid;
  logic                      job_clk;
  logic                      data_clk;
  logic                      job_valid;
  logic [NUM_CONTEXTS-1:0]   job_onehot;
  logic [SLOT_BITS-1:0]      job_slot;
  logic [BASE_WORD_BITS-1:0] job_base;
  logic                      job_second;
  logic [SLOT_BITS-1:0]      start_slot;
  logic [BASE_WORD_BITS-1:0] start_base;
  logic [1:0]                first_chunk;
  logic [2:0]                shift;
  logic                      two_pass;
  logic                      final_pass;
  logic [1:0]                low_chunk;
  logic                      past_end;
  logic                      bank0_row;
  logic                      bank1_row;
  logic                      data_valid;
  logic [NUM_CONTEXTS-1:0]   data_onehot;
  logic                      data_low;
  logic                      data_high;
  logic                      data_high_from_low;
  logic                      data_swap;
  logic                      data_past_end;
  logic [2:0]                data_shift;
  logic [CHUNK_BITS-1:0]     low_source;
  logic [CHUNK_BITS-1:0]     high_source;
  logic [2*CHUNK_BITS-1:0]   rotated;

  // next context to load; one whose new base is being written waits a cycle
  assign start_request = job_valid ? '0 : loading & ~base_write;

  ppe_round_robin #(
    .N(NUM_CONTEXTS)
  ) u_start (
    .request(start_request),
    .pointer(pointer),
    .grant(start),
    .grant_index(start_index),
    .grant_valid(start_valid)
  );

  always_comb begin
    start_slot = '0;
    start_base = '0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      start_slot = start_slot | (start[c] ? slots[c] : '0);
      start_base = start_base | (start[c] ? bases[c] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      job_valid <= 1'b0;
      job_second <= 1'b0;
      pointer <= '0;
    end
    else if (start_valid) begin
      job_valid <= 1'b1;
      job_second <= 1'b0;
      pointer <= start_index + 1'b1;
    end
    else if (load_grant) begin
      job_valid <= ~final_pass;
      job_second <= ~final_pass;
    end
  end

  ppe_clock_gate u_cg_job (
    .clk(clk),
    .enable(start_valid),
    .test_enable(scan_en),
    .gated_clk(job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_onehot <= start;
    job_slot <= start_slot;
    job_base <= start_base;
  end

  // A window that starts inside a chunk and ends before the header's end spans three chunks. The first pass reads
  // chunks c and c+1 for the low half, the second pass c+1 and c+2 for the high half.
  assign first_chunk = job_base[4:3];
  assign shift = job_base[2:0];
  assign two_pass = (shift != '0) & ~job_base[4];
  assign final_pass = job_second | ~two_pass;
  assign low_chunk = first_chunk + 2'(job_second);
  assign past_end = low_chunk == 2'd3;

  // Even chunks are in bank 0 and odd chunks in bank 1, at row chunk / 2 of the slot. Chunk 4 lies past the header,
  // so bank 0 is not read for it.
  assign bank0_row = low_chunk[1] ^ low_chunk[0];
  assign bank1_row = low_chunk[1];
  assign load_request = job_valid;
  assign load_enable = {1'b1, ~past_end};
  assign load_address0 = {job_slot, bank0_row};
  assign load_address1 = {job_slot, bank1_row};

  // The context is made ready when its last read is granted, a cycle before its window is written. That cycle is at
  // the earliest its F cycle, so its first X reads the new window.
  assign load_ready = (load_grant && final_pass) ? job_onehot : '0;

  // read data stage
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      data_valid <= 1'b0;
    end
    else begin
      data_valid <= load_grant;
    end
  end

  ppe_clock_gate u_cg_data (
    .clk(clk),
    .enable(load_grant),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_onehot <= job_onehot;
    data_low <= ~job_second;
    data_high <= final_pass;
    data_high_from_low <= job_second;
    data_swap <= low_chunk[0];
    data_past_end <= past_end;
    data_shift <= shift;
  end

  // rotate by whole words; a chunk past the header's end reads zero
  assign low_source = data_swap ? bank1_data : bank0_data;
  assign high_source = data_past_end ? '0 : (data_swap ? bank0_data : bank1_data);
  assign rotated = {high_source, low_source} >> {data_shift, 5'b00000};

  assign window_low_data = rotated[CHUNK_BITS-1:0];
  assign window_high_data = data_high_from_low ? rotated[CHUNK_BITS-1:0] : rotated[2*CHUNK_BITS-1:CHUNK_BITS];
  assign window_low_load = (data_valid && data_low) ? data_onehot : '0;
  assign window_high_load = (data_valid && data_high) ? data_onehot : '0;

endmodule
