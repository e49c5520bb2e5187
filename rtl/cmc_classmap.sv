// Class map of one wordline in eight SRAMs, with its tag and per-block valid and pending bits.
module cmc_classmap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // PACKET
  input  logic        packet_start,
  input  logic        packet_channel,
  input  logic        packet_vertical,
  input  logic        packet_write_back,
  input  logic [8:0]  packet_first_block,
  output logic        map_busy,

  // CELLS FOR SCORING
  output logic        map_valid,
  output logic [31:0] map_cells,
  input  logic        map_take,
  input  logic        take_last,
  input  logic        take_error,

  // CELLS FOR WRITE-BACK
  input  logic        class_valid,
  input  logic [31:0] class_cells,
  input  logic        class_last,
  output logic        class_ready,

  // STATUS
  output logic        prg_error,
  output logic        map_channel
);

  // ACCESS SLOTS
  logic [1:0]   slot;                // reads in slot 0, writes in slot 2

  // PACKET STATE
  logic         reading;
  logic         vertical;
  logic         channel;
  logic         write_back;
  logic         packet_error;
  logic         packet_end;

  // MAP TAG AND BLOCK STATE
  logic [511:0] block_valid;
  logic [511:0] block_pending;
  logic         tag_clear;
  logic         first_write;
  logic [7:0]   row_low;
  logic [7:0]   row_middle;
  logic [7:0]   row_high;
  logic [511:0] first_write_mask;
  logic         state_clk;

  // READ AHEAD
  logic [8:0]   next_block;
  logic [2:0]   next_sram;
  logic         block_apply;         // vertical term of the block being read
  logic         apply_now;
  logic         apply;
  logic         request;
  logic         fetch_busy;
  logic         fetch_zero;          // the block is not read, its cells count as other
  logic         fetch_issued;
  logic [2:0]   fetch_flight;
  logic         fetch_landed;
  logic [8:0]   fetch_block;
  logic [2:0]   fetch_sram;
  logic         read_issue;
  logic         move;
  logic         central_pop;
  logic         central_valid;
  logic         central_upper;
  logic [63:0]  central;
  logic         central_clk;

  // WRITE-BACK
  logic         class_upper;
  logic         class_accept;
  logic         last_received;
  logic [31:0]  lower_cells;
  logic [63:0]  write_data;
  logic         write_pending;
  logic [8:0]   write_block;
  logic [2:0]   write_sram;
  logic         write_issue;
  logic         class_clk;

  // SRAM ACCESS
  logic         access;
  logic [8:0]   access_row;
  logic [2:0]   access_sram;
  logic [3:0]   pair_access;
  logic [8:0]   pair_address [4];
  logic [63:0]  pair_data [4];
  logic         pair_write [4];
  logic         pair_read [4];
  logic [1:0]   pair_menable [4];
  logic [63:0]  capture [4];
  logic [63:0]  sram_read_data [8];

  // SLOTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  // PACKET CONTROL
  assign packet_end = map_busy && last_received && !write_pending && (fetch_flight == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_busy <= 1'b0;
      reading <= 1'b0;
      vertical <= 1'b0;
      channel <= 1'b0;
      write_back <= 1'b0;
      packet_error <= 1'b0;
      prg_error <= 1'b0;
    end else begin
      if (packet_start) begin
        map_busy <= 1'b1;
        reading <= 1'b1;
        vertical <= packet_vertical;
        channel <= packet_channel;
        write_back <= packet_write_back;
        packet_error <= 1'b0;
      end else begin
        if (packet_end) begin
          map_busy <= 1'b0;
        end

        if (map_take && take_last) begin
          reading <= 1'b0;
          packet_error <= take_error;
        end
      end

      prg_error <= packet_end && packet_error;
    end
  end

  // TAG AND BLOCK STATE
  // A write-back packet of the other channel clears every valid bit at its start. The first write to a
  // block moves it from valid to pending, and the pending blocks become valid only at a clean end.
  assign tag_clear = packet_start && packet_write_back && (packet_channel != map_channel);
  assign first_write = write_issue && (write_sram == 3'd0);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      row_low[i] = first_write && (write_block[2:0] == 3'(i));
      row_middle[i] = (write_block[5:3] == 3'(i));
      row_high[i] = (write_block[8:6] == 3'(i));
    end
    for (int b = 0; b < 512; b++) begin
      first_write_mask[b] = row_high[b / 64] && row_middle[(b / 8) % 8] && row_low[b % 8];
    end
  end

  // The gate is also open while rst_n is low. Simulators model the
  // asynchronous clear by its edge, and a reset held from power-up has none,
  // so these flops must see clock edges during the reset to start cleared.
  cmc_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (tag_clear || first_write || packet_end || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_valid <= '0;
      block_pending <= '0;
    end else begin
      if (tag_clear) begin
        block_valid <= '0;
      end else begin
        block_valid <= (block_valid & ~first_write_mask) | ((packet_end && !packet_error) ? block_pending : '0);
      end
      block_pending <= packet_end ? '0 : (block_pending | first_write_mask);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_channel <= 1'b0;
    end else if (tag_clear) begin
      map_channel <= packet_channel;
    end
  end

  // READ AHEAD
  // Words are fetched in order, one at a time, with the capture register of the pair as the second
  // buffer behind the central word. The vertical term of a block is fixed when its first word is
  // requested, before the packet itself can write the block.
  assign apply_now = vertical && (map_channel == channel) && block_valid[next_block];
  assign apply = (next_sram == 3'd0) ? apply_now : block_apply;
  assign central_pop = map_take && central_upper;
  assign move = fetch_busy && (fetch_zero || fetch_landed) && (!central_valid || central_pop);
  assign request = reading && (!fetch_busy || move);
  assign read_issue = reading && fetch_busy && !fetch_zero && !fetch_issued && (slot == 2'd0);

  always_ff @(posedge clk) begin
    if (packet_start) begin
      next_block <= packet_first_block;
      next_sram <= 3'd0;
    end else if (request) begin
      next_sram <= next_sram + 3'd1;
      if (next_sram == 3'd7) begin
        next_block <= next_block + 9'd1;
      end
    end

    if (request) begin
      fetch_block <= next_block;
      fetch_sram <= next_sram;
      fetch_zero <= !apply;
      if (next_sram == 3'd0) begin
        block_apply <= apply_now;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_busy <= 1'b0;
      fetch_issued <= 1'b0;
      fetch_flight <= '0;
      fetch_landed <= 1'b0;
      central_valid <= 1'b0;
      central_upper <= 1'b0;
    end else begin
      fetch_flight <= {fetch_flight[1:0], read_issue};

      if (packet_end) begin
        fetch_busy <= 1'b0;
      end else if (request) begin
        fetch_busy <= 1'b1;
      end else if (move) begin
        fetch_busy <= 1'b0;
      end

      if (request) begin
        fetch_issued <= 1'b0;
      end else if (read_issue) begin
        fetch_issued <= 1'b1;
      end

      if (request) begin
        fetch_landed <= 1'b0;
      end else if (fetch_flight[2]) begin
        fetch_landed <= 1'b1;
      end

      if (packet_end) begin
        central_valid <= 1'b0;
      end else if (move) begin
        central_valid <= 1'b1;
      end else if (central_pop) begin
        central_valid <= 1'b0;
      end

      if (packet_end) begin
        central_upper <= 1'b0;
      end else if (map_take) begin
        central_upper <= !central_upper;
      end
    end
  end

  cmc_clock_gate u_central_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (test_enable),
    .gated_clk   (central_clk)
  );

  always_ff @(posedge central_clk) begin
    central <= fetch_zero ? 64'd0 : capture[fetch_sram[2:1]];
  end

  assign map_valid = central_valid;
  assign map_cells = central_upper ? central[63:32] : central[31:0];

  // WRITE-BACK
  // Two frames make one word. The lower half waits in its own register, so the next word can
  // assemble while the previous one waits for its write slot.
  assign class_ready = !(class_upper && write_pending);
  assign class_accept = class_valid && class_ready;
  assign write_issue = write_pending && (slot == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_upper <= 1'b0;
      last_received <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      if (class_accept) begin
        class_upper <= !class_upper;
      end

      if (packet_start) begin
        last_received <= 1'b0;
      end else if (class_accept && class_last) begin
        last_received <= 1'b1;
      end

      if (class_accept && class_upper) begin
        write_pending <= write_back;
      end else if (write_issue) begin
        write_pending <= 1'b0;
      end
    end
  end

  cmc_clock_gate u_class_gate (
    .clk         (clk),
    .enable      (class_accept),
    .test_enable (test_enable),
    .gated_clk   (class_clk)
  );

  always_ff @(posedge class_clk) begin
    if (class_upper) begin
      write_data <= {class_cells, lower_cells};
    end else begin
      lower_cells <= class_cells;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_start) begin
      write_block <= packet_first_block;
      write_sram <= 3'd0;
    end else if (write_issue) begin
      write_sram <= write_sram + 3'd1;
      if (write_sram == 3'd7) begin
        write_block <= write_block + 9'd1;
      end
    end
  end

  // SRAM ACCESS
  assign access = read_issue || write_issue;
  assign access_row = read_issue ? fetch_block : write_block;
  assign access_sram = read_issue ? fetch_sram : write_sram;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      pair_access[q] = access && (access_sram[2:1] == 2'(q));
    end
  end

  // PIN CHANNEL PAIRS
  // Each pair of SRAMs shares one registered driver set and one capture register. Read data is taken
  // two cycles after the access, which the constraints state as a multicycle path. It holds because
  // reads are issued in slot 0 and writes in slot 2, so no access follows a read in the next cycle.
  for (genvar q = 0; q < 4; q++) begin : gen_pair
    logic        driver_clk;
    logic        capture_clk;
    logic [8:0]  driver_address;
    logic [63:0] driver_data;
    logic        driver_write;
    logic        driver_read;
    logic [1:0]  driver_menable;
    logic        read_accessed;      // the macro took a read at the last edge
    logic        read_arriving;      // its data is captured at the next edge
    logic        accessed_upper;
    logic        arriving_upper;
    logic [63:0] capture_data;

    cmc_clock_gate u_driver_gate (
      .clk         (clk),
      .enable      (pair_access[q]),
      .test_enable (test_enable),
      .gated_clk   (driver_clk)
    );

    always_ff @(posedge driver_clk) begin
      driver_address <= access_row;
      driver_data <= write_data;
      driver_write <= write_issue;
      driver_read <= read_issue;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        driver_menable <= 2'b00;
        read_accessed <= 1'b0;
        read_arriving <= 1'b0;
      end else begin
        driver_menable[0] <= pair_access[q] && !access_sram[0];
        driver_menable[1] <= pair_access[q] && access_sram[0];
        read_accessed <= (driver_menable != 2'b00) && driver_read;
        read_arriving <= read_accessed;
      end
    end

    always_ff @(posedge clk) begin
      accessed_upper <= driver_menable[1];
      arriving_upper <= accessed_upper;
    end

    cmc_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_arriving),
      .test_enable (test_enable),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_data <= arriving_upper ? sram_read_data[2*q+1] : sram_read_data[2*q];
    end

    assign pair_address[q] = driver_address;
    assign pair_data[q] = driver_data;
    assign pair_write[q] = driver_write;
    assign pair_read[q] = driver_read;
    assign pair_menable[q] = driver_menable;
    assign capture[q] = capture_data;
  end

  // SRAMS
  for (genvar k = 0; k < 8; k++) begin : gen_sram
    cmc_sram u_sram (
      .clk          (clk),
      .menable      (pair_menable[k/2][k%2]),
      .write_enable (pair_write[k/2]),
      .read_enable  (pair_read[k/2]),
      .address      (pair_address[k/2]),
      .write_data   (pair_data[k/2]),
      .read_data    (sram_read_data[k])
    );
  end

endmodule
