module mvc_clock_divider (
  input  logic clk,
  input  logic run,
  input  logic test_mode,
  output logic clk_div
);

  logic phase;

  // no reset, so no reset can cut a pulse short; with run low the
  // phase settles low within one cycle from any start, X included
  always_ff @(posedge clk) begin
    phase <= run & ~phase;
  end

  // the generated clock is defined on this cell's output
  sg13g2_mux2_2 u_clock_mux (
    .A0 (phase),
    .A1 (clk),
    .S  (test_mode),
    .X  (clk_div)
  );

endmodule
