// ============================================================================
// upt_sample_fifo.sv : four-frame asynchronous FIFO with stream restart
// ============================================================================

module upt_sample_fifo (
  // tdm_bclk side
  input  logic        tdm_clk,
  input  logic        tdm_rst_n,
  input  logic        wr_start,
  input  logic        wr_valid,
  input  logic [95:0] wr_frame,
  input  logic        align_lost,

  // core_clk side
  input  logic        clk,
  input  logic        rst_n,
  output logic        rd_valid,
  output logic [95:0] rd_frame,
  input  logic        rd_take,
  output logic        stream_live,
  output logic        restart
);

  // ==========================================================================
  // Gray pointer arithmetic
  // ==========================================================================

  function automatic logic [2:0] gray_increment(input logic [2:0] gray);
    logic [2:0] binary;
    binary[2] = gray[2];
    binary[1] = gray[2] ^ gray[1];
    binary[0] = gray[2] ^ gray[1] ^ gray[0];
    binary    = binary + 3'd1;
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [1:0] gray_index(input logic [2:0] gray);
    return {gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  logic [2:0]  write_gray;
  logic [2:0]  read_gray;
  logic        rd_hold;
  logic        wr_live;
  logic        wr_clear;
  logic [95:0] entry [4];

  // ==========================================================================
  // TDM side: crossings in
  // ==========================================================================

  logic       hold_seen;
  logic [2:0] read_gray_seen;

  // The hold copy resets to 0. After its own reset the writer then acts only
  // on a hold that the core has raised since, whatever the reset length.
  upt_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_hold_sync (
    .clk   (tdm_clk),
    .rst_n (tdm_rst_n),
    .d     (rd_hold),
    .q     (hold_seen)
  );

  upt_sync #(
    .WIDTH       (3),
    .RESET_VALUE (1'b0)
  ) u_read_sync (
    .clk   (tdm_clk),
    .rst_n (tdm_rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  // ==========================================================================
  // TDM side: clear handshake
  // ==========================================================================

  // wr_live and wr_clear rise one bclk after the pointer is cleared. The core
  // can then never see them before the cleared pointer.
  logic pointer_zeroed;

  always_ff @(posedge tdm_clk or negedge tdm_rst_n) begin
    if (!tdm_rst_n) begin
      pointer_zeroed <= 1'b0;
      wr_live        <= 1'b0;
      wr_clear       <= 1'b0;
    end else begin
      pointer_zeroed <= hold_seen;

      if (align_lost) begin
        wr_live <= 1'b0;
      end else if (hold_seen && pointer_zeroed) begin
        wr_live <= 1'b1;
      end

      if (!hold_seen) begin
        wr_clear <= 1'b0;
      end else if (pointer_zeroed) begin
        wr_clear <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // TDM side: frame writes
  // ==========================================================================

  logic frame_enabled;
  logic full;
  logic write_now;

  always_ff @(posedge tdm_clk or negedge tdm_rst_n) begin
    if (!tdm_rst_n) begin
      frame_enabled <= 1'b0;
    end else if (align_lost || hold_seen) begin
      frame_enabled <= 1'b0;
    end else if (wr_start) begin
      frame_enabled <= wr_live & ~wr_clear;
    end
  end

  assign full      = (write_gray == {~read_gray_seen[2:1], read_gray_seen[0]});
  assign write_now = wr_valid & frame_enabled & ~full;

  // The write pointer has no reset. An asynchronous clear would change it
  // under a running reader, so only the handshake clears it.
  always_ff @(posedge tdm_clk) begin
    if (hold_seen) begin
      write_gray <= 3'd0;
    end else if (write_now) begin
      write_gray <= gray_increment(write_gray);
    end
  end

  always_ff @(posedge tdm_clk) begin
    if (write_now) begin
      entry[gray_index(write_gray)] <= wr_frame;
    end
  end

  // ==========================================================================
  // Core side: crossings in
  // ==========================================================================

  logic [2:0] write_gray_seen;
  logic       live_seen;
  logic       clear_seen;

  upt_sync #(
    .WIDTH       (3),
    .RESET_VALUE (1'b0)
  ) u_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  upt_sync #(
    .WIDTH       (2),
    .RESET_VALUE (1'b0)
  ) u_state_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({wr_clear, wr_live}),
    .q     ({clear_seen, live_seen})
  );

  // ==========================================================================
  // Core side: hold and restart
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_hold <= 1'b1;
      restart <= 1'b0;
    end else begin
      if (!live_seen) begin
        rd_hold <= 1'b1;
      end else if (clear_seen) begin
        rd_hold <= 1'b0;
      end

      restart <= rd_hold & live_seen & clear_seen;
    end
  end

  assign stream_live = ~rd_hold;

  // ==========================================================================
  // Core side: reads
  // ==========================================================================

  assign rd_valid = ~rd_hold & (read_gray != write_gray_seen);
  assign rd_frame = entry[gray_index(read_gray)];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_gray <= 3'd0;
    end else if (rd_hold || !live_seen) begin
      read_gray <= 3'd0;
    end else if (rd_take && rd_valid) begin
      read_gray <= gray_increment(read_gray);
    end
  end

endmodule
