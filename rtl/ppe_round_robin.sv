module ppe_round_robin #(
  parameter int N = 8,
  parameter int W = $clog2(N)
) (
  input  logic [N-1:0] request,
  input  logic [W-1:0] pointer,
  output logic [N-1:0] grant,
  output logic [W-1:0] grant_index,
  output logic         grant_valid
);

  logic [N-1:0] upper;
  logic [N-1:0] candidates;

  // requests at or above the pointer go first
  always_comb begin
    for (int i = 0; i < N; i++) begin
      upper[i] = request[i] && (i >= int'(pointer));
    end
  end

  assign candidates = (|upper) ? upper : request;

  // lowest candidate wins
  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int i = 0; i < N; i++) begin
      grant[i] = candidates[i] & ~taken;
      taken = taken | candidates[i];
    end
  end

  assign grant_valid = |request;

  always_comb begin
    grant_index = '0;
    for (int i = 0; i < N; i++) begin
      if (grant[i]) begin
        grant_index = grant_index | W'(i);
      end
    end
  end

endmodule
