// APB3 slave that carries each register access across to the clk domain.
module cmc_apb (
  input  logic        pclk,
  input  logic        presetn,          // synchronized
  input  logic        clk_rst_n,
  input  logic        test_mode,

  // APB
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // CROSSING TO CLK
  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  localparam logic [9:0] CLKRST_ADDRESS = 10'h003;
  localparam logic [5:0] TIMEOUT_LAST = 6'd63;

  logic       clk_up;
  logic       acknowledge_sync;
  logic       reset_pending;
  logic       ready;
  logic       waiting;
  logic       launch;           // crossing started, request not raised yet
  logic       start;
  logic       local_access;
  logic       crossing;
  logic       forward;
  logic       acknowledged;
  logic       timeout;
  logic [5:0] wait_count;
  logic       access_error;
  logic       clk_was_up;
  logic       clk_reset_seen;

  // CLK DOMAIN STATE
  // clk_up falls asynchronously and is sampled by several flops below. At the
  // setup edge only the ready flop depends on it, and later each mix of old
  // and new samples still ends the access with pslverr, because the error flag
  // stays set until a real acknowledge and read data never depends on clk_up.
  cmc_reset_sync u_clk_up_sync (
    .clk       (pclk),
    .rst_n_in  (clk_rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_up)
  );

  // No reset here, so the synchronizer keeps following the clk side while
  // presetn is low and the crossing is idle when presetn ends.
  cmc_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // ACCESS START
  // The first active edge after presetn also takes an access whose setup
  // phase fell into the release of the reset synchronizer.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      reset_pending <= 1'b1;
    end else begin
      reset_pending <= 1'b0;
    end
  end

  assign start = apb_psel & (!apb_penable | reset_pending);
  assign local_access = apb_paddr[11:2] == CLKRST_ADDRESS;
  assign crossing = start & !local_access & !request & !launch;
  assign forward = crossing & clk_up;
  assign waiting = !ready & !reset_pending;
  assign acknowledged = waiting & request & acknowledge_sync;
  assign timeout = waiting & (wait_count == TIMEOUT_LAST);

  // HELD REQUEST FIELDS
  // Loaded only while no crossing is outstanding and never reset, so a write cut by
  // presetn reaches the clk side whole or not at all.
  always_ff @(posedge pclk) begin
    if (crossing) begin
      request_address <= apb_paddr[11:2];
      request_write <= apb_pwrite;
      request_wdata <= apb_pwdata;
    end
  end

  // LAUNCH
  // The request of a new crossing waits for the previous acknowledge to fall.
  // A time-out does not cancel it, so with clk stopped the crossing stays
  // outstanding even though its request was never raised, and the request
  // rises once clk runs again.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      launch <= 1'b0;
    end else if (!clk_up) begin
      launch <= 1'b0;
    end else if (forward) begin
      launch <= 1'b1;
    end else if (!acknowledge_sync) begin
      launch <= 1'b0;
    end
  end

  // REQUEST
  // A timed-out request stays raised until its acknowledge arrives, which is
  // then discarded. The request is dropped at once while the clk side is in reset.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      request <= 1'b0;
    end else if (!clk_up) begin
      request <= 1'b0;
    end else if (request & acknowledge_sync) begin
      request <= 1'b0;
    end else if (launch & !acknowledge_sync) begin
      request <= 1'b1;
    end
  end

  // TIMEOUT
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      wait_count <= '0;
    end else if (crossing) begin
      wait_count <= '0;
    end else if (waiting) begin
      wait_count <= wait_count + 6'd1;
    end
  end

  // RESPONSE
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      ready <= 1'b0;
    end else if (forward) begin
      ready <= 1'b0;
    end else if (start | reset_pending) begin
      ready <= 1'b1;
    end else if (acknowledged | timeout | !clk_up) begin
      ready <= 1'b1;
    end
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      access_error <= 1'b0;
    end else if (start) begin
      access_error <= !local_access;
    end else if (acknowledged & clk_up) begin
      access_error <= response_error;
    end
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_prdata <= '0;
    end else if (start) begin
      apb_prdata <= (local_access & !apb_pwrite) ? {30'd0, clk_up, clk_reset_seen} : 32'd0;
    end else if (acknowledged) begin
      apb_prdata <= response_rdata;
    end
  end

  // pready stays low from presetn until the slave has left reset, so an
  // access started at the release waits instead of completing against a
  // slave that is still held in reset.
  assign apb_pready = ready;
  assign apb_pslverr = ready & access_error;

  // CLKRST
  // Only a clk reset that begins after the pclk side has seen the clk domain
  // up is recorded, so a release of both resets together always reads 0.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      clk_was_up <= 1'b0;
    end else if (clk_up) begin
      clk_was_up <= 1'b1;
    end
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      clk_reset_seen <= 1'b0;
    end else if (clk_was_up & !clk_up) begin
      clk_reset_seen <= 1'b1;
    end else if (start & local_access & apb_pwrite & apb_pwdata[0]) begin
      clk_reset_seen <= 1'b0;
    end
  end

endmodule
