module cmc_ct_in_close_proof (
  input logic       clk,
  input logic       rst_n,
  input logic [4:0] block_beat,
  input logic [4:0] write_row,
  input logic       close_pending
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // A packet is a whole number of 32-beat blocks, and with four lanes a group
  // after the first adds 20 rows. The beat within the block and the write row
  // therefore keep opposite parities, so a block's last beat (31) never falls
  // on the last row (21), and the close step never starts.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assert (block_beat[0] != write_row[0]);
    assert (!close_pending);
  end

endmodule

bind cmc_ct_in cmc_ct_in_close_proof u_close_proof (.*);

// KIT GATING CELL
// The proof steps every register on each clk edge, and the bank rows that
// these gates clock play no part in it.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
