// ============================================================================
// upt_picker.sv : window maximum, earliest peak, parabolic interpolation
// ============================================================================

module upt_picker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        cap_valid,
  input  logic [15:0] cap_lag,
  input  logic [7:0]  cfg_stop,
  input  logic [7:0]  cfg_fraction,

  output logic [1:0]  win_en1,
  output logic [8:0]  win_addr1,
  input  logic [63:0] win_rdata1,

  output logic        pick_done,
  output logic        pick_valid,
  input  logic        pick_ready,
  output logic [95:0] pick_arrival,
  output logic [5:0]  pick_found,
  output logic [15:0] pick_lag
);

  typedef enum logic [2:0] {
    IDLE,
    SCAN_MAX,
    FRACTION,
    SCAN_PEAK,
    INTERPOLATE,
    HOLD
  } state_t;

  // Interpolation steps
  localparam logic [3:0] INT_SIDES    = 4'd0;
  localparam logic [3:0] INT_SUM      = 4'd1;
  localparam logic [3:0] INT_ABS      = 4'd2;
  localparam logic [3:0] INT_OPERANDS = 4'd3;
  localparam logic [3:0] INT_RESULT   = 4'd8;

  state_t      state;
  logic [2:0]  mic;
  logic [7:0]  first_lag;
  logic [7:0]  stop;
  logic        pending;
  logic [15:0] pending_lag;

  // ==========================================================================
  // Window reads
  // ==========================================================================

  // Each sweep reads lags s-255 to s, one per cycle, oldest first. The word
  // arrives two cycles after the request, so the half and macro selects ride
  // along in a three-stage pipe.
  logic        scanning;
  logic        issuing;
  logic [8:0]  issue_count;
  logic [7:0]  issue_lag;
  logic [1:0]  ring_row;
  logic        upper_macro;
  logic [2:0]  read_valid;
  logic [2:0]  read_half;
  logic [2:0]  read_macro;
  logic [31:0] read_word;
  logic [15:0] sample;
  logic        sample_valid;
  logic [7:0]  sample_index;
  logic        sweep_end;

  assign scanning    = (state == SCAN_MAX) | (state == SCAN_PEAK);
  assign issuing     = scanning & ~issue_count[8];
  assign issue_lag   = first_lag + issue_count[7:0];
  assign upper_macro = (mic >= 3'd3);
  assign read_word   = read_macro[2] ? win_rdata1[63:32] : win_rdata1[31:0];
  assign sweep_end   = sample_valid & (sample_index == 8'd255);

  always_comb begin
    case (mic)
      3'd1, 3'd4: ring_row = 2'd1;
      3'd2, 3'd5: ring_row = 2'd2;
      default:    ring_row = 2'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_en1      <= '0;
      read_valid   <= '0;
      read_half    <= '0;
      read_macro   <= '0;
      sample_valid <= 1'b0;
    end else begin
      win_en1      <= '0;
      if (issuing) begin
        win_en1 <= upper_macro ? 2'b10 : 2'b01;
      end
      read_valid   <= {read_valid[1:0], issuing};
      read_half    <= {read_half[1:0], issue_lag[0]};
      read_macro   <= {read_macro[1:0], upper_macro};
      sample_valid <= read_valid[2];
    end
  end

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

  // Address, sample and the two samples before it
  logic [15:0] older;
  logic [15:0] oldest;
  logic        sweep_load;
  logic        sweep_clk;

  assign sweep_load = issuing | read_valid[2] | sample_valid;

  upt_clock_gate u_gate_sweep (
    .clk         (clk),
    .enable      (sweep_load | in_reset),
    .test_enable (test_enable),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_addr1 <= '0;
      sample    <= '0;
      older     <= '0;
      oldest    <= '0;
    end else begin
      if (issuing) begin
        win_addr1 <= {ring_row, issue_lag[7:1]};
      end
      if (read_valid[2]) begin
        sample <= read_half[2] ? read_word[31:16] : read_word[15:0];
      end
      if (sample_valid) begin
        older  <= sample;
        oldest <= older;
      end
    end
  end

  // ==========================================================================
  // Maximum, fraction and earliest peak
  // ==========================================================================

  logic [15:0] maximum;
  logic [23:0] limit;
  logic [16:0] partial;
  logic [3:0]  fraction_step;
  logic        found;
  logic [7:0]  peak_index;
  logic [15:0] left;
  logic [15:0] centre;
  logic [15:0] right;
  logic        is_peak;

  assign partial = {1'b0, limit[23:8]} + (limit[0] ? {1'b0, maximum} : 17'd0);
  assign is_peak = (sample_index >= 8'd2) & (older >= oldest) & (older > sample) & ({older, 8'd0} >= limit);

  // ==========================================================================
  // Interpolation
  // ==========================================================================

  // The vertex offset 8(c-a)/(2b-a-c) is rounded half away from zero as
  // floor((16|c-a| + D) / 2D) with D = 2b-a-c. The peak rule keeps |c-a| <= D,
  // so the quotient is at most 8 and four restoring steps suffice.
  logic [3:0]         int_step;
  logic [16:0]        rise_left;
  logic [16:0]        rise_right;
  logic [16:0]        curvature;
  logic signed [17:0] slope;
  logic [16:0]        slope_abs;
  logic               negative;
  logic [21:0]        remainder;
  logic [21:0]        divisor;
  logic [3:0]         quotient;
  logic [22:0]        trial;
  logic [11:0]        peak_offset;
  logic [15:0]        arrival;

  assign trial       = {1'b0, remainder} - {1'b0, divisor};
  assign peak_offset = {4'd0, stop} + {4'd0, peak_index} - 12'd255;
  assign arrival     = {peak_offset, 4'd0} + (negative ? -{12'd0, quotient} : {12'd0, quotient});

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // A capture that completes while the results are still held waits in
  // pending, because the detector keeps its rings frozen until pick_done.
  logic        release_hold;
  logic        start;
  logic [15:0] start_lag;

  assign release_hold = (state == HOLD) & pick_ready;
  assign start        = ((state == IDLE) | release_hold) & (pending | cap_valid);
  assign start_lag    = pending ? pending_lag : cap_lag;

  // Load conditions of the gated registers
  logic maximum_raise;
  logic limit_start;
  logic limit_step;
  logic peak_load;
  logic result_step;
  logic next_mic;
  logic interpolate_load;
  logic result_load;

  assign maximum_raise    = (state == SCAN_MAX) & sample_valid & (sample > maximum);
  assign limit_start      = (state == SCAN_MAX) & sweep_end;
  assign limit_step       = (state == FRACTION);
  assign peak_load        = (state == SCAN_PEAK) & sample_valid & is_peak & ~found;
  assign result_step      = (state == INTERPOLATE) & (int_step == INT_RESULT);
  assign next_mic         = result_step & (mic != 3'd5);
  assign interpolate_load = (state == INTERPOLATE) & (int_step != INT_RESULT);
  assign result_load      = result_step & (mic < 3'd6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      mic           <= '0;
      pending       <= 1'b0;
      issue_count   <= '0;
      sample_index  <= '0;
      fraction_step <= '0;
      found         <= 1'b0;
      int_step      <= '0;
      pick_done     <= 1'b0;
      pick_valid    <= 1'b0;
    end else begin
      pick_done <= 1'b0;

      if (start) begin
        state        <= SCAN_MAX;
        mic          <= '0;
        pending      <= 1'b0;
        issue_count  <= '0;
        sample_index <= '0;
      end else if (cap_valid) begin
        pending <= 1'b1;
      end

      if (sample_valid) begin
        sample_index <= sample_index + 8'd1;
      end

      case (state)
        SCAN_MAX: begin
          if (issuing) begin
            issue_count <= issue_count + 9'd1;
          end
          if (sweep_end) begin
            state         <= FRACTION;
            fraction_step <= '0;
          end
        end

        FRACTION: begin
          fraction_step <= fraction_step + 4'd1;
          if (fraction_step == 4'd7) begin
            state        <= SCAN_PEAK;
            issue_count  <= '0;
            sample_index <= '0;
            found        <= 1'b0;
          end
        end

        SCAN_PEAK: begin
          if (issuing) begin
            issue_count <= issue_count + 9'd1;
          end
          if (peak_load) begin
            found <= 1'b1;
          end
          if (sweep_end) begin
            state     <= INTERPOLATE;
            int_step  <= INT_SIDES;
            pick_done <= (mic == 3'd5);
          end
        end

        INTERPOLATE: begin
          int_step <= int_step + 4'd1;
          if (int_step == INT_RESULT) begin
            if (mic == 3'd5) begin
              state      <= HOLD;
              pick_valid <= 1'b1;
            end else begin
              state        <= SCAN_MAX;
              mic          <= mic + 3'd1;
              issue_count  <= '0;
              sample_index <= '0;
            end
          end
        end

        HOLD: begin
          if (pick_ready) begin
            pick_valid <= 1'b0;
            if (!start) begin
              state <= IDLE;
            end
          end
        end

        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Gated datapath
  // ==========================================================================

  // Sweep start and the waiting capture
  logic start_load;
  logic start_clk;

  assign start_load = start | cap_valid;

  upt_clock_gate u_gate_start (
    .clk         (clk),
    .enable      (start_load | in_reset),
    .test_enable (test_enable),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_lag   <= '0;
      stop        <= '0;
      pending_lag <= '0;
      pick_lag    <= '0;
    end else if (start) begin
      pick_lag  <= start_lag;
      stop      <= cfg_stop;
      first_lag <= start_lag[7:0] + cfg_stop - 8'd255;
    end else if (cap_valid) begin
      pending_lag <= cap_lag;
    end
  end

  // Maximum and limit
  logic threshold_load;
  logic threshold_clk;

  assign threshold_load = start | maximum_raise | next_mic | limit_start | limit_step;

  upt_clock_gate u_gate_threshold (
    .clk         (clk),
    .enable      (threshold_load | in_reset),
    .test_enable (test_enable),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      maximum <= '0;
      limit   <= '0;
    end else begin
      if (start) begin
        maximum <= '0;
      end
      if (maximum_raise) begin
        maximum <= sample;
      end
      if (next_mic) begin
        maximum <= '0;
      end
      if (limit_start) begin
        limit <= {16'd0, cfg_fraction};
      end
      if (limit_step) begin
        limit <= {partial, limit[7:1]};
      end
    end
  end

  // Peak and its neighbours
  logic peak_clk;

  upt_clock_gate u_gate_peak (
    .clk         (clk),
    .enable      (peak_load | in_reset),
    .test_enable (test_enable),
    .gated_clk   (peak_clk)
  );

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_index <= '0;
      left       <= '0;
      centre     <= '0;
      right      <= '0;
    end else if (peak_load) begin
      peak_index <= sample_index - 8'd1;
      left       <= oldest;
      centre     <= older;
      right      <= sample;
    end
  end

  // Interpolation steps
  logic interpolate_clk;

  upt_clock_gate u_gate_interpolation (
    .clk         (clk),
    .enable      (interpolate_load | in_reset),
    .test_enable (test_enable),
    .gated_clk   (interpolate_clk)
  );

  always_ff @(posedge interpolate_clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_left  <= '0;
      rise_right <= '0;
      curvature  <= '0;
      slope      <= '0;
      slope_abs  <= '0;
      negative   <= 1'b0;
      remainder  <= '0;
      divisor    <= '0;
      quotient   <= '0;
    end else if (interpolate_load) begin
      case (int_step)
        INT_SIDES: begin
          rise_left  <= {1'b0, centre} - {1'b0, left};
          rise_right <= {1'b0, centre} - {1'b0, right};
        end
        INT_SUM: begin
          curvature <= rise_left + rise_right;
          slope     <= $signed({1'b0, rise_left}) - $signed({1'b0, rise_right});
        end
        INT_ABS: begin
          negative  <= slope[17];
          slope_abs <= slope[17] ? 17'(-slope) : 17'(slope);
        end
        INT_OPERANDS: begin
          remainder <= {1'b0, slope_abs, 4'd0} + {5'd0, curvature};
          divisor   <= {1'b0, curvature, 4'd0};
          quotient  <= '0;
        end
        default: begin
          divisor  <= divisor >> 1;
          quotient <= {quotient[2:0], ~trial[22]};
          if (!trial[22]) begin
            remainder <= trial[21:0];
          end
        end
      endcase
    end
  end

  // Arrivals
  logic result_clk;

  upt_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (result_load | in_reset),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_arrival <= '0;
      pick_found   <= '0;
    end else if (result_step) begin
      // Constant selects per microphone. Yosys writes a variable select
      // at 16*mic back as a negative offset, which Verilator drops.
      for (int m = 0; m < 6; m++) begin
        if (mic == 3'(m)) begin
          pick_arrival[16*m +: 16] <= found ? arrival : 16'd0;
          pick_found[m]            <= found;
        end
      end
    end
  end

endmodule
