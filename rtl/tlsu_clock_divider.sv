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
  // Kit cells by name, so that the register clock can be defined on u_clock_mux/Y.
  // In shift mode the mux passes clk, and every chain runs on one clock.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_test_mode_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_clock_mux (
    .A1 (clk),
    .A2 (test_mode),
    .B1 (divider_q),
    .B2 (test_mode_n),
    .Y  (clk_reg)
  );

endmodule
