// ============================================================================
// upt_solver_sqrt.sv : sequential 20-bit integer square root
// ============================================================================

module upt_solver_sqrt (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        start,
    input  logic [39:0] radicand,
    output logic [19:0] root,
    output logic        done
);

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    logic [4:0] count;
    logic       running;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            count   <= 5'd0;
            done    <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start) begin
                running <= 1'b1;
                count   <= 5'd19;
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

    logic [39:0] pending;
    logic [21:0] remainder;
    logic [23:0] shifted;
    logic [23:0] trial;
    logic [24:0] difference;

    assign shifted    = {remainder, pending[39:38]};
    assign trial      = {2'b00, root, 2'b01};
    assign difference = {1'b0, shifted} - {1'b0, trial};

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
            pending   <= radicand;
            remainder <= 22'd0;
            root      <= 20'd0;
        end else if (running) begin
            pending <= {pending[37:0], 2'b00};
            root    <= {root[18:0], !difference[24]};
            if (!difference[24]) begin
                remainder <= difference[21:0];
            end else begin
                remainder <= shifted[21:0];
            end
        end
    end

endmodule
