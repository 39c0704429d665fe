// Divide-by-two register clock with a scan bypass.
module tlsu_clock_divider (
  input  logic clk,
  input  logic divider_next,  // next divider value, cleared by the core reset outside
  input  logic test_mode,
  output logic divider_q,
  output logic clk_reg
);

  // DIVIDER
  always_ff @(posedge clk) begin
    divider_q <= divider_next;
  end

  // TEST MUX
  // The register clock is defined on this output, so in shift mode every chain runs on clk.
  assign clk_reg = test_mode ? clk : divider_q;

endmodule
