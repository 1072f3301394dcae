// ============================================================================
// bank_tb.sv : history, scheduler and bank against the model
// ============================================================================

`timescale 1ns / 1ps

module bank_tb;

`include "unit_harness.svh"

    parameter int LANES = 4;

    localparam int    MICS           = 6;
    localparam int    TAP_CYCLES     = 255 + LANES;
    localparam int    IMPULSE_FRAMES = 270;
    localparam int    RANDOM_FRAMES  = 275;
    localparam int    FRAME_CYCLES   = 448;
    localparam int    FAST_CYCLES    = 8;
    localparam int    TURNAROUND     = 4;
    localparam int    RESULT_DELAY   = 7;
    localparam int    LIMIT_CYCLES   = 2_000_000;
    localparam real   HALF_PERIOD    = 5.8128;

    // ========================================================================
    // Clock, reset and stimulus signals
    // ========================================================================

    logic clk = 1'b0;
    logic rst_n;

    always #(HALF_PERIOD) clk = ~clk;

    logic               rd_valid;
    logic [95:0]        rd_frame;
    logic               rd_take;
    logic               stream_restart;
    logic               bank_enable;
    logic               tmpl_en0;
    logic [7:0]         tmpl_addr0;
    logic [31:0]        tmpl_wdata0;

    // ========================================================================
    // Design
    // ========================================================================

    logic               hist_en0;
    logic [7:0]         hist_addr0;
    logic [3:0]         hist_wmask0;
    logic [191:0]       hist_wdata0;
    logic [191:0]       hist_rdata0;
    logic [191:0]       hist_rdata1;
    logic [15:0]        write_lag;
    logic               restart;
    logic               tap_en1;
    logic [2:0]         tap_mic;
    logic [7:0]         tap_addr1;
    logic               tap_half;
    logic               tmpl_en1;
    logic [7:0]         tmpl_addr1;
    logic [31:0]        tmpl_rdata0;
    logic [31:0]        tmpl_rdata1;
    logic               tap_first;
    logic               tap_last;
    logic [2:0]         blk_mic;
    logic [15:0]        blk_lag;
    logic               bank_busy;
    logic               block_done;
    logic               overrun;
    logic               res_valid;
    logic [2:0]         res_mic;
    logic [15:0]        res_lag;
    logic [40*LANES-1:0] res_i;
    logic [40*LANES-1:0] res_q;

    upt_history u_history (
        .clk            (clk),
        .rst_n          (rst_n),
        .rd_valid       (rd_valid),
        .rd_frame       (rd_frame),
        .rd_take        (rd_take),
        .stream_restart (stream_restart),
        .bank_enable    (bank_enable),
        .hist_en0       (hist_en0),
        .hist_addr0     (hist_addr0),
        .hist_wmask0    (hist_wmask0),
        .hist_wdata0    (hist_wdata0),
        .tap_en1        (tap_en1),
        .tap_addr1      (tap_addr1),
        .write_lag      (write_lag),
        .restart        (restart)
    );

    for (genvar mic = 0; mic < MICS; mic++) begin : g_hist
        upt_sram_256x32 u_hist (
            .clk         (clk),
            .test_enable (1'b0),
            .en0         (hist_en0),
            .we0         (1'b1),
            .wmask0      (hist_wmask0),
            .addr0       (hist_addr0),
            .wdata0      (hist_wdata0[32*mic +: 32]),
            .rdata0      (hist_rdata0[32*mic +: 32]),
            .en1         (tap_en1 && tap_mic == 3'(mic)),
            .addr1       (tap_addr1),
            .rdata1      (hist_rdata1[32*mic +: 32])
        );
    end

    upt_sram_256x32 u_tmpl (
        .clk         (clk),
        .test_enable (1'b0),
        .en0         (tmpl_en0),
        .we0         (1'b1),
        .wmask0      (4'hf),
        .addr0       (tmpl_addr0),
        .wdata0      (tmpl_wdata0),
        .rdata0      (tmpl_rdata0),
        .en1         (tmpl_en1),
        .addr1       (tmpl_addr1),
        .rdata1      (tmpl_rdata1)
    );

    upt_corr_sched #(
        .LANES (LANES)
    ) u_corr_sched (
        .clk         (clk),
        .rst_n       (rst_n),
        .write_lag   (write_lag),
        .restart     (restart),
        .bank_enable (bank_enable),
        .tap_en1     (tap_en1),
        .tap_mic     (tap_mic),
        .tap_addr1   (tap_addr1),
        .tap_half    (tap_half),
        .tmpl_en1    (tmpl_en1),
        .tmpl_addr1  (tmpl_addr1),
        .tap_first   (tap_first),
        .tap_last    (tap_last),
        .blk_mic     (blk_mic),
        .blk_lag     (blk_lag),
        .bank_busy   (bank_busy),
        .block_done  (block_done),
        .overrun     (overrun)
    );

    upt_corr_bank #(
        .LANES (LANES)
    ) u_corr_bank (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (1'b0),
        .hist_rdata1 (hist_rdata1),
        .tmpl_rdata1 (tmpl_rdata1),
        .tap_en1     (tap_en1),
        .tap_mic     (tap_mic),
        .tap_half    (tap_half),
        .tap_first   (tap_first),
        .tap_last    (tap_last),
        .blk_mic     (blk_mic),
        .blk_lag     (blk_lag),
        .res_valid   (res_valid),
        .res_mic     (res_mic),
        .res_lag     (res_lag),
        .res_i       (res_i),
        .res_q       (res_q)
    );

    // ========================================================================
    // Model cases
    // ========================================================================

    logic [31:0] tmpl_words    [256];
    logic [95:0] case_frames   [IMPULSE_FRAMES + RANDOM_FRAMES];
    logic [39:0] expected_word [1024];
    logic [15:0] sent          [MICS][4096];

    int expected_blocks;
    int expected_next;

    initial begin
        $readmemh("tests/cases/bank/template.mem", tmpl_words);
        $readmemh("tests/cases/bank/samples.mem", case_frames);
        $readmemh($sformatf("tests/cases/bank/expected_l%0d.mem", LANES), expected_word);
        expected_blocks = 0;
        for (int frames = IMPULSE_FRAMES; frames >= 255 + LANES; frames -= LANES) begin
            expected_blocks += MICS;
        end
        for (int frames = RANDOM_FRAMES; frames >= 255 + LANES; frames -= LANES) begin
            expected_blocks += MICS;
        end
        expected_next = 0;
    end

    function automatic logic signed [39:0] reference_sum(int mic, int n, bit quadrature);
        logic signed [39:0] total;
        logic signed [15:0] x;
        logic signed [15:0] t;
        total = 40'sd0;
        for (int k = 0; k < 256; k++) begin
            x = sent[mic][(n - 255 + k) & 4095];
            t = quadrature ? tmpl_words[k][15:0] : tmpl_words[k][31:16];
            total += 40'(x * t);
        end
        return total;
    endfunction

    // ========================================================================
    // Frame source
    // ========================================================================

    // Frames are offered either at once, or paced at the sample period. A
    // paced frame is also offered early, at least 200 cycles after the last
    // one, in a cycle where its write would meet the read of the same word.
    typedef enum int {
        SOURCE_FAST,
        SOURCE_PACED
    } source_t;

    source_t     source_mode;
    int          frames_to_send;
    int          case_index;
    bit          use_case;
    int          since_take;
    int          tap_cycle;
    int          collision_offers;
    logic [15:0] next_lag;
    logic [95:0] next_frame;
    logic [8:0]  read_lag;
    bit          collision_slot;

    assign read_lag       = {tap_addr1, tap_half};
    assign collision_slot = tap_en1 && write_lag[0] && tap_cycle < TAP_CYCLES - 1
                         && read_lag == 9'(write_lag - 16'd2);

    always @(negedge clk) begin
        if (!rst_n) begin
            rd_valid <= 1'b0;
        end else if (frames_to_send == 0) begin
            rd_valid <= 1'b0;
        end else if (source_mode == SOURCE_FAST) begin
            rd_valid <= since_take >= FAST_CYCLES;
        end else if (since_take >= FRAME_CYCLES) begin
            rd_valid <= 1'b1;
        end else if (since_take >= 200 && collision_slot) begin
            rd_valid <= 1'b1;
            collision_offers++;
        end else begin
            rd_valid <= 1'b0;
        end
        rd_frame <= next_frame;
    end

    always_comb begin
        if (use_case) begin
            next_frame = case_frames[case_index];
        end else begin
            for (int mic = 0; mic < MICS; mic++) begin
                next_frame[16*mic +: 16] = 16'(mic * 7919 + next_lag * 104729 + next_lag * next_lag);
            end
        end
    end

    always @(posedge clk) begin
        if (tap_en1 && tap_first) begin
            tap_cycle <= 1;
        end else if (tap_en1) begin
            tap_cycle <= tap_cycle + 1;
        end
        if (rd_take) begin
            for (int mic = 0; mic < MICS; mic++) begin
                sent[mic][next_lag & 4095] <= rd_frame[16*mic +: 16];
            end
            next_lag       <= next_lag + 16'd1;
            frames_to_send <= frames_to_send - 1;
            since_take     <= 0;
            if (use_case) begin
                case_index <= case_index + 1;
            end
        end else begin
            since_take <= since_take + 1;
        end
    end

    // ========================================================================
    // Checks on every cycle
    // ========================================================================

    int cycles;
    int restarts;
    int collisions;
    int overruns;
    bit tmpl_expected;
    logic [7:0] tmpl_expected_addr;
    int tap_index;
    int busy_cycles;
    int done_blocks;
    bit write_waiting;
    int last_tap;
    int gap;
    int max_gap;
    int back_to_back;
    bit gap_busy;

    assign tap_index = tap_first ? 0 : tap_cycle;

    always @(posedge clk) begin
        cycles++;
        if (rst_n) begin
            if (restart) begin
                restarts++;
            end
            if ($isunknown({hist_en0, hist_addr0, hist_wmask0, write_lag, restart, tap_en1, tap_mic, tap_addr1,
                            tap_half, tmpl_en1, tmpl_addr1, tap_first, tap_last, blk_mic, blk_lag, bank_busy,
                            block_done, overrun, res_valid, res_mic, res_lag})) begin
                fail("unknown control output after reset");
            end
            if (hist_en0 && tap_en1 && hist_addr0 == tap_addr1) begin
                fail($sformatf("write and tap read of word %0d in one cycle", hist_addr0));
            end
            if (write_waiting && !hist_en0) begin
                collisions++;
                if (!(tap_en1 && tap_addr1 == hist_addr0)) begin
                    fail($sformatf("write of lag %0d held with no tap read of its word", write_lag));
                end
            end
            if (rd_take) begin
                write_waiting <= 1'b1;
            end else if (hist_en0) begin
                write_waiting <= 1'b0;
            end
            if (overrun) begin
                overruns++;
            end
            // Template reads: tap c in cycle c+1, only for c up to 255
            if (tmpl_en1 !== tmpl_expected || (tmpl_en1 && tmpl_addr1 !== tmpl_expected_addr)) begin
                fail($sformatf("template read en %b addr %0d, expected en %b addr %0d", tmpl_en1, tmpl_addr1,
                               tmpl_expected, tmpl_expected_addr));
            end
            tmpl_expected      <= tap_en1 && tap_index <= 255;
            tmpl_expected_addr <= 8'(tap_index);
            // Late microphones are handled only while no block is held
            if (overrun && (tap_en1 || block_done)) begin
                fail($sformatf("overrun while a block of mic %0d is held", blk_mic));
            end
            if (tap_en1 && !tap_first && tap_cycle == TAP_CYCLES - 1) begin
                last_tap = cycles;
            end
            if (res_valid && cycles - last_tap != RESULT_DELAY) begin
                fail($sformatf("result %0d cycles after the last tap, expected %0d", cycles - last_tap, RESULT_DELAY));
            end
            if (bank_busy) begin
                busy_cycles++;
            end
            if (block_done) begin
                done_blocks++;
            end
            if (tap_en1 && tap_first && $signed(write_lag - blk_lag) > 257) begin
                fail($sformatf("block %0d of mic %0d starts %0d lags behind", blk_lag, blk_mic, write_lag - blk_lag));
            end
            if (tap_en1) begin
                if (gap > 0 && gap_busy) begin
                    back_to_back++;
                    if (gap > max_gap) begin
                        max_gap = gap;
                    end
                end
                gap      = 0;
                gap_busy = 1'b1;
            end else begin
                gap++;
                gap_busy = gap_busy && bank_busy;
            end
        end
        if (cycles > LIMIT_CYCLES) begin
            fail($sformatf("watchdog after %0d cycles", cycles));
            $finish;
        end
    end

    // ========================================================================
    // Result checks
    // ========================================================================

    typedef enum int {
        CHECK_MODEL,
        CHECK_POINTERS
    } check_t;

    check_t      check_mode;
    int          results;
    logic [15:0] next_pointer [MICS];
    logic [15:0] overrun_pointer [$];

    always @(negedge clk) begin
        if (overrun) begin
            overrun_pointer.push_back(write_lag + 16'd255);
        end
    end

    task automatic check_lanes(input logic [39:0] lane_i [LANES], input logic [39:0] lane_q [LANES]);
        for (int lane = 0; lane < LANES; lane++) begin
            if (res_i[40*lane +: 40] !== lane_i[lane] || res_q[40*lane +: 40] !== lane_q[lane]) begin
                fail($sformatf("mic %0d lag %0d lane %0d: got %h %h, expected %h %h", res_mic, res_lag, lane,
                               res_i[40*lane +: 40], res_q[40*lane +: 40], lane_i[lane], lane_q[lane]));
            end
        end
    endtask

    always @(posedge clk) begin
        logic [39:0] lane_i [LANES];
        logic [39:0] lane_q [LANES];
        bit          known;
        if (rst_n && res_valid) begin
            results++;
            if (check_mode == CHECK_MODEL) begin
                if (expected_next >= expected_blocks * (1 + 2 * LANES)) begin
                    fail($sformatf("result beyond the model's %0d blocks", expected_blocks));
                end else begin
                    if (res_mic !== expected_word[expected_next][18:16] || res_lag !== expected_word[expected_next][15:0]) begin
                        fail($sformatf("block order: got mic %0d lag %0d, expected mic %0d lag %0d", res_mic, res_lag,
                                       expected_word[expected_next][18:16], expected_word[expected_next][15:0]));
                    end
                    for (int lane = 0; lane < LANES; lane++) begin
                        lane_i[lane] = expected_word[expected_next + 1 + 2 * lane];
                        lane_q[lane] = expected_word[expected_next + 2 + 2 * lane];
                    end
                    check_lanes(lane_i, lane_q);
                    expected_next += 1 + 2 * LANES;
                end
            end else begin
                known = res_lag == next_pointer[res_mic];
                foreach (overrun_pointer[index]) begin
                    known = known || res_lag == overrun_pointer[index];
                end
                if (!known) begin
                    fail($sformatf("mic %0d block at lag %0d follows neither its pointer %0d nor an overrun",
                                   res_mic, res_lag, next_pointer[res_mic]));
                end
                for (int lane = 0; lane < LANES; lane++) begin
                    lane_i[lane] = reference_sum(res_mic, res_lag + lane, 1'b0);
                    lane_q[lane] = reference_sum(res_mic, res_lag + lane, 1'b1);
                end
                check_lanes(lane_i, lane_q);
            end
            next_pointer[res_mic] <= res_lag + 16'(LANES);
        end
    end

    // ========================================================================
    // Sequence
    // ========================================================================

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
        @(negedge clk);
    endtask

    task automatic send(input source_t mode, input int count);
        source_mode    = mode;
        frames_to_send = count;
        wait (frames_to_send == 0);
        @(negedge clk);
    endtask

    task automatic wait_results(input int count);
        wait (results >= count);
        wait_cycles(8);
    endtask

    task automatic expect_restart(input logic [15:0] lag);
        @(posedge clk);
        while (!restart) begin
            @(posedge clk);
        end
        if (write_lag !== lag) begin
            fail($sformatf("restart at lag %0d, expected %0d", write_lag, lag));
        end
        for (int mic = 0; mic < MICS; mic++) begin
            next_pointer[mic] = lag + 16'd255;
        end
        @(negedge clk);
    endtask

    int restarts_before;
    int results_before;
    int busy_before;
    int blocks_before;
    int block_cycles;

    initial begin
        write_waiting    = 1'b0;
        results          = 0;
        collision_offers = 0;
        max_gap          = 0;
        back_to_back     = 0;
        gap              = 0;
        gap_busy         = 1'b0;
        since_take       = FAST_CYCLES;
        frames_to_send   = 0;
        case_index       = 0;
        use_case         = 1'b1;
        next_lag         = 16'd0;
        source_mode      = SOURCE_FAST;
        check_mode       = CHECK_MODEL;
        rst_n            = 1'b0;
        stream_restart   = 1'b0;
        bank_enable      = 1'b0;
        tmpl_en0         = 1'b0;
        tmpl_addr0       = 8'd0;
        tmpl_wdata0      = 32'd0;

        // Reset, then the restart of the first cycle
        wait_cycles(5);
        rst_n = 1'b1;
        @(posedge clk);
        if (restart !== 1'b1) begin
            fail("no restart in the first cycle after reset");
        end
        @(negedge clk);

        // Template load while the bank is disabled
        for (int k = 0; k < 256; k++) begin
            tmpl_en0    = 1'b1;
            tmpl_addr0  = 8'(k);
            tmpl_wdata0 = tmpl_words[k];
            @(negedge clk);
        end
        tmpl_en0 = 1'b0;

        // Impulses after BANK_EN rises at lag 0
        bank_enable = 1'b1;
        expect_restart(16'd0);
        send(SOURCE_FAST, 255);
        send(SOURCE_PACED, IMPULSE_FRAMES - 255);
        wait (expected_next >= (IMPULSE_FRAMES - 255) / LANES * MICS * (1 + 2 * LANES));
        wait_cycles(20);

        // Random samples after BANK_EN toggles
        bank_enable = 1'b0;
        wait_cycles(50);
        bank_enable = 1'b1;
        expect_restart(16'(IMPULSE_FRAMES));
        busy_before   = busy_cycles;
        blocks_before = done_blocks;
        send(SOURCE_FAST, 255);
        send(SOURCE_PACED, RANDOM_FRAMES - 255);
        wait (expected_next >= expected_blocks * (1 + 2 * LANES));
        wait_cycles(20);
        block_cycles = (busy_cycles - busy_before) / (done_blocks - blocks_before);
        if ((busy_cycles - busy_before) % (done_blocks - blocks_before) != 0) begin
            fail($sformatf("busy cycles %0d are not a whole number of blocks", busy_cycles - busy_before));
        end

        // Stream restart in the middle of a block
        check_mode = CHECK_POINTERS;
        use_case   = 1'b0;
        restarts_before = restarts;
        @(negedge clk) stream_restart = 1'b1;
        @(negedge clk) stream_restart = 1'b0;
        expect_restart(next_lag);
        send(SOURCE_FAST, 255);
        send(SOURCE_PACED, LANES);
        wait (tap_en1 && tap_first);
        wait_cycles(100);
        results_before = results;
        @(negedge clk) stream_restart = 1'b1;
        @(negedge clk) stream_restart = 1'b0;
        expect_restart(next_lag);
        wait_cycles(TAP_CYCLES + 20);
        if (results != results_before) begin
            fail("the block cut by a restart gave a result");
        end

        // Frames faster than the bank, until microphones overrun
        send(SOURCE_FAST, 1500);
        wait_cycles(2 * MICS * (TAP_CYCLES + TURNAROUND));

        // Summary
        $display("block_cycles %0d", block_cycles);
        $display("turnaround %0d", max_gap);
        $display("blocks %0d results %0d restarts %0d collisions %0d overruns %0d", done_blocks, results,
                 restarts, collisions, overruns);
        if (block_cycles != TAP_CYCLES + TURNAROUND || block_cycles - LANES - 255 > 10) begin
            fail($sformatf("block_cycles %0d, expected %0d", block_cycles, TAP_CYCLES + TURNAROUND));
        end
        if (max_gap != TURNAROUND || back_to_back == 0) begin
            fail($sformatf("turnaround %0d over %0d back-to-back blocks, expected %0d", max_gap, back_to_back,
                           TURNAROUND));
        end
        if (expected_next != expected_blocks * (1 + 2 * LANES)) begin
            fail($sformatf("model blocks seen: %0d words of %0d", expected_next, expected_blocks * (1 + 2 * LANES)));
        end
        if (collisions == 0 || collision_offers == 0) begin
            fail("no write met a tap read of its word");
        end
        if (overruns == 0) begin
            fail("no overrun");
        end
        if (restarts - restarts_before != 2) begin
            fail($sformatf("%0d stream restarts seen, expected 2", restarts - restarts_before));
        end
        finish_run();
    end

endmodule
