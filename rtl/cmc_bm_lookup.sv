// Branch metric lookup reducing each bin to the least metric of every level group.
module cmc_bm_lookup #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  test_enable,
  input  logic [639:0]          bm_table,
  input  logic [4*LANES-1:0]    lane_bin,
  input  logic [LANES-1:0]      lane_padding,
  input  logic [LANES-1:0]      lookup_enable,
  output logic [20*LANES-1:0]   lane_gbm,
  output logic [4*LANES-1:0]    lane_lvl
);

  // GROUP MINIMA PER BIN
  // The table only changes between packets, so the reduction is done once per
  // bin on the static table and each lane selects a 24-bit row.
  logic [23:0] group_entry [16];           // {lvl, GBM3, GBM2, GBM1, GBM0}

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      logic [4:0] metric [8];
      logic [4:0] low_metric;
      logic [1:0] low_level;
      logic [4:0] high_metric;
      logic [1:0] high_level;

      for (int l = 0; l < 8; l++) begin
        metric[l] = bm_table[5*(8*b+l) +: 5];
      end

      low_metric = metric[1];
      low_level = 2'd1;
      if (metric[2] < low_metric) begin
        low_metric = metric[2];
        low_level = 2'd2;
      end
      if (metric[3] < low_metric) begin
        low_metric = metric[3];
        low_level = 2'd3;
      end

      high_metric = metric[4];
      high_level = 2'd0;
      if (metric[5] < high_metric) begin
        high_metric = metric[5];
        high_level = 2'd1;
      end
      if (metric[6] < high_metric) begin
        high_metric = metric[6];
        high_level = 2'd2;
      end

      group_entry[b] = {high_level, low_level, metric[7], high_metric, low_metric, metric[0]};
    end
  end

  // LANE LOOKUPS
  // A padding cell has every metric 0 and the lowest level of each group.
  for (genvar k = 0; k < LANES; k++) begin : gen_lookup
    logic        lookup_clk;
    logic [23:0] entry;
    logic [23:0] entry_q;

    assign entry = lane_padding[k] ? {2'd0, 2'd1, 20'd0} : group_entry[lane_bin[4*k +: 4]];

    cmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (lookup_enable[k]),
      .test_enable (test_enable),
      .gated_clk   (lookup_clk)
    );

    always_ff @(posedge lookup_clk) begin
      entry_q <= entry;
    end

    assign lane_gbm[20*k +: 20] = entry_q[19:0];
    assign lane_lvl[4*k +: 4] = entry_q[23:20];
  end

endmodule
