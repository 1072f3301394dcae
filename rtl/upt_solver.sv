// ============================================================================
// upt_solver.sv : Gauss-Newton TDOA solver and alpha-beta tracker
// ============================================================================

module upt_solver (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,

    input  logic         pick_valid,
    input  logic [95:0]  pick_arrival,
    input  logic [5:0]   pick_found,
    input  logic [15:0]  pick_lag,
    output logic         pick_ready,

    input  logic [191:0] cfg_mic_pos,
    input  logic [15:0]  cfg_sound,
    input  logic [15:0]  cfg_start_x,
    input  logic [15:0]  cfg_start_y,
    input  logic [15:0]  cfg_start_z,
    input  logic [15:0]  cfg_zmin,
    input  logic [3:0]   cfg_max_iter,
    input  logic [31:0]  cfg_det_floor,
    input  logic [7:0]   cfg_alpha,
    input  logic [7:0]   cfg_beta,
    input  logic [15:0]  cfg_lost,
    input  logic         track_enable,
    input  logic         track_reset,

    output logic         rep_valid,
    output logic [15:0]  rep_x,
    output logic [15:0]  rep_y,
    output logic [15:0]  rep_z,
    output logic [15:0]  rep_quality,
    output logic [15:0]  rep_status,
    output logic [15:0]  rep_lag,
    output logic         busy,
    output logic         tracking,
    output logic         track_drop
);

    // ========================================================================
    // Microprogram fields
    // ========================================================================

    // Operand sources
    localparam logic [4:0] S_UX    = 5'd17;
    localparam logic [4:0] S_UY    = 5'd18;
    localparam logic [4:0] S_UZ    = 5'd19;
    localparam logic [4:0] S_DIFF  = 5'd20;
    localparam logic [4:0] S_ROOT  = 5'd21;
    localparam logic [4:0] S_RECIP = 5'd22;
    localparam logic [4:0] S_ONE   = 5'd23;
    localparam logic [4:0] S_SOUND = 5'd24;
    localparam logic [4:0] S_ALPHA = 5'd25;
    localparam logic [4:0] S_BETA  = 5'd26;
    localparam logic [4:0] S_TPOS  = 5'd27;
    localparam logic [4:0] S_TVEL  = 5'd28;
    localparam logic [4:0] S_POS   = 5'd29;

    // Destinations
    localparam logic [4:0] D_DET  = 5'd17;
    localparam logic [4:0] D_POS  = 5'd18;
    localparam logic [4:0] D_TPOS = 5'd19;
    localparam logic [4:0] D_TVEL = 5'd20;
    localparam logic [4:0] D_NONE = 5'd31;

    // Accumulate base
    localparam logic [1:0] B_ZERO = 2'd0;
    localparam logic [1:0] B_ACC  = 2'd1;

    // Product shifts 0, 8, 10, 14, 19, 20, 24 and 27
    localparam logic [2:0] SH_0   = 3'd0;
    localparam logic [2:0] SH_8   = 3'd1;
    localparam logic [2:0] SH_10  = 3'd2;
    localparam logic [2:0] SH_14  = 3'd3;
    localparam logic [2:0] SH_19  = 3'd4;
    localparam logic [2:0] SH_20  = 3'd5;
    localparam logic [2:0] SH_24  = 3'd6;
    localparam logic [2:0] SH_27  = 3'd7;

    // Register file: normal equations, then cofactors
    localparam logic [4:0] R_AXX = 5'd0;
    localparam logic [4:0] R_AXY = 5'd1;
    localparam logic [4:0] R_AXZ = 5'd2;
    localparam logic [4:0] R_AYY = 5'd3;
    localparam logic [4:0] R_AYZ = 5'd4;
    localparam logic [4:0] R_AZZ = 5'd5;
    localparam logic [4:0] R_BX  = 5'd6;
    localparam logic [4:0] R_BY  = 5'd7;
    localparam logic [4:0] R_BZ  = 5'd8;
    localparam logic [4:0] R_CXX = 5'd9;
    localparam logic [4:0] R_CXY = 5'd10;
    localparam logic [4:0] R_CXZ = 5'd11;
    localparam logic [4:0] R_CYY = 5'd12;
    localparam logic [4:0] R_CYZ = 5'd13;
    localparam logic [4:0] R_CZZ = 5'd14;
    localparam logic [4:0] R_RES = 5'd15;
    localparam logic [4:0] R_D0  = 5'd16;

    // The microphone loop keeps its unit vectors where the cofactors go
    localparam logic [4:0] R_E0X = R_CXX;
    localparam logic [4:0] R_E0Y = R_CXY;
    localparam logic [4:0] R_E0Z = R_CXZ;
    localparam logic [4:0] R_GX  = R_CYY;
    localparam logic [4:0] R_GY  = R_CYZ;
    localparam logic [4:0] R_GZ  = R_CZZ;

    // The tracker reuses the first six for its prediction and residual
    localparam logic [4:0] R_PRED_X = 5'd0;
    localparam logic [4:0] R_PRED_Y = 5'd1;
    localparam logic [4:0] R_PRED_Z = 5'd2;
    localparam logic [4:0] R_TRES_X = 5'd3;
    localparam logic [4:0] R_TRES_Y = 5'd4;
    localparam logic [4:0] R_TRES_Z = 5'd5;

    localparam int REGS = 17;

    // Step kinds
    localparam logic [1:0] K_MAC  = 2'd0;
    localparam logic [1:0] K_CTRL = 2'd1;

    // ========================================================================
    // Microprogram
    // ========================================================================

    localparam logic [6:0] P_PRED     = 7'd0;
    localparam logic [6:0] P_ZLIM     = 7'd6;
    localparam logic [6:0] P_ITER     = 7'd7;
    localparam logic [6:0] P_MIC      = 7'd8;
    localparam logic [6:0] P_SQUARES  = 7'd9;
    localparam logic [6:0] P_ROOT     = 7'd12;
    localparam logic [6:0] P_RECIP    = 7'd13;
    localparam logic [6:0] P_FIRST    = 7'd14;
    localparam logic [6:0] P_NEXT     = 7'd18;
    localparam logic [6:0] P_OTHER    = 7'd19;
    localparam logic [6:0] P_RES_ABS  = 7'd28;
    localparam logic [6:0] P_RES_MAX  = 7'd29;
    localparam logic [6:0] P_NORMAL   = 7'd30;
    localparam logic [6:0] P_NORMAL_E = 7'd47;
    localparam logic [6:0] P_COF      = 7'd48;
    localparam logic [6:0] P_DECIDE   = 7'd63;
    localparam logic [6:0] P_NZ       = 7'd64;
    localparam logic [6:0] P_DIV_Z    = 7'd67;
    localparam logic [6:0] P_ZSUM     = 7'd68;
    localparam logic [6:0] P_ZCHECK   = 7'd69;
    localparam logic [6:0] P_NX       = 7'd70;
    localparam logic [6:0] P_DIV_X    = 7'd73;
    localparam logic [6:0] P_NY       = 7'd74;
    localparam logic [6:0] P_DIV_Y    = 7'd77;
    localparam logic [6:0] P_FALLBACK = 7'd78;
    localparam logic [6:0] P_N2X      = 7'd79;
    localparam logic [6:0] P_DIV_X2   = 7'd81;
    localparam logic [6:0] P_N2Y      = 7'd82;
    localparam logic [6:0] P_DIV_Y2   = 7'd84;
    localparam logic [6:0] P_SUM      = 7'd85;
    localparam logic [6:0] P_UPDATE   = 7'd86;
    localparam logic [6:0] P_FAIL     = 7'd87;
    localparam logic [6:0] P_TRACK    = 7'd88;
    localparam logic [6:0] P_TPRED    = 7'd89;
    localparam logic [6:0] P_TRES     = 7'd95;
    localparam logic [6:0] P_LOST     = 7'd101;
    localparam logic [6:0] P_TUPD     = 7'd102;
    localparam logic [6:0] P_TDONE    = 7'd114;
    localparam logic [6:0] P_LOAD     = 7'd115;
    localparam logic [6:0] P_REPORT   = 7'd116;

    // One step: kind, operands, shift, negate, base, destination, axis, hold
    typedef struct packed {
        logic [1:0] kind;
        logic [4:0] a;
        logic [4:0] b;
        logic [2:0] shift;
        logic       negate;
        logic [1:0] base;
        logic [4:0] dst;
        logic [1:0] axis;
        logic       hold;
    } step_t;

    function automatic step_t mac(input logic [4:0] a, input logic [4:0] b, input logic [2:0] shift,
                                  input logic negate, input logic [1:0] base, input logic [4:0] dst,
                                  input logic [1:0] axis, input logic hold);
        return '{K_MAC, a, b, shift, negate, base, dst, axis, hold};
    endfunction

    localparam step_t CTRL = '{K_CTRL, 5'd0, 5'd0, 3'd0, 1'b0, 2'd0, 5'd31, 2'd0, 1'b1};

    logic [6:0] pc;
    step_t      current;

    // A step reads the register file when it issues, so a step that reads a
    // register written by a step still in the pipeline must set hold.
    always_comb begin
        case (pc)
            // Prediction as the start point
            P_PRED:            current = mac(S_TPOS, S_ONE, SH_0, 1'b0, B_ZERO, D_NONE, 2'd0, 1'b0);
            P_PRED + 7'd1:     current = mac(S_TVEL, S_ONE, SH_0, 1'b0, B_ACC,  D_POS,  2'd0, 1'b0);
            P_PRED + 7'd2:     current = mac(S_TPOS, S_ONE, SH_0, 1'b0, B_ZERO, D_NONE, 2'd1, 1'b0);
            P_PRED + 7'd3:     current = mac(S_TVEL, S_ONE, SH_0, 1'b0, B_ACC,  D_POS,  2'd1, 1'b0);
            P_PRED + 7'd4:     current = mac(S_TPOS, S_ONE, SH_0, 1'b0, B_ZERO, D_NONE, 2'd2, 1'b0);
            P_PRED + 7'd5:     current = mac(S_TVEL, S_ONE, SH_0, 1'b0, B_ACC,  D_POS,  2'd2, 1'b0);

            // Squared distance to the microphone
            P_SQUARES:         current = mac(S_UX, S_UX, SH_0, 1'b0, B_ZERO, D_NONE, 2'd0, 1'b0);
            P_SQUARES + 7'd1:  current = mac(S_UY, S_UY, SH_0, 1'b0, B_ACC,  D_NONE, 2'd0, 1'b0);
            P_SQUARES + 7'd2:  current = mac(S_UZ, S_UZ, SH_0, 1'b0, B_ACC,  D_NONE, 2'd0, 1'b0);

            // Microphone 0: unit vector and distance
            P_FIRST:           current = mac(S_UX,   S_RECIP, SH_8, 1'b0, B_ZERO, R_E0X, 2'd0, 1'b0);
            P_FIRST + 7'd1:    current = mac(S_UY,   S_RECIP, SH_8, 1'b0, B_ZERO, R_E0Y, 2'd0, 1'b0);
            P_FIRST + 7'd2:    current = mac(S_UZ,   S_RECIP, SH_8, 1'b0, B_ZERO, R_E0Z, 2'd0, 1'b0);
            P_FIRST + 7'd3:    current = mac(S_ROOT, S_ONE,   SH_0, 1'b0, B_ZERO, R_D0,  2'd0, 1'b0);

            // Other microphones: Jacobian row and residual
            P_OTHER:           current = mac(S_UX,  S_RECIP, SH_8,  1'b0, B_ZERO, D_NONE, 2'd0, 1'b0);
            P_OTHER + 7'd1:    current = mac(R_E0X, S_ONE,   SH_0,  1'b1, B_ACC,  R_GX,   2'd0, 1'b0);
            P_OTHER + 7'd2:    current = mac(S_UY,  S_RECIP, SH_8,  1'b0, B_ZERO, D_NONE, 2'd0, 1'b0);
            P_OTHER + 7'd3:    current = mac(R_E0Y, S_ONE,   SH_0,  1'b1, B_ACC,  R_GY,   2'd0, 1'b0);
            P_OTHER + 7'd4:    current = mac(S_UZ,  S_RECIP, SH_8,  1'b0, B_ZERO, D_NONE, 2'd0, 1'b0);
            P_OTHER + 7'd5:    current = mac(R_E0Z, S_ONE,   SH_0,  1'b1, B_ACC,  R_GZ,   2'd0, 1'b0);
            P_OTHER + 7'd6:    current = mac(S_ROOT, S_ONE,  SH_0,  1'b0, B_ZERO, D_NONE, 2'd0, 1'b0);
            P_OTHER + 7'd7:    current = mac(R_D0,  S_ONE,   SH_0,  1'b1, B_ACC,  D_NONE, 2'd0, 1'b0);
            P_OTHER + 7'd8:    current = mac(S_DIFF, S_SOUND, SH_10, 1'b1, B_ACC, R_RES,  2'd0, 1'b0);

            // Normal equations, each sum loaded into the accumulator first
            P_NORMAL:          current = mac(R_AXX, S_ONE, SH_0,  1'b0, B_ZERO, D_NONE, 2'd0, 1'b0);
            P_NORMAL + 7'd1:   current = mac(R_GX,  R_GX,  SH_24, 1'b0, B_ACC,  R_AXX,  2'd0, 1'b0);
            P_NORMAL + 7'd2:   current = mac(R_AXY, S_ONE, SH_0,  1'b0, B_ZERO, D_NONE, 2'd0, 1'b0);
            P_NORMAL + 7'd3:   current = mac(R_GX,  R_GY,  SH_24, 1'b0, B_ACC,  R_AXY,  2'd0, 1'b0);
            P_NORMAL + 7'd4:   current = mac(R_AXZ, S_ONE, SH_0,  1'b0, B_ZERO, D_NONE, 2'd0, 1'b0);
            P_NORMAL + 7'd5:   current = mac(R_GX,  R_GZ,  SH_24, 1'b0, B_ACC,  R_AXZ,  2'd0, 1'b0);
            P_NORMAL + 7'd6:   current = mac(R_AYY, S_ONE, SH_0,  1'b0, B_ZERO, D_NONE, 2'd0, 1'b0);
            P_NORMAL + 7'd7:   current = mac(R_GY,  R_GY,  SH_24, 1'b0, B_ACC,  R_AYY,  2'd0, 1'b0);
            P_NORMAL + 7'd8:   current = mac(R_AYZ, S_ONE, SH_0,  1'b0, B_ZERO, D_NONE, 2'd0, 1'b0);
            P_NORMAL + 7'd9:   current = mac(R_GY,  R_GZ,  SH_24, 1'b0, B_ACC,  R_AYZ,  2'd0, 1'b0);
            P_NORMAL + 7'd10:  current = mac(R_AZZ, S_ONE, SH_0,  1'b0, B_ZERO, D_NONE, 2'd0, 1'b0);
            P_NORMAL + 7'd11:  current = mac(R_GZ,  R_GZ,  SH_24, 1'b0, B_ACC,  R_AZZ,  2'd0, 1'b0);
            P_NORMAL + 7'd12:  current = mac(R_BX,  S_ONE, SH_0,  1'b0, B_ZERO, D_NONE, 2'd0, 1'b0);
            P_NORMAL + 7'd13:  current = mac(R_GX,  R_RES, SH_14, 1'b0, B_ACC,  R_BX,   2'd0, 1'b0);
            P_NORMAL + 7'd14:  current = mac(R_BY,  S_ONE, SH_0,  1'b0, B_ZERO, D_NONE, 2'd0, 1'b0);
            P_NORMAL + 7'd15:  current = mac(R_GY,  R_RES, SH_14, 1'b0, B_ACC,  R_BY,   2'd0, 1'b0);
            P_NORMAL + 7'd16:  current = mac(R_BZ,  S_ONE, SH_0,  1'b0, B_ZERO, D_NONE, 2'd0, 1'b0);
            P_NORMAL_E:        current = mac(R_GZ,  R_RES, SH_14, 1'b0, B_ACC,  R_BZ,   2'd0, 1'b0);

            // Cofactors
            P_COF:             current = mac(R_AYY, R_AZZ, SH_27, 1'b0, B_ZERO, D_NONE, 2'd0, 1'b0);
            P_COF + 7'd1:      current = mac(R_AYZ, R_AYZ, SH_27, 1'b1, B_ACC,  R_CXX,  2'd0, 1'b0);
            P_COF + 7'd2:      current = mac(R_AXZ, R_AYZ, SH_27, 1'b0, B_ZERO, D_NONE, 2'd0, 1'b0);
            P_COF + 7'd3:      current = mac(R_AXY, R_AZZ, SH_27, 1'b1, B_ACC,  R_CXY,  2'd0, 1'b0);
            P_COF + 7'd4:      current = mac(R_AXY, R_AYZ, SH_27, 1'b0, B_ZERO, D_NONE, 2'd0, 1'b0);
            P_COF + 7'd5:      current = mac(R_AXZ, R_AYY, SH_27, 1'b1, B_ACC,  R_CXZ,  2'd0, 1'b0);
            P_COF + 7'd6:      current = mac(R_AXX, R_AZZ, SH_27, 1'b0, B_ZERO, D_NONE, 2'd0, 1'b0);
            P_COF + 7'd7:      current = mac(R_AXZ, R_AXZ, SH_27, 1'b1, B_ACC,  R_CYY,  2'd0, 1'b0);
            P_COF + 7'd8:      current = mac(R_AXY, R_AXZ, SH_27, 1'b0, B_ZERO, D_NONE, 2'd0, 1'b0);
            P_COF + 7'd9:      current = mac(R_AXX, R_AYZ, SH_27, 1'b1, B_ACC,  R_CYZ,  2'd0, 1'b0);
            P_COF + 7'd10:     current = mac(R_AXX, R_AYY, SH_27, 1'b0, B_ZERO, D_NONE, 2'd0, 1'b0);
            P_COF + 7'd11:     current = mac(R_AXY, R_AXY, SH_27, 1'b1, B_ACC,  R_CZZ,  2'd0, 1'b0);

            // Determinant
            P_COF + 7'd12:     current = mac(R_AXX, R_CXX, SH_19, 1'b0, B_ZERO, D_NONE, 2'd0, 1'b1);
            P_COF + 7'd13:     current = mac(R_AXY, R_CXY, SH_19, 1'b0, B_ACC,  D_NONE, 2'd0, 1'b0);
            P_COF + 7'd14:     current = mac(R_AXZ, R_CXZ, SH_19, 1'b0, B_ACC,  D_DET,  2'd0, 1'b0);

            // Numerators of the 3x3 step, z first
            P_NZ:              current = mac(R_CXZ, R_BX, SH_20, 1'b0, B_ZERO, D_NONE, 2'd0, 1'b0);
            P_NZ + 7'd1:       current = mac(R_CYZ, R_BY, SH_20, 1'b0, B_ACC,  D_NONE, 2'd0, 1'b0);
            P_NZ + 7'd2:       current = mac(R_CZZ, R_BZ, SH_20, 1'b0, B_ACC,  D_NONE, 2'd0, 1'b0);
            P_NX:              current = mac(R_CXX, R_BX, SH_20, 1'b0, B_ZERO, D_NONE, 2'd0, 1'b0);
            P_NX + 7'd1:       current = mac(R_CXY, R_BY, SH_20, 1'b0, B_ACC,  D_NONE, 2'd0, 1'b0);
            P_NX + 7'd2:       current = mac(R_CXZ, R_BZ, SH_20, 1'b0, B_ACC,  D_NONE, 2'd0, 1'b0);
            P_NY:              current = mac(R_CXY, R_BX, SH_20, 1'b0, B_ZERO, D_NONE, 2'd0, 1'b0);
            P_NY + 7'd1:       current = mac(R_CYY, R_BY, SH_20, 1'b0, B_ACC,  D_NONE, 2'd0, 1'b0);
            P_NY + 7'd2:       current = mac(R_CYZ, R_BZ, SH_20, 1'b0, B_ACC,  D_NONE, 2'd0, 1'b0);

            // Numerators of the 2x2 step
            P_N2X:             current = mac(R_AYY, R_BX, SH_20, 1'b0, B_ZERO, D_NONE, 2'd0, 1'b0);
            P_N2X + 7'd1:      current = mac(R_AXY, R_BY, SH_20, 1'b1, B_ACC,  D_NONE, 2'd0, 1'b0);
            P_N2Y:             current = mac(R_AXX, R_BY, SH_20, 1'b0, B_ZERO, D_NONE, 2'd0, 1'b0);
            P_N2Y + 7'd1:      current = mac(R_AXY, R_BX, SH_20, 1'b1, B_ACC,  D_NONE, 2'd0, 1'b0);

            // Tracker prediction and residual
            P_TPRED:           current = mac(S_TPOS,   S_ONE,     SH_0,   1'b0,  B_ZERO,  D_NONE,    2'd0,  1'b0);
            P_TPRED + 7'd1:    current = mac(S_TVEL,   S_ONE,     SH_0,   1'b0,  B_ACC,   R_PRED_X,  2'd0,  1'b0);
            P_TPRED + 7'd2:    current = mac(S_TPOS,   S_ONE,     SH_0,   1'b0,  B_ZERO,  D_NONE,    2'd1,  1'b0);
            P_TPRED + 7'd3:    current = mac(S_TVEL,   S_ONE,     SH_0,   1'b0,  B_ACC,   R_PRED_Y,  2'd1,  1'b0);
            P_TPRED + 7'd4:    current = mac(S_TPOS,   S_ONE,     SH_0,   1'b0,  B_ZERO,  D_NONE,    2'd2,  1'b0);
            P_TPRED + 7'd5:    current = mac(S_TVEL,   S_ONE,     SH_0,   1'b0,  B_ACC,   R_PRED_Z,  2'd2,  1'b0);
            P_TRES:            current = mac(S_POS,    S_ONE,     SH_0,   1'b0,  B_ZERO,  D_NONE,    2'd0,  1'b1);
            P_TRES + 7'd1:     current = mac(R_PRED_X, S_ONE,     SH_0,   1'b1,  B_ACC,   R_TRES_X,  2'd0,  1'b0);
            P_TRES + 7'd2:     current = mac(S_POS,    S_ONE,     SH_0,   1'b0,  B_ZERO,  D_NONE,    2'd1,  1'b0);
            P_TRES + 7'd3:     current = mac(R_PRED_Y, S_ONE,     SH_0,   1'b1,  B_ACC,   R_TRES_Y,  2'd1,  1'b0);
            P_TRES + 7'd4:     current = mac(S_POS,    S_ONE,     SH_0,   1'b0,  B_ZERO,  D_NONE,    2'd2,  1'b0);
            P_TRES + 7'd5:     current = mac(R_PRED_Z, S_ONE,     SH_0,   1'b1,  B_ACC,   R_TRES_Z,  2'd2,  1'b0);

            // Tracker update
            P_TUPD:            current = mac(R_PRED_X, S_ONE,     SH_0,   1'b0,  B_ZERO,  D_NONE,    2'd0,  1'b0);
            P_TUPD + 7'd1:     current = mac(R_TRES_X, S_ALPHA,   SH_8,   1'b0,  B_ACC,   D_TPOS,    2'd0,  1'b0);
            P_TUPD + 7'd2:     current = mac(S_TVEL,   S_ONE,     SH_0,   1'b0,  B_ZERO,  D_NONE,    2'd0,  1'b0);
            P_TUPD + 7'd3:     current = mac(R_TRES_X, S_BETA,    SH_8,   1'b0,  B_ACC,   D_TVEL,    2'd0,  1'b0);
            P_TUPD + 7'd4:     current = mac(R_PRED_Y, S_ONE,     SH_0,   1'b0,  B_ZERO,  D_NONE,    2'd1,  1'b0);
            P_TUPD + 7'd5:     current = mac(R_TRES_Y, S_ALPHA,   SH_8,   1'b0,  B_ACC,   D_TPOS,    2'd1,  1'b0);
            P_TUPD + 7'd6:     current = mac(S_TVEL,   S_ONE,     SH_0,   1'b0,  B_ZERO,  D_NONE,    2'd1,  1'b0);
            P_TUPD + 7'd7:     current = mac(R_TRES_Y, S_BETA,    SH_8,   1'b0,  B_ACC,   D_TVEL,    2'd1,  1'b0);
            P_TUPD + 7'd8:     current = mac(R_PRED_Z, S_ONE,     SH_0,   1'b0,  B_ZERO,  D_NONE,    2'd2,  1'b0);
            P_TUPD + 7'd9:     current = mac(R_TRES_Z, S_ALPHA,   SH_8,   1'b0,  B_ACC,   D_TPOS,    2'd2,  1'b0);
            P_TUPD + 7'd10:    current = mac(S_TVEL,   S_ONE,     SH_0,   1'b0,  B_ZERO,  D_NONE,    2'd2,  1'b0);
            P_TUPD + 7'd11:    current = mac(R_TRES_Z, S_BETA,    SH_8,   1'b0,  B_ACC,   D_TVEL,    2'd2,  1'b0);

            default: current = CTRL;
        endcase
    end

    // ========================================================================
    // Sequencer state
    // ========================================================================

    logic        active;
    logic        pipe_busy;
    logic        unit_started;
    logic        issue_start;
    logic        issue;
    logic [1:0]  issue_phase;

    // A step issues over four cycles, one for each byte of operand b. The
    // last advances pc and enters the step into the pipeline.
    assign issue_start = active && current.kind == K_MAC && (!current.hold || !pipe_busy) && issue_phase == 2'd0;
    assign issue       = issue_phase == 2'd3;
    assign pick_ready = !active;
    assign busy       = active;

    // Gates of registers with reset values stay open while the unit is in
    // reset. Silicon resets them without a clock, but simulation applies an
    // asynchronous reset only on its edge, which a reset held from time zero
    // never has.
    logic in_reset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_reset <= 1'b1;
        end else begin
            in_reset <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Burst inputs
    // ------------------------------------------------------------------------

    logic [95:0] arrival;
    logic [5:0]  found;
    logic [15:0] lag;
    logic        burst_load;
    logic        burst_clk;

    assign burst_load = pick_valid && pick_ready;

    upt_clock_gate u_gate_burst (
        .clk         (clk),
        .enable      (burst_load | in_reset),
        .test_enable (test_enable),
        .gated_clk   (burst_clk)
    );

    always_ff @(posedge burst_clk) begin
        if (burst_load) begin
            arrival <= pick_arrival;
            lag     <= pick_lag;
        end
    end

    always_ff @(posedge burst_clk or negedge rst_n) begin
        if (!rst_n) begin
            found <= 6'd0;
        end else if (burst_load) begin
            found <= pick_found;
        end
    end

    // ========================================================================
    // Operands
    // ========================================================================

    logic signed [31:0] regs [REGS];
    logic signed [15:0] position [3];
    logic signed [15:0] track_pos [3];
    logic signed [15:0] track_vel [3];
    logic signed [16:0] u_vec [3];
    logic signed [16:0] arrival_diff;
    logic        [19:0] root;
    logic        [26:0] quotient;

    function automatic logic signed [15:0] pick_axis(input logic signed [15:0] values [3], input logic [1:0] axis);
        case (axis)
            2'd0:    return values[0];
            2'd1:    return values[1];
            default: return values[2];
        endcase
    endfunction

    function automatic logic signed [31:0] source(input logic [4:0] select, input logic [1:0] axis,
                                                  input logic signed [31:0] reg_value);
        case (select)
            S_UX:    return 32'(u_vec[0]);
            S_UY:    return 32'(u_vec[1]);
            S_UZ:    return 32'(u_vec[2]);
            S_DIFF:  return 32'(arrival_diff);
            S_ROOT:  return {12'd0, root};
            S_RECIP: return {5'd0, quotient};
            S_ONE:   return 32'sd1;
            S_SOUND: return {16'd0, cfg_sound};
            S_ALPHA: return {24'd0, cfg_alpha};
            S_BETA:  return {24'd0, cfg_beta};
            S_TPOS:  return 32'(pick_axis(track_pos, axis));
            S_TVEL:  return 32'(pick_axis(track_vel, axis));
            S_POS:   return 32'(pick_axis(position, axis));
            default: return reg_value;
        endcase
    endfunction

    logic signed [31:0] reg_a;
    logic signed [31:0] reg_b;
    logic signed [31:0] operand_a;
    logic signed [31:0] operand_b;
    logic [1:0]         operand_pass;
    logic signed [8:0]  operand_byte;

    assign reg_a = regs[current.a < REGS ? current.a : 5'd0];
    assign reg_b = regs[current.b < REGS ? current.b : 5'd0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_phase <= 2'd0;
        end else if (issue_start || issue_phase != 2'd0) begin
            issue_phase <= issue_phase + 2'd1;
        end
    end

    // b shifts down a byte a cycle. Its last byte goes in with its sign.
    // The multiplier reads b only in the four cycles after issue_start, so
    // the shift is clocked only from issue_start to the last phase.
    logic operand_load;
    logic operand_clk;

    assign operand_load = issue_start || issue_phase != 2'd0;

    upt_clock_gate u_gate_operands (
        .clk         (clk),
        .enable      (operand_load),
        .test_enable (test_enable),
        .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        if (issue_start) begin
            operand_a <= source(current.a, current.axis, reg_a);
            operand_b <= source(current.b, current.axis, reg_b);
        end else begin
            operand_b <= operand_b >>> 8;
        end
    end

    always_ff @(posedge clk) begin
        operand_pass <= issue_phase;
    end

    assign operand_byte = {operand_pass == 2'd3 && operand_b[8], operand_b[7:0]};

    // ========================================================================
    // Multiply-accumulate pipeline
    // ========================================================================

    // Tags travel beside the data: issue, two multiplier stages behind the
    // last pass, shift, accumulate, write-back. Each is kept up to the stage
    // that uses it.
    localparam int STAGES = 5;

    logic [STAGES-1:0] stage_valid;
    logic [2:0]        tag_shift  [3];
    logic              tag_negate [4];
    logic [1:0]        tag_base   [4];
    logic [4:0]        tag_dst    [5];
    logic [1:0]        tag_axis   [5];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[STAGES-2:0], issue};
        end
    end

    // A tag stage is read only in the cycle after a step entered it, so the
    // tags move only in the issue cycle and while a step is in stages 0 to 3.
    logic tag_load;
    logic tag_clk;

    assign tag_load = issue || stage_valid[3:0] != 4'd0;

    upt_clock_gate u_gate_tags (
        .clk         (clk),
        .enable      (tag_load),
        .test_enable (test_enable),
        .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
        tag_shift[0]  <= current.shift;
        tag_negate[0] <= current.negate;
        tag_base[0]   <= current.base;
        tag_dst[0]    <= current.dst;
        tag_axis[0]   <= current.axis;
        for (int s = 1; s < 5; s++) begin
            if (s < 3) begin
                tag_shift[s] <= tag_shift[s-1];
            end
            if (s < 4) begin
                tag_negate[s] <= tag_negate[s-1];
                tag_base[s]   <= tag_base[s-1];
            end
            tag_dst[s]  <= tag_dst[s-1];
            tag_axis[s] <= tag_axis[s-1];
        end
    end

    assign pipe_busy = |stage_valid;

    logic signed [63:0] product;

    logic pass_valid;

    // A pass is in the multiplier's first stage in the four cycles after
    // issue_start: phases 1 to 3, then the cycle after issue.
    assign pass_valid = issue_phase != 2'd0 || stage_valid[0];

    upt_solver_mul u_mul (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .pass_valid  (pass_valid),
        .a           (operand_a),
        .b_byte      (operand_byte),
        .pass        (operand_pass),
        .product     (product)
    );

    // ------------------------------------------------------------------------
    // Shift and saturate (stage 3)
    // ------------------------------------------------------------------------

    logic signed [63:0] shifted;
    logic               round_bit;
    logic signed [39:0] term;
    logic               term_round;

    always_comb begin
        case (tag_shift[2])
            SH_8:    shifted = product >>> 8;
            SH_10:   shifted = product >>> 10;
            SH_14:   shifted = product >>> 14;
            SH_19:   shifted = product >>> 19;
            SH_20:   shifted = product >>> 20;
            SH_24:   shifted = product >>> 24;
            SH_27:   shifted = product >>> 27;
            default: shifted = product;
        endcase
        case (tag_shift[2])
            SH_8:    round_bit = product[7];
            SH_10:   round_bit = product[9];
            SH_14:   round_bit = product[13];
            SH_19:   round_bit = product[18];
            SH_20:   round_bit = product[19];
            SH_24:   round_bit = product[23];
            SH_27:   round_bit = product[26];
            default: round_bit = 1'b0;
        endcase
    end

    // Term and accumulator clock
    logic accumulate_load;
    logic accumulate_clk;

    assign accumulate_load = stage_valid[2] || stage_valid[3];

    upt_clock_gate u_gate_accumulate (
        .clk         (clk),
        .enable      (accumulate_load),
        .test_enable (test_enable),
        .gated_clk   (accumulate_clk)
    );

    always_ff @(posedge accumulate_clk) begin
        if (stage_valid[2]) begin
            if (shifted > 64'sh7F_FFFF_FFFF) begin
                term <= 40'sh7F_FFFF_FFFF;
            end else if (shifted < -64'sh80_0000_0000) begin
                term <= -40'sh80_0000_0000;
            end else begin
                term <= shifted[39:0];
            end
            term_round <= round_bit;
        end
    end

    // ------------------------------------------------------------------------
    // Accumulate (stage 4)
    // ------------------------------------------------------------------------

    logic signed [39:0] acc;
    logic signed [39:0] base_value;
    logic signed [41:0] addend;
    logic signed [41:0] sum;

    always_comb begin
        case (tag_base[3])
            B_ACC:   base_value = acc;
            default: base_value = 40'sd0;
        endcase
    end

    // Negation folds the rounding bit into the carry, so -(t + r) is ~t + 1 - r.
    assign addend = tag_negate[3] ? ~42'(term) : 42'(term);
    assign sum    = 42'(base_value) + addend + 42'(tag_negate[3] ^ term_round);

    always_ff @(posedge accumulate_clk) begin
        if (stage_valid[3]) begin
            if (sum > 42'sh7F_FFFF_FFFF) begin
                acc <= 40'sh7F_FFFF_FFFF;
            end else if (sum < -42'sh80_0000_0000) begin
                acc <= -40'sh80_0000_0000;
            end else begin
                acc <= sum[39:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Write-back (stage 5)
    // ------------------------------------------------------------------------

    logic signed [31:0] acc_word;
    logic signed [15:0] acc_half;
    logic               write_back;
    logic [4:0]         write_dst;
    logic [1:0]         write_axis;

    assign acc_word   = acc > 40'sh7FFF_FFFF ? 32'sh7FFF_FFFF : (acc < -40'sh8000_0000 ? -32'sh8000_0000 : acc[31:0]);
    assign acc_half   = acc > 40'sh7FFF ? 16'sh7FFF : (acc < -40'sh8000 ? -16'sh8000 : acc[15:0]);
    assign write_back = stage_valid[4];
    assign write_dst  = tag_dst[4];
    assign write_axis = tag_axis[4];

    // ========================================================================
    // Square root and divider
    // ========================================================================

    logic        sqrt_start;
    logic        sqrt_done;
    logic        div_setup;
    logic        div_start;
    logic        div_done;
    logic [47:0] div_high;
    logic [26:0] div_low;
    logic        div_long;
    logic [39:0] div_divisor;

    upt_solver_sqrt u_sqrt (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .start       (sqrt_start),
        .radicand    ({acc[35:0], 4'd0}),
        .root        (root),
        .done        (sqrt_done)
    );

    upt_solver_div u_div (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (test_enable),
        .start         (div_start),
        .high          (div_high),
        .low           (div_low),
        .long_quotient (div_long),
        .divisor       (div_divisor),
        .quotient      (quotient),
        .done          (div_done)
    );

    // ------------------------------------------------------------------------
    // Divider operands
    // ------------------------------------------------------------------------

    // The reciprocal is 2^34 / max(D, 256). A 3x3 step divides |n| * 2^14
    // by the determinant and a 2x2 step |n| * 2^6 by c_zz, both to an 11-bit
    // quotient in 1/32 mm.
    logic signed [39:0] det;
    logic        [39:0] acc_magnitude;
    logic               numerator_sign;

    assign acc_magnitude = acc[39] ? 40'(-acc) : acc;

    logic divider_operand_clk;

    upt_clock_gate u_gate_divider_operands (
        .clk         (clk),
        .enable      (div_setup),
        .test_enable (test_enable),
        .gated_clk   (divider_operand_clk)
    );

    always_ff @(posedge divider_operand_clk) begin
        if (div_setup) begin
            numerator_sign <= acc[39];
            case (pc)
                P_RECIP: begin
                    div_high    <= 48'd128;
                    div_low     <= 27'd0;
                    div_long    <= 1'b1;
                    div_divisor <= root < 20'd256 ? 40'd256 : {20'd0, root};
                end
                P_DIV_X2,
                P_DIV_Y2: begin
                    div_high    <= {13'd0, acc_magnitude[39:5]};
                    div_low     <= {acc_magnitude[4:0], 22'd0};
                    div_long    <= 1'b0;
                    div_divisor <= {8'd0, regs[R_CZZ]};
                end
                default: begin
                    div_high    <= {5'd0, acc_magnitude, 3'd0};
                    div_low     <= 27'd0;
                    div_long    <= 1'b0;
                    div_divisor <= det;
                end
            endcase
        end
    end

    // Step from the quotient, rounded half away from zero
    logic        [10:0] step_magnitude;
    logic signed [16:0] step_value;
    logic               step_small;

    assign step_magnitude = 11'((12'(quotient[10:0]) + 12'd1) >> 1);
    assign step_value     = numerator_sign ? 17'(step_magnitude) : -17'(step_magnitude);
    assign step_small     = quotient[10:1] == 10'd0;

    // ========================================================================
    // Sequencer
    // ========================================================================

    logic [2:0]         mic;
    logic [3:0]         iteration;
    logic [3:0]         iteration_limit;
    logic signed [16:0] delta [3];
    logic [2:0]         delta_small;
    logic signed [17:0] next_pos [3];
    logic [18:0]        residual_magnitude;
    logic [18:0]        residual_max;
    logic               residual_large;
    logic               flag_fallback;
    logic               flag_clamp;
    logic               flag_loaded;
    logic               flag_lost;
    logic               flag_failed;
    logic               report_track;
    logic               mic_found;
    logic               too_few;
    logic               unit_done;
    logic               lost_any;
    logic [2:0]         lost_axis;
    logic               det_large;
    logic               czz_large;
    logic signed [15:0] zmin;
    logic signed [15:0] mic_x;
    logic signed [15:0] mic_y;
    logic signed [17:0] lost_high;
    logic signed [17:0] lost_low;
    logic [2:0]         mic_index;
    logic [31:0]        mic_word;
    logic signed [15:0] mic_arrival;

    assign zmin            = cfg_zmin;
    assign mic_found       = found[mic_index];
    assign too_few         = !found[0] || (32'(found[1]) + 32'(found[2]) + 32'(found[3]) + 32'(found[4]) + 32'(found[5])) < 2;
    assign iteration_limit = cfg_max_iter == 4'd0 ? 4'd1 : (cfg_max_iter > 4'd8 ? 4'd8 : cfg_max_iter);
    assign mic_index       = mic < 3'd6 ? mic : 3'd0;

    always_comb begin
        case (mic_index)
            3'd1:    mic_word = cfg_mic_pos[63:32];
            3'd2:    mic_word = cfg_mic_pos[95:64];
            3'd3:    mic_word = cfg_mic_pos[127:96];
            3'd4:    mic_word = cfg_mic_pos[159:128];
            3'd5:    mic_word = cfg_mic_pos[191:160];
            default: mic_word = cfg_mic_pos[31:0];
        endcase
        case (mic_index)
            3'd1:    mic_arrival = arrival[31:16];
            3'd2:    mic_arrival = arrival[47:32];
            3'd3:    mic_arrival = arrival[63:48];
            3'd4:    mic_arrival = arrival[79:64];
            3'd5:    mic_arrival = arrival[95:80];
            default: mic_arrival = arrival[15:0];
        endcase
    end

    assign mic_x           = mic_word[15:0];
    assign mic_y           = mic_word[31:16];
    assign lost_high       = {2'd0, cfg_lost};
    assign lost_low        = -lost_high;
    assign unit_done       = sqrt_done || div_done;

    // The quality saturates at 2^18 / 4, so a residual beyond 2^18 counts as 2^18.
    assign residual_large  = regs[R_RES] > 32'sh3FFFF || regs[R_RES] < -32'sh3FFFF;

    assign lost_any        = |lost_axis;

    // The track is dropped in the cycle that sets flag_lost. Every fix clears
    // the flag on entry, so it is low at each P_LOST step.
    assign track_drop      = active && !issue && current.kind == K_CTRL && !pipe_busy &&
                             pc == P_LOST && lost_any && !flag_lost;

    // Square root and divider handshakes
    assign sqrt_start = active && pc == P_ROOT && !pipe_busy && !unit_started;
    assign div_setup  = active && !pipe_busy && !unit_started && !div_start &&
                        (pc == P_RECIP || pc == P_DIV_Z || pc == P_DIV_X || pc == P_DIV_Y ||
                         pc == P_DIV_X2 || pc == P_DIV_Y2);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            div_start    <= 1'b0;
            unit_started <= 1'b0;
        end else begin
            div_start <= div_setup;
            if (sqrt_start || div_setup) begin
                unit_started <= 1'b1;
            end else if (unit_done) begin
                unit_started <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Control state and jumps
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active        <= 1'b0;
            pc            <= P_REPORT;
            mic           <= 3'd0;
            iteration     <= 4'd0;
            flag_fallback <= 1'b0;
            flag_clamp    <= 1'b0;
            flag_loaded   <= 1'b0;
            flag_lost     <= 1'b0;
            flag_failed   <= 1'b0;
            report_track  <= 1'b0;
            residual_max  <= 19'd0;
            delta_small   <= 3'b000;
            rep_valid     <= 1'b0;
        end else begin
            rep_valid <= 1'b0;

            if (!active) begin
                if (pick_valid) begin
                    active        <= 1'b1;
                    iteration     <= 4'd0;
                    flag_fallback <= 1'b0;
                    flag_clamp    <= 1'b0;
                    flag_loaded   <= 1'b0;
                    flag_lost     <= 1'b0;
                    flag_failed   <= 1'b0;
                    report_track  <= 1'b0;
                    residual_max  <= 19'd0;
                    pc            <= tracking && track_enable ? P_PRED : P_ZLIM;
                end
            end else if (issue) begin
                case (pc)
                    P_NORMAL_E:         pc <= P_NEXT;
                    P_FIRST + 7'd3:     pc <= P_NEXT;
                    P_TUPD + 7'd11:     pc <= P_TDONE;
                    default:            pc <= pc + 7'd1;
                endcase
            end else if (current.kind == K_CTRL && !pipe_busy) begin
                case (pc)
                    P_ZLIM: begin
                        pc <= too_few ? P_FAIL : P_ITER;
                    end

                    P_ITER: begin
                        iteration    <= iteration + 4'd1;
                        mic          <= 3'd0;
                        residual_max <= 19'd0;
                        pc           <= P_MIC;
                    end

                    P_MIC: begin
                        if (mic == 3'd6) begin
                            pc <= P_COF;
                        end else if (!mic_found) begin
                            mic <= mic + 3'd1;
                        end else begin
                            pc <= P_SQUARES;
                        end
                    end

                    P_ROOT: begin
                        if (sqrt_done) begin
                            pc <= P_RECIP;
                        end
                    end

                    P_RECIP: begin
                        if (div_done) begin
                            pc <= mic == 3'd0 ? P_FIRST : P_OTHER;
                        end
                    end

                    P_NEXT: begin
                        mic <= mic + 3'd1;
                        pc  <= P_MIC;
                    end

                    P_RES_ABS: begin
                        pc <= P_RES_MAX;
                    end

                    P_RES_MAX: begin
                        if (residual_magnitude > residual_max) begin
                            residual_max <= residual_magnitude;
                        end
                        pc <= P_NORMAL;
                    end

                    P_DECIDE: begin
                        pc <= det_large ? P_NZ : P_FALLBACK;
                    end

                    P_DIV_Z: begin
                        if (div_done) begin
                            delta_small[2] <= step_small;
                            pc             <= P_ZSUM;
                        end
                    end

                    P_ZSUM: begin
                        pc <= P_ZCHECK;
                    end

                    P_ZCHECK: begin
                        pc <= position[2] <= zmin && next_pos[2] < 18'(zmin) ? P_FALLBACK : P_NX;
                    end

                    P_DIV_X,
                    P_DIV_X2: begin
                        if (div_done) begin
                            delta_small[0] <= step_small;
                            pc             <= pc + 7'd1;
                        end
                    end

                    P_DIV_Y,
                    P_DIV_Y2: begin
                        if (div_done) begin
                            delta_small[1] <= step_small;
                            pc             <= P_SUM;
                        end
                    end

                    P_FALLBACK: begin
                        flag_fallback  <= 1'b1;
                        delta_small[2] <= 1'b1;
                        pc             <= czz_large ? P_N2X : P_FAIL;
                    end

                    P_SUM: begin
                        pc <= P_UPDATE;
                    end

                    P_UPDATE: begin
                        if (next_pos[2] < 18'(zmin)) begin
                            flag_clamp <= 1'b1;
                        end
                        if (&delta_small || iteration == iteration_limit) begin
                            pc <= P_TRACK;
                        end else begin
                            pc <= P_ITER;
                        end
                    end

                    P_FAIL: begin
                        flag_failed <= 1'b1;
                        pc          <= P_REPORT;
                    end

                    P_TRACK: begin
                        if (!track_enable) begin
                            pc <= P_REPORT;
                        end else if (!tracking) begin
                            pc <= P_LOAD;
                        end else begin
                            pc <= P_TPRED;
                        end
                    end

                    P_LOST: begin
                        if (lost_any) begin
                            flag_lost <= 1'b1;
                            pc        <= P_LOAD;
                        end else begin
                            pc <= P_TUPD;
                        end
                    end

                    P_TDONE: begin
                        report_track <= 1'b1;
                        pc           <= P_REPORT;
                    end

                    P_LOAD: begin
                        flag_loaded <= 1'b1;
                        pc          <= P_REPORT;
                    end

                    default: begin
                        active    <= 1'b0;
                        rep_valid <= 1'b1;
                    end
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Report registers
    // ------------------------------------------------------------------------

    // The report is the default branch above, which only pc P_REPORT and the
    // unused codes above it reach.
    logic report_step;
    logic report_clk;

    assign report_step = active && !issue && current.kind == K_CTRL && !pipe_busy && pc >= P_REPORT;

    upt_clock_gate u_gate_report (
        .clk         (clk),
        .enable      (report_step | in_reset),
        .test_enable (test_enable),
        .gated_clk   (report_clk)
    );

    always_ff @(posedge report_clk or negedge rst_n) begin
        if (!rst_n) begin
            rep_x       <= 16'd0;
            rep_y       <= 16'd0;
            rep_z       <= 16'd0;
            rep_quality <= 16'd0;
            rep_status  <= 16'd0;
            rep_lag     <= 16'd0;
        end else if (report_step) begin
            rep_x       <= report_track ? track_pos[0] : position[0];
            rep_y       <= report_track ? track_pos[1] : position[1];
            rep_z       <= report_track ? track_pos[2] : position[2];
            rep_quality <= residual_max[18] ? 16'hFFFF : residual_max[17:2];
            rep_status  <= {~found, flag_failed, !track_enable, flag_lost, flag_loaded,
                            flag_clamp, flag_fallback, iteration};
            rep_lag     <= lag;
        end
    end

    // ------------------------------------------------------------------------
    // Step registers
    // ------------------------------------------------------------------------

    logic divide_step;
    logic fallback_step;
    logic residual_step;
    logic step_load;
    logic step_clk;

    assign divide_step   = active && !pipe_busy && div_done &&
                           (pc == P_DIV_Z || pc == P_DIV_X || pc == P_DIV_X2 || pc == P_DIV_Y || pc == P_DIV_Y2);
    assign fallback_step = active && !pipe_busy && pc == P_FALLBACK;
    assign residual_step = active && !pipe_busy && pc == P_RES_ABS;
    assign step_load     = divide_step || fallback_step || residual_step;

    upt_clock_gate u_gate_step (
        .clk         (clk),
        .enable      (step_load),
        .test_enable (test_enable),
        .gated_clk   (step_clk)
    );

    always_ff @(posedge step_clk) begin
        if (divide_step) begin
            case (pc)
                P_DIV_Z:  delta[2] <= step_value;
                P_DIV_X,
                P_DIV_X2: delta[0] <= step_value;
                P_DIV_Y,
                P_DIV_Y2: delta[1] <= step_value;
                default:  ;
            endcase
        end
        if (fallback_step) begin
            delta[2] <= 17'sd0;
        end
        if (residual_step) begin
            if (residual_large) begin
                residual_magnitude <= 19'h40000;
            end else begin
                residual_magnitude <= regs[R_RES][31] ? 19'(-regs[R_RES][18:0]) : regs[R_RES][18:0];
            end
        end
    end

    // The step is added when it is used, at P_ZCHECK and P_UPDATE, because
    // position and delta hold still from P_ZSUM and P_SUM on.
    always_comb begin
        for (int k = 0; k < 3; k++) begin
            next_pos[k] = 18'(position[k]) + 18'(delta[k]);
        end
    end

    // ------------------------------------------------------------------------
    // Microphone vector and arrival difference
    // ------------------------------------------------------------------------

    logic mic_step;
    logic mic_clk;

    assign mic_step = active && !pipe_busy && pc == P_MIC;

    upt_clock_gate u_gate_mic_vector (
        .clk         (clk),
        .enable      (mic_step),
        .test_enable (test_enable),
        .gated_clk   (mic_clk)
    );

    always_ff @(posedge mic_clk) begin
        if (mic_step) begin
            u_vec[0]     <= 17'(position[0]) - 17'(mic_x);
            u_vec[1]     <= 17'(position[1]) - 17'(mic_y);
            u_vec[2]     <= 17'(position[2]);
            arrival_diff <= 17'(mic_arrival) - 17'($signed(arrival[15:0]));
        end
    end

    // ========================================================================
    // Register file and positions
    // ========================================================================

    // The file, the determinant and the compares taken from them share one
    // clock, since all of them load only on a write-back or an iteration start.
    logic register_clear;
    logic register_load;
    logic register_clk;

    assign register_clear = active && !pipe_busy && pc == P_ITER;
    assign register_load  = register_clear || (write_back && (write_dst < REGS || write_dst == D_DET));

    upt_clock_gate u_gate_regs (
        .clk         (clk),
        .enable      (register_load),
        .test_enable (test_enable),
        .gated_clk   (register_clk)
    );

    always_ff @(posedge register_clk) begin
        if (register_clear) begin
            for (int i = 0; i <= R_BZ; i++) begin
                regs[i] <= 32'sd0;
            end
        end else if (write_back && write_dst < REGS) begin
            regs[write_dst] <= acc_word;
        end
        if (write_back && write_dst == D_DET) begin
            det <= acc;
        end
    end

    // Threshold compares are taken as the result is written, so that the
    // configuration inputs reach no jump directly.
    always_ff @(posedge register_clk) begin
        if (write_back && write_dst == D_DET) begin
            det_large <= acc > $signed({8'd0, cfg_det_floor});
        end
        if (write_back && write_dst == R_CZZ) begin
            czz_large <= acc_word > $signed({1'b0, cfg_det_floor});
        end

        // A tracker residual is a 16-bit fix less a 17-bit prediction, so
        // its low 18 bits compare in full.
        for (int k = 0; k < 3; k++) begin
            if (write_back && write_dst == R_TRES_X + 5'(k)) begin
                lost_axis[k] <= $signed(acc_word[17:0]) > lost_high || $signed(acc_word[17:0]) < lost_low;
            end
        end
    end

    // The solver position, the track and its velocity are control state:
    // they reach the report outputs, so they are reset.
    logic position_start;
    logic position_write;
    logic position_clamp;
    logic position_update;
    logic position_load;
    logic position_clk;

    assign position_start  = !active && pick_valid && !(tracking && track_enable);
    assign position_write  = write_back && write_dst == D_POS;
    assign position_clamp  = active && !pipe_busy && pc == P_ZLIM && position[2] < zmin;
    assign position_update = active && !pipe_busy && pc == P_UPDATE;
    assign position_load   = position_start || position_write || position_clamp || position_update;

    upt_clock_gate u_gate_position (
        .clk         (clk),
        .enable      (position_load | in_reset),
        .test_enable (test_enable),
        .gated_clk   (position_clk)
    );

    always_ff @(posedge position_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 3; k++) begin
                position[k] <= 16'sd0;
            end
        end else begin
            if (position_start) begin
                position[0] <= cfg_start_x;
                position[1] <= cfg_start_y;
                position[2] <= cfg_start_z;
            end
            if (position_write) begin
                position[write_axis] <= acc_half;
            end
            if (position_clamp) begin
                position[2] <= zmin;
            end
            if (position_update) begin
                for (int k = 0; k < 2; k++) begin
                    position[k] <= next_pos[k] > 18'sh7FFF ? 16'sh7FFF : (next_pos[k] < -18'sh8000 ? -16'sh8000 : next_pos[k][15:0]);
                end
                if (next_pos[2] < 18'(zmin)) begin
                    position[2] <= zmin;
                end else begin
                    position[2] <= next_pos[2] > 18'sh7FFF ? 16'sh7FFF : next_pos[2][15:0];
                end
            end
        end
    end

    // Track
    logic load_step;
    logic track_write;
    logic track_load;
    logic track_clk;

    assign load_step   = active && !pipe_busy && pc == P_LOAD;
    assign track_write = write_back && (write_dst == D_TPOS || write_dst == D_TVEL);
    assign track_load  = track_write || load_step;

    upt_clock_gate u_gate_track (
        .clk         (clk),
        .enable      (track_load | in_reset),
        .test_enable (test_enable),
        .gated_clk   (track_clk)
    );

    always_ff @(posedge track_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 3; k++) begin
                track_pos[k] <= 16'sd0;
                track_vel[k] <= 16'sd0;
            end
        end else begin
            if (write_back && write_dst == D_TPOS) begin
                track_pos[write_axis] <= acc_half;
            end
            if (write_back && write_dst == D_TVEL) begin
                track_vel[write_axis] <= acc_half;
            end
            if (load_step) begin
                for (int k = 0; k < 3; k++) begin
                    track_pos[k] <= position[k];
                    track_vel[k] <= 16'sd0;
                end
            end
        end
    end

    // TRACK_RESET and TRACK_EN low clear the flag on a level, so it stays on
    // the free clock.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tracking <= 1'b0;
        end else if (track_reset || !track_enable) begin
            tracking <= 1'b0;
        end else if (load_step) begin
            tracking <= 1'b1;
        end
    end

endmodule
