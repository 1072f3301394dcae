// ============================================================================
// solver_tb.sv : solver and tracker reports against the model
// ============================================================================

`timescale 1ns / 1ps

module solver_tb;

    localparam int  MAX_CASES    = 256;
    localparam int  SOLVE_LIMIT  = 20_000;
    localparam real HALF_PERIOD  = 5.8128;

    localparam logic [7:0] OP_BURST        = 8'd0;
    localparam logic [7:0] OP_TRACK_RESET  = 8'd1;
    localparam logic [7:0] OP_TRACK_ENABLE = 8'd2;
    localparam logic [7:0] OP_RESET        = 8'd3;
    localparam logic [7:0] OP_ABORT        = 8'd4;
    localparam logic [7:0] OP_END          = 8'hFF;
    localparam int         ABORT_CYCLES    = 700;

    // ========================================================================
    // Clock, reset and ports
    // ========================================================================

    logic clk = 1'b0;
    logic rst_n;

    always #(HALF_PERIOD) clk = ~clk;

    logic         pick_valid;
    logic [95:0]  pick_arrival;
    logic [5:0]   pick_found;
    logic [15:0]  pick_lag;
    logic         pick_ready;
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

    upt_solver dut (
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
        .tracking      (tracking)
    );

    // ========================================================================
    // Report monitor
    // ========================================================================

    logic [95:0] report;
    int          report_count;

    assign report = {rep_lag, rep_status, rep_quality, rep_z, rep_y, rep_x};

    always @(posedge clk) begin
        if (rst_n && rep_valid) begin
            report_count <= report_count + 1;
        end
    end

    // ========================================================================
    // Cases
    // ========================================================================

    logic [31:0]  config_words [16];
    logic [223:0] case_words [MAX_CASES];
    int           errors;
    int           bursts;
    int           most_cycles;

    task automatic check_known(input string where);
        if ($isunknown({pick_ready, busy, tracking, rep_valid, report})) begin
            $error("FAIL unknown output %s", where);
            errors++;
        end
    endtask

    task automatic run_burst(input int number, input logic [223:0] word);
        int          cycles;
        logic [95:0] expected;

        expected = word[95:0];
        cycles   = 0;
        while (!pick_ready) begin
            @(negedge clk);
        end
        pick_found   = word[213:208];
        pick_lag     = word[207:192];
        pick_arrival = word[191:96];
        pick_valid   = 1'b1;
        @(negedge clk);
        pick_valid   = 1'b0;
        if (pick_ready || !busy) begin
            $error("FAIL case %0d: burst not taken", number);
            errors++;
        end
        while (!rep_valid && cycles < SOLVE_LIMIT) begin
            @(negedge clk);
            cycles++;
        end
        if (!rep_valid) begin
            $error("FAIL case %0d: no report", number);
            errors++;
            return;
        end
        check_known($sformatf("at case %0d", number));
        if (report !== expected) begin
            $error("FAIL case %0d: report %h, model %h", number, report, expected);
            errors++;
        end
        if (cycles > most_cycles) begin
            most_cycles = cycles;
        end
        bursts++;
        @(negedge clk);
        if (rep_valid) begin
            $error("FAIL case %0d: report longer than one cycle", number);
            errors++;
        end
    endtask

    // Reset held for four cycles, then known outputs and an idle solver
    task automatic pulse_reset(input int number);
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        check_known($sformatf("in reset at case %0d", number));
        rst_n = 1'b1;
        @(negedge clk);
        check_known($sformatf("after reset at case %0d", number));
        if (!pick_ready || busy || tracking || rep_valid) begin
            $error("FAIL case %0d: state after reset", number);
            errors++;
        end
    endtask

    // A burst cut short by a reset gives no report
    task automatic abort_burst(input int number, input logic [223:0] word);
        while (!pick_ready) begin
            @(negedge clk);
        end
        pick_found   = word[213:208];
        pick_lag     = word[207:192];
        pick_arrival = word[191:96];
        pick_valid   = 1'b1;
        @(negedge clk);
        pick_valid   = 1'b0;
        repeat (ABORT_CYCLES) begin
            @(negedge clk);
            if (rep_valid) begin
                $error("FAIL case %0d: report before the reset", number);
                errors++;
            end
        end
        pulse_reset(number);
    endtask

    initial begin
        string cases;
        int    count;

        cases = "tests/cases/solver/";
        void'($value$plusargs("cases=%s", cases));
        // Records past the end of the file read as OP_END
        for (int i = 0; i < MAX_CASES; i++) begin
            case_words[i] = '1;
        end
        $readmemh({cases, "config.mem"}, config_words);
        $readmemh({cases, "cases.mem"}, case_words);

        // Configuration from the generator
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

        errors       = 0;
        bursts       = 0;
        most_cycles  = 0;
        report_count = 0;
        pick_valid   = 1'b0;
        pick_arrival = '0;
        pick_found   = '0;
        pick_lag     = '0;
        track_enable = 1'b1;
        track_reset  = 1'b0;
        rst_n        = 1'b0;

        // Reset
        repeat (4) @(negedge clk);
        check_known("in reset");
        rst_n = 1'b1;
        @(negedge clk);
        check_known("after reset");
        if (!pick_ready || busy || tracking) begin
            $error("FAIL state after reset");
            errors++;
        end

        // Records in order
        count = 0;
        while (count < MAX_CASES && case_words[count][223:216] != OP_END) begin
            case (case_words[count][223:216])
                OP_BURST: begin
                    run_burst(count, case_words[count]);
                end
                OP_TRACK_RESET: begin
                    track_reset = 1'b1;
                    @(negedge clk);
                    track_reset = 1'b0;
                    if (tracking) begin
                        $error("FAIL case %0d: track held after reset pulse", count);
                        errors++;
                    end
                end
                OP_TRACK_ENABLE: begin
                    track_enable = case_words[count][208];
                    @(negedge clk);
                end
                OP_RESET: begin
                    pulse_reset(count);
                end
                OP_ABORT: begin
                    abort_burst(count, case_words[count]);
                end
                default: begin
                    $error("FAIL case %0d: unknown record", count);
                    errors++;
                end
            endcase
            count++;
        end

        repeat (4) @(negedge clk);
        if (report_count != bursts || bursts == 0) begin
            $error("FAIL %0d reports for %0d bursts", report_count, bursts);
            errors++;
        end
        $display("bursts %0d, longest solve %0d cycles", bursts, most_cycles);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
