// ============================================================================
// upt_regs.sv : registers, template port, counters and interrupt
// ============================================================================

module upt_regs #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // Request from upt_apb_slave
  input  logic         req_n,
  input  logic [11:0]  req_addr,
  input  logic [31:0]  req_wdata,
  input  logic         req_write,
  output logic         ack,
  output logic [31:0]  ack_rdata,
  output logic         ack_error,
  output logic         core_in_reset,
  output logic         irq_level,

  // Template port 0
  output logic         tmpl_en0,
  output logic         tmpl_we0,
  output logic [3:0]   tmpl_wmask0,
  output logic [7:0]   tmpl_addr0,
  output logic [31:0]  tmpl_wdata0,
  input  logic [31:0]  tmpl_rdata0,

  // Report FIFO
  input  logic [95:0]  rep_head,
  input  logic [4:0]   rep_count,
  input  logic         rep_overflow,
  output logic         rep_pop,

  // Status
  input  logic         stream_live,
  input  logic         stream_restart,
  input  logic         bank_busy,
  input  logic         block_done,
  input  logic         overrun,
  input  logic         primed,
  input  logic         armed,
  input  logic         capturing,
  input  logic         solver_busy,
  input  logic         tracking,
  input  logic         track_drop,

  // Control and configuration
  output logic         bank_enable,
  output logic         det_enable,
  output logic         track_enable,
  output logic         track_reset,
  output logic [5:0]   cfg_mag_shift,
  output logic [3:0]   cfg_nf_shift,
  output logic [15:0]  cfg_thresh,
  output logic [15:0]  cfg_prime,
  output logic [7:0]   cfg_stop,
  output logic [15:0]  cfg_holdoff,
  output logic [7:0]   cfg_fraction,
  output logic [191:0] cfg_mic_pos,
  output logic [15:0]  cfg_sound,
  output logic [15:0]  cfg_start_x,
  output logic [15:0]  cfg_start_y,
  output logic [15:0]  cfg_start_z,
  output logic [15:0]  cfg_zmin,
  output logic [3:0]   cfg_max_iter,
  output logic [31:0]  cfg_det_floor,
  output logic [7:0]   cfg_alpha,
  output logic [7:0]   cfg_beta,
  output logic [15:0]  cfg_lost
);

  // ==========================================================================
  // Reset values
  // ==========================================================================

  localparam logic [31:0] ID_VALUE        = 32'h5550_5431;
  localparam logic [31:0] CTRL_RESET      = 32'h0000_0004;
  localparam logic [31:0] DET_SCALE_RESET = 32'h2000_0916;
  localparam logic [31:0] DET_PRIME_RESET = 32'h0000_0400;
  localparam logic [31:0] DET_STOP_RESET  = 32'h02BC_00F0;
  localparam logic [31:0] PICK_FRAC_RESET = 32'h0000_009A;
  localparam logic [31:0] SOUND_RESET     = 32'h0000_1C95;
  localparam logic [31:0] START_XY_RESET  = 32'h0640_0A00;
  localparam logic [31:0] START_Z_RESET   = 32'h0010_0140;
  localparam logic [31:0] SOLVE_CFG_RESET = 32'h0000_0008;
  localparam logic [31:0] DET_FLOOR_RESET = 32'h0000_8000;
  localparam logic [31:0] TRACK_CFG_RESET = 32'h0C80_6080;

  localparam logic [191:0] MIC_POS_RESET = {
    32'h0C80_1400,
    32'h0C80_0A00,
    32'h0C80_0000,
    32'h0000_1400,
    32'h0000_0A00,
    32'h0000_0000
  };

  // ==========================================================================
  // Word addresses
  // ==========================================================================

  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CAPS        = 10'h001;
  localparam logic [9:0] ADDR_CTRL        = 10'h002;
  localparam logic [9:0] ADDR_STATUS      = 10'h003;
  localparam logic [9:0] ADDR_IRQ_STATUS  = 10'h004;
  localparam logic [9:0] ADDR_IRQ_ENABLE  = 10'h005;
  localparam logic [9:0] ADDR_PERF_SNAP   = 10'h006;
  localparam logic [9:0] ADDR_BUSY_SNAP   = 10'h007;
  localparam logic [9:0] ADDR_BLOCKS_SNAP = 10'h008;
  localparam logic [9:0] ADDR_DET_SCALE   = 10'h010;
  localparam logic [9:0] ADDR_DET_PRIME   = 10'h011;
  localparam logic [9:0] ADDR_DET_STOP    = 10'h012;
  localparam logic [9:0] ADDR_PICK_FRAC   = 10'h013;
  localparam logic [9:0] ADDR_MIC_POS0    = 10'h020;
  localparam logic [9:0] ADDR_MIC_POS1    = 10'h021;
  localparam logic [9:0] ADDR_MIC_POS2    = 10'h022;
  localparam logic [9:0] ADDR_MIC_POS3    = 10'h023;
  localparam logic [9:0] ADDR_MIC_POS4    = 10'h024;
  localparam logic [9:0] ADDR_MIC_POS5    = 10'h025;
  localparam logic [9:0] ADDR_SOUND       = 10'h026;
  localparam logic [9:0] ADDR_START_XY    = 10'h027;
  localparam logic [9:0] ADDR_START_Z     = 10'h028;
  localparam logic [9:0] ADDR_SOLVE_CFG   = 10'h029;
  localparam logic [9:0] ADDR_DET_FLOOR   = 10'h02A;
  localparam logic [9:0] ADDR_TRACK_CFG   = 10'h02B;
  localparam logic [9:0] ADDR_REPORT0     = 10'h030;
  localparam logic [9:0] ADDR_REPORT1     = 10'h031;
  localparam logic [9:0] ADDR_REPORT2     = 10'h032;
  localparam logic [9:0] ADDR_REPORT_POP  = 10'h033;

  localparam logic [31:0] CAPS_VALUE = {12'd0, 4'd8, 8'd255, 4'd6, 4'(LANES)};

  // ==========================================================================
  // Request detection
  // ==========================================================================

  // The request copy resets to asserted (req_n 0), and so does its last
  // value, so a request left asserted across a core reset shows no edge and
  // is never executed.
  logic req_n_seen;
  logic req_seen;
  logic req_last;
  logic request_edge;

  upt_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_n),
    .q     (req_n_seen)
  );

  assign req_seen = ~req_n_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_last      <= 1'b1;
      core_in_reset <= 1'b1;
    end else begin
      req_last      <= req_seen;
      core_in_reset <= 1'b0;
    end
  end

  assign request_edge = req_seen & ~req_last;

  // ==========================================================================
  // Request capture
  // ==========================================================================

  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_write;
  logic        request_clk;

  upt_clock_gate u_gate_request (
    .clk         (clk),
    .enable      (request_edge),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (request_edge) begin
      access_addr  <= req_addr[11:2];
      access_wdata <= req_wdata;
      access_write <= req_write;
    end
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  // Request edge: access_addr, access_wdata and access_write load.
  // Decode step, one core cycle later: the access is decoded from access_addr
  // into one-hot register selects, a write strobe and an error, all
  // registered. Gather step, one more cycle later: a write is performed, and
  // a read gathers its data into one registered part for each group of
  // sources, next to the group. Answer step, one more cycle later: the parts
  // are combined and a register access is answered. Decode, gathering and
  // answer then each have a whole core cycle and cross the core at most
  // once (Specification, section 7.2).
  logic       decode_step;
  logic       gather_step;
  logic       answer_step;
  logic [2:0] template_wait;
  logic       template_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_step <= 1'b0;
    end else begin
      decode_step <= request_edge;
    end
  end

  // ==========================================================================
  // Address decode and read data
  // ==========================================================================

  logic [4:0]  irq_status;
  logic [4:0]  irq_enable;
  logic [31:0] busy_snap;
  logic [31:0] blocks_snap;
  logic [31:0] mic_pos [6];
  logic [31:0] read_value;
  logic        mapped;
  logic        writable;
  logic        template_access;
  logic        access_error;
  logic        template_read;
  logic        template_write;
  logic        write_strobe;

  // Register selects, one bit a word address of section 5.5
  localparam int S_ID          = 0;
  localparam int S_CAPS        = 1;
  localparam int S_CTRL        = 2;
  localparam int S_STATUS      = 3;
  localparam int S_IRQ_STATUS  = 4;
  localparam int S_IRQ_ENABLE  = 5;
  localparam int S_PERF_SNAP   = 6;
  localparam int S_BUSY_SNAP   = 7;
  localparam int S_BLOCKS_SNAP = 8;
  localparam int S_DET_SCALE   = 9;
  localparam int S_DET_PRIME   = 10;
  localparam int S_DET_STOP    = 11;
  localparam int S_PICK_FRAC   = 12;
  localparam int S_MIC_POS0    = 13;   // to S_MIC_POS0 + 5
  localparam int S_SOUND       = 19;
  localparam int S_START_XY    = 20;
  localparam int S_START_Z     = 21;
  localparam int S_SOLVE_CFG   = 22;
  localparam int S_DET_FLOOR   = 23;
  localparam int S_TRACK_CFG   = 24;
  localparam int S_REPORT0     = 25;
  localparam int S_REPORT1     = 26;
  localparam int S_REPORT2     = 27;
  localparam int S_REPORT_POP  = 28;
  localparam int SELECTS       = 29;

  logic [SELECTS-1:0] select_hit;
  logic [SELECTS-1:0] select;

  always_comb begin
    select_hit = '0;
    mapped     = 1'b1;
    writable   = 1'b1;

    case (access_addr)
      ADDR_ID: begin
        select_hit[S_ID] = 1'b1;
        writable         = 1'b0;
      end
      ADDR_CAPS: begin
        select_hit[S_CAPS] = 1'b1;
        writable           = 1'b0;
      end
      ADDR_CTRL:        select_hit[S_CTRL]       = 1'b1;
      ADDR_STATUS: begin
        select_hit[S_STATUS] = 1'b1;
        writable             = 1'b0;
      end
      ADDR_IRQ_STATUS:  select_hit[S_IRQ_STATUS] = 1'b1;
      ADDR_IRQ_ENABLE:  select_hit[S_IRQ_ENABLE] = 1'b1;
      ADDR_PERF_SNAP:   select_hit[S_PERF_SNAP]  = 1'b1;
      ADDR_BUSY_SNAP: begin
        select_hit[S_BUSY_SNAP] = 1'b1;
        writable                = 1'b0;
      end
      ADDR_BLOCKS_SNAP: begin
        select_hit[S_BLOCKS_SNAP] = 1'b1;
        writable                  = 1'b0;
      end
      ADDR_DET_SCALE:   select_hit[S_DET_SCALE]    = 1'b1;
      ADDR_DET_PRIME:   select_hit[S_DET_PRIME]    = 1'b1;
      ADDR_DET_STOP:    select_hit[S_DET_STOP]     = 1'b1;
      ADDR_PICK_FRAC:   select_hit[S_PICK_FRAC]    = 1'b1;
      ADDR_MIC_POS0:    select_hit[S_MIC_POS0]     = 1'b1;
      ADDR_MIC_POS1:    select_hit[S_MIC_POS0 + 1] = 1'b1;
      ADDR_MIC_POS2:    select_hit[S_MIC_POS0 + 2] = 1'b1;
      ADDR_MIC_POS3:    select_hit[S_MIC_POS0 + 3] = 1'b1;
      ADDR_MIC_POS4:    select_hit[S_MIC_POS0 + 4] = 1'b1;
      ADDR_MIC_POS5:    select_hit[S_MIC_POS0 + 5] = 1'b1;
      ADDR_SOUND:       select_hit[S_SOUND]        = 1'b1;
      ADDR_START_XY:    select_hit[S_START_XY]     = 1'b1;
      ADDR_START_Z:     select_hit[S_START_Z]      = 1'b1;
      ADDR_SOLVE_CFG:   select_hit[S_SOLVE_CFG]    = 1'b1;
      ADDR_DET_FLOOR:   select_hit[S_DET_FLOOR]    = 1'b1;
      ADDR_TRACK_CFG:   select_hit[S_TRACK_CFG]    = 1'b1;
      ADDR_REPORT0: begin
        select_hit[S_REPORT0] = 1'b1;
        writable              = 1'b0;
      end
      ADDR_REPORT1: begin
        select_hit[S_REPORT1] = 1'b1;
        writable              = 1'b0;
      end
      ADDR_REPORT2: begin
        select_hit[S_REPORT2] = 1'b1;
        writable              = 1'b0;
      end
      ADDR_REPORT_POP:  select_hit[S_REPORT_POP]   = 1'b1;
      default: begin
        mapped = template_access;
      end
    endcase
  end

  assign template_access = (access_addr[9:8] == 2'b01);
  assign access_error    = ~mapped
                         | (access_write & ~writable)
                         | (template_access & bank_enable);
  assign template_read   = template_access & ~access_error & ~access_write;
  assign template_write  = template_access & ~access_error & access_write;

  // Decode step: the selects and the error load once an access, through a
  // gate that opens at the decode step only. The answer step and the write
  // strobe are reset, so a core reset in the middle of an access ends it
  // with no write and no answer.
  logic access_error_q;
  logic decode_clk;

  upt_clock_gate u_gate_decode (
    .clk         (clk),
    .enable      (decode_step),
    .test_enable (test_enable),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    if (decode_step) begin
      select         <= select_hit;
      access_error_q <= access_error;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_step  <= 1'b0;
      answer_step  <= 1'b0;
      write_strobe <= 1'b0;
    end else begin
      gather_step  <= decode_step & ~template_read & ~template_write;
      answer_step  <= gather_step;
      write_strobe <= decode_step & access_write & ~access_error & ~template_access;
    end
  end

  // Gather step: one part for each group of sources, through the selects
  logic [31:0] part_status;
  logic [31:0] part_detect;
  logic [31:0] part_solve;
  logic [31:0] part_report;
  logic [31:0] gather_status;
  logic [31:0] gather_detect;
  logic [31:0] gather_solve;
  logic [31:0] gather_report;
  logic        gather_clk;

  always_comb begin
    gather_status = ({32{select[S_ID]}}          & ID_VALUE)
                  | ({32{select[S_CAPS]}}        & CAPS_VALUE)
                  | ({32{select[S_CTRL]}}        & {29'd0, track_enable, det_enable, bank_enable})
                  | ({32{select[S_STATUS]}}      & {19'd0, rep_count, 2'd0, tracking, solver_busy,
                                                    capturing, armed, primed, stream_live})
                  | ({32{select[S_IRQ_STATUS]}}  & {27'd0, irq_status})
                  | ({32{select[S_IRQ_ENABLE]}}  & {27'd0, irq_enable})
                  | ({32{select[S_BUSY_SNAP]}}   & busy_snap)
                  | ({32{select[S_BLOCKS_SNAP]}} & blocks_snap);
    gather_detect = ({32{select[S_DET_SCALE]}}   & {cfg_thresh, 4'd0, cfg_nf_shift, 2'd0, cfg_mag_shift})
                  | ({32{select[S_DET_PRIME]}}   & {16'd0, cfg_prime})
                  | ({32{select[S_DET_STOP]}}    & {cfg_holdoff, 8'd0, cfg_stop})
                  | ({32{select[S_PICK_FRAC]}}   & {24'd0, cfg_fraction})
                  | ({32{select[S_DET_FLOOR]}}   & cfg_det_floor);
    gather_solve  = ({32{select[S_SOUND]}}       & {16'd0, cfg_sound})
                  | ({32{select[S_START_XY]}}    & {cfg_start_y, cfg_start_x})
                  | ({32{select[S_START_Z]}}     & {cfg_zmin, cfg_start_z})
                  | ({32{select[S_SOLVE_CFG]}}   & {28'd0, cfg_max_iter})
                  | ({32{select[S_TRACK_CFG]}}   & {cfg_lost, cfg_beta, cfg_alpha});
    for (int m = 0; m < 6; m++) begin
      gather_solve = gather_solve | ({32{select[S_MIC_POS0 + m]}} & mic_pos[m]);
    end
    gather_report = ({32{select[S_REPORT0]}}     & rep_head[31:0])
                  | ({32{select[S_REPORT1]}}     & rep_head[63:32])
                  | ({32{select[S_REPORT2]}}     & rep_head[95:64]);
  end

  upt_clock_gate u_gate_gather (
    .clk         (clk),
    .enable      (gather_step),
    .test_enable (test_enable),
    .gated_clk   (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    if (gather_step) begin
      part_status <= gather_status;
      part_detect <= gather_detect;
      part_solve  <= gather_solve;
      part_report <= gather_report;
    end
  end

  // Answer step: the parts combined
  assign read_value = part_status | part_detect | part_solve | part_report;

  // ==========================================================================
  // Template port
  // ==========================================================================

  // Port 0 read data is valid two cycles after the request, and the request
  // itself is registered, so a template read answers three cycles after decode.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tmpl_en0         <= 1'b0;
      template_wait    <= 3'd0;
      template_written <= 1'b0;
    end else begin
      tmpl_en0         <= decode_step & template_access & ~access_error;
      template_wait    <= {template_wait[1:0], decode_step & template_read};
      template_written <= decode_step & template_write;
    end
  end

  assign tmpl_we0    = access_write;
  assign tmpl_wmask0 = 4'b1111;
  assign tmpl_addr0  = access_addr[7:0];
  assign tmpl_wdata0 = access_wdata;

  // ==========================================================================
  // Acknowledge
  // ==========================================================================

  logic answer_now;

  // A template write is answered at the edge that hands it to the macro, so
  // a core reset can never leave a normally completed write unwritten.
  assign answer_now = answer_step
                    | template_wait[2]
                    | template_written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (answer_now) begin
      ack <= 1'b1;
    end else if (!req_seen) begin
      ack <= 1'b0;
    end
  end

  logic answer_clk;

  upt_clock_gate u_gate_answer (
    .clk         (clk),
    .enable      (answer_now),
    .test_enable (test_enable),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (answer_now) begin
      ack_rdata <= template_wait[2] ? tmpl_rdata0 : (access_write ? 32'd0 : read_value);
      ack_error <= answer_step & access_error_q;
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable  <= CTRL_RESET[0];
      det_enable   <= CTRL_RESET[1];
      track_enable <= CTRL_RESET[2];
      track_reset  <= 1'b0;
      rep_pop      <= 1'b0;
    end else begin
      track_reset <= 1'b0;
      rep_pop     <= 1'b0;

      if (write_strobe && select[S_CTRL]) begin
        bank_enable  <= access_wdata[0];
        det_enable   <= access_wdata[1];
        track_enable <= access_wdata[2];
        track_reset  <= access_wdata[3];
      end

      if (write_strobe && select[S_REPORT_POP]) begin
        rep_pop <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Interrupts
  // ==========================================================================

  logic [4:1] irq_sticky;
  logic [4:1] irq_event;
  logic [4:1] irq_clear;

  assign irq_event  = {track_drop, stream_restart, overrun, rep_overflow};
  assign irq_clear  = (write_strobe && select[S_IRQ_STATUS]) ? access_wdata[4:1] : 4'd0;
  assign irq_status = {irq_sticky, (rep_count != 5'd0)};

  // A new event wins over a clear in the same cycle, so none is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_sticky <= 4'd0;
      irq_enable <= 5'd0;
      irq_level  <= 1'b0;
    end else begin
      irq_sticky <= (irq_sticky & ~irq_clear) | irq_event;
      irq_level  <= |(irq_status & irq_enable);

      if (write_strobe && select[S_IRQ_ENABLE]) begin
        irq_enable <= access_wdata[4:0];
      end
    end
  end

  // ==========================================================================
  // Performance counters
  // ==========================================================================

  logic [31:0] busy_count;
  logic [31:0] blocks_count;
  logic        busy_clk;
  logic        blocks_clk;
  logic        config_clk;
  logic        busy_load;
  logic        blocks_load;
  logic        config_load;

  // Gates of registers with reset values stay open while the core is in
  // reset. Silicon resets them without a clock, but simulation applies an
  // asynchronous reset only on its edge, which a reset held from time zero
  // never has.
  assign busy_load   = bank_busy | core_in_reset;
  assign blocks_load = block_done | core_in_reset;
  assign config_load = write_strobe | core_in_reset;

  upt_clock_gate u_gate_busy (
    .clk         (clk),
    .enable      (busy_load),
    .test_enable (test_enable),
    .gated_clk   (busy_clk)
  );

  upt_clock_gate u_gate_blocks (
    .clk         (clk),
    .enable      (blocks_load),
    .test_enable (test_enable),
    .gated_clk   (blocks_clk)
  );

  always_ff @(posedge busy_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_count <= 32'd0;
    end else if (bank_busy) begin
      busy_count <= busy_count + 32'd1;
    end
  end

  always_ff @(posedge blocks_clk or negedge rst_n) begin
    if (!rst_n) begin
      blocks_count <= 32'd0;
    end else if (block_done) begin
      blocks_count <= blocks_count + 32'd1;
    end
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_snap   <= 32'd0;
      blocks_snap <= 32'd0;
    end else if (write_strobe && select[S_PERF_SNAP]) begin
      busy_snap   <= busy_count;
      blocks_snap <= blocks_count;
    end
  end

  // ==========================================================================
  // Configuration
  // ==========================================================================

  // Snapshots, configuration and microphone positions load only on a write
  upt_clock_gate u_gate_config (
    .clk         (clk),
    .enable      (config_load),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_mag_shift <= DET_SCALE_RESET[5:0];
      cfg_nf_shift  <= DET_SCALE_RESET[11:8];
      cfg_thresh    <= DET_SCALE_RESET[31:16];
      cfg_prime     <= DET_PRIME_RESET[15:0];
      cfg_stop      <= DET_STOP_RESET[7:0];
      cfg_holdoff   <= DET_STOP_RESET[31:16];
      cfg_fraction  <= PICK_FRAC_RESET[7:0];
      cfg_sound     <= SOUND_RESET[15:0];
      cfg_start_x   <= START_XY_RESET[15:0];
      cfg_start_y   <= START_XY_RESET[31:16];
      cfg_start_z   <= START_Z_RESET[15:0];
      cfg_zmin      <= START_Z_RESET[31:16];
      cfg_max_iter  <= SOLVE_CFG_RESET[3:0];
      cfg_det_floor <= DET_FLOOR_RESET;
      cfg_alpha     <= TRACK_CFG_RESET[7:0];
      cfg_beta      <= TRACK_CFG_RESET[15:8];
      cfg_lost      <= TRACK_CFG_RESET[31:16];
    end else if (write_strobe) begin
      if (select[S_DET_SCALE]) begin
        cfg_mag_shift <= access_wdata[5:0];
        cfg_nf_shift  <= access_wdata[11:8];
        cfg_thresh    <= access_wdata[31:16];
      end
      if (select[S_DET_PRIME]) begin
        cfg_prime <= access_wdata[15:0];
      end
      if (select[S_DET_STOP]) begin
        cfg_stop    <= access_wdata[7:0];
        cfg_holdoff <= access_wdata[31:16];
      end
      if (select[S_PICK_FRAC]) begin
        cfg_fraction <= access_wdata[7:0];
      end
      if (select[S_SOUND]) begin
        cfg_sound <= access_wdata[15:0];
      end
      if (select[S_START_XY]) begin
        cfg_start_x <= access_wdata[15:0];
        cfg_start_y <= access_wdata[31:16];
      end
      if (select[S_START_Z]) begin
        cfg_start_z <= access_wdata[15:0];
        cfg_zmin    <= access_wdata[31:16];
      end
      if (select[S_SOLVE_CFG]) begin
        cfg_max_iter <= access_wdata[3:0];
      end
      if (select[S_DET_FLOOR]) begin
        cfg_det_floor <= access_wdata;
      end
      if (select[S_TRACK_CFG]) begin
        cfg_alpha <= access_wdata[7:0];
        cfg_beta  <= access_wdata[15:8];
        cfg_lost  <= access_wdata[31:16];
      end
    end
  end

  // Microphone positions
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < 6; m++) begin
        mic_pos[m] <= MIC_POS_RESET[32*m +: 32];
      end
    end else if (write_strobe) begin
      for (int m = 0; m < 6; m++) begin
        if (select[S_MIC_POS0 + m]) begin
          mic_pos[m] <= access_wdata;
        end
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 6; m++) begin
      cfg_mic_pos[32*m +: 32] = mic_pos[m];
    end
  end

endmodule
