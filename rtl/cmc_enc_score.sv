// Scores the four candidates of a frame, one candidate a cycle.
module cmc_enc_score (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // FRAMES
  input  logic        frame_valid,
  output logic        frame_ready,
  input  logic [45:0] frame_payload,
  input  logic        frame_first,
  input  logic        frame_last,
  input  logic        frame_error,
  input  logic        frame_channel,
  input  logic        frame_vertical,
  input  logic        frame_write_back,
  input  logic [8:0]  frame_first_block,

  // PACKET START
  input  logic        map_busy,
  output logic        packet_start,
  output logic        packet_channel,
  output logic        packet_vertical,
  output logic        packet_write_back,
  output logic [8:0]  packet_first_block,

  // CLASS MAP
  input  logic        map_valid,
  input  logic [31:0] map_cells,
  output logic        map_take,
  output logic        take_last,
  output logic        take_error,

  // PAYLOAD STORE
  input  logic        store_ready,
  output logic        store_push,

  // CANDIDATE SCORES
  output logic        score_valid,
  output logic [1:0]  score_candidate,
  output logic [4:0]  score_cost,
  output logic        score_first_erased,
  output logic        score_first_top,
  output logic        score_last_erased,
  output logic        score_last_top,
  output logic        score_frame_first,
  output logic        score_frame_last
);

  localparam logic [45:0] PATTERN_ONE   = 46'h2AAA_AAAA_AAAA;
  localparam logic [45:0] PATTERN_TWO   = 46'h1C71_C71C_71C7;
  localparam logic [45:0] PATTERN_THREE = 46'h36DB_6DB6_DB6D;

  logic        running;
  logic [1:0]  phase;              // candidate under test
  logic        advance;
  logic        score_clk;

  logic [45:0] pattern;
  logic [47:0] frame_word;
  logic [15:0] erased;
  logic [15:0] top;
  logic [15:0] map_erased;
  logic [15:0] map_top;
  logic [30:0] costly_pairs;
  logic [1:0]  sum_two [16];
  logic [2:0]  sum_four [8];
  logic [3:0]  sum_eight [4];
  logic [4:0]  sum_sixteen [2];
  logic [4:0]  cost;

  // STEP CONTROL
  // A frame takes four cycles. Its payload and map cells stay in the unpacker and the class map until
  // the fourth candidate is scored, and are released then.
  assign packet_start = !running && (phase == 2'd0) && frame_valid && frame_first && !map_busy;
  assign advance = (phase != 2'd0) || (running && frame_valid && map_valid && store_ready);

  assign frame_ready = advance && (phase == 2'd3);
  assign map_take = frame_ready;
  assign store_push = frame_ready;
  assign take_last = frame_last;
  assign take_error = frame_error;

  assign packet_channel = frame_channel;
  assign packet_vertical = frame_vertical;
  assign packet_write_back = frame_write_back;
  assign packet_first_block = frame_first_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      phase <= 2'd0;
      score_valid <= 1'b0;
    end else begin
      if (packet_start) begin
        running <= 1'b1;
      end else if (frame_ready && frame_last) begin
        running <= 1'b0;
      end

      if (advance) begin
        phase <= phase + 2'd1;
      end

      score_valid <= advance;
    end
  end

  // CANDIDATE FRAME
  always_comb begin
    case (phase)
      2'd1:    pattern = PATTERN_ONE;
      2'd2:    pattern = PATTERN_TWO;
      2'd3:    pattern = PATTERN_THREE;
      default: pattern = '0;
    endcase
  end

  assign frame_word = {frame_payload ^ pattern, phase};

  // CELL CLASSES
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      erased[i] = (frame_word[3*i +: 3] == 3'b000);
      top[i] = (frame_word[3*i +: 3] == 3'b100);
      map_erased[i] = (map_cells[2*i +: 2] == 2'b01);
      map_top[i] = (map_cells[2*i +: 2] == 2'b10);
    end
  end

  // COSTLY PAIRS
  always_comb begin
    for (int i = 0; i < 15; i++) begin
      costly_pairs[i] = (erased[i] && top[i+1]) || (top[i] && erased[i+1]);
    end
    for (int i = 0; i < 16; i++) begin
      costly_pairs[15+i] = (erased[i] && map_top[i]) || (top[i] && map_erased[i]);
    end
  end

  // PAIR COUNT
  always_comb begin
    for (int i = 0; i < 15; i++) begin
      sum_two[i] = {1'b0, costly_pairs[2*i]} + {1'b0, costly_pairs[2*i+1]};
    end
    sum_two[15] = {1'b0, costly_pairs[30]};
    for (int i = 0; i < 8; i++) begin
      sum_four[i] = {1'b0, sum_two[2*i]} + {1'b0, sum_two[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      sum_eight[i] = {1'b0, sum_four[2*i]} + {1'b0, sum_four[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      sum_sixteen[i] = {1'b0, sum_eight[2*i]} + {1'b0, sum_eight[2*i+1]};
    end
  end

  // The two halves count at most 16 and 15 pairs, so the sum fits in five bits.
  assign cost = sum_sixteen[0] + sum_sixteen[1];

  // SCORE REGISTER
  cmc_clock_gate u_score_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (score_clk)
  );

  always_ff @(posedge score_clk) begin
    score_candidate <= phase;
    score_cost <= cost;
    score_first_erased <= erased[0];
    score_first_top <= top[0];
    score_last_erased <= erased[15];
    score_last_top <= top[15];
    score_frame_first <= frame_first;
    score_frame_last <= frame_last;
  end

endmodule
