// ============================================================================
// upt_apb_slave.sv : APB3 slave and request handshake to the core
// ============================================================================

module upt_apb_slave (
  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // Request to upt_regs
  output logic        req_n,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic        req_write,

  // Answer from upt_regs
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  input  logic        core_in_reset,
  input  logic        irq_level
);

  // ==========================================================================
  // Crossings in
  // ==========================================================================

  logic ack_seen;
  logic core_reset_seen;
  logic irq_seen;

  // The acknowledge copy resets to 1, so after presetn no request is raised
  // until the core is seen to have dropped the acknowledge of any request
  // that presetn cut short.
  upt_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (ack),
    .q     (ack_seen)
  );

  upt_sync #(
    .WIDTH       (2),
    .RESET_VALUE (1'b0)
  ) u_state_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     ({irq_level, core_in_reset}),
    .q     ({irq_seen, core_reset_seen})
  );

  // ==========================================================================
  // Transfer control
  // ==========================================================================

  // A transfer is taken up in any cycle in which psel is high and none is
  // under way, not only in its setup phase
  logic busy;
  logic new_transfer;
  logic active;
  logic raise;
  logic answer;
  logic refuse;

  assign new_transfer = psel & ~busy & ~pready;
  assign active       = new_transfer | busy;

  // The request is carried active low, so the core's synchronizer resets to
  // 0 and its first stage is a reset-type register, which resolves faster.
  assign raise  = active & req_n & ~ack_seen & ~core_reset_seen;
  assign answer = ~req_n & ack_seen;
  assign refuse = active & ~answer & core_reset_seen;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      busy    <= 1'b0;
      req_n   <= 1'b1;
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= 32'd0;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;

      if (new_transfer) begin
        busy <= 1'b1;
      end

      if (raise) begin
        req_n <= 1'b0;
      end

      if (answer) begin
        busy    <= 1'b0;
        req_n   <= 1'b1;
        pready  <= 1'b1;
        pslverr <= ack_error;
        prdata  <= ack_rdata;
      end else if (refuse) begin
        busy    <= 1'b0;
        req_n   <= 1'b1;
        pready  <= 1'b1;
        pslverr <= 1'b1;
        prdata  <= 32'd0;
      end
    end
  end

  // ==========================================================================
  // Held request
  // ==========================================================================

  // APB holds paddr, pwdata and pwrite through the access phase, which lets
  // a request raised late load them there.
  always_ff @(posedge pclk) begin
    if (raise) begin
      req_addr  <= paddr;
      req_wdata <= pwdata;
      req_write <= pwrite;
    end
  end

  // ==========================================================================
  // Interrupt
  // ==========================================================================

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_seen;
    end
  end

endmodule
