// Read packer from detected levels to descrambled 32-bit data words.
module cmc_rd_pack (
  input  logic        clk,
  input  logic        rst_n,

  // OUTPUT CORNER TURN
  input  logic [23:0] cells,               // level of cell j in bits 3j+2:3j
  input  logic        cells_valid,
  input  logic        cells_last,
  input  logic        cells_channel,
  output logic        take,
  input  logic [3:0]  packets_started,

  // READ DATA OUT
  output logic [31:0] rd_out_tdata,
  output logic        rd_out_tvalid,
  input  logic        rd_out_tready,
  output logic        rd_out_tlast,
  output logic        rd_out_tuser,
  output logic        rd_busy,
  output logic        rd_done
);

  localparam logic [45:0] PATTERN_1 = 46'h2AAA_AAAA_AAAA;
  localparam logic [45:0] PATTERN_2 = 46'h1C71_C71C_71C7;
  localparam logic [45:0] PATTERN_3 = 46'h36DB_6DB6_DB6D;

  // DEMAP AND DESCRAMBLE
  // A row of eight cells is half a frame. The first half carries the flag in
  // its two lowest bits and 22 payload bits, the second half 24.
  logic        second_half;
  logic [1:0]  frame_flag;
  logic [23:0] frame_bits;
  logic [1:0]  flag;
  logic [45:0] pattern;
  logic [23:0] chunk;
  logic [5:0]  chunk_width;

  for (genvar j = 0; j < 8; j++) begin : gen_demap
    assign frame_bits[3*j+2] = cells[3*j+2];
    assign frame_bits[3*j+1] = cells[3*j+2] ^ cells[3*j+1];
    assign frame_bits[3*j] = cells[3*j+1] ^ cells[3*j];
  end

  assign flag = second_half ? frame_flag : frame_bits[1:0];

  always_comb begin
    case (flag)
      2'd0:    pattern = '0;
      2'd1:    pattern = PATTERN_1;
      2'd2:    pattern = PATTERN_2;
      default: pattern = PATTERN_3;
    endcase
  end

  assign chunk = second_half ? frame_bits ^ pattern[45:22] : {2'd0, frame_bits[23:2] ^ pattern[21:0]};
  assign chunk_width = second_half ? 6'd24 : 6'd22;

  // PACK
  logic [30:0] pending;                    // bits above pending_count are 0
  logic [4:0]  pending_count;
  logic [5:0]  total;
  logic [54:0] joined;
  logic        emit;
  logic [1:0]  word_count;

  assign total = {1'b0, pending_count} + chunk_width;
  assign joined = {24'd0, pending} | ({31'd0, chunk} << pending_count);
  assign emit = total[5];
  assign take = cells_valid & (!emit | (word_count != 2'd2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_half <= 1'b0;
      pending <= '0;
      pending_count <= '0;
    end else if (take) begin
      second_half <= !second_half;
      pending <= emit ? {8'd0, joined[54:32]} : joined[30:0];
      pending_count <= total[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (take & !second_half) begin
      frame_flag <= frame_bits[1:0];
    end
  end

  // OUTPUT BUFFER
  // Two words deep, so that the take decision needs only registered state
  // and rd_out_tready only steers the port register.
  logic [1:0]  head_control;               // {tuser, tlast}, reset so that no control output is unknown
  logic [31:0] head_data;
  logic        head_load_new;
  logic        head_load_spare;
  logic [33:0] spare_word;
  logic [33:0] new_word;
  logic        push;
  logic        pop;
  logic [3:0]  packets_finished;

  assign new_word = {cells_channel, cells_last, joined[31:0]};
  assign push = take & emit;
  assign pop = rd_out_tvalid & rd_out_tready;
  assign rd_out_tvalid = word_count != 2'd0;
  assign head_load_new = ((word_count == 2'd0) | ((word_count == 2'd1) & pop)) & push;
  assign head_load_spare = !((word_count == 2'd0) | ((word_count == 2'd1) & pop)) & pop;
  assign {rd_out_tuser, rd_out_tlast} = head_control;
  assign rd_out_tdata = head_data;
  assign rd_busy = packets_finished != packets_started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
      packets_finished <= '0;
      rd_done <= 1'b0;
    end else begin
      word_count <= word_count + 2'(push) - 2'(pop);
      rd_done <= pop & rd_out_tlast;
      if (pop & rd_out_tlast) begin
        packets_finished <= packets_finished + 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_control <= '0;
    end else if (head_load_new) begin
      head_control <= new_word[33:32];
    end else if (head_load_spare) begin
      head_control <= spare_word[33:32];
    end
  end

  always_ff @(posedge clk) begin
    if (head_load_new) begin
      head_data <= new_word[31:0];
    end else if (head_load_spare) begin
      head_data <= spare_word[31:0];
    end
    if (push & (word_count != 2'd0) & !((word_count == 2'd1) & pop)) begin
      spare_word <= new_word;
    end
  end

endmodule
