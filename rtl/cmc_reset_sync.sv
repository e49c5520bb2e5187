// Reset synchronizer with asynchronous assertion and synchronous release.
module cmc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage_first;   // metastable, never a scan chain end
  logic stage_second;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage_first <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_second <= stage_first;
    end
  end

  // The port reset drives the domain directly in test mode, so the scan
  // flops behind this synchronizer stay controllable from the pin.
  assign rst_n_out = test_mode ? rst_n_in : stage_second;

endmodule
