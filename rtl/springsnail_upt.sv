// ============================================================================
// springsnail_upt.sv : ultrasonic pen tracker top level
// ============================================================================

module springsnail_upt #(
  parameter int LANES = 5
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        tdm_bclk,
  input  logic        tdm_rst_n,
  input  logic        tdm_fsync,
  input  logic [1:0]  tdm_sdata,

  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Signals
  // ==========================================================================

  logic                core_rst_sync_n;
  logic                tdm_rst_sync_n;
  logic                apb_rst_sync_n;

  logic                tdm_frame_start;
  logic                tdm_frame_valid;
  logic [95:0]         tdm_frame;
  logic                tdm_align_lost;
  logic                tdm_aligned;

  logic                fifo_rd_valid;
  logic [95:0]         fifo_rd_frame;
  logic                fifo_rd_take;
  logic                stream_live;
  logic                stream_restart;

  logic                hist_en0;
  logic [7:0]          hist_addr0;
  logic [3:0]          hist_wmask0;
  logic [191:0]        hist_wdata0;
  logic [5:0]          hist_en1;
  logic [191:0]        hist_rdata1;
  logic [15:0]         write_lag;
  logic                core_restart;

  logic                tap_en1;
  logic [2:0]          tap_mic;
  logic [7:0]          tap_addr1;
  logic                tap_half;
  logic                tmpl_en1;
  logic [7:0]          tmpl_addr1;
  logic [31:0]         tmpl_rdata1;
  logic                tap_first;
  logic                tap_last;
  logic [2:0]          blk_mic;
  logic [15:0]         blk_lag;
  logic                bank_busy;
  logic                block_done;
  logic                overrun;

  logic                res_valid;
  logic [2:0]          res_mic;
  logic [15:0]         res_lag;
  logic [40*LANES-1:0] res_i;
  logic [40*LANES-1:0] res_q;

  logic [1:0]          win_en0;
  logic                win_we0;
  logic [8:0]          win_addr0;
  logic [3:0]          win_wmask0;
  logic [31:0]         win_wdata0;
  logic [63:0]         win_rdata0;
  logic [1:0]          win_en1;
  logic [8:0]          win_addr1;
  logic [63:0]         win_rdata1;
  logic                cap_valid;
  logic [15:0]         cap_lag;
  logic                pick_done;
  logic                primed;
  logic                armed;
  logic                capturing;

  logic                pick_valid;
  logic                pick_ready;
  logic [95:0]         pick_arrival;
  logic [5:0]          pick_found;
  logic [15:0]         pick_lag;

  logic                rep_valid;
  logic [15:0]         rep_x;
  logic [15:0]         rep_y;
  logic [15:0]         rep_z;
  logic [15:0]         rep_quality;
  logic [15:0]         rep_status;
  logic [15:0]         rep_lag;
  logic                solver_busy;
  logic                tracking;
  logic                track_drop;

  logic                rep_pop;
  logic [95:0]         rep_head;
  logic [4:0]          rep_count;
  logic                rep_overflow;

  logic                tmpl_en0;
  logic                tmpl_we0;
  logic [3:0]          tmpl_wmask0;
  logic [7:0]          tmpl_addr0;
  logic [31:0]         tmpl_wdata0;
  logic [31:0]         tmpl_rdata0;

  logic                req_n;
  logic [11:0]         req_addr;
  logic [31:0]         req_wdata;
  logic                req_write;
  logic                ack;
  logic [31:0]         ack_rdata;
  logic                ack_error;
  logic                core_in_reset;
  logic                irq_level;

  logic                bank_enable;
  logic                det_enable;
  logic                track_enable;
  logic                track_reset;
  logic [5:0]          cfg_mag_shift;
  logic [3:0]          cfg_nf_shift;
  logic [15:0]         cfg_thresh;
  logic [15:0]         cfg_prime;
  logic [7:0]          cfg_stop;
  logic [15:0]         cfg_holdoff;
  logic [7:0]          cfg_fraction;
  logic [191:0]        cfg_mic_pos;
  logic [15:0]         cfg_sound;
  logic [15:0]         cfg_start_x;
  logic [15:0]         cfg_start_y;
  logic [15:0]         cfg_start_z;
  logic [15:0]         cfg_zmin;
  logic [3:0]          cfg_max_iter;
  logic [31:0]         cfg_det_floor;
  logic [7:0]          cfg_alpha;
  logic [7:0]          cfg_beta;
  logic [15:0]         cfg_lost;

  // ==========================================================================
  // Resets
  // ==========================================================================

  upt_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  upt_reset_sync u_tdm_reset_sync (
    .clk       (tdm_bclk),
    .rst_n_in  (tdm_rst_n),
    .test_mode (test_mode),
    .rst_n_out (tdm_rst_sync_n)
  );

  upt_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_sync_n)
  );

  // ==========================================================================
  // TDM receiver and sample FIFO
  // ==========================================================================

  upt_tdm_rx u_tdm_rx (
    .clk         (tdm_bclk),
    .rst_n       (tdm_rst_sync_n),
    .tdm_fsync   (tdm_fsync),
    .tdm_sdata   (tdm_sdata),
    .frame_start (tdm_frame_start),
    .frame_valid (tdm_frame_valid),
    .frame       (tdm_frame),
    .align_lost  (tdm_align_lost),
    .aligned     (tdm_aligned)
  );

  upt_sample_fifo u_sample_fifo (
    .tdm_clk     (tdm_bclk),
    .tdm_rst_n   (tdm_rst_sync_n),
    .wr_start    (tdm_frame_start),
    .wr_valid    (tdm_frame_valid),
    .wr_frame    (tdm_frame),
    .align_lost  (tdm_align_lost),
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .rd_valid    (fifo_rd_valid),
    .rd_frame    (fifo_rd_frame),
    .rd_take     (fifo_rd_take),
    .stream_live (stream_live),
    .restart     (stream_restart)
  );

  // ==========================================================================
  // History
  // ==========================================================================

  upt_history u_history (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .rd_valid       (fifo_rd_valid),
    .rd_frame       (fifo_rd_frame),
    .rd_take        (fifo_rd_take),
    .stream_restart (stream_restart),
    .bank_enable    (bank_enable),
    .hist_en0       (hist_en0),
    .hist_addr0     (hist_addr0),
    .hist_wmask0    (hist_wmask0),
    .hist_wdata0    (hist_wdata0),
    .tap_en1        (tap_en1),
    .tap_addr1      (tap_addr1),
    .write_lag      (write_lag),
    .restart        (core_restart)
  );

  // Port-1 enable of each history macro
  assign hist_en1[0] = tap_en1 & (tap_mic == 3'd0);
  assign hist_en1[1] = tap_en1 & (tap_mic == 3'd1);
  assign hist_en1[2] = tap_en1 & (tap_mic == 3'd2);
  assign hist_en1[3] = tap_en1 & (tap_mic == 3'd3);
  assign hist_en1[4] = tap_en1 & (tap_mic == 3'd4);
  assign hist_en1[5] = tap_en1 & (tap_mic == 3'd5);

  upt_sram_256x32 u_hist0 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .en0         (hist_en0),
    .we0         (1'b1),
    .wmask0      (hist_wmask0),
    .addr0       (hist_addr0),
    .wdata0      (hist_wdata0[31:0]),
    .rdata0      (),
    .en1         (hist_en1[0]),
    .addr1       (tap_addr1),
    .rdata1      (hist_rdata1[31:0])
  );

  upt_sram_256x32 u_hist1 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .en0         (hist_en0),
    .we0         (1'b1),
    .wmask0      (hist_wmask0),
    .addr0       (hist_addr0),
    .wdata0      (hist_wdata0[63:32]),
    .rdata0      (),
    .en1         (hist_en1[1]),
    .addr1       (tap_addr1),
    .rdata1      (hist_rdata1[63:32])
  );

  upt_sram_256x32 u_hist2 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .en0         (hist_en0),
    .we0         (1'b1),
    .wmask0      (hist_wmask0),
    .addr0       (hist_addr0),
    .wdata0      (hist_wdata0[95:64]),
    .rdata0      (),
    .en1         (hist_en1[2]),
    .addr1       (tap_addr1),
    .rdata1      (hist_rdata1[95:64])
  );

  upt_sram_256x32 u_hist3 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .en0         (hist_en0),
    .we0         (1'b1),
    .wmask0      (hist_wmask0),
    .addr0       (hist_addr0),
    .wdata0      (hist_wdata0[127:96]),
    .rdata0      (),
    .en1         (hist_en1[3]),
    .addr1       (tap_addr1),
    .rdata1      (hist_rdata1[127:96])
  );

  upt_sram_256x32 u_hist4 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .en0         (hist_en0),
    .we0         (1'b1),
    .wmask0      (hist_wmask0),
    .addr0       (hist_addr0),
    .wdata0      (hist_wdata0[159:128]),
    .rdata0      (),
    .en1         (hist_en1[4]),
    .addr1       (tap_addr1),
    .rdata1      (hist_rdata1[159:128])
  );

  upt_sram_256x32 u_hist5 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .en0         (hist_en0),
    .we0         (1'b1),
    .wmask0      (hist_wmask0),
    .addr0       (hist_addr0),
    .wdata0      (hist_wdata0[191:160]),
    .rdata0      (),
    .en1         (hist_en1[5]),
    .addr1       (tap_addr1),
    .rdata1      (hist_rdata1[191:160])
  );

  // ==========================================================================
  // Template
  // ==========================================================================

  upt_sram_256x32 u_tmpl (
    .clk         (core_clk),
    .test_enable (scan_en),
    .en0         (tmpl_en0),
    .we0         (tmpl_we0),
    .wmask0      (tmpl_wmask0),
    .addr0       (tmpl_addr0),
    .wdata0      (tmpl_wdata0),
    .rdata0      (tmpl_rdata0),
    .en1         (tmpl_en1),
    .addr1       (tmpl_addr1),
    .rdata1      (tmpl_rdata1)
  );

  // ==========================================================================
  // Correlation bank
  // ==========================================================================

  upt_corr_sched #(
    .LANES (LANES)
  ) u_corr_sched (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .bank_enable (bank_enable),
    .restart     (core_restart),
    .write_lag   (write_lag),
    .tap_en1     (tap_en1),
    .tap_mic     (tap_mic),
    .tap_addr1   (tap_addr1),
    .tap_half    (tap_half),
    .tmpl_en1    (tmpl_en1),
    .tmpl_addr1  (tmpl_addr1),
    .tap_first   (tap_first),
    .tap_last    (tap_last),
    .blk_mic     (blk_mic),
    .blk_lag     (blk_lag),
    .bank_busy   (bank_busy),
    .block_done  (block_done),
    .overrun     (overrun)
  );

  upt_corr_bank #(
    .LANES (LANES)
  ) u_corr_bank (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .test_enable (scan_en),
    .hist_rdata1 (hist_rdata1),
    .tmpl_rdata1 (tmpl_rdata1),
    .tap_en1     (tap_en1),
    .tap_mic     (tap_mic),
    .tap_half    (tap_half),
    .tap_first   (tap_first),
    .tap_last    (tap_last),
    .blk_mic     (blk_mic),
    .blk_lag     (blk_lag),
    .res_valid   (res_valid),
    .res_mic     (res_mic),
    .res_lag     (res_lag),
    .res_i       (res_i),
    .res_q       (res_q)
  );

  // ==========================================================================
  // Detector and windows
  // ==========================================================================

  upt_detector #(
    .LANES (LANES)
  ) u_detector (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_enable   (scan_en),
    .res_valid     (res_valid),
    .res_mic       (res_mic),
    .res_lag       (res_lag),
    .res_i         (res_i),
    .res_q         (res_q),
    .restart       (core_restart),
    .det_enable    (det_enable),
    .cfg_mag_shift (cfg_mag_shift),
    .cfg_nf_shift  (cfg_nf_shift),
    .cfg_thresh    (cfg_thresh),
    .cfg_prime     (cfg_prime),
    .cfg_stop      (cfg_stop),
    .cfg_holdoff   (cfg_holdoff),
    .win_en0       (win_en0),
    .win_we0       (win_we0),
    .win_addr0     (win_addr0),
    .win_wmask0    (win_wmask0),
    .win_wdata0    (win_wdata0),
    .win_rdata0    (win_rdata0),
    .cap_valid     (cap_valid),
    .cap_lag       (cap_lag),
    .pick_done     (pick_done),
    .primed        (primed),
    .armed         (armed),
    .capturing     (capturing)
  );

  upt_sram_512x32 u_win0 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .en0         (win_en0[0]),
    .we0         (win_we0),
    .wmask0      (win_wmask0),
    .addr0       (win_addr0),
    .wdata0      (win_wdata0),
    .rdata0      (win_rdata0[31:0]),
    .en1         (win_en1[0]),
    .addr1       (win_addr1),
    .rdata1      (win_rdata1[31:0])
  );

  upt_sram_512x32 u_win1 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .en0         (win_en0[1]),
    .we0         (win_we0),
    .wmask0      (win_wmask0),
    .addr0       (win_addr0),
    .wdata0      (win_wdata0),
    .rdata0      (win_rdata0[63:32]),
    .en1         (win_en1[1]),
    .addr1       (win_addr1),
    .rdata1      (win_rdata1[63:32])
  );

  // ==========================================================================
  // Picker and solver
  // ==========================================================================

  upt_picker u_picker (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .test_enable  (scan_en),
    .cap_valid    (cap_valid),
    .cap_lag      (cap_lag),
    .cfg_stop     (cfg_stop),
    .cfg_fraction (cfg_fraction),
    .win_en1      (win_en1),
    .win_addr1    (win_addr1),
    .win_rdata1   (win_rdata1),
    .pick_done    (pick_done),
    .pick_valid   (pick_valid),
    .pick_ready   (pick_ready),
    .pick_arrival (pick_arrival),
    .pick_found   (pick_found),
    .pick_lag     (pick_lag)
  );

  upt_solver u_solver (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_enable   (scan_en),
    .pick_valid    (pick_valid),
    .pick_arrival  (pick_arrival),
    .pick_found    (pick_found),
    .pick_lag      (pick_lag),
    .pick_ready    (pick_ready),
    .cfg_mic_pos   (cfg_mic_pos),
    .cfg_sound     (cfg_sound),
    .cfg_start_x   (cfg_start_x),
    .cfg_start_y   (cfg_start_y),
    .cfg_start_z   (cfg_start_z),
    .cfg_zmin      (cfg_zmin),
    .cfg_max_iter  (cfg_max_iter),
    .cfg_det_floor (cfg_det_floor),
    .cfg_alpha     (cfg_alpha),
    .cfg_beta      (cfg_beta),
    .cfg_lost      (cfg_lost),
    .track_enable  (track_enable),
    .track_reset   (track_reset),
    .rep_valid     (rep_valid),
    .rep_x         (rep_x),
    .rep_y         (rep_y),
    .rep_z         (rep_z),
    .rep_quality   (rep_quality),
    .rep_status    (rep_status),
    .rep_lag       (rep_lag),
    .busy          (solver_busy),
    .tracking      (tracking),
    .track_drop    (track_drop)
  );

  upt_report_fifo u_report_fifo (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .test_enable (scan_en),
    .push      (rep_valid),
    .push_data ({rep_lag, rep_status, rep_quality, rep_z, rep_y, rep_x}),
    .pop       (rep_pop),
    .head      (rep_head),
    .count     (rep_count),
    .overflow  (rep_overflow)
  );

  // ==========================================================================
  // Registers and APB
  // ==========================================================================

  upt_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .test_enable    (scan_en),
    .req_n          (req_n),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_write      (req_write),
    .ack            (ack),
    .ack_rdata      (ack_rdata),
    .ack_error      (ack_error),
    .core_in_reset  (core_in_reset),
    .irq_level      (irq_level),
    .tmpl_en0       (tmpl_en0),
    .tmpl_we0       (tmpl_we0),
    .tmpl_wmask0    (tmpl_wmask0),
    .tmpl_addr0     (tmpl_addr0),
    .tmpl_wdata0    (tmpl_wdata0),
    .tmpl_rdata0    (tmpl_rdata0),
    .rep_head       (rep_head),
    .rep_count      (rep_count),
    .rep_overflow   (rep_overflow),
    .rep_pop        (rep_pop),
    .stream_live    (stream_live),
    .stream_restart (stream_restart),
    .bank_busy      (bank_busy),
    .block_done     (block_done),
    .overrun        (overrun),
    .primed         (primed),
    .armed          (armed),
    .capturing      (capturing),
    .solver_busy    (solver_busy),
    .tracking       (tracking),
    .track_drop     (track_drop),
    .bank_enable    (bank_enable),
    .det_enable     (det_enable),
    .track_enable   (track_enable),
    .track_reset    (track_reset),
    .cfg_mag_shift  (cfg_mag_shift),
    .cfg_nf_shift   (cfg_nf_shift),
    .cfg_thresh     (cfg_thresh),
    .cfg_prime      (cfg_prime),
    .cfg_stop       (cfg_stop),
    .cfg_holdoff    (cfg_holdoff),
    .cfg_fraction   (cfg_fraction),
    .cfg_mic_pos    (cfg_mic_pos),
    .cfg_sound      (cfg_sound),
    .cfg_start_x    (cfg_start_x),
    .cfg_start_y    (cfg_start_y),
    .cfg_start_z    (cfg_start_z),
    .cfg_zmin       (cfg_zmin),
    .cfg_max_iter   (cfg_max_iter),
    .cfg_det_floor  (cfg_det_floor),
    .cfg_alpha      (cfg_alpha),
    .cfg_beta       (cfg_beta),
    .cfg_lost       (cfg_lost)
  );

  upt_apb_slave u_apb_slave (
    .pclk          (pclk),
    .presetn       (apb_rst_sync_n),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq),
    .req_n         (req_n),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_write     (req_write),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
    .ack_error     (ack_error),
    .core_in_reset (core_in_reset),
    .irq_level     (irq_level)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after placement, which also drives scan_out
  assign scan_out = 8'b0;

endmodule
