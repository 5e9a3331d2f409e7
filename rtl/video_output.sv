module video_output (
  input  logic          clk_vout,
  input  logic          rst_vout_sync_n,
  input  logic          test_mode,

  input  logic [31:0]   reg_control,
  input  logic [31:0]   reg_video_h,
  input  logic [31:0]   reg_video_hsync,
  input  logic [31:0]   reg_video_v,
  input  logic [31:0]   reg_video_vsync,
  input  logic          video_written,
  input  logic          ctl_released,

  output logic          req_toggle,
  output logic [10:0]   req_line,
  output logic          req_frame,
  output logic [11:0]   req_h_active,
  input  logic          done_toggle,
  input  logic [10:0]   done_line,
  input  logic          done_half,
  input  logic          done_frame,
  output logic          late_toggle,

  output logic [3:0]    lb_read_enable,
  output logic [8:0]    lb_read_addr,
  input  logic [127:0]  lb_read_data,

  output logic [15:0]   vout_pixel0,
  output logic [15:0]   vout_pixel1,
  output logic          vout_de,
  output logic          vout_hsync,
  output logic          vout_vsync
);

  localparam logic [10:0] NO_LINE = 11'h7ff;
  localparam logic [15:0] BLACK = 16'h8010;

  logic [11:0]  h_active;
  logic [11:0]  h_total;
  logic [11:0]  h_sync_start;
  logic [11:0]  h_sync_end;
  logic [11:0]  v_active;
  logic [11:0]  v_total;
  logic [11:0]  v_sync_start;
  logic [11:0]  v_sync_end;

  // crossings from the core side
  logic         enable_synced;
  logic         done_synced;
  logic         done_seen;
  logic         done_arrival;

  // The VIDEO registers reach the raster through two copies. A write of
  // them toggles video_written at the clk_ctl edge that changes them, and
  // the register reset lowers ctl_released at the clk_core edge that resets
  // them. Each change so signalled, and the reset while it lasts, loads the
  // stage copy for two more cycles, by which time the registers have been
  // steady for two clk_vout cycles or more. The raster copy takes the stage
  // only when no change has been signalled for CHANGE_CYCLES cycles, long
  // enough for a change that met the stage's last load to have been
  // signalled, so it never takes a value caught in a change: at the start
  // after rst_vout_n, and at the end of a frame whose lines are black. A
  // change not yet taken keeps the next frame black, so that the compositor,
  // which takes H_ACTIVE from the register at its frame start, never has a
  // line shown at another width.
  localparam int CHANGE_CYCLES = 4;

  logic         written_synced;
  logic         written_seen;
  logic         released_synced;
  logic         released_seen;
  logic         change_now;
  logic [CHANGE_CYCLES-1:0] changed;
  logic         steady;
  logic         stage_load;
  logic         copy_load;
  logic         copy_stale;
  logic [95:0]  video_live;
  logic [95:0]  video_stage;
  logic [95:0]  video_copy;
  logic [11:0]  stage_v_total;

  mvc_sync u_written_sync (
    .clk      (clk_vout),
    .rst_n    (1'b1),
    .async_in (video_written),
    .sync_out (written_synced)
  );

  mvc_sync u_released_sync (
    .clk      (clk_vout),
    .rst_n    (1'b1),
    .async_in (ctl_released),
    .sync_out (released_synced)
  );

  // no reset: this runs on through rst_vout_n, so that the copy is ready
  // when the raster starts
  always_ff @(posedge clk_vout) begin
    written_seen <= written_synced;
    released_seen <= released_synced;
    changed <= {changed[CHANGE_CYCLES-2:0], change_now};
  end

  assign change_now = (written_synced != written_seen) || (released_synced != released_seen);
  assign steady = !change_now && (changed == '0);
  assign stage_load = !released_synced || change_now || changed[0];

  assign video_live = {reg_video_vsync[27:16], reg_video_vsync[11:0], reg_video_v[27:16], reg_video_v[11:0],
                       reg_video_hsync[27:16], reg_video_hsync[11:0], reg_video_h[27:16], reg_video_h[11:0]};

  gated_register #(.WIDTH(96)) u_video_stage (
    .clk       (clk_vout),
    .enable    (stage_load),
    .test_mode (test_mode),
    .d         (video_live),
    .q         (video_stage)
  );

  gated_register #(.WIDTH(96)) u_video_copy (
    .clk       (clk_vout),
    .enable    (copy_load),
    .test_mode (test_mode),
    .d         (video_stage),
    .q         (video_copy)
  );

  assign {v_sync_end, v_sync_start, v_total, v_active, h_sync_end, h_sync_start, h_total, h_active} = video_copy;
  assign stage_v_total = video_stage[71:60];

  mvc_sync u_enable_sync (
    .clk      (clk_vout),
    .rst_n    (rst_vout_sync_n),
    .async_in (reg_control[0]),
    .sync_out (enable_synced)
  );

  mvc_sync u_done_sync (
    .clk      (clk_vout),
    .rst_n    (rst_vout_sync_n),
    .async_in (done_toggle),
    .sync_out (done_synced)
  );

  // done_line, done_half and done_frame are held from their toggle until
  // the next one. A report of an earlier frame than the last request's is
  // dropped, since its line can be taken for the later frame's.
  assign done_arrival = (done_synced != done_seen) && (done_line != NO_LINE) && (done_frame == req_frame);

  // raster
  logic         running;
  logic [11:0]  h;
  logic [11:0]  v;
  logic         h_last;
  logic         v_last;
  logic         frame_end;
  logic         frame_enable;

  assign h_last = h >= (h_total - 12'd1);
  assign v_last = v >= (v_total - 12'd1);
  assign frame_end = running && h_last && v_last;

  // the copy is taken as the raster starts and at the end of a black frame
  assign copy_load = steady && (!running || (frame_end && !frame_enable));

  always_ff @(posedge clk_vout) begin
    if (copy_load) begin
      copy_stale <= 1'b0;
    end else if (change_now) begin
      copy_stale <= 1'b1;
    end
  end

  always_ff @(posedge clk_vout or negedge rst_vout_sync_n) begin
    if (!rst_vout_sync_n) begin
      running <= 1'b0;
      h <= '0;
      v <= '0;
    end else if (!running) begin
      // the copy is taken with this edge
      if (steady) begin
        running <= 1'b1;
        h <= '0;
        v <= stage_v_total - 12'd2;
      end
    end else if (h_last) begin
      h <= '0;
      v <= v_last ? 12'd0 : v + 12'd1;
    end else begin
      h <= h + 12'd1;
    end
  end

  // line requests, two lines ahead
  logic [12:0]  ahead;
  logic [12:0]  next_line;
  logic         request;

  assign ahead = 13'(v) + 13'd2;
  assign next_line = (ahead >= 13'(v_total)) ? ahead - 13'(v_total) : ahead;
  assign request = running && (h == h_active) && (next_line < 13'(v_active)) && (next_line < 13'(NO_LINE));

  // line readiness by half
  logic [10:0]  ready_line [2];
  logic [1:0]   line_enable;
  logic         line_shown;
  logic         frame_shown;
  logic         show_now;
  logic         active_line;

  assign active_line = v < v_active;
  assign frame_shown = enable_synced && !copy_stale && !change_now;
  assign show_now = active_line && line_enable[v[0]] && (v[11] == 1'b0) && (ready_line[v[0]] == v[10:0]);

  always_ff @(posedge clk_vout or negedge rst_vout_sync_n) begin
    if (!rst_vout_sync_n) begin
      done_seen <= 1'b0;
      ready_line[0] <= NO_LINE;
      ready_line[1] <= NO_LINE;
      line_enable <= '0;
      frame_enable <= 1'b0;
      req_toggle <= 1'b0;
      req_line <= NO_LINE;
      req_frame <= 1'b0;
      req_h_active <= '0;
      late_toggle <= 1'b0;
      line_shown <= 1'b0;
    end else begin
      done_seen <= done_synced;
      if (done_arrival) begin
        ready_line[done_half] <= done_line;
      end

      // A request clears its half. The request for line 0 starts a frame
      // and gives the compositor the width that the raster shows it at.
      if (request) begin
        req_toggle <= !req_toggle;
        req_line <= next_line[10:0];
        ready_line[next_line[0]] <= NO_LINE;
        if (next_line == 13'd0) begin
          req_frame <= !req_frame;
          req_h_active <= h_active;
          frame_enable <= frame_shown;
          line_enable[0] <= frame_shown;
        end else begin
          line_enable[next_line[0]] <= frame_enable;
        end
      end

      if (running && (h == 12'd0)) begin
        line_shown <= show_now;
        if (active_line && line_enable[v[0]] && !show_now) begin
          late_toggle <= !late_toggle;
        end
      end
    end
  end

  // read and output pipeline
  logic         de_now;
  logic         hsync_now;
  logic         vsync_now;
  logic         read_now;
  logic [1:0]   select_now;

  assign de_now = running && (h < h_active) && active_line;
  assign hsync_now = running && (h >= h_sync_start) && (h < h_sync_end);
  assign vsync_now = running && (v >= v_sync_start) && (v < v_sync_end);
  assign read_now = de_now && ((h == 12'd0) ? show_now : line_shown);
  assign select_now = {v[0], h[9]};

  logic [2:0]   de_delay;
  logic [2:0]   hsync_delay;
  logic [2:0]   vsync_delay;
  logic [2:0]   show_delay;
  logic [5:0]   select_delay;
  logic [31:0]  read_word [4];

  always_ff @(posedge clk_vout or negedge rst_vout_sync_n) begin
    if (!rst_vout_sync_n) begin
      lb_read_enable <= '0;
      de_delay <= '0;
      hsync_delay <= '0;
      vsync_delay <= '0;
      show_delay <= '0;
    end else begin
      lb_read_enable <= '0;
      if (read_now) begin
        lb_read_enable[select_now] <= 1'b1;
      end
      de_delay <= {de_delay[1:0], de_now};
      hsync_delay <= {hsync_delay[1:0], hsync_now};
      vsync_delay <= {vsync_delay[1:0], vsync_now};
      show_delay <= {show_delay[1:0], read_now};
    end
  end

  always_ff @(posedge clk_vout) begin
    lb_read_addr <= h[8:0];
    select_delay <= {select_delay[3:0], select_now};
  end

  // every SRAM output is registered at its pins before the select
  always_ff @(posedge clk_vout) begin
    for (int s = 0; s < 4; s++) begin
      read_word[s] <= lb_read_data[32*s +: 32];
    end
  end

  always_ff @(posedge clk_vout or negedge rst_vout_sync_n) begin
    if (!rst_vout_sync_n) begin
      vout_pixel0 <= '0;
      vout_pixel1 <= '0;
      vout_de <= 1'b0;
      vout_hsync <= 1'b0;
      vout_vsync <= 1'b0;
    end else begin
      vout_de <= de_delay[2];
      vout_hsync <= hsync_delay[2];
      vout_vsync <= vsync_delay[2];
      if (show_delay[2]) begin
        vout_pixel0 <= read_word[select_delay[5:4]][15:0];
        vout_pixel1 <= read_word[select_delay[5:4]][31:16];
      end else begin
        vout_pixel0 <= BLACK;
        vout_pixel1 <= BLACK;
      end
    end
  end

endmodule
