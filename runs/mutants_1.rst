Mutants of both levels (mutants-1)
==================================

signoff run --only mutants at each level. mvc_window on a clean clone of
f94f67f (CI rehearsal): PASS, 27 of 30 and 16 of 20. mvc_top on f94f67f:
FAIL, 24 of 30 and 13 of 20; with the bench cases of 094e77c: PASS.
The survivors that remain, as the tool printed them (no better test for
them yet; each stands open for the bench):

::

  survivor 1 (all): rtl/vertical_scaler.sv:175: u_blend.advance stuck at 1 in 'advance && scale_token5', in the logic of u_scaler.u_previous_word.u_gate.enable
  survivor 21 (all): rtl/window_control.sv:216: u_control.x[7] inverted in 'end else if (start_cycle) begin', in the logic of u_control.x (Yosys's $mux, pin B, bit 7 of 10)
  survivor 22 (all): rtl/window_writeback.sv:203: u_writeback.lane_slot is never reset
  survivor 92 (control): rtl/window_writeback.sv:291: the case match for 'if (load_beat) begin' stuck at 1, in the logic of u_writeback.beat
  survivor 96 (control): rtl/window_fetch.sv:119: u_fetch.hist_bursts_received[10] stuck at 0 in 'hist_bursts_received + 13'd1', in the logic of u_fetch.hist_bursts_received (Yosys's $add, pin A, bit 10 of 13)
  survivor 104 (control): rtl/window_fetch.sv:253: bit 2 of 'line_base[update_stream] <= update_base + update_step' inverted as the condition of 'line_base[update_stream] <= update_base + update_step', in the logic of u_fetch.line_base (Yosys's $bwmux, pin S, bit 68 of 104)
  survivor 110 (control): rtl/window_fetch.sv:215: u_control.field_start stuck at 0 as the condition of 'end else if (field_start) begin', in the logic of u_fetch.rd_req_stream
  survivor 0 (all): rtl/vertical_scaler.sv:212: u_window1.u_scaler.in_has_e stuck at 1 in 'step_existing && in_has_e', in the logic of u_window1.u_scaler.u_stage1.d
  survivor 3 (all): rtl/config_sequencer.sv:140: u_sequencer.last_window[1] stuck at 0 in 'end else if (copying && abort) begin', in the logic of u_sequencer.last_window (Yosys's $mux, pin A, bit 1 of 2)
  survivor 19 (all): rtl/mvc_reset_sync.sv:11: u_clock_reset.u_mem_reset.stage2 is never reset
  survivor 24 (all): rtl/mvc_window.sv:149: 'edge_busy || blend_busy' stuck at 0, in the logic of u_window0.u_control.pipeline_idle
  survivor 92 (control): rtl/window_fetch.sv:119: u_window0.u_fetch.hist_bursts_received[11] stuck at 1 in 'hist_bursts_received <= hist_bursts_received + 13'd1;', in the logic of u_window0.u_fetch.hist_bursts_received (Yosys's $mux, pin A, bit 11 of 13)
  survivor 93 (control): rtl/window_control.sv:68: u_window2.u_control.enable inverted
  survivor 96 (control): rtl/memory_arbiter.sv:515: u_arbiter.pass_count is never reset
  survivor 97 (control): rtl/window_fetch.sv:253: bit 2 of 'line_base[update_stream] <= update_base + update_step' stuck at 0 as the condition of 'line_base[update_stream] <= update_base + update_step', in the logic of u_window1.u_fetch.line_base (Yosys's $bwmux, pin S, bit 64 of 104)
  survivor 100 (control): rtl/window_writeback.sv:263: the value after 'end else if (choose_pixel) begin' inverted in 'if (choose_hist) begin', in the logic of u_window1.u_writeback.prefer_hist
