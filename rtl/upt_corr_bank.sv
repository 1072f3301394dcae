// ============================================================================
// upt_corr_bank.sv : read mux, template delay line, lanes, result
// ============================================================================

module upt_corr_bank #(
    parameter int LANES = 4
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  test_enable,
    input  logic [191:0]          hist_rdata1,
    input  logic [31:0]           tmpl_rdata1,
    input  logic                  tap_en1,
    input  logic [2:0]            tap_mic,
    input  logic                  tap_half,
    input  logic                  tap_first,
    input  logic                  tap_last,
    input  logic [2:0]            blk_mic,
    input  logic [15:0]           blk_lag,
    output logic                  res_valid,
    output logic [2:0]            res_mic,
    output logic [15:0]           res_lag,
    output logic [40*LANES-1:0]   res_i,
    output logic [40*LANES-1:0]   res_q
);

    // ------------------------------------------------------------------------
    // Request and read stages
    // ------------------------------------------------------------------------

    // The template words of a block are the taps from tap_first up to and
    // including tap_last. Later taps only feed lanes 1 to LANES-1 through the
    // delay line.
    logic       tmpl_open;
    logic       request_en;
    logic [2:0] request_mic;
    logic       request_half;
    logic       request_first;
    logic       request_last;
    logic       request_tmpl;
    logic       read_en;
    logic [2:0] read_mic;
    logic       read_half;
    logic       read_first;
    logic       read_last;
    logic       read_tmpl;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tmpl_open     <= 1'b0;
            request_en    <= 1'b0;
            request_mic   <= 3'd0;
            request_half  <= 1'b0;
            request_first <= 1'b0;
            request_last  <= 1'b0;
            request_tmpl  <= 1'b0;
            read_en       <= 1'b0;
            read_mic      <= 3'd0;
            read_half     <= 1'b0;
            read_first    <= 1'b0;
            read_last     <= 1'b0;
            read_tmpl     <= 1'b0;
        end else begin
            if (tap_en1 && tap_last) begin
                tmpl_open <= 1'b0;
            end else if (tap_en1 && tap_first) begin
                tmpl_open <= 1'b1;
            end
            request_en    <= tap_en1;
            request_mic   <= tap_mic;
            request_half  <= tap_half;
            request_first <= tap_en1 && tap_first;
            request_last  <= tap_en1 && tap_last;
            request_tmpl  <= tap_en1 && (tap_first || tmpl_open);
            read_en       <= request_en;
            read_mic      <= request_mic;
            read_half     <= request_half;
            read_first    <= request_first;
            read_last     <= request_last;
            read_tmpl     <= request_tmpl;
        end
    end

    // ------------------------------------------------------------------------
    // History read mux
    // ------------------------------------------------------------------------

    logic [31:0]        read_word;
    logic signed [15:0] sample;

    always_comb begin
        case (read_mic)
            3'd0:    read_word = hist_rdata1[31:0];
            3'd1:    read_word = hist_rdata1[63:32];
            3'd2:    read_word = hist_rdata1[95:64];
            3'd3:    read_word = hist_rdata1[127:96];
            3'd4:    read_word = hist_rdata1[159:128];
            default: read_word = hist_rdata1[191:160];
        endcase
    end

    always_ff @(posedge clk) begin
        if (read_en) begin
            sample <= read_half ? read_word[31:16] : read_word[15:0];
        end
    end

    // ------------------------------------------------------------------------
    // Template delay line
    // ------------------------------------------------------------------------

    // Lane 0 takes the template capture register directly. The template
    // request is issued one cycle after the history request of its tap, so
    // that word and sample arrive together.
    logic [31:0] lane_tmpl  [LANES];
    logic        lane_valid [LANES];
    logic        lane_first [LANES];
    logic        lane_last  [LANES];
    logic        sample_en;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_en     <= 1'b0;
            lane_valid[0] <= 1'b0;
            lane_first[0] <= 1'b0;
            lane_last[0]  <= 1'b0;
        end else begin
            sample_en     <= read_en;
            lane_valid[0] <= read_tmpl;
            lane_first[0] <= read_first;
            lane_last[0]  <= read_last;
        end
    end

    assign lane_tmpl[0] = tmpl_rdata1;

    for (genvar lane = 1; lane < LANES; lane++) begin : g_delay
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                lane_valid[lane] <= 1'b0;
                lane_first[lane] <= 1'b0;
                lane_last[lane]  <= 1'b0;
            end else begin
                lane_valid[lane] <= lane_valid[lane-1];
                lane_first[lane] <= lane_first[lane-1];
                lane_last[lane]  <= lane_last[lane-1];
            end
        end

        // A lane reads its template word only behind its valid bit, so the
        // word moves on only with the valid bit of the lane before.
        logic tmpl_clk;

        upt_clock_gate u_gate_tmpl (
            .clk         (clk),
            .enable      (lane_valid[lane-1]),
            .test_enable (test_enable),
            .gated_clk   (tmpl_clk)
        );

        always_ff @(posedge tmpl_clk) begin
            if (lane_valid[lane-1]) begin
                lane_tmpl[lane] <= lane_tmpl[lane-1];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    logic [40*LANES-1:0] acc_i;
    logic [40*LANES-1:0] acc_q;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        upt_corr_lane u_lane (
            .clk       (clk),
            .rst_n     (rst_n),
            .test_enable (test_enable),
            .sample    (sample),
            .tmpl      (lane_tmpl[lane]),
            .tap_valid (lane_valid[lane]),
            .tap_first (lane_first[lane]),
            .acc_i     (acc_i[40*lane +: 40]),
            .acc_q     (acc_q[40*lane +: 40])
        );
    end

    // ------------------------------------------------------------------------
    // Result register
    // ------------------------------------------------------------------------

    // The result is taken three cycles after the last lane's last tap, when
    // its sum has left the multiplier and the accumulator. A block whose last
    // tap was never issued leaves no result.
    logic [2:0]  block_mic;
    logic [15:0] block_lag;
    logic [2:0]  finish;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_mic <= 3'd0;
            block_lag <= 16'd0;
            finish    <= 3'd0;
            res_valid <= 1'b0;
            res_mic   <= 3'd0;
            res_lag   <= 16'd0;
        end else begin
            if (tap_en1 && tap_last) begin
                block_mic <= blk_mic;
                block_lag <= blk_lag;
            end
            finish    <= {finish[1:0], lane_last[LANES-1] && sample_en};
            res_valid <= finish[2];
            if (finish[2]) begin
                res_mic <= block_mic;
                res_lag <= block_lag;
            end
        end
    end

    logic result_clk;

    upt_clock_gate u_gate_result (
        .clk         (clk),
        .enable      (finish[2]),
        .test_enable (test_enable),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
        if (finish[2]) begin
            res_i <= acc_i;
            res_q <= acc_q;
        end
    end

endmodule
