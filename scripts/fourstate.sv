`timescale 1ns/1ps

module cmc_fourstate;

  // TIMING
  localparam real CLK_HALF_NS = 4.255;
  localparam real PCLK_HALF_NS = 10.0;
  localparam real PCLK_PHASE_NS = 3.0;
  localparam real RESET_START_NS = 0.5;
  localparam real RESET_NS = 100.0;
  localparam real INPUT_DELAY_NS = 1.0;
  localparam int  IDLE_CYCLES = 300;        // clk cycles with the streams idle
  localparam int  ACCESS_LIMIT = 100;       // pclk cycles, beyond the slave's own timeout of 64
  localparam int  TAIL_CYCLES = 40;         // pclk cycles after the access

  localparam logic [11:0] STATUS = 12'h004;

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
  logic         prg_in_tvalid = 1'b0;
  logic         prg_in_tready;
  logic         prg_in_tlast = 1'b0;
  logic [11:0]  prg_in_tuser = '0;

  logic [23:0]  lvl_out_tdata;
  logic         lvl_out_tvalid;
  logic         lvl_out_tready = 1'b1;
  logic         lvl_out_tlast;
  logic [0:0]   lvl_out_tuser;

  logic [31:0]  bin_in_tdata = '0;
  logic         bin_in_tvalid = 1'b0;
  logic         bin_in_tready;
  logic         bin_in_tlast = 1'b0;
  logic [0:0]   bin_in_tuser = '0;

  logic [31:0]  rd_out_tdata;
  logic         rd_out_tvalid;
  logic         rd_out_tready = 1'b1;
  logic         rd_out_tlast;
  logic [0:0]   rd_out_tuser;

  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic [127:0] pt_in = '0;
  logic [127:0] pt_out;

  cmc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .prg_in_tdata   (prg_in_tdata),
    .prg_in_tvalid  (prg_in_tvalid),
    .prg_in_tready  (prg_in_tready),
    .prg_in_tlast   (prg_in_tlast),
    .prg_in_tuser   (prg_in_tuser),
    .lvl_out_tdata  (lvl_out_tdata),
    .lvl_out_tvalid (lvl_out_tvalid),
    .lvl_out_tready (lvl_out_tready),
    .lvl_out_tlast  (lvl_out_tlast),
    .lvl_out_tuser  (lvl_out_tuser),
    .bin_in_tdata   (bin_in_tdata),
    .bin_in_tvalid  (bin_in_tvalid),
    .bin_in_tready  (bin_in_tready),
    .bin_in_tlast   (bin_in_tlast),
    .bin_in_tuser   (bin_in_tuser),
    .rd_out_tdata   (rd_out_tdata),
    .rd_out_tvalid  (rd_out_tvalid),
    .rd_out_tready  (rd_out_tready),
    .rd_out_tlast   (rd_out_tlast),
    .rd_out_tuser   (rd_out_tuser),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .pt_in          (pt_in),
    .pt_out         (pt_out)
  );

  // CLOCKS
  always #(CLK_HALF_NS) clk = !clk;

  initial begin
    #(PCLK_PHASE_NS);
    forever #(PCLK_HALF_NS) pclk = !pclk;
  end

  // PASS-THROUGH STIMULUS
  logic [31:0] pt_count = '0;

  always @(posedge clk) begin
    pt_count <= pt_count + 32'h9E37_79B9;
    pt_in <= {pt_count, ~pt_count, pt_count ^ 32'h5A5A_5A5A, {pt_count[15:0], pt_count[31:16]}};
  end

  // UNKNOWN OUTPUT CHECK
  // Outputs are sampled at every edge of either clock, before the edge's own updates, which is what
  // a partner flop on that edge captures. The stream data words are skipped while their tvalid is 0.
  localparam int OUTPUTS = 15;

  string       output_name [OUTPUTS] = '{
    "scan_out", "prg_in_tready", "lvl_out_tvalid", "lvl_out_tlast", "lvl_out_tuser", "lvl_out_tdata",
    "bin_in_tready", "rd_out_tvalid", "rd_out_tlast", "rd_out_tuser", "rd_out_tdata",
    "apb_pready", "apb_pslverr", "apb_prdata", "pt_out"};
  logic        output_seen [OUTPUTS];
  logic        checking = 1'b0;
  int          edges = 0;
  int          unknown_outputs = 0;
  real         check_start_ns = 0.0;
  string       first_report = "";

  initial begin
    foreach (output_seen[i]) output_seen[i] = 1'b0;
  end

  function automatic void check(input int index, input logic [127:0] value, input string edge_name);
    string report;
    if ((^value) === 1'bx && !output_seen[index]) begin
      output_seen[index] = 1'b1;
      unknown_outputs++;
      $sformat(report, "%s = 'h%0h at %0.3f ns (%s)", output_name[index], value, $realtime, edge_name);
      if (unknown_outputs == 1) first_report = report;
      $display("UNKNOWN %s", report);
    end
  endfunction

  task automatic check_outputs(input string edge_name);
    edges++;
    check(0, 128'(scan_out), edge_name);
    check(1, 128'(prg_in_tready), edge_name);
    check(2, 128'(lvl_out_tvalid), edge_name);
    check(3, 128'(lvl_out_tlast), edge_name);
    check(4, 128'(lvl_out_tuser), edge_name);
    if (lvl_out_tvalid === 1'b1) check(5, 128'(lvl_out_tdata), edge_name);
    check(6, 128'(bin_in_tready), edge_name);
    check(7, 128'(rd_out_tvalid), edge_name);
    check(8, 128'(rd_out_tlast), edge_name);
    check(9, 128'(rd_out_tuser), edge_name);
    if (rd_out_tvalid === 1'b1) check(10, 128'(rd_out_tdata), edge_name);
    check(11, 128'(apb_pready), edge_name);
    check(12, 128'(apb_pslverr), edge_name);
    check(13, 128'(apb_prdata), edge_name);
    check(14, pt_out, edge_name);
  endtask

  always @(posedge clk) if (checking) check_outputs("clk rising");
  always @(negedge clk) if (checking) check_outputs("clk falling");
  always @(posedge pclk) if (checking) check_outputs("pclk rising");
  always @(negedge pclk) if (checking) check_outputs("pclk falling");

  // APB READ
  logic [31:0] read_data;
  logic        read_error;
  logic        read_done = 1'b0;

  task automatic apb_read(input logic [11:0] address);
    int waited;
    @(posedge pclk);
    #(INPUT_DELAY_NS);
    apb_paddr = address;
    apb_pwrite = 1'b0;
    apb_psel = 1'b1;
    @(posedge pclk);
    #(INPUT_DELAY_NS);
    apb_penable = 1'b1;
    waited = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1 && waited < ACCESS_LIMIT) begin
      waited++;
      @(posedge pclk);
    end
    read_done = apb_pready === 1'b1;
    read_data = apb_prdata;
    read_error = apb_pslverr;
    #(INPUT_DELAY_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = '0;
  endtask

  // SEQUENCE
  // Both resets fall before the first clock edge, so every flop still holds its power-up X, and
  // rise together after exactly the specified minimum length.
  initial begin
    #(RESET_START_NS);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    check_start_ns = $realtime;
    checking = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);
    apb_read(STATUS);
    if (read_done) begin
      $display("STATUS read 'h%0h, pslverr %0b, at %0.3f ns", read_data, read_error, $realtime);
      check(13, 128'(read_data), "read completion");
    end
    repeat (TAIL_CYCLES) @(posedge pclk);
    checking = 1'b0;

    $display("Checked %0d clock edges from %0.3f ns to %0.3f ns", edges, check_start_ns, $realtime);
    if (!read_done) begin
      $display("FOURSTATE FAIL APB read of STATUS got no pready within %0d pclk cycles", ACCESS_LIMIT);
    end else if (unknown_outputs != 0) begin
      $display("FOURSTATE FAIL %0d outputs unknown, first %s", unknown_outputs, first_report);
    end else begin
      $display("FOURSTATE PASS no unknown output after both resets");
    end
    $finish;
  end

endmodule
