// Cuts the program stream into 46-bit frame payloads, stream bit 0 first.
module cmc_prg_unpack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        prg_enable,

  // PROGRAM STREAM
  input  logic [31:0] prg_in_tdata,
  input  logic        prg_in_tvalid,
  output logic        prg_in_tready,
  input  logic        prg_in_tlast,
  input  logic [11:0] prg_in_tuser,

  // FRAMES
  output logic        frame_valid,
  input  logic        frame_ready,
  output logic [45:0] frame_payload,
  output logic        frame_first,
  output logic        frame_last,
  output logic        frame_error,
  output logic        frame_channel,
  output logic        frame_vertical,
  output logic        frame_write_back,
  output logic [8:0]  frame_first_block,

  output logic        unpack_busy
);

  // INPUT REGISTER
  logic        in_valid;
  logic [31:0] in_data;
  logic        in_last;
  logic        in_first;
  logic [11:0] in_user;
  logic        in_packet;          // between a first beat and its tlast beat
  logic        in_space;           // input register free in this cycle

  // BIT ACCUMULATOR
  logic [75:0] accumulator;        // stream bits, oldest at bit 0
  logic [5:0]  fill_pairs;         // valid bits in units of two
  logic [4:0]  word_count;         // words of the current block taken
  logic [3:0]  frame_count;        // frames of the current block sent
  logic        filling;            // zero words complete a short block
  logic        closing;            // the packet's tlast word has been taken
  logic        short_packet;
  logic        next_first;

  // PACKET FIELDS
  logic        packet_channel;
  logic        packet_vertical;
  logic        packet_write_back;
  logic [8:0]  packet_first_block;

  logic        accept;
  logic        produce;
  logic [5:0]  remain_pairs;
  logic        word_present;
  logic        consume;
  logic        consume_input;
  logic [31:0] word;
  logic [75:0] word_placed;
  logic        in_valid_next;
  logic        in_packet_next;

  assign accept = prg_in_tvalid && prg_in_tready;

  // HANDSHAKE DECISIONS
  assign produce = (fill_pairs >= 6'd23) && (!frame_valid || frame_ready);
  assign remain_pairs = produce ? fill_pairs - 6'd23 : fill_pairs;
  assign word_present = filling || in_valid;
  assign consume = word_present && (remain_pairs <= 6'd22);
  assign consume_input = consume && !filling;
  assign word = filling ? 32'd0 : in_data;
  assign word_placed = {44'd0, word} << {remain_pairs, 1'b0};

  assign in_valid_next = accept || (in_valid && !consume_input);
  assign in_packet_next = accept ? !prg_in_tlast : in_packet;

  // INPUT PORT
  // prg_enable gates tready after the register, so clearing CTRL[0] closes
  // the port on the edge that writes it, before the APB access can complete.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_space <= 1'b0;
      in_valid <= 1'b0;
      in_packet <= 1'b0;
    end else begin
      in_space <= !in_valid_next;
      in_valid <= in_valid_next;
      in_packet <= in_packet_next;
    end
  end

  assign prg_in_tready = in_space && (prg_enable || in_packet);

  always_ff @(posedge clk) begin
    if (accept) begin
      in_data <= prg_in_tdata;
      in_last <= prg_in_tlast;
      in_first <= !in_packet;
      in_user <= prg_in_tuser;
    end
  end

  // ACCUMULATOR
  // Words are merged into the accumulator with an OR above the fill level, so it is cleared by reset to
  // keep every bit above that level at zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      fill_pairs <= '0;
    end else begin
      accumulator <= (produce ? {46'd0, accumulator[75:46]} : accumulator) | (consume ? word_placed : 76'd0);
      fill_pairs <= remain_pairs + (consume ? 6'd16 : 6'd0);
    end
  end

  // BLOCK POSITION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
      frame_count <= '0;
      filling <= 1'b0;
      closing <= 1'b0;
      short_packet <= 1'b0;
      next_first <= 1'b0;
    end else begin
      if (consume) begin
        word_count <= (word_count == 5'd22) ? 5'd0 : word_count + 5'd1;
      end

      if (produce) begin
        frame_count <= frame_count + 4'd1;
      end

      if (filling && consume && word_count == 5'd22) begin
        filling <= 1'b0;
      end else if (consume_input && in_last && word_count != 5'd22) begin
        filling <= 1'b1;
      end

      if (consume_input && in_last) begin
        closing <= 1'b1;
        short_packet <= (word_count != 5'd22);
      end else if (produce && closing && frame_count == 4'd15) begin
        closing <= 1'b0;
        short_packet <= 1'b0;
      end

      if (consume_input && in_first) begin
        next_first <= 1'b1;
      end else if (produce) begin
        next_first <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (consume_input && in_first) begin
      packet_channel <= in_user[0];
      packet_vertical <= in_user[1];
      packet_write_back <= in_user[2];
      packet_first_block <= in_user[11:3];
    end
  end

  // FRAME REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
    end else if (produce) begin
      frame_valid <= 1'b1;
    end else if (frame_ready) begin
      frame_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (produce) begin
      frame_payload <= accumulator[45:0];
      frame_first <= next_first;
      frame_last <= closing && (frame_count == 4'd15);
      frame_error <= short_packet;
      frame_channel <= packet_channel;
      frame_vertical <= packet_vertical;
      frame_write_back <= packet_write_back;
      frame_first_block <= packet_first_block;
    end
  end

  assign unpack_busy = in_valid || in_packet || (fill_pairs != 6'd0) || filling || frame_valid;

endmodule
