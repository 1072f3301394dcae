// ============================================================================
// upt_solver_mul.sv : signed 32x32 multiplier in two 32x17 passes
// ============================================================================

module upt_solver_mul (
    input  logic               clk,
    input  logic signed [31:0] a,
    input  logic signed [16:0] b_half,
    input  logic               high_half,
    output logic signed [63:0] product
);

    // ------------------------------------------------------------------------
    // Stage 1: four 17x9 partial products
    // ------------------------------------------------------------------------

    // The low half of a and the low byte of b_half get a zero sign bit, so
    // the products add up to the exact signed product.
    logic signed [16:0] a_low;
    logic signed [16:0] a_high;
    logic signed [8:0]  b_low;
    logic signed [8:0]  b_high;

    assign a_low  = {1'b0, a[15:0]};
    assign a_high = {a[31], a[31:16]};
    assign b_low  = {1'b0, b_half[7:0]};
    assign b_high = b_half[16:8];

    logic signed [25:0] part_low_low;
    logic signed [25:0] part_low_high;
    logic signed [25:0] part_high_low;
    logic signed [25:0] part_high_high;
    logic               high_1;

    always_ff @(posedge clk) begin
        part_low_low   <= a_low * b_low;
        part_low_high  <= a_low * b_high;
        part_high_low  <= a_high * b_low;
        part_high_high <= a_high * b_high;
        high_1         <= high_half;
    end

    // ------------------------------------------------------------------------
    // Stage 2: two 17x17 products
    // ------------------------------------------------------------------------

    logic signed [33:0] low_product;
    logic signed [33:0] high_product;
    logic               high_2;

    always_ff @(posedge clk) begin
        low_product  <= 34'(part_low_low) + (34'(part_low_high) <<< 8);
        high_product <= 34'(part_high_low) + (34'(part_high_high) <<< 8);
        high_2       <= high_1;
    end

    // ------------------------------------------------------------------------
    // Stage 3: pass sum and the two passes joined
    // ------------------------------------------------------------------------

    // The low pass leaves its bits above 15 in carry_word. The high pass,
    // one cycle behind it, adds them in, so its sum is product[63:16].
    logic signed [32:0] carry_word;
    logic signed [49:0] pass_sum;

    assign pass_sum = 50'(low_product) + (50'(high_product) <<< 16) + (high_2 ? 50'(carry_word) : 50'sd0);

    always_ff @(posedge clk) begin
        if (high_2) begin
            product[63:16] <= pass_sum[47:0];
        end else begin
            product[15:0] <= pass_sum[15:0];
            carry_word    <= pass_sum[48:16];
        end
    end

endmodule
