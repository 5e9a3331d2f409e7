`timescale 1ns/1ps

module video_monitor
  import mvc_tb_pkg::*;
#(
  parameter int PIXELS = 1 << 18
) (
  input  logic        clk_vout,
  input  logic        rst_vout_n,
  input  logic [15:0] vout_pixel0,
  input  logic [15:0] vout_pixel1,
  input  logic        vout_de,
  input  logic        vout_hsync,
  input  logic        vout_vsync
);

  localparam int LOCK_LIMIT = 8;
  localparam int STATE_OFF = 0;
  localparam int STATE_RESET = 1;
  localparam int STATE_LOCKING = 2;
  localparam int STATE_LOCKED = 3;

  logic [15:0] picture [0:PIXELS-1];

  // VIDEO registers as programmed, and the raster locked to
  int next_h_active, next_h_total, next_hs_start, next_hs_end;
  int next_v_active, next_v_total, next_vs_start, next_vs_end;
  int h_active, h_total, hs_start, hs_end, v_active, v_total, vs_start, vs_end;

  int state;
  int h, v;
  bit raster_pending, raster_line_failed;
  int samples, lock_index, lock_h, lock_v;
  logic reset_held;
  longint frames_seen;

  // the armed check
  int mode, base, frames_left, candidates, stride, flags;
  bit armed, primed, active, check_done;
  int black_lines;
  int last_candidate;
  logic [31:0] frame_mask;
  bit line_match, line_black;
  int lines_left, lines_active;
  bit lines_same_raster;
  int line_bad_x;
  logic [15:0] line_bad_seen, line_bad_expected;
  int dropped_line [32], dropped_x [32];
  logic [15:0] dropped_seen [32], dropped_expected [32];
  string shown;

  // a check of frames in turn, each against its own picture or black
  logic [31:0] black_frames;
  int frame_index;
  bit raster_written;
  int pairs_bad, pair_first, pair_last;
  logic [31:0] pair_seen, pair_due;

  task automatic load(input string path);
    for (int i = 0; i < PIXELS; i++)
      picture[i] = BLACK;
    $readmemh(path, picture);
  endtask

  function automatic void defaults();
    next_h_active = 960;
    next_h_total = 1100;
    next_hs_start = 1004;
    next_hs_end = 1026;
    next_v_active = 1080;
    next_v_total = 1125;
    next_vs_start = 1084;
    next_vs_end = 1089;
  endfunction

  // A change of the raster settings unlocks the monitor until the next
  // rst_vout_n. A frames check keeps the lock instead, and the raster takes
  // the change from line 0 of the first frame requested after it.
  function automatic void set_register(input int offset, input logic [31:0] value);
    case (offset)
      'h20: begin next_h_active = value[11:0]; next_h_total = value[27:16]; end
      'h24: begin next_hs_start = value[11:0]; next_hs_end = value[27:16]; end
      'h28: begin next_v_active = value[11:0]; next_v_total = value[27:16]; end
      'h2C: begin next_vs_start = value[11:0]; next_vs_end = value[27:16]; end
      default: ;
    endcase
    if (state == STATE_LOCKED && mode == VIDEO_FRAMES && (armed || active))
      raster_written = 1;
    else if (state == STATE_LOCKED || state == STATE_LOCKING)
      state = STATE_OFF;
  endfunction

  // A line check keeps the lock through rst_ctl_n, and the raster takes
  // the reset values at its next frame end. Elsewhere the monitor unlocks.
  function automatic void reset_registers();
    bit changed;
    changed = next_h_active != 960 || next_h_total != 1100 || next_hs_start != 1004
              || next_hs_end != 1026 || next_v_active != 1080 || next_v_total != 1125
              || next_vs_start != 1084 || next_vs_end != 1089;
    defaults();
    if (changed && state == STATE_LOCKED && mode == VIDEO_LINES && (armed || active))
      raster_pending = 1;
    else if (changed && (state == STATE_LOCKED || state == STATE_LOCKING))
      state = STATE_OFF;
  endfunction

  function automatic void take_raster();
    h_active = next_h_active;
    h_total = next_h_total;
    hs_start = next_hs_start;
    hs_end = next_hs_end;
    v_active = next_v_active;
    v_total = next_v_total;
    vs_start = next_vs_start;
    vs_end = next_vs_end;
    raster_pending = 0;
  endfunction

  function automatic void arm(input int check_mode, input int picture_base, input int frames,
                              input int candidate_count, input int candidate_stride,
                              input int check_flags, input logic [31:0] black_mask);
    if (armed || active)
      fail("video check armed while another runs");
    if (check_mode == VIDEO_FRAMES && frames > 32)
      fail("more than 32 frames in a frames check");
    black_frames = black_mask;
    frame_index = 0;
    mode = check_mode;
    base = picture_base;
    frames_left = frames;
    lines_left = frames;
    lines_active = 0;
    candidates = candidate_count > 0 ? candidate_count : 1;
    stride = candidate_stride;
    flags = check_flags;
    armed = 1;
    primed = 0;
    active = 0;
    check_done = 0;
    black_lines = 0;
    last_candidate = -1;
    shown = "";
    if (candidates > 32)
      fail("more than 32 video candidates");
  endfunction

  initial begin
    defaults();
    state = STATE_OFF;
    h = 0;
    v = 0;
    samples = 0;
    reset_held = 0;
    frames_seen = 0;
    armed = 0;
    primed = 0;
    active = 0;
    check_done = 0;
    mode = 0;
    black_lines = 0;
    raster_pending = 0;
    raster_written = 0;
    black_frames = '0;
    frame_index = 0;
  end

  function automatic int expected_lock_index(output int at_h, output int at_v);
    int cycle, line;
    cycle = 0;
    line = v_total - 2;
    for (int k = 0; k < h_total * v_total; k++) begin
      if ((cycle < h_active && line < v_active) || (cycle >= hs_start && cycle < hs_end)
          || (line >= vs_start && line < vs_end)) begin
        at_h = cycle;
        at_v = line;
        return k;
      end
      cycle++;
      if (cycle == h_total) begin
        cycle = 0;
        line = line == v_total - 1 ? 0 : line + 1;
      end
    end
    at_h = 0;
    at_v = 0;
    return -1;
  endfunction

  function automatic logic [15:0] expected_pixel(input int candidate, input int x);
    int index;
    if (mode == VIDEO_BLACK || (mode == VIDEO_LINES && !lines_same_raster))
      return BLACK;
    if (mode == VIDEO_FRAMES) begin
      if (black_frames[frame_index])
        return BLACK;
      candidate = frame_index;
    end
    index = base + candidate * stride + v * 2 * h_active + x;
    return index < PIXELS ? picture[index] : 16'hxxxx;
  endfunction

  // a frames check judges pairs, and keeps the first and last pair of the
  // line that is neither black nor the expected value
  function automatic void check_pair();
    logic [31:0] seen, due;
    bit pair_black;
    seen = {vout_pixel1, vout_pixel0};
    due = {expected_pixel(0, 2 * h + 1), expected_pixel(0, 2 * h)};
    pair_black = vout_pixel0 == BLACK && vout_pixel1 == BLACK;
    if (!pair_black)
      line_black = 0;
    if (seen === due)
      return;
    line_match = 0;
    if (pair_black)
      return;
    if (pairs_bad == 0) begin
      pair_first = h;
      pair_seen = seen;
      pair_due = due;
    end
    pair_last = h;
    pairs_bad++;
  endfunction

  function automatic void check_pixels();
    logic [15:0] seen [2];
    if (mode == VIDEO_FRAMES) begin
      check_pair();
      return;
    end
    seen[0] = vout_pixel0;
    seen[1] = vout_pixel1;
    for (int i = 0; i < 2; i++) begin
      int x;
      x = 2 * h + i;
      if (seen[i] != BLACK)
        line_black = 0;
      if (mode == VIDEO_CANDIDATE) begin
        for (int c = 0; c < candidates; c++)
          if (frame_mask[c] && seen[i] !== expected_pixel(c, x)) begin
            frame_mask[c] = 0;
            dropped_line[c] = v;
            dropped_x[c] = x;
            dropped_seen[c] = seen[i];
            dropped_expected[c] = expected_pixel(c, x);
          end
      end else if (seen[i] !== expected_pixel(0, x) && line_match) begin
        line_match = 0;
        line_bad_x = x;
        line_bad_seen = seen[i];
        line_bad_expected = expected_pixel(0, x);
      end
    end
  endfunction

  function automatic void end_line();
    if (mode == VIDEO_CANDIDATE)
      return;
    if (mode == VIDEO_FRAMES) begin
      if (line_black)
        black_lines++;
      else if (black_frames[frame_index])
        fail($sformatf("line %0d of frame %0d (checked frame %0d) is not black in %0d of %0d pairs, pair %0d is 0x%08h, where the frame must be black",
                       v, frames_seen, frame_index, pairs_bad, h_active, pair_first, pair_seen));
      else if (pairs_bad > 0)
        fail($sformatf("line %0d of frame %0d (checked frame %0d): %0d of %0d pairs, from pair %0d to pair %0d, are neither black nor composed for the line; pair %0d is 0x%08h where 0x%08h is due",
                       v, frames_seen, frame_index, pairs_bad, h_active, pair_first, pair_last, pair_first,
                       pair_seen, pair_due));
      else if (!line_match)
        fail($sformatf("line %0d of frame %0d (checked frame %0d) is black in part and composed in the rest",
                       v, frames_seen, frame_index));
      return;
    end
    if (mode == VIDEO_LINES) begin
      lines_active++;
      if (line_black)
        black_lines++;
      else if (!line_match)
        fail($sformatf("line %0d: pixel %0d is 0x%04h, expected 0x%04h or a black line",
                       v, line_bad_x, line_bad_seen, line_bad_expected));
      return;
    end
    if (line_match)
      return;
    if (line_black && mode == VIDEO_BLACK_OK) begin
      black_lines++;
      return;
    end
    if (line_black)
      fail($sformatf("line %0d of frame %0d sent black (late)", v, frames_seen));
    else
      fail($sformatf("line %0d of frame %0d: pixel %0d is 0x%04h, expected 0x%04h",
                     v, frames_seen, line_bad_x, line_bad_seen, line_bad_expected));
  endfunction

  function automatic void end_frame();
    if (mode == VIDEO_CANDIDATE) begin
      int index;
      index = -1;
      for (int c = candidates - 1; c >= 0; c--)
        if (frame_mask[c])
          index = c;
      if (index < 0) begin
        string differences;
        differences = "";
        for (int c = 0; c < candidates && c < 4; c++)
          differences = {differences, $sformatf("; picture %0d at line %0d pixel %0d: 0x%04h, expected 0x%04h",
                                                c, dropped_line[c], dropped_x[c], dropped_seen[c],
                                                dropped_expected[c])};
        if (candidates > 4)
          differences = {differences, "; ..."};
        fail($sformatf("frame %0d is none of the %0d expected pictures%s", frames_seen, candidates,
                       differences));
      end else begin
        if ((flags & VFLAG_ORDERED) && index < last_candidate)
          fail($sformatf("frame %0d shows picture %0d after picture %0d", frames_seen, index, last_candidate));
        if ((flags & VFLAG_STEP_ONE) && last_candidate >= 0 && index > last_candidate + 1)
          fail($sformatf("frame %0d shows picture %0d, skipping from %0d", frames_seen, index, last_candidate));
        last_candidate = index;
      end
      shown = {shown, $sformatf(" %0d", index)};
    end
    frames_left--;
    frame_index++;
    if (frames_left == 0) begin
      active = 0;
      check_done = 1;
      if ((flags & VFLAG_NEED_BLACK) && black_lines == 0)
        fail("no line was sent black where late lines were expected");
      if ((flags & VFLAG_REACH_LAST) && last_candidate != candidates - 1)
        fail($sformatf("the last picture shown is %0d of %0d", last_candidate, candidates));
      if (mode == VIDEO_CANDIDATE)
        $display("INFO pictures shown by frame:%s", shown);
      if (mode == VIDEO_BLACK_OK || mode == VIDEO_FRAMES)
        $display("INFO %0d lines sent black", black_lines);
    end
  endfunction

  function automatic void advance();
    h++;
    if (h == h_total) begin
      h = 0;
      if (v == v_total - 1) begin
        v = 0;
        if (raster_pending) begin
          take_raster();
          lines_same_raster = 0;
        end
      end else
        v++;
    end
  endfunction

  function automatic void raster_check();
    logic de, hs, vs;
    de = h < h_active && v < v_active;
    hs = h >= hs_start && h < hs_end;
    vs = v >= vs_start && v < vs_end;

    // the first wrong cycle of a line is reported, so that a raster off its
    // timing leaves room for the pixel checks
    if (h == 0)
      raster_line_failed = 0;
    if ((vout_de !== de || vout_hsync !== hs || vout_vsync !== vs) && !raster_line_failed) begin
      raster_line_failed = 1;
      fail($sformatf("raster line %0d cycle %0d: de %b hsync %b vsync %b, expected %b %b %b",
                     v, h, vout_de, vout_hsync, vout_vsync, de, hs, vs));
    end

    // the frame whose line 0 is requested after a write of the raster
    // settings is the first on the new ones
    if (v == v_total - 2 && h == h_active && raster_written) begin
      raster_written = 0;
      raster_pending = 1;
    end

    // a line check starts at the next line, a frame check at the frame
    // that the next frame start latches
    if (armed && mode == VIDEO_LINES) begin
      if (h == 0) begin
        armed = 0;
        active = 1;
        lines_same_raster = 1;
      end
    end else if (v == v_total - 2 && h == h_active && armed)
      primed = 1;
    if (v == 0 && h == 0) begin
      frames_seen++;
      if (primed) begin
        armed = 0;
        primed = 0;
        active = 1;
      end
      frame_mask = candidates == 32 ? '1 : (32'd1 << candidates) - 1;
    end
    if (active && de) begin
      if (h == 0) begin
        line_match = 1;
        line_black = 1;
        pairs_bad = 0;
      end
      check_pixels();
      if (h == h_active - 1) begin
        end_line();
        if (v == v_active - 1 && mode != VIDEO_LINES)
          end_frame();
      end
    end
    if (active && mode == VIDEO_LINES && h == h_total - 1) begin
      lines_left--;
      if (lines_left == 0) begin
        active = 0;
        check_done = 1;
        $display("INFO %0d raster lines checked, %0d active, %0d of them black", frames_left, lines_active,
                 black_lines);
      end
    end
  endfunction

  // outputs are taken at the rising edge, before it acts
  always @(posedge clk_vout) begin
    if (!rst_vout_n) begin
      if (reset_held && {vout_de, vout_hsync, vout_vsync, vout_pixel0, vout_pixel1} != '0)
        fail($sformatf("video outputs not low in rst_vout_n: de %b hsync %b vsync %b pixels 0x%04h 0x%04h",
                       vout_de, vout_hsync, vout_vsync, vout_pixel0, vout_pixel1));
      if (active)
        fail("rst_vout_n in the middle of a video check");
      active = 0;
      raster_written = 0;
      reset_held = 1;
      state = STATE_RESET;
    end else begin
      reset_held = 0;
      if (state == STATE_RESET) begin
        take_raster();
        lock_index = expected_lock_index(lock_h, lock_v);
        samples = 0;
        state = STATE_LOCKING;
      end else if (state == STATE_LOCKING)
        samples++;
      case (state)
        STATE_LOCKING: begin
          if (vout_de || vout_hsync || vout_vsync) begin
            if (samples < lock_index || samples > lock_index + LOCK_LIMIT)
              fail($sformatf("first raster output %0d cycles after rst_vout_n, expected %0d to %0d",
                             samples, lock_index, lock_index + LOCK_LIMIT));
            h = lock_h;
            v = lock_v;
            // the frame start of this first frame follows the release
            if (armed && mode != VIDEO_LINES && (v > v_total - 2 || (v == v_total - 2 && h >= h_active)))
              primed = 1;
            state = STATE_LOCKED;
            raster_check();
          end else if (samples > lock_index + LOCK_LIMIT) begin
            fail($sformatf("no raster output %0d cycles after rst_vout_n", samples));
            state = STATE_OFF;
          end
        end
        STATE_LOCKED: begin
          advance();
          raster_check();
        end
        default: ;
      endcase
    end
  end

endmodule
