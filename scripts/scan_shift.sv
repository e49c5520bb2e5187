`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PERIOD = 40;

  // PORTS
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  cmc dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .prg_in_tdata  (32'd0),
    .prg_in_tvalid (1'b0),
    .prg_in_tready (),
    .prg_in_tlast  (1'b0),
    .prg_in_tuser  (12'd0),
    .lvl_out_tdata (),
    .lvl_out_tvalid(),
    .lvl_out_tready(1'b0),
    .lvl_out_tlast (),
    .lvl_out_tuser (),
    .bin_in_tdata  (32'd0),
    .bin_in_tvalid (1'b0),
    .bin_in_tready (),
    .bin_in_tlast  (1'b0),
    .bin_in_tuser  (1'b0),
    .rd_out_tdata  (),
    .rd_out_tvalid (),
    .rd_out_tready (1'b0),
    .rd_out_tlast  (),
    .rd_out_tuser  (),
    .pclk          (pclk),
    .presetn       (1'b1),
    .apb_paddr     (12'd0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .pt_in         (128'd0),
    .pt_out        ()
  );

  // CLOCKS
  // Both clocks run in phase at the shift period.
  always #(PERIOD / 2) begin
    clk = ~clk;
    pclk = ~pclk;
  end

  // SHIFT
  // Each chain gets its own xorshift sequence. Inputs change and outputs are sampled on the falling edge, so
  // scan_out[i] before rising edge t carries what scan_in[i] held before rising edge t minus the chain length.
  logic [31:0] state [CHAINS];
  string sent [CHAINS];
  string seen [CHAINS];
  int cycles;
  string bits_file;
  int file;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("bits=%s", bits_file)) begin
      $display("scan_shift_tb: +cycles=N and +bits=FILE are required");
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
      sent[chain] = "";
      seen[chain] = "";
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain] = {seen[chain], scan_out[chain] ? "1" : "0"};
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        scan_in[chain] = state[chain][0];
        sent[chain] = {sent[chain], state[chain][0] ? "1" : "0"};
      end
    end

    file = $fopen(bits_file, "w");
    if (file == 0) begin
      $display("scan_shift_tb: cannot write %s", bits_file);
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $fdisplay(file, "scan_in %0d %s", chain, sent[chain]);
      $fdisplay(file, "scan_out %0d %s", chain, seen[chain]);
    end
    $fclose(file);
    $finish;
  end

endmodule

// CLOCK GATE MODEL
// read_liberty leaves sg13g2_slgcp_1 out, since its Liberty describes it only as an integrated clock gate.
module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
