// Constrained-modulation codec between the LDPC engine and the page buffers.
module cmc #(
  parameter int LANES = 4
) (
  // CLOCKS, RESETS AND TEST
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // PROGRAM DATA IN
  input  logic [31:0]  prg_in_tdata,
  input  logic         prg_in_tvalid,
  output logic         prg_in_tready,
  input  logic         prg_in_tlast,
  input  logic [11:0]  prg_in_tuser,

  // LEVELS OUT
  output logic [23:0]  lvl_out_tdata,
  output logic         lvl_out_tvalid,
  input  logic         lvl_out_tready,
  output logic         lvl_out_tlast,
  output logic [0:0]   lvl_out_tuser,

  // BINS IN
  input  logic [31:0]  bin_in_tdata,
  input  logic         bin_in_tvalid,
  output logic         bin_in_tready,
  input  logic         bin_in_tlast,
  input  logic [0:0]   bin_in_tuser,

  // READ DATA OUT
  output logic [31:0]  rd_out_tdata,
  output logic         rd_out_tvalid,
  input  logic         rd_out_tready,
  output logic         rd_out_tlast,
  output logic [0:0]   rd_out_tuser,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // PASS-THROUGH BUS
  input  logic [127:0] pt_in,
  output logic [127:0] pt_out
);

  logic rst_sync_n;
  logic presetn_sync;

  // RESET SYNCHRONIZERS
  cmc_reset_sync u_clk_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_sync_n)
  );

  cmc_reset_sync u_pclk_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (presetn_sync)
  );

  // PASS-THROUGH
  cmc_passthru u_passthru (
    .clk    (clk),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  // SCAN
  assign scan_out = '0;

  // PATHS NOT YET CONNECTED
  assign prg_in_tready = 1'b0;
  assign lvl_out_tdata = '0;
  assign lvl_out_tvalid = 1'b0;
  assign lvl_out_tlast = 1'b0;
  assign lvl_out_tuser = '0;
  assign bin_in_tready = 1'b0;
  assign rd_out_tdata = '0;
  assign rd_out_tvalid = 1'b0;
  assign rd_out_tlast = 1'b0;
  assign rd_out_tuser = '0;
  assign apb_prdata = '0;
  assign apb_pready = 1'b1;
  assign apb_pslverr = 1'b0;

endmodule
