// ============================================================================
// detect_tb.sv : detector and picker against the detection model
// ============================================================================

module detect_tb #(
  parameter int    LANES = 4,
  parameter string CASES = "tests/cases/"
);

`include "unit_harness.svh"

  localparam int MICS         = 6;
  localparam int MAX_BLOCKS   = 8192;
  localparam int MAX_LAGS     = 32768;
  localparam int MAX_CAPTURES = 16;
  localparam int MAX_COPIES   = 1024;
  localparam int CAPTURE_SIZE = 10 + MICS * 256;
  localparam int BLOCK_GAP    = 254;
  localparam int PICK_TIMEOUT = 20000;

  // ==========================================================================
  // Clock, reset and stimulus
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #10 clk = ~clk;

  logic                res_valid = 1'b0;
  logic [2:0]          res_mic = '0;
  logic [15:0]         res_lag = '0;
  logic [40*LANES-1:0] res_i = '0;
  logic [40*LANES-1:0] res_q = '0;
  logic                restart = 1'b0;
  logic                det_enable = 1'b0;
  logic [5:0]          cfg_mag_shift = '0;
  logic [3:0]          cfg_nf_shift = '0;
  logic [15:0]         cfg_thresh = '0;
  logic [15:0]         cfg_prime = '0;
  logic [7:0]          cfg_stop = '0;
  logic [15:0]         cfg_holdoff = '0;
  logic [7:0]          cfg_fraction = '0;
  logic                pick_ready = 1'b0;

  logic [1:0]          win_en0;
  logic                win_we0;
  logic [8:0]          win_addr0;
  logic [3:0]          win_wmask0;
  logic [31:0]         win_wdata0;
  logic [63:0]         win_rdata0;
  logic [1:0]          win_en1;
  logic [8:0]          win_addr1;
  logic [63:0]         win_rdata1;
  logic                cap_valid;
  logic [15:0]         cap_lag;
  logic                pick_done;
  logic                pick_valid;
  logic [95:0]         pick_arrival;
  logic [5:0]          pick_found;
  logic [15:0]         pick_lag;
  logic                primed;
  logic                armed;
  logic                capturing;

  // ==========================================================================
  // Units and window macros
  // ==========================================================================

  upt_detector #(
    .LANES (LANES)
  ) u_detector (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .res_valid     (res_valid),
    .res_mic       (res_mic),
    .res_lag       (res_lag),
    .res_i         (res_i),
    .res_q         (res_q),
    .restart       (restart),
    .det_enable    (det_enable),
    .cfg_mag_shift (cfg_mag_shift),
    .cfg_nf_shift  (cfg_nf_shift),
    .cfg_thresh    (cfg_thresh),
    .cfg_prime     (cfg_prime),
    .cfg_stop      (cfg_stop),
    .cfg_holdoff   (cfg_holdoff),
    .win_en0       (win_en0),
    .win_we0       (win_we0),
    .win_addr0     (win_addr0),
    .win_wmask0    (win_wmask0),
    .win_wdata0    (win_wdata0),
    .win_rdata0    (win_rdata0),
    .cap_valid     (cap_valid),
    .cap_lag       (cap_lag),
    .pick_done     (pick_done),
    .primed        (primed),
    .armed         (armed),
    .capturing     (capturing)
  );

  upt_picker u_picker (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .cap_valid    (cap_valid),
    .cap_lag      (cap_lag),
    .cfg_stop     (cfg_stop),
    .cfg_fraction (cfg_fraction),
    .win_en1      (win_en1),
    .win_addr1    (win_addr1),
    .win_rdata1   (win_rdata1),
    .pick_done    (pick_done),
    .pick_valid   (pick_valid),
    .pick_ready   (pick_ready),
    .pick_arrival (pick_arrival),
    .pick_found   (pick_found),
    .pick_lag     (pick_lag)
  );

  upt_sram_512x32 u_win0 (
    .clk         (clk),
    .test_enable (1'b0),
    .en0         (win_en0[0]),
    .we0         (win_we0),
    .wmask0      (win_wmask0),
    .addr0       (win_addr0),
    .wdata0      (win_wdata0),
    .rdata0      (win_rdata0[31:0]),
    .en1         (win_en1[0]),
    .addr1       (win_addr1),
    .rdata1      (win_rdata1[31:0])
  );

  upt_sram_512x32 u_win1 (
    .clk         (clk),
    .test_enable (1'b0),
    .en0         (win_en0[1]),
    .we0         (win_we0),
    .wmask0      (win_wmask0),
    .addr0       (win_addr0),
    .wdata0      (win_wdata0),
    .rdata0      (win_rdata0[63:32]),
    .en1         (win_en1[1]),
    .addr1       (win_addr1),
    .rdata1      (win_rdata1[63:32])
  );

  // Second picker on windows that the bench loads directly
  logic        direct_cap_valid = 1'b0;
  logic [15:0] direct_cap_lag = '0;
  logic [7:0]  direct_stop = '0;
  logic [7:0]  direct_fraction = '0;
  logic        direct_ready = 1'b0;
  logic [1:0]  direct_en1;
  logic [8:0]  direct_addr1;
  logic [63:0] direct_rdata1;
  logic        direct_done;
  logic        direct_valid;
  logic [95:0] direct_arrival;
  logic [5:0]  direct_found;
  logic [15:0] direct_lag;

  upt_picker u_picker_direct (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .cap_valid    (direct_cap_valid),
    .cap_lag      (direct_cap_lag),
    .cfg_stop     (direct_stop),
    .cfg_fraction (direct_fraction),
    .win_en1      (direct_en1),
    .win_addr1    (direct_addr1),
    .win_rdata1   (direct_rdata1),
    .pick_done    (direct_done),
    .pick_valid   (direct_valid),
    .pick_ready   (direct_ready),
    .pick_arrival (direct_arrival),
    .pick_found   (direct_found),
    .pick_lag     (direct_lag)
  );

  upt_sram_512x32 u_direct0 (
    .clk         (clk),
    .test_enable (1'b0),
    .en0         (1'b0),
    .we0         (1'b0),
    .wmask0      (4'b0000),
    .addr0       (9'd0),
    .wdata0      (32'd0),
    .rdata0      (),
    .en1         (direct_en1[0]),
    .addr1       (direct_addr1),
    .rdata1      (direct_rdata1[31:0])
  );

  upt_sram_512x32 u_direct1 (
    .clk         (clk),
    .test_enable (1'b0),
    .en0         (1'b0),
    .we0         (1'b0),
    .wmask0      (4'b0000),
    .addr0       (9'd0),
    .wdata0      (32'd0),
    .rdata0      (),
    .en1         (direct_en1[1]),
    .addr1       (direct_addr1),
    .rdata1      (direct_rdata1[63:32])
  );

  // ==========================================================================
  // Expected results
  // ==========================================================================

  logic [31:0] config_words    [0:15];
  logic [79:0] directed_words  [0:63];
  logic [79:0] block_words     [0:MAX_BLOCKS*(LANES+1)-1];
  logic [19:0] magnitude_words [0:MAX_LAGS-1];
  logic [3:0]  status_words    [0:MAX_BLOCKS-1];
  logic [31:0] capture_words   [0:MAX_CAPTURES*CAPTURE_SIZE-1];
  logic [51:0] copy_words      [0:MAX_COPIES-1];
  logic [31:0] pick_words      [0:16*(10+MICS*256)-1];

  // Only the first 20 mismatches of the ports and the first 20 of the
  // captures are printed, because one fault can break every lag that follows
  string folder = "";
  int    port_errors = 0;
  int    capture_errors = 0;

  task automatic mismatch(input string message);
    if (port_errors++ < 20) begin
      fail({"mismatch: ", folder, message});
    end else begin
      errors++;
    end
  endtask

  task automatic capture_mismatch(input string message);
    if (capture_errors++ < 20) begin
      fail({"capture mismatch: ", folder, message});
    end else begin
      errors++;
    end
  endtask

  // Window writes and staging reads, each checked in order against the
  // model's written, staged and copied lags. Data is compared in the
  // halves that the mask writes.
  logic [46:0] expected_writes [$];
  logic [10:0] expected_reads [$];

  function automatic logic [46:0] ring_write(input int mic, input logic [15:0] lag, input logic [15:0] mag);
    logic [1:0] enable;
    logic [1:0] row;
    enable = (mic >= 3) ? 2'b10 : 2'b01;
    row    = 2'(mic % 3);
    return {enable, row, lag[7:1], lag[0] ? 4'b1100 : 4'b0011, mag, mag};
  endfunction

  function automatic logic [46:0] stage_write(input int mic, input logic [15:0] lag, input logic [15:0] mag);
    logic [1:0] enable;
    logic [1:0] row;
    enable = (mic >= 3) ? 2'b10 : 2'b01;
    row    = 2'(mic % 3);
    return {enable, 2'b11, row, lag[5:1], lag[0] ? 4'b1100 : 4'b0011, mag, mag};
  endfunction

  function automatic logic [31:0] masked(input logic [31:0] data, input logic [3:0] mask);
    return {mask[3] ? data[31:16] : 16'h0000, mask[0] ? data[15:0] : 16'h0000};
  endfunction

  always @(posedge clk) begin
    if (rst_n && win_en0 != 2'b00 && win_we0) begin
      if (expected_writes.size() == 0) begin
        mismatch($sformatf("unexpected window write en %b addr %0d data %h", win_en0, win_addr0, win_wdata0));
      end else begin
        logic [46:0] expected;
        expected = expected_writes.pop_front();
        if ({win_en0, win_addr0, win_wmask0} !== expected[46:32] ||
            masked(win_wdata0, win_wmask0) !== masked(expected[31:0], win_wmask0)) begin
          mismatch($sformatf("window write %h, model %h", {win_en0, win_addr0, win_wmask0, win_wdata0}, expected));
        end
      end
    end
    if (rst_n && win_en0 != 2'b00 && !win_we0) begin
      if (expected_reads.size() == 0) begin
        mismatch($sformatf("unexpected window read en %b addr %0d", win_en0, win_addr0));
      end else begin
        logic [10:0] expected;
        expected = expected_reads.pop_front();
        if ({win_en0, win_addr0} !== expected) begin
          mismatch($sformatf("window read %h, model %h", {win_en0, win_addr0}, expected));
        end
      end
    end
  end

  // Staged lags that the model copies into a ring before a block, as word
  // reads and masked writes
  int copy_index = 0;

  task automatic expect_copies(input int number);
    logic [15:0] lag;
    logic [15:0] mag;
    logic [2:0]  mic;
    logic [1:0]  enable;
    logic [1:0]  row;
    logic [3:0]  mask;
    logic [31:0] data;
    logic [6:0]  pair;
    bit          open;
    open = 1'b0;
    while (copy_index < int'(config_words[15]) && int'(copy_words[copy_index][51:36]) == number) begin
      mic    = copy_words[copy_index][34:32];
      lag    = copy_words[copy_index][31:16];
      mag    = copy_words[copy_index][15:0];
      enable = (mic >= 3) ? 2'b10 : 2'b01;
      row    = 2'(mic % 3);
      if (open && lag[7:1] != pair) begin
        expected_writes.push_back({enable, row, pair, mask, data});
        open = 1'b0;
      end
      if (!open) begin
        expected_reads.push_back({enable, 2'b11, row, lag[5:1]});
        pair = lag[7:1];
        mask = 4'b0000;
        data = 32'h0;
        open = 1'b1;
      end
      if (lag[0]) begin
        mask[3:2] = 2'b11;
        data[31:16] = mag;
      end else begin
        mask[1:0] = 2'b11;
        data[15:0] = mag;
      end
      copy_index++;
    end
    if (open) begin
      expected_writes.push_back({enable, row, pair, mask, data});
    end
  endtask

  // Captures, counted by the block in which they complete
  int block_number = -1;
  int capture_count = 0;
  int capture_block [0:MAX_CAPTURES-1];
  logic [15:0] capture_lag [0:MAX_CAPTURES-1];

  always @(posedge clk) begin
    if (rst_n && cap_valid) begin
      if (capture_count < MAX_CAPTURES) begin
        capture_block[capture_count] = block_number;
        capture_lag[capture_count]   = cap_lag;
      end
      capture_count++;
    end
  end

  // Picks finished, so a check can tell that the picker is still reading
  int pick_done_count = 0;

  always @(posedge clk) begin
    if (rst_n && pick_done) begin
      pick_done_count++;
    end
  end

  // Control outputs are never unknown after reset
  always @(posedge clk) begin
    if (rst_n && $isunknown({win_en0, win_en1, cap_valid, pick_done, pick_valid, primed, armed, capturing})) begin
      mismatch("a control output is unknown");
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int lag_index = 0;

  // A restart comes just after the block (abandon) or just before it (late)
  task automatic present(input int mic, input logic [15:0] lag, input logic [79:0] words [LANES], input bit abandon,
                         input bit late);
    if (!abandon) begin
      expect_copies(block_number);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      res_i[40*lane +: 40] = words[lane][79:40];
      res_q[40*lane +: 40] = words[lane][39:0];
      if (!abandon) begin
        logic [19:0] expected;
        expected = magnitude_words[lag_index];
        if (expected[16]) begin
          expected_writes.push_back(ring_write(mic, lag + 16'(lane), expected[15:0]));
        end
        if (expected[17]) begin
          expected_writes.push_back(stage_write(mic, lag + 16'(lane), expected[15:0]));
        end
        lag_index++;
      end
    end
    if (late) begin
      restart = 1'b1;
      @(negedge clk);
      restart = 1'b0;
      repeat (2) @(negedge clk);
    end
    res_mic   = 3'(mic);
    res_lag   = lag;
    res_valid = 1'b1;
    @(negedge clk);
    res_valid = 1'b0;
    if (abandon) begin
      repeat (3) @(negedge clk);
      restart = 1'b1;
      @(negedge clk);
      restart = 1'b0;
    end
    repeat (BLOCK_GAP) @(negedge clk);
    if (expected_writes.size() != 0 || expected_reads.size() != 0) begin
      mismatch($sformatf("block at lag %h: %0d window writes and %0d reads missing", lag, expected_writes.size(),
                         expected_reads.size()));
      expected_writes.delete();
      expected_reads.delete();
    end
  endtask

  // Directed block: zero sums, or a saturating sum in lane 0. With MAG_SHIFT 0
  // the magnitudes are 0 and 65535, so the bench knows every ring write.
  task automatic present_directed(input int mic, input logic [15:0] lag, input bit loud, input logic [15:0] stop_lag,
                                  inout bit capturing_now);
    for (int lane = 0; lane < LANES; lane++) begin
      logic [15:0] lane_lag;
      logic [15:0] mag;
      lane_lag = lag + 16'(lane);
      mag      = (loud && lane == 0) ? 16'hFFFF : 16'h0000;
      res_i[40*lane +: 40] = (loud && lane == 0) ? 40'h00_1000_0000 : 40'd0;
      res_q[40*lane +: 40] = 40'd0;
      if (loud && lane == 0) begin
        capturing_now = 1'b1;
      end
      if (!capturing_now || $signed(lane_lag - stop_lag) <= 0) begin
        expected_writes.push_back(ring_write(mic, lane_lag, mag));
      end else if ($signed(lane_lag - stop_lag) <= 64) begin
        expected_writes.push_back(stage_write(mic, lane_lag, mag));
      end
    end
    res_mic   = 3'(mic);
    res_lag   = lag;
    res_valid = 1'b1;
    @(negedge clk);
    res_valid = 1'b0;
    repeat (BLOCK_GAP) @(negedge clk);
    if (expected_writes.size() != 0) begin
      mismatch($sformatf("directed block of mic %0d at lag %h: %0d window writes missing", mic, lag,
                         expected_writes.size()));
      expected_writes.delete();
    end
  endtask

  // Microphone 4 runs one lag behind the others, as after an overrun restart
  // of that microphone alone. After the trigger on microphone 0, microphone 3
  // reaches the stop lag first, and microphone 4 then processes three lags
  // before it. The capture must complete exactly when the last microphone
  // reaches the stop lag.
  task automatic test_out_of_step();
    localparam logic [15:0] BASE         = 16'h2000;
    localparam logic [7:0]  STOP         = 8'd2;
    localparam int          PRIME_ROUNDS = (256 + LANES - 1) / LANES;
    logic [15:0] stop_lag;
    bit          capturing_now;
    int          captures_before;
    int          order [5];
    int          timeout;

    timeout = 0;
    while (capturing && timeout < PICK_TIMEOUT) begin
      @(negedge clk);
      timeout++;
    end
    restart = 1'b1;
    @(negedge clk);
    restart       = 1'b0;
    cfg_mag_shift = 6'd0;
    cfg_thresh    = 16'h0300;
    cfg_prime     = 16'd1;
    cfg_stop      = STOP;
    cfg_holdoff   = 16'd0;
    det_enable    = 1'b1;
    stop_lag      = BASE + 16'(STOP);
    capturing_now = 1'b0;

    // Priming, and 256 lags in every ring since the restart
    for (int round = PRIME_ROUNDS; round > 0; round--) begin
      for (int mic = 0; mic < MICS; mic++) begin
        present_directed(mic, BASE - 16'(LANES * round + ((mic == 4) ? 1 : 0)), 1'b0, stop_lag, capturing_now);
      end
    end
    if ({capturing, armed, primed} !== 3'b011) begin
      mismatch($sformatf("status %b after priming, expected 011", {capturing, armed, primed}));
    end

    // Trigger, then the other five in an order that leaves microphone 4 late
    captures_before = capture_count;
    present_directed(0, BASE, 1'b1, stop_lag, capturing_now);
    order = '{3, 4, 1, 2, 5};
    foreach (order[index]) begin
      if (capture_count != captures_before) begin
        mismatch($sformatf("capture complete before microphone %0d reached the stop lag", order[index]));
      end
      present_directed(order[index], (order[index] == 4) ? BASE - 16'd1 : BASE, 1'b0, stop_lag, capturing_now);
    end
    if (capture_count != captures_before + 1 || cap_lag !== BASE) begin
      mismatch($sformatf("%0d captures with lag %h, expected one at %h", capture_count - captures_before,
                         cap_lag, BASE));
    end

    // Let the picker finish
    timeout = 0;
    while (!pick_valid && timeout < PICK_TIMEOUT) begin
      @(negedge clk);
      timeout++;
    end
    if (!pick_valid) begin
      mismatch("no pick_valid");
    end
    pick_ready = 1'b1;
    @(negedge clk);
    pick_ready = 1'b0;
  endtask

  task automatic check_capture(input int number);
    int          base;
    logic [15:0] stop_lag;
    logic [15:0] lag;
    logic [31:0] word;
    logic [15:0] mag;
    logic [15:0] expected;
    int          timeout;

    base = number * CAPTURE_SIZE;
    if (capture_count != number + 1) begin
      capture_mismatch($sformatf("capture %0d: %0d captures seen", number, capture_count));
      return;
    end
    if (capture_block[number] != int'(capture_words[base]) || capture_lag[number] != capture_words[base + 2][15:0]) begin
      capture_mismatch($sformatf("capture %0d: block %0d lag %h, model block %0d lag %h", number, capture_block[number],
                         capture_lag[number], capture_words[base], capture_words[base + 2][15:0]));
    end

    // The model takes pick_done after this block, so the picker must still be reading
    if (pick_done_count != number) begin
      capture_mismatch($sformatf("capture %0d: picker done before block %0d was processed", number, block_number));
    end

    // Ring contents, lags s-255 to s
    stop_lag = capture_words[base + 2][15:0] + cfg_stop;
    for (int mic = 0; mic < MICS; mic++) begin
      for (int index = 0; index < 256; index++) begin
        lag = stop_lag - 16'd255 + 16'(index);
        if (mic < 3) begin
          word = u_win0.u_sram.mem[{2'(mic % 3), lag[7:1]}];
        end else begin
          word = u_win1.u_sram.mem[{2'(mic % 3), lag[7:1]}];
        end
        mag      = lag[0] ? word[31:16] : word[15:0];
        expected = capture_words[base + 10 + 256 * mic + index][15:0];
        if (mag !== expected) begin
          capture_mismatch($sformatf("capture %0d mic %0d ring lag %h: %h, model %h", number, mic, lag, mag, expected));
        end
      end
    end

    // Arrivals
    timeout = 0;
    while (!pick_valid && timeout < PICK_TIMEOUT) begin
      @(negedge clk);
      timeout++;
    end
    if (!pick_valid) begin
      capture_mismatch($sformatf("capture %0d: no pick_valid", number));
      return;
    end
    if (pick_lag != capture_words[base + 2][15:0] || pick_found != capture_words[base + 3][5:0]) begin
      capture_mismatch($sformatf("capture %0d: pick lag %h found %b, model %h %b", number, pick_lag, pick_found,
                         capture_words[base + 2][15:0], capture_words[base + 3][5:0]));
    end
    for (int mic = 0; mic < MICS; mic++) begin
      if (pick_arrival[16*mic +: 16] != capture_words[base + 4 + mic][15:0]) begin
        capture_mismatch($sformatf("capture %0d mic %0d: arrival %0d, model %0d", number, mic,
                           $signed(pick_arrival[16*mic +: 16]), $signed(capture_words[base + 4 + mic][15:0])));
      end
    end
    pick_ready = 1'b1;
    @(negedge clk);
    pick_ready = 1'b0;
    @(negedge clk);
    if (pick_valid) begin
      capture_mismatch($sformatf("capture %0d: pick_valid held after pick_ready", number));
    end
  endtask

  task automatic check_direct_pick(input int number);
    int          base;
    logic [15:0] stop_lag;
    logic [15:0] lag;
    logic [8:0]  address;
    logic [15:0] mag;
    logic [31:0] word;
    int          timeout;

    base = number * (10 + MICS * 256);
    direct_cap_lag  = pick_words[base][15:0];
    direct_stop     = pick_words[base + 1][7:0];
    direct_fraction = pick_words[base + 2][7:0];
    stop_lag        = direct_cap_lag + 16'(direct_stop);
    for (int mic = 0; mic < MICS; mic++) begin
      for (int index = 0; index < 256; index++) begin
        lag     = stop_lag - 16'd255 + 16'(index);
        address = {2'(mic % 3), lag[7:1]};
        mag     = pick_words[base + 10 + 256 * mic + index][15:0];
        word    = (mic < 3) ? u_direct0.u_sram.mem[address] : u_direct1.u_sram.mem[address];
        word    = lag[0] ? {mag, word[15:0]} : {word[31:16], mag};
        if (mic < 3) begin
          u_direct0.u_sram.mem[address] = word;
        end else begin
          u_direct1.u_sram.mem[address] = word;
        end
      end
    end

    direct_cap_valid = 1'b1;
    @(negedge clk);
    direct_cap_valid = 1'b0;
    timeout = 0;
    while (!direct_valid && timeout < PICK_TIMEOUT) begin
      @(negedge clk);
      timeout++;
    end
    if (!direct_valid) begin
      mismatch($sformatf("pick case %0d: no pick_valid", number));
      return;
    end
    if (direct_lag != direct_cap_lag || direct_found != pick_words[base + 3][5:0]) begin
      mismatch($sformatf("pick case %0d: lag %h found %b, model %b", number, direct_lag, direct_found,
                         pick_words[base + 3][5:0]));
    end
    for (int mic = 0; mic < MICS; mic++) begin
      if (direct_arrival[16*mic +: 16] != pick_words[base + 4 + mic][15:0]) begin
        mismatch($sformatf("pick case %0d mic %0d: arrival %0d, model %0d", number, mic,
                           $signed(direct_arrival[16*mic +: 16]), $signed(pick_words[base + 4 + mic][15:0])));
      end
    end
    direct_ready = 1'b1;
    @(negedge clk);
    direct_ready = 1'b0;
  endtask

  // One folder of model cases: directed picks, directed magnitudes with
  // detection off, then the stream with the folder's configuration
  task automatic run_folder(input string cases);
    logic [79:0] words [LANES];
    int          directed_count;
    int          block_count;
    int          restart_block;
    int          late_block;
    int          captures_expected;
    int          word_index;
    int          next_capture;
    int          timeout;

    folder = {cases, ": "};
    $readmemh({cases, "config.mem"}, config_words);
    $readmemh({cases, "blocks.mem"}, block_words);
    $readmemh({cases, "magnitudes.mem"}, magnitude_words);
    $readmemh({cases, "status.mem"}, status_words);
    if (config_words[8] != 0) begin
      $readmemh({cases, "directed.mem"}, directed_words);
    end
    if (config_words[11] != 0) begin
      $readmemh({cases, "captures.mem"}, capture_words);
    end
    if (config_words[13] != 0) begin
      $readmemh({cases, "picks.mem"}, pick_words);
    end
    if (config_words[15] != 0) begin
      $readmemh({cases, "copies.mem"}, copy_words);
    end
    if (config_words[7] != LANES) begin
      fail($sformatf("%s: cases are for %0d lanes", cases, config_words[7]));
      return;
    end
    directed_count    = int'(config_words[8]);
    block_count       = int'(config_words[9]);
    restart_block     = int'(config_words[10]);
    late_block        = int'(config_words[14]);
    captures_expected = int'(config_words[11]);
    capture_count     = 0;
    pick_done_count   = 0;
    port_errors       = 0;
    capture_errors    = 0;
    lag_index         = 0;
    copy_index        = 0;
    block_number      = -1;

    // Directed picker windows
    for (int number = 0; number < int'(config_words[13]); number++) begin
      check_direct_pick(number);
    end

    // Directed magnitudes with detection off
    det_enable = 1'b0;
    cfg_thresh = 16'hFFFF;
    cfg_prime  = 16'hFFFF;
    word_index = 0;
    for (int number = 0; number < directed_count; number++) begin
      cfg_mag_shift = directed_words[word_index][25:20];
      for (int lane = 0; lane < LANES; lane++) begin
        words[lane] = directed_words[word_index + 1 + lane];
      end
      present(int'(directed_words[word_index][19:16]), directed_words[word_index][15:0], words, 1'b0, 1'b0);
      word_index += LANES + 1;
    end

    // Stream with the model's configuration
    restart = 1'b1;
    @(negedge clk);
    restart       = 1'b0;
    cfg_mag_shift = config_words[0][5:0];
    cfg_nf_shift  = config_words[1][3:0];
    cfg_thresh    = config_words[2][15:0];
    cfg_prime     = config_words[3][15:0];
    cfg_stop      = config_words[4][7:0];
    cfg_holdoff   = config_words[5][15:0];
    cfg_fraction  = config_words[6][7:0];

    next_capture = 0;
    for (int number = 0; number < block_count; number++) begin
      block_number = number;
      word_index   = number * (LANES + 1);
      det_enable   = block_words[word_index][20];
      for (int lane = 0; lane < LANES; lane++) begin
        words[lane] = block_words[word_index + 1 + lane];
      end
      present(int'(block_words[word_index][19:16]), block_words[word_index][15:0], words, number == restart_block,
              number == late_block);
      if (next_capture < captures_expected && int'(capture_words[next_capture * CAPTURE_SIZE + 1]) == number) begin
        check_capture(next_capture);
        next_capture++;
      end
      if ({capturing, armed, primed} !== status_words[number][2:0]) begin
        mismatch($sformatf("block %0d: status %b, model %b", number, {capturing, armed, primed},
                           status_words[number][2:0]));
      end
    end

    if (capture_count != captures_expected) begin
      capture_mismatch($sformatf("%0d captures, model %0d", capture_count, captures_expected));
    end
    if (lag_index != int'(config_words[12])) begin
      mismatch($sformatf("%0d lags checked, model %0d", lag_index, config_words[12]));
    end
    if (copy_index != int'(config_words[15])) begin
      mismatch($sformatf("%0d staged lags copied, model %0d", copy_index, config_words[15]));
    end
    $display("%s: checked %0d lags, %0d blocks, %0d captures, %0d staged lags copied, %0d direct picks", cases,
             lag_index, block_count, capture_count, copy_index, config_words[13]);

    // A capture that the model did not make may still hold the picker
    timeout = 0;
    while (capturing && timeout < PICK_TIMEOUT) begin
      if (pick_valid) begin
        pick_ready = 1'b1;
      end
      @(negedge clk);
      pick_ready = 1'b0;
      timeout++;
    end
  endtask

  initial begin
    string root;
    string only;

    // Folder of the case folders, replaced with +cases=FOLDER/, and
    // +only=NAME to run one case folder alone
    root = CASES;
    only = "";
    void'($value$plusargs("cases=%s", root));
    void'($value$plusargs("only=%s", only));

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // The chirp stream, then the stale-slot cases: STOP below L-1, a first
    // capture soon after a restart, a capture soon after the previous one
    if (only != "") begin
      run_folder({root, only, "/"});
    end else begin
      run_folder({root, "detect/"});
      run_folder({root, "detect_stop/"});
      run_folder({root, "detect_restart/"});
      run_folder({root, "detect_soon/"});

      // Capture completion with the microphones out of step
      folder = "out of step: ";
      test_out_of_step();
    end

    finish_run();
  end

endmodule
