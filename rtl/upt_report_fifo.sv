// ============================================================================
// upt_report_fifo.sv : sixteen-entry report FIFO
// ============================================================================

module upt_report_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        push,
  input  logic [95:0] push_data,
  input  logic        pop,
  output logic [95:0] head,
  output logic [4:0]  count,
  output logic        overflow
);

  localparam logic [4:0] DEPTH = 5'd16;

  logic [95:0] entry [16];
  logic [3:0]  write_index;
  logic [3:0]  read_index;
  logic        full;
  logic        empty;
  logic        accept;
  logic        remove;

  assign full   = (count == DEPTH);
  assign empty  = (count == 5'd0);
  assign accept = push & ~full;
  assign remove = pop & ~empty;

  // ==========================================================================
  // Pointers and count
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 4'd0;
      read_index  <= 4'd0;
      count       <= 5'd0;
      overflow    <= 1'b0;
    end else begin
      if (accept) begin
        write_index <= write_index + 4'd1;
      end

      if (remove) begin
        read_index <= read_index + 4'd1;
      end

      if (accept && !remove) begin
        count <= count + 5'd1;
      end else if (remove && !accept) begin
        count <= count - 5'd1;
      end

      overflow <= push & full;
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================

  // Each entry is clocked only in the cycle that writes it
  logic [15:0] entry_write;
  logic [15:0] entry_clk;

  for (genvar index = 0; index < 16; index++) begin : g_entry
    assign entry_write[index] = accept & (write_index == 4'(index));

    upt_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (entry_write[index]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[index])
    );

    // A register of its own on each entry's clock, since one array written
    // on sixteen clocks reads as a memory
    logic [95:0] word;

    always_ff @(posedge entry_clk[index]) begin
      if (entry_write[index]) begin
        word <= push_data;
      end
    end

    assign entry[index] = word;
  end

  // Entries have no reset. The head is forced to zero while empty.
  assign head = empty ? 96'd0 : entry[read_index];

endmodule
