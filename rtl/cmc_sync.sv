// Two-stage synchronizer for level signals entering the clk domain of its port.
module cmc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage_first;   // metastable, never a scan chain end
  logic [WIDTH-1:0] stage_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_first <= '0;
      stage_second <= '0;
    end else begin
      stage_first <= async_in;
      stage_second <= stage_first;
    end
  end

  assign sync_out = stage_second;

endmodule
