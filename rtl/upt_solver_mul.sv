// ============================================================================
// upt_solver_mul.sv : four-stage signed 32x32 multiplier
// ============================================================================

module upt_solver_mul (
    input  logic               clk,
    input  logic signed [31:0] a,
    input  logic signed [31:0] b,
    output logic signed [63:0] product
);

    // ------------------------------------------------------------------------
    // Stage 1: eight 17x9 partial products
    // ------------------------------------------------------------------------

    // Every half of a and every byte of b is taken as a signed number one bit
    // wider. The low parts get a zero sign bit, so the products add up to
    // the exact signed product.
    logic signed [16:0] a_low;
    logic signed [16:0] a_high;
    logic signed [8:0]  b_byte [4];

    assign a_low     = {1'b0, a[15:0]};
    assign a_high    = {a[31], a[31:16]};
    assign b_byte[0] = {1'b0, b[7:0]};
    assign b_byte[1] = {1'b0, b[15:8]};
    assign b_byte[2] = {1'b0, b[23:16]};
    assign b_byte[3] = {b[31], b[31:24]};

    logic signed [25:0] part_low  [4];
    logic signed [25:0] part_high [4];

    always_ff @(posedge clk) begin
        for (int j = 0; j < 4; j++) begin
            part_low[j]  <= a_low * b_byte[j];
            part_high[j] <= a_high * b_byte[j];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: four 17x17 products
    // ------------------------------------------------------------------------

    logic signed [33:0] low_low;
    logic signed [33:0] low_high;
    logic signed [33:0] high_low;
    logic signed [33:0] high_high;

    always_ff @(posedge clk) begin
        low_low   <= 34'(part_low[0]) + (34'(part_low[1]) <<< 8);
        low_high  <= 34'(part_low[2]) + (34'(part_low[3]) <<< 8);
        high_low  <= 34'(part_high[0]) + (34'(part_high[1]) <<< 8);
        high_high <= 34'(part_high[2]) + (34'(part_high[3]) <<< 8);
    end

    // ------------------------------------------------------------------------
    // Stage 3: middle sum
    // ------------------------------------------------------------------------

    logic signed [35:0] middle;
    logic        [15:0] low_bits;
    logic signed [33:0] top;

    always_ff @(posedge clk) begin
        middle   <= 36'(low_low >>> 16) + 36'(low_high) + 36'(high_low);
        low_bits <= low_low[15:0];
        top      <= high_high;
    end

    // ------------------------------------------------------------------------
    // Stage 4: final sum
    // ------------------------------------------------------------------------

    logic signed [31:0] upper_word;

    assign upper_word = 32'(top) + 32'(middle >>> 16);

    always_ff @(posedge clk) begin
        product <= {upper_word, middle[15:0], low_bits};
    end

endmodule
