// ============================================================================
// infra_report_tb.sv : report FIFO against a queue model
// ============================================================================

`timescale 1ns/1ps

module infra_report_tb;

`define UNIT_WATCHDOG 1ms
`include "unit_harness.svh"

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        push = 1'b0;
  logic [95:0] push_data = '0;
  logic        pop = 1'b0;
  logic [95:0] head;
  logic [4:0]  count;
  logic        overflow;

  upt_report_fifo dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_enable (1'b0),
    .push      (push),
    .push_data (push_data),
    .pop       (pop),
    .head      (head),
    .count     (count),
    .overflow  (overflow)
  );

  always #5.8 clk = ~clk;

  // ==========================================================================
  // Model
  // ==========================================================================

  logic [95:0] model [$];
  logic        expect_overflow = 1'b0;
  int          pushes = 0;
  int          both = 0;

  task automatic check_outputs();
    logic [95:0] want;
    want = (model.size() == 0) ? 96'd0 : model[0];
    if (count !== 5'(model.size())) begin
      fail($sformatf("count %0d, model %0d", count, model.size()));
    end
    if (head !== want) begin
      fail($sformatf("head %h, model %h", head, want));
    end
    if (overflow !== expect_overflow) begin
      fail($sformatf("overflow %b, model %b", overflow, expect_overflow));
    end
  endtask

  // One cycle: drive, let the edge pass, update the model, check
  task automatic step(input logic do_push, input logic do_pop);
    logic [95:0] data;
    logic        full;
    logic        remove;
    data = {$urandom(), $urandom(), $urandom()};
    push      = do_push;
    pop       = do_pop;
    push_data = data;
    @(posedge clk);
    #1;
    full   = (model.size() == 16);
    remove = do_pop && model.size() > 0;
    expect_overflow = do_push && full;
    if (do_push && remove && !full) begin
      both++;
    end
    if (remove) begin
      void'(model.pop_front());
    end
    if (do_push && !full) begin
      model.push_back(data);
    end
    pushes += do_push;
    check_outputs();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    repeat (3) @(posedge clk);
    #1;
    check_outputs();
    rst_n = 1'b1;

    // Pop of an empty FIFO
    step(1'b0, 1'b1);

    // Push and pop together while empty
    step(1'b1, 1'b1);
    step(1'b0, 1'b1);

    // Fill, then one more push with and without a pop
    repeat (16) step(1'b1, 1'b0);
    step(1'b1, 1'b0);
    step(1'b1, 1'b1);
    step(1'b0, 1'b0);

    // Drain to empty, then an extra pop
    repeat (17) step(1'b0, 1'b1);

    // Random traffic
    repeat (4000) begin
      step(($urandom() % 100) < 55, ($urandom() % 100) < 45);
    end

    if (both == 0) begin
      fail("push and pop together were never seen");
    end

    $display("pushes %0d, push and pop together %0d", pushes, both);
    finish_run();
  end

endmodule
