module vertical_scaler (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic        advance,
  input  logic        field_start,
  input  logic        parity,
  input  logic [10:0] out_height,
  input  logic [15:0] scale_step,
  input  logic [25:0] out_base,
  input  logic [25:0] out_pitch,

  input  logic        ahead_token,
  input  logic [9:0]  ahead_x,
  input  logic        ahead_has_m,
  input  logic        ahead_has_e,

  input  logic        in_token,
  input  logic [15:0] missing,
  input  logic [15:0] existing,
  input  logic [9:0]  in_x,
  input  logic        in_has_m,
  input  logic        in_has_e,

  output logic        line_enable,
  output logic        line_write,
  output logic [8:0]  line_addr,
  output logic [31:0] line_wdata,
  input  logic [31:0] line_rdata,

  output logic        out_valid,
  output logic        out_lane,
  output logic [9:0]  out_x,
  output logic [15:0] out_pixel,
  output logic [25:0] line_addr_missing,
  output logic [25:0] line_addr_existing,
  output logic        lines_short,
  output logic        busy
);

  logic scale_token5;
  logic scale_token7;
  logic stage1_token;
  logic stage2_token;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      scale_token5 <= 1'b0;
      scale_token7 <= 1'b0;
      stage1_token <= 1'b0;
      stage2_token <= 1'b0;
    end else if (advance) begin
      scale_token5 <= ahead_token;
      scale_token7 <= in_token;
      stage1_token <= in_token || scale_token7;
      stage2_token <= stage1_token;
    end
  end

  // output line planner, which keeps the next two output lines ahead of the frame lines
  logic [10:0] frame_existing;
  logic [10:0] frame_missing;
  logic [10:0] line_index;
  logic [15:0] line_source;
  logic [3:0]  line_phase;
  logic [25:0] line_address;
  logic [26:0] next_position;
  logic [15:0] next_source;
  logic [3:0]  next_phase;
  logic [25:0] next_address;
  logic [1:0]  advances;
  logic        derive;
  logic        latch_step;
  logic        line_ok;
  logic        next_ok;
  logic        pick_missing;
  logic        pick_existing;
  logic [11:0] position_fraction;

  assign frame_missing = frame_existing - 11'd1;
  assign line_ok       = (line_index < out_height);
  assign next_ok       = (line_index + 11'd1 < out_height);
  assign latch_step    = advance && scale_token5 && (ahead_x == 10'd0);

  assign pick_missing  = ahead_has_m && line_ok && (line_source == {5'd0, frame_missing});
  assign pick_existing = ahead_has_e && (pick_missing ? (next_ok && (next_source == {5'd0, frame_existing}))
                                                      : (line_ok && (line_source == {5'd0, frame_existing})));

  assign position_fraction = 12'd0 - next_position[11:0];

  logic        step_missing;
  logic [3:0]  step_phase_missing;
  logic        step_existing;
  logic [3:0]  step_phase_existing;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frame_existing      <= '0;
      line_index          <= '0;
      line_source         <= '0;
      line_phase          <= '0;
      line_address        <= '0;
      next_position       <= '0;
      next_source         <= '0;
      next_phase          <= '0;
      next_address        <= '0;
      advances            <= '0;
      derive              <= 1'b0;
      step_missing        <= 1'b0;
      step_phase_missing  <= '0;
      line_addr_missing   <= '0;
      step_existing       <= 1'b0;
      step_phase_existing <= '0;
      line_addr_existing  <= '0;
    end else if (field_start) begin
      // start one line before line 0 and advance once
      frame_existing <= {10'd0, parity};
      line_index     <= '1;
      next_position  <= '0;
      next_address   <= out_base;
      advances       <= 2'd1;
      derive         <= 1'b1;
    end else begin
      if (latch_step) begin
        frame_existing      <= frame_existing + 11'd2;
        advances            <= 2'(pick_missing) + 2'(pick_existing);
        step_missing        <= pick_missing;
        step_phase_missing  <= line_phase;
        line_addr_missing   <= line_address;
        step_existing       <= pick_existing;
        step_phase_existing <= pick_missing ? next_phase : line_phase;
        line_addr_existing  <= pick_missing ? next_address : line_address;
      end else if (derive) begin
        next_source <= {1'b0, next_position[26:12]} + {15'd0, (next_position[11:0] != 12'd0)};
        next_phase  <= position_fraction[11:8];
        derive      <= 1'b0;
      end else if (advances != 2'd0) begin
        line_index    <= line_index + 11'd1;
        line_source   <= next_source;
        line_phase    <= next_phase;
        line_address  <= next_address;
        next_position <= next_position + {11'd0, scale_step};
        next_address  <= next_address + out_pitch;
        advances      <= advances - 2'd1;
        derive        <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (latch_step) begin
      assert (!derive && (advances == 2'd0))
        else $error("line planner still busy at a step start");
    end
  end

  assign lines_short = line_ok;

  // previous frame line, read in the second cycle of a slot and written in the first
  logic        read_line;
  logic        write_line;
  logic [31:0] previous_word;
  logic [15:0] existing_even;

  assign read_line  = ahead_token && ahead_has_m && !ahead_x[0];
  assign write_line = scale_token7 && in_has_e && in_x[0];

  assign line_enable = advance && (read_line || write_line);
  assign line_write  = write_line;
  assign line_addr   = write_line ? in_x[9:1] : ahead_x[9:1];
  assign line_wdata  = {existing, existing_even};

  gated_register #(.WIDTH(32)) u_previous_word (
    .clk       (clk_core),
    .enable    (advance && scale_token5 && ahead_has_m && !ahead_x[0]),
    .test_mode (test_mode),
    .d         (line_rdata),
    .q         (previous_word)
  );

  gated_register #(.WIDTH(16)) u_existing_even (
    .clk       (clk_core),
    .enable    (advance && scale_token7 && !in_x[0]),
    .test_mode (test_mode),
    .d         (existing),
    .q         (existing_even)
  );

  always_ff @(posedge clk_core) begin
    assert (!(read_line && write_line))
      else $error("scaler line read and write in one cycle");
  end

  // missing pixel in the first cycle of the slot, existing pixel in the second
  logic [15:0] upper;
  logic [15:0] lower;
  logic [3:0]  phase_d;
  logic        select_d;
  logic [8:0]  delta_luma_d;
  logic [8:0]  delta_chroma_d;

  always_comb begin
    if (in_token) begin
      upper    = in_x[0] ? previous_word[31:16] : previous_word[15:0];
      lower    = missing;
      phase_d  = step_phase_missing;
      select_d = step_missing && in_has_m;
    end else begin
      upper    = missing;
      lower    = existing;
      phase_d  = step_phase_existing;
      select_d = step_existing && in_has_e;
    end
  end

  assign delta_luma_d   = {1'b0, upper[7:0]} - {1'b0, lower[7:0]};
  assign delta_chroma_d = {1'b0, upper[15:8]} - {1'b0, lower[15:8]};

  logic signed [8:0] delta_luma;
  logic signed [8:0] delta_chroma;
  logic [15:0]       base;
  logic [3:0]        phase;
  logic              select;
  logic              lane;
  logic [9:0]        stage1_x;

  gated_register #(.WIDTH(50)) u_stage1 (
    .clk       (clk_core),
    .enable    (advance && (in_token || scale_token7)),
    .test_mode (test_mode),
    .d         ({scale_token7, select_d, in_x, phase_d, delta_chroma_d, delta_luma_d, lower}),
    .q         ({lane, select, stage1_x, phase, delta_chroma, delta_luma, base})
  );

  // (q * P + (16 - q) * Q + 8) >> 4 as (16 * Q + q * (P - Q) + 8) >> 4
  logic signed [4:0]  phase_signed;
  logic signed [13:0] base_luma;
  logic signed [13:0] base_chroma;
  logic signed [13:0] sum_luma;
  logic signed [13:0] sum_chroma;
  logic               out_select;

  assign phase_signed = {1'b0, phase};
  assign base_luma    = {2'b00, base[7:0], 4'b1000};
  assign base_chroma  = {2'b00, base[15:8], 4'b1000};
  assign sum_luma     = base_luma + phase_signed * delta_luma;
  assign sum_chroma   = base_chroma + phase_signed * delta_chroma;

  gated_register #(.WIDTH(28)) u_stage2 (
    .clk       (clk_core),
    .enable    (advance && stage1_token),
    .test_mode (test_mode),
    .d         ({lane, select, stage1_x, sum_chroma[11:4], sum_luma[11:4]}),
    .q         ({out_lane, out_select, out_x, out_pixel})
  );

  assign out_valid = stage2_token && out_select;

  assign busy = derive || (advances != 2'd0) || scale_token5 || scale_token7 || stage1_token
                || stage2_token;

endmodule
