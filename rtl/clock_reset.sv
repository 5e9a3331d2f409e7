module clock_reset (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic rst_ctl_n,
  input  logic clk_mem,
  input  logic rst_mem_n,
  input  logic clk_vout,
  input  logic rst_vout_n,
  input  logic test_mode,
  output logic clk_ctl,
  output logic rst_core_sync_n,
  output logic rst_core_edge_n,
  output logic rst_mem_sync_n,
  output logic rst_vout_sync_n,
  output logic ctl_reset_n,
  output logic ctl_port_reset_n,
  output logic ctl_released,
  output logic core_in_reset
);

  logic [3:0] ctl_stage;
  logic       ctl_reset_run;
  logic       ctl_run;
  logic       ctl_sequence_n;
  logic       ctl_port_sequence_n;

  // domain resets
  mvc_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  mvc_reset_sync u_mem_reset (
    .clk       (clk_mem),
    .rst_in_n  (rst_mem_n),
    .test_mode (test_mode),
    .rst_out_n (rst_mem_sync_n)
  );

  mvc_reset_sync u_vout_reset (
    .clk       (clk_vout),
    .rst_in_n  (rst_vout_n),
    .test_mode (test_mode),
    .rst_out_n (rst_vout_sync_n)
  );

  // The registers that clk_ctl logic reads take this copy of the core reset
  // synchronously, so they never change between clock edges. It is a data
  // path and stays in place in test mode.
  mvc_sync u_core_edge_sync (
    .clk      (clk_core),
    .rst_n    (1'b1),
    .async_in (rst_core_n),
    .sync_out (rst_core_edge_n)
  );

  assign core_in_reset = ~rst_core_edge_n;

  // clk_ctl reset sequence. Its output also goes to clk_vout, which takes
  // its fall as the register reset (video_output).
  mvc_sync u_ctl_sync (
    .clk      (clk_core),
    .rst_n    (1'b1),
    .async_in (rst_ctl_n),
    .sync_out (ctl_released)
  );

  // The clk_ctl registers take ctl_reset_n and ctl_port_reset_n on their
  // asynchronous reset pins. Both are made of clk_core flops, so they fall
  // at a clk_core edge two cycles after rst_ctl_n, whatever the start state,
  // and the registers take their reset values without a clk_ctl edge. The
  // divider runs on through the reset once the core is out of reset, so the
  // registers also see clk_ctl edges with the reset applied, from any start
  // state. It is held low in the first cycle of the release, so that clk_ctl
  // restarts with a known phase; the reset stays applied for the first
  // clk_ctl edge after that and lifts before the second, at a clk_core edge
  // between the two.
  always_ff @(posedge clk_core) begin
    ctl_stage <= {ctl_stage[2:0], ctl_released};
  end

  assign ctl_reset_run = ~ctl_released & ~ctl_stage[3] & rst_core_edge_n;
  assign ctl_run = (ctl_released & ctl_stage[0]) | ctl_stage[3] | ctl_reset_run;
  assign ctl_sequence_n = ctl_released & ctl_stage[2];

  // The host handshake flops leave reset one clk_ctl cycle earlier, so that
  // their ready outputs are high at the first clk_ctl edge without reset.
  assign ctl_port_sequence_n = ctl_released & ctl_stage[0];

  mvc_clock_divider u_ctl_divider (
    .clk       (clk_core),
    .run       (ctl_run),
    .test_mode (test_mode),
    .clk_div   (clk_ctl)
  );

  // scan drives the clk_ctl register resets from the port
  sg13g2_mux2_2 u_ctl_reset_bypass (
    .A0 (ctl_sequence_n),
    .A1 (rst_ctl_n),
    .S  (test_mode),
    .X  (ctl_reset_n)
  );

  sg13g2_mux2_2 u_ctl_port_reset_bypass (
    .A0 (ctl_port_sequence_n),
    .A1 (rst_ctl_n),
    .S  (test_mode),
    .X  (ctl_port_reset_n)
  );

endmodule
