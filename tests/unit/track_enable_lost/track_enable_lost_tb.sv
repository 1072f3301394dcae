// ============================================================================
// track_enable_lost_tb.sv : TRACK_EN cleared across the tracker's LOST step
// ============================================================================

`timescale 1ns/1ps

module track_enable_lost_tb;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  localparam real CORE_PERIOD  = 11.6257;
  localparam int  RESET_CYCLES = 8;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Cases, registers and sweep
  // ==========================================================================

  localparam int         MAX_CASES      = 256;
  localparam logic [7:0] OP_BURST       = 8'd0;
  localparam logic [7:0] OP_TRACK_RESET = 8'd1;
  localparam logic [7:0] OP_RESET       = 8'd3;
  localparam logic [7:0] OP_END         = 8'hFF;

  localparam logic [11:0] ADDR_CTRL       = 12'h008;
  localparam logic [11:0] ADDR_STATUS     = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;

  localparam logic [31:0] CTRL_TRACK_EN   = 32'h04;
  localparam logic [31:0] IRQ_LOST        = 32'h10;
  localparam logic [31:0] STATUS_TRACKING = 32'h20;

  localparam logic [15:0] REPORT_LOADED = 16'h0040;
  localparam logic [15:0] REPORT_LOST   = 16'h0080;
  localparam logic [15:0] REPORT_BYPASS = 16'h0100;
  localparam logic [15:0] REPORT_TRACK  = REPORT_LOADED | REPORT_LOST | REPORT_BYPASS;

  // Offsets are counted in core cycles from the track step, and the sweep
  // starts this many cycles before it and ends this many after the report.
  localparam int MARGIN_BEFORE = 4;
  localparam int MARGIN_AFTER  = 3;
  localparam int MAX_OFFSETS   = 200;
  localparam int SOLVE_LIMIT   = 20_000;
  localparam int ACK_TIMEOUT   = 40;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         req       = 1'b0;
  logic [11:0]  req_addr  = '0;
  logic [31:0]  req_wdata = '0;
  logic         req_write = 1'b0;
  logic         ack;
  logic [31:0]  ack_rdata;
  logic         ack_error;
  logic         core_in_reset;
  logic         irq_level;

  logic         pick_valid   = 1'b0;
  logic [95:0]  pick_arrival = '0;
  logic [5:0]   pick_found   = '0;
  logic [15:0]  pick_lag     = '0;
  logic         pick_ready;
  logic         sweep_clear  = 1'b0;

  logic [191:0] cfg_mic_pos;
  logic [15:0]  cfg_sound;
  logic [15:0]  cfg_start_x;
  logic [15:0]  cfg_start_y;
  logic [15:0]  cfg_start_z;
  logic [15:0]  cfg_zmin;
  logic [3:0]   cfg_max_iter;
  logic [31:0]  cfg_det_floor;
  logic [7:0]   cfg_alpha;
  logic [7:0]   cfg_beta;
  logic [15:0]  cfg_lost;

  logic         ctrl_track_enable;
  logic         track_enable;
  logic         track_reset;
  logic         rep_valid;
  logic [15:0]  rep_x;
  logic [15:0]  rep_y;
  logic [15:0]  rep_z;
  logic [15:0]  rep_quality;
  logic [15:0]  rep_status;
  logic [15:0]  rep_lag;
  logic         busy;
  logic         tracking;
  logic         track_drop;

  // The sweep clears TRACK_EN in the cycle at its offset and holds it low,
  // as a CTRL write that lands in that cycle would
  assign track_enable = ctrl_track_enable & ~sweep_clear;

  upt_solver u_solver (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .pick_valid    (pick_valid),
    .pick_arrival  (pick_arrival),
    .pick_found    (pick_found),
    .pick_lag      (pick_lag),
    .pick_ready    (pick_ready),
    .cfg_mic_pos   (cfg_mic_pos),
    .cfg_sound     (cfg_sound),
    .cfg_start_x   (cfg_start_x),
    .cfg_start_y   (cfg_start_y),
    .cfg_start_z   (cfg_start_z),
    .cfg_zmin      (cfg_zmin),
    .cfg_max_iter  (cfg_max_iter),
    .cfg_det_floor (cfg_det_floor),
    .cfg_alpha     (cfg_alpha),
    .cfg_beta      (cfg_beta),
    .cfg_lost      (cfg_lost),
    .track_enable  (track_enable),
    .track_reset   (track_reset),
    .rep_valid     (rep_valid),
    .rep_x         (rep_x),
    .rep_y         (rep_y),
    .rep_z         (rep_z),
    .rep_quality   (rep_quality),
    .rep_status    (rep_status),
    .rep_lag       (rep_lag),
    .busy          (busy),
    .tracking      (tracking),
    .track_drop    (track_drop)
  );

  upt_regs #(
    .LANES (4)
  ) u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (1'b0),
    .req            (req),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_write      (req_write),
    .ack            (ack),
    .ack_rdata      (ack_rdata),
    .ack_error      (ack_error),
    .core_in_reset  (core_in_reset),
    .irq_level      (irq_level),
    .tmpl_en0       (),
    .tmpl_we0       (),
    .tmpl_wmask0    (),
    .tmpl_addr0     (),
    .tmpl_wdata0    (),
    .tmpl_rdata0    (32'd0),
    .rep_head       (96'd0),
    .rep_count      (5'd0),
    .rep_overflow   (1'b0),
    .rep_pop        (),
    .stream_live    (1'b0),
    .stream_restart (1'b0),
    .bank_busy      (1'b0),
    .block_done     (1'b0),
    .overrun        (1'b0),
    .primed         (1'b0),
    .armed          (1'b0),
    .capturing      (1'b0),
    .solver_busy    (busy),
    .tracking       (tracking),
    .track_drop     (track_drop),
    .bank_enable    (),
    .det_enable     (),
    .track_enable   (ctrl_track_enable),
    .track_reset    (track_reset),
    .cfg_mag_shift  (),
    .cfg_nf_shift   (),
    .cfg_thresh     (),
    .cfg_prime      (),
    .cfg_stop       (),
    .cfg_holdoff    (),
    .cfg_fraction   (),
    .cfg_mic_pos    (),
    .cfg_sound      (),
    .cfg_start_x    (),
    .cfg_start_y    (),
    .cfg_start_z    (),
    .cfg_zmin       (),
    .cfg_max_iter   (),
    .cfg_det_floor  (),
    .cfg_alpha      (),
    .cfg_beta       (),
    .cfg_lost       ()
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %s", message);
    $error("%s", message);
  endtask

  // ==========================================================================
  // Request master
  // ==========================================================================

  // The request is driven as upt_apb_slave drives it, 1 ns after a core edge
  task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata, output logic error);
    int cycles;
    @(posedge clk);
    #1;
    while (ack !== 1'b0) begin
      @(posedge clk);
      #1;
    end
    req_addr  = addr;
    req_wdata = data;
    req_write = write;
    req       = 1'b1;
    cycles    = 0;
    do begin
      @(posedge clk);
      #1;
      cycles++;
    end while (ack !== 1'b1 && cycles < ACK_TIMEOUT);
    if (ack !== 1'b1) begin
      fail($sformatf("request to %h never acknowledged", addr));
    end
    rdata = ack_rdata;
    error = ack_error;
    req   = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data, input string label);
    logic [31:0] rdata;
    logic        error;
    access(1'b1, addr, data, rdata, error);
    if (error !== 1'b0) begin
      fail($sformatf("%s: write %h gave error %b", label, addr, error));
    end
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] rdata, input string label);
    logic error;
    access(1'b0, addr, 32'd0, rdata, error);
    if (error !== 1'b0) begin
      fail($sformatf("%s: read %h gave error %b", label, addr, error));
    end
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================

  task automatic core_reset();
    @(posedge clk);
    #3;
    rst_n       = 1'b0;
    sweep_clear = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
  endtask

  // ==========================================================================
  // Step trace
  // ==========================================================================

  // Cycles of the steps in the reference solve, read from the solver's pc
  // and counted from the first cycle in which it holds the burst. The track
  // step is every cycle with pc at P_TRACK, the last of which decides.
  int  start_cycle;
  bit  trace_enable = 1'b0;
  int  track_first;
  int  track_last;
  int  lost_step;
  int  report_step;

  always @(negedge clk) begin
    if (trace_enable && u_solver.active) begin
      if (u_solver.pc == u_solver.P_TRACK) begin
        if (track_first < 0) begin
          track_first = cycle - start_cycle;
        end
        track_last = cycle - start_cycle;
      end
      if (track_drop) begin
        lost_step = cycle - start_cycle;
      end
    end
    if (trace_enable && rep_valid) begin
      report_step = cycle - start_cycle;
    end
  end

  // ==========================================================================
  // Bursts
  // ==========================================================================

  logic [31:0]  config_words [16];
  logic [223:0] case_words [MAX_CASES];

  // A burst is offered at a falling edge and held from the next cycle. With
  // use_clear set, sweep_clear rises at clear_offset and stays high.
  task automatic run_burst(input int number, input bit use_clear, input int clear_offset,
                           output logic [95:0] report, output int reports, output int drops);
    int offset;
    int waited;
    logic [223:0] word;
    word    = case_words[number];
    report  = 'x;
    reports = 0;
    drops   = 0;
    waited  = 0;
    @(negedge clk);
    while (!pick_ready) begin
      @(negedge clk);
    end
    pick_found   = word[213:208];
    pick_lag     = word[207:192];
    pick_arrival = word[191:96];
    pick_valid   = 1'b1;
    @(negedge clk);
    pick_valid   = 1'b0;
    start_cycle  = cycle;
    if (!busy) begin
      fail($sformatf("case %0d: burst not taken", number));
      return;
    end
    offset = 0;
    while ((busy || (use_clear && offset <= clear_offset)) && waited < SOLVE_LIMIT) begin
      if (use_clear && offset == clear_offset) begin
        sweep_clear = 1'b1;
      end
      if (rep_valid) begin
        report = {rep_lag, rep_status, rep_quality, rep_z, rep_y, rep_x};
        reports++;
      end
      if (track_drop) begin
        drops++;
      end
      @(negedge clk);
      offset++;
      waited++;
    end

    // The report comes in the cycle after the solver's last
    repeat (2) begin
      if (rep_valid) begin
        report = {rep_lag, rep_status, rep_quality, rep_z, rep_y, rep_x};
        reports++;
      end
      if (track_drop) begin
        drops++;
      end
      @(negedge clk);
    end
    if (waited >= SOLVE_LIMIT) begin
      fail($sformatf("case %0d: solve not finished in %0d cycles", number, SOLVE_LIMIT));
    end
  endtask

  // A burst whose report the model gives
  task automatic model_burst(input int number, input string label);
    logic [95:0] report;
    int          reports;
    int          drops;
    run_burst(number, 1'b0, 0, report, reports, drops);
    if (reports != 1 || report !== case_words[number][95:0]) begin
      fail($sformatf("%s: case %0d gave %0d reports, last %h, model %h", label, number, reports, report,
                     case_words[number][95:0]));
    end
  endtask

  // A report with its tracker bits replaced
  function automatic logic [95:0] with_track_bits(input logic [95:0] report, input logic [15:0] bits);
    logic [95:0] result;
    result         = report;
    result[79:64] = (report[79:64] & ~REPORT_TRACK) | bits;
    return result;
  endfunction

  // Runs of equal outcome, by offset
  task automatic print_runs(input string label, input bit values [MAX_OFFSETS], input int first, input int count);
    int run_start;
    $write("%s by offset:", label);
    run_start = 0;
    for (int i = 1; i <= count; i++) begin
      if (i == count || values[i] != values[run_start]) begin
        $write("%s %b from %0d to %0d", run_start == 0 ? "" : ",", values[run_start], first + run_start,
               first + i - 1);
        run_start = i;
      end
    end
    $write("\n");
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  int first_burst;
  int lost_burst;

  initial begin
    logic [95:0]  lost_report;
    logic [95:0]  free_report;
    logic [95:0]  bypass_report;
    logic [95:0]  report;
    logic [95:0]  next_report;
    logic [31:0]  value;
    int           reports;
    int           drops;
    int           first_offset;
    int           last_offset;
    bit           lost_set [MAX_OFFSETS];
    bit           bypass_set [MAX_OFFSETS];

    for (int i = 0; i < MAX_CASES; i++) begin
      case_words[i] = '1;
    end
    $readmemh("tests/cases/solver/config.mem", config_words);
    $readmemh("tests/cases/solver/cases.mem", case_words);
    for (int m = 0; m < 6; m++) begin
      cfg_mic_pos[32*m +: 32] = config_words[m];
    end
    cfg_sound     = config_words[6][15:0];
    cfg_start_x   = config_words[7][15:0];
    cfg_start_y   = config_words[8][15:0];
    cfg_start_z   = config_words[9][15:0];
    cfg_zmin      = config_words[10][15:0];
    cfg_max_iter  = config_words[11][3:0];
    cfg_det_floor = config_words[12];
    cfg_alpha     = config_words[13][7:0];
    cfg_beta      = config_words[14][7:0];
    cfg_lost      = config_words[15][15:0];

    // First burst whose model report has LOST, the bursts since the last
    // track or core reset that build its track, and the burst after it
    first_burst = 0;
    lost_burst  = -1;
    for (int i = 0; i < MAX_CASES - 1 && case_words[i][223:216] != OP_END; i++) begin
      if (case_words[i][223:216] == OP_TRACK_RESET || case_words[i][223:216] == OP_RESET) begin
        first_burst = i + 1;
      end else if (case_words[i][223:216] == OP_BURST && (case_words[i][79:64] & REPORT_LOST) != 0) begin
        lost_burst = i;
        break;
      end
    end
    if (lost_burst < 0 || lost_burst == first_burst || case_words[lost_burst + 1][223:216] != OP_BURST) begin
      fail("the solver cases hold no held track, lost burst and next burst in a row");
      $display("FAIL %0d errors", errors);
      $finish;
    end
    for (int i = first_burst; i < lost_burst; i++) begin
      if (case_words[i][223:216] != OP_BURST) begin
        fail($sformatf("case %0d before the lost burst is not a burst", i));
      end
    end
    $display("cases %0d to %0d build the track, case %0d loses it, case %0d follows", first_burst,
             lost_burst - 1, lost_burst, lost_burst + 1);

    // ------------------------------------------------------------------------
    // Reference solve with TRACK_EN held high, against the model
    // ------------------------------------------------------------------------

    core_reset();
    write_register(ADDR_IRQ_ENABLE, IRQ_LOST, "reference");
    for (int i = first_burst; i < lost_burst; i++) begin
      model_burst(i, "reference");
    end
    track_first  = -1;
    track_last   = -1;
    lost_step    = -1;
    report_step  = -1;
    trace_enable = 1'b1;
    run_burst(lost_burst, 1'b0, 0, lost_report, reports, drops);
    trace_enable = 1'b0;
    if (reports != 1 || lost_report !== case_words[lost_burst][95:0] || drops != 1
        || (lost_report[79:64] & REPORT_TRACK) != (REPORT_LOADED | REPORT_LOST)) begin
      fail($sformatf("reference: lost case gave %0d reports, last %h, model %h, %0d drops", reports, lost_report,
                     case_words[lost_burst][95:0], drops));
    end
    read_register(ADDR_IRQ_STATUS, value, "reference");
    if (value !== IRQ_LOST || irq_level !== 1'b1) begin
      fail($sformatf("reference: IRQ_STATUS %h irq_level %b after the loss", value, irq_level));
    end
    if (!(track_first > 0 && track_first <= track_last && track_last < lost_step && lost_step < report_step)) begin
      fail($sformatf("reference: steps out of order, track %0d to %0d, LOST %0d, report %0d", track_first,
                     track_last, lost_step, report_step));
    end
    $display("reference: track step %0d to %0d cycles after the pick, then LOST step %0d and report %0d",
             track_first, track_last, lost_step - track_first, report_step - track_first);

    // The next burst without a track, with TRACK_EN high and low
    write_register(ADDR_IRQ_STATUS, IRQ_LOST, "reference");
    write_register(ADDR_CTRL, 32'd0, "reference");
    read_register(ADDR_STATUS, value, "reference");
    if ((value & STATUS_TRACKING) != 0) begin
      fail($sformatf("reference: STATUS %h, track held with TRACK_EN 0", value));
    end
    run_burst(lost_burst + 1, 1'b0, 0, bypass_report, reports, drops);
    if (reports != 1 || (bypass_report[79:64] & REPORT_TRACK) != REPORT_BYPASS || drops != 0) begin
      fail($sformatf("reference: case %0d with TRACK_EN 0 gave %0d reports, last %h, %0d drops", lost_burst + 1,
                     reports, bypass_report, drops));
    end
    write_register(ADDR_CTRL, CTRL_TRACK_EN, "reference");
    run_burst(lost_burst + 1, 1'b0, 0, free_report, reports, drops);
    if (reports != 1 || free_report !== with_track_bits(bypass_report, REPORT_LOADED) || drops != 0) begin
      fail($sformatf("reference: case %0d without a track gave %0d reports, last %h, bypassed %h", lost_burst + 1,
                     reports, free_report, bypass_report));
    end
    read_register(ADDR_IRQ_STATUS, value, "reference");
    if (value !== 32'd0 || irq_level !== 1'b0) begin
      fail($sformatf("reference: IRQ_STATUS %h irq_level %b after TRACK_EN 0", value, irq_level));
    end

    // ------------------------------------------------------------------------
    // Sweep of the TRACK_EN fall from before the track step to after the
    // report
    // ------------------------------------------------------------------------

    first_offset = track_first - MARGIN_BEFORE;
    last_offset  = report_step + MARGIN_AFTER;
    if (last_offset - first_offset >= MAX_OFFSETS) begin
      fail($sformatf("sweep of %0d offsets is too long", last_offset - first_offset + 1));
      last_offset = first_offset + MAX_OFFSETS - 1;
    end
    for (int k = first_offset; k <= last_offset; k++) begin
      string trial;
      bit    lost;
      bit    bypass;
      trial = $sformatf("offset %0d", k - track_first);

      core_reset();
      write_register(ADDR_IRQ_ENABLE, IRQ_LOST, trial);
      for (int i = first_burst; i < lost_burst; i++) begin
        model_burst(i, trial);
      end
      run_burst(lost_burst, 1'b1, k, report, reports, drops);
      lost   = report[71];
      bypass = report[72];

      // One report of the same fix. A fix that reaches the track step with
      // TRACK_EN high completes with its track, lost and loaded; one that
      // reaches it with TRACK_EN low is reported raw.
      if (reports != 1) begin
        fail($sformatf("%s: %0d reports", trial, reports));
      end
      if (report !== with_track_bits(lost_report, report[79:64] & REPORT_TRACK)) begin
        fail($sformatf("%s: report %h, reference %h apart from the tracker bits", trial, report, lost_report));
      end
      if (lost ? !report[70] : report[70]) begin
        fail($sformatf("%s: report status %h, LOADED differs from LOST", trial, report[79:64]));
      end
      if (!lost && !bypass) begin
        fail($sformatf("%s: report status %h, neither lost nor bypassed", trial, report[79:64]));
      end
      if (drops != int'(lost)) begin
        fail($sformatf("%s: %0d track drops with report LOST %b", trial, drops, lost));
      end

      // TRACK_EN low at the report marks it bypassed
      if (bypass != (k < report_step)) begin
        fail($sformatf("%s: BYPASS %b with the report at offset %0d", trial, bypass, report_step - track_first));
      end

      // LOST in IRQ_STATUS exactly with the report's LOST bit
      read_register(ADDR_IRQ_STATUS, value, trial);
      if (value !== (lost ? IRQ_LOST : 32'd0) || irq_level !== lost) begin
        fail($sformatf("%s: IRQ_STATUS %h irq_level %b with report LOST %b", trial, value, irq_level, lost));
      end

      // No track held, and later reports raw until TRACK_EN is set again
      read_register(ADDR_STATUS, value, trial);
      if ((value & STATUS_TRACKING) != 0) begin
        fail($sformatf("%s: STATUS %h, track held with TRACK_EN low", trial, value));
      end
      run_burst(lost_burst + 1, 1'b0, 0, next_report, reports, drops);
      if (reports != 1 || next_report !== bypass_report || drops != 0) begin
        fail($sformatf("%s: next report %h with TRACK_EN low, expected %h", trial, next_report, bypass_report));
      end
      sweep_clear = 1'b0;
      run_burst(lost_burst + 1, 1'b0, 0, next_report, reports, drops);
      if (reports != 1 || next_report !== free_report || drops != 0) begin
        fail($sformatf("%s: next report %h with TRACK_EN high again, expected %h", trial, next_report, free_report));
      end
      read_register(ADDR_IRQ_STATUS, value, trial);
      if (value !== (lost ? IRQ_LOST : 32'd0)) begin
        fail($sformatf("%s: IRQ_STATUS %h after the next bursts, report LOST %b", trial, value, lost));
      end

      // Where the order is fixed
      if (k < track_first && lost) begin
        fail($sformatf("%s: before the track step, LOST set", trial));
      end
      if (k > track_last && !lost) begin
        fail($sformatf("%s: after the track step, LOST not set", trial));
      end
      lost_set[k - first_offset]   = lost;
      bypass_set[k - first_offset] = bypass;
    end

    // Outcome by offset
    print_runs("LOST", lost_set, first_offset - track_first, last_offset - first_offset + 1);
    print_runs("BYPASS", bypass_set, first_offset - track_first, last_offset - first_offset + 1);
    if (lost_set[0] || !lost_set[last_offset - first_offset]
        || !bypass_set[0] || bypass_set[last_offset - first_offset]) begin
      fail("the sweep does not cross the track step and the report");
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100ms;
    fail("watchdog");
    $finish;
  end

endmodule
