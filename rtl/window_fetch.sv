module window_fetch (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         test_mode,
  input  logic         field_start,
  input  logic [5:0]   width_bursts,
  input  logic [9:0]   field_lines,
  input  logic [25:0]  field_base0,
  input  logic [25:0]  field_base1,
  input  logic [25:0]  field_base2,
  input  logic [25:0]  field_pitch,
  input  logic [25:0]  hist_base,
  input  logic [25:0]  hist_pitch,

  output logic         rd_req_valid,
  input  logic         rd_req_ready,
  output logic [1:0]   rd_req_stream,
  output logic [31:0]  rd_req_addr,
  input  logic         rd_valid,
  input  logic [127:0] rd_data,
  input  logic [1:0]   rd_stream,
  input  logic         rd_last,
  input  logic         rd_error,

  input  logic [3:0]   take,
  input  logic [4:0]   take_x,
  output logic [3:0]   stream_ready,
  output logic [15:0]  pixel_new,
  output logic [15:0]  pixel_woven,
  output logic [7:0]   luma_old,
  output logic [3:0]   history_old,
  output logic         read_error,
  output logic [12:0]  hist_bursts_received
);

  // field streams hold 12 words, so a burst is asked for while eight words
  // (128 cycles of pixels) are still ahead; a history word lasts 64 cycles
  localparam int FIELD_DEPTH   = 12;
  localparam int HISTORY_DEPTH = 6;

  logic [3:0]   write_ptr [4];
  logic [3:0]   read_ptr [4];
  logic [3:0]   present [4];
  logic [3:0]   reserved [4];
  logic [3:0]   last_word [4];
  logic [127:0] head [4];
  logic [3:0]   push;
  logic [3:0]   pop;
  logic [3:0]   reserve;
  logic         drop;
  logic         hist_keep;
  logic [4:0]   hist_beat;
  logic [4:0]   hist_line_bursts;
  logic [4:0]   bursts_per_line [4];

  assign hist_line_bursts = 5'((width_bursts + 6'd3) >> 2);
  assign bursts_per_line[0] = width_bursts[4:0];
  assign bursts_per_line[1] = width_bursts[4:0];
  assign bursts_per_line[2] = width_bursts[4:0];
  assign bursts_per_line[3] = hist_line_bursts;

  // history beats past the line are dropped
  assign hist_keep = ({1'b0, hist_beat} < width_bursts);
  assign drop = rd_valid && (rd_stream == 2'd3) && !hist_keep;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      push[s] = rd_valid && (rd_stream == 2'(s)) && ((s != 3) || hist_keep);
      if (s == 3) begin
        pop[s] = take[s] && (take_x == 5'd31);
      end else begin
        pop[s] = take[s] && (take_x[2:0] == 3'd7);
      end
      stream_ready[s] = (present[s] != 4'd0);
    end
  end

  // stream buffers
  for (genvar s = 0; s < 4; s++) begin : g_stream
    localparam int DEPTH = (s == 3) ? HISTORY_DEPTH : FIELD_DEPTH;
    localparam int INDEX = $clog2(DEPTH);

    logic [127:0] words [DEPTH];

    for (genvar i = 0; i < DEPTH; i++) begin : g_word
      gated_register #(.WIDTH(128)) u_word (
        .clk       (clk_core),
        .enable    (push[s] && (write_ptr[s] == 4'(i))),
        .test_mode (test_mode),
        .d         (rd_data),
        .q         (words[i])
      );
    end

    assign last_word[s] = 4'(DEPTH - 1);
    assign head[s]      = words[read_ptr[s][INDEX-1:0]];
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int s = 0; s < 4; s++) begin
        write_ptr[s] <= '0;
        read_ptr[s]  <= '0;
        present[s]   <= '0;
        reserved[s]  <= '0;
      end
      hist_beat            <= '0;
      hist_bursts_received <= '0;
    end else if (field_start) begin
      for (int s = 0; s < 4; s++) begin
        write_ptr[s] <= '0;
        read_ptr[s]  <= '0;
        present[s]   <= '0;
        reserved[s]  <= '0;
      end
      hist_beat            <= '0;
      hist_bursts_received <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (push[s]) begin
          write_ptr[s] <= (write_ptr[s] == last_word[s]) ? 4'd0 : write_ptr[s] + 4'd1;
        end
        if (pop[s]) begin
          read_ptr[s] <= (read_ptr[s] == last_word[s]) ? 4'd0 : read_ptr[s] + 4'd1;
        end
        present[s]   <= present[s] + 4'(push[s]) - 4'(pop[s]);
        reserved[s]  <= reserved[s] + (reserve[s] ? 4'd4 : 4'd0) - 4'(pop[s])
                        - 4'((s == 3) && drop);
      end
      if (rd_valid && (rd_stream == 2'd3)) begin
        if (hist_beat == {hist_line_bursts[2:0] - 3'd1, 2'b11}) begin
          hist_beat <= '0;
        end else begin
          hist_beat <= hist_beat + 5'd1;
        end
        if (rd_last) begin
          hist_bursts_received <= hist_bursts_received + 13'd1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rd_valid) begin
      assert (reserved[rd_stream] != present[rd_stream])
        else $error("read beat for stream %0d without an outstanding burst", rd_stream);
    end
  end

  assign read_error = rd_valid && rd_error;

  // burst requests
  logic [25:0] next_addr [4];
  logic [25:0] line_base [4];
  logic [4:0]  burst [4];
  logic [9:0]  line [4];
  logic [3:0]  done;
  logic [3:0]  eligible;
  logic [1:0]  priority_stream;
  logic [1:0]  pick;
  logic        pick_any;
  logic        pick_now;
  logic        picked;
  logic [1:0]  picked_stream;
  logic        update;
  logic [1:0]  update_stream;
  logic        update_last;
  logic [25:0] update_base;
  logic [25:0] update_step;
  logic        pick_last;
  logic [25:0] pitch [4];

  assign pitch[0] = field_pitch;
  assign pitch[1] = field_pitch;
  assign pitch[2] = field_pitch;
  assign pitch[3] = hist_pitch;

  // eligibility is registered to keep the pick off the counter adders. Being one cycle
  // old, it leaves out the stream whose burst and line counters are being updated.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      eligible <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        eligible[s] <= !done[s] && (reserved[s] <= last_word[s] - 4'd3) && !field_start
                       && !(update && (update_stream == 2'(s)));
      end
    end
  end

  always_comb begin
    pick_any = 1'b0;
    pick     = priority_stream;
    for (int i = 3; i >= 0; i--) begin
      if (eligible[2'(priority_stream + 2'(i))]) begin
        pick_any = 1'b1;
        pick     = 2'(priority_stream + 2'(i));
      end
    end
  end

  assign pick_now = pick_any && !rd_req_valid && !picked && !update;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      reserve[s] = pick_now && (pick == 2'(s));
    end
  end

  // a pick is registered, its request and adder operands follow, the sum one cycle later
  assign pick_last = (burst[picked_stream] == bursts_per_line[picked_stream] - 5'd1);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rd_req_valid    <= 1'b0;
      rd_req_stream   <= '0;
      rd_req_addr     <= '0;
      priority_stream <= '0;
      picked          <= 1'b0;
      picked_stream   <= '0;
      update          <= 1'b0;
      update_stream   <= '0;
      update_last     <= 1'b0;
      update_base     <= '0;
      update_step     <= '0;
      done            <= '1;
      for (int s = 0; s < 4; s++) begin
        next_addr[s] <= '0;
        line_base[s] <= '0;
        burst[s]     <= '0;
        line[s]      <= '0;
      end
    end else if (field_start) begin
      rd_req_valid <= 1'b0;
      picked       <= 1'b0;
      update       <= 1'b0;
      done         <= '0;
      next_addr[0] <= field_base0;
      next_addr[1] <= field_base1;
      next_addr[2] <= field_base2;
      next_addr[3] <= hist_base;
      line_base[0] <= field_base0;
      line_base[1] <= field_base1;
      line_base[2] <= field_base2;
      line_base[3] <= hist_base;
      for (int s = 0; s < 4; s++) begin
        burst[s] <= '0;
        line[s]  <= '0;
      end
    end else begin
      picked <= pick_now;
      update <= picked;
      if (pick_now) begin
        picked_stream   <= pick;
        priority_stream <= pick + 2'd1;
      end
      if (picked) begin
        rd_req_valid  <= 1'b1;
        rd_req_stream <= picked_stream;
        rd_req_addr   <= {next_addr[picked_stream], 6'd0};
        update_stream <= picked_stream;
        update_last   <= pick_last;
        update_base   <= pick_last ? line_base[picked_stream] : next_addr[picked_stream];
        update_step   <= pick_last ? pitch[picked_stream] : 26'd1;
      end else if (rd_req_ready) begin
        rd_req_valid <= 1'b0;
      end
      if (update) begin
        next_addr[update_stream] <= update_base + update_step;
        if (update_last) begin
          line_base[update_stream] <= update_base + update_step;
          burst[update_stream]     <= '0;
          line[update_stream]      <= line[update_stream] + 10'd1;
          done[update_stream]      <= (line[update_stream] == field_lines - 10'd1);
        end else begin
          burst[update_stream] <= burst[update_stream] + 5'd1;
        end
      end
    end
  end

  // consumer side
  gated_register #(.WIDTH(16)) u_pixel_new (
    .clk       (clk_core),
    .enable    (take[0]),
    .test_mode (test_mode),
    .d         (head[0][16*take_x[2:0] +: 16]),
    .q         (pixel_new)
  );

  gated_register #(.WIDTH(16)) u_pixel_woven (
    .clk       (clk_core),
    .enable    (take[1]),
    .test_mode (test_mode),
    .d         (head[1][16*take_x[2:0] +: 16]),
    .q         (pixel_woven)
  );

  gated_register #(.WIDTH(8)) u_luma_old (
    .clk       (clk_core),
    .enable    (take[2]),
    .test_mode (test_mode),
    .d         (head[2][16*take_x[2:0] +: 8]),
    .q         (luma_old)
  );

  gated_register #(.WIDTH(4)) u_history_old (
    .clk       (clk_core),
    .enable    (take[3]),
    .test_mode (test_mode),
    .d         (head[3][4*take_x +: 4]),
    .q         (history_old)
  );

endmodule
