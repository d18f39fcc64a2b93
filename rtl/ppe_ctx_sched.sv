module ppe_ctx_sched
  import ppe_pkg::*;
(
  input  logic                    clk,
  input  logic                    srst_n,

  input  logic [SLOT_BITS:0]      tail,
  input  logic                    prog_write,

  input  logic                    x_end,
  input  logic                    x_lookup,
  input  logic                    x_win,
  input  logic [NUM_CONTEXTS-1:0] load_ready,
  input  logic [NUM_CONTEXTS-1:0] wake,
  input  logic [NUM_CONTEXTS-1:0] result_written,

  output logic [NUM_CONTEXTS-1:0] pick,
  output logic                    pick_valid,
  output logic [NUM_CONTEXTS-1:0] alloc,
  output logic [SLOT_BITS-1:0]    alloc_slot,
  output logic [NUM_CONTEXTS-1:0] loading,
  output logic [NUM_CONTEXTS-1:0] done
);

  localparam int N = NUM_CONTEXTS;

  logic [N-1:0]   idle;
  logic [N-1:0]   ready;
  logic [N-1:0]   waiting;
  logic [N-1:0]   issuing;
  logic [N-1:0]   eligible;
  logic [N-1:0]   ahead [N];
  logic [N-1:0]   ahead_next [N];
  logic [SLOT_BITS:0] alloc_pointer;
  logic           queued;

  // context states, one-hot so that ready comes straight from a flop
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      idle <= '1;
      loading <= '0;
      ready <= '0;
      waiting <= '0;
      done <= '0;
    end
    else begin
      idle <= (idle & ~alloc) | result_written;
      loading <= (loading & ~load_ready) | alloc | (issuing & {N{x_win}});
      ready <= (ready & ~(issuing & {N{x_end | x_lookup | x_win}})) | load_ready | wake;
      waiting <= (waiting & ~wake) | (issuing & {N{x_lookup}});
      done <= (done & ~result_written) | (issuing & {N{x_end}});
    end
  end

  // The issue select is kept shallow because a later stepping adds a term to it. Ahead[i][j] is registered and says
  // that context j comes before context i in round-robin order, starting after the last context picked.
  assign eligible = prog_write ? '0 : ready & ~issuing;

  for (genvar i = 0; i < N; i++) begin : g_pick
    assign pick[i] = eligible[i] & ~(|(eligible & ahead[i]));
  end

  assign pick_valid = |eligible;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      ahead_next[i] = '0;
      for (int j = 0; j < N; j++) begin
        for (int p = 0; p < N; p++) begin
          if (pick[p] && j != i && (j + N - p - 1) % N < (i + N - p - 1) % N) begin
            ahead_next[i][j] = 1'b1;
          end
        end
      end
    end
  end

  // The scheduler keeps its own copy of the issuing context. Written as pick alone, synthesis merges it with the
  // fetch stage's copy, whose fanout to the window muxes then lies on the issue select path.
  always_ff @(posedge clk) begin
    if (!srst_n) begin
      issuing <= '0;
    end
    else begin
      issuing <= pick_valid ? pick : '0;
    end
  end

  for (genvar i = 0; i < N; i++) begin : g_ahead
    always_ff @(posedge clk) begin
      if (!srst_n) begin
        ahead[i] <= N'((1 << i) - 1);
      end
      else if (pick_valid) begin
        ahead[i] <= ahead_next[i];
      end
    end
  end

  // oldest queued slot to the lowest idle context
  assign queued = alloc_pointer != tail;
  assign alloc_slot = alloc_pointer[SLOT_BITS-1:0];
  assign alloc[0] = queued & idle[0];

  for (genvar c = 1; c < N; c++) begin : g_alloc
    assign alloc[c] = queued & idle[c] & ~(|idle[c-1:0]);
  end

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      alloc_pointer <= '0;
    end
    else if (|alloc) begin
      alloc_pointer <= alloc_pointer + 1'b1;
    end
  end

endmodule
