// Buffer-manager bus carried north to south through two register stages.
module cmc_passthru (
  input  logic         clk,
  input  logic [127:0] pt_in,
  output logic [127:0] pt_out
);

  logic [127:0] north_stage;   // placed at the north pins
  logic [127:0] south_stage;   // placed at the south pins

  always_ff @(posedge clk) begin
    north_stage <= pt_in;
    south_stage <= north_stage;
  end

  assign pt_out = south_stage;

endmodule
