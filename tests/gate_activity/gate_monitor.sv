// ============================================================================
// gate_monitor.sv : clock gate edge counter, bound to every gate
// ============================================================================

module gate_monitor (
  input logic clk,
  input logic gated_clk
);

  longint unsigned total_edges = 0;
  longint unsigned open_edges = 0;
  string           monitor_path;
  string           gate_path;

  always @(posedge clk) begin
    total_edges++;
  end

  always @(posedge gated_clk) begin
    open_edges++;
  end

  // Gate path, the monitor's own name taken off the end
  initial begin
    monitor_path = $sformatf("%m");
    gate_path = monitor_path;
    for (int index = monitor_path.len() - 1; index > 0; index--) begin
      if (monitor_path[index] == ".") begin
        gate_path = monitor_path.substr(0, index - 1);
        break;
      end
    end
  end

  final begin
    $display("gate_activity %s %0d %0d", gate_path, open_edges, total_edges);
  end

endmodule

bind upt_clock_gate gate_monitor u_gate_monitor (
  .clk       (clk),
  .gated_clk (gated_clk)
);
