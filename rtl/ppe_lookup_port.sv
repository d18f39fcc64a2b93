module ppe_lookup_port
  import ppe_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  srst_n,
  input  logic                                  scan_en,

  input  logic [NUM_CONTEXTS-1:0]               lookup_issue,
  input  logic [NUM_CONTEXTS-1:0][KEY_BITS-1:0] keys,

  output logic                                  lkp_req,
  output logic [CTX_BITS-1:0]                   lkp_req_ctx,
  output logic [KEY_BITS-1:0]                   lkp_req_key,
  input  logic                                  lkp_grant,
  input  logic                                  lkp_rsp0_valid,
  input  logic [CTX_BITS-1:0]                   lkp_rsp0_ctx,
  input  logic [RSP_BITS-1:0]                   lkp_rsp0_data,
  input  logic                                  lkp_rsp1_valid,
  input  logic [CTX_BITS-1:0]                   lkp_rsp1_ctx,
  input  logic [RSP_BITS-1:0]                   lkp_rsp1_data,

  output logic [NUM_CONTEXTS-1:0]               lr_write,
  output logic [NUM_CONTEXTS-1:0]               lr_port1,
  output logic [RSP_BITS-1:0]                   rsp0_data,
  output logic [RSP_BITS-1:0]                   rsp1_data
);

  localparam int POINTER_BITS = $clog2(NUM_CONTEXTS);

  logic [NUM_CONTEXTS-1:0] pending;
  logic [NUM_CONTEXTS-1:0] outstanding;
  logic [NUM_CONTEXTS-1:0] send;
  logic [NUM_CONTEXTS-1:0] send_request;
  logic [POINTER_BITS-1:0] pointer;
  logic [POINTER_BITS-1:0] send_index;
  logic                    send_valid;
  logic                    held;
  logic                    grant;
  logic [KEY_BITS-1:0]     send_key;
  logic                    key_clk;
  logic                    rsp0_valid;
  logic [CTX_BITS-1:0]     rsp0_ctx;
  logic                    rsp1_valid;
  logic [CTX_BITS-1:0]     rsp1_ctx;
  logic [NUM_CONTEXTS-1:0] hit0;
  logic [NUM_CONTEXTS-1:0] hit1;

  // pin registers
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      grant <= 1'b0;
      rsp0_valid <= 1'b0;
      rsp1_valid <= 1'b0;
    end
    else begin
      grant <= lkp_grant;
      rsp0_valid <= lkp_rsp0_valid;
      rsp1_valid <= lkp_rsp1_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp0_ctx <= lkp_rsp0_ctx;
    rsp0_data <= lkp_rsp0_data;
    rsp1_ctx <= lkp_rsp1_ctx;
    rsp1_data <= lkp_rsp1_data;
  end

  // one request held at a time, released by the grant
  assign send_request = held ? '0 : pending;

  ppe_round_robin #(
    .N(NUM_CONTEXTS)
  ) u_send (
    .request(send_request),
    .pointer(pointer),
    .grant(send),
    .grant_index(send_index),
    .grant_valid(send_valid)
  );

  always_comb begin
    send_key = '0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      send_key = send_key | (send[c] ? keys[c] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      held <= 1'b0;
      lkp_req <= 1'b0;
      lkp_req_ctx <= '0;
      pointer <= '0;
      pending <= '0;
    end
    else begin
      lkp_req <= send_valid;
      pending <= (pending & ~send) | lookup_issue;
      if (send_valid) begin
        held <= 1'b1;
        lkp_req_ctx <= CTX_BITS'(send_index);
        pointer <= send_index + 1'b1;
      end
      else if (grant) begin
        held <= 1'b0;
      end
    end
  end

  ppe_clock_gate u_cg_key (
    .clk(clk),
    .enable(send_valid),
    .test_enable(scan_en),
    .gated_clk(key_clk)
  );

  always_ff @(posedge key_clk) begin
    lkp_req_key <= send_key;
  end

  // responses for contexts with a request sent and no response yet; port 0 wins a tie
  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : g_response
    assign hit0[c] = rsp0_valid & (rsp0_ctx == CTX_BITS'(c)) & outstanding[c];
    assign hit1[c] = rsp1_valid & (rsp1_ctx == CTX_BITS'(c)) & outstanding[c] & ~hit0[c];
  end

  assign lr_write = hit0 | hit1;
  assign lr_port1 = hit1;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      outstanding <= '0;
    end
    else begin
      outstanding <= (outstanding & ~lr_write) | send;
    end
  end

endmodule
