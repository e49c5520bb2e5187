// Input corner turn of the read path and the group sequencer of the lanes.
module cmc_ct_in #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 rd_enable,

  // BINS IN
  input  logic [31:0]          bin_in_tdata,
  input  logic                 bin_in_tvalid,
  output logic                 bin_in_tready,
  input  logic                 bin_in_tlast,
  input  logic                 bin_in_tuser,
  output logic                 rd_error,
  output logic [3:0]           packets_started,

  // LOOKUP STAGE
  output logic [4*LANES-1:0]   lane_bin,
  output logic [LANES-1:0]     lane_padding,
  output logic [LANES-1:0]     lookup_enable,

  // ADD-COMPARE-SELECT STAGE
  output logic [LANES-1:0]     acs_enable,
  output logic [LANES-1:0]     acs_first,       // one copy per lane
  output logic                 acs_decision_push,
  output logic                 acs_level_push,
  output logic                 acs_bank,

  // TRACEBACK
  output logic [LANES-1:0]     tb_enable,
  output logic                 tb_start,
  output logic                 tb_decision_pop,
  output logic                 tb_level_pop,
  output logic                 tb_bank,

  // OUTPUT CORNER TURN
  input  logic [1:0]           output_free,
  output logic                 output_bank,
  output logic                 output_commit,
  output logic [4:0]           output_rows,
  output logic                 output_last,
  output logic                 output_channel
);

  // A bank row holds one beat. Group rows 0 and 1 repeat the last two rows of
  // the group before, and the rows from 1 to CORE_ROWS are the lanes' cores.
  localparam int ROWS = 5 * LANES + 2;
  localparam int CORE_ROWS = 5 * LANES;
  localparam logic [4:0] FIRST_OVERLAP_ROW = 5'(ROWS - 2);
  localparam logic [4:0] LAST_ROW = 5'(ROWS - 1);

  // INPUT BUFFER
  logic [33:0] buffer_entry [2];           // {tuser, tlast, tdata}
  logic        buffer_write_pointer;
  logic        buffer_read_pointer;
  logic [1:0]  buffer_count;
  logic [1:0]  buffer_count_next;
  logic        buffer_ready;
  logic        port_in_packet;
  logic        port_push;
  logic        buffer_pop;

  assign bin_in_tready = buffer_ready & (port_in_packet | rd_enable);
  assign port_push = bin_in_tvalid & bin_in_tready;
  assign buffer_count_next = buffer_count + 2'(port_push) - 2'(buffer_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_ready <= 1'b0;
      buffer_count <= '0;
      buffer_write_pointer <= 1'b0;
      buffer_read_pointer <= 1'b0;
      port_in_packet <= 1'b0;
      packets_started <= '0;
    end else begin
      buffer_ready <= buffer_count_next != 2'd2;
      buffer_count <= buffer_count_next;
      if (port_push) begin
        buffer_write_pointer <= !buffer_write_pointer;
        port_in_packet <= !bin_in_tlast;
      end
      if (port_push & !port_in_packet) begin
        packets_started <= packets_started + 4'd1;
      end
      if (buffer_pop) begin
        buffer_read_pointer <= !buffer_read_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_push) begin
      buffer_entry[buffer_write_pointer] <= {bin_in_tuser, bin_in_tlast, bin_in_tdata};
    end
  end

  // WRITER
  logic [31:0]      head_data;
  logic             head_last;
  logic             head_user;
  logic             write_bank;
  logic             other_bank;
  logic [4:0]       write_row;
  logic [4:0]       block_beat;
  logic             padding_beats;         // completing a short last block
  logic             close_pending;         // group after an overlap row still to close
  logic             packet_channel;
  logic             beat_channel;
  logic             beat_present;
  logic             beat_real;
  logic             beat_write;
  logic             overlap_row;
  logic             main_free;
  logic             overlap_free;
  logic             block_end;
  logic             length_error;
  logic             packet_end;
  logic             last_group_end;
  logic             group_done;
  logic             close_write;
  logic [1:0]       main_write;
  logic [1:0]       overlap_write;

  // Bank state, set by the writer and released by the sequencer
  logic [1:0]       bank_full;
  logic [1:0]       bank_reading;
  logic [1:0]       bank_first;
  logic [4:0]       bank_limit [2];        // rows from 0 that are not past the packet
  logic [4:0]       bank_rows [2];         // core rows to send
  logic [1:0]       bank_last;
  logic [1:0]       bank_channel;

  logic [5:0]       step;

  assign {head_user, head_last, head_data} = buffer_entry[buffer_read_pointer];
  assign other_bank = !write_bank;
  assign beat_real = !padding_beats;
  assign beat_present = !close_pending & (padding_beats | (buffer_count != 2'd0));
  assign overlap_row = write_row >= FIRST_OVERLAP_ROW;
  assign main_free = !bank_full[write_bank] & !bank_reading[write_bank];

  // Lane 0 reads the overlap rows of a bank in its steps 0 to 15, so the next
  // group's copies may go into the bank under read from step 16 on.
  assign overlap_free = !bank_full[other_bank] & (!bank_reading[other_bank] | (step >= 6'd16));

  assign beat_write = beat_present & main_free & (!overlap_row | overlap_free);
  assign buffer_pop = beat_write & beat_real;
  assign block_end = block_beat == 5'd31;
  assign length_error = buffer_pop & head_last & !block_end;
  assign packet_end = beat_write & block_end & (padding_beats | head_last);
  assign last_group_end = packet_end & (write_row != LAST_ROW);
  assign group_done = beat_write & (packet_end | (write_row == LAST_ROW));
  assign close_write = close_pending & main_free;
  assign beat_channel = (write_row == 5'd1) ? head_user : packet_channel;

  for (genvar b = 0; b < 2; b++) begin : gen_write
    assign main_write[b] = beat_write & (write_bank == 1'(b));
    assign overlap_write[b] = beat_write & overlap_row & (other_bank == 1'(b));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      write_row <= 5'd1;
      block_beat <= '0;
      padding_beats <= 1'b0;
      close_pending <= 1'b0;
      packet_channel <= 1'b0;
      rd_error <= 1'b0;
    end else begin
      rd_error <= length_error;
      if (beat_write) begin
        block_beat <= block_beat + 5'd1;
        if (length_error) begin
          padding_beats <= 1'b1;
        end
        if (packet_end) begin
          padding_beats <= 1'b0;
        end
        if (buffer_pop & (write_row == 5'd1)) begin
          packet_channel <= head_user;
        end
        if (packet_end & (write_row == LAST_ROW)) begin
          close_pending <= 1'b1;
        end
        if (group_done) begin
          write_bank <= other_bank;
          write_row <= packet_end ? 5'd1 : 5'd2;
        end else begin
          write_row <= write_row + 5'd1;
        end
      end
      if (close_write) begin
        close_pending <= 1'b0;
        write_bank <= other_bank;
      end
    end
  end

  // A packet that ends in an overlap row has a last group of one core row,
  // which is closed once its bank is free.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (main_write[b]) begin
        if (write_row == 5'd1) begin
          bank_first[b] <= 1'b1;
          bank_limit[b] <= 5'd2;
        end else if (beat_real) begin
          bank_limit[b] <= write_row + 5'd1;
        end
      end
      if (overlap_write[b]) begin
        if (write_row == FIRST_OVERLAP_ROW) begin
          bank_first[b] <= 1'b0;
          bank_limit[b] <= {4'd0, beat_real};
        end else if (beat_real) begin
          bank_limit[b] <= 5'd2;
        end
      end
      if (main_write[b] & group_done) begin
        bank_rows[b] <= last_group_end ? write_row : 5'(CORE_ROWS);
        bank_last[b] <= last_group_end;
        bank_channel[b] <= beat_channel;
      end
      if (close_write & (write_bank == 1'(b))) begin
        bank_rows[b] <= 5'd1;
        bank_last[b] <= 1'b1;
        bank_channel[b] <= packet_channel;
      end
    end
  end

  // BANKS
  logic [31:0] bank_data [2][ROWS];

  for (genvar b = 0; b < 2; b++) begin : gen_bank
    for (genvar r = 0; r < ROWS; r++) begin : gen_row
      logic        row_write;
      logic        row_clk;
      logic [31:0] row_cells;

      if (r < 2) begin : gen_overlap
        assign row_write = buffer_pop & ((main_write[b] & (write_row == 5'(r)))
                                       | (overlap_write[b] & (write_row == 5'(r + ROWS - 2))));
      end else begin : gen_core
        assign row_write = buffer_pop & main_write[b] & (write_row == 5'(r));
      end

      cmc_clock_gate u_gate (
        .clk         (clk),
        .enable      (row_write),
        .test_enable (test_enable),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk) begin
        row_cells <= head_data;
      end

      assign bank_data[b][r] = row_cells;
    end
  end

  // SEQUENCER
  // Every slot is 56 steps. The lanes read one bank, finish the last two
  // steps of the group before and trace it back, all in the same slot.
  logic                 running;
  logic                 slot_end;
  logic                 slot_start;
  logic                 group_ready;
  logic                 slot_bank;
  logic                 read_bank;
  logic                 current_bank;
  logic                 next_output_bank;
  logic [LANES-1:0]     ready_lanes;

  logic                 group_valid;
  logic                 group_first;
  logic [4:0]           group_limit;
  logic [4:0]           group_rows;
  logic                 group_last;
  logic                 group_channel;
  logic [LANES-1:0]     group_lanes;

  logic                 tail_valid;
  logic [LANES-1:0]     tail_lanes;
  logic [4:0]           tail_rows;
  logic                 tail_last;
  logic                 tail_channel;
  logic                 tail_output_bank;

  assign slot_end = running & (step == 6'd55);
  assign group_ready = bank_full[read_bank];
  assign slot_start = (slot_end | !running)
                    & (group_ready | group_valid)
                    & (!group_valid | output_free[next_output_bank]);

  for (genvar b = 0; b < 2; b++) begin : gen_reading
    assign bank_reading[b] = running & group_valid & (current_bank == 1'(b));
  end

  for (genvar k = 0; k < LANES; k++) begin : gen_ready_lane
    assign ready_lanes[k] = !bank_last[read_bank] | (bank_rows[read_bank] >= 5'(5 * k + 1));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
      slot_bank <= 1'b0;
      read_bank <= 1'b0;
      current_bank <= 1'b0;
      next_output_bank <= 1'b0;
      group_valid <= 1'b0;
      tail_valid <= 1'b0;
      tail_output_bank <= 1'b0;
      bank_full <= '0;
    end else begin
      if (slot_start) begin
        running <= 1'b1;
        step <= '0;
        slot_bank <= !slot_bank;
        tail_valid <= group_valid;
        tail_output_bank <= next_output_bank;
        group_valid <= group_ready;
        if (group_valid) begin
          next_output_bank <= !next_output_bank;
        end
        if (group_ready) begin
          current_bank <= read_bank;
          read_bank <= !read_bank;
        end
      end else if (slot_end) begin
        running <= 1'b0;
        step <= '0;
      end else if (running) begin
        step <= step + 6'd1;
      end

      for (int b = 0; b < 2; b++) begin
        if (slot_start & group_ready & (read_bank == 1'(b))) begin
          bank_full[b] <= 1'b0;
        end
        if ((main_write[b] & group_done) | (close_write & (write_bank == 1'(b)))) begin
          bank_full[b] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
      tail_lanes <= group_lanes;
      tail_rows <= group_rows;
      tail_last <= group_last;
      tail_channel <= group_channel;
    end
    if (slot_start & group_ready) begin
      group_first <= bank_first[read_bank];
      group_limit <= bank_limit[read_bank];
      group_rows <= bank_rows[read_bank];
      group_last <= bank_last[read_bank];
      group_channel <= bank_channel[read_bank];
      group_lanes <= ready_lanes;
    end
  end

  // READ STAGE
  // Every row picks the cell of the current step, and each lane picks one of
  // the seven rows of its own window.
  logic [3:0]       row_cell [ROWS];
  logic [3:0]       bin_next [LANES];
  logic [LANES-1:0] padding_next;
  logic             read_clk;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      logic [31:0] read_row;
      read_row = current_bank ? bank_data[1][r] : bank_data[0][r];
      row_cell[r] = read_row[4*step[2:0] +: 4];
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : gen_window
    logic [3:0] window [8];
    logic [4:0] row;

    for (genvar i = 0; i < 7; i++) begin : gen_window_row
      assign window[i] = row_cell[5*k+i];
    end
    assign window[7] = '0;
    assign bin_next[k] = window[step[5:3]];
    assign row = 5'(5 * k) + {2'd0, step[5:3]};
    assign padding_next[k] = (group_first & (row == 5'd0)) | (row >= group_limit);
  end

  cmc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (running),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    for (int k = 0; k < LANES; k++) begin
      lane_bin[4*k +: 4] <= bin_next[k];
    end
    lane_padding <= padding_next;
  end

  // STAGE CONTROL
  logic [LANES-1:0] lookup_valid;
  logic             lookup_first;
  logic             lookup_decision_push;
  logic             lookup_level_push;
  logic             lookup_bank;
  logic [LANES-1:0] acs_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= '0;
      lookup_first <= 1'b0;
      lookup_decision_push <= 1'b0;
      lookup_level_push <= 1'b0;
      lookup_bank <= 1'b0;
      acs_valid <= '0;
      acs_first <= '0;
      acs_decision_push <= 1'b0;
      acs_level_push <= 1'b0;
      acs_bank <= 1'b0;
    end else if (running) begin
      lookup_valid <= group_valid ? group_lanes : '0;
      lookup_first <= step == 6'd0;
      lookup_decision_push <= step >= 6'd9;
      lookup_level_push <= (step >= 6'd8) & (step <= 6'd47);
      lookup_bank <= slot_bank;
      acs_valid <= lookup_valid;
      // One copy per lane, qualified by its own valid bit so that synthesis
      // keeps them apart. A shared flop reached the 160 metric selects
      // through a buffer tree that took 1.35 ns ahead of the recursion.
      acs_first <= {LANES{lookup_first}} & lookup_valid;
      acs_decision_push <= lookup_decision_push;
      acs_level_push <= lookup_level_push;
      acs_bank <= lookup_bank;
    end
  end

  assign lookup_enable = running ? lookup_valid : '0;
  assign acs_enable = running ? acs_valid : '0;

  // TRACEBACK CONTROL
  logic tail_active;

  assign tail_active = running & tail_valid;
  assign tb_enable = tail_active ? tail_lanes : '0;
  assign tb_start = tail_active & (step == 6'd2);
  assign tb_decision_pop = tail_active & (step >= 6'd3) & (step <= 6'd49);
  assign tb_level_pop = tail_active & (step >= 6'd11) & (step <= 6'd50);
  assign tb_bank = !slot_bank;

  assign output_bank = tail_output_bank;
  assign output_commit = tail_active & (step == 6'd50);
  assign output_rows = tail_rows;
  assign output_last = tail_last;
  assign output_channel = tail_channel;

endmodule
