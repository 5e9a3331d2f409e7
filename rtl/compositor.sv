module compositor (
  input  logic          clk_core,
  input  logic          rst_core_sync_n,
  input  logic          test_mode,

  input  logic [31:0]   reg_control,
  input  logic [23:0]   reg_background,
  input  logic [7:0]    reg_layer_order,
  input  logic [31:0]   reg_video_h,
  input  logic [127:0]  win_position,
  input  logic [127:0]  win_alpha,
  input  logic [127:0]  win_border,
  input  logic [7:0]    newest_buffer,
  input  logic [3:0]    newest_valid,
  input  logic [131:0]  buf_width,
  input  logic [131:0]  buf_height,
  input  logic [383:0]  buf_pitch,
  input  logic [383:0]  buf_base,
  output logic [7:0]    comp_latched_buffer,
  output logic [3:0]    comp_latched_valid,

  output logic          comp_rd_req_valid,
  input  logic          comp_rd_req_ready,
  output logic [1:0]    comp_rd_req_window,
  output logic [31:0]   comp_rd_req_addr,
  input  logic          comp_rd_valid,
  input  logic [127:0]  rd_data,
  input  logic [1:0]    rd_stream,
  input  logic          rd_last,
  input  logic          rd_error,

  output logic [3:0]    lb_write_enable,
  output logic [8:0]    lb_write_addr,
  output logic [31:0]   lb_write_data,

  input  logic          req_toggle,
  input  logic [10:0]   req_line,
  output logic          done_toggle,
  output logic [10:0]   done_line,
  output logic          done_half,
  input  logic          late_toggle,
  output logic          event_late_line,

  input  logic          compose_cycles_clear,
  output logic [15:0]   compose_cycles_max
);

  localparam logic [10:0] NO_LINE = 11'h7ff;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    MULTIPLY,
    COMPOSE,
    DRAIN
  } state_t;

  state_t       state;

  // line requests
  logic         request_synced;
  logic         request_seen;
  logic         request_arrival;
  logic         waiting_valid;
  logic [10:0]  waiting_line;
  logic         frame_pending;
  logic         line_start;
  logic         latch_settings;

  mvc_sync u_request_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_sync_n),
    .async_in (req_toggle),
    .sync_out (request_synced)
  );

  // edges in the first cycles after reset come from the reset itself
  logic [1:0]   settle;
  logic         settled;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      settle <= '0;
    end else if (!settled) begin
      settle <= settle + 2'd1;
    end
  end

  assign settled = settle == 2'd3;

  // req_line is held from its toggle until the next one, so it is stable here
  assign request_arrival = settled && (request_synced != request_seen) && (req_line != NO_LINE);
  assign line_start = (state == IDLE) && waiting_valid;
  assign latch_settings = line_start && frame_pending;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      request_seen <= 1'b0;
      waiting_valid <= 1'b0;
      waiting_line <= '0;
      frame_pending <= 1'b0;
    end else begin
      request_seen <= request_synced;
      if (request_arrival) begin
        waiting_valid <= 1'b1;
        waiting_line <= req_line;
      end else if (line_start) begin
        waiting_valid <= 1'b0;
      end
      if (request_arrival && (req_line == 11'd0)) begin
        frame_pending <= 1'b1;
      end else if (line_start) begin
        frame_pending <= 1'b0;
      end
    end
  end

  // late-line report; a video reset clears late_toggle and sets req_line to
  // NO_LINE together, so the edge it causes is dropped here
  logic         late_synced;
  logic         late_seen;

  mvc_sync u_late_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_sync_n),
    .async_in (late_toggle),
    .sync_out (late_synced)
  );

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      late_seen <= 1'b0;
      event_late_line <= 1'b0;
    end else begin
      late_seen <= late_synced;
      event_late_line <= settled && (late_synced != late_seen) && (req_line != NO_LINE);
    end
  end

  // frame settings
  logic         settings_clk;
  logic         frame_enable;
  logic [23:0]  background;
  logic [7:0]   layer_order;
  logic [9:0]   active_pairs;
  logic [5:0]   win_x [4];
  logic [10:0]  win_y [4];
  logic [8:0]   win_weight [4];
  logic         win_visible [4];
  logic [23:0]  win_colour [4];
  logic [3:0]   win_border_width [4];
  logic [5:0]   win_width [4];
  logic [10:0]  win_height [4];
  logic [25:0]  win_pitch [4];
  logic [25:0]  win_base [4];

  logic [1:0]   newest_index [4];
  logic         newest_usable [4];
  logic [10:0]  newest_width [4];
  logic [10:0]  newest_height [4];
  logic [31:0]  newest_pitch [4];
  logic [31:0]  newest_base [4];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      newest_index[w] = newest_buffer[2*w +: 2];
      newest_usable[w] = newest_valid[w] && (newest_index[w] != 2'd3);
      newest_width[w] = buf_width[11*(3*w) +: 11];
      newest_height[w] = buf_height[11*(3*w) +: 11];
      newest_pitch[w] = buf_pitch[32*(3*w) +: 32];
      newest_base[w] = buf_base[32*(3*w) +: 32];
      for (int b = 1; b < 3; b++) begin
        if (newest_index[w] == 2'(b)) begin
          newest_width[w] = buf_width[11*(3*w+b) +: 11];
          newest_height[w] = buf_height[11*(3*w+b) +: 11];
          newest_pitch[w] = buf_pitch[32*(3*w+b) +: 32];
          newest_base[w] = buf_base[32*(3*w+b) +: 32];
        end
      end
    end
  end

  mvc_clock_gate u_settings_gate (
    .clk         (clk_core),
    .enable      (latch_settings),
    .test_enable (test_mode),
    .gated_clk   (settings_clk)
  );

  // positions and widths keep only the bits above the 32-pixel grid
  always_ff @(posedge settings_clk) begin
    background <= reg_background;
    layer_order <= reg_layer_order;
    active_pairs <= (reg_video_h[11:0] > 12'd960) ? 10'd960 : reg_video_h[9:0];
    for (int w = 0; w < 4; w++) begin
      win_x[w] <= win_position[32*w + 5 +: 6];
      win_y[w] <= win_position[32*w + 16 +: 11];
      win_weight[w] <= win_alpha[32*w + 8] ? 9'd256 : {1'b0, win_alpha[32*w +: 8]};
      win_visible[w] <= win_alpha[32*w + 16];
      win_colour[w] <= win_border[32*w +: 24];
      win_border_width[w] <= win_border[32*w + 24 +: 4];
      win_width[w] <= newest_width[w][10:5];
      win_height[w] <= newest_height[w];
      win_pitch[w] <= newest_pitch[w][31:6];
      win_base[w] <= newest_base[w][31:6];
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      frame_enable <= 1'b0;
      comp_latched_valid <= '0;
      comp_latched_buffer <= '0;
    end else if (latch_settings) begin
      frame_enable <= reg_control[0];
      for (int w = 0; w < 4; w++) begin
        comp_latched_valid[w] <= newest_usable[w];
      end
      comp_latched_buffer <= newest_buffer;
    end
  end

  // line geometry
  logic [10:0]  line;
  logic         line_error;
  logic [3:0]   drawn;
  logic [9:0]   win_start [4];
  logic [10:0]  win_span [4];
  logic [11:0]  row_offset [4];
  logic [10:0]  span_end [4];
  logic [10:0]  line_pairs [4];
  logic         cover_now [4];
  logic [10:0]  setup_row [4];
  logic [6:0]   setup_bursts [4];
  logic [1:0]   setup_last_beat [4];
  logic         vertical_border [4];

  logic         line_cover [4];
  logic [10:0]  line_end [4];
  logic         line_vertical_border [4];

  always_comb begin
    drawn = '0;
    for (int l = 0; l < 4; l++) begin
      drawn[layer_order[2*l +: 2]] = 1'b1;
    end
    for (int w = 0; w < 4; w++) begin
      win_start[w] = {win_x[w], 4'd0};
      win_span[w] = {1'b0, win_width[w], 4'd0};
      row_offset[w] = {1'b0, line} - {1'b0, win_y[w]};
      span_end[w] = 11'(win_start[w]) + win_span[w];
      if (span_end[w] > 11'(active_pairs)) begin
        span_end[w] = 11'(active_pairs);
      end
      line_pairs[w] = span_end[w] - 11'(win_start[w]);
      cover_now[w] = drawn[w] && win_visible[w] && comp_latched_valid[w]
                     && !row_offset[w][11] && (row_offset[w][10:0] < win_height[w])
                     && (win_start[w] < active_pairs) && (win_width[w] != 6'd0);
      setup_row[w] = row_offset[w][10:0];
      setup_bursts[w] = cover_now[w] ? 7'(((line_pairs[w] - 11'd1) >> 4) + 11'd1) : 7'd0;
      setup_last_beat[w] = 2'((line_pairs[w] - 11'd1) >> 2);
      vertical_border[w] = (row_offset[w][10:0] < 11'(win_border_width[w]))
                           || ((win_height[w] - 11'd1 - row_offset[w][10:0]) < 11'(win_border_width[w]));
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == SETUP) begin
      for (int w = 0; w < 4; w++) begin
        line_cover[w] <= cover_now[w];
        line_end[w] <= 11'(win_start[w]) + win_span[w] - 11'd1;
        line_vertical_border[w] <= vertical_border[w];
      end
    end
  end

  // sequence of one line
  logic [3:0]   multiply_count;
  logic [9:0]   step_pair;
  logic         advance;
  logic         last_pair;
  logic         write_last;
  logic         report;

  assign last_pair = step_pair == (active_pairs - 10'd1);

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      state <= IDLE;
      line <= '0;
      multiply_count <= '0;
      step_pair <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (line_start) begin
            state <= SETUP;
            line <= waiting_line;
          end
        end
        SETUP: begin
          multiply_count <= '0;
          step_pair <= '0;
          if (frame_enable && (active_pairs != 10'd0)) begin
            state <= MULTIPLY;
          end else begin
            state <= IDLE;
          end
        end
        MULTIPLY: begin
          multiply_count <= multiply_count + 4'd1;
          if (multiply_count == 4'd11) begin
            state <= COMPOSE;
          end
        end
        COMPOSE: begin
          if (advance) begin
            step_pair <= step_pair + 10'd1;
            if (last_pair) begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (write_last) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      line_error <= 1'b0;
    end else if (line_start) begin
      line_error <= 1'b0;
    end else if (comp_rd_valid && rd_error) begin
      line_error <= 1'b1;
    end
  end

  // done report; the next one follows at least a setup later, so the held
  // line number is sampled by clk_vout long before it changes
  assign report = (state == DRAIN) && write_last && !line_error;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      done_toggle <= 1'b0;
      done_line <= NO_LINE;
      done_half <= 1'b0;
    end else if (report) begin
      done_toggle <= !done_toggle;
      done_line <= line;
      done_half <= line[0];
    end
  end

  // window fetch
  logic [3:0]   fetch_want;
  logic [3:0]   fetch_grant;
  logic [25:0]  fetch_block [4];
  logic [3:0]   head_valid;
  logic [31:0]  head_pair [4];
  logic [3:0]   pop;
  logic         request_free;
  logic [1:0]   round_robin;
  logic [1:0]   chosen;
  logic         chosen_valid;

  for (genvar w = 0; w < 4; w++) begin : gen_window
    compositor_fetch u_fetch (
      .clk_core        (clk_core),
      .rst_core_sync_n (rst_core_sync_n),
      .test_mode       (test_mode),
      .line_load       (state == SETUP),
      .line_row        (setup_row[w]),
      .line_bursts     (setup_bursts[w]),
      .line_last_beat  (setup_last_beat[w]),
      .pitch           (win_pitch[w]),
      .base            (win_base[w]),
      .multiply_step   ((state == MULTIPLY) && (multiply_count != 4'd11)),
      .multiply_final  ((state == MULTIPLY) && (multiply_count == 4'd11)),
      .fetch_enable    (state == COMPOSE),
      .fetch_want      (fetch_want[w]),
      .fetch_grant     (fetch_grant[w]),
      .fetch_block     (fetch_block[w]),
      .beat_valid      (comp_rd_valid && (rd_stream == 2'(w))),
      .beat_last       (rd_last),
      .beat_data       (rd_data),
      .pair            (step_pair[1:0]),
      .pop             (pop[w]),
      .head_valid      (head_valid[w]),
      .head_pair       (head_pair[w])
    );
  end

  assign request_free = !comp_rd_req_valid || comp_rd_req_ready;

  always_comb begin
    chosen = round_robin;
    chosen_valid = 1'b0;
    for (int k = 3; k >= 0; k--) begin
      if (fetch_want[2'(round_robin + 2'(k))]) begin
        chosen = 2'(round_robin + 2'(k));
        chosen_valid = 1'b1;
      end
    end
    fetch_grant = '0;
    fetch_grant[chosen] = request_free && chosen_valid;
  end

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      comp_rd_req_valid <= 1'b0;
      comp_rd_req_window <= '0;
      round_robin <= '0;
    end else if (request_free) begin
      comp_rd_req_valid <= chosen_valid;
      if (chosen_valid) begin
        comp_rd_req_window <= chosen;
        round_robin <= chosen + 2'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (request_free && chosen_valid) begin
      comp_rd_req_addr <= {fetch_block[chosen], 6'd0};
    end
  end

  // pair selection, borders and weights
  logic [11:0]  pair_offset [4];
  logic [11:0]  pair_remain [4];
  logic         in_range [4];
  logic [3:0]   border_ceil [4];
  logic [3:0]   border_floor [4];
  logic         border_even [4];
  logic         border_odd [4];
  logic [31:0]  win_pixels [4];
  logic [8:0]   win_alpha_now [4];
  logic [3:0]   ready;
  logic [3:0]   first_word;
  logic         primed;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      pair_offset[w] = {2'b00, step_pair} - {2'b00, win_start[w]};
      pair_remain[w] = {1'b0, line_end[w]} - {2'b00, step_pair};
      in_range[w] = line_cover[w] && !pair_offset[w][11] && !pair_remain[w][11];
      border_ceil[w] = 4'((5'(win_border_width[w]) + 5'd1) >> 1);
      border_floor[w] = win_border_width[w] >> 1;
      border_even[w] = line_vertical_border[w]
                       || (pair_offset[w] < 12'(border_ceil[w]))
                       || (pair_remain[w] < 12'(border_floor[w]));
      border_odd[w] = line_vertical_border[w]
                      || (pair_offset[w] < 12'(border_floor[w]))
                      || (pair_remain[w] < 12'(border_ceil[w]));
      win_pixels[w][15:0] = border_even[w] ? {win_colour[w][15:8], win_colour[w][7:0]} : head_pair[w][15:0];
      win_pixels[w][31:16] = border_odd[w] ? {win_colour[w][23:16], win_colour[w][7:0]} : head_pair[w][31:16];
      win_alpha_now[w] = win_weight[w];
      if (!in_range[w]) begin
        win_pixels[w] = '0;
        win_alpha_now[w] = '0;
      end
      ready[w] = !in_range[w] || head_valid[w];
      first_word[w] = !line_cover[w] || head_valid[w];
    end
  end

  // stepping waits for the first word of every covering window, so that a
  // line starting with background does not stall at its first window
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      primed <= 1'b0;
    end else if (state != COMPOSE) begin
      primed <= 1'b0;
    end else if (&first_word) begin
      primed <= 1'b1;
    end
  end

  assign advance = (state == COMPOSE) && primed && (&ready);

  // a word leaves its window at its last pair or at the end of the line
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      pop[w] = advance && in_range[w] && ((step_pair[1:0] == 2'd3) || last_pair);
    end
  end

  // blend pipeline, layer 0 first
  logic [31:0]  background_pair;
  logic [31:0]  stage1_pixels [4];
  logic [8:0]   stage1_alpha [4];
  logic [31:0]  stage2_pixels [3];
  logic [8:0]   stage2_alpha [3];
  logic [31:0]  stage3_pixels [2];
  logic [8:0]   stage3_alpha [2];
  logic [31:0]  stage4_pixels;
  logic [8:0]   stage4_alpha;
  logic [31:0]  blend_out [4];
  logic [4:1]   stage_valid;

  assign background_pair = {background[23:16], background[7:0], background[15:8], background[7:0]};

  always_ff @(posedge clk_core) begin
    for (int l = 0; l < 4; l++) begin
      stage1_pixels[l] <= win_pixels[layer_order[2*l +: 2]];
      stage1_alpha[l] <= win_alpha_now[layer_order[2*l +: 2]];
    end
    for (int l = 0; l < 3; l++) begin
      stage2_pixels[l] <= stage1_pixels[l + 1];
      stage2_alpha[l] <= stage1_alpha[l + 1];
    end
    for (int l = 0; l < 2; l++) begin
      stage3_pixels[l] <= stage2_pixels[l + 1];
      stage3_alpha[l] <= stage2_alpha[l + 1];
    end
    stage4_pixels <= stage3_pixels[1];
    stage4_alpha <= stage3_alpha[1];
  end

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], advance};
    end
  end

  compositor_blend u_blend0 (
    .clk_core (clk_core),
    .under    (background_pair),
    .over     (stage1_pixels[0]),
    .alpha    (stage1_alpha[0]),
    .blended  (blend_out[0])
  );

  compositor_blend u_blend1 (
    .clk_core (clk_core),
    .under    (blend_out[0]),
    .over     (stage2_pixels[0]),
    .alpha    (stage2_alpha[0]),
    .blended  (blend_out[1])
  );

  compositor_blend u_blend2 (
    .clk_core (clk_core),
    .under    (blend_out[1]),
    .over     (stage3_pixels[0]),
    .alpha    (stage3_alpha[0]),
    .blended  (blend_out[2])
  );

  compositor_blend u_blend3 (
    .clk_core (clk_core),
    .under    (blend_out[2]),
    .over     (stage4_pixels),
    .alpha    (stage4_alpha),
    .blended  (blend_out[3])
  );

  assign lb_write_data = blend_out[3];

  // line-buffer write, one word a cycle
  logic [9:0]   write_count;
  logic         write_first;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      lb_write_enable <= '0;
      write_count <= '0;
      write_first <= 1'b0;
      write_last <= 1'b0;
    end else begin
      lb_write_enable <= '0;
      if (stage_valid[4]) begin
        lb_write_enable[{line[0], write_count[9]}] <= 1'b1;
      end
      write_first <= stage_valid[4] && (write_count == 10'd0);
      write_last <= stage_valid[4] && (write_count == (active_pairs - 10'd1));
      if (state == SETUP) begin
        write_count <= '0;
      end else if (stage_valid[4]) begin
        write_count <= write_count + 10'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    lb_write_addr <= write_count[8:0];
  end

  // largest span from the first to the last write of a line
  logic [15:0]  compose_cycles;
  logic [15:0]  compose_total;
  logic         composing;

  assign compose_total = write_first ? 16'd1 : ((compose_cycles == 16'hffff) ? compose_cycles : compose_cycles + 16'd1);

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      compose_cycles <= '0;
      composing <= 1'b0;
      compose_cycles_max <= '0;
    end else begin
      if (write_first || composing) begin
        compose_cycles <= compose_total;
      end
      if (write_last) begin
        composing <= 1'b0;
      end else if (write_first) begin
        composing <= 1'b1;
      end
      if (compose_cycles_clear) begin
        compose_cycles_max <= '0;
      end else if (write_last && (compose_total > compose_cycles_max)) begin
        compose_cycles_max <= compose_total;
      end
    end
  end

endmodule
