// One 512 x 64 class-map SRAM with its constant pins tied.
module cmc_sram (
  input  logic        clk,
  input  logic        menable,
  input  logic        write_enable,
  input  logic        read_enable,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic read_before;

  // The macro's datasheet asks for A_DLY tied to 1. The bit mask is all ones because every write
  // carries a whole word.
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (menable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // ACCESS AFTER READ
  // Read data is captured two cycles after the access under a multicycle path, which is only safe
  // when the macro sees no access in the cycle after a read.
  always_ff @(posedge clk) begin
    read_before <= menable && read_enable;
    if (read_before) begin
      assert (!menable) else $error("SRAM accessed in the cycle after a read");
    end
  end

endmodule
