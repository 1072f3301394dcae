// ============================================================================
// upt_tdm_rx.sv : two TDM4 deserializers with frame alignment
// ============================================================================

module upt_tdm_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tdm_fsync,
  input  logic [1:0]  tdm_sdata,
  output logic        frame_start,
  output logic        frame_valid,
  output logic [95:0] frame,
  output logic        align_lost,
  output logic        aligned
);

  // ==========================================================================
  // Frame layout
  // ==========================================================================

  localparam logic [6:0] FIRST_BIT = 7'd0;
  localparam logic [6:0] LAST_BIT  = 7'd79;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic       fsync_in;
  logic       fsync_last;
  logic [1:0] sdata_in;

  // Both frame sync registers reset high. A frame sync that is already high
  // at reset release is then not taken as an edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fsync_in   <= 1'b1;
      fsync_last <= 1'b1;
    end else begin
      fsync_in   <= tdm_fsync;
      fsync_last <= fsync_in;
    end
  end

  always_ff @(posedge clk) begin
    sdata_in <= tdm_sdata;
  end

  // ==========================================================================
  // Alignment
  // ==========================================================================

  logic [6:0] next_bit;
  logic       fsync_edge;
  logic       expected;
  logic       mismatch;
  logic       in_frame;
  logic [6:0] bit_index;

  assign fsync_edge = fsync_in & ~fsync_last;
  assign expected   = aligned & (next_bit == FIRST_BIT);
  assign mismatch   = aligned & (fsync_edge != expected);

  // An unexpected edge is taken at once as the first bit of a new frame.
  assign in_frame  = fsync_edge | (aligned & ~mismatch);
  assign bit_index = fsync_edge ? FIRST_BIT : next_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned  <= 1'b0;
      next_bit <= FIRST_BIT;
    end else begin
      aligned  <= in_frame;
      next_bit <= bit_index + 7'd1;
    end
  end

  // ==========================================================================
  // Sample shift registers
  // ==========================================================================

  // Bits 31:16 of slots 0 to 2 are shifted in, so after bit 79 each line
  // holds slot 0 in 47:32, slot 1 in 31:16 and slot 2 in 15:0.
  logic        sample_bit;
  logic [47:0] line0;
  logic [47:0] line1;

  assign sample_bit = in_frame & ~bit_index[4] & (bit_index[6:5] != 2'd3);

  always_ff @(posedge clk) begin
    if (sample_bit) begin
      line0 <= {line0[46:0], sdata_in[0]};
      line1 <= {line1[46:0], sdata_in[1]};
    end
  end

  assign frame = {line1[15:0], line1[31:16], line1[47:32],
                  line0[15:0], line0[31:16], line0[47:32]};

  // ==========================================================================
  // Frame strobes
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      frame_valid <= 1'b0;
      align_lost  <= 1'b0;
    end else begin
      frame_start <= in_frame & (bit_index == FIRST_BIT);
      frame_valid <= in_frame & (bit_index == LAST_BIT);
      align_lost  <= mismatch;
    end
  end

endmodule
