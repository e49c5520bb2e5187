// Holds the undecided payloads and sends the chosen frames as level beats and class-map cells.
module cmc_enc_emit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // PACKET START
  input  logic        packet_start,
  input  logic        packet_channel,

  // PAYLOAD STORE
  input  logic        store_push,
  input  logic [45:0] store_payload,
  output logic        store_ready,

  // DECISIONS
  input  logic        decision_valid,
  input  logic [1:0]  decision_candidate,
  input  logic        decision_last,

  // CLASS-MAP CELLS
  output logic        class_valid,
  output logic [31:0] class_cells,
  output logic        class_last,
  input  logic        class_ready,

  // LEVELS OUT
  output logic [23:0] lvl_out_tdata,
  output logic        lvl_out_tvalid,
  input  logic        lvl_out_tready,
  output logic        lvl_out_tlast,
  output logic [0:0]  lvl_out_tuser,

  // STATUS
  input  logic        unpack_busy,
  input  logic        map_busy,
  output logic        prg_busy,
  output logic        prg_done
);

  // A frame stays 33 cycles from its push to its first beat, so ten entries are the least that let
  // the scorer start a frame every four cycles.
  localparam int DEPTH = 10;

  localparam logic [45:0] PATTERN_ONE   = 46'h2AAA_AAAA_AAAA;
  localparam logic [45:0] PATTERN_TWO   = 46'h1C71_C71C_71C7;
  localparam logic [45:0] PATTERN_THREE = 46'h36DB_6DB6_DB6D;

  // PAYLOAD STORE
  logic [45:0] payload [DEPTH];
  logic [1:0]  choice [DEPTH];
  logic        last_frame [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  decide_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  stored;               // pushed and not yet sent
  logic [3:0]  decided;              // decided and not yet sent
  logic        channel;

  // CHOSEN FRAME
  logic [45:0] pattern;
  logic [47:0] frame_word;
  logic [47:0] levels;
  logic        pop;

  // BEAT PRODUCER
  logic        beat_gap;             // one idle cycle after every beat
  logic        beat_slot;
  logic        send_upper;
  logic        beat_push;
  logic [23:0] beat_data;
  logic        beat_last;
  logic        beat_user;
  logic        upper_valid;
  logic [23:0] upper_data;
  logic        upper_last;
  logic        upper_user;

  // OUTPUT STAGE
  logic        spare_valid;
  logic [23:0] spare_data;
  logic        spare_last;
  logic        spare_user;
  logic        output_free;

  // STORE ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic        entry_clk;
    logic [45:0] entry_payload;

    cmc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (store_push && (write_pointer == 4'(i))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_payload <= store_payload;
    end

    assign payload[i] = entry_payload;
  end

  always_ff @(posedge clk) begin
    if (decision_valid) begin
      choice[decide_pointer] <= decision_candidate;
      last_frame[decide_pointer] <= decision_last;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_start) begin
      channel <= packet_channel;
    end
  end

  // STORE POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      decide_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      decided <= '0;
    end else begin
      if (store_push) begin
        write_pointer <= (write_pointer == 4'(DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      end

      if (decision_valid) begin
        decide_pointer <= (decide_pointer == 4'(DEPTH - 1)) ? 4'd0 : decide_pointer + 4'd1;
      end

      if (pop) begin
        read_pointer <= (read_pointer == 4'(DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
      end

      stored <= stored + {3'd0, store_push} - {3'd0, pop};
      decided <= decided + {3'd0, decision_valid} - {3'd0, pop};
    end
  end

  assign store_ready = (stored != 4'(DEPTH));

  // CHOSEN FRAME
  always_comb begin
    case (choice[read_pointer])
      2'd1:    pattern = PATTERN_ONE;
      2'd2:    pattern = PATTERN_TWO;
      2'd3:    pattern = PATTERN_THREE;
      default: pattern = '0;
    endcase
  end

  assign frame_word = {payload[read_pointer] ^ pattern, choice[read_pointer]};

  // GRAY MAP AND CLASSES
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      levels[3*i+2] = frame_word[3*i+2];
      levels[3*i+1] = frame_word[3*i+2] ^ frame_word[3*i+1];
      levels[3*i] = frame_word[3*i+2] ^ frame_word[3*i+1] ^ frame_word[3*i];
      class_cells[2*i+1] = (frame_word[3*i +: 3] == 3'b100);
      class_cells[2*i] = (frame_word[3*i +: 3] == 3'b000);
    end
  end

  assign class_valid = pop;
  assign class_last = last_frame[read_pointer];

  // BEAT PRODUCER
  // Beats leave at most every second cycle, which matches the one frame in four cycles of the trellis
  // and keeps lvl_out_tvalid on a steady every-other-cycle pattern.
  assign beat_slot = !spare_valid && !beat_gap;
  assign send_upper = beat_slot && upper_valid;
  assign pop = beat_slot && !upper_valid && (decided != 4'd0) && class_ready;
  assign beat_push = send_upper || pop;
  assign beat_data = send_upper ? upper_data : levels[23:0];
  assign beat_last = send_upper && upper_last;
  assign beat_user = send_upper ? upper_user : channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_gap <= 1'b0;
      upper_valid <= 1'b0;
    end else begin
      beat_gap <= beat_push;
      if (pop) begin
        upper_valid <= 1'b1;
      end else if (send_upper) begin
        upper_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      upper_data <= levels[47:24];
      upper_last <= last_frame[read_pointer];
      upper_user <= channel;
    end
  end

  // OUTPUT STAGE
  // The port register and a spare register form a skid buffer, so lvl_out_tready only reaches the
  // registers next to the pins.
  assign output_free = !lvl_out_tvalid || lvl_out_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lvl_out_tvalid <= 1'b0;
      lvl_out_tdata <= '0;
      lvl_out_tlast <= 1'b0;
      lvl_out_tuser <= '0;
      spare_valid <= 1'b0;
      prg_done <= 1'b0;
    end else begin
      if (output_free) begin
        lvl_out_tvalid <= spare_valid || beat_push;
        spare_valid <= 1'b0;
      end else if (beat_push) begin
        spare_valid <= 1'b1;
      end

      if (output_free && (spare_valid || beat_push)) begin
        lvl_out_tdata <= spare_valid ? spare_data : beat_data;
        lvl_out_tlast <= spare_valid ? spare_last : beat_last;
        lvl_out_tuser <= spare_valid ? spare_user : beat_user;
      end

      prg_done <= lvl_out_tvalid && lvl_out_tready && lvl_out_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (!output_free && beat_push) begin
      spare_data <= beat_data;
      spare_last <= beat_last;
      spare_user <= beat_user;
    end
  end

  assign prg_busy = unpack_busy || map_busy || (stored != 4'd0) || upper_valid || lvl_out_tvalid || spare_valid;

endmodule
