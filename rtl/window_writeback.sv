module window_writeback (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         test_mode,
  input  logic         advance,
  input  logic         field_start,
  input  logic [25:0]  hist_base,
  input  logic [25:0]  hist_pitch,

  input  logic         pixel_valid,
  input  logic         pixel_lane,
  input  logic [9:0]   pixel_x,
  input  logic [15:0]  pixel_data,
  input  logic [25:0]  line_addr_missing,
  input  logic [25:0]  line_addr_existing,

  input  logic         hist_valid,
  input  logic [9:0]   hist_x,
  input  logic         hist_last,
  input  logic [3:0]   hist_data,
  input  logic [12:0]  hist_bursts_received,

  output logic         wr_req_valid,
  input  logic         wr_req_ready,
  output logic         wr_req_stream,
  output logic [31:0]  wr_req_addr,
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [127:0] wr_data,
  output logic [15:0]  wr_strb,
  output logic         wr_last,
  input  logic         wr_resp_valid,
  input  logic         wr_resp_error,

  output logic         blocked,
  output logic         write_error,
  output logic         busy
);

  // pixel bursts in two slots of four words, shared by the two lanes
  // a lane packs seven pixels and stores its word with the eighth, and a slot word is free again
  // once it has been loaded as a beat. Two slots then carry both lanes of a step without a stall.
  logic [15:0]  pixel_pack [2][7];
  logic [127:0] pixel_store [2][4];
  logic [3:0]   held [2];
  logic [1:0]   slot_full;
  logic [25:0]  slot_addr [2];
  logic [1:0]   lane_slot;
  logic         older;
  logic         pixel_write;
  logic         word_end;
  logic         burst_start;
  logic         burst_end;
  logic [1:0]   word_index;
  logic         target;
  logic         target_held;
  logic [127:0] packed_word;
  logic [25:0]  lane_addr;

  assign pixel_write = pixel_valid && advance;
  assign word_end    = (pixel_x[2:0] == 3'd7);
  assign word_index  = pixel_x[4:3];
  assign burst_start = (word_index == 2'd0);
  assign burst_end   = (word_index == 2'd3);
  assign target      = burst_start ? held[0][0] : lane_slot[pixel_lane];
  assign target_held = held[target][word_index];
  assign lane_addr   = pixel_lane ? line_addr_existing : line_addr_missing;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    for (genvar p = 0; p < 7; p++) begin : g_pack
      gated_register #(.WIDTH(16)) u_pack (
        .clk       (clk_core),
        .enable    (pixel_write && (pixel_lane == 1'(l)) && (pixel_x[2:0] == 3'(p))),
        .test_mode (test_mode),
        .d         (pixel_data),
        .q         (pixel_pack[l][p])
      );
    end
  end

  always_comb begin
    for (int p = 0; p < 7; p++) begin
      packed_word[16*p +: 16] = pixel_pack[pixel_lane][p];
    end
    packed_word[127:112] = pixel_data;
  end

  for (genvar t = 0; t < 2; t++) begin : g_slot
    for (genvar w = 0; w < 4; w++) begin : g_word
      gated_register #(.WIDTH(128)) u_word (
        .clk       (clk_core),
        .enable    (pixel_write && word_end && (target == 1'(t)) && (word_index == 2'(w))),
        .test_mode (test_mode),
        .d         (packed_word),
        .q         (pixel_store[t][w])
      );
    end
  end

  // history bursts, where seven nibbles wait and the eighth completes a quarter word
  logic [3:0]  hist_pack [7];
  logic [31:0] hist_store [4][4];
  logic        chunk_write;
  logic        hist_used;
  logic        hist_full;
  logic        hist_sending;
  logic [1:0]  hist_last_word;
  logic [25:0] hist_addr;
  logic [25:0] hist_line;
  logic [31:0] chunk;
  logic [12:0] hist_written;

  assign chunk_write = hist_valid && advance && (hist_x[2:0] == 3'd7);
  assign chunk = {hist_data, hist_pack[6], hist_pack[5], hist_pack[4], hist_pack[3], hist_pack[2],
                  hist_pack[1], hist_pack[0]};

  always_ff @(posedge clk_core) begin
    if (hist_valid && advance && (hist_x[2:0] != 3'd7)) begin
      hist_pack[hist_x[2:0]] <= hist_data;
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_hist_word
    for (genvar q = 0; q < 4; q++) begin : g_quarter
      gated_register #(.WIDTH(32)) u_quarter (
        .clk       (clk_core),
        .enable    (chunk_write && (hist_x[6:3] == 4'(4 * w + q))),
        .test_mode (test_mode),
        .d         (chunk),
        .q         (hist_store[w][q])
      );
    end
  end

  assign blocked = (pixel_valid && word_end && target_held)
                   || (hist_valid && (hist_x[2:0] == 3'd7) && hist_full);

  // burst requests and beats
  localparam logic [1:0] WRITE_IDLE    = 2'd0;
  localparam logic [1:0] WRITE_REQUEST = 2'd1;
  localparam logic [1:0] WRITE_DATA    = 2'd2;

  logic [1:0]   write_state;
  logic [1:0]   source;
  logic [1:0]   beat;
  logic         prefer_hist;
  logic [1:0]   pixel_ready;
  logic         pixel_choice;
  logic         hist_allowed;
  logic         choose_hist;
  logic         choose_pixel;
  logic         load_beat;
  logic [127:0] beat_data;
  logic [9:0]   outstanding;

  assign pixel_ready  = slot_full;
  assign pixel_choice = (pixel_ready == 2'b11) ? older : pixel_ready[1];
  assign hist_allowed = hist_full && !hist_sending && (hist_written < hist_bursts_received);
  assign choose_hist  = hist_allowed && ((pixel_ready == 2'b00) || prefer_hist);
  assign choose_pixel = !choose_hist && (pixel_ready != 2'b00);
  assign load_beat    = (write_state == WRITE_DATA) && (!wr_valid || wr_ready);

  always_comb begin
    if (source[1]) begin
      beat_data = {hist_store[beat][3], hist_store[beat][2], hist_store[beat][1], hist_store[beat][0]};
    end else begin
      beat_data = pixel_store[source[0]][beat];
    end
  end

  // slot words held until loaded as beats
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      held[0]   <= '0;
      held[1]   <= '0;
      slot_full <= '0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        for (int w = 0; w < 4; w++) begin
          if (pixel_write && word_end && (target == 1'(t)) && (word_index == 2'(w))) begin
            held[t][w] <= 1'b1;
          end else if (load_beat && !source[1] && (source[0] == 1'(t)) && (beat == 2'(w))) begin
            held[t][w] <= 1'b0;
          end
        end
        if (pixel_write && word_end && burst_end && (target == 1'(t))) begin
          slot_full[t] <= 1'b1;
        end else if ((write_state == WRITE_IDLE) && choose_pixel && (pixel_choice == 1'(t))) begin
          slot_full[t] <= 1'b0;
        end
      end
    end
  end

  gated_register #(.WIDTH(128)) u_beat_data (
    .clk       (clk_core),
    .enable    (load_beat),
    .test_mode (test_mode),
    .d         (beat_data),
    .q         (wr_data)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slot_addr[0]   <= '0;
      slot_addr[1]   <= '0;
      lane_slot      <= '0;
      older          <= 1'b0;
      hist_used      <= 1'b0;
      hist_full      <= 1'b0;
      hist_sending   <= 1'b0;
      hist_last_word <= '0;
      hist_addr      <= '0;
      hist_line      <= '0;
      hist_written   <= '0;
      write_state    <= WRITE_IDLE;
      source         <= '0;
      beat           <= '0;
      prefer_hist    <= 1'b0;
      wr_req_valid   <= 1'b0;
      wr_req_stream  <= 1'b0;
      wr_req_addr    <= '0;
      wr_valid       <= 1'b0;
      wr_strb        <= '0;
      wr_last        <= 1'b0;
      outstanding    <= '0;
    end else begin
      outstanding <= outstanding + 10'(wr_req_valid && wr_req_ready) - 10'(wr_resp_valid);

      if (field_start) begin
        hist_line    <= hist_base;
        hist_written <= '0;
      end

      // filling
      if (pixel_write && word_end) begin
        if (burst_start) begin
          slot_addr[target]     <= lane_addr + {21'd0, pixel_x[9:5]};
          lane_slot[pixel_lane] <= target;
        end
        if (burst_end) begin
          older <= slot_full[!target] ? !target : target;
        end
      end
      if (chunk_write) begin
        hist_used <= 1'b1;
        if ((hist_x[6:3] == 4'd15) || hist_last) begin
          hist_full      <= 1'b1;
          hist_last_word <= hist_x[6:5];
          hist_addr      <= hist_line + {23'd0, hist_x[9:7]};
        end
        if (hist_last) begin
          hist_line <= hist_line + hist_pitch;
        end
      end

      // sending
      if (wr_valid && wr_ready && !load_beat) begin
        wr_valid <= 1'b0;
      end
      case (write_state)
        WRITE_IDLE: begin
          if (choose_hist) begin
            wr_req_valid  <= 1'b1;
            wr_req_stream <= 1'b1;
            wr_req_addr   <= {hist_addr, 6'd0};
            source        <= 2'd2;
            hist_sending  <= 1'b1;
            prefer_hist   <= 1'b0;
            write_state   <= WRITE_REQUEST;
          end else if (choose_pixel) begin
            wr_req_valid  <= 1'b1;
            wr_req_stream <= 1'b0;
            wr_req_addr   <= {slot_addr[pixel_choice], 6'd0};
            source        <= {1'b0, pixel_choice};
            prefer_hist   <= 1'b1;
            write_state   <= WRITE_REQUEST;
          end
        end
        WRITE_REQUEST: begin
          if (wr_req_ready) begin
            wr_req_valid <= 1'b0;
            beat         <= '0;
            write_state  <= WRITE_DATA;
            if (source[1]) begin
              hist_written <= hist_written + 13'd1;
            end
          end
        end
        WRITE_DATA: begin
          if (load_beat) begin
            wr_valid <= 1'b1;
            wr_strb  <= (source[1] && (beat > hist_last_word)) ? 16'h0000 : 16'hffff;
            wr_last  <= (beat == 2'd3);
            beat     <= beat + 2'd1;
            if (beat == 2'd3) begin
              write_state <= WRITE_IDLE;
              if (source[1]) begin
                hist_used    <= 1'b0;
                hist_full    <= 1'b0;
                hist_sending <= 1'b0;
              end
            end
          end
        end
        default: write_state <= WRITE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (wr_resp_valid) begin
      assert (outstanding != 10'd0)
        else $error("write response without an outstanding burst");
    end
  end

  assign write_error = wr_resp_valid && wr_resp_error;

  assign busy = (held[0] != 4'd0) || (held[1] != 4'd0) || hist_used || hist_full
                || (write_state != WRITE_IDLE) || wr_valid || (outstanding != 10'd0);

endmodule
