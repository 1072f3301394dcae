// ============================================================================
// upt_sram_256x32.sv : 1kB macro, port clock gates, read capture
// ============================================================================

module upt_sram_256x32 (
  input  logic        clk,
  input  logic        test_enable,

  input  logic        en0,
  input  logic        we0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0,

  input  logic        en1,
  input  logic [7:0]  addr1,
  output logic [31:0] rdata1
);

  logic        clk0;
  logic        clk1;
  logic [31:0] dout0;
  logic [31:0] dout1;
  logic        read0_pending;
  logic        read1_pending;

  // Port clocks, idle ports draw no clock power
  upt_clock_gate u_gate0 (
    .clk         (clk),
    .enable      (en0),
    .test_enable (test_enable),
    .gated_clk   (clk0)
  );

  upt_clock_gate u_gate1 (
    .clk         (clk),
    .enable      (en1),
    .test_enable (test_enable),
    .gated_clk   (clk1)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (clk0),
    .csb0   (~en0),
    .web0   (~we0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (dout0),
    .clk1   (clk1),
    .csb1   (~en1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

  // Read capture
  // The macro drives dout after the falling edge, so the data is taken at
  // the next rising edge by registers placed beside its pins.
  always_ff @(posedge clk) begin
    read0_pending <= en0 & ~we0;
    read1_pending <= en1;
  end

  logic capture0_clk;
  logic capture1_clk;

  upt_clock_gate u_gate_capture0 (
    .clk         (clk),
    .enable      (read0_pending),
    .test_enable (test_enable),
    .gated_clk   (capture0_clk)
  );

  upt_clock_gate u_gate_capture1 (
    .clk         (clk),
    .enable      (read1_pending),
    .test_enable (test_enable),
    .gated_clk   (capture1_clk)
  );

  always_ff @(posedge capture0_clk) begin
    if (read0_pending) begin
      rdata0 <= dout0;
    end
  end

  always_ff @(posedge capture1_clk) begin
    if (read1_pending) begin
      rdata1 <= dout1;
    end
  end

endmodule
