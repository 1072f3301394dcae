// ============================================================================
// upt_detector.sv : magnitude, noise floor, trigger and ring capture
// ============================================================================

module upt_detector #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic                  res_valid,
  input  logic [2:0]            res_mic,
  input  logic [15:0]           res_lag,
  input  logic [40*LANES-1:0]   res_i,
  input  logic [40*LANES-1:0]   res_q,

  input  logic                  restart,
  input  logic                  det_enable,
  input  logic [5:0]            cfg_mag_shift,
  input  logic [3:0]            cfg_nf_shift,
  input  logic [15:0]           cfg_thresh,
  input  logic [15:0]           cfg_prime,
  input  logic [7:0]            cfg_stop,
  input  logic [15:0]           cfg_holdoff,

  output logic [1:0]            win_en0,
  output logic                  win_we0,
  output logic [8:0]            win_addr0,
  output logic [3:0]            win_wmask0,
  output logic [31:0]           win_wdata0,
  input  logic [63:0]           win_rdata0,

  output logic                  cap_valid,
  output logic [15:0]           cap_lag,
  input  logic                  pick_done,

  output logic                  primed,
  output logic                  armed,
  output logic                  capturing
);

  localparam int MICS      = 6;
  localparam int NF_MIN    = 16;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int RING      = 256;
  localparam int STAGE     = 64;

  // Steps of one lag. Steps 2 to 25 are the twelve CORDIC iterations, each a
  // shift step (even) and a rotate step (odd).
  localparam int         CORDIC_STEPS  = 12;
  localparam logic [4:0] STEP_LOAD     = 5'd0;
  localparam logic [4:0] STEP_ABS      = 5'd1;
  localparam logic [4:0] STEP_CORDIC   = 5'd2;
  localparam logic [4:0] STEP_SCALE    = 5'(2 + 2 * CORDIC_STEPS);
  localparam logic [4:0] STEP_SATURATE = STEP_SCALE + 5'd1;
  localparam logic [4:0] STEP_DECIDE   = STEP_SCALE + 5'd2;
  localparam logic [4:0] STEP_FLOOR    = STEP_SCALE + 5'd3;
  localparam logic [4:0] STEP_UPDATE   = STEP_SCALE + 5'd4;

  // ==========================================================================
  // Block and step sequence
  // ==========================================================================

  logic                 busy;
  logic [4:0]           step;
  logic [LANE_BITS-1:0] lane;
  logic [2:0]           mic;
  logic [15:0]          lag;
  logic                 last_lane;
  logic [MICS-1:0]      stage_ready;
  logic                 copying;
  logic                 copy_finish;
  logic                 copy_needed;

  assign last_lane   = (lane == LANE_BITS'(LANES - 1));
  assign copy_needed = |(stage_ready & (MICS'(1) << res_mic));

  // A block whose microphone holds staged lags waits for their copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= STEP_LOAD;
      lane <= '0;
      mic  <= '0;
      lag  <= '0;
    end else if (restart) begin
      busy <= 1'b0;
      step <= STEP_LOAD;
    end else if (res_valid) begin
      busy <= ~copy_needed;
      step <= STEP_LOAD;
      lane <= '0;
      mic  <= res_mic;
      lag  <= res_lag;
    end else if (copy_finish) begin
      busy <= 1'b1;
    end else if (busy) begin
      if (step == STEP_UPDATE) begin
        step <= STEP_LOAD;
        lane <= lane + 1'b1;
        lag  <= lag + 16'd1;
        busy <= ~last_lane;
      end else begin
        step <= step + 5'd1;
      end
    end
  end

  // ==========================================================================
  // Magnitude
  // ==========================================================================

  // The vector (|yI|, |yQ|) is rotated onto the x axis, so x ends as the
  // length times the CORDIC gain (about 1.6468).
  logic [41:0]        vector_x;
  logic signed [41:0] vector_y;
  logic [41:0]        part_x;
  logic signed [41:0] part_y;
  logic               cordic;
  logic [3:0]         iteration;
  logic [15:0]        mag;

  assign cordic    = (step >= STEP_CORDIC) & (step < STEP_SCALE);

  // Datapath registers load only while a block is worked
  logic datapath_clk;

  upt_clock_gate u_gate_datapath (
    .clk         (clk),
    .enable      (busy),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );
  assign iteration = 4'(step[4:1] - 4'd1);

  always_ff @(posedge datapath_clk) begin
    if (busy) begin
      if (step == STEP_LOAD) begin
        vector_x <= 42'(res_i[40*lane +: 40]);
        vector_y <= 42'(res_q[40*lane +: 40]);
      end

      if (step == STEP_ABS) begin
        vector_x <= {2'b00, vector_x[39] ? 40'(-vector_x[39:0]) : vector_x[39:0]};
        vector_y <= {2'b00, vector_y[39] ? 40'(-vector_y[39:0]) : vector_y[39:0]};
      end

      if (cordic & ~step[0]) begin
        part_x <= vector_x >> iteration;
        part_y <= vector_y >>> iteration;
      end

      if (cordic & step[0]) begin
        if (!vector_y[41]) begin
          vector_x <= vector_x + 42'(part_y);
          vector_y <= vector_y - $signed(part_x);
        end else begin
          vector_x <= vector_x - 42'(part_y);
          vector_y <= vector_y + $signed(part_x);
        end
      end

      if (step == STEP_SCALE) begin
        vector_x <= vector_x >> cfg_mag_shift;
      end

      if (step == STEP_SATURATE) begin
        mag <= (|vector_x[41:16]) ? 16'hFFFF : vector_x[15:0];
      end
    end
  end

  // ==========================================================================
  // Threshold
  // ==========================================================================

  // The product floor * THRESH is formed by shift and add over steps 1 to 16,
  // alongside the magnitude, because a block leaves at least 51 cycles per lag.
  logic [31:0]     noise_floor [MICS];
  logic [15:0]     prime_count [MICS];
  logic [MICS-1:0] mic_select;
  logic [31:0]     floor_now;
  logic [15:0]     count_now;
  logic [15:0]     floor_int;
  logic [15:0]     multiplicand;
  logic [31:0]     product;
  logic [16:0]     partial;
  logic            above;

  // Reads by one-hot select, so that a microphone number of 6 or 7 reads zero
  assign mic_select = MICS'(1) << mic;

  always_comb begin
    floor_now = '0;
    count_now = '0;
    for (int m = 0; m < MICS; m++) begin
      floor_now = floor_now | (mic_select[m] ? noise_floor[m] : 32'd0);
      count_now = count_now | (mic_select[m] ? prime_count[m] : 16'd0);
    end
  end

  assign floor_int = (floor_now[31:16] < 16'(NF_MIN)) ? 16'(NF_MIN) : floor_now[31:16];
  assign partial   = {1'b0, product[31:16]} + (product[0] ? {1'b0, multiplicand} : 17'd0);
  assign above     = {8'd0, mag} > product[31:8];

  always_ff @(posedge datapath_clk) begin
    if (busy) begin
      if (step == STEP_LOAD) begin
        multiplicand <= floor_int;
        product      <= {16'd0, cfg_thresh};
      end else if (step <= 5'd16) begin
        product <= {partial, product[15:1]};
      end
    end
  end

  // ==========================================================================
  // Stop and hold-off comparisons
  // ==========================================================================

  logic [15:0] trigger_lag;
  logic [15:0] stop_lag;
  logic [15:0] stop_next;
  logic [15:0] since_stop;
  logic [15:0] since_trigger;
  logic        past_stop;
  logic        reached_stop;
  logic        in_stage;
  logic        holdoff_over;

  always_ff @(posedge datapath_clk) begin
    if (busy) begin
      if (step == STEP_LOAD) begin
        stop_next <= lag + {8'd0, cfg_stop};
      end
      if (step == STEP_ABS) begin
        since_stop    <= lag - stop_lag;
        since_trigger <= lag - trigger_lag;
      end
      if (step == STEP_CORDIC) begin
        past_stop    <= ~since_stop[15] & (|since_stop);
        reached_stop <= ~since_stop[15];
        in_stage     <= ~since_stop[15] & (since_stop <= 16'(STAGE));
        holdoff_over <= ~since_trigger[15] & ({1'b0, since_trigger} >= {1'b0, cfg_holdoff});
      end
    end
  end

  // ==========================================================================
  // Written lags
  // ==========================================================================

  // Each microphone's lags stored since the restart end in a run of
  // run_length consecutive lags (at most 256 counted) up to run_last. Staged
  // lags count, because they are copied into the ring before the next
  // capture can trigger.
  logic [15:0] run_last   [MICS];
  logic [8:0]  run_length [MICS];
  logic [15:0] last_now;
  logic [8:0]  length_now;
  logic [8:0]  length_next;
  logic [15:0] next_lag;
  logic        contiguous_now;
  logic        contiguous;
  logic        whole;
  logic [16:0] reach      [MICS];
  logic [15:0] ahead      [MICS];
  logic [MICS-1:0] covered;

  always_comb begin
    last_now   = '0;
    length_now = '0;
    for (int m = 0; m < MICS; m++) begin
      last_now   = last_now | (mic_select[m] ? run_last[m] : 16'd0);
      length_now = length_now | (mic_select[m] ? run_length[m] : 9'd0);
    end
  end

  assign next_lag       = last_now + 16'd1;
  assign length_next    = (length_now == 9'(RING)) ? 9'(RING) : length_now + 9'd1;
  assign contiguous_now = (length_now != 9'd0) & (lag == next_lag);

  // A trigger at this lag needs every ring to hold lags s-255 to s by the
  // stop lag: no microphone may have stored a lag after s, and each run must
  // reach back to s-255. This microphone's run is taken with this lag in it.
  always_comb begin
    for (int m = 0; m < MICS; m++) begin
      if (mic_select[m]) begin
        ahead[m] = stop_next - lag;
        reach[m] = {8'd0, contiguous_now ? length_next : 9'd1} + {1'b0, ahead[m]};
      end else begin
        ahead[m] = stop_next - run_last[m];
        reach[m] = {8'd0, run_length[m]} + {1'b0, ahead[m]};
      end
      covered[m] = ~ahead[m][15] & (reach[m] >= 17'(RING)) & ((run_length[m] != 9'd0) | mic_select[m]);
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (busy & (step == STEP_ABS)) begin
      contiguous <= contiguous_now;
      whole      <= &covered;
    end
  end

  // ==========================================================================
  // Trigger and capture
  // ==========================================================================

  logic [MICS-1:0] primed_mics;
  logic [MICS-1:0] done_mics;
  logic            holdoff_pending;
  logic            complete;
  logic            pending_now;
  logic            arm_now;
  logic            trigger;
  logic            write;
  logic            stage_write;
  logic            stored;
  logic            decide;
  logic            gap;
  logic            release_rings;

  assign decide      = busy & (step == STEP_DECIDE);
  assign pending_now = holdoff_pending & ~holdoff_over;
  assign arm_now     = (&primed_mics) & det_enable & ~capturing & ~pending_now & ~(|stage_ready);
  assign trigger     = arm_now & above & whole;
  assign write       = ~capturing | ~past_stop;
  assign stage_write = capturing & past_stop & in_stage;
  assign stored      = write | stage_write;

  // A lag that is not the next of its microphone's run, before that
  // microphone reaches s, leaves a stale slot in the window
  assign gap           = decide & capturing & ~complete & ~(|(done_mics & mic_select)) & ~(stored & contiguous);
  assign release_rings = ~restart & ((pick_done & complete) | gap);

  assign primed  = &primed_mics;
  assign armed   = primed & det_enable & ~capturing & ~holdoff_pending & ~(|stage_ready);
  assign cap_lag = trigger_lag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing       <= 1'b0;
      complete        <= 1'b0;
      done_mics       <= '0;
      holdoff_pending <= 1'b0;
      trigger_lag     <= '0;
      stop_lag        <= '0;
      cap_valid       <= 1'b0;
    end else if (restart) begin
      // A restart abandons only a capture that is not complete. The picker
      // does not see the restart and may still be reading a complete one.
      capturing       <= complete & ~pick_done;
      complete        <= complete & ~pick_done;
      done_mics       <= '0;
      holdoff_pending <= 1'b0;
      cap_valid       <= 1'b0;
    end else begin
      cap_valid <= 1'b0;

      if (decide) begin
        if (holdoff_over) begin
          holdoff_pending <= 1'b0;
        end

        if (trigger) begin
          capturing       <= 1'b1;
          complete        <= 1'b0;
          holdoff_pending <= 1'b1;
          trigger_lag     <= lag;
          stop_lag        <= stop_next;
          done_mics       <= (cfg_stop == 8'd0) ? mic_select : '0;
        end else if (capturing & ~complete & reached_stop) begin
          done_mics <= done_mics | mic_select;
          if ((done_mics | mic_select) == {MICS{1'b1}}) begin
            complete  <= 1'b1;
            cap_valid <= 1'b1;
          end
        end
      end

      if (release_rings) begin
        capturing <= 1'b0;
        complete  <= 1'b0;
        done_mics <= '0;
        cap_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Run and staging registers
  // ==========================================================================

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

  // Lags after s, up to s+64, go to the staging rows while a capture holds
  // the rings. They are copied into the ring before the microphone's next
  // block once the capture has ended.
  logic [6:0] stage_last [MICS];
  logic [6:0] stage_now;
  logic       track_update;
  logic       track_clk;

  always_comb begin
    stage_now = '0;
    for (int m = 0; m < MICS; m++) begin
      stage_now = stage_now | (mic_select[m] ? stage_last[m] : 7'd0);
    end
  end

  assign track_update = decide | restart | copy_finish | release_rings;

  upt_clock_gate u_gate_track (
    .clk         (clk),
    .enable      (track_update | in_reset),
    .test_enable (test_enable),
    .gated_clk   (track_clk)
  );

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < MICS; m++) begin
        run_last[m]   <= '0;
        run_length[m] <= '0;
        stage_last[m] <= '0;
      end
      stage_ready <= '0;
    end else if (restart) begin
      for (int m = 0; m < MICS; m++) begin
        run_length[m] <= '0;
        stage_last[m] <= '0;
      end
      stage_ready <= '0;
    end else begin
      for (int m = 0; m < MICS; m++) begin
        if (decide & mic_select[m]) begin
          run_last[m]   <= lag;
          run_length[m] <= ~stored ? 9'd0 : contiguous ? length_next : 9'd1;
          if (stage_write) begin
            stage_last[m] <= since_stop[6:0];
          end
        end
        if (copy_finish & mic_select[m]) begin
          stage_last[m]  <= '0;
          stage_ready[m] <= 1'b0;
        end
        if (release_rings) begin
          stage_ready[m] <= (decide & stage_write & mic_select[m]) ? 1'b1 : (stage_last[m] != 7'd0);
        end
      end
    end
  end

  // ==========================================================================
  // Staged lag copy
  // ==========================================================================

  // Port 0 reads a staged word at every other cycle. Its data is captured
  // beside the macro two edges later, so the ring write follows three cycles
  // after the read and never meets the next read.
  logic [7:0] copy_first;
  logic [7:0] copy_last;
  logic [6:0] read_pair;
  logic       reads_done;
  logic       read_slot;
  logic [2:0] pipe_valid;
  logic [6:0] pipe_pair [3];
  logic       read_issue;
  logic       write_issue;
  logic [1:0] write_halves;

  assign read_issue  = copying & ~reads_done & ~read_slot;
  assign write_issue = copying & pipe_valid[2];
  assign copy_finish = write_issue & (pipe_pair[2] == copy_last[7:1]) & ~restart & ~res_valid;

  always_comb begin
    write_halves[0] = (pipe_pair[2] != copy_first[7:1]) | ~copy_first[0];
    write_halves[1] = (pipe_pair[2] != copy_last[7:1]) | copy_last[0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copying    <= 1'b0;
      reads_done <= 1'b0;
      read_slot  <= 1'b0;
      pipe_valid <= '0;
    end else if (restart) begin
      copying    <= 1'b0;
      pipe_valid <= '0;
    end else if (res_valid) begin
      copying    <= copy_needed;
      reads_done <= 1'b0;
      read_slot  <= 1'b0;
      pipe_valid <= '0;
    end else if (copying) begin
      read_slot  <= ~read_slot;
      pipe_valid <= {pipe_valid[1:0], read_issue};
      if (read_issue & (read_pair == copy_last[7:1])) begin
        reads_done <= 1'b1;
      end
      if (copy_finish) begin
        copying <= 1'b0;
      end
    end
  end

  logic [6:0] stage_arriving;
  logic [7:0] first_arriving;

  always_comb begin
    stage_arriving = '0;
    for (int m = 0; m < MICS; m++) begin
      stage_arriving = stage_arriving | ((res_mic == 3'(m)) ? stage_last[m] : 7'd0);
    end
  end

  assign first_arriving = stop_lag[7:0] + 8'd1;

  always_ff @(posedge clk) begin
    if (res_valid) begin
      copy_first <= first_arriving;
      copy_last  <= stop_lag[7:0] + {1'b0, stage_arriving};
      read_pair  <= first_arriving[7:1];
    end else if (read_issue) begin
      read_pair <= read_pair + 7'd1;
    end
    pipe_pair[0] <= read_pair;
    pipe_pair[1] <= pipe_pair[0];
    pipe_pair[2] <= pipe_pair[1];
  end

  // ==========================================================================
  // Ring write
  // ==========================================================================

  logic [1:0] ring_row;

  always_comb begin
    case (mic)
      3'd1, 3'd4: ring_row = 2'd1;
      3'd2, 3'd5: ring_row = 2'd2;
      default:    ring_row = 2'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_en0    <= '0;
      win_we0    <= 1'b1;
      win_addr0  <= '0;
      win_wmask0 <= '0;
      win_wdata0 <= '0;
    end else begin
      win_en0 <= '0;
      win_we0 <= 1'b1;
      if (decide & stored & ~restart) begin
        win_en0    <= (mic >= 3'd3) ? 2'b10 : 2'b01;
        win_addr0  <= write ? {ring_row, lag[7:1]} : {2'b11, ring_row, lag[5:1]};
        win_wmask0 <= lag[0] ? 4'b1100 : 4'b0011;
        win_wdata0 <= {mag, mag};
      end else if (read_issue & ~restart & ~res_valid) begin
        win_en0   <= (mic >= 3'd3) ? 2'b10 : 2'b01;
        win_we0   <= 1'b0;
        win_addr0 <= {2'b11, ring_row, read_pair[4:0]};
      end else if (write_issue & ~restart & ~res_valid) begin
        win_en0    <= (mic >= 3'd3) ? 2'b10 : 2'b01;
        win_addr0  <= {ring_row, pipe_pair[2]};
        win_wmask0 <= {{2{write_halves[1]}}, {2{write_halves[0]}}};
        win_wdata0 <= (mic >= 3'd3) ? win_rdata0[63:32] : win_rdata0[31:0];
      end
    end
  end

  // ==========================================================================
  // Noise floor and priming
  // ==========================================================================

  logic               below;
  logic signed [32:0] difference;
  logic signed [32:0] step_size;
  logic [15:0]        count_next;

  always_ff @(posedge datapath_clk) begin
    if (decide) begin
      below      <= ~above;
      difference <= $signed({1'b0, mag, 16'd0}) - $signed({1'b0, floor_now});
    end
    if (busy & (step == STEP_FLOOR)) begin
      step_size  <= difference >>> cfg_nf_shift;
      count_next <= count_now + 16'd1;
    end
  end

  logic floor_update;
  logic floor_clk;

  assign floor_update = restart | (busy & (step == STEP_UPDATE) & below);

  upt_clock_gate u_gate_floor (
    .clk         (clk),
    .enable      (floor_update | in_reset),
    .test_enable (test_enable),
    .gated_clk   (floor_clk)
  );

  always_ff @(posedge floor_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < MICS; m++) begin
        noise_floor[m] <= '0;
        prime_count[m] <= '0;
      end
      primed_mics <= '0;
    end else if (restart) begin
      for (int m = 0; m < MICS; m++) begin
        noise_floor[m] <= '0;
        prime_count[m] <= '0;
      end
      primed_mics <= '0;
    end else if (busy & (step == STEP_UPDATE) & below) begin
      for (int m = 0; m < MICS; m++) begin
        if (mic_select[m]) begin
          noise_floor[m] <= 32'($signed({1'b0, floor_now}) + step_size);
          if (!primed_mics[m]) begin
            prime_count[m] <= count_next;
            primed_mics[m] <= (count_next >= cfg_prime);
          end
        end
      end
    end
  end

endmodule
