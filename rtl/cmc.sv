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

  // CONFIGURATION
  logic         request;
  logic [9:0]   request_address;
  logic         request_write;
  logic [31:0]  request_wdata;
  logic         acknowledge;
  logic [31:0]  response_rdata;
  logic         response_error;
  logic         prg_enable;
  logic         rd_enable;
  logic [639:0] bm_table;
  logic [79:0]  trans_table;
  logic         prg_busy;
  logic         rd_busy;
  logic         prg_error;
  logic         rd_error;
  logic         prg_done;
  logic         rd_done;
  logic         map_channel;

  cmc_apb u_apb (
    .pclk            (pclk),
    .presetn         (presetn_sync),
    .clk_rst_n       (rst_sync_n),
    .test_mode       (test_mode),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata),
    .response_error  (response_error)
  );

  cmc_csr u_csr (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .test_enable     (scan_en),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .prg_enable      (prg_enable),
    .rd_enable       (rd_enable),
    .bm_table        (bm_table),
    .trans_table     (trans_table),
    .prg_busy        (prg_busy),
    .rd_busy         (rd_busy),
    .prg_error       (prg_error),
    .rd_error        (rd_error),
    .prg_done        (prg_done),
    .rd_done         (rd_done),
    .map_channel     (map_channel)
  );

  // SCAN
  assign scan_out = '0;

  // PROGRAM PATH
  logic        prg_frame_valid;
  logic        prg_frame_ready;
  logic [45:0] prg_frame_payload;
  logic        prg_frame_first;
  logic        prg_frame_last;
  logic        prg_frame_error;
  logic        prg_frame_channel;
  logic        prg_frame_vertical;
  logic        prg_frame_write_back;
  logic [8:0]  prg_frame_first_block;
  logic        prg_unpack_busy;
  logic        prg_packet_start;
  logic        prg_packet_channel;
  logic        prg_packet_vertical;
  logic        prg_packet_write_back;
  logic [8:0]  prg_packet_first_block;
  logic        prg_map_busy;
  logic        prg_map_valid;
  logic [31:0] prg_map_cells;
  logic        prg_map_take;
  logic        prg_take_last;
  logic        prg_take_error;
  logic        prg_store_ready;
  logic        prg_store_push;
  logic        prg_score_valid;
  logic [1:0]  prg_score_candidate;
  logic [4:0]  prg_score_cost;
  logic        prg_score_first_erased;
  logic        prg_score_first_top;
  logic        prg_score_last_erased;
  logic        prg_score_last_top;
  logic        prg_score_frame_first;
  logic        prg_score_frame_last;
  logic        prg_decision_valid;
  logic [1:0]  prg_decision_candidate;
  logic        prg_decision_last;
  logic        prg_class_valid;
  logic [31:0] prg_class_cells;
  logic        prg_class_last;
  logic        prg_class_ready;

  cmc_prg_unpack u_prg_unpack (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .prg_enable         (prg_enable),
    .prg_in_tdata       (prg_in_tdata),
    .prg_in_tvalid      (prg_in_tvalid),
    .prg_in_tready      (prg_in_tready),
    .prg_in_tlast       (prg_in_tlast),
    .prg_in_tuser       (prg_in_tuser),
    .frame_valid        (prg_frame_valid),
    .frame_ready        (prg_frame_ready),
    .frame_payload      (prg_frame_payload),
    .frame_first        (prg_frame_first),
    .frame_last         (prg_frame_last),
    .frame_error        (prg_frame_error),
    .frame_channel      (prg_frame_channel),
    .frame_vertical     (prg_frame_vertical),
    .frame_write_back   (prg_frame_write_back),
    .frame_first_block  (prg_frame_first_block),
    .unpack_busy        (prg_unpack_busy)
  );

  cmc_enc_score u_enc_score (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .test_enable        (scan_en),
    .frame_valid        (prg_frame_valid),
    .frame_ready        (prg_frame_ready),
    .frame_payload      (prg_frame_payload),
    .frame_first        (prg_frame_first),
    .frame_last         (prg_frame_last),
    .frame_error        (prg_frame_error),
    .frame_channel      (prg_frame_channel),
    .frame_vertical     (prg_frame_vertical),
    .frame_write_back   (prg_frame_write_back),
    .frame_first_block  (prg_frame_first_block),
    .map_busy           (prg_map_busy),
    .packet_start       (prg_packet_start),
    .packet_channel     (prg_packet_channel),
    .packet_vertical    (prg_packet_vertical),
    .packet_write_back  (prg_packet_write_back),
    .packet_first_block (prg_packet_first_block),
    .map_valid          (prg_map_valid),
    .map_cells          (prg_map_cells),
    .map_take           (prg_map_take),
    .take_last          (prg_take_last),
    .take_error         (prg_take_error),
    .store_ready        (prg_store_ready),
    .store_push         (prg_store_push),
    .score_valid        (prg_score_valid),
    .score_candidate    (prg_score_candidate),
    .score_cost         (prg_score_cost),
    .score_first_erased (prg_score_first_erased),
    .score_first_top    (prg_score_first_top),
    .score_last_erased  (prg_score_last_erased),
    .score_last_top     (prg_score_last_top),
    .score_frame_first  (prg_score_frame_first),
    .score_frame_last   (prg_score_frame_last)
  );

  cmc_enc_trellis u_enc_trellis (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .test_enable        (scan_en),
    .score_valid        (prg_score_valid),
    .score_candidate    (prg_score_candidate),
    .score_cost         (prg_score_cost),
    .score_first_erased (prg_score_first_erased),
    .score_first_top    (prg_score_first_top),
    .score_last_erased  (prg_score_last_erased),
    .score_last_top     (prg_score_last_top),
    .score_frame_first  (prg_score_frame_first),
    .score_frame_last   (prg_score_frame_last),
    .decision_valid     (prg_decision_valid),
    .decision_candidate (prg_decision_candidate),
    .decision_last      (prg_decision_last)
  );

  cmc_enc_emit u_enc_emit (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .test_enable        (scan_en),
    .packet_start       (prg_packet_start),
    .packet_channel     (prg_packet_channel),
    .store_push         (prg_store_push),
    .store_payload      (prg_frame_payload),
    .store_ready        (prg_store_ready),
    .decision_valid     (prg_decision_valid),
    .decision_candidate (prg_decision_candidate),
    .decision_last      (prg_decision_last),
    .class_valid        (prg_class_valid),
    .class_cells        (prg_class_cells),
    .class_last         (prg_class_last),
    .class_ready        (prg_class_ready),
    .lvl_out_tdata      (lvl_out_tdata),
    .lvl_out_tvalid     (lvl_out_tvalid),
    .lvl_out_tready     (lvl_out_tready),
    .lvl_out_tlast      (lvl_out_tlast),
    .lvl_out_tuser      (lvl_out_tuser),
    .unpack_busy        (prg_unpack_busy),
    .map_busy           (prg_map_busy),
    .prg_busy           (prg_busy),
    .prg_done           (prg_done)
  );

  cmc_classmap u_classmap (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .test_enable        (scan_en),
    .packet_start       (prg_packet_start),
    .packet_channel     (prg_packet_channel),
    .packet_vertical    (prg_packet_vertical),
    .packet_write_back  (prg_packet_write_back),
    .packet_first_block (prg_packet_first_block),
    .map_busy           (prg_map_busy),
    .map_valid          (prg_map_valid),
    .map_cells          (prg_map_cells),
    .map_take           (prg_map_take),
    .take_last          (prg_take_last),
    .take_error         (prg_take_error),
    .class_valid        (prg_class_valid),
    .class_cells        (prg_class_cells),
    .class_last         (prg_class_last),
    .class_ready        (prg_class_ready),
    .prg_error          (prg_error),
    .map_channel        (map_channel)
  );

  // READ PATH
  logic [3:0]          rd_packets_started;
  logic [4*LANES-1:0]  lane_bin;
  logic [LANES-1:0]    lane_padding;
  logic [LANES-1:0]    lookup_enable;
  logic [20*LANES-1:0] lane_gbm;
  logic [4*LANES-1:0]  lane_lvl;
  logic [LANES-1:0]    acs_enable;
  logic [LANES-1:0]    acs_first;
  logic                acs_decision_push;
  logic                acs_level_push;
  logic                acs_bank;
  logic [LANES-1:0]    tb_enable;
  logic                tb_start;
  logic                tb_decision_pop;
  logic                tb_level_pop;
  logic                tb_bank;
  logic [3*LANES-1:0]  lane_level;
  logic [1:0]          output_free;
  logic                output_bank;
  logic                output_commit;
  logic [4:0]          output_rows;
  logic                output_last;
  logic                output_channel;
  logic                rd_take;
  logic [23:0]         rd_cells;
  logic                rd_cells_valid;
  logic                rd_cells_last;
  logic                rd_cells_channel;

  cmc_ct_in #(
    .LANES (LANES)
  ) u_ct_in (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .test_enable       (scan_en),
    .rd_enable         (rd_enable),
    .bin_in_tdata      (bin_in_tdata),
    .bin_in_tvalid     (bin_in_tvalid),
    .bin_in_tready     (bin_in_tready),
    .bin_in_tlast      (bin_in_tlast),
    .bin_in_tuser      (bin_in_tuser[0]),
    .rd_error          (rd_error),
    .packets_started   (rd_packets_started),
    .lane_bin          (lane_bin),
    .lane_padding      (lane_padding),
    .lookup_enable     (lookup_enable),
    .acs_enable        (acs_enable),
    .acs_first         (acs_first),
    .acs_decision_push (acs_decision_push),
    .acs_level_push    (acs_level_push),
    .acs_bank          (acs_bank),
    .tb_enable         (tb_enable),
    .tb_start          (tb_start),
    .tb_decision_pop   (tb_decision_pop),
    .tb_level_pop      (tb_level_pop),
    .tb_bank           (tb_bank),
    .output_free       (output_free),
    .output_bank       (output_bank),
    .output_commit     (output_commit),
    .output_rows       (output_rows),
    .output_last       (output_last),
    .output_channel    (output_channel)
  );

  cmc_bm_lookup #(
    .LANES (LANES)
  ) u_bm_lookup (
    .clk           (clk),
    .test_enable   (scan_en),
    .bm_table      (bm_table),
    .lane_bin      (lane_bin),
    .lane_padding  (lane_padding),
    .lookup_enable (lookup_enable),
    .lane_gbm      (lane_gbm),
    .lane_lvl      (lane_lvl)
  );

  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    cmc_lane u_lane (
      .clk               (clk),
      .test_enable       (scan_en),
      .trans_table       (trans_table),
      .gbm               (lane_gbm[20*k +: 20]),
      .lvl               (lane_lvl[4*k +: 4]),
      .acs_enable        (acs_enable[k]),
      .acs_first         (acs_first[k]),
      .acs_decision_push (acs_decision_push),
      .acs_level_push    (acs_level_push),
      .acs_bank          (acs_bank),
      .tb_enable         (tb_enable[k]),
      .tb_start          (tb_start),
      .tb_decision_pop   (tb_decision_pop),
      .tb_level_pop      (tb_level_pop),
      .tb_bank           (tb_bank),
      .level             (lane_level[3*k +: 3])
    );
  end

  cmc_ct_out #(
    .LANES (LANES)
  ) u_ct_out (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .test_enable    (scan_en),
    .lane_level     (lane_level),
    .tb_enable      (tb_enable),
    .tb_level_pop   (tb_level_pop),
    .output_bank    (output_bank),
    .output_commit  (output_commit),
    .output_rows    (output_rows),
    .output_last    (output_last),
    .output_channel (output_channel),
    .output_free    (output_free),
    .take           (rd_take),
    .cells          (rd_cells),
    .cells_valid    (rd_cells_valid),
    .cells_last     (rd_cells_last),
    .cells_channel  (rd_cells_channel)
  );

  cmc_rd_pack u_rd_pack (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .cells           (rd_cells),
    .cells_valid     (rd_cells_valid),
    .cells_last      (rd_cells_last),
    .cells_channel   (rd_cells_channel),
    .take            (rd_take),
    .packets_started (rd_packets_started),
    .rd_out_tdata    (rd_out_tdata),
    .rd_out_tvalid   (rd_out_tvalid),
    .rd_out_tready   (rd_out_tready),
    .rd_out_tlast    (rd_out_tlast),
    .rd_out_tuser    (rd_out_tuser[0]),
    .rd_busy         (rd_busy),
    .rd_done         (rd_done)
  );

endmodule
