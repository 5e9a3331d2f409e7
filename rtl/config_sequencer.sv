module config_sequencer (
  input  logic          clk_core,
  input  logic          rst_core_sync_n,
  input  logic          ctl_reset_n,
  input  logic          test_mode,

  // register blocks
  input  logic [3:0]    commit_pending,
  output logic [1:0]    copy_window,
  output logic [4:0]    copy_slot,
  input  logic          copy_busy,
  input  logic [31:0]   copy_word,

  // windows
  output logic [3:0]    cfg_valid,
  input  logic [3:0]    cfg_ready,
  output logic [15:0]   cfg_addr,
  output logic [127:0]  cfg_data,
  input  logic [3:0]    status_field_done,
  input  logic [3:0]    status_error,

  // compositor
  input  logic [7:0]    comp_latched_buffer,
  input  logic [3:0]    comp_latched_valid,
  output logic [7:0]    newest_buffer,
  output logic [3:0]    newest_valid,
  output logic [131:0]  buf_width,
  output logic [131:0]  buf_height,
  output logic [383:0]  buf_pitch,
  output logic [383:0]  buf_base,

  // status
  output logic [3:0]    seq_copy_done,
  output logic [127:0]  field_cycles
);

  localparam logic [3:0] WORD_CONTROL = 4'd0;
  localparam logic [3:0] WORD_GEOMETRY = 4'd1;
  localparam logic [3:0] WORD_OUT_PITCH = 4'd12;
  localparam logic [3:0] WORD_BASE = 4'd14;
  localparam logic [4:0] SLOT_OUT_BASE0 = 5'd14;

  logic        copying;
  logic [1:0]  window;
  logic [3:0]  word;
  logic [3:0]  valid;
  logic [31:0] data;
  logic [1:0]  choice;
  logic [1:0]  last_window;
  logic [3:0]  copied;

  logic [1:0]  chosen [4];
  logic [1:0]  newest [4];
  logic [3:0]  newest_ok;
  logic [3:0]  running;
  logic [31:0] cycles [4];

  logic [3:0]  candidate;
  logic        start;
  logic [1:0]  start_window;
  logic        take;
  logic        final_take;
  logic        abort;
  logic        refill;
  logic [3:0]  next_word;
  logic [3:0]  fetch_word;
  logic [1:0]  next_choice;

  logic        control_clk;
  logic        geometry_clk;
  logic        pitch_clk;
  logic        field_enable;
  logic [5:0]  field_width;
  logic [10:0] field_height;
  logic [25:0] field_pitch;

  // window choice, round robin after the last window copied
  assign candidate = commit_pending & ~copied & cfg_ready & {4{ctl_reset_n}};

  always_comb begin
    start_window = last_window;
    for (int step = 4; step >= 1; step--) begin
      if (candidate[2'(last_window + 2'(step))]) begin
        start_window = 2'(last_window + 2'(step));
      end
    end
  end

  // a word is loaded only while the host read leaves the register mux free
  assign start = !copying && (candidate != 4'd0) && !copy_busy;

  // copy handshake
  assign take = |(valid & cfg_ready);
  assign final_take = take && (word == WORD_BASE);
  assign abort = !ctl_reset_n || !commit_pending[window];
  assign refill = copying && (valid == 4'd0) && !copy_busy;
  assign next_word = word + 4'd1;

  // The output buffer is the lowest one that is neither the newest completed
  // one nor the one the compositor holds. It is chosen as word 14 is loaded,
  // after every field done of the window has been taken.
  always_comb begin
    next_choice = 2'd2;
    for (int b = 1; b >= 0; b--) begin
      if (!(newest_ok[window] && (newest[window] == 2'(b))) && !(comp_latched_valid[window] && (comp_latched_buffer[2*window +: 2] == 2'(b)))) begin
        next_choice = 2'(b);
      end
    end
  end

  // word to load: the first of a new copy, the next after a take, or the
  // one whose load waited for the mux
  assign fetch_word = (valid != 4'd0) ? next_word : word;
  assign copy_window = copying ? window : start_window;
  assign copy_slot = !copying ? 5'd0 : (fetch_word == WORD_BASE) ? SLOT_OUT_BASE0 + 5'(next_choice) : 5'(fetch_word);

  // copy sequence
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      copying <= 1'b0;
      window <= '0;
      word <= '0;
      valid <= '0;
      data <= '0;
      choice <= '0;
      last_window <= 2'd3;
      copied <= '0;
    end else begin
      copied <= copied & commit_pending;
      if (start) begin
        copying <= 1'b1;
        window <= start_window;
        word <= '0;
        valid <= 4'(1) << start_window;
        data <= copy_word;
      end else if (final_take) begin
        copying <= 1'b0;
        valid <= '0;
        last_window <= window;
        copied[window] <= 1'b1;
      end else if (copying && abort) begin
        copying <= 1'b0;
        valid <= '0;
        last_window <= window;
      end else if (take) begin
        word <= next_word;
        if (copy_busy) begin
          valid <= '0;
        end else begin
          data <= copy_word;
          if (next_word == WORD_BASE) begin
            choice <= next_choice;
          end
        end
      end else if (refill) begin
        valid <= 4'(1) << window;
        data <= copy_word;
        if (word == WORD_BASE) begin
          choice <= next_choice;
        end
      end
    end
  end

  // The field settings are kept as the window takes words 0, 1 and 12, not
  // read from the registers with word 14, because rst_ctl_n can clear the
  // registers just before word 14 is taken.
  mvc_clock_gate u_control_gate (
    .clk         (clk_core),
    .enable      (take && (word == WORD_CONTROL)),
    .test_enable (test_mode),
    .gated_clk   (control_clk)
  );

  mvc_clock_gate u_geometry_gate (
    .clk         (clk_core),
    .enable      (take && (word == WORD_GEOMETRY)),
    .test_enable (test_mode),
    .gated_clk   (geometry_clk)
  );

  mvc_clock_gate u_pitch_gate (
    .clk         (clk_core),
    .enable      (take && (word == WORD_OUT_PITCH)),
    .test_enable (test_mode),
    .gated_clk   (pitch_clk)
  );

  always_ff @(posedge control_clk or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      field_enable <= 1'b0;
    end else begin
      field_enable <= data[0];
    end
  end

  always_ff @(posedge geometry_clk or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      field_width <= '0;
      field_height <= '0;
    end else begin
      field_width <= data[10:5];
      field_height <= data[26:16];
    end
  end

  always_ff @(posedge pitch_clk or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      field_pitch <= '0;
    end else begin
      field_pitch <= data[31:6];
    end
  end

  // field tracking
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      newest_ok <= '0;
      running <= '0;
      for (int w = 0; w < 4; w++) begin
        chosen[w] <= '0;
        newest[w] <= '0;
        cycles[w] <= '0;
      end
    end else begin
      for (int w = 0; w < 4; w++) begin
        if (running[w] && (cycles[w] != 32'hFFFF_FFFF)) begin
          cycles[w] <= cycles[w] + 32'd1;
        end
        if (running[w] && status_field_done[w]) begin
          running[w] <= 1'b0;
          if (!status_error[w]) begin
            newest[w] <= chosen[w];
            newest_ok[w] <= 1'b1;
          end
        end
      end

      if (final_take) begin
        chosen[window] <= choice;
        if (field_enable) begin
          running[window] <= 1'b1;
          cycles[window] <= '0;
        end
      end
    end
  end

  // Buffer records, one clock gate each. Only the bits that the compositor
  // uses are kept: width above the 32-pixel grid, pitch and base above the
  // 64-byte grid.
  for (genvar w = 0; w < 4; w++) begin : g_record_window
    for (genvar b = 0; b < 3; b++) begin : g_record
      logic        record_clk;
      logic [5:0]  width_record;
      logic [10:0] height_record;
      logic [25:0] pitch_record;
      logic [25:0] base_record;

      mvc_clock_gate u_record_gate (
        .clk         (clk_core),
        .enable      (final_take && (window == 2'(w)) && (choice == 2'(b))),
        .test_enable (test_mode),
        .gated_clk   (record_clk)
      );

      always_ff @(posedge record_clk or negedge rst_core_sync_n) begin
        if (!rst_core_sync_n) begin
          width_record <= '0;
          height_record <= '0;
          pitch_record <= '0;
          base_record <= '0;
        end else begin
          width_record <= field_width;
          height_record <= field_height;
          pitch_record <= field_pitch;
          base_record <= data[31:6];
        end
      end

      assign buf_width[11*(3*w + b) +: 11] = {width_record, 5'd0};
      assign buf_height[11*(3*w + b) +: 11] = height_record;
      assign buf_pitch[32*(3*w + b) +: 32] = {pitch_record, 6'd0};
      assign buf_base[32*(3*w + b) +: 32] = {base_record, 6'd0};
    end
  end

  // outputs
  assign cfg_valid = valid;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      cfg_addr[4*w +: 4] = word;
      cfg_data[32*w +: 32] = data;
      seq_copy_done[w] = valid[w] && cfg_ready[w] && (word == WORD_BASE);
      newest_buffer[2*w +: 2] = newest[w];
      field_cycles[32*w +: 32] = cycles[w];
    end
  end

  assign newest_valid = newest_ok;

endmodule
