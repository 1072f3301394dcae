// ============================================================================
// upt_solver_div.sv : sequential restoring divider, saturating quotient
// ============================================================================

module upt_solver_div (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        start,
    input  logic [47:0] high,
    input  logic [26:0] low,
    input  logic        long_quotient,
    input  logic [39:0] divisor,
    output logic [26:0] quotient,
    output logic        done
);

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    // A quotient of 27 or 11 bits. The caller shifts the dividend so that
    // high holds its bits above the quotient and low the rest, MSB first.
    logic [4:0] count;
    logic       running;
    logic       overflow;

    assign overflow = high >= {8'd0, divisor};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            count   <= 5'd0;
            done    <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start) begin
                running <= !overflow;
                done    <= overflow;
                count   <= long_quotient ? 5'd26 : 5'd10;
            end else if (running) begin
                count <= count - 5'd1;
                if (count == 5'd0) begin
                    running <= 1'b0;
                    done    <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Datapath
    // ------------------------------------------------------------------------

    logic [39:0] remainder;
    logic [26:0] pending;
    logic [40:0] trial;
    logic [41:0] difference;

    assign trial      = {remainder, pending[26]};
    assign difference = {1'b0, trial} - {2'b00, divisor};

    // Datapath clock, from start to the last step
    logic datapath_load;
    logic datapath_clk;

    assign datapath_load = start || running;

    upt_clock_gate u_gate_datapath (
        .clk         (clk),
        .enable      (datapath_load),
        .test_enable (test_enable),
        .gated_clk   (datapath_clk)
    );

    always_ff @(posedge datapath_clk) begin
        if (start) begin
            remainder <= high[39:0];
            pending   <= low;
            quotient  <= overflow ? (long_quotient ? 27'h7FFFFFF : 27'h00007FF) : 27'd0;
        end else if (running) begin
            pending  <= {pending[25:0], 1'b0};
            quotient <= {quotient[25:0], !difference[41]};
            if (!difference[41]) begin
                remainder <= difference[39:0];
            end else begin
                remainder <= trial[39:0];
            end
        end
    end

endmodule
