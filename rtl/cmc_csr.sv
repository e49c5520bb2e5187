// Control, status and detector tables on clk, answering the APB crossing.
module cmc_csr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // CROSSING FROM APB
  input  logic         request,
  input  logic [9:0]   request_address,
  input  logic         request_write,
  input  logic [31:0]  request_wdata,
  output logic         acknowledge,
  output logic [31:0]  response_rdata,
  output logic         response_error,

  // PATH CONTROL
  output logic         prg_enable,
  output logic         rd_enable,
  output logic [639:0] bm_table,
  output logic [79:0]  trans_table,

  // PATH STATUS
  input  logic         prg_busy,
  input  logic         rd_busy,
  input  logic         prg_error,
  input  logic         rd_error,
  input  logic         prg_done,
  input  logic         rd_done,
  input  logic         map_channel
);

  localparam logic [9:0] CTRL_ADDRESS = 10'h000;
  localparam logic [9:0] STATUS_ADDRESS = 10'h001;
  localparam logic [9:0] ERROR_ADDRESS = 10'h002;
  localparam logic [9:0] PRG_COUNT_ADDRESS = 10'h004;
  localparam logic [9:0] RD_COUNT_ADDRESS = 10'h005;
  localparam logic [2:0] BM_PAGE = 3'b010;       // 0x400 to 0x5FC
  localparam logic [5:0] TRANS_PAGE = 6'b011000; // 0x600 to 0x63C

  function automatic logic [4:0] bm_default(int bin, int level);
    int distance;
    distance = 2 * level - bin;
    if (distance < 0) begin
      distance = -distance;
    end
    return (2 * distance > 31) ? 5'd31 : 5'(2 * distance);
  endfunction

  function automatic logic [4:0] trans_default(int from_group, int to_group);
    return (from_group + to_group == 3 && (from_group == 0 || to_group == 0)) ? 5'd1 : 5'd0;
  endfunction

  logic        request_sync;
  logic        capture;
  logic        access_pending;
  logic [9:0]  access_address;
  logic        access_write;
  logic [4:0]  access_wdata;     // widest writable field
  logic        bm_select;
  logic        trans_select;
  logic        register_write;
  logic        table_write;
  logic        table_refused;
  logic [1:0]  control;
  logic [1:0]  error_flags;
  logic [1:0]  error_clear;
  logic [15:0] prg_count;
  logic [15:0] rd_count;
  logic [31:0] read_data;

  // HANDSHAKE
  cmc_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign capture = request_sync & !acknowledge & !access_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access_pending <= capture;
      if (access_pending) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Take the held fields one cycle after the synchronized request, so every
  // crossing path ends on these flops and the access itself is single-clock.
  always_ff @(posedge clk) begin
    if (capture) begin
      access_address <= request_address;
      access_write <= request_write;
      access_wdata <= request_wdata[4:0];
    end
  end

  // DECODE
  assign bm_select = access_address[9:7] == BM_PAGE;
  assign trans_select = access_address[9:4] == TRANS_PAGE;
  assign register_write = access_pending & access_write;
  assign table_refused = (bm_select | trans_select) & rd_busy;
  assign table_write = register_write & !rd_busy;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= '0;
    end else if (register_write & (access_address == CTRL_ADDRESS)) begin
      control <= access_wdata[1:0];
    end
  end

  assign prg_enable = control[0];
  assign rd_enable = control[1];

  // ERROR FLAGS
  assign error_clear = (register_write & (access_address == ERROR_ADDRESS)) ? access_wdata[1:0] : 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_flags <= '0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | {rd_error, prg_error};
    end
  end

  // PACKET COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prg_count <= '0;
    end else if (prg_done) begin
      prg_count <= prg_count + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_count <= '0;
    end else if (rd_done) begin
      rd_count <= rd_count + 16'd1;
    end
  end

  // BRANCH METRIC TABLE
  // Each 5-bit entry has its own clock gate, which is smaller than an enable
  // multiplexer per bit and stops the clock of all 720 table flops when idle.
  // The gates are also open while rst_n is low. Simulators model the
  // asynchronous clear by its edge, and a reset held from power-up has none,
  // so the entries must see clock edges during the reset to take their
  // reset values.
  for (genvar entry = 0; entry < 128; entry++) begin : gen_bm_entry
    logic       entry_clk;
    logic [4:0] entry_value;

    cmc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((table_write & bm_select & (access_address[6:0] == 7'(entry))) | !rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_value <= bm_default(entry / 8, entry % 8);
      end else begin
        entry_value <= access_wdata;
      end
    end

    assign bm_table[5*entry +: 5] = entry_value;
  end

  // TRANSITION TABLE
  for (genvar entry = 0; entry < 16; entry++) begin : gen_trans_entry
    logic       entry_clk;
    logic [4:0] entry_value;

    cmc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((table_write & trans_select & (access_address[3:0] == 4'(entry))) | !rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_value <= trans_default(entry / 4, entry % 4);
      end else begin
        entry_value <= access_wdata;
      end
    end

    assign trans_table[5*entry +: 5] = entry_value;
  end

  // READ MUX
  always_comb begin
    read_data = '0;
    if (bm_select) begin
      read_data[4:0] = bm_table[5*access_address[6:0] +: 5];
    end else if (trans_select) begin
      read_data[4:0] = trans_table[5*access_address[3:0] +: 5];
    end else begin
      case (access_address)
        CTRL_ADDRESS:      read_data[1:0] = control;
        STATUS_ADDRESS:    read_data[2:0] = {map_channel, rd_busy, prg_busy};
        ERROR_ADDRESS:     read_data[1:0] = error_flags;
        PRG_COUNT_ADDRESS: read_data[15:0] = prg_count;
        RD_COUNT_ADDRESS:  read_data[15:0] = rd_count;
        default:           read_data = '0;
      endcase
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (access_pending) begin
      response_rdata <= read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_error <= 1'b0;
    end else if (access_pending) begin
      response_error <= access_write & table_refused;
    end
  end

endmodule
