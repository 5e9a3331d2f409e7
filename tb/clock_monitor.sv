`timescale 1ns/1ps

module clock_monitor
  import mvc_tb_pkg::*;
(
  input logic clk_core,
  input logic clk_ctl_out,
  input logic rst_core_n,
  input logic rst_ctl_n,
  input logic test_mode
);

  // Counts are of clk_core rises since an edge of a reset port. Each reset
  // reaches the divider through a two-stage synchronizer, whose output
  // changes at the second rise, and the divider's flop acts on it at the
  // third.
  localparam int SYNC_RISES = 2;
  localparam int DIVIDER_RISES = SYNC_RISES + 1;

  // Neither the interface nor the specification gives a time for the stop
  // once both resets are low. The bound lets the divider run on through the
  // five-cycle release sequence of the clk_ctl reset (Butwalo-MVC
  // interface, section Clocks and resets) after rst_ctl_n falls.
  localparam int SEQUENCE_RISES = 5;
  localparam int CORE_STOP = DIVIDER_RISES;
  localparam int CTL_STOP = DIVIDER_RISES + SEQUENCE_RISES;

  // A stop taken at the third rise after both are low shows as a low phase
  // of two cycles at the fourth. After a release the divider rises again at
  // the third rise, or at the fourth after rst_ctl_n, because it is held low
  // for a cycle there.
  localparam int STOP_EARLIEST = DIVIDER_RISES;
  localparam int CORE_START = DIVIDER_RISES;
  localparam int CTL_START = DIVIDER_RISES + 1;

  localparam int SATURATE = 1 << 30;
  localparam realtime SLACK = 0.01;

  int core_rises, ctl_rises, phase_rises;
  int rise_count, run_first, run_last, open_at, close_at, last_close_at;
  bit in_run;
  realtime core_edge_time, ctl_edge_time;
  realtime rise_time, period, edge_time, stop_time;
  realtime ctl_rise_time, ctl_fall_time, test_rise_time, test_fall_time;
  bit armed, phase_known, may_stop, stopped, stop_reported, low_reported, pause_used;

  // every reset is low from time zero, and the synchronizers start
  // anywhere, so a stop is allowed from the start
  initial begin
    core_rises = 0;
    ctl_rises = 0;
    phase_rises = 0;
    rise_count = 0;
    run_first = -SATURATE;
    run_last = 0;
    open_at = -SATURATE;
    close_at = SATURATE;
    last_close_at = -SATURATE;
    in_run = 1;
    core_edge_time = 0.0;
    ctl_edge_time = 0.0;
    rise_time = -1.0;
    period = -1.0;
    edge_time = -1.0;
    stop_time = -1.0;
    ctl_rise_time = -1.0;
    ctl_fall_time = -1.0;
    test_rise_time = -1.0;
    test_fall_time = -1.0;
    armed = 0;
    phase_known = 0;
    may_stop = 1;
    stopped = 0;
    stop_reported = 0;
    low_reported = 0;
    pause_used = 0;
  end

  // A reset edge in the time step of a clk_core rise may or may not have
  // been taken at that rise. The rise is not counted, and the stop window
  // takes the reset as low there.
  always @(rst_core_n) begin
    core_rises = 0;
    core_edge_time = $realtime;
    if (rst_core_n)
      stopped = 0;
    else if (rise_time == $realtime)
      stop_window();
  end

  always @(rst_ctl_n) begin
    ctl_rises = 0;
    ctl_edge_time = $realtime;
    if (rst_ctl_n) begin
      stopped = 0;
      pause_used = 0;
    end else if (rise_time == $realtime)
      stop_window();
  end

  always @(test_mode) begin
    phase_known = 0;
    phase_rises = 0;
    stopped = 0;
    test_rise_time = -1.0;
    test_fall_time = -1.0;
  end

  function automatic string level(input logic value);
    return value ? "high" : "low";
  endfunction

  function automatic int min_of(input int a, input int b);
    return a < b ? a : b;
  endfunction

  // A long low phase is allowed from the fourth rise after the first rise
  // with both resets low up to the restart after the last one. The window
  // of a run of such rises stays open over the start of the next.
  function automatic void stop_window();
    bit both_low;

    both_low = (!rst_core_n || core_edge_time == $realtime) && (!rst_ctl_n || ctl_edge_time == $realtime);
    if (both_low) begin
      if (!in_run) begin
        last_close_at = close_at;
        run_first = rise_count;
      end
      in_run = 1;
      run_last = rise_count;
      open_at = run_first + STOP_EARLIEST;
      close_at = SATURATE;
    end else if (in_run) begin
      in_run = 0;
      close_at = run_last + (rst_ctl_n ? CTL_START : CORE_START);
    end
    may_stop = rise_count <= last_close_at || (rise_count >= open_at && rise_count <= close_at);
  endfunction

  function automatic void judge_rise();
    bit both_low;

    stop_window();
    if (test_mode)
      return;

    both_low = !rst_core_n && !rst_ctl_n;

    // stopped low
    if (stopped && clk_ctl_out !== 1'b0 && !stop_reported) begin
      fail($sformatf("clk_ctl_out not stopped low %0d clk_core cycles into rst_ctl_n and rst_core_n together",
                     min_of(core_rises, ctl_rises)));
      stop_reported = 1;
    end
    if (!stopped && both_low && core_rises >= CORE_STOP && ctl_rises >= CTL_STOP) begin
      stopped = 1;
      stop_reported = 0;
      stop_time = $realtime;
    end

    // phases longer than a cycle
    if (clk_ctl_out === 1'b1 && phase_rises == 2)
      fail("clk_ctl_out high for two clk_core cycles");
    if (clk_ctl_out === 1'b0 && phase_rises >= 2 && !may_stop && !low_reported) begin
      if (phase_rises == 2 && rst_ctl_n && ctl_rises <= CTL_START && !pause_used)
        pause_used = 1;
      else begin
        fail($sformatf("clk_ctl_out low for %0d clk_core cycles, rst_ctl_n %s for %0d and rst_core_n %s for %0d",
                       phase_rises, level(rst_ctl_n), ctl_rises, level(rst_core_n), core_rises));
        low_reported = 1;
      end
    end
  endfunction

  // bypass in test mode
  function automatic void follow_check(input realtime core_edge, input realtime ctl_edge, input string which);
    if (core_edge >= 0.0 && ctl_edge != core_edge)
      fail($sformatf("clk_ctl_out did not %s with clk_core at %0.3f ns in test mode", which, core_edge));
  endfunction

  always @(posedge clk_core) begin
    if (ctl_edge_time != $realtime && ctl_rises < SATURATE)
      ctl_rises++;
    if (core_edge_time != $realtime && core_rises < SATURATE)
      core_rises++;
    if (phase_rises < SATURATE)
      phase_rises++;
    rise_count++;
    if (rise_time >= 0.0)
      period = $realtime - rise_time;
    rise_time = $realtime;
    armed = 1;

    if (test_mode) begin
      phase_rises = 0;
      follow_check(test_fall_time, ctl_fall_time, "fall");
      test_rise_time = $realtime;
    end
    judge_rise();
  end

  always @(negedge clk_core)
    if (test_mode) begin
      follow_check(test_rise_time, ctl_rise_time, "rise");
      test_fall_time = $realtime;
    end

  // Edges before the first clk_core rise come from the simulator's start
  // state and begin no phase.
  always @(clk_ctl_out) begin
    if (armed && !test_mode) begin
      if (phase_known && period > 0.0) begin
        if (clk_ctl_out === 1'b1 && $realtime - edge_time < period - SLACK)
          fail($sformatf("clk_ctl_out low for %0.3f ns, less than a clk_core period", $realtime - edge_time));
        if (clk_ctl_out === 1'b0 && ($realtime - edge_time < period - SLACK || $realtime - edge_time > period + SLACK))
          fail($sformatf("clk_ctl_out high for %0.3f ns, not one clk_core period", $realtime - edge_time));
      end
      if (stopped && !stop_reported && (clk_ctl_out !== 1'b0 || $realtime > stop_time)) begin
        fail($sformatf("clk_ctl_out toggled %0d clk_core cycles into rst_ctl_n and rst_core_n together",
                       min_of(core_rises, ctl_rises)));
        stop_reported = 1;
      end
      phase_known = 1;
    end
    if (clk_ctl_out === 1'b1)
      ctl_rise_time = $realtime;
    else
      ctl_fall_time = $realtime;
    edge_time = $realtime;
    phase_rises = 0;
    low_reported = 0;
  end

endmodule
