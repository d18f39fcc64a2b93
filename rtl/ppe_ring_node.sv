module ppe_ring_node
  import ppe_pkg::*;
(
  input  logic                     ring_clk,
  input  logic                     ring_reset_n,
  input  logic                     pkt_clk,
  input  logic                     pkt_reset_n,
  input  logic                     test_enable,

  input  logic [1:0]               ring_node_id,
  input  logic                     ring_in_valid,
  input  logic [RING_BITS-1:0]     ring_in_data,
  output logic                     ring_out_valid,
  output logic [RING_BITS-1:0]     ring_out_data,

  output logic                     reg_write,
  output logic [REG_ADDR_BITS-1:0] reg_addr,
  output logic [REG_DATA_BITS-1:0] reg_wdata,
  input  logic [REG_DATA_BITS-1:0] reg_rdata
);

  // ring side
  logic [1:0]               in_kind;
  logic [1:0]               in_node;
  logic [REG_ADDR_BITS-1:0] in_addr;
  logic                     is_request;
  logic                     busy;
  logic                     take;
  logic                     defer;
  logic                     start;
  logic                     busy_reply;
  logic                     forward;
  logic                     send_reply;
  logic                     complete_ack;
  logic                     complete_error;
  logic                     reply_load;
  logic                     address_ok;
  logic [RING_BITS-1:0]     busy_message;
  logic [RING_BITS-1:0]     reply_message;

  logic                     request;
  logic                     ack_sync;
  logic                     pkt_up_sync;
  logic                     pkt_down;
  logic [REG_ADDR_BITS-1:0] access_addr;
  logic [REG_DATA_BITS-1:0] access_wdata;
  logic                     access_read;
  logic                     reply_valid;
  logic                     deferred;
  logic [1:0]               reply_status;
  logic [REG_DATA_BITS-1:0] reply_data;
  logic                     access_clk;
  logic                     reply_clk;

  // packet side
  logic                     req_sync;
  logic                     req_seen;
  logic                     ring_up_sync;
  logic                     ack;
  logic                     perform;
  logic [REG_DATA_BITS-1:0] read_hold;
  logic                     hold_clk;

  // message decode
  assign in_kind = ring_in_data[63:62];
  assign in_node = ring_in_data[61:60];
  assign in_addr = ring_in_data[47:32];
  assign is_request = ring_in_valid && (in_kind == RING_WRITE || in_kind == RING_READ) && in_node == ring_node_id;
  assign forward = ring_in_valid & ~is_request;

  // A waiting reply leaves in the first slot with nothing to forward, which can be the slot of a
  // request to this node. That request is kept in the access registers and starts once the handshake
  // is idle. The registers may load while the acknowledge is still returning, because the packet side
  // acts only on a rising request.
  assign busy = request | reply_valid | deferred | ack_sync;
  assign take = is_request & ~busy;
  assign defer = is_request & reply_valid;
  assign busy_reply = is_request & busy & ~reply_valid;
  assign send_reply = reply_valid & ~forward;
  assign start = take | (deferred & ~ack_sync);

  assign busy_message = {RING_REPLY, ring_node_id, STATUS_BUSY, 10'b0, in_addr, 32'b0};
  assign reply_message = {RING_REPLY, ring_node_id, reply_status, 10'b0, access_addr, reply_data};

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= forward | busy_reply | send_reply;
      if (forward) begin
        ring_out_data <= ring_in_data;
      end else if (busy_reply) begin
        ring_out_data <= busy_message;
      end else if (send_reply) begin
        ring_out_data <= reply_message;
      end else begin
        ring_out_data <= '0;
      end
    end
  end

  // access held for the packet side while the request is up
  ppe_clock_gate u_access_gate (
    .clk        (ring_clk),
    .enable     (take | defer | ~ring_reset_n),
    .test_enable(test_enable),
    .gated_clk  (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (!ring_reset_n) begin
      access_addr <= '0;
      access_wdata <= '0;
      access_read <= 1'b0;
    end else begin
      access_addr <= in_addr;
      access_wdata <= ring_in_data[REG_DATA_BITS-1:0];
      access_read <= in_kind == RING_READ;
    end
  end

  // handshake, ring side
  ppe_sync #(.STAGES(RING_SYNC_STAGES)) u_ack_sync (
    .clk(ring_clk),
    .d  (ack),
    .q  (ack_sync)
  );

  ppe_sync #(.STAGES(RING_SYNC_STAGES)) u_pkt_reset_sync (
    .clk(ring_clk),
    .d  (pkt_reset_n),
    .q  (pkt_up_sync)
  );

  assign pkt_down = ~pkt_up_sync;

  // The acknowledge wins over the packet reset, because the hold register keeps its data
  // through that reset.
  assign complete_ack = request & ack_sync;
  assign complete_error = (request & ~ack_sync & pkt_down) | (start & pkt_down);
  assign reply_load = complete_ack | complete_error;
  assign address_ok = access_addr <= REG_LAST;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      request <= 1'b0;
      reply_valid <= 1'b0;
      deferred <= 1'b0;
      reply_status <= STATUS_DONE;
    end else begin
      if (start & ~pkt_down) begin
        request <= 1'b1;
      end else if (reply_load) begin
        request <= 1'b0;
      end
      if (reply_load) begin
        reply_valid <= 1'b1;
      end else if (send_reply) begin
        reply_valid <= 1'b0;
      end
      if (defer) begin
        deferred <= 1'b1;
      end else if (start) begin
        deferred <= 1'b0;
      end
      if (complete_error) begin
        reply_status <= STATUS_ERROR;
      end else if (complete_ack) begin
        reply_status <= address_ok ? STATUS_DONE : STATUS_NO_REG;
      end
    end
  end

  ppe_clock_gate u_reply_gate (
    .clk        (ring_clk),
    .enable     (reply_load | ~ring_reset_n),
    .test_enable(test_enable),
    .gated_clk  (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    if (!ring_reset_n) begin
      reply_data <= '0;
    end else if (complete_ack && address_ok && access_read) begin
      reply_data <= read_hold;
    end else begin
      reply_data <= '0;
    end
  end

  // handshake, packet side
  ppe_sync #(.STAGES(PKT_SYNC_STAGES)) u_req_sync (
    .clk(pkt_clk),
    .d  (request),
    .q  (req_sync)
  );

  ppe_sync #(.STAGES(PKT_SYNC_STAGES)) u_ring_reset_sync (
    .clk(pkt_clk),
    .d  (ring_reset_n),
    .q  (ring_up_sync)
  );

  // An access is performed on the rising request only. req_seen leaves reset high, so a request
  // that was already up across a packet reset is never performed twice.
  assign perform = pkt_reset_n & req_sync & ~req_seen & ~ack & ring_up_sync;

  always_ff @(posedge pkt_clk) begin
    if (!pkt_reset_n) begin
      req_seen <= 1'b1;
      ack <= 1'b0;
    end else begin
      req_seen <= req_sync;
      ack <= ring_up_sync & (perform | (ack & req_sync));
    end
  end

  assign reg_write = perform & ~access_read;
  assign reg_addr = access_addr;
  assign reg_wdata = access_wdata;

  // read data hold, no reset
  ppe_clock_gate u_hold_gate (
    .clk        (pkt_clk),
    .enable     (perform),
    .test_enable(test_enable),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (access_addr == REG_ID) begin
      read_hold <= ID_VALUE;
    end else begin
      read_hold <= reg_rdata;
    end
  end

`ifndef SYNTHESIS
  // Registers power up unknown, and so do the retiming and fan-out flops of the reset path, which can give a
  // reset pulse of up to three edges of their own. The checks start once the reset has been low on four edges in a row.
  int reset_edges;
  logic reset_seen;

  initial begin
    reset_edges = 0;
    reset_seen = 1'b0;
  end

  always @(posedge ring_clk) begin
    if (ring_reset_n) begin
      reset_edges <= 0;
    end else begin
      reset_edges <= reset_edges + 1;
    end
    if (!ring_reset_n && reset_edges >= 3) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge ring_clk) disable iff (!ring_reset_n || !reset_seen) !(reply_load && reply_valid));
  assert property (@(posedge ring_clk) disable iff (!ring_reset_n || !reset_seen)
                   $onehot0({request, reply_valid, deferred}));
`endif

endmodule
