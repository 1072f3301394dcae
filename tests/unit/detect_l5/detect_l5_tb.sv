// ============================================================================
// detect_l5_tb.sv : detector bench with five lanes per block
// ============================================================================

module detect_l5_tb;

  detect_tb #(
    .LANES (5),
    .CASES ("tests/cases/lanes5/")
  ) u_bench ();

endmodule
