module window_control #(
  parameter int EDGE_DIRECTIONS = 5
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_data,

  output logic        field_start,
  output logic        parity,
  output logic [5:0]  width_bursts,
  output logic [10:0] out_height,
  output logic [9:0]  field_lines,
  output logic [15:0] scale_step,
  output logic [25:0] field_base0,
  output logic [25:0] field_base1,
  output logic [25:0] field_base2,
  output logic [25:0] field_pitch,
  output logic [25:0] hist_rd_base,
  output logic [25:0] hist_wr_base,
  output logic [25:0] hist_pitch,
  output logic [25:0] out_pitch,
  output logic [25:0] out_base,
  output logic [7:0]  motion_threshold,
  output logic [1:0]  motion_shift,
  output logic [3:0]  motion_decay,

  input  logic [3:0]  stream_ready,
  input  logic        write_blocked,
  output logic        advance,
  output logic [3:0]  stream_take,
  output logic [4:0]  take_x,
  output logic [6:0]  token,

  output logic        tag1_read,
  output logic [9:0]  tag3_x,
  output logic        tag3_read,
  output logic        tag3_has_a,
  output logic        tag3_has_b,
  output logic        tag3_last,
  output logic [9:0]  tag5_x,
  output logic        tag5_read,
  output logic        tag5_has_a,
  output logic        tag5_has_b,
  output logic        tag5_has_m,
  output logic [1:0]  tag5_near_start,
  output logic [1:0]  tag5_near_end,

  input  logic        fetch_error,
  input  logic        write_error,
  input  logic        output_short,
  input  logic        pipeline_idle,

  output logic        status_field_done,
  output logic        status_busy,
  output logic        status_error
);

  localparam int SPAN = (EDGE_DIRECTIONS - 1) / 2;

  // configuration word register
  // The port's word is decoded a cycle after it is taken, so the 15-way
  // decode and its 380 enables are not on the input budget.
  logic        word_valid;
  logic [3:0]  word_addr;
  logic [31:0] word_data;
  logic        taking_last;

  assign taking_last = cfg_valid && cfg_ready && (cfg_addr == 4'd14);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      word_valid <= 1'b0;
      word_addr  <= '0;
      word_data  <= '0;
    end else begin
      word_valid <= cfg_valid && cfg_ready;
      if (cfg_valid && cfg_ready) begin
        word_addr <= cfg_addr;
        word_data <= cfg_data;
      end
    end
  end

  // configuration words
  logic        enable;
  logic [15:0] pace;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      enable           <= 1'b0;
      parity           <= 1'b0;
      width_bursts     <= '0;
      out_height       <= '0;
      field_lines      <= '0;
      scale_step       <= '0;
      pace             <= '0;
      field_base0      <= '0;
      field_base1      <= '0;
      field_base2      <= '0;
      field_pitch      <= '0;
      hist_rd_base     <= '0;
      hist_wr_base     <= '0;
      hist_pitch       <= '0;
      out_pitch        <= '0;
      motion_threshold <= '0;
      motion_shift     <= '0;
      motion_decay     <= '0;
      out_base         <= '0;
    end else if (word_valid) begin
      case (word_addr)
        4'd0: begin
          enable <= word_data[0];
          parity <= word_data[1];
        end
        4'd1: begin
          width_bursts <= word_data[10:5];
          out_height   <= word_data[26:16];
        end
        4'd2: field_lines <= word_data[9:0];
        4'd3: scale_step <= word_data[15:0];
        4'd4: pace <= word_data[15:0];
        4'd5: field_base0 <= word_data[31:6];
        4'd6: field_base1 <= word_data[31:6];
        4'd7: field_base2 <= word_data[31:6];
        4'd8: field_pitch <= word_data[31:6];
        4'd9: hist_rd_base <= word_data[31:6];
        4'd10: hist_wr_base <= word_data[31:6];
        4'd11: hist_pitch <= word_data[31:6];
        4'd12: out_pitch <= word_data[31:6];
        4'd13: begin
          motion_threshold <= word_data[7:0];
          motion_shift     <= word_data[9:8];
          motion_decay     <= word_data[19:16];
        end
        4'd14: out_base <= word_data[31:6];
        default: ;
      endcase
    end
  end

  // field start and end
  logic       start_cycle;
  logic       geometry_bad;
  logic       finish;
  logic       error;
  logic       last_word_taken;

  assign last_word_taken = word_valid && (word_addr == 4'd14);

  // a width beyond 31 bursts or no lines at all would overrun the line
  // counters, so such a set ends at once with an error
  assign geometry_bad = width_bursts[5] || (width_bursts == 6'd0) || (field_lines == 10'd0);
  assign field_start  = start_cycle && !geometry_bad;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      start_cycle       <= 1'b0;
      status_busy       <= 1'b0;
      cfg_ready         <= 1'b0;
      status_field_done <= 1'b0;
      error             <= 1'b0;
    end else begin
      start_cycle       <= last_word_taken && enable;
      status_field_done <= finish;
      if (last_word_taken && enable) begin
        status_busy <= 1'b1;
      end else if (finish) begin
        status_busy <= 1'b0;
      end
      cfg_ready <= !(status_busy || ((taking_last || last_word_taken) && enable)) || finish;
      if (start_cycle) begin
        error <= geometry_bad;
      end else if (fetch_error || write_error || (finish && output_short)) begin
        error <= 1'b1;
      end
    end
  end

  assign status_error = error;

  // step sequencing
  logic        phase;
  logic        running;
  logic        all_started;
  logic [9:0]  x;
  logic [9:0]  remaining;
  logic [10:0] step_next;
  logic [9:0]  last_step;
  logic [1:0]  tail;
  logic        has_a;
  logic        has_b;
  logic        has_m;
  logic [3:0]  need;
  logic        next_has_a;
  logic        next_has_b;
  logic        next_has_m;
  logic [3:0]  next_need;
  logic [15:0] pace_count;
  logic [15:0] pace_limit;
  logic        pace_met;
  logic        step_go;
  logic        stall_read;
  logic        read_slot;

  assign last_step  = field_lines - {9'd0, parity};
  assign next_has_a = (step_next != 11'd0);
  assign next_has_b = (step_next < {1'b0, field_lines});
  assign next_has_m = next_has_a || parity;
  assign next_need  = {next_has_b, next_has_b, next_has_m, next_has_b};
  assign pace_met   = (pace_count >= pace_limit);

  assign step_go = status_busy && !start_cycle && phase && !running && !all_started && pace_met
                   && ((next_need & ~stream_ready) == 4'd0);

  // every pipeline register and memory access waits while advance is low, which freezes
  // the whole slot schedule on an empty stream or a full write buffer
  assign read_slot  = !phase && running;
  assign stall_read = read_slot && ((need & ~stream_ready) != 4'd0);
  assign advance    = !(stall_read || write_blocked);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase       <= 1'b0;
      running     <= 1'b0;
      all_started <= 1'b1;
      x           <= '0;
      remaining   <= '0;
      step_next   <= '0;
      tail        <= '0;
      has_a       <= 1'b0;
      has_b       <= 1'b0;
      has_m       <= 1'b0;
      need        <= '0;
      pace_count  <= '1;
      pace_limit  <= '0;
    end else if (start_cycle) begin
      running     <= 1'b0;
      all_started <= geometry_bad;
      step_next   <= '0;
      tail        <= '0;
      pace_count  <= '1;
      pace_limit  <= (pace == 16'd0) ? 16'd0 : pace - 16'd1;
    end else if (advance) begin
      phase <= !phase;
      if (step_go) begin
        running     <= 1'b1;
        x           <= '0;
        remaining   <= {width_bursts[4:0] - 5'd1, 5'h1f};
        step_next   <= step_next + 11'd1;
        all_started <= (step_next == {1'b0, last_step});
        has_a       <= next_has_a;
        has_b       <= next_has_b;
        has_m       <= next_has_m;
        need        <= next_need;
      end
      if (read_slot) begin
        x         <= x + 10'd1;
        remaining <= remaining - 10'd1;
        tail      <= 2'(SPAN);
        if (remaining == 10'd0) begin
          running <= 1'b0;
        end
      end else if (!phase && (tail != 2'd0)) begin
        tail <= tail - 2'd1;
      end
      if (read_slot && (x == 10'd0)) begin
        pace_count <= 16'd1;
      end else if (pace_count != 16'hffff) begin
        pace_count <= pace_count + 16'd1;
      end
    end else if (pace_count != 16'hffff) begin
      pace_count <= pace_count + 16'd1;
    end
  end

  assign stream_take = (read_slot && advance) ? need : 4'd0;
  assign take_x      = x[4:0];

  // slot tokens and tags
  logic        tag0_near_start_hi;
  logic [1:0]  tag0_near_start;
  logic [1:0]  tag0_near_end;
  logic [18:0] tag0;
  logic [18:0] tag1;
  logic [18:0] tag3;
  logic [18:0] tag5;
  logic [6:1]  token_q;

  assign token[0] = !phase && (running || (tail != 2'd0));
  assign token[6:1] = token_q;

  assign tag0_near_start_hi = (x[9:2] != 8'd0);
  assign tag0_near_start    = tag0_near_start_hi ? 2'd3 : x[1:0];
  assign tag0_near_end      = (remaining[9:2] != 8'd0) ? 2'd3 : remaining[1:0];
  assign tag0 = {tag0_near_end, tag0_near_start, (remaining == 10'd0), has_m, has_b, has_a, running, x};

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      token_q <= '0;
    end else if (advance) begin
      token_q <= token[5:0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (advance && token[0]) begin
      tag1 <= tag0;
    end
    if (advance && token[2]) begin
      tag3 <= tag1;
    end
    if (advance && token[4]) begin
      tag5 <= tag3;
    end
  end

  assign tag1_read       = tag1[10];
  assign tag3_x          = tag3[9:0];
  assign tag3_read       = tag3[10];
  assign tag3_has_a      = tag3[11];
  assign tag3_has_b      = tag3[12];
  assign tag3_last       = tag3[14];
  assign tag5_x          = tag5[9:0];
  assign tag5_read       = tag5[10];
  assign tag5_has_a      = tag5[11];
  assign tag5_has_b      = tag5[12];
  assign tag5_has_m      = tag5[13];
  assign tag5_near_start = tag5[16:15];
  assign tag5_near_end   = tag5[18:17];

  assign finish = status_busy && !start_cycle && all_started && !running && (tail == 2'd0)
                  && (token_q == 6'd0) && pipeline_idle;

endmodule
