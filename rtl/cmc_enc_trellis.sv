// Four-state trellis over the frames of a packet with an eight-frame decision depth.
module cmc_enc_trellis (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,

  // CANDIDATE SCORES
  input  logic       score_valid,
  input  logic [1:0] score_candidate,
  input  logic [4:0] score_cost,
  input  logic       score_first_erased,
  input  logic       score_first_top,
  input  logic       score_last_erased,
  input  logic       score_last_top,
  input  logic       score_frame_first,
  input  logic       score_frame_last,

  // DECISIONS
  output logic       decision_valid,
  output logic [1:0] decision_candidate,
  output logic       decision_last
);

  logic       trellis_clk;
  logic       active;

  // PATH METRICS AND SURVIVORS
  logic [9:0] metric [4];
  logic [9:0] metric_next [3];       // candidates 0 to 2 of the frame in progress
  logic [1:0] choice_next [3];
  logic [3:0] last_erased;           // last cell of the previous frame, by candidate
  logic [3:0] last_top;
  logic [2:0] last_erased_next;
  logic [2:0] last_top_next;
  logic [7:0] survivor [7];          // decisions of the last seven frames, newest first

  // ADD COMPARE SELECT
  logic [9:0] branch [4];
  logic [1:0] branch_winner;
  logic [9:0] metric_new;

  // TRACEBACK
  logic       frame_done;
  logic       final_frame;
  logic [3:0] frames_seen;           // frames of the packet, saturating at 8
  logic       trace_pending;
  logic       trace_final;
  logic [3:0] trace_frames;
  logic [1:0] start_state;
  logic [1:0] trace_state [8];
  logic [1:0] path [8];              // states of frames f-7 to f
  logic [2:0] path_position;
  logic [3:0] path_remaining;
  logic       path_final;

  // Value a is less than value b when (a - b) mod 1024 is 512 or more. The winner is the lowest index
  // that no other value undercuts.
  function automatic logic [1:0] least(input logic [39:0] values);
    logic [9:0] difference;
    logic       less [4][4];
    logic       beaten [4];
    for (int a = 0; a < 4; a++) begin
      less[a][a] = 1'b0;
    end
    for (int a = 0; a < 4; a++) begin
      for (int b = a + 1; b < 4; b++) begin
        difference = values[10*a +: 10] - values[10*b +: 10];
        less[a][b] = difference[9];
        less[b][a] = difference[9] ^ (difference[8:0] != 9'd0);
      end
    end
    for (int k = 0; k < 4; k++) begin
      beaten[k] = less[0][k] || less[1][k] || less[2][k] || less[3][k];
    end
    if (!beaten[0]) begin
      return 2'd0;
    end else if (!beaten[1]) begin
      return 2'd1;
    end else if (!beaten[2]) begin
      return 2'd2;
    end else begin
      return 2'd3;
    end
  endfunction

  // CLOCK GATE
  assign active = score_valid || frame_done || trace_pending;

  cmc_clock_gate u_trellis_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (test_enable),
    .gated_clk   (trellis_clk)
  );

  // BRANCHES
  // Frame 0 of a packet has no boundary term and starts from zero metrics.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (score_frame_first) begin
        branch[p] = 10'd0;
      end else begin
        branch[p] = metric[p] + {9'd0, (last_erased[p] && score_first_top) || (last_top[p] && score_first_erased)};
      end
    end
  end

  assign branch_winner = least({branch[3], branch[2], branch[1], branch[0]});
  assign metric_new = branch[branch_winner] + {5'd0, score_cost};

  // METRIC UPDATE
  always_ff @(posedge trellis_clk) begin
    if (score_valid) begin
      if (score_candidate == 2'd3) begin
        metric[0] <= metric_next[0];
        metric[1] <= metric_next[1];
        metric[2] <= metric_next[2];
        metric[3] <= metric_new;
        last_erased <= {score_last_erased, last_erased_next};
        last_top <= {score_last_top, last_top_next};
        survivor[0] <= {branch_winner, choice_next[2], choice_next[1], choice_next[0]};
        for (int i = 1; i < 7; i++) begin
          survivor[i] <= survivor[i-1];
        end
      end else begin
        metric_next[score_candidate] <= metric_new;
        choice_next[score_candidate] <= branch_winner;
        last_erased_next[score_candidate] <= score_last_erased;
        last_top_next[score_candidate] <= score_last_top;
      end
    end
  end

  // FRAME COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
      final_frame <= 1'b0;
      frames_seen <= '0;
      trace_pending <= 1'b0;
      trace_final <= 1'b0;
      trace_frames <= '0;
    end else begin
      frame_done <= score_valid && (score_candidate == 2'd3);
      if (score_valid && score_candidate == 2'd3) begin
        final_frame <= score_frame_last;
        if (score_frame_first) begin
          frames_seen <= 4'd1;
        end else if (frames_seen != 4'd8) begin
          frames_seen <= frames_seen + 4'd1;
        end
      end

      trace_pending <= frame_done;
      if (frame_done) begin
        trace_final <= final_frame;
        trace_frames <= frames_seen;
      end
    end
  end

  // TRACEBACK
  always_ff @(posedge trellis_clk) begin
    if (frame_done) begin
      start_state <= least({metric[3], metric[2], metric[1], metric[0]});
    end
  end

  always_comb begin
    trace_state[7] = start_state;
    for (int i = 6; i >= 0; i--) begin
      trace_state[i] = survivor[6-i][2*trace_state[i+1] +: 2];
    end
  end

  always_ff @(posedge trellis_clk) begin
    if (trace_pending) begin
      for (int i = 0; i < 8; i++) begin
        path[i] <= trace_state[i];
      end
    end
  end

  // DECISION OUTPUT
  // Inside a packet each traceback sends the oldest frame only. The traceback after the last frame
  // sends every frame not yet sent, which is all eight states or the whole of a shorter packet.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      path_position <= '0;
      path_remaining <= '0;
      path_final <= 1'b0;
    end else if (trace_pending) begin
      path_final <= trace_final;
      if (trace_final) begin
        path_position <= 3'(4'd8 - trace_frames);
        path_remaining <= trace_frames;
      end else begin
        path_position <= 3'd0;
        path_remaining <= (trace_frames == 4'd8) ? 4'd1 : 4'd0;
      end
    end else if (path_remaining != 4'd0) begin
      path_position <= path_position + 3'd1;
      path_remaining <= path_remaining - 4'd1;
    end
  end

  assign decision_valid = (path_remaining != 4'd0);
  assign decision_candidate = path[path_position];
  assign decision_last = path_final && (path_remaining == 4'd1);

endmodule
