// ============================================================================
// upt_corr_lane.sv : two products and two 40-bit accumulators
// ============================================================================

module upt_corr_lane (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_enable,
    input  logic signed [15:0] sample,
    input  logic        [31:0] tmpl,
    input  logic               tap_valid,
    input  logic               tap_first,
    output logic signed [39:0] acc_i,
    output logic signed [39:0] acc_q
);

    // ------------------------------------------------------------------------
    // Control pipeline
    // ------------------------------------------------------------------------

    logic half_valid;
    logic half_first;
    logic product_valid;
    logic product_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_valid    <= 1'b0;
            half_first    <= 1'b0;
            product_valid <= 1'b0;
            product_first <= 1'b0;
        end else begin
            half_valid    <= tap_valid;
            half_first    <= tap_first;
            product_valid <= half_valid;
            product_first <= half_first;
        end
    end

    // ------------------------------------------------------------------------
    // Multiply, first stage
    // ------------------------------------------------------------------------

    // Each 16x16 product is split by template byte. The low byte is taken as
    // unsigned, so the two 24-bit halves sum to the exact signed product.
    logic signed [15:0] tmpl_i;
    logic signed [15:0] tmpl_q;
    logic signed [8:0]  tmpl_i_low;
    logic signed [8:0]  tmpl_q_low;
    logic signed [7:0]  tmpl_i_high;
    logic signed [7:0]  tmpl_q_high;

    assign tmpl_i      = tmpl[31:16];
    assign tmpl_q      = tmpl[15:0];
    assign tmpl_i_low  = {1'b0, tmpl_i[7:0]};
    assign tmpl_q_low  = {1'b0, tmpl_q[7:0]};
    assign tmpl_i_high = tmpl_i[15:8];
    assign tmpl_q_high = tmpl_q[15:8];

    logic signed [23:0] half_i_low;
    logic signed [23:0] half_i_high;
    logic signed [23:0] half_q_low;
    logic signed [23:0] half_q_high;

    // The halves are read only behind half_valid, and the products only
    // behind product_valid, so each stage loads only with a valid tap.
    logic half_clk;

    upt_clock_gate u_gate_half (
        .clk         (clk),
        .enable      (tap_valid),
        .test_enable (test_enable),
        .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
        if (tap_valid) begin
            half_i_low  <= sample * tmpl_i_low;
            half_i_high <= sample * tmpl_i_high;
            half_q_low  <= sample * tmpl_q_low;
            half_q_high <= sample * tmpl_q_high;
        end
    end

    // ------------------------------------------------------------------------
    // Multiply, second stage
    // ------------------------------------------------------------------------

    logic signed [31:0] shifted_i_high;
    logic signed [31:0] shifted_q_high;
    logic signed [31:0] extended_i_low;
    logic signed [31:0] extended_q_low;
    logic signed [31:0] product_i;
    logic signed [31:0] product_q;

    assign shifted_i_high = {half_i_high, 8'd0};
    assign shifted_q_high = {half_q_high, 8'd0};
    assign extended_i_low = {{8{half_i_low[23]}}, half_i_low};
    assign extended_q_low = {{8{half_q_low[23]}}, half_q_low};

    logic product_clk;

    upt_clock_gate u_gate_product (
        .clk         (clk),
        .enable      (half_valid),
        .test_enable (test_enable),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk) begin
        if (half_valid) begin
            product_i <= shifted_i_high + extended_i_low;
            product_q <= shifted_q_high + extended_q_low;
        end
    end

    // ------------------------------------------------------------------------
    // Accumulate
    // ------------------------------------------------------------------------

    // The first tap of a block adds to zero, so the loop is one 40-bit adder
    // behind an AND gate.
    logic signed [39:0] base_i;
    logic signed [39:0] base_q;
    logic signed [39:0] addend_i;
    logic signed [39:0] addend_q;

    assign base_i   = product_first ? 40'sd0 : acc_i;
    assign base_q   = product_first ? 40'sd0 : acc_q;
    assign addend_i = {{8{product_i[31]}}, product_i};
    assign addend_q = {{8{product_q[31]}}, product_q};

    logic acc_clk;

    upt_clock_gate u_gate_acc (
        .clk         (clk),
        .enable      (product_valid),
        .test_enable (test_enable),
        .gated_clk   (acc_clk)
    );

    always_ff @(posedge acc_clk) begin
        if (product_valid) begin
            acc_i <= base_i + addend_i;
            acc_q <= base_q + addend_q;
        end
    end

endmodule
