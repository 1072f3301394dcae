// ============================================================================
// upt_solver_mul.sv : signed 32x32 multiplier in four 32x9 passes
// ============================================================================

module upt_solver_mul (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_enable,
    input  logic               pass_valid,
    input  logic signed [31:0] a,
    input  logic signed [8:0]  b_byte,
    input  logic [1:0]         pass,
    output logic signed [63:0] product
);

    // ------------------------------------------------------------------------
    // Stage clock
    // ------------------------------------------------------------------------

    // Both stages load in every cycle. The gate is open from the first pass
    // entering stage 1 to the last leaving stage 2, and the caller reads
    // product only in the cycle after that, so every value that it reads is
    // formed as without the gate.
    logic part_valid;
    logic stage_load;
    logic stage_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            part_valid <= 1'b0;
        end else begin
            part_valid <= pass_valid;
        end
    end

    assign stage_load = pass_valid || part_valid;

    upt_clock_gate u_gate_stages (
        .clk         (clk),
        .enable      (stage_load),
        .test_enable (test_enable),
        .gated_clk   (stage_clk)
    );

    // ------------------------------------------------------------------------
    // Stage 1: two 17x9 partial products
    // ------------------------------------------------------------------------

    // The low half of a gets a zero sign bit. The caller gives b's bytes low
    // first, the upper three with a zero sign bit and the last one signed.
    logic signed [16:0] a_low;
    logic signed [16:0] a_high;

    assign a_low  = {1'b0, a[15:0]};
    assign a_high = {a[31], a[31:16]};

    logic signed [25:0] part_low;
    logic signed [25:0] part_high;
    logic [1:0]         pass_1;

    always_ff @(posedge stage_clk) begin
        part_low  <= a_low * b_byte;
        part_high <= a_high * b_byte;
        pass_1    <= pass;
    end

    // ------------------------------------------------------------------------
    // Stage 2: pass sum
    // ------------------------------------------------------------------------

    // Each pass adds the sum of the pass before, shifted down one byte, and
    // leaves its own low byte in product. The last pass gives product[63:24].
    logic signed [32:0] carry_word;
    logic signed [41:0] pass_sum;

    assign pass_sum = 42'(part_low) + (42'(part_high) <<< 16) + (pass_1 == 2'd0 ? 42'sd0 : 42'(carry_word));

    always_ff @(posedge stage_clk) begin
        case (pass_1)
            2'd0:    product[7:0]   <= pass_sum[7:0];
            2'd1:    product[15:8]  <= pass_sum[7:0];
            2'd2:    product[23:16] <= pass_sum[7:0];
            default: product[63:24] <= pass_sum[39:0];
        endcase
        carry_word <= pass_sum[40:8];
    end

endmodule
