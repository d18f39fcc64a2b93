module ppe_passthru
  import ppe_pkg::*;
(
  input  logic                 clk,
  input  logic [BEAT_BITS-1:0] pt_in_data,
  input  logic [47:0]          pt_in_side,
  output logic [BEAT_BITS-1:0] pt_out_data,
  output logic [47:0]          pt_out_side
);

  logic [BEAT_BITS-1:0] west_data;
  logic [BEAT_BITS-1:0] middle_data;
  logic [BEAT_BITS-1:0] east_data;
  logic [47:0]          west_side;
  logic [47:0]          middle_side;
  logic [47:0]          east_side;

  always_ff @(posedge clk) begin
    west_data <= pt_in_data;
    west_side <= pt_in_side;
    middle_data <= west_data;
    middle_side <= west_side;
    east_data <= middle_data;
    east_side <= middle_side;
  end

  assign pt_out_data = east_data;
  assign pt_out_side = east_side;

endmodule
