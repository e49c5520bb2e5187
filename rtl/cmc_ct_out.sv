// Output corner turn from the lanes' traceback order to bitline order.
module cmc_ct_out #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  // TRACEBACK
  input  logic [3*LANES-1:0]   lane_level,
  input  logic [LANES-1:0]     tb_enable,
  input  logic                 tb_level_pop,
  input  logic                 output_bank,
  input  logic                 output_commit,
  input  logic [4:0]           output_rows,
  input  logic                 output_last,
  input  logic                 output_channel,
  output logic [1:0]           output_free,

  // PACKER
  input  logic                 take,
  output logic [23:0]          cells,
  output logic                 cells_valid,
  output logic                 cells_last,
  output logic                 cells_channel
);

  localparam int CELLS = 40 * LANES;

  // BANK STATE
  logic [1:0] bank_full;
  logic [4:0] bank_rows [2];
  logic [1:0] bank_last;
  logic [1:0] bank_channel;
  logic       read_bank;
  logic [4:0] rows_taken;
  logic       final_row;

  assign output_free = ~bank_full;
  assign cells_valid = bank_full[read_bank];
  assign final_row = (rows_taken + 5'd1) == bank_rows[read_bank];
  assign cells_last = bank_last[read_bank] & final_row;
  assign cells_channel = bank_channel[read_bank];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_full <= '0;
      read_bank <= 1'b0;
      rows_taken <= '0;
    end else begin
      if (take) begin
        rows_taken <= final_row ? 5'd0 : rows_taken + 5'd1;
        if (final_row) begin
          read_bank <= !read_bank;
        end
      end
      for (int b = 0; b < 2; b++) begin
        if (take & final_row & (read_bank == 1'(b))) begin
          bank_full[b] <= 1'b0;
        end
        if (output_commit & (output_bank == 1'(b))) begin
          bank_full[b] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (output_commit & (output_bank == 1'(b))) begin
        bank_rows[b] <= output_rows;
        bank_last[b] <= output_last;
        bank_channel[b] <= output_channel;
      end
    end
  end

  // BANKS
  // A lane shifts its slice up by one bank_cell as traceback delivers cells 47 down
  // to 8, which leaves the slice in bitline order. The packer then shifts the
  // whole bank down by a row of eight cells and reads the bottom row.
  logic [2:0] bank_cell [2][CELLS];
  logic [2:0] shifted [2][CELLS];

  for (genvar b = 0; b < 2; b++) begin : gen_bank
    logic write_mode;

    assign write_mode = tb_level_pop & (output_bank == 1'(b));

    for (genvar q = 0; q < CELLS; q++) begin : gen_shift
      if (q + 8 < CELLS) begin : gen_next_row
        assign shifted[b][q] = bank_cell[b][q+8];
      end else begin : gen_top_row
        assign shifted[b][q] = bank_cell[b][q];
      end
    end

    for (genvar k = 0; k < LANES; k++) begin : gen_slice
      logic       slice_clk;
      logic [2:0] slice [40];

      cmc_clock_gate u_gate (
        .clk         (clk),
        .enable      ((write_mode & tb_enable[k]) | (take & (read_bank == 1'(b)))),
        .test_enable (test_enable),
        .gated_clk   (slice_clk)
      );

      always_ff @(posedge slice_clk) begin
        if (write_mode) begin
          slice[0] <= lane_level[3*k +: 3];
          for (int p = 1; p < 40; p++) begin
            slice[p] <= slice[p-1];
          end
        end else begin
          for (int p = 0; p < 40; p++) begin
            slice[p] <= shifted[b][40*k+p];
          end
        end
      end

      for (genvar p = 0; p < 40; p++) begin : gen_cell
        assign bank_cell[b][40*k+p] = slice[p];
      end
    end
  end

  for (genvar j = 0; j < 8; j++) begin : gen_read
    assign cells[3*j +: 3] = read_bank ? bank_cell[1][j] : bank_cell[0][j];
  end

endmodule
