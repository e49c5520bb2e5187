`timescale 1ns/1ps

module cmc_tb;

  // SIZES
  localparam int PRG_DEPTH = 32768;
  localparam int LVL_DEPTH = 65536;
  localparam int BIN_DEPTH = 40960;
  localparam int RD_DEPTH = 32768;
  localparam int CFG_DEPTH = 1024;
  localparam int PACKET_DEPTH = 2048;
  localparam int FAIL_PRINT_LIMIT = 60;

  // REGISTER ADDRESSES
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] ERROR = 12'h008;
  localparam logic [11:0] CLKRST = 12'h00C;
  localparam logic [11:0] PRG_COUNT = 12'h010;
  localparam logic [11:0] RD_COUNT = 12'h014;

  // PORTS
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic [31:0]  prg_in_tdata = '0;
  logic         prg_in_tvalid;
  logic         prg_in_tready;
  logic         prg_in_tlast = 1'b0;
  logic [11:0]  prg_in_tuser = '0;

  logic [23:0]  lvl_out_tdata;
  logic         lvl_out_tvalid;
  logic         lvl_out_tready;
  logic         lvl_out_tlast;
  logic [0:0]   lvl_out_tuser;

  logic [31:0]  bin_in_tdata = '0;
  logic         bin_in_tvalid;
  logic         bin_in_tready;
  logic         bin_in_tlast = 1'b0;
  logic [0:0]   bin_in_tuser = '0;

  logic [31:0]  rd_out_tdata;
  logic         rd_out_tvalid;
  logic         rd_out_tready;
  logic         rd_out_tlast;
  logic [0:0]   rd_out_tuser;

  logic [11:0]  apb_paddr = '0;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic [127:0] pt_in = '0;
  logic [127:0] pt_out;

  cmc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .prg_in_tdata  (prg_in_tdata),
    .prg_in_tvalid (prg_in_tvalid),
    .prg_in_tready (prg_in_tready),
    .prg_in_tlast  (prg_in_tlast),
    .prg_in_tuser  (prg_in_tuser),
    .lvl_out_tdata (lvl_out_tdata),
    .lvl_out_tvalid(lvl_out_tvalid),
    .lvl_out_tready(lvl_out_tready),
    .lvl_out_tlast (lvl_out_tlast),
    .lvl_out_tuser (lvl_out_tuser),
    .bin_in_tdata  (bin_in_tdata),
    .bin_in_tvalid (bin_in_tvalid),
    .bin_in_tready (bin_in_tready),
    .bin_in_tlast  (bin_in_tlast),
    .bin_in_tuser  (bin_in_tuser),
    .rd_out_tdata  (rd_out_tdata),
    .rd_out_tvalid (rd_out_tvalid),
    .rd_out_tready (rd_out_tready),
    .rd_out_tlast  (rd_out_tlast),
    .rd_out_tuser  (rd_out_tuser),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .pt_in         (pt_in),
    .pt_out        (pt_out)
  );

  // RUN OPTIONS
  string test_name = "";
  int    seed = 0;
  logic  gaps_on = 1'b0;
  logic  long_stalls = 1'b0;              // rd_out stalled after a packet's first word, bin packets kept apart
  real   period_ns = 8.51;
  int    failures = 0;
  logic  powered = 1'b0;                  // power-up reset done, reset checks armed

  function automatic void fail(input string reason);
    failures++;
    if (failures <= FAIL_PRINT_LIMIT)
      $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    else if (failures == FAIL_PRINT_LIMIT + 1)
      $display("BENCH FAIL further failures are counted but not printed");
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  task automatic finish_run();
    report_timing();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  endtask

  // CLOCKS
  logic clk_run = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.51;
    forever begin
      #(period_ns / 2.0);
      if (clk_run || clk)
        clk = ~clk;
    end
  end

  // pclk starts at an odd offset so that its edges wander across the clk cycle
  initial begin
    #7.3;
    forever begin
      #10.0;
      pclk = ~pclk;
    end
  end

  int cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // clk stops low, so it runs again from its first rising edge after clk_run rises
  real  clk_stopped_ns = -1.0;
  real  clk_started_ns = 0.0;
  logic clk_restarting = 1'b0;

  always @(negedge clk_run)
    clk_stopped_ns = $realtime;

  always @(posedge clk_run)
    clk_restarting = 1'b1;

  always @(posedge clk)
    if (clk_restarting) begin
      clk_started_ns = $realtime;
      clk_restarting = 1'b0;
    end

  // RESET EVENTS
  real clk_reset_fell_ns = -1.0;
  real clk_reset_rose_ns = -1.0;
  real apb_reset_fell_ns = -1.0;
  int  rise_edges = 100;                  // clk edges since rst_n rose, saturating
  int  rise_pclk_edges = 100;             // pclk edges since rst_n rose, saturating
  int  presetn_pclk_edges = 100;          // pclk edges since presetn rose, saturating

  always @(negedge rst_n)
    clk_reset_fell_ns = $realtime;

  always @(posedge rst_n)
    clk_reset_rose_ns = $realtime;

  always @(negedge presetn)
    apb_reset_fell_ns = $realtime;

  always @(posedge pclk or negedge rst_n)
    if (!rst_n)
      rise_pclk_edges <= 0;
    else if (rise_pclk_edges < 100)
      rise_pclk_edges <= rise_pclk_edges + 1;

  always @(posedge pclk or negedge presetn)
    if (!presetn)
      presetn_pclk_edges <= 0;
    else if (presetn_pclk_edges < 100)
      presetn_pclk_edges <= presetn_pclk_edges + 1;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      rise_edges <= 0;
    else if (rise_edges < 100)
      rise_edges <= rise_edges + 1;

  // CASE FILES
  logic [47:0] file_cfg [CFG_DEPTH + 1];
  logic [47:0] file_prg [PRG_DEPTH + 1];
  logic [27:0] file_lvl [LVL_DEPTH + 1];
  logic [35:0] file_bin [BIN_DEPTH + 1];
  logic [35:0] file_rd [RD_DEPTH + 1];

  function automatic string case_path(input string name, input string stream);
    return $sformatf("tests/cases/%s/%s.hex", name, stream);
  endfunction

  function automatic logic file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // Entries are filled with all ones before reading; no legal entry is that wide, so a short file shows up.
  task automatic read_file_cfg(input string name, output int count);
    string path = case_path(name, "cfg");
    count = 0;
    for (int i = 0; i <= CFG_DEPTH; i++)
      file_cfg[i] = '1;
    if (!file_exists(path)) begin
      fail($sformatf("missing case file %s", path));
      return;
    end
    $readmemh(path, file_cfg);
    if (file_cfg[0] > 48'(CFG_DEPTH)) begin
      fail($sformatf("%s: bad entry count", path));
      return;
    end
    count = int'(file_cfg[0]);
    for (int i = 1; i <= count; i++)
      if (file_cfg[i][47:44] != 0)
        fail($sformatf("%s: entry %0d missing or too wide", path, i - 1));
  endtask

  task automatic read_file_prg(input string name, output int count);
    string path = case_path(name, "prg_in");
    count = 0;
    for (int i = 0; i <= PRG_DEPTH; i++)
      file_prg[i] = '1;
    if (!file_exists(path)) begin
      fail($sformatf("missing case file %s", path));
      return;
    end
    $readmemh(path, file_prg);
    if (file_prg[0] > 48'(PRG_DEPTH)) begin
      fail($sformatf("%s: bad entry count", path));
      return;
    end
    count = int'(file_prg[0]);
    for (int i = 1; i <= count; i++)
      if (file_prg[i][47:45] != 0)
        fail($sformatf("%s: entry %0d missing or too wide", path, i - 1));
  endtask

  task automatic read_file_lvl(input string name, output int count);
    string path = case_path(name, "lvl_out");
    count = 0;
    for (int i = 0; i <= LVL_DEPTH; i++)
      file_lvl[i] = '1;
    if (!file_exists(path)) begin
      fail($sformatf("missing case file %s", path));
      return;
    end
    $readmemh(path, file_lvl);
    if (file_lvl[0] > 28'(LVL_DEPTH)) begin
      fail($sformatf("%s: bad entry count", path));
      return;
    end
    count = int'(file_lvl[0]);
    for (int i = 1; i <= count; i++)
      if (file_lvl[i][27:26] != 0)
        fail($sformatf("%s: entry %0d missing or too wide", path, i - 1));
  endtask

  task automatic read_file_bin(input string name, output int count);
    string path = case_path(name, "bin_in");
    count = 0;
    for (int i = 0; i <= BIN_DEPTH; i++)
      file_bin[i] = '1;
    if (!file_exists(path)) begin
      fail($sformatf("missing case file %s", path));
      return;
    end
    $readmemh(path, file_bin);
    if (file_bin[0] > 36'(BIN_DEPTH)) begin
      fail($sformatf("%s: bad entry count", path));
      return;
    end
    count = int'(file_bin[0]);
    for (int i = 1; i <= count; i++)
      if (file_bin[i][35:34] != 0)
        fail($sformatf("%s: entry %0d missing or too wide", path, i - 1));
  endtask

  task automatic read_file_rd(input string name, output int count);
    string path = case_path(name, "rd_out");
    count = 0;
    for (int i = 0; i <= RD_DEPTH; i++)
      file_rd[i] = '1;
    if (!file_exists(path)) begin
      fail($sformatf("missing case file %s", path));
      return;
    end
    $readmemh(path, file_rd);
    if (file_rd[0] > 36'(RD_DEPTH)) begin
      fail($sformatf("%s: bad entry count", path));
      return;
    end
    count = int'(file_rd[0]);
    for (int i = 1; i <= count; i++)
      if (file_rd[i][35:34] != 0)
        fail($sformatf("%s: entry %0d missing or too wide", path, i - 1));
  endtask

  // STREAM CONTENTS
  logic [44:0] prg_beat [PRG_DEPTH];
  logic [25:0] lvl_expect [LVL_DEPTH];
  logic [33:0] bin_beat [BIN_DEPTH];
  logic [33:0] rd_expect [RD_DEPTH];
  int prg_end = 0;
  int lvl_end = 0;
  int bin_end = 0;
  int rd_end = 0;

  task automatic clear_streams();
    prg_end = 0;
    lvl_end = 0;
    bin_end = 0;
    rd_end = 0;
  endtask

  // Copies the first packets of a case behind what is already queued (or from the start when not appending).
  // A negative packet limit takes every packet.
  task automatic load_streams(input string name, input int prg_packets, input int bin_packets, input logic append);
    int count;
    int copied;
    int packets;
    int prg_base;
    int lvl_base;
    int bin_base;
    int rd_base;
    int input_packets;

    prg_base = append ? prg_end : 0;
    lvl_base = append ? lvl_end : 0;
    bin_base = append ? bin_end : 0;
    rd_base = append ? rd_end : 0;

    read_file_prg(name, count);
    copied = 0;
    packets = 0;
    for (int i = 1; i <= count; i++) begin
      if (prg_packets >= 0 && packets >= prg_packets)
        break;
      if (prg_base + copied >= PRG_DEPTH) begin
        fail("program beats exceed the bench's buffer");
        break;
      end
      prg_beat[prg_base + copied] = file_prg[i][44:0];
      copied++;
      if (file_prg[i][44])
        packets++;
    end
    if (prg_packets < 0 && count > 0 && !file_prg[count][44])
      fail($sformatf("%s: program stream does not end with tlast", name));
    input_packets = packets;
    prg_end = prg_base + copied;

    read_file_lvl(name, count);
    copied = 0;
    packets = 0;
    for (int i = 1; i <= count; i++) begin
      if (packets >= input_packets)
        break;
      if (lvl_base + copied >= LVL_DEPTH) begin
        fail("level beats exceed the bench's buffer");
        break;
      end
      lvl_expect[lvl_base + copied] = file_lvl[i][25:0];
      copied++;
      if (file_lvl[i][25])
        packets++;
    end
    if (packets != input_packets)
      fail($sformatf("%s: %0d program packets but %0d level packets", name, input_packets, packets));
    lvl_end = lvl_base + copied;

    read_file_bin(name, count);
    copied = 0;
    packets = 0;
    for (int i = 1; i <= count; i++) begin
      if (bin_packets >= 0 && packets >= bin_packets)
        break;
      if (bin_base + copied >= BIN_DEPTH) begin
        fail("bin beats exceed the bench's buffer");
        break;
      end
      bin_beat[bin_base + copied] = file_bin[i][33:0];
      copied++;
      if (file_bin[i][33])
        packets++;
    end
    if (bin_packets < 0 && count > 0 && !file_bin[count][33])
      fail($sformatf("%s: bin stream does not end with tlast", name));
    input_packets = packets;
    bin_end = bin_base + copied;

    read_file_rd(name, count);
    copied = 0;
    packets = 0;
    for (int i = 1; i <= count; i++) begin
      if (packets >= input_packets)
        break;
      if (rd_base + copied >= RD_DEPTH) begin
        fail("read words exceed the bench's buffer");
        break;
      end
      rd_expect[rd_base + copied] = file_rd[i][33:0];
      copied++;
      if (file_rd[i][33])
        packets++;
    end
    if (packets != input_packets)
      fail($sformatf("%s: %0d bin packets but %0d read packets", name, input_packets, packets));
    rd_end = rd_base + copied;
  endtask

  // PROGRAM SOURCE
  int          prg_index = 0;             // beat on offer, or next to offer
  logic        prg_offer = 1'b0;
  logic [31:0] prg_random = 32'h1;

  assign prg_in_tvalid = prg_offer & rst_n;

  always @(posedge clk or negedge rst_n) begin : prg_source
    int next;
    if (!rst_n) begin
      prg_offer <= 1'b0;
      prg_index <= 0;
    end else begin
      next = prg_index;
      if (prg_offer && prg_in_tready)
        next = prg_index + 1;
      prg_index <= next;
      prg_random <= xorshift(prg_random);
      if (prg_offer && !prg_in_tready)
        prg_offer <= 1'b1;
      else if (next < prg_end && !(gaps_on && prg_random[2:0] < 3'd2)) begin
        prg_offer <= 1'b1;
        {prg_in_tlast, prg_in_tuser, prg_in_tdata} <= prg_beat[next];
      end else
        prg_offer <= 1'b0;
    end
  end

  // BIN SOURCE
  int          bin_index = 0;
  logic        bin_offer = 1'b0;
  logic [31:0] bin_random = 32'h2;
  int          bin_hold = 0;              // idle cycles left after a tlast

  assign bin_in_tvalid = bin_offer & rst_n;

  always @(posedge clk or negedge rst_n) begin : bin_source
    int next;
    if (!rst_n) begin
      bin_offer <= 1'b0;
      bin_index <= 0;
      bin_hold <= 0;
    end else begin
      next = bin_index;
      if (bin_offer && bin_in_tready)
        next = bin_index + 1;
      bin_index <= next;
      bin_random <= xorshift(bin_random);
      if (long_stalls && bin_offer && bin_in_tready && bin_in_tlast)
        bin_hold <= 120 + int'(bin_random[22:16]);
      else if (bin_hold > 0)
        bin_hold <= bin_hold - 1;
      if (bin_offer && !bin_in_tready)
        bin_offer <= 1'b1;
      else if (next < bin_end && bin_hold == 0 && !(long_stalls && bin_offer && bin_in_tlast)
               && !(gaps_on && bin_random[2:0] < 3'd2)) begin
        bin_offer <= 1'b1;
        {bin_in_tlast, bin_in_tuser, bin_in_tdata} <= bin_beat[next];
      end else
        bin_offer <= 1'b0;
    end
  end

  // SINKS
  // With gaps on, a sink refuses about one cycle in four and now and then stalls for 8 to 23 cycles.
  logic        lvl_ready = 1'b0;
  logic        rd_ready = 1'b0;
  int          lvl_stall = 0;
  int          rd_stall = 0;
  logic [31:0] lvl_random = 32'h3;
  logic [31:0] rd_random = 32'h4;

  assign lvl_out_tready = lvl_ready;
  assign rd_out_tready = rd_ready;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lvl_ready <= 1'b0;
      lvl_stall <= 0;
    end else begin
      lvl_random <= xorshift(lvl_random);
      if (!gaps_on)
        lvl_ready <= 1'b1;
      else if (lvl_stall > 0) begin
        lvl_ready <= 1'b0;
        lvl_stall <= lvl_stall - 1;
      end else if (lvl_random[5:0] == 6'd0) begin
        lvl_ready <= 1'b0;
        lvl_stall <= 8 + int'(lvl_random[11:8]);
      end else
        lvl_ready <= lvl_random[13:12] != 2'd0;
    end

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rd_ready <= 1'b0;
      rd_stall <= 0;
    end else begin
      rd_random <= xorshift(rd_random);
      if (long_stalls) begin
        if (rd_out_tvalid && rd_out_tready && rd_packet_words == 0) begin
          rd_ready <= 1'b0;
          rd_stall <= 300 + int'(rd_random[7:0]);
        end else if (rd_stall > 0) begin
          rd_ready <= 1'b0;
          rd_stall <= rd_stall - 1;
        end else
          rd_ready <= 1'b1;
      end else if (!gaps_on)
        rd_ready <= 1'b1;
      else if (rd_stall > 0) begin
        rd_ready <= 1'b0;
        rd_stall <= rd_stall - 1;
      end else if (rd_random[5:0] == 6'd0) begin
        rd_ready <= 1'b0;
        rd_stall <= 8 + int'(rd_random[11:8]);
      end else
        rd_ready <= rd_random[13:12] != 2'd0;
    end

  // PROGRAM PATH CHECKER
  int   lvl_index = 0;                    // next expected level beat
  int   lvl_packet = 0;                   // level packets completed
  int   lvl_packet_beats = 0;             // beats of the open level packet
  int   lvl_first_cycle [PACKET_DEPTH];
  int   lvl_last_cycle [PACKET_DEPTH];
  int   lvl_beats [PACKET_DEPTH];
  logic prg_first = 1'b1;                 // next program beat opens a packet
  int   prg_inflight = 0;
  int   prg_sent = 0;
  logic map_tag = 1'b0;
  int   prg_change_cycle = 0;
  int   prg_idle_edges = 0;

  always @(posedge clk or negedge rst_n) begin : prg_checker
    logic take_in;
    logic take_out;
    logic opens;
    logic closes;
    if (!rst_n) begin
      lvl_index <= 0;
      lvl_packet <= 0;
      lvl_packet_beats <= 0;
      prg_first <= 1'b1;
      prg_inflight <= 0;
      prg_sent <= 0;
      map_tag <= 1'b0;
      prg_change_cycle <= cycle;
    end else begin
      take_in = prg_in_tvalid && prg_in_tready;
      take_out = lvl_out_tvalid && lvl_out_tready;
      opens = take_in && prg_first;
      closes = take_out && lvl_out_tlast;
      if (prg_inflight == 0)
        prg_idle_edges <= prg_idle_edges + 1;
      if (take_in)
        prg_first <= prg_in_tlast;
      if (opens && prg_in_tuser[2])
        map_tag <= prg_in_tuser[0];
      if (take_out) begin
        if (lvl_index >= lvl_end)
          fail($sformatf("lvl_out beat %0d beyond the %0d expected", lvl_index, lvl_end));
        else if ({lvl_out_tlast, lvl_out_tuser, lvl_out_tdata} != lvl_expect[lvl_index])
          fail($sformatf("lvl_out beat %0d is last %0d user %0d data %06h, expected last %0d user %0d data %06h",
                         lvl_index, lvl_out_tlast, lvl_out_tuser, lvl_out_tdata, lvl_expect[lvl_index][25],
                         lvl_expect[lvl_index][24], lvl_expect[lvl_index][23:0]));
        lvl_index <= lvl_index + 1;
        if (lvl_packet < PACKET_DEPTH) begin
          if (lvl_packet_beats == 0)
            lvl_first_cycle[lvl_packet] <= cycle;
          if (lvl_out_tlast) begin
            lvl_last_cycle[lvl_packet] <= cycle;
            lvl_beats[lvl_packet] <= lvl_packet_beats + 1;
          end
        end
        if (lvl_out_tlast) begin
          lvl_packet <= lvl_packet + 1;
          lvl_packet_beats <= 0;
        end else
          lvl_packet_beats <= lvl_packet_beats + 1;
      end
      if (opens || closes) begin
        prg_inflight <= prg_inflight + (opens ? 1 : 0) - (closes ? 1 : 0);
        prg_change_cycle <= cycle;
      end
      if (closes)
        prg_sent <= prg_sent + 1;
    end
  end

  // READ PATH CHECKER
  int   rd_index = 0;
  int   rd_packet = 0;
  int   rd_packet_words = 0;
  int   rd_last_cycle [PACKET_DEPTH];
  int   rd_words [PACKET_DEPTH];
  logic bin_first = 1'b1;
  int   rd_inflight = 0;
  int   rd_sent = 0;
  int   rd_change_cycle = 0;
  int   rd_idle_edges = 0;

  always @(posedge clk or negedge rst_n) begin : rd_checker
    logic take_in;
    logic take_out;
    logic opens;
    logic closes;
    if (!rst_n) begin
      rd_index <= 0;
      rd_packet <= 0;
      rd_packet_words <= 0;
      bin_first <= 1'b1;
      rd_inflight <= 0;
      rd_sent <= 0;
      rd_change_cycle <= cycle;
    end else begin
      take_in = bin_in_tvalid && bin_in_tready;
      take_out = rd_out_tvalid && rd_out_tready;
      opens = take_in && bin_first;
      closes = take_out && rd_out_tlast;
      if (rd_inflight == 0)
        rd_idle_edges <= rd_idle_edges + 1;
      if (take_in)
        bin_first <= bin_in_tlast;
      if (take_out) begin
        if (rd_index >= rd_end)
          fail($sformatf("rd_out word %0d beyond the %0d expected", rd_index, rd_end));
        else if ({rd_out_tlast, rd_out_tuser, rd_out_tdata} != rd_expect[rd_index])
          fail($sformatf("rd_out word %0d is last %0d user %0d data %08h, expected last %0d user %0d data %08h",
                         rd_index, rd_out_tlast, rd_out_tuser, rd_out_tdata, rd_expect[rd_index][33],
                         rd_expect[rd_index][32], rd_expect[rd_index][31:0]));
        rd_index <= rd_index + 1;
        if (rd_out_tlast) begin
          if (rd_packet < PACKET_DEPTH) begin
            rd_last_cycle[rd_packet] <= cycle;
            rd_words[rd_packet] <= rd_packet_words + 1;
          end
          rd_packet <= rd_packet + 1;
          rd_packet_words <= 0;
        end else
          rd_packet_words <= rd_packet_words + 1;
      end
      if (opens || closes) begin
        rd_inflight <= rd_inflight + (opens ? 1 : 0) - (closes ? 1 : 0);
        rd_change_cycle <= cycle;
      end
      if (closes)
        rd_sent <= rd_sent + 1;
    end
  end

  // DRAIN BETWEEN PROGRAM PACKETS
  localparam int DRAIN_LIMIT = 48;        // the note's 46 cycles plus one beat period
  int   prg_taken = 0;                    // program packets whose tlast was accepted
  logic drain_open = 1'b0;                // a packet's last level beat moved, the next one's first not yet
  logic drain_held = 1'b0;                // next packet waiting and lvl_out_tready 1 since then
  int   drain_from = 0;
  int   drain_checks = 0;
  int   drain_largest = 0;

  always @(posedge clk or negedge rst_n) begin : drain_checker
    logic waiting;
    if (!rst_n) begin
      prg_taken <= 0;
      drain_open <= 1'b0;
      drain_held <= 1'b0;
    end else begin
      if (prg_in_tvalid && prg_in_tready && prg_in_tlast)
        prg_taken <= prg_taken + 1;
      waiting = (prg_in_tvalid || prg_taken > lvl_packet) && lvl_out_tready && ctrl_value[0] && !ctrl_value[2];
      if (drain_open && lvl_out_tvalid && lvl_out_tready) begin
        if (drain_held) begin
          drain_checks++;
          if (cycle - drain_from > drain_largest)
            drain_largest = cycle - drain_from;
          if (cycle - drain_from > DRAIN_LIMIT)
            fail($sformatf("level packet %0d started %0d cycles after the last beat of the one before, the note's drain bound is 46 + 2 = %0d",
                           lvl_packet, cycle - drain_from, DRAIN_LIMIT));
        end
        drain_open <= 1'b0;
      end else if (drain_open && !waiting)
        drain_held <= 1'b0;
      if (lvl_out_tvalid && lvl_out_tready && lvl_out_tlast) begin
        drain_open <= 1'b1;
        drain_held <= 1'b1;
        drain_from <= cycle;
      end
    end
  end

  // ERROR TIMING
  // Each ERROR bit is known clear (0), set by a length error that is on its way (1), or unknown after a
  // clear that may have met the error (2). Only a single error after a known clear bounds the early side.
  int  error_state [2];
  logic error_single [2];
  real error_taken_ns [2];                // edge that accepted the errored packet's tlast
  real error_sent_ns [2];                 // edge that moved its last output beat
  int  error_packet [2];
  int  prg_in_words = 0;
  int  bin_in_beats = 0;
  int  bin_taken = 0;
  int  error_clear_checks [2];            // reads in which the bit had to be clear
  int  error_set_checks [2];              // reads in which it had to be set
  real error_set_margin [2];              // least start after the setting bound among those

  initial
    for (int b = 0; b < 2; b++) begin
      error_state[b] = 0;
      error_sent_ns[b] = -1.0;
      error_clear_checks[b] = 0;
      error_set_checks[b] = 0;
      error_set_margin[b] = 1.0e9;
    end

  task automatic note_error_taken(input int b, input int packet);
    error_single[b] = error_state[b] == 0;
    error_state[b] = 1;
    error_taken_ns[b] = $realtime;
    error_sent_ns[b] = -1.0;
    error_packet[b] = packet;
  endtask

  // ERROR[0] is set by 3 cycles after the last level beat, ERROR[1] before the edge of the last rd_out word.
  function automatic real error_due_ns(input int b);
    return (b == 0) ? error_sent_ns[b] + 3.0 * period_ns : error_sent_ns[b] - period_ns;
  endfunction

  // A read that ends this soon after the tlast edge samples before ERROR[0] (after that edge) or ERROR[1]
  // (two or more cycles after it) can be set.
  function automatic real error_early_ns(input int b);
    return (b == 0) ? error_taken_ns[b] + period_ns : error_taken_ns[b] + 3.0 * period_ns;
  endfunction

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      prg_in_words = 0;
      bin_in_beats = 0;
      bin_taken = 0;
      error_state[0] = 0;
      error_state[1] = 0;
    end else begin
      if (prg_in_tvalid && prg_in_tready) begin
        if (prg_in_tlast) begin
          if ((prg_in_words + 1) % 23 != 0)
            note_error_taken(0, prg_taken);
          prg_in_words = 0;
        end else
          prg_in_words++;
      end
      if (bin_in_tvalid && bin_in_tready) begin
        if (bin_in_tlast) begin
          if ((bin_in_beats + 1) % 32 != 0)
            note_error_taken(1, bin_taken);
          bin_in_beats = 0;
          bin_taken++;
        end else
          bin_in_beats++;
      end
      if (lvl_out_tvalid && lvl_out_tready && lvl_out_tlast && error_state[0] != 0 && lvl_packet == error_packet[0])
        error_sent_ns[0] = $realtime;
      if (rd_out_tvalid && rd_out_tready && rd_out_tlast && error_state[1] != 0 && rd_packet == error_packet[1])
        error_sent_ns[1] = $realtime;
    end

  task automatic note_error_clear(input logic [1:0] bits);
    for (int b = 0; b < 2; b++)
      if (bits[b]) begin
        if (error_state[b] == 0 || error_sent_ns[b] >= 0.0 && error_due_ns(b) < access_start_ns)
          error_state[b] = 0;
        else
          error_state[b] = 2;
      end
  endtask

  task automatic check_error_time(input logic [31:0] rdata);
    logic must_clear;
    logic must_set;
    for (int b = 0; b < 2; b++) begin
      must_clear = error_state[b] == 0 ||
                   error_state[b] == 1 && error_single[b] && access_end_ns <= error_early_ns(b);
      must_set = error_state[b] == 1 && error_sent_ns[b] >= 0.0 && access_start_ns > error_due_ns(b);
      if (must_clear) begin
        error_clear_checks[b]++;
        if (rdata[b] !== 1'b0)
          fail($sformatf("ERROR[%0d] reads 1 before the note lets a length error set it", b));
      end
      if (must_set) begin
        error_set_checks[b]++;
        if (access_start_ns - error_due_ns(b) < error_set_margin[b])
          error_set_margin[b] = access_start_ns - error_due_ns(b);
        if (rdata[b] !== 1'b1)
          fail($sformatf("ERROR[%0d] reads 0 in a read started %0.1f ns after the note's latest setting edge", b,
                         access_start_ns - error_due_ns(b)));
      end
    end
  endtask

  // STATUS TIMING
  // STATUS[1:0] that the note gives after each clk edge, with a mask of the bits that it leaves free there.
  // A read may sample any clk edge between the start of its setup phase and its completion.
  localparam int STATUS_DEPTH = 4096;
  logic [1:0] status_after [STATUS_DEPTH];
  logic [1:0] status_free [STATUS_DEPTH];
  int         prg_closed_cycle = -10;
  int         status_checks [2];
  int         status_busy_checks [2];         // those in which the bit had to be 1
  int         status_drained_checks = 0;

  initial
    for (int i = 0; i < STATUS_DEPTH; i++)
      status_free[i] = 2'b11;

  always @(posedge clk)
    if (lvl_out_tvalid && lvl_out_tready && lvl_out_tlast)
      prg_closed_cycle <= cycle;

  always @(negedge clk) begin : status_history
    int edge_index;
    edge_index = cycle - 1;
    if (edge_index >= 0) begin
      status_after[edge_index % STATUS_DEPTH] = {rd_inflight > 0, prg_inflight > 0};
      status_free[edge_index % STATUS_DEPTH] = {1'b0, prg_inflight == 0 && edge_index - prg_closed_cycle <= 1};
    end
  end

  task automatic check_status_time(input logic [31:0] rdata);
    int first;
    int last;
    logic known;
    logic value;
    first = access_start_cycle - 1;
    last = access_end_cycle - 2;
    if (first < 0 || last < first || last - first >= STATUS_DEPTH)
      return;
    if (!rst_n || !access_rst_start || access_rise_edges < 3 || clk_reset_fell_ns > access_start_ns)
      return;
    for (int b = 0; b < 2; b++) begin
      known = 1'b1;
      value = status_after[first % STATUS_DEPTH][b];
      for (int i = first; i <= last; i++)
        if (status_free[i % STATUS_DEPTH][b] !== 1'b0 || status_after[i % STATUS_DEPTH][b] !== value)
          known = 1'b0;
      if (known) begin
        status_checks[b]++;
        if (value)
          status_busy_checks[b]++;
        if (rdata[b] !== value)
          fail($sformatf("STATUS[%0d] reads %0d, the note's row gives %0d at every clk edge the read could sample",
                         b, rdata[b], value));
      end
    end
  endtask

  // STREAM RULES
  logic [2:0] ctrl_value = 3'b000;        // bit 2 set while a CTRL write is under way
  logic       lvl_hold = 1'b0;
  logic       rd_hold = 1'b0;
  logic [25:0] lvl_held = '0;
  logic [33:0] rd_held = '0;

  always @(negedge rst_n)
    ctrl_value = 3'b000;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lvl_hold <= 1'b0;
      rd_hold <= 1'b0;
    end else if (powered) begin
      if (lvl_hold && !(lvl_out_tvalid && {lvl_out_tlast, lvl_out_tuser, lvl_out_tdata} == lvl_held))
        fail("lvl_out changed or dropped tvalid before tready");
      if (rd_hold && !(rd_out_tvalid && {rd_out_tlast, rd_out_tuser, rd_out_tdata} == rd_held))
        fail("rd_out changed or dropped tvalid before tready");
      lvl_hold <= lvl_out_tvalid && !lvl_out_tready;
      rd_hold <= rd_out_tvalid && !rd_out_tready;
      lvl_held <= {lvl_out_tlast, lvl_out_tuser, lvl_out_tdata};
      rd_held <= {rd_out_tlast, rd_out_tuser, rd_out_tdata};
      if ($isunknown({lvl_out_tvalid, rd_out_tvalid, prg_in_tready, bin_in_tready}))
        fail("stream tvalid or tready unknown after reset");
      if (rise_edges < 2 && (prg_in_tready || bin_in_tready))
        fail("input stream ready within two cycles of the end of rst_n");
      if (!ctrl_value[2] && !ctrl_value[0] && prg_first && prg_in_tready)
        fail("prg_in_tready while CTRL[0] is 0 between packets");
      if (!ctrl_value[2] && !ctrl_value[1] && bin_first && bin_in_tready)
        fail("bin_in_tready while CTRL[1] is 0 between packets");
    end

  // stream ports during rst_n
  task automatic check_streams_in_reset(input string when);
    if (prg_in_tready || bin_in_tready)
      fail($sformatf("input stream ready %s", when));
    if (lvl_out_tvalid || rd_out_tvalid)
      fail($sformatf("output stream valid %s", when));
  endtask

  always @(negedge rst_n)
    if (powered) begin
      #0.2;
      check_streams_in_reset("just after rst_n fell");
    end

  always @(posedge clk)
    if (powered && !rst_n)
      check_streams_in_reset("while rst_n is low");

  // PASS-THROUGH
  logic [127:0] pt_history [2];
  int           pt_edges = 0;
  logic [31:0]  pt_random = 32'h5;

  always @(posedge clk) begin : pt_checker
    logic [31:0] r0;
    logic [31:0] r1;
    logic [31:0] r2;
    logic [31:0] r3;
    if (pt_edges >= 2 && pt_out !== pt_history[1])
      fail($sformatf("pt_out %032h, expected %032h", pt_out, pt_history[1]));
    pt_history[1] <= pt_history[0];
    pt_history[0] <= pt_in;
    r0 = xorshift(pt_random);
    r1 = xorshift(r0);
    r2 = xorshift(r1);
    r3 = xorshift(r2);
    pt_random <= r3;
    pt_in <= {r0, r1, r2, r3};
    pt_edges <= pt_edges + 1;
  end

  // APB MASTER
  logic        apb_select = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_active = 1'b0;
  logic        apb_aborted = 1'b0;
  int          apb_cycle = 0;             // pclk edges since the access began
  real         pready_rose_ns = -1.0;

  assign apb_psel = apb_select & presetn;
  assign apb_penable = apb_enable & presetn;

  always @(posedge apb_pready)
    pready_rose_ns = $realtime;

  // STATE AROUND AN ACCESS
  real  access_start_ns;
  real  access_setup_end_ns;
  real  access_end_ns;
  int   access_start_cycle;               // clk edges before the setup phase starts
  int   access_end_cycle;
  logic access_rst_start;                 // rst_n at the start of the setup phase
  logic access_clk_start;                 // clk_run there and at the pclk edge that ends the setup phase
  logic access_clk_setup_end;
  int   access_rise_edges;                // pclk edges since rst_n rose, at the start
  int   access_presetn_edges;             // pclk edges since presetn rose, at the start
  real  apb_timeout_ns = -1.0;            // completion of the last time-out still outstanding
  real  access_timeout_ns;                // the same at the start of the access

  // ACCESS TIME COUNTS
  int   time_clkrst = 0;
  int   time_clkrst_reset = 0;            // CLKRST with rst_n low throughout
  int   time_clkrst_across = 0;           // CLKRST with an rst_n edge inside the access
  int   time_crossing_7 = 0;              // crossings with clk running, by completing edge
  int   time_crossing_8 = 0;
  int   time_crossing_other = 0;
  int   time_refused_reset = 0;
  int   time_refused_timeout = 0;
  int   time_timeout = 0;
  int   time_weak_fall = 0;
  int   time_weak_restart = 0;
  int   time_weak_window = 0;
  int   time_weak_clk = 0;
  int   time_weak_presetn = 0;

  // A time-out leaves its request outstanding. Once clk runs, the note bounds its end by 7 clk and 6 pclk
  // cycles, so an access starting later crosses normally, and one starting earlier may still be refused.
  function automatic real restart_settle_ns();
    return 7.0 * period_ns + 6.0 * 20.0;
  endfunction

  always @(posedge clk)
    if (apb_timeout_ns >= 0.0 && clk_started_ns > apb_timeout_ns && $realtime >= clk_started_ns + restart_settle_ns())
      apb_timeout_ns = -1.0;

  // Every access is held to the note's access times where the bench's own reset, clock and time-out state
  // tells which case applies. Where it cannot, the union of the cases that remain is checked instead.
  task automatic check_access_time(input logic write, input logic [11:0] address, input logic [31:0] rdata,
                                   input logic error, input int cycles);
    logic local_access;
    logic rst_fell;
    logic rst_rose;
    logic domain_up;
    logic timeout_pending;
    logic clk_steady;
    logic clk_halted;
    string name;

    local_access = address[11:2] == CLKRST[11:2];
    rst_fell = clk_reset_fell_ns > access_start_ns;
    rst_rose = clk_reset_rose_ns > access_start_ns;
    domain_up = access_rst_start && access_rise_edges >= 3 && !rst_fell;
    timeout_pending = access_timeout_ns >= 0.0 && clk_reset_fell_ns < access_timeout_ns &&
                      apb_reset_fell_ns < access_timeout_ns;
    clk_steady = access_clk_start && clk_stopped_ns < access_start_ns && !clk_restarting &&
                 access_start_ns >= clk_started_ns + restart_settle_ns();
    clk_halted = !access_clk_setup_end && clk_started_ns < access_setup_end_ns && !clk_restarting;
    name = $sformatf("APB %s of %03h", write ? "write" : "read", address);

    // The two-stage presetn synchronizer lets the slave see an access of the first cycles after presetn
    // at most one pclk edge late.
    if (access_presetn_edges < 3) begin
      time_weak_presetn++;
      if (local_access && (cycles < 2 || cycles > 3 || error))
        fail($sformatf("%s after presetn completed on pclk edge %0d with pslverr %0d, outside the 2nd or 3rd without pslverr",
                       name, cycles, error));
      if (!local_access && !(error && cycles >= 2 && cycles <= 3) && !(cycles >= 7 && cycles <= 9))
        fail($sformatf("%s after presetn completed on pclk edge %0d with pslverr %0d, outside at once (2nd or 3rd) and a crossing (7th to 9th)",
                       name, cycles, error));
    end else if (local_access) begin
      time_clkrst++;
      if (!access_rst_start && !rst_rose)
        time_clkrst_reset++;
      else if (rst_fell || rst_rose)
        time_clkrst_across++;
      if (cycles != 2 || error)
        fail($sformatf("%s completed on pclk edge %0d with pslverr %0d, the note gives CLKRST the 2nd edge without pslverr",
                       name, cycles, error));
      if (!write && !test_mode && !access_rst_start && !rst_rose && rdata[1] !== 1'b0)
        fail($sformatf("%s returned %08h with rst_n low throughout, the note gives CLKRST[1] = 0 during the reset",
                       name, rdata));
    end else if (!access_rst_start && !rst_rose) begin
      time_refused_reset++;
      if (cycles != 2 || !error)
        fail($sformatf("%s with rst_n low completed on pclk edge %0d with pslverr %0d, the note gives at once (2nd edge) with pslverr",
                       name, cycles, error));
    end else if (domain_up && timeout_pending && clk_started_ns <= access_timeout_ns && !clk_restarting) begin
      time_refused_timeout++;
      if (cycles != 2 || !error)
        fail($sformatf("%s behind a time-out completed on pclk edge %0d with pslverr %0d, the note gives at once (2nd edge) with pslverr",
                       name, cycles, error));
    end else if (domain_up && timeout_pending && access_start_ns < clk_started_ns + restart_settle_ns()) begin
      time_weak_restart++;
      if (!(cycles == 2 && error) && cycles != 7 && cycles != 8)
        fail($sformatf("%s while a time-out may be outstanding completed on pclk edge %0d with pslverr %0d, outside at once (2nd) and a crossing (7th or 8th)",
                       name, cycles, error));
    end else if (domain_up && clk_steady) begin
      if (cycles == 7)
        time_crossing_7++;
      else if (cycles == 8)
        time_crossing_8++;
      else
        time_crossing_other++;
      if (cycles != 7 && cycles != 8)
        fail($sformatf("%s completed on pclk edge %0d, the note gives the 7th or 8th for a clk-domain access with clk running",
                       name, cycles));
    end else if (domain_up && clk_halted) begin
      time_timeout++;
      if (cycles != 66 || !error)
        fail($sformatf("%s with clk stopped completed on pclk edge %0d with pslverr %0d, the note gives a time-out on the 66th with pslverr",
                       name, cycles, error));
    end else if (domain_up) begin
      time_weak_clk++;
      if (cycles > 66)
        fail($sformatf("%s with clk stopped or started inside it completed on pclk edge %0d, after the note's time-out on the 66th",
                       name, cycles));
    end else if (access_rst_start && access_rise_edges >= 3 && rst_fell && clk_steady) begin
      time_weak_fall++;
      if (cycles < 2 || cycles > 8)
        fail($sformatf("%s cut by rst_n completed on pclk edge %0d, outside the 2nd to the 8th",
                       name, cycles));
    end else begin
      time_weak_window++;
      if (!(cycles == 2 && error) && cycles != 7 && cycles != 8)
        fail($sformatf("%s at the release of rst_n completed on pclk edge %0d with pslverr %0d, outside at once (2nd) and a crossing (7th or 8th)",
                       name, cycles, error));
    end

    if (!local_access && error && cycles >= 64)
      apb_timeout_ns = access_end_ns;
  endtask

  // The APB master resets with presetn, so it drops the access at once and reports it aborted.
  // cycles counts pclk edges from the start of the setup phase to the completing edge (2 without wait states).
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output int cycles);
    logic [2:0] ctrl_before;
    real ready_since_ns;
    rdata = '0;
    error = 1'b0;
    cycles = 0;
    apb_aborted = 1'b0;
    if (!presetn)
      wait (presetn);
    @(posedge pclk);
    apb_paddr <= address;
    apb_pwrite <= write;
    apb_pwdata <= wdata;
    apb_select <= 1'b1;
    apb_enable <= 1'b0;
    access_start_ns = $realtime;
    access_start_cycle = cycle;
    access_rst_start = rst_n;
    access_clk_start = clk_run;
    access_rise_edges = rise_pclk_edges;
    access_presetn_edges = presetn_pclk_edges;
    access_timeout_ns = apb_timeout_ns;
    apb_active = 1'b1;
    apb_cycle = 0;
    ctrl_before = ctrl_value;
    if (write && address[11:2] == 0)
      ctrl_value[2] = 1'b1;
    while (1) begin
      @(posedge pclk);
      cycles++;
      apb_cycle = cycles;
      if (!presetn) begin
        apb_aborted = 1'b1;
        break;
      end
      if (cycles == 1) begin
        apb_enable <= 1'b1;
        access_setup_end_ns = $realtime;
        access_clk_setup_end = clk_run;
      end else if (apb_pready)
        break;
      if (cycles > 200) begin
        fail($sformatf("APB access to %03h never completed", address));
        break;
      end
    end
    apb_select <= 1'b0;
    apb_enable <= 1'b0;
    apb_active = 1'b0;
    access_end_ns = $realtime;
    access_end_cycle = cycle;
    if (!apb_aborted) begin
      rdata = apb_prdata;
      error = apb_pslverr;

      // rst_n falling before pready has risen in the access phase refuses every address but CLKRST
      ready_since_ns = (pready_rose_ns > access_setup_end_ns) ? pready_rose_ns : access_setup_end_ns;
      if (address[11:2] != CLKRST[11:2] && clk_reset_fell_ns > access_start_ns && clk_reset_fell_ns < ready_since_ns
          && !error)
        fail($sformatf("access to %03h in progress at rst_n completed without pslverr", address));
      check_access_time(write, address, rdata, error, cycles);
      if (!write && !error && address[11:2] == ERROR[11:2])
        check_error_time(rdata);
      if (!write && !error && address[11:2] == STATUS[11:2])
        check_status_time(rdata);
      if (write && !error && address[11:2] == ERROR[11:2])
        note_error_clear(wdata[1:0]);
    end
    if (write && address[11:2] == 0) begin
      if (!apb_aborted && !error)
        ctrl_value = {1'b0, wdata[1:0]};
      else if (error)
        ctrl_value = ctrl_before;
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    int cycles;
    apb_access(1'b1, address, wdata, rdata, error, cycles);
    if (apb_aborted)
      fail($sformatf("write of %03h aborted", address));
    else if (error)
      fail($sformatf("write of %08h to %03h completed with pslverr", wdata, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    logic error;
    int cycles;
    apb_access(1'b0, address, '0, rdata, error, cycles);
    if (apb_aborted)
      fail($sformatf("read of %03h aborted", address));
    else if (error)
      fail($sformatf("read of %03h completed with pslverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    apb_read(address, rdata);
    if (rdata !== value)
      fail($sformatf("%s: %03h reads %08h, expected %08h", what, address, rdata, value));
  endtask

  // presetn clears the APB outputs at once
  always @(negedge presetn)
    if (powered) begin
      #0.2;
      if (!presetn && !(apb_pready === 1'b0 && apb_pslverr === 1'b0 && apb_prdata === '0))
        fail("APB outputs not cleared just after presetn fell");
    end

  always @(posedge pclk)
    if (powered && !presetn && !(apb_pready === 1'b0 && apb_pslverr === 1'b0 && apb_prdata === '0))
      fail("APB outputs not cleared while presetn is low");

  // TABLES
  function automatic logic [11:0] bm_address(input int b, input int l);
    return 12'h400 + 12'(4 * (8 * b + l));
  endfunction

  function automatic logic [11:0] p_address(input int s, input int g);
    return 12'h600 + 12'(4 * (4 * s + g));
  endfunction

  function automatic logic [31:0] bm_default(input int b, input int l);
    int d;
    d = 2 * l - b;
    if (d < 0)
      d = -d;
    d = 2 * d;
    return (d > 31) ? 32'd31 : 32'(d);
  endfunction

  function automatic logic [31:0] p_default(input int s, input int g);
    return ((s == 0 && g == 3) || (s == 3 && g == 0)) ? 32'd1 : 32'd0;
  endfunction

  // RUN HELPERS
  task automatic apply_cfg(input string name);
    int count;
    read_file_cfg(name, count);
    for (int i = 1; i <= count; i++)
      apb_write(file_cfg[i][43:32], file_cfg[i][31:0]);
  endtask

  task automatic power_up(input real low_ns);
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    presetn = 1'b1;
    powered = 1'b1;
    repeat (4)
      @(posedge pclk);
  endtask

  task automatic pulse_clk_reset(input real low_ns);
    @(posedge clk);
    #2.9;
    rst_n = 1'b0;
    clear_streams();
    #(low_ns);
    rst_n = 1'b1;
    repeat (4)
      @(posedge pclk);
  endtask

  // Waits until every queued beat has moved, then a little longer to catch extra output beats.
  task automatic wait_streams(input string what);
    logic [31:0] rdata;
    int idle;
    int progress;
    int last_progress;
    idle = 0;
    last_progress = -1;
    while (prg_index < prg_end || bin_index < bin_end || lvl_index < lvl_end || rd_index < rd_end) begin
      @(posedge clk);
      progress = prg_index + bin_index + lvl_index + rd_index;
      if (progress != last_progress)
        idle = 0;
      else
        idle++;
      last_progress = progress;
      if (idle > 20000) begin
        fail($sformatf("%s: streams stalled with prg_in %0d/%0d lvl_out %0d/%0d bin_in %0d/%0d rd_out %0d/%0d",
                       what, prg_index, prg_end, lvl_index, lvl_end, bin_index, bin_end, rd_index, rd_end));
        finish_run();
      end
    end
    repeat (200)
      @(posedge clk);

    // both paths drained
    if (rst_n && presetn && clk_run && prg_inflight == 0 && rd_inflight == 0) begin
      apb_read(STATUS, rdata);
      status_drained_checks++;
      if (rdata[1:0] !== 2'b00)
        fail($sformatf("%s: STATUS reads %08h with both paths drained, the note gives STATUS[1:0] = 0", what, rdata));
    end
  endtask

  // STATUS and the counters may only be judged when nothing they follow changed around the access.
  int status_checks_busy = 0;

  task automatic poll_status(input logic [11:0] address);
    logic [31:0] rdata;
    logic error;
    int cycles;
    int start_cycle;
    logic prg_steady;
    logic rd_steady;
    start_cycle = cycle;
    apb_access(1'b0, address, '0, rdata, error, cycles);
    if (apb_aborted || !rst_n || clk_reset_fell_ns > 0.0 && clk_reset_fell_ns > $realtime - 20.0 * cycles - 50.0)
      return;
    if (error) begin
      fail($sformatf("poll of %03h completed with pslverr", address));
      return;
    end
    prg_steady = prg_change_cycle < start_cycle - 3;
    rd_steady = rd_change_cycle < start_cycle - 3;
    case (address)
      STATUS: begin
        if (prg_steady && rdata[0] != (prg_inflight > 0))
          fail($sformatf("STATUS[0] is %0d with %0d program packets in the path", rdata[0], prg_inflight));
        if (rd_steady && rdata[1] != (rd_inflight > 0))
          fail($sformatf("STATUS[1] is %0d with %0d read packets in the path", rdata[1], rd_inflight));
        if (prg_steady && prg_inflight == 0 && rdata[2] != map_tag)
          fail($sformatf("STATUS[2] is %0d, map tag channel is %0d", rdata[2], map_tag));
        if (rdata[31:3] != 0)
          fail($sformatf("STATUS unused bits read %08h", rdata));
        if (prg_steady && prg_inflight > 0 && rd_steady && rd_inflight > 0)
          status_checks_busy++;
      end
      PRG_COUNT:
        if (prg_steady && rdata != (prg_sent % 65536))
          fail($sformatf("PRG_COUNT reads %0d after %0d packets", rdata, prg_sent));
      RD_COUNT:
        if (rd_steady && rdata != (rd_sent % 65536))
          fail($sformatf("RD_COUNT reads %0d after %0d packets", rdata, rd_sent));
      default: ;
    endcase
  endtask

  // TESTS
  task automatic test_stream_case(input string name);
    power_up(200.0);
    load_streams(name, -1, -1, 1'b0);
    apply_cfg(name);
    wait_streams(name);
  endtask

  // The read sink stalls for 300 to 555 cycles after the first word of each packet, so both corner turns fill
  // and the input waits at the overlap rows. Bin packets are 120 to 247 cycles apart, so after a 1-block packet
  // the lanes idle and the next packet's first group starts while the last two groups still wait for the sink.
  // The stalls case ends on an even number of groups, and its 3-block packet (five groups) sits between the two
  // 1-block packets, so that they start after an even and after an odd number of groups.
  task automatic test_stalls();
    int first;
    test_stream_case("stalls");
    first = rd_packet;
    gaps_on = 1'b0;
    long_stalls = 1'b1;
    append_read_packets("stalls", '{7, 2, 3, 5, 1, 4, 0});
    wait_streams("stalls under long sink stalls");
    if (rd_packet - first != 7)
      fail($sformatf("%0d read packets replayed under long stalls, expected 7", rd_packet - first));
    long_stalls = 1'b0;
  endtask

  // Every valid bit in turn, from reset with the SRAM contents of the first case kept
  task automatic test_classmap();
    test_stream_case("classmap");
    pulse_clk_reset(200.0);
    load_streams("classmap_blocks", -1, -1, 1'b0);
    apply_cfg("classmap_blocks");
    wait_streams("classmap_blocks");
  endtask

  task automatic test_workload();
    real rate;
    real sum;
    int measured;
    int cells;
    int span;
    power_up(200.0);
    load_streams("workload", -1, -1, 1'b0);
    apply_cfg("workload");
    wait_streams("workload");

    // read rate over back-to-back packets after the first
    if (rd_packet < 3) begin
      fail($sformatf("workload has %0d read packets, at least 3 are needed for the rate", rd_packet));
    end else begin
      cells = 0;
      for (int p = 2; p < rd_packet; p++)
        cells += 256 * (rd_words[p] / 23);
      span = rd_last_cycle[rd_packet - 1] - rd_last_cycle[1];
      rate = real'(cells) / real'(span);
      $display("FIGURE read_cells_per_cycle %0.4f", rate);
    end

    // program rate inside packets
    sum = 0.0;
    measured = 0;
    for (int p = 0; p < lvl_packet; p++) begin
      cells = 256 * (lvl_beats[p] / 32);
      span = lvl_last_cycle[p] + 2 - lvl_first_cycle[p];
      sum += real'(cells) / real'(span);
      measured++;
    end
    if (measured == 0)
      fail("workload has no program packets");
    else
      $display("FIGURE program_cells_per_cycle %0.4f", sum / real'(measured));
    $display("FIGURE cycles %0d", cycle);
  endtask

  // The packing of a packet's last group ends earlier the fewer cells it holds, so the formula is exact between
  // tlasts of packets whose last groups hold the same number of cells. Packets first to last - 1 ran back to back.
  task automatic check_read_spans(input int first, input int last);
    int blocks;
    int fill [PACKET_DEPTH];
    int expected;
    int measured;
    for (int p = first; p < last; p++) begin
      blocks = rd_words[p] / 23;
      fill[p] = (256 * blocks) % 160;
      if (p > first)
        $display("read packet %0d: %0d blocks, %0d cycles after the previous tlast (formula %0d)", p, blocks,
                 rd_last_cycle[p] - rd_last_cycle[p - 1], 56 * ((256 * blocks + 159) / 160));
    end
    for (int j = first + 1; j < last; j++) begin
      expected = 0;
      for (int i = j - 1; i >= first; i--) begin
        blocks = rd_words[i + 1] / 23;
        expected += 56 * ((256 * blocks + 159) / 160);
        if (fill[i] == fill[j]) begin
          measured = rd_last_cycle[j] - rd_last_cycle[i];
          if (measured != expected)
            fail($sformatf("read packets %0d to %0d took %0d cycles between tlasts, formula gives %0d", i + 1, j,
                           measured, expected));
          break;
        end
      end
    end
  endtask

  // Read packets are independent under fixed tables, so a case's packets can be replayed in any order.
  task automatic append_read_packets(input string name, input int packets [7]);
    int count;
    int packet;
    int bin_base;
    int rd_base;
    bin_base = bin_end;
    rd_base = rd_end;
    read_file_bin(name, count);
    foreach (packets[n]) begin
      packet = 0;
      for (int i = 1; i <= count; i++) begin
        if (packet == packets[n] && bin_base < BIN_DEPTH) begin
          bin_beat[bin_base] = file_bin[i][33:0];
          bin_base++;
        end
        if (file_bin[i][33])
          packet++;
      end
    end
    read_file_rd(name, count);
    foreach (packets[n]) begin
      packet = 0;
      for (int i = 1; i <= count; i++) begin
        if (packet == packets[n] && rd_base < RD_DEPTH) begin
          rd_expect[rd_base] = file_rd[i][33:0];
          rd_base++;
        end
        if (file_rd[i][33])
          packet++;
      end
    end
    if (bin_base >= BIN_DEPTH || rd_base >= RD_DEPTH)
      fail("replayed packets exceed the bench's buffer");
    bin_end = bin_base;
    rd_end = rd_base;
  endtask

  task automatic test_lengths();
    logic [31:0] rdata;
    int blocks;
    int expected;
    int measured;
    int error_packet;
    int beats;
    int first;
    power_up(200.0);
    load_streams("lengths", -1, -1, 1'b0);
    apply_cfg("lengths");
    apb_expect(ERROR, 32'h0, "ERROR before any packet");

    // program error is flagged before the read error packet arrives
    error_packet = -1;
    beats = 0;
    for (int i = 0; i < bin_end; i++) begin
      beats++;
      if (bin_beat[i][33]) begin
        if (beats % 32 != 0 && error_packet < 0)
          error_packet = i + 1 - beats;
        beats = 0;
      end
    end
    // ERROR polled through both length errors
    while (lvl_index < lvl_end)
      apb_read(ERROR, rdata);
    repeat (10)
      @(posedge clk);
    if (error_packet >= 0 && bin_index >= error_packet)
      fail("bench: read error packet reached the input before the program path finished");
    apb_expect(ERROR, 32'h1, "ERROR after the program length error");
    apb_write(ERROR, 32'h2);
    apb_expect(ERROR, 32'h1, "ERROR after writing 1 to its clear bit 1");
    apb_write(ERROR, 32'h1);
    apb_expect(ERROR, 32'h0, "ERROR after clearing bit 0");

    while (rd_index < rd_end)
      apb_read(ERROR, rdata);
    wait_streams("lengths");
    apb_expect(ERROR, 32'h2, "ERROR after the read length error");
    apb_write(ERROR, 32'h0);
    apb_expect(ERROR, 32'h2, "ERROR after writing 0");
    apb_write(ERROR, 32'hFFFF_FFFF);
    apb_expect(ERROR, 32'h0, "ERROR after clearing");

    check_read_spans(0, rd_packet);

    // replay so that every size follows a packet whose last group holds as many cells
    first = rd_packet;
    append_read_packets("lengths", '{0, 0, 1, 1, 3, 2, 2});
    wait_streams("lengths replay");
    check_read_spans(first, rd_packet);
    apb_expect(PRG_COUNT, 32'(prg_sent % 65536), "PRG_COUNT after lengths");
    apb_expect(RD_COUNT, 32'(rd_sent % 65536), "RD_COUNT after lengths");
  endtask

  // rst_n alone while all four streams are inside packets and an APB access is under way
  task automatic test_reset_clk();
    logic [31:0] rdata;
    logic error;
    int cycles;
    int waited;
    int before_lvl;
    int before_rd;
    real fell_ns;
    logic poll_stop;
    logic first_error;

    power_up(200.0);
    load_streams("reset_before", -1, -1, 1'b0);
    apply_cfg("reset_before");

    poll_stop = 1'b0;
    fork
      begin
        while (!poll_stop)
          poll_status(STATUS);
      end
      begin
        waited = 0;
        while (!(!prg_first && lvl_packet_beats > 0 && !bin_first && rd_packet_words > 0 && apb_active &&
                 apb_cycle >= 1)) begin
          @(posedge clk);
          waited++;
          if (waited > 40000) begin
            fail("bench: the streams were never all inside packets at once");
            finish_run();
          end
        end
        #3.1;
        before_lvl = lvl_index;
        before_rd = rd_index;
        rst_n = 1'b0;
        fell_ns = $realtime;
        poll_stop = 1'b1;
        clear_streams();
      end
    join
    $display("rst_n fell after %0d level beats and %0d read words", before_lvl, before_rd);
    load_streams("reset_after", -1, -1, 1'b0);
    if ($realtime < fell_ns + 250.0)
      #(fell_ns + 250.0 - $realtime);
    rst_n = 1'b1;

    // first access after the reset, refused without effect or done
    apb_access(1'b1, bm_address(3, 2), 32'h1F, rdata, error, cycles);
    first_error = error;
    apb_expect(bm_address(3, 2), first_error ? bm_default(3, 2) : 32'h1F, "BM written just after rst_n");
    apb_write(bm_address(3, 2), bm_default(3, 2));
    apb_expect(CLKRST, 32'h3, "CLKRST after rst_n");
    apb_write(CLKRST, 32'h1);
    apb_expect(CLKRST, 32'h2, "CLKRST after clearing");
    apb_expect(CTRL, 32'h0, "CTRL after rst_n");

    apply_cfg("reset_after");
    wait_streams("reset_after");

    // CLKRST polled across the fall of rst_n, while it is low and across its rise
    for (int k = 0; k < 2; k++) begin
      fork
        apb_access(1'b0, CLKRST, '0, rdata, error, cycles);
        begin
          @(posedge pclk);
          repeat (k)
            @(posedge pclk);
          #7.0;
          rst_n = 1'b0;
          fell_ns = $realtime;
          clear_streams();
        end
      join
      while ($realtime < fell_ns + 150.0) begin
        apb_access(1'b0, CLKRST, '0, rdata, error, cycles);
        apb_access(1'b1, CLKRST, 32'h1, rdata, error, cycles);
      end
      fork
        apb_access(1'b0, CLKRST, '0, rdata, error, cycles);
        begin
          @(posedge pclk);
          repeat (k)
            @(posedge pclk);
          #7.0;
          rst_n = 1'b1;
        end
      join
      repeat (4)
        apb_access(1'b0, CLKRST, '0, rdata, error, cycles);
      apb_expect(CLKRST, 32'h3, "CLKRST after polls across rst_n");
      apb_write(CLKRST, 32'h1);
    end
  endtask

  // presetn alone in mid-access while both paths run
  task automatic test_reset_apb();
    logic [31:0] rdata;
    logic error;
    int cycles;
    int crossing;
    power_up(200.0);
    pulse_clk_reset(200.0);
    apb_expect(CLKRST, 32'h3, "CLKRST after rst_n alone");
    load_streams("reset_before", -1, -1, 1'b0);
    apply_cfg("reset_before");
    repeat (60)
      @(posedge clk);
    apb_access(1'b0, STATUS, '0, rdata, error, cycles);
    crossing = cycles;

    for (int k = 0; k < crossing && k < 5; k++) begin
      fork
        begin
          if (k % 2 == 0)
            apb_access(1'b0, STATUS, '0, rdata, error, cycles);
          else
            apb_access(1'b1, CTRL, 32'h3, rdata, error, cycles);
        end
        begin
          @(posedge pclk);
          repeat (k)
            @(posedge pclk);
          #7.0;
          if (!apb_active)
            fail($sformatf("bench: access over before presetn at cycle %0d", k));
          if (lvl_index >= lvl_end || rd_index >= rd_end)
            fail("bench: traffic over before presetn");
          presetn = 1'b0;
          #(100.0 + 3.7 * k);
          presetn = 1'b1;
        end
      join
      if (!apb_aborted)
        fail("APB access was not cut by presetn");

      // access in the first pclk cycle after presetn
      apb_access(1'b0, CTRL, '0, rdata, error, cycles);
      if (error || rdata !== 32'h3)
        fail($sformatf("first read after presetn: pslverr %0d data %08h, expected CTRL 3", error, rdata));
      apb_expect(CLKRST, 32'h2, "CLKRST after presetn");
      repeat (5)
        @(posedge pclk);
    end
    wait_streams("reset_before under presetn");
  endtask

  // A1 is written just before the crossing write to A2. M1 and M2 are where a mix of the two addresses would land.
  localparam logic [11:0] A1 = 12'h420;     // BM[1][0]
  localparam logic [11:0] A2 = 12'h4A4;     // BM[5][1]
  localparam logic [11:0] M1 = 12'h4A0;     // BM[5][0]
  localparam logic [11:0] M2 = 12'h424;     // BM[1][1]

  task automatic run_reset_after_part(input logic fresh);
    if (fresh) begin
      load_streams("reset_after", 1, 1, 1'b0);
      apply_cfg("reset_after");
    end else
      load_streams("reset_after", 0, 1, 1'b1);
    wait_streams("reset_after part");
  endtask

  // kind 0 is rst_n alone, 1 presetn alone, 2 both
  task automatic reset_trial(input int kind, input int k);
    logic [31:0] saved [4];
    logic [11:0] address [4];
    logic [31:0] rdata;
    logic error;
    int cycles;
    logic crossing_aborted;
    logic active_at_reset;
    logic first_done;
    logic first_error;
    logic [31:0] first_data;
    string tag;

    tag = $sformatf("%s reset at cycle %0d of a write",
                    kind == 0 ? "rst_n" : (kind == 1 ? "presetn" : "both"), k);
    address = '{A1, A2, M1, M2};
    for (int i = 0; i < 4; i++)
      apb_read(address[i], saved[i]);
    apb_write(A2, 32'h05);
    apb_write(M1, 32'h03);
    apb_write(M2, 32'h0C);
    apb_write(A1, 32'h10);

    first_done = 1'b0;
    first_error = 1'b0;
    first_data = '0;
    fork
      begin
        apb_access(1'b1, A2, 32'h1F, rdata, error, cycles);
        crossing_aborted = apb_aborted;
      end
      begin
        @(posedge pclk);
        repeat (k)
          @(posedge pclk);
        #7.0;
        active_at_reset = apb_active;
        if (kind != 1) begin
          rst_n = 1'b0;
          clear_streams();
        end
        if (kind != 0)
          presetn = 1'b0;
        #100.0;
        rst_n = 1'b1;
        presetn = 1'b1;
        if (!apb_active) begin
          apb_access(1'b0, A1, '0, first_data, first_error, cycles);
          first_done = !apb_aborted;
        end
      end
    join

    if (kind != 0 && active_at_reset && !crossing_aborted)
      fail($sformatf("%s: APB access not cut by presetn", tag));
    if (kind == 1) begin
      if (!first_done || first_error || first_data !== 32'h10)
        fail($sformatf("%s: first read after presetn gave pslverr %0d data %08h, expected 10", tag, first_error,
                       first_data));
      apb_expect(A1, 32'h10, $sformatf("%s: register written just before", tag));
      apb_read(A2, rdata);
      if (rdata !== 32'h05 && rdata !== 32'h1F)
        fail($sformatf("%s: crossing write left %08h, expected old 05 or new 1F", tag, rdata));
      apb_expect(M1, 32'h03, $sformatf("%s: mixed address", tag));
      apb_expect(M2, 32'h0C, $sformatf("%s: mixed address", tag));
      apb_expect(CLKRST, 32'h2, $sformatf("%s: CLKRST", tag));
      for (int i = 0; i < 4; i++)
        apb_write(address[i], saved[i]);
      run_reset_after_part(1'b0);
    end else begin
      if (first_done && !first_error && first_data !== bm_default(1, 0))
        fail($sformatf("%s: first read after the reset gave %08h, expected the reset value", tag, first_data));
      repeat (4)
        @(posedge pclk);
      apb_expect(A1, bm_default(1, 0), $sformatf("%s: A1 after reset", tag));
      apb_expect(A2, bm_default(5, 1), $sformatf("%s: A2 after reset", tag));
      apb_expect(M1, bm_default(5, 0), $sformatf("%s: M1 after reset", tag));
      apb_expect(M2, bm_default(1, 1), $sformatf("%s: M2 after reset", tag));
      apb_expect(CLKRST, kind == 0 ? 32'h3 : 32'h2, $sformatf("%s: CLKRST", tag));
      apb_write(CLKRST, 32'h1);
      run_reset_after_part(1'b1);
    end
  endtask

  task automatic test_reset_min();
    logic [31:0] rdata;
    logic [31:0] current;
    logic error;
    int cycles;
    power_up(100.0);
    apb_expect(CLKRST, 32'h2, "CLKRST after both resets from power-up");
    run_reset_after_part(1'b1);
    for (int kind = 0; kind < 3; kind++) begin
      apb_read(A2, current);
      apb_access(1'b1, A2, current, rdata, error, cycles);
      if (error)
        fail("reference write for reset_min completed with pslverr");
      $display("write crossing takes %0d pclk edges", cycles);
      for (int k = 0; k <= cycles + 3; k++)
        reset_trial(kind, k);
    end
  endtask

  task automatic test_apb();
    logic [31:0] rdata;
    logic [31:0] pattern;
    logic error;
    int cycles;
    logic [11:0] unused [10];

    power_up(200.0);

    // reset values
    apb_expect(CTRL, 32'h0, "CTRL reset value");
    apb_expect(STATUS, 32'h0, "STATUS reset value");
    apb_expect(ERROR, 32'h0, "ERROR reset value");
    apb_expect(CLKRST, 32'h2, "CLKRST after both resets");
    apb_expect(PRG_COUNT, 32'h0, "PRG_COUNT reset value");
    apb_expect(RD_COUNT, 32'h0, "RD_COUNT reset value");
    for (int b = 0; b < 16; b++)
      for (int l = 0; l < 8; l++)
        apb_expect(bm_address(b, l), bm_default(b, l), $sformatf("BM[%0d][%0d] reset value", b, l));
    for (int s = 0; s < 4; s++)
      for (int g = 0; g < 4; g++)
        apb_expect(p_address(s, g), p_default(s, g), $sformatf("P[%0d][%0d] reset value", s, g));

    // read-write registers
    apb_write(CTRL, 32'hFFFF_FFFF);
    apb_expect(CTRL, 32'h3, "CTRL after writing ones");
    apb_write(CTRL, 32'h2);
    apb_expect(CTRL, 32'h2, "CTRL after writing 2");
    apb_write(CTRL, 32'h0);
    apb_expect(CTRL, 32'h0, "CTRL after writing 0");
    for (int b = 0; b < 16; b++)
      for (int l = 0; l < 8; l++)
        apb_write(bm_address(b, l), 32'hFFFF_FFE0 | ((7 * (8 * b + l) + 3) & 31));
    for (int s = 0; s < 4; s++)
      for (int g = 0; g < 4; g++)
        apb_write(p_address(s, g), 32'hA5A5_A5E0 | ((11 * (4 * s + g) + 5) & 31));
    for (int b = 0; b < 16; b++)
      for (int l = 0; l < 8; l++)
        apb_expect(bm_address(b, l), (7 * (8 * b + l) + 3) & 31, $sformatf("BM[%0d][%0d] written", b, l));
    for (int s = 0; s < 4; s++)
      for (int g = 0; g < 4; g++)
        apb_expect(p_address(s, g), (11 * (4 * s + g) + 5) & 31, $sformatf("P[%0d][%0d] written", s, g));

    // byte address bits ignored
    apb_write(bm_address(2, 5) | 12'h3, 32'h11);
    apb_expect(bm_address(2, 5) | 12'h1, 32'h11, "BM through a byte address");

    // read-only registers
    apb_write(STATUS, 32'hFFFF_FFFF);
    apb_write(PRG_COUNT, 32'hFFFF_FFFF);
    apb_write(RD_COUNT, 32'hFFFF_FFFF);
    apb_expect(STATUS, 32'h0, "STATUS after a write");
    apb_expect(PRG_COUNT, 32'h0, "PRG_COUNT after a write");
    apb_expect(RD_COUNT, 32'h0, "RD_COUNT after a write");

    // write-one-to-clear registers
    apb_write(ERROR, 32'hFFFF_FFFF);
    apb_expect(ERROR, 32'h0, "ERROR after writing ones");
    apb_write(CLKRST, 32'h1);
    apb_expect(CLKRST, 32'h2, "CLKRST after clearing");

    // unused addresses
    unused = '{12'h018, 12'h01C, 12'h05C, 12'h100, 12'h23C, 12'h3FC, 12'h640, 12'h800, 12'hC00, 12'hFFC};
    foreach (unused[i]) begin
      apb_access(1'b1, unused[i], 32'hFFFF_FFFF, rdata, error, cycles);
      if (error)
        fail($sformatf("write to unused %03h completed with pslverr", unused[i]));
      apb_access(1'b0, unused[i], '0, rdata, error, cycles);
      if (error || rdata !== 32'h0)
        fail($sformatf("unused %03h reads %08h with pslverr %0d", unused[i], rdata, error));
    end
    apb_expect(CTRL, 32'h0, "CTRL after writes to unused addresses");

    // A read or a write elsewhere must leave every entry as written, including those read back already.
    for (int b = 0; b < 16; b++)
      for (int l = 0; l < 8; l++)
        apb_expect(bm_address(b, l), (b == 2 && l == 5) ? 32'h11 : (7 * (8 * b + l) + 3) & 31,
                   $sformatf("BM[%0d][%0d] read again after other accesses", b, l));
    for (int s = 0; s < 4; s++)
      for (int g = 0; g < 4; g++)
        apb_expect(p_address(s, g), (11 * (4 * s + g) + 5) & 31,
                   $sformatf("P[%0d][%0d] read again after other accesses", s, g));

    // rst_n restores the tables and records itself in CLKRST
    fork
      begin
        @(posedge clk);
        #2.9;
        rst_n = 1'b0;
        #400.0;
        rst_n = 1'b1;
      end
      begin
        #150.0;
        apb_access(1'b0, CTRL, '0, rdata, error, cycles);
        if (error && cycles != 2)
          fail($sformatf("access during rst_n refused after %0d pclk edges, not at once", cycles));
        if (!error && rdata !== 32'h0)
          fail($sformatf("access during rst_n read CTRL %08h", rdata));
        apb_access(1'b0, CLKRST, '0, rdata, error, cycles);
        if (!error && rdata[1] !== 1'b0)
          fail($sformatf("CLKRST reads %08h while rst_n is low", rdata));
      end
    join
    repeat (4)
      @(posedge pclk);
    apb_expect(CLKRST, 32'h3, "CLKRST after rst_n");
    apb_write(CLKRST, 32'h2);
    apb_expect(CLKRST, 32'h3, "CLKRST after writing its read-only bit");
    apb_write(CLKRST, 32'h1);
    apb_expect(CLKRST, 32'h2, "CLKRST after clearing bit 0");
    for (int b = 0; b < 16; b += 5)
      for (int l = 0; l < 8; l++)
        apb_expect(bm_address(b, l), bm_default(b, l), $sformatf("BM[%0d][%0d] after rst_n", b, l));
    for (int s = 0; s < 4; s++)
      apb_expect(p_address(s, 3 - s), p_default(s, 3 - s), $sformatf("P[%0d][%0d] after rst_n", s, 3 - s));

    // clk stopped: the access times out, the next is refused at once
    fork
      apb_access(1'b1, bm_address(2, 3), 32'h15, rdata, error, cycles);
      begin
        @(posedge pclk);
        #1.0;
        clk_run = 1'b0;
      end
    join
    if (!error || cycles < 64 || cycles > 66)
      fail($sformatf("access with clk stopped ended after %0d pclk edges with pslverr %0d", cycles, error));
    $display("access with clk stopped ended after %0d pclk edges", cycles);
    apb_access(1'b1, bm_address(4, 4), 32'h1A, rdata, error, cycles);
    if (!error || cycles != 2)
      fail($sformatf("write behind a timed-out request: pslverr %0d after %0d pclk edges", error, cycles));
    apb_access(1'b0, bm_address(4, 4), '0, rdata, error, cycles);
    if (!error || cycles != 2)
      fail($sformatf("read behind a timed-out request: pslverr %0d after %0d pclk edges", error, cycles));
    repeat (10)
      @(posedge pclk);
    clk_run = 1'b1;
    repeat (20)
      @(posedge pclk);
    apb_read(bm_address(2, 3), rdata);
    if (rdata !== bm_default(2, 3) && rdata !== 32'h15)
      fail($sformatf("timed-out write left %08h", rdata));
    apb_expect(bm_address(4, 4), bm_default(4, 4), "write refused behind a timed-out request");
    apb_write(bm_address(6, 6), 32'h09);
    apb_expect(bm_address(6, 6), 32'h09, "write after clk restarted");
    apb_write(bm_address(2, 3), bm_default(2, 3));
    apb_write(bm_address(6, 6), bm_default(6, 6));

    // STATUS and counters during traffic
    pulse_clk_reset(200.0);
    apb_write(CLKRST, 32'h1);
    load_streams("reset_after", -1, -1, 1'b0);
    apply_cfg("reset_after");
    while (prg_index < prg_end || bin_index < bin_end || lvl_index < lvl_end || rd_index < rd_end) begin
      poll_status(STATUS);
      poll_status(PRG_COUNT);
      poll_status(RD_COUNT);
    end
    wait_streams("reset_after under polling");
    if (status_checks_busy == 0)
      fail("bench: STATUS was never read with both paths busy");
    apb_expect(STATUS, {29'h0, map_tag, 2'b00}, "STATUS when idle");
    apb_expect(PRG_COUNT, 32'(prg_sent % 65536), "PRG_COUNT when idle");
    apb_expect(RD_COUNT, 32'(rd_sent % 65536), "RD_COUNT when idle");
    apb_expect(ERROR, 32'h0, "ERROR after clean traffic");

    // Test mode bypasses the reset synchronizers, so CLKRST[1] follows rst_n at once.
    test_mode = 1'b1;
    @(posedge pclk);
    #1.0;
    rst_n = 1'b0;
    clear_streams();
    apb_expect(CLKRST, 32'h1, "CLKRST in test mode while rst_n is low");

    // rst_n rises 1 ns before the edge that ends the setup phase, so the read samples CLKRST on
    // the first pclk edge after the release, before any clk or pclk synchronizer stage could pass it.
    fork
      apb_access(1'b0, CLKRST, '0, rdata, error, cycles);
      begin
        @(posedge pclk);
        #19.0;
        rst_n = 1'b1;
      end
    join
    if (error || rdata !== 32'h3)
      fail($sformatf("CLKRST in test mode sampled on the first pclk edge after rst_n rises: %08h, pslverr %0d", rdata, error));
    apb_expect(CLKRST, 32'h3, "CLKRST in test mode after rst_n");
    test_mode = 1'b0;
    pulse_clk_reset(200.0);
  endtask

  // table writes inside and between read packets
  task automatic test_tables();
    logic [31:0] rdata;
    logic error;
    int cycles;
    int idle_before;
    int waited;
    power_up(200.0);
    load_streams("tables_a", -1, -1, 1'b0);
    apply_cfg("tables_a");

    waited = 0;
    while (rd_index < 10) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail("tables_a: no read output");
        finish_run();
      end
    end
    idle_before = rd_idle_edges;
    apb_access(1'b1, bm_address(7, 3), bm_default(7, 3) ^ 32'h15, rdata, error, cycles);
    if (rd_idle_edges != idle_before)
      fail("bench: BM write was not inside a read packet");
    if (!error)
      fail("BM write inside a read packet completed without pslverr");
    idle_before = rd_idle_edges;
    apb_access(1'b1, p_address(1, 2), 32'h11, rdata, error, cycles);
    if (rd_idle_edges != idle_before)
      fail("bench: P write was not inside a read packet");
    if (!error)
      fail("P write inside a read packet completed without pslverr");
    wait_streams("tables_a");
    apb_expect(bm_address(7, 3), bm_default(7, 3), "BM entry after a refused write");
    apb_expect(p_address(1, 2), p_default(1, 2), "P entry after a refused write");

    apply_cfg("tables_b");
    load_streams("tables_b", -1, -1, 1'b1);
    wait_streams("tables_b");

    // final state of each lane
    pulse_clk_reset(200.0);
    load_streams("detector", -1, -1, 1'b0);
    apply_cfg("detector");
    wait_streams("detector");
  endtask

  // CLK STOPPED
  real clk_rose_ns = 0.0;
  int  clk_rises_after_ready = 0;         // clk edges since apb_pready last rose

  always @(posedge apb_pready)
    clk_rises_after_ready = 0;

  always @(posedge clk) begin
    clk_rose_ns = $realtime;
    clk_rises_after_ready++;
  end

  // The clk side needs two edges to see a request fall and drops its acknowledge on the third, so clk
  // stopped within two edges after pready rises leaves the acknowledge of a completed access high.
  int timeout_trials_early = 0;

  task automatic timeout_trial(input int index);
    logic [31:0] rdata;
    logic error;
    int cycles;
    int stop_point;
    int setup_gap;
    int refuse_gap;
    logic writes;
    string kind;
    string stop_name;
    string tag;

    stop_point = index % 3;
    setup_gap = 1 + (index / 3) % 3;
    refuse_gap = (index + index / 3) % 3;
    writes = index >= 9;
    kind = "read";
    if (writes)
      kind = "write";
    stop_name = "at pready";
    if (stop_point == 1)
      stop_name = "at completion";
    else if (stop_point == 2)
      stop_name = "4 ns after completion";
    tag = $sformatf("timeout trial %0d (clk stopped %s, gaps %0d and %0d)", index, stop_name, setup_gap, refuse_gap);

    // completed access, then clk stops at pready, at completion or 4 ns later
    fork
      apb_access(1'b0, STATUS, '0, rdata, error, cycles);
      if (stop_point == 0) begin
        @(posedge apb_pready);
        #1.0;
        clk_run = 1'b0;
      end
    join
    if (stop_point == 2)
      #4.0;
    clk_run = 1'b0;
    if (clk_rises_after_ready <= 2)
      timeout_trials_early++;
    if (error || rdata !== {29'h0, map_tag, 2'b00})
      fail($sformatf("%s: STATUS before the stop gave pslverr %0d data %08h", tag, error, rdata));

    // timed-out access
    repeat (setup_gap - 1)
      @(posedge pclk);
    if (writes)
      apb_access(1'b1, bm_address(2, 3), 32'h15, rdata, error, cycles);
    else
      apb_access(1'b0, STATUS, '0, rdata, error, cycles);
    if (!error || cycles < 64 || cycles > 66)
      fail($sformatf("%s: access with clk stopped ended after %0d pclk edges with pslverr %0d", tag, cycles,
                     error));

    // refused at once
    repeat (refuse_gap)
      @(posedge pclk);
    if (writes)
      apb_access(1'b1, bm_address(4, 4), 32'h1A, rdata, error, cycles);
    else
      apb_access(1'b0, CTRL, '0, rdata, error, cycles);
    if (!error || cycles != 2)
      fail($sformatf("%s: %s behind a timed-out request: pslverr %0d after %0d pclk edges", tag, kind, error,
                     cycles));

    // recovery, with a first access while the timed-out request may still be outstanding
    clk_run = 1'b1;
    apb_access(1'b0, CTRL, '0, rdata, error, cycles);
    if (!error && rdata !== 32'h3)
      fail($sformatf("%s: first read after clk restarted gave %08h", tag, rdata));
    repeat (20)
      @(posedge pclk);
    apb_expect(CTRL, 32'h3, $sformatf("%s: CTRL after clk restarted", tag));
    if (writes) begin
      apb_read(bm_address(2, 3), rdata);
      if (rdata !== bm_default(2, 3) && rdata !== 32'h15)
        fail($sformatf("%s: timed-out write left %08h", tag, rdata));
      apb_expect(bm_address(4, 4), bm_default(4, 4), $sformatf("%s: write refused behind a timed-out request", tag));
      apb_write(bm_address(2, 3), bm_default(2, 3));
      apb_expect(bm_address(2, 3), bm_default(2, 3), $sformatf("%s: write after clk restarted", tag));
    end
  endtask

  // Waits for the pclk edge before one that falls 0.5 to 1.5 ns after a clk edge. An access started there
  // crosses at the same phase every time, so its write lands on the same clk edge after psel rises.
  task automatic align_pclk();
    real phase;
    do begin
      @(posedge pclk);
      phase = $realtime + 20.0 - clk_rose_ns;
      while (phase >= period_ns)
        phase -= period_ns;
    end while (phase < 0.5 || phase >= 1.5);
  endtask

  // A first beat is offered on clk edge k after psel of a write that clears the path's enable, and clk
  // stops before edge k + 1. Once the write has completed the beat must wait for the enable.
  task automatic close_trial(input logic read_path, input int k, output logic write_done);
    logic [31:0] rdata;
    logic error;
    int cycles;
    int held_end;
    int queued_end;
    int held_index;
    logic ready;
    string path_name;
    string tag;

    path_name = "program";
    if (read_path)
      path_name = "read";
    tag = $sformatf("%s path, clk stopped after edge %0d of the CTRL write", path_name, k);

    // first beat queued and held back
    if (read_path) begin
      held_end = bin_end;
      load_streams("reset_after", 0, 1, 1'b1);
      queued_end = bin_end;
      bin_end = held_end;
    end else begin
      held_end = prg_end;
      load_streams("lengths", 1, 0, 1'b1);
      queued_end = prg_end;
      prg_end = held_end;
    end

    align_pclk();
    write_done = 1'b0;
    fork
      apb_access(1'b1, CTRL, read_path ? 32'h1 : 32'h2, rdata, error, cycles);
      begin
        wait (apb_psel);
        for (int edge_number = 1; edge_number <= k; edge_number++) begin
          @(posedge clk);
          #1.0;
          if (edge_number == k - 1) begin
            if (read_path)
              bin_end = queued_end;
            else
              prg_end = queued_end;
          end
        end
        clk_run = 1'b0;
        for (int i = 0; i < 6 && apb_active; i++) begin
          @(posedge pclk);
          #1.0;
        end
        if (!apb_active) begin
          write_done = 1'b1;
          ready = read_path ? bin_in_tready : prg_in_tready;
          if (ready)
            fail($sformatf("%s: tready is 1 when the write completes", tag));
        end
        clk_run = 1'b1;
      end
    join
    if (error)
      fail($sformatf("%s: write completed with pslverr", tag));

    // the beat waits while the enable is 0
    if (write_done) begin
      held_index = read_path ? bin_index : prg_index;
      for (int i = 0; i < 20; i++) begin
        @(posedge clk);
        #1.0;
        if (read_path ? bin_index != held_index : prg_index != held_index) begin
          fail($sformatf("%s: first beat accepted %0d clk edges after the restart", tag, i + 1));
          break;
        end
      end
    end

    apb_write(CTRL, 32'h3);
    wait_streams(tag);
  endtask

  task automatic test_clk_stop();
    logic write_done;
    int first_done;
    int last_open;
    string path_name;

    power_up(200.0);
    apb_write(CTRL, 32'h3);

    // stopped after a completed access
    for (int i = 0; i < 12; i++)
      timeout_trial(i);
    $display("%0d of 12 timeout trials stopped clk within two clk edges after pready rose", timeout_trials_early);
    if (timeout_trials_early == 0)
      fail("bench: no timeout trial stopped clk before the acknowledge could fall");

    // stopped on the edge that clears an enable
    for (int path = 0; path < 2; path++) begin
      path_name = "program";
      if (path == 1)
        path_name = "read";
      first_done = 0;
      last_open = 0;
      for (int k = 5; k <= 12; k++) begin
        close_trial(path == 1, k, write_done);
        if (write_done && first_done == 0)
          first_done = k;
        if (!write_done)
          last_open = k;
      end
      if (first_done == 0 || last_open != first_done - 1)
        fail($sformatf("bench: %s path sweep found no single edge for the CTRL write (first done %0d, last open %0d)",
                       path_name, first_done, last_open));
      else
        $display("%s path: CTRL write done on clk edge %0d after psel rose", path_name, first_done);
    end
    apb_expect(ERROR, 32'h0, "ERROR after the clk stop trials");
  endtask

  // TIMING FIGURES
  task automatic report_timing();
    $display("APB access times: CLKRST on the 2nd edge %0d (%0d with rst_n low, %0d across an rst_n edge)",
             time_clkrst, time_clkrst_reset, time_clkrst_across);
    $display("APB access times: crossings on the 7th edge %0d, on the 8th %0d, on others %0d",
             time_crossing_7, time_crossing_8, time_crossing_other);
    $display("APB access times: at once in reset %0d, at once behind a time-out %0d, time-outs on the 66th %0d",
             time_refused_reset, time_refused_timeout, time_timeout);
    $display("APB access times: weaker bounds at an rst_n fall %0d, at its release %0d, after presetn %0d",
             time_weak_fall, time_weak_window, time_weak_presetn);
    $display("APB access times: weaker bounds after a clk restart behind a time-out %0d, with clk stopped or started inside %0d",
             time_weak_restart, time_weak_clk);
    $display("program drain: %0d packet boundaries with the next packet waiting, largest gap %0d cycles (bound %0d)",
             drain_checks, drain_largest, DRAIN_LIMIT);
    for (int b = 0; b < 2; b++)
      if (error_set_checks[b] > 0)
        $display("ERROR[%0d] timing: %0d reads had to see it clear and %0d set, the earliest %0.1f ns after its setting bound",
                 b, error_clear_checks[b], error_set_checks[b], error_set_margin[b]);
      else
        $display("ERROR[%0d] timing: %0d reads had to see it clear and none set", b, error_clear_checks[b]);
    $display("STATUS timing: bit 0 known in %0d reads (%0d of them 1), bit 1 in %0d (%0d), drained %0d",
             status_checks[0], status_busy_checks[0], status_checks[1], status_busy_checks[1], status_drained_checks);
  endtask

  // MAIN
  real watchdog_ns = 1.0e6;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      gaps_on = 1'b1;
    prg_random = xorshift(32'h1234_5679 ^ 32'(seed * 7919));
    bin_random = xorshift(32'h2345_6781 ^ 32'(seed * 7919));
    lvl_random = xorshift(32'h3456_7813 ^ 32'(seed * 7919));
    rd_random = xorshift(32'h4567_8135 ^ 32'(seed * 7919));
    pt_random = xorshift(32'h5678_1357 ^ 32'(seed * 7919));
    pt_history[0] = '0;
    pt_history[1] = '0;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    if (test_name == "lengths" || test_name == "classmap")
      watchdog_ns = 2.0e6;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "lengths": test_lengths();
      "classmap": test_classmap();
      "ties": test_stream_case("ties");
      "reset_clk": test_reset_clk();
      "reset_apb": test_reset_apb();
      "reset_min": test_reset_min();
      "apb": test_apb();
      "tables": test_tables();
      "clk_stop": test_clk_stop();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (4)
      @(posedge pclk);
    finish_run();
  end

endmodule
