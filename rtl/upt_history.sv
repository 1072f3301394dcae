// ============================================================================
// upt_history.sv : history writes, lag count and restart pulse
// ============================================================================

module upt_history (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         rd_valid,
    input  logic [95:0]  rd_frame,
    output logic         rd_take,
    input  logic         stream_restart,
    input  logic         bank_enable,
    output logic         hist_en0,
    output logic [7:0]   hist_addr0,
    output logic [3:0]   hist_wmask0,
    output logic [191:0] hist_wdata0,
    input  logic         tap_en1,
    input  logic [7:0]   tap_addr1,
    output logic [15:0]  write_lag,
    output logic         restart
);

    // ------------------------------------------------------------------------
    // Restart pulse
    // ------------------------------------------------------------------------

    // The restart register leaves reset set, which gives the pulse in the
    // first cycle after reset.
    logic bank_enable_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_enable_q <= 1'b0;
            restart       <= 1'b1;
        end else begin
            bank_enable_q <= bank_enable;
            restart       <= stream_restart || (bank_enable && !bank_enable_q);
        end
    end

    // ------------------------------------------------------------------------
    // Frame register
    // ------------------------------------------------------------------------

    logic        pending;
    logic [95:0] frame;
    logic        collision;

    assign rd_take   = rd_valid && !pending && !restart;
    assign collision = tap_en1 && tap_addr1 == write_lag[8:1];
    assign hist_en0  = pending && !collision;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending   <= 1'b0;
            write_lag <= 16'd0;
        end else begin
            if (rd_take) begin
                pending <= 1'b1;
            end else if (hist_en0) begin
                pending <= 1'b0;
            end
            if (hist_en0) begin
                write_lag <= write_lag + 16'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rd_take) begin
            frame <= rd_frame;
        end
    end

    // ------------------------------------------------------------------------
    // Write port
    // ------------------------------------------------------------------------

    assign hist_addr0  = write_lag[8:1];
    assign hist_wmask0 = write_lag[0] ? 4'b1100 : 4'b0011;

    for (genvar mic = 0; mic < 6; mic++) begin : g_wdata
        assign hist_wdata0[32*mic +: 32] = {2{frame[16*mic +: 16]}};
    end

endmodule
