module compositor (
  input  logic          clk_core,
  input  logic          rst_core_sync_n,
  input  logic          test_mode,

  input  logic [31:0]   reg_control,
  input  logic [23:0]   reg_background,
  input  logic [7:0]    reg_layer_order,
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
  input  logic          req_frame,
  input  logic [11:0]   req_h_active,
  output logic          done_toggle,
  output logic [10:0]   done_line,
  output logic          done_half,
  output logic          done_frame,
  input  logic          late_toggle,
  output logic          event_late_line,

  input  logic          compose_cycles_clear,
  output logic [15:0]   compose_cycles_max
);

  localparam logic [10:0] NO_LINE = 11'h7ff;

  typedef enum logic [2:0] {
    IDLE,
    LATCH,
    SETUP,
    COMPOSE,
    DRAIN
  } state_t;

  state_t       state;

  // line requests
  logic [1:0]   claim_lane;
  logic         request_synced;
  logic         request_seen;
  logic         request_arrival;
  logic         waiting_valid;
  logic [10:0]  waiting_line;
  logic         waiting_frame;
  logic         frame_pending;
  logic [11:0]  frame_h_active;
  logic         line_frame;
  logic         frame_passed;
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

  // req_line, req_frame and req_h_active are held from their toggle until
  // the next one, so they are stable here
  assign request_arrival = settled && (request_synced != request_seen) && (req_line != NO_LINE);
  assign line_start = (state == IDLE) && waiting_valid;
  assign latch_settings = line_start && frame_pending;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      request_seen <= 1'b0;
      waiting_valid <= 1'b0;
      waiting_line <= '0;
      waiting_frame <= 1'b0;
      frame_pending <= 1'b0;
      frame_h_active <= '0;
      line_frame <= 1'b0;
      frame_passed <= 1'b0;
    end else begin
      request_seen <= request_synced;
      if (request_arrival) begin
        waiting_valid <= 1'b1;
        waiting_line <= req_line;
        waiting_frame <= req_frame;
      end else if (line_start) begin
        waiting_valid <= 1'b0;
      end
      if (request_arrival && (req_line == 11'd0)) begin
        frame_pending <= 1'b1;
        frame_h_active <= req_h_active;
      end else if (line_start) begin
        frame_pending <= 1'b0;
      end
      if (line_start) begin
        line_frame <= waiting_frame;
      end

      // a line still in progress when a later frame starts is not reported
      if (request_arrival && (req_line == 11'd0) && ((state != IDLE) || line_start)) begin
        frame_passed <= 1'b1;
      end else if (line_start) begin
        frame_passed <= 1'b0;
      end
    end
  end

  // late-line report. A video reset clears late_toggle and sets req_line to
  // NO_LINE together, so the edge it causes is dropped here.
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
  logic [9:0]   active_pairs;
  logic [9:0]   line_pairs;
  logic [5:0]   line_blocks;
  logic [5:0]   last_block;
  logic [3:0]   last_step;
  logic [5:0]   half_blocks;

  mvc_clock_gate u_settings_gate (
    .clk         (clk_core),
    .enable      (latch_settings),
    .test_enable (test_mode),
    .gated_clk   (settings_clk)
  );

  // The pairs are the raster's H_ACTIVE for the frame, sent with the request
  // for its line 0. Block counts are latched with them, so no fetch path
  // starts at a subtractor.
  assign line_pairs = (frame_h_active > 12'd960) ? 10'd960 : frame_h_active[9:0];
  assign line_blocks = 6'((line_pairs - 10'd1) >> 4);

  always_ff @(posedge settings_clk) begin
    background <= reg_background;
    active_pairs <= line_pairs;
    last_block <= line_blocks;
    last_step <= 4'(line_pairs - 10'd1);
    half_blocks <= 6'((7'(line_blocks) + 7'd2) >> 1);
  end

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      frame_enable <= 1'b0;
      comp_latched_valid <= '0;
      comp_latched_buffer <= '0;
    end else if (latch_settings) begin
      frame_enable <= reg_control[0];
      for (int w = 0; w < 4; w++) begin
        comp_latched_valid[w] <= newest_valid[w] && (newest_buffer[2*w +: 2] != 2'd3);
      end
      comp_latched_buffer <= newest_buffer;
    end
  end

  // window settings by layer, taken at the frame start with the other
  // settings, so that a window named at several layers is drawn with one
  // state of its settings; positions are kept above the 32-pixel grid. Each
  // window's alpha is recoded before a layer picks it, so the layer order
  // only selects.
  logic [1:0]   step_layer;
  logic [12:0]  window_weight [4];
  logic [3:0]   window_shown;

  // alpha recoded for the blend as radix-4 digits {one, two, negative} of
  // the low byte and a flag for its top bit, with alpha above 255 as 256
  function automatic logic [12:0] alpha_weight(input logic [8:0] alpha);
    logic [8:0]  bits;
    logic [12:0] weight;
    bits = {alpha[7:0], 1'b0};
    weight = '0;
    for (int j = 0; j < 4; j++) begin
      logic [2:0] group;
      group = bits[2*j +: 3];
      weight[j] = group[1] ^ group[0];
      weight[4 + j] = (group == 3'b100) || (group == 3'b011);
      weight[8 + j] = group[2];
    end
    weight[12] = alpha[7];
    if (alpha[8]) begin
      weight = 13'h1000;
    end
    return weight;
  endfunction

  // a window is shown if it is visible and has a completed buffer, as
  // comp_latched_valid takes it at the same edge
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      window_weight[w] = alpha_weight(win_alpha[32*w +: 9]);
      window_shown[w] = newest_valid[w] && (newest_buffer[2*w +: 2] != 2'd3) && win_alpha[32*w + 16];
    end
  end

  logic [1:0]   layer_window [4];
  logic         layer_shown [4];
  logic [5:0]   layer_first [4];
  logic [10:0]  layer_top [4];
  logic [12:0]  layer_weight [4];
  logic [23:0]  layer_colour [4];
  logic [3:0]   layer_border [4];

  for (genvar l = 0; l < 4; l++) begin : gen_layer_settings
    logic [1:0]   pick;
    logic [1:0]   window;
    logic         shown;
    logic [5:0]   first;
    logic [10:0]  top;
    logic [12:0]  weight;
    logic [23:0]  colour;
    logic [3:0]   border;

    assign pick = reg_layer_order[2*l +: 2];

    always_ff @(posedge settings_clk) begin
      window <= pick;
      shown <= window_shown[pick];
      first <= win_position[32*pick + 5 +: 6];
      top <= win_position[32*pick + 16 +: 11];
      weight <= window_weight[pick];
      colour <= win_border[32*pick +: 24];
      border <= win_border[32*pick + 24 +: 4];
    end

    assign layer_window[l] = window;
    assign layer_shown[l] = shown;
    assign layer_first[l] = first;
    assign layer_top[l] = top;
    assign layer_weight[l] = weight;
    assign layer_colour[l] = colour;
    assign layer_border[l] = border;
  end

  // geometry of the layer in setup, read at every line from the sequencer's
  // record of the latched buffer. The sequencer never records into a buffer
  // that the compositor holds, so this is the record of the frame start.
  // It is registered a cycle ahead of the layer's first setup cycle: the next
  // layer's while a layer steps through its row bits, and layer 0 outside
  // setup.
  logic [1:0]   load_layer;
  logic [1:0]   load_window;
  logic [1:0]   load_buffer;
  logic [10:0]  load_width;
  logic [10:0]  load_height;
  logic [31:0]  load_pitch;
  logic [31:0]  load_base;
  logic [10:0]  setup_width;
  logic [10:0]  setup_height;
  logic [31:0]  setup_pitch;
  logic [31:0]  setup_base;
  logic         setup_loaded;

  assign load_layer = ((state == SETUP) && setup_loaded) ? step_layer + 2'd1 : 2'd0;

  always_comb begin
    load_window = layer_window[load_layer];
    load_buffer = comp_latched_buffer[2*load_window +: 2];
    load_width = '0;
    load_height = '0;
    load_pitch = '0;
    load_base = '0;
    for (int i = 0; i < 12; i++) begin
      logic picked;
      picked = (load_window == 2'(i / 3)) && (load_buffer == 2'(i % 3));
      load_width = load_width | (buf_width[11*i +: 11] & {11{picked}});
      load_height = load_height | (buf_height[11*i +: 11] & {11{picked}});
      load_pitch = load_pitch | (buf_pitch[32*i +: 32] & {32{picked}});
      load_base = load_base | (buf_base[32*i +: 32] & {32{picked}});
    end
  end

  always_ff @(posedge clk_core) begin
    setup_width <= load_width;
    setup_height <= load_height;
    setup_pitch <= load_pitch;
    setup_base <= load_base;
  end

  // carry-select sum, two 13-bit halves, for the one-cycle row step
  function automatic logic [25:0] add_split(input logic [25:0] a, input logic [25:0] b);
    logic [13:0] low;
    logic [12:0] high;
    logic [12:0] high_carry;
    low = {1'b0, a[12:0]} + {1'b0, b[12:0]};
    high = a[25:13] + b[25:13];
    high_carry = a[25:13] + b[25:13] + 13'd1;
    return {low[13] ? high_carry : high, low[12:0]};
  endfunction

  // line setup, one layer at a time. Cover, right end and vertical border
  // come from the row, and the row address less the window position (in
  // bursts) by shift and add from the row's low bit up to its highest set
  // bit.
  logic [10:0]  line;
  logic         line_error;
  logic [11:0]  setup_row;
  logic [10:0]  row_bits;
  logic [25:0]  row_pitch;
  logic [25:0]  row_sum;
  logic [25:0]  row_next;
  logic         row_cover;
  logic         row_edge;
  logic         setup_cover;
  logic         setup_edge;
  logic [6:0]   setup_end;
  logic         setup_last;
  logic [10:0]  rows_below;

  assign setup_row = {1'b0, line} - {1'b0, layer_top[step_layer]};
  assign rows_below = setup_height + layer_top[step_layer] + ~line;
  assign row_cover = layer_shown[step_layer] && !setup_row[11] && (setup_row[10:0] < setup_height);
  assign row_edge = (setup_row[10:0] < 11'(layer_border[step_layer])) || (rows_below < 11'(layer_border[step_layer]));
  assign row_next = add_split(row_sum, row_bits[0] ? row_pitch : 26'd0);
  assign setup_last = (state == SETUP) && setup_loaded && (row_bits[10:1] == '0);

  always_ff @(posedge clk_core) begin
    if (state == SETUP) begin
      if (!setup_loaded) begin
        row_bits <= row_cover ? setup_row[10:0] : 11'd0;
        row_pitch <= setup_pitch[31:6];
        row_sum <= setup_base[31:6] - 26'(layer_first[step_layer]);
        setup_cover <= row_cover;
        setup_edge <= row_edge;
        setup_end <= 7'(layer_first[step_layer]) + 7'(setup_width[10:5]);
      end else begin
        row_bits <= row_bits >> 1;
        row_pitch <= {row_pitch[24:0], 1'b0};
        row_sum <= row_next;
      end
    end
  end

  logic [25:0]  row_address [4];
  logic         line_cover [4];
  logic         line_edge [4];
  logic [6:0]   layer_end [4];

  for (genvar l = 0; l < 4; l++) begin : gen_layer_row
    logic         row_clk;
    logic [25:0]  address;
    logic         covered;
    logic         edge_row;
    logic [6:0]   last;

    mvc_clock_gate u_row_gate (
      .clk         (clk_core),
      .enable      (setup_last && (step_layer == 2'(l))),
      .test_enable (test_mode),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      address <= row_next;
      covered <= setup_cover;
      edge_row <= setup_edge;
      last <= setup_end;
    end

    assign row_address[l] = address;
    assign line_cover[l] = covered;
    assign line_edge[l] = edge_row;
    assign layer_end[l] = last;
  end

  // sequence of one line
  logic         compose_done;
  logic         write_last;
  logic         report;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      state <= IDLE;
      line <= '0;
      step_layer <= '0;
      setup_loaded <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          step_layer <= '0;
          setup_loaded <= 1'b0;
          if (line_start) begin
            state <= frame_pending ? LATCH : SETUP;
            line <= waiting_line;
          end
        end
        LATCH: begin
          // the layer settings were taken with the frame start; these four
          // cycles let the geometry of layer 0 follow them
          step_layer <= step_layer + 2'd1;
          if (step_layer == 2'd3) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          if (!frame_enable || (active_pairs == 10'd0)) begin
            state <= IDLE;
          end else if (setup_last) begin
            setup_loaded <= 1'b0;
            step_layer <= step_layer + 2'd1;
            if (step_layer == 2'd3) begin
              state <= COMPOSE;
            end
          end else begin
            setup_loaded <= 1'b1;
          end
        end
        COMPOSE: begin
          if (compose_done) begin
            state <= DRAIN;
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

  // done report. The next one follows at least a setup later, so the held
  // line number is sampled by clk_vout long before it changes.
  assign report = (state == DRAIN) && write_last && !line_error && !frame_passed;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      done_toggle <= 1'b0;
      done_line <= NO_LINE;
      done_half <= 1'b0;
      done_frame <= 1'b0;
    end else if (report) begin
      done_toggle <= !done_toggle;
      done_line <= line;
      done_half <= line[0];
      done_frame <= line_frame;
    end
  end

  function automatic logic [2:0] count_layers(input logic [3:0] layers);
    count_layers = 3'(layers[0]) + 3'(layers[1]) + 3'(layers[2]) + 3'(layers[3]);
  endfunction

  // blocks are taken from the two halves of the line in turn (0, h, 1,
  // h + 1 and so on, h half the blocks rounded up), so that two windows
  // side by side are read together and share the read channel as two IDs
  logic [6:0]   fetch_turn;
  logic [5:0]   fetch_block;
  logic [3:0]   fetch_cover;
  logic [6:0]   fetch_after;
  logic [5:0]   block_after;
  logic [6:0]   next_turn;
  logic [5:0]   next_block;
  logic [3:0]   next_layers;

  assign fetch_after = fetch_turn + 7'd1;
  assign block_after = fetch_after[0] ? half_blocks + fetch_after[6:1] : fetch_after[6:1];
  assign next_block = next_turn[0] ? half_blocks + next_turn[6:1] : next_turn[6:1];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      fetch_cover[l] = line_cover[l] && (fetch_block >= layer_first[l]) && (7'(fetch_block) < layer_end[l]);
      next_layers[l] = line_cover[l] && (next_block >= layer_first[l]) && (7'(next_block) < layer_end[l]);
    end
  end

  // burst requests, block by block and within a block by layer
  logic [3:0]   fetch_taken;
  logic [3:0]   fetch_left;
  logic [1:0]   fetch_layer;
  logic         fetch_found;
  logic         fetch_more;
  logic         fetch_finished;
  logic         request_free;
  logic         room;
  logic         claim;

  always_comb begin
    fetch_left = fetch_cover & ~fetch_taken;
    fetch_layer = '0;
    fetch_found = 1'b0;
    for (int l = 3; l >= 0; l--) begin
      if (fetch_left[l]) begin
        fetch_layer = 2'(l);
        fetch_found = 1'b1;
      end
    end
    fetch_more = 1'b0;
    for (int l = 0; l < 4; l++) begin
      if (fetch_left[l] && (2'(l) != fetch_layer)) begin
        fetch_more = 1'b1;
      end
    end
  end

  assign fetch_finished = fetch_turn > 7'(last_block);
  assign request_free = !comp_rd_req_valid || comp_rd_req_ready;
  assign claim = (state == COMPOSE) && !fetch_finished && fetch_found && request_free && room;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      fetch_turn <= '0;
      fetch_block <= '0;
      fetch_taken <= '0;
      comp_rd_req_valid <= 1'b0;
    end else begin
      if (state != COMPOSE) begin
        fetch_turn <= '0;
        fetch_block <= '0;
        fetch_taken <= '0;
      end else if (!fetch_finished) begin
        if (!fetch_found || (claim && !fetch_more)) begin
          fetch_turn <= fetch_after;
          fetch_block <= block_after;
          fetch_taken <= '0;
        end else if (claim) begin
          fetch_taken[fetch_layer] <= 1'b1;
        end
      end
      if (request_free) begin
        comp_rd_req_valid <= claim;
      end
    end
  end

  // every layer's burst address is formed before the layer is chosen
  logic [25:0]  block_address [4];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      block_address[l] = row_address[l] + 26'(fetch_block);
    end
  end

  always_ff @(posedge clk_core) begin
    if (claim) begin
      comp_rd_req_window <= claim_lane;
      comp_rd_req_addr <= {block_address[fetch_layer], 6'd0};
    end
  end

  // block composition, two pixels a cycle
  logic         block_active;
  logic [5:0]   block;
  logic [3:0]   block_layers;
  logic [3:0]   block_step;
  logic [2:0]   next_bursts;
  logic [2:0]   block_bursts;
  logic [2:0]   next_slot;
  logic [7:0]   next_needed;
  logic         next_ready;
  logic         block_end;
  logic         block_start;
  logic         none_waiting;
  logic         primed;
  logic [2:0]   first_slot;
  logic [7:0]   slot_complete;
  logic [127:0] bank_pairs;

  assign block_bursts = count_layers(block_layers);
  assign next_bursts = count_layers(next_layers);
  assign block_end = block_active && ((block_step == 4'd15) || ((block == last_block) && (block_step == last_step)));

  // the next block's bursts follow those of the block now ending
  assign next_slot = first_slot + (block_active ? block_bursts : 3'd0);

  always_comb begin
    next_needed = '0;
    for (int i = 0; i < 4; i++) begin
      if (3'(i) < next_bursts) begin
        next_needed[next_slot + 3'(i)] = 1'b1;
      end
    end
  end

  assign next_ready = (slot_complete & next_needed) == next_needed;
  assign block_start = (state == COMPOSE) && primed && (next_turn <= 7'(last_block))
                       && (!block_active || block_end) && next_ready;
  assign compose_done = (state == COMPOSE) && !block_active && (next_turn > 7'(last_block));

  // a line starts once no burst is on its way and the fifo is full or holds
  // the whole line, so that a line beginning with background does not run
  // into its first window
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      primed <= 1'b0;
    end else if (state != COMPOSE) begin
      primed <= 1'b0;
    end else if (none_waiting && (!room || fetch_finished)) begin
      primed <= 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      block_active <= 1'b0;
      block <= '0;
      block_layers <= '0;
      block_step <= '0;
      next_turn <= '0;
    end else begin
      if (state != COMPOSE) begin
        next_turn <= '0;
      end else if (block_start) begin
        next_turn <= next_turn + 7'd1;
      end
      if (block_start) begin
        block_active <= 1'b1;
        block <= next_block;
        block_layers <= next_layers;
        block_step <= '0;
      end else begin
        if (block_end) begin
          block_active <= 1'b0;
        end
        block_step <= block_step + 4'd1;
      end
    end
  end

  compositor_fetch u_fetch (
    .clk_core        (clk_core),
    .rst_core_sync_n (rst_core_sync_n),
    .test_mode       (test_mode),
    .claim           (claim),
    .claim_lane      (claim_lane),
    .room            (room),
    .none_waiting    (none_waiting),
    .beat_valid      (comp_rd_valid),
    .beat_lane       (rd_stream),
    .beat_last       (rd_last),
    .beat_data       (rd_data),
    .release_bursts  (block_end),
    .release_count   (block_bursts),
    .first_slot      (first_slot),
    .slot_complete   (slot_complete),
    .read_step       (block_step),
    .bank_pairs      (bank_pairs)
  );

  // layer pairs, each from the bank after those of the covering layers
  // below it, with the border colour over the border
  logic [31:0]  layer_pair [4];
  logic [4:0]   step_pixel;
  logic         first_block [4];
  logic         final_block [4];
  logic         border_even [4];
  logic         border_odd [4];

  assign step_pixel = {block_step, 1'b0};

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic [1:0] bank;
      logic [1:0] below;
      below = 2'(count_layers(block_layers & 4'((1 << l) - 1)));
      bank = first_slot[1:0] + below;
      first_block[l] = block == layer_first[l];
      final_block[l] = 7'(block) + 7'd1 == layer_end[l];
      border_even[l] = line_edge[l]
                       || (first_block[l] && (step_pixel < 5'(layer_border[l])))
                       || (final_block[l] && ((5'd31 - step_pixel) < 5'(layer_border[l])));
      border_odd[l] = line_edge[l]
                      || (first_block[l] && ((step_pixel + 5'd1) < 5'(layer_border[l])))
                      || (final_block[l] && ((5'd30 - step_pixel) < 5'(layer_border[l])));
      layer_pair[l] = bank_pairs[32*bank +: 32];
      if (border_even[l]) begin
        layer_pair[l][15:0] = {layer_colour[l][15:8], layer_colour[l][7:0]};
      end
      if (border_odd[l]) begin
        layer_pair[l][31:16] = {layer_colour[l][23:16], layer_colour[l][7:0]};
      end
    end
  end

  // blend pipeline, layer 0 first
  logic [31:0]  background_pair;
  logic [31:0]  stage1_pixels [4];
  logic [3:0]   stage1_on;
  logic [31:0]  stage2_pixels [3];
  logic [2:0]   stage2_on;
  logic [31:0]  stage3_pixels [2];
  logic [1:0]   stage3_on;
  logic [31:0]  stage4_pixels;
  logic         stage4_on;
  logic [12:0]  stage_weight [4];
  logic [31:0]  blend_out [4];
  logic [4:1]   stage_valid;
  logic [9:0]   stage_pair [4:1];

  assign background_pair = {background[23:16], background[7:0], background[15:8], background[7:0]};

  always_ff @(posedge clk_core) begin
    stage_pair[1] <= {block, block_step};
    for (int k = 2; k <= 4; k++) begin
      stage_pair[k] <= stage_pair[k - 1];
    end
    for (int l = 0; l < 4; l++) begin
      stage1_pixels[l] <= layer_pair[l];
      stage1_on[l] <= block_layers[l];
    end
    for (int l = 0; l < 3; l++) begin
      stage2_pixels[l] <= stage1_pixels[l + 1];
      stage2_on[l] <= stage1_on[l + 1];
    end
    for (int l = 0; l < 2; l++) begin
      stage3_pixels[l] <= stage2_pixels[l + 1];
      stage3_on[l] <= stage2_on[l + 1];
    end
    stage4_pixels <= stage3_pixels[1];
    stage4_on <= stage3_on[1];
  end

  // a layer that misses the pair blends with weight zero
  assign stage_weight[0] = stage1_on[0] ? layer_weight[0] : 13'd0;
  assign stage_weight[1] = stage2_on[0] ? layer_weight[1] : 13'd0;
  assign stage_weight[2] = stage3_on[0] ? layer_weight[2] : 13'd0;
  assign stage_weight[3] = stage4_on ? layer_weight[3] : 13'd0;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], block_active};
    end
  end

  compositor_blend u_blend0 (
    .clk_core       (clk_core),
    .under          (background_pair),
    .over           (stage1_pixels[0]),
    .digit_one      (stage_weight[0][3:0]),
    .digit_two      (stage_weight[0][7:4]),
    .digit_negative (stage_weight[0][11:8]),
    .digit_high     (stage_weight[0][12]),
    .blended        (blend_out[0])
  );

  compositor_blend u_blend1 (
    .clk_core       (clk_core),
    .under          (blend_out[0]),
    .over           (stage2_pixels[0]),
    .digit_one      (stage_weight[1][3:0]),
    .digit_two      (stage_weight[1][7:4]),
    .digit_negative (stage_weight[1][11:8]),
    .digit_high     (stage_weight[1][12]),
    .blended        (blend_out[1])
  );

  compositor_blend u_blend2 (
    .clk_core       (clk_core),
    .under          (blend_out[1]),
    .over           (stage3_pixels[0]),
    .digit_one      (stage_weight[2][3:0]),
    .digit_two      (stage_weight[2][7:4]),
    .digit_negative (stage_weight[2][11:8]),
    .digit_high     (stage_weight[2][12]),
    .blended        (blend_out[2])
  );

  compositor_blend u_blend3 (
    .clk_core       (clk_core),
    .under          (blend_out[2]),
    .over           (stage4_pixels),
    .digit_one      (stage_weight[3][3:0]),
    .digit_two      (stage_weight[3][7:4]),
    .digit_negative (stage_weight[3][11:8]),
    .digit_high     (stage_weight[3][12]),
    .blended        (blend_out[3])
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
        lb_write_enable[{line[0], stage_pair[4][9]}] <= 1'b1;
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
    lb_write_addr <= stage_pair[4][8:0];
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
