// Four-state detector lane with add-compare-select, survivor stacks and traceback.
module cmc_lane (
  input  logic        clk,
  input  logic        test_enable,
  input  logic [79:0] trans_table,
  input  logic [19:0] gbm,                 // GBM[g] in bits 5g+4:5g
  input  logic [3:0]  lvl,                 // G2 level minus 4 in bits 3:2, G1 level in bits 1:0
  input  logic        acs_enable,
  input  logic        acs_first,
  input  logic        acs_decision_push,
  input  logic        acs_level_push,
  input  logic        acs_bank,
  input  logic        tb_enable,
  input  logic        tb_start,
  input  logic        tb_decision_pop,
  input  logic        tb_level_pop,
  input  logic        tb_bank,
  output logic [2:0]  level
);

  localparam int DECISION_DEPTH = 47;      // steps 9 to 55
  localparam int LEVEL_DEPTH = 40;         // steps 8 to 47

  function automatic logic less(input logic [9:0] a, input logic [9:0] b);
    return (a - b) >= 10'd512;
  endfunction

  // Lowest index with no smaller value. Spreads stay below 94, so the six
  // comparisons order the four values totally and exactly one bit is set.
  function automatic logic [3:0] winner(input logic [9:0] x0, input logic [9:0] x1,
                                        input logic [9:0] x2, input logic [9:0] x3);
    logic e01;
    logic e02;
    logic e03;
    logic e12;
    logic e13;
    logic e23;
    e01 = less(x1, x0);
    e02 = less(x2, x0);
    e03 = less(x3, x0);
    e12 = less(x2, x1);
    e13 = less(x3, x1);
    e23 = less(x3, x2);
    winner[0] = !e01 && !e02 && !e03;
    winner[1] = e01 && !e12 && !e13;
    winner[2] = e02 && e12 && !e23;
    winner[3] = e03 && e13 && e23;
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] one_hot);
    case (one_hot)
      4'b0010: return 2'd1;
      4'b0100: return 2'd2;
      4'b1000: return 2'd3;
      default: return 2'd0;
    endcase
  endfunction

  // ADD-COMPARE-SELECT
  logic            acs_clk;
  logic [3:0][9:0] path_metric;
  logic [9:0]      metric_in [4];
  logic [9:0]      candidate [4][4];       // [target][source]
  logic [3:0]      select [4];
  logic [9:0]      best [4];
  logic [3:0][9:0] metric_next;
  logic [7:0]      decision;               // D[g] in bits 2g+1:2g

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      metric_in[s] = acs_first ? 10'd0 : path_metric[s];
    end

    for (int g = 0; g < 4; g++) begin
      for (int s = 0; s < 4; s++) begin
        candidate[g][s] = metric_in[s] + 10'(trans_table[5*(4*s+g) +: 5]);
      end
      select[g] = winner(candidate[g][0], candidate[g][1], candidate[g][2], candidate[g][3]);
      best[g] = ({10{select[g][0]}} & candidate[g][0])
              | ({10{select[g][1]}} & candidate[g][1])
              | ({10{select[g][2]}} & candidate[g][2])
              | ({10{select[g][3]}} & candidate[g][3]);
      metric_next[g] = best[g] + 10'(gbm[5*g +: 5]);
      decision[2*g +: 2] = encode(select[g]);
    end
  end

  cmc_clock_gate u_acs_gate (
    .clk         (clk),
    .enable      (acs_enable),
    .test_enable (test_enable),
    .gated_clk   (acs_clk)
  );

  always_ff @(posedge acs_clk) begin
    path_metric <= metric_next;
  end

  // SURVIVOR STACKS
  // A push enters entry 0 and moves every entry one deeper, and a pop moves
  // them back, so traceback reads the newest step at entry 0 without an
  // address mux.
  logic [1:0][7:0] decision_top;
  logic [1:0][3:0] level_top;

  for (genvar b = 0; b < 2; b++) begin : gen_bank
    logic       decision_push;
    logic       decision_pop;
    logic       decision_clk;
    logic [7:0] decision_entry [DECISION_DEPTH];
    logic       level_push;
    logic       level_pop;
    logic       level_clk;
    logic [3:0] level_entry [LEVEL_DEPTH];

    assign decision_push = acs_enable & acs_decision_push & (acs_bank == 1'(b));
    assign decision_pop = tb_enable & tb_decision_pop & (tb_bank == 1'(b));
    assign level_push = acs_enable & acs_level_push & (acs_bank == 1'(b));
    assign level_pop = tb_enable & tb_level_pop & (tb_bank == 1'(b));

    cmc_clock_gate u_decision_gate (
      .clk         (clk),
      .enable      (decision_push | decision_pop),
      .test_enable (test_enable),
      .gated_clk   (decision_clk)
    );

    always_ff @(posedge decision_clk) begin
      if (decision_push) begin
        decision_entry[0] <= decision;
        for (int i = 1; i < DECISION_DEPTH; i++) begin
          decision_entry[i] <= decision_entry[i-1];
        end
      end else begin
        for (int i = 0; i < DECISION_DEPTH - 1; i++) begin
          decision_entry[i] <= decision_entry[i+1];
        end
      end
    end

    cmc_clock_gate u_level_gate (
      .clk         (clk),
      .enable      (level_push | level_pop),
      .test_enable (test_enable),
      .gated_clk   (level_clk)
    );

    always_ff @(posedge level_clk) begin
      if (level_push) begin
        level_entry[0] <= lvl;
        for (int i = 1; i < LEVEL_DEPTH; i++) begin
          level_entry[i] <= level_entry[i-1];
        end
      end else begin
        for (int i = 0; i < LEVEL_DEPTH - 1; i++) begin
          level_entry[i] <= level_entry[i+1];
        end
      end
    end

    assign decision_top[b] = decision_entry[0];
    assign level_top[b] = level_entry[0];
  end

  // TRACEBACK
  logic [1:0] state;
  logic [3:0] final_select;
  logic [7:0] decision_read;
  logic [3:0] level_read;

  assign final_select = winner(path_metric[0], path_metric[1], path_metric[2], path_metric[3]);
  assign decision_read = decision_top[tb_bank];
  assign level_read = level_top[tb_bank];

  always_ff @(posedge clk) begin
    if (tb_enable & tb_start) begin
      state <= encode(final_select);
    end else if (tb_enable & tb_decision_pop) begin
      state <= decision_read[2*state +: 2];
    end
  end

  always_comb begin
    case (state)
      2'd0:    level = 3'd0;
      2'd1:    level = {1'b0, level_read[1:0]};
      2'd2:    level = {1'b1, level_read[3:2]};
      default: level = 3'd7;
    endcase
  end

endmodule
