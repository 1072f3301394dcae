// ============================================================================
// upt_corr_sched.sv : block pointers, round-robin pick, tap sequence
// ============================================================================

module upt_corr_sched #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [15:0] write_lag,
    input  logic        restart,
    input  logic        bank_enable,
    output logic        tap_en1,
    output logic [2:0]  tap_mic,
    output logic [7:0]  tap_addr1,
    output logic        tap_half,
    output logic        tmpl_en1,
    output logic [7:0]  tmpl_addr1,
    output logic        tap_first,
    output logic        tap_last,
    output logic [2:0]  blk_mic,
    output logic [15:0] blk_lag,
    output logic        bank_busy,
    output logic        block_done,
    output logic        overrun
);

    localparam int                 MICS         = 6;
    localparam int                 TAP_CYCLES   = 255 + LANES;
    localparam logic signed [15:0] READY_BEHIND = 16'(LANES);
    localparam logic signed [15:0] LATE_BEHIND  = 16'sd256;

    typedef enum logic [2:0] {
        IDLE,
        PICK,
        LOAD,
        TAP,
        DONE,
        SETTLE
    } state_t;

    state_t state;

    // ------------------------------------------------------------------------
    // Readiness flags
    // ------------------------------------------------------------------------

    logic               enabled;
    logic [15:0]        written_lag;
    logic [15:0]        pointer       [MICS];
    logic [MICS-1:0]    pointer_write;
    logic [MICS-1:0]    ready;
    logic [MICS-1:0]    late;
    logic signed [15:0] behind        [MICS];

    // BANK_EN is taken a cycle late so that its rising edge meets the restart
    // pulse that it causes, and stale flags never start a block or an overrun.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enabled     <= 1'b0;
            written_lag <= 16'd0;
        end else begin
            enabled     <= bank_enable;
            written_lag <= write_lag;
        end
    end

    // A pointer write clears that microphone's flags for one cycle, so a flag
    // never describes a pointer older than the one in place.
    for (genvar mic = 0; mic < MICS; mic++) begin : g_flag
        assign behind[mic] = written_lag - pointer[mic];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                ready[mic] <= 1'b0;
                late[mic]  <= 1'b0;
            end else if (pointer_write[mic]) begin
                ready[mic] <= 1'b0;
                late[mic]  <= 1'b0;
            end else begin
                ready[mic] <= (behind[mic] >= READY_BEHIND) && (behind[mic] <= LATE_BEHIND);
                late[mic]  <= behind[mic] > LATE_BEHIND;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Round-robin grant
    // ------------------------------------------------------------------------

    logic [2:0] last_mic;
    logic [2:0] candidate;
    logic [2:0] grant_mic;
    logic       grant_found;

    always_comb begin
        grant_mic   = 3'd0;
        grant_found = 1'b0;
        candidate   = last_mic;
        for (int step = 0; step < MICS; step++) begin
            candidate = (candidate == 3'(MICS - 1)) ? 3'd0 : candidate + 3'd1;
            if (ready[candidate] && !grant_found) begin
                grant_mic   = candidate;
                grant_found = 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Block state machine
    // ------------------------------------------------------------------------

    // Overruns are handled only while no microphone is held by a block, so
    // the pointer of a running block never moves under it.
    logic [8:0]  tap_count;
    logic [8:0]  read_lag;
    logic [15:0] restart_pointer;
    logic        overrun_check;
    logic        any_ready;

    assign restart_pointer = write_lag + 16'd255;
    assign overrun_check   = enabled && (state == IDLE || state == SETTLE);
    assign any_ready       = |ready;
    assign overrun         = overrun_check && |late && !restart;

    always_comb begin
        for (int mic = 0; mic < MICS; mic++) begin
            pointer_write[mic] = restart
                              || (state == DONE && blk_mic == 3'(mic))
                              || (overrun_check && late[mic]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int mic = 0; mic < MICS; mic++) begin
                pointer[mic] <= 16'd255;
            end
        end else begin
            for (int mic = 0; mic < MICS; mic++) begin
                if (restart || (overrun_check && late[mic])) begin
                    pointer[mic] <= restart_pointer;
                end else if (state == DONE && blk_mic == 3'(mic)) begin
                    pointer[mic] <= blk_lag + 16'(LANES);
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state     <= IDLE;
            last_mic  <= 3'(MICS - 1);
            blk_mic   <= 3'd0;
            blk_lag   <= 16'd0;
            tap_count <= 9'd0;
            read_lag  <= 9'd0;
        end else if (restart) begin
            state    <= IDLE;
            last_mic <= 3'(MICS - 1);
        end else begin
            case (state)
                IDLE: begin
                    if (enabled && any_ready) begin
                        state <= PICK;
                    end
                end
                PICK: begin
                    if (enabled && grant_found) begin
                        state    <= LOAD;
                        blk_mic  <= grant_mic;
                        last_mic <= grant_mic;
                    end else begin
                        state <= IDLE;
                    end
                end
                LOAD: begin
                    if (enabled) begin
                        state     <= TAP;
                        blk_lag   <= pointer[blk_mic];
                        read_lag  <= pointer[blk_mic][8:0] + 9'd257;
                        tap_count <= 9'd0;
                    end else begin
                        state <= IDLE;
                    end
                end
                TAP: begin
                    tap_count <= tap_count + 9'd1;
                    read_lag  <= read_lag + 9'd1;
                    if (!enabled) begin
                        state <= IDLE;
                    end else if (tap_count == 9'(TAP_CYCLES - 1)) begin
                        state <= DONE;
                    end
                end
                DONE: begin
                    state <= SETTLE;
                end
                default: begin
                    if (enabled && any_ready) begin
                        state <= PICK;
                    end else begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Port-1 requests and block status
    // ------------------------------------------------------------------------

    // The template read of tap c goes out in cycle c+1, one cycle behind the
    // history read, because the history word passes the bank's read mux
    // register as well as its capture register.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tmpl_en1   <= 1'b0;
            tmpl_addr1 <= 8'd0;
        end else begin
            tmpl_en1   <= tap_en1 && !tap_count[8];
            tmpl_addr1 <= tap_count[7:0];
        end
    end

    assign tap_en1    = state == TAP;
    assign tap_mic    = blk_mic;
    assign tap_addr1  = read_lag[8:1];
    assign tap_half   = read_lag[0];
    assign tap_first  = tap_en1 && tap_count == 9'd0;
    assign tap_last   = tap_en1 && tap_count == 9'd255;
    assign bank_busy  = state != IDLE;
    assign block_done = state == DONE;

endmodule
