`timescale 1ns/1ps

module clock_monitor
  import mvc_tb_pkg::*;
(
  input logic clk_ctl_out,
  input logic rst_ctl_n,
  input logic test_mode
);

  // After rst_ctl_n falls clk_ctl_out rises at most three more times, the
  // last within six clk_core cycles, and its high phase then ends within
  // the seventh. It restarts within four cycles of the release.
  localparam int RISE_CYCLES = 6;
  localparam int STOP_CYCLES = 7;
  localparam int RISES_IN_RESET = 3;
  localparam int START_CYCLES = 4;
  localparam realtime SLACK = 0.01;

  real core_period = 8.333;
  realtime last_rise, last_fall, asserted_at, released_at;
  int rises_since_release, rises_in_reset;
  bit in_reset, first_rise_due, judged;
  longint resets_seen;

  initial begin
    last_rise = -1.0;
    last_fall = -1.0;
    asserted_at = 0.0;
    released_at = 0.0;
    rises_since_release = 0;
    rises_in_reset = 0;
    in_reset = 1;
    first_rise_due = 0;
    resets_seen = 0;
    judged = 0;
  end

  always @(negedge rst_ctl_n) begin
    in_reset = 1;
    rises_in_reset = 0;
    asserted_at = $realtime;
    first_rise_due = 0;
    resets_seen++;
  end

  // Test mode bypasses the divider, so clk_ctl_out is clk_core and the
  // phase checks pause until it ends.
  always @(posedge rst_ctl_n) begin
    if (!test_mode && $realtime - asserted_at >= STOP_CYCLES * core_period && clk_ctl_out !== 1'b0)
      fail("clk_ctl_out not stopped low at the end of rst_ctl_n");
    in_reset = 0;
    judged = 1;
    released_at = $realtime;
    rises_since_release = 0;
    first_rise_due = 1;
    fork
      begin
        #(START_CYCLES * core_period + 0.5);
        if (!in_reset && rises_since_release == 0 && $realtime - released_at >= START_CYCLES * core_period)
          fail($sformatf("clk_ctl_out did not restart within %0d clk_core cycles of rst_ctl_n", START_CYCLES));
      end
    join_none
  end

  function automatic void stopped_check(input int cycles);
    if (!test_mode && in_reset && resets_seen > 0 && $realtime - asserted_at > cycles * core_period + SLACK)
      fail($sformatf("clk_ctl_out toggled %0.3f ns into rst_ctl_n", $realtime - asserted_at));
  endfunction

  always @(posedge clk_ctl_out) begin
    stopped_check(RISE_CYCLES);

    // a rise in the time step of the fall belongs to the edge that the
    // synchronizer took before it
    if (!test_mode && in_reset && resets_seen > 0 && $realtime - asserted_at > SLACK) begin
      rises_in_reset++;
      if (rises_in_reset == RISES_IN_RESET + 1)
        fail($sformatf("clk_ctl_out rose %0d times in rst_ctl_n", rises_in_reset));
    end
    if (!test_mode && judged && last_fall >= 0.0 && $realtime - last_fall < core_period - SLACK)
      fail($sformatf("clk_ctl_out low for %0.3f ns", $realtime - last_fall));
    if (!test_mode && rises_since_release >= 2 && !in_reset && last_fall >= 0.0
        && $realtime - last_fall > core_period + SLACK && asserted_at < last_fall)
      fail($sformatf("clk_ctl_out low for %0.3f ns outside rst_ctl_n", $realtime - last_fall));
    if (first_rise_due && !in_reset) begin
      first_rise_due = 0;
      if ($realtime - released_at > START_CYCLES * core_period)
        fail($sformatf("clk_ctl_out restarted %0.3f ns after rst_ctl_n", $realtime - released_at));
    end
    if (!in_reset)
      rises_since_release++;
    last_rise = $realtime;
  end

  always @(negedge clk_ctl_out) begin
    stopped_check(STOP_CYCLES);
    if (!test_mode && judged && last_rise >= 0.0 && $realtime - last_rise < core_period - SLACK)
      fail($sformatf("clk_ctl_out high for %0.3f ns", $realtime - last_rise));
    if (!test_mode && !in_reset && rises_since_release >= 1 && $realtime - last_rise > core_period + SLACK
        && asserted_at < last_rise)
      fail($sformatf("clk_ctl_out high for %0.3f ns outside rst_ctl_n", $realtime - last_rise));
    last_fall = $realtime;
  end

endmodule
