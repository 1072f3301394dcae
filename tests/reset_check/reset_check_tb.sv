// ============================================================================
// reset_check_tb.sv : four-state check of the outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module reset_check_tb;

  // ==========================================================================
  // Timing and run length
  // ==========================================================================

  localparam real CORE_PERIOD = 11.6257;
  localparam real BCLK_PERIOD = 40.6901;
  localparam real PCLK_PERIOD = 20.0;

  localparam real CORE_RESET = 80.0;
  localparam real TDM_RESET  = 163.0;
  localparam real APB_RESET  = 80.0;

  localparam real TDM_LAUNCH = 5.0;
  localparam real APB_LAUNCH = 4.0;

  localparam int  FIRST_FRAMES    = 280;
  localparam int  RECOVERY_FRAMES = 280;
  localparam int  TEMPLATE_WORDS  = 8;
  localparam int  APB_WAIT_LIMIT  = 200;
  localparam real TIME_LIMIT      = 1.0e7;

  // ==========================================================================
  // Register addresses
  // ==========================================================================

  localparam logic [11:0] ID          = 12'h000;
  localparam logic [11:0] CTRL        = 12'h008;
  localparam logic [11:0] STATUS      = 12'h00C;
  localparam logic [11:0] IRQ_STATUS  = 12'h010;
  localparam logic [11:0] IRQ_ENABLE  = 12'h014;
  localparam logic [11:0] PERF_SNAP   = 12'h018;
  localparam logic [11:0] BUSY_SNAP   = 12'h01C;
  localparam logic [11:0] BLOCKS_SNAP = 12'h020;
  localparam logic [11:0] REPORT0     = 12'h0C0;
  localparam logic [11:0] REPORT1     = 12'h0C4;
  localparam logic [11:0] REPORT2     = 12'h0C8;
  localparam logic [11:0] TEMPLATE    = 12'h400;

  localparam logic [31:0] ID_VALUE    = 32'h5550_5431;
  localparam logic [31:0] CTRL_RUN    = 32'h0000_0007;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic core_clk = 1'b0;
  logic tdm_bclk = 1'b0;
  logic pclk     = 1'b0;

  // Start phases differ so that no two clocks share an edge
  initial begin
    #1.3;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #4.7;
    forever #(BCLK_PERIOD / 2.0) tdm_bclk = ~tdm_bclk;
  end

  initial begin
    #2.9;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        core_rst_n = 1'b1;
  logic        tdm_rst_n  = 1'b1;
  logic        presetn    = 1'b1;
  logic        tdm_fsync  = 1'b0;
  logic [1:0]  tdm_sdata  = 2'b00;
  logic [11:0] paddr      = 12'h000;
  logic        psel       = 1'b0;
  logic        penable    = 1'b0;
  logic        pwrite     = 1'b0;
  logic [31:0] pwdata     = 32'h0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic        scan_en    = 1'b0;
  logic        test_mode  = 1'b0;
  logic [7:0]  scan_in    = 8'h00;
  logic [7:0]  scan_out;

  springsnail_upt dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .tdm_bclk   (tdm_bclk),
    .tdm_rst_n  (tdm_rst_n),
    .tdm_fsync  (tdm_fsync),
    .tdm_sdata  (tdm_sdata),
    .pclk       (pclk),
    .presetn    (presetn),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .irq        (irq),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Failure report
  // ==========================================================================

  task automatic fail(input string what);
    $error("FAIL %s %t", what, $realtime);
    $finish;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    #(TIME_LIMIT);
    fail("time_limit");
  end

  // ==========================================================================
  // Output check on every clock edge
  // ==========================================================================

  bit checking = 1'b0;

  always @(core_clk or tdm_bclk or pclk) begin
    if (checking) begin
      if ($isunknown(pready)) begin
        fail("pready");
      end
      if ($isunknown(pslverr)) begin
        fail("pslverr");
      end
      if ($isunknown(irq)) begin
        fail("irq");
      end
      if (pready === 1'b1 && $isunknown(prdata)) begin
        fail("prdata");
      end
    end
  end

  // ==========================================================================
  // TDM source
  // ==========================================================================

  int frame_count    = 0;
  int frame_position = 0;

  function automatic logic [15:0] sample_value(input int mic, input int frame);
    return 16'((frame * (2 * mic + 3) * 613 + mic * 4099) & 16'h3FFF) - 16'h2000;
  endfunction

  function automatic logic tdm_bit(input int line, input int position);
    int          slot;
    int          offset;
    logic [15:0] sample;

    slot   = position / 32;
    offset = position % 32;

    if (slot == 3 || offset >= 16) begin
      return 1'b0;
    end

    sample = sample_value(3 * line + slot, frame_count);
    return sample[15 - offset];
  endfunction

  // The codec launches from the falling edge, a single-cycle frame sync on bit 0
  initial begin
    forever begin
      for (int position = 0; position < 128; position++) begin
        @(negedge tdm_bclk);
        #(TDM_LAUNCH);
        frame_position = position;
        tdm_fsync      = (position == 0);
        tdm_sdata      = {tdm_bit(1, position), tdm_bit(0, position)};
      end
      frame_count++;
    end
  end

  task automatic wait_frames(input int count);
    int target;

    target = frame_count + count;
    wait (frame_count >= target);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    #(CORE_RESET);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_tdm_reset();
    tdm_rst_n = 1'b0;
    #(TDM_RESET);
    tdm_rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset();
    presetn = 1'b0;
    #(APB_RESET);
    presetn = 1'b1;
  endtask

  // A transfer is under way while its access phase waits for pready
  task automatic wait_transfer();
    do begin
      @(posedge pclk);
    end while (!(psel && penable && !pready));
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  bit errors_allowed = 1'b0;
  int refused        = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output logic error);
    int waited;

    @(posedge pclk);
    #(APB_LAUNCH);
    paddr   = address;
    pwrite  = write;
    pwdata  = write ? data : 32'h0;
    psel    = 1'b1;
    penable = 1'b0;

    @(posedge pclk);
    #(APB_LAUNCH);
    penable = 1'b1;

    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > APB_WAIT_LIMIT) begin
        fail($sformatf("apb_timeout 0x%03h", address));
      end
    end while (pready !== 1'b1);

    rdata = prdata;
    error = pslverr;

    #(APB_LAUNCH);
    psel    = 1'b0;
    penable = 1'b0;

    if (error === 1'b1) begin
      refused++;
      if (!errors_allowed) begin
        fail($sformatf("pslverr 0x%03h", address));
      end
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic        error;

    apb_access(1'b1, address, data, rdata, error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;

    apb_access(1'b0, address, 32'h0, data, error);
    if ($isunknown(data)) begin
      fail($sformatf("read_unknown 0x%03h", address));
    end
  endtask

  // Retries cover the cycles in which the core is still seen in reset
  task automatic apb_write_retry(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic        error;
    int          tries;

    tries = 0;
    do begin
      apb_access(1'b1, address, data, rdata, error);
      tries++;
      if (tries > 20) begin
        fail($sformatf("write_refused 0x%03h", address));
      end
    end while (error === 1'b1);
  endtask

  // ==========================================================================
  // Register traffic
  // ==========================================================================

  logic [31:0] status;
  logic [31:0] blocks;

  task automatic read_registers();
    logic [31:0] data;

    apb_read(STATUS, status);
    apb_read(IRQ_STATUS, data);
    apb_read(REPORT0, data);
    apb_read(REPORT1, data);
    apb_read(REPORT2, data);
    apb_write(PERF_SNAP, 32'h0);
    apb_read(BUSY_SNAP, data);
    apb_read(BLOCKS_SNAP, blocks);
  endtask

  // Clearing the sticky bits lets irq fall and rise again
  task automatic run_traffic(input int frames);
    int target;
    int round;

    target = frame_count + frames;
    round  = 0;
    while (frame_count < target) begin
      read_registers();
      round++;
      if (round % 16 == 0) begin
        apb_write(IRQ_STATUS, 32'hE);
      end
    end
  endtask

  task automatic configure();
    apb_write_retry(IRQ_ENABLE, 32'hF);
    apb_write_retry(CTRL, CTRL_RUN);
  endtask

  // Each run is long enough for the first block after a restart
  task automatic expect_running(input string step, input logic [31:0] blocks_before);
    logic [31:0] data;

    errors_allowed = 1'b0;
    apb_read(ID, data);
    if (data !== ID_VALUE) begin
      fail($sformatf("id_%s", step));
    end

    apb_read(CTRL, data);
    if (data !== CTRL_RUN) begin
      fail($sformatf("ctrl_%s", step));
    end

    read_registers();
    if (status[0] !== 1'b1) begin
      fail($sformatf("stream_not_live_%s", step));
    end
    if (blocks <= blocks_before) begin
      fail($sformatf("no_block_%s", step));
    end
  endtask

  task automatic load_template();
    logic [31:0] word;
    logic [31:0] data;

    for (int k = 0; k < TEMPLATE_WORDS; k++) begin
      word = {16'(1000 * k + 17), 16'(-300 * k - 5)};
      apb_write(TEMPLATE + 12'(4 * k), word);
    end

    for (int k = 0; k < TEMPLATE_WORDS; k++) begin
      word = {16'(1000 * k + 17), 16'(-300 * k - 5)};
      apb_read(TEMPLATE + 12'(4 * k), data);
      if (data !== word) begin
        fail($sformatf("template_%0d", k));
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] blocks_before;

  initial begin
    // From an unknown state, all three resets together
    #30.0;
    fork
      pulse_core_reset();
      pulse_tdm_reset();
      pulse_apb_reset();
    join

    repeat (4) @(posedge tdm_bclk);
    checking = 1'b1;

    // Template, control and the first block
    load_template();
    configure();
    run_traffic(FIRST_FRAMES);
    expect_running("first", 32'd0);
    $display("first pass: %0d frames, %0d blocks", frame_count, blocks);

    // Each reset alone in mid-traffic
    errors_allowed = 1'b1;
    fork
      begin
        wait_frames(3);
        wait_transfer();
        #(3.0);
        pulse_core_reset();
      end
      run_traffic(10);
    join
    configure();
    blocks_before = blocks;
    run_traffic(RECOVERY_FRAMES);
    expect_running("core_reset", blocks_before);
    $display("core reset: %0d transfers refused, %0d blocks", refused, blocks);
    refused = 0;

    errors_allowed = 1'b1;
    fork
      begin
        wait_frames(3);
        wait (frame_position == 70);
        pulse_tdm_reset();
      end
      run_traffic(10);
    join
    blocks_before = blocks;
    run_traffic(RECOVERY_FRAMES);
    expect_running("tdm_reset", blocks_before);
    $display("tdm reset: %0d transfers refused, %0d blocks", refused, blocks);
    refused = 0;

    errors_allowed = 1'b1;
    fork
      begin
        wait_frames(3);
        wait_transfer();
        #(7.0);
        pulse_apb_reset();
      end
      run_traffic(10);
    join
    blocks_before = blocks;
    run_traffic(RECOVERY_FRAMES);
    expect_running("apb_reset", blocks_before);
    $display("apb reset: %0d transfers refused, %0d blocks", refused, blocks);
    refused = 0;

    $display("PASS");
    $finish;
  end

endmodule
