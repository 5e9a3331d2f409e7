module memory_arbiter (
  input  logic         clk_core,
  input  logic         rst_core_sync_n,
  input  logic         clk_mem,
  input  logic         rst_mem_sync_n,
  input  logic         test_mode,

  input  logic [3:0]   win_rd_req_valid,
  output logic [3:0]   win_rd_req_ready,
  input  logic [7:0]   win_rd_req_stream,
  input  logic [127:0] win_rd_req_addr,
  output logic [127:0] rd_data,
  output logic [1:0]   rd_stream,
  output logic         rd_last,
  output logic         rd_error,
  output logic [3:0]   win_rd_valid,
  input  logic [3:0]   win_wr_req_valid,
  output logic [3:0]   win_wr_req_ready,
  input  logic [3:0]   win_wr_req_stream,
  input  logic [127:0] win_wr_req_addr,
  input  logic [3:0]   win_wr_valid,
  output logic [3:0]   win_wr_ready,
  input  logic [511:0] win_wr_data,
  input  logic [63:0]  win_wr_strb,
  input  logic [3:0]   win_wr_last,
  output logic [3:0]   win_wr_resp_valid,
  output logic [3:0]   win_wr_resp_error,

  input  logic         comp_rd_req_valid,
  output logic         comp_rd_req_ready,
  input  logic [1:0]   comp_rd_req_window,
  input  logic [31:0]  comp_rd_req_addr,
  output logic         comp_rd_valid,

  output logic         mem_in_reset,
  output logic         event_mem_reset,

  output logic         mem_arvalid,
  input  logic         mem_arready,
  output logic [4:0]   mem_arid,
  output logic [31:0]  mem_araddr,
  output logic [7:0]   mem_arlen,
  output logic [2:0]   mem_arsize,
  output logic [1:0]   mem_arburst,
  input  logic         mem_rvalid,
  output logic         mem_rready,
  input  logic [4:0]   mem_rid,
  input  logic [127:0] mem_rdata,
  input  logic [1:0]   mem_rresp,
  input  logic         mem_rlast,
  output logic         mem_awvalid,
  input  logic         mem_awready,
  output logic [4:0]   mem_awid,
  output logic [31:0]  mem_awaddr,
  output logic [7:0]   mem_awlen,
  output logic [2:0]   mem_awsize,
  output logic [1:0]   mem_awburst,
  output logic         mem_wvalid,
  input  logic         mem_wready,
  output logic [127:0] mem_wdata,
  output logic [15:0]  mem_wstrb,
  output logic         mem_wlast,
  input  logic         mem_bvalid,
  output logic         mem_bready,
  input  logic [4:0]   mem_bid,
  input  logic [1:0]   mem_bresp
);

  localparam int READ_IDS = 20;
  localparam int WINDOW_BEAT_CAP = 32;

  localparam logic [1:0] LINK_DOWN    = 2'd0;
  localparam logic [1:0] LINK_REQUEST = 2'd1;
  localparam logic [1:0] LINK_UP      = 2'd2;
  localparam logic [1:0] LINK_CLEANUP = 2'd3;

  // link with the memory side
  logic [1:0]   link_state;
  logic [1:0]   link_state_next;
  logic [2:0]   settle_count;
  logic         link_request;
  logic         link_accept;
  logic         link_accept_seen;
  logic         linked;
  logic         cleanup;
  logic         cleanup_done;
  logic         core_clear;
  logic         error_phase;
  logic         memory_running;
  logic         memory_running_seen;
  logic         memory_running_before;
  logic [1:0]   status_age;

  // fifo ends
  logic         ar_push;
  logic         ar_push_ready;
  logic [30:0]  ar_push_data;
  logic         aw_push;
  logic         aw_push_ready;
  logic [30:0]  aw_push_data;
  logic         w_push;
  logic         w_push_ready;
  logic [143:0] w_push_data;
  logic         r_pop_valid;
  logic [134:0] r_pop_data;
  logic         b_pop_valid;
  logic [2:0]   b_pop_data;
  logic         mem_fifo_clear;
  logic         mem_fifo_drop;
  logic         ar_pop_valid;
  logic         ar_pop_ready;
  logic [30:0]  ar_pop_data;
  logic         aw_pop_valid;
  logic         aw_pop_ready;
  logic [30:0]  aw_pop_data;
  logic         w_pop_valid;
  logic         w_pop_ready;
  logic [143:0] w_pop_data;

  // read requests
  logic         comp_read_full;
  logic [1:0]   comp_read_window;
  logic [25:0]  comp_read_address;
  logic         comp_read_take;
  logic         comp_read_ok;
  logic         comp_read_grant;
  logic [3:0]   read_full;
  logic [1:0]   read_stream [4];
  logic [25:0]  read_address [4];
  logic [3:0]   read_take;
  logic [3:0]   read_ok;
  logic [3:0]   read_grant;
  logic [1:0]   read_pick;
  logic         read_found;
  logic [1:0]   read_last_window;
  logic         read_open;
  logic [5:0]   window_beats;
  logic         window_beat;

  // read ids
  logic [3:0]   id_bursts [READ_IDS];
  logic [1:0]   id_beat [READ_IDS];
  logic [READ_IDS-1:0] id_room;
  logic [READ_IDS-1:0] id_pending;
  logic [4:0]   ar_push_id;
  logic         beat_valid;
  logic [4:0]   beat_id;

  // read data
  logic         r_take;
  logic [4:0]   r_entry_id;
  logic         error_beat;
  logic [4:0]   error_id;
  logic         error_last;

  // write requests and data
  logic [3:0]   write_full;
  logic         write_stream [4];
  logic [25:0]  write_address [4];
  logic [3:0]   write_take;
  logic [3:0]   write_ok;
  logic [3:0]   write_grant;
  logic [1:0]   write_pick;
  logic         write_found;
  logic [1:0]   write_last_window;
  logic         write_open;
  logic [4:0]   write_outstanding [4];
  logic         pass_active;
  logic [1:0]   pass_window;
  logic [3:0]   pass_select;
  logic [1:0]   pass_count;
  logic         pass_open;
  logic         pass_beat;

  // write responses
  logic         b_take;
  logic [3:0]   error_response;

  // link control

  mvc_sync u_link_accept_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_sync_n),
    .async_in (link_accept),
    .sync_out (link_accept_seen)
  );

  // the accept level is used as soon as it is seen, because the fifo flags,
  // a cycle behind their synchronizers, show a pointer that jumped at a
  // memory reset no earlier than this
  assign linked     = (link_state == LINK_UP) && link_accept_seen;
  assign cleanup    = link_state == LINK_CLEANUP;
  assign core_clear = (link_state == LINK_DOWN) || cleanup;

  always_comb begin
    link_state_next = link_state;
    case (link_state)
      LINK_DOWN: begin
        if (settle_count == 3'd7) begin
          link_state_next = LINK_REQUEST;
        end
      end
      LINK_REQUEST: begin
        if (link_accept_seen) begin
          link_state_next = LINK_UP;
        end
      end
      LINK_UP: begin
        if (!link_accept_seen) begin
          link_state_next = LINK_CLEANUP;
        end
      end
      default: begin
        if (cleanup_done) begin
          link_state_next = LINK_DOWN;
        end
      end
    endcase
  end

  // a new link is asked for after eight cycles with the memory side seen
  // drained, which also lets the cleared pointers settle across
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      link_state   <= LINK_DOWN;
      link_request <= 1'b0;
      settle_count <= '0;
      error_phase  <= 1'b0;
    end else begin
      link_state   <= link_state_next;
      link_request <= (link_state_next == LINK_REQUEST) || (link_state_next == LINK_UP);
      error_phase  <= cleanup && !error_phase;
      if ((link_state != LINK_DOWN) || link_accept_seen) begin
        settle_count <= '0;
      end else if (settle_count != 3'd7) begin
        settle_count <= settle_count + 3'd1;
      end
    end
  end

  // memory reset status

  mvc_sync u_memory_running_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_sync_n),
    .async_in (memory_running),
    .sync_out (memory_running_seen)
  );

  // the level is held low for three edges after a core reset, until the
  // synchronizer shows the real value, to avoid a false memory reset
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      status_age            <= '0;
      memory_running_before <= 1'b0;
      mem_in_reset          <= 1'b0;
      event_mem_reset       <= 1'b0;
    end else begin
      if (status_age != 2'd3) begin
        status_age <= status_age + 2'd1;
      end
      memory_running_before <= memory_running_seen;
      mem_in_reset          <= (status_age == 2'd3) && !memory_running_seen;
      event_mem_reset       <= memory_running_before && !memory_running_seen;
    end
  end

  // read request slots

  assign comp_read_take = comp_rd_req_valid && comp_rd_req_ready;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      comp_read_full    <= 1'b0;
      comp_rd_req_ready <= 1'b0;
    end else begin
      comp_read_full    <= (comp_read_full && !comp_read_grant) || comp_read_take;
      comp_rd_req_ready <= !((comp_read_full && !comp_read_grant) || comp_read_take);
    end
  end

  gated_register #(.WIDTH(28)) u_comp_read_slot (
    .clk       (clk_core),
    .enable    (comp_read_take),
    .test_mode (test_mode),
    .d         ({comp_rd_req_window, comp_rd_req_addr[31:6]}),
    .q         ({comp_read_window, comp_read_address})
  );

  for (genvar w = 0; w < 4; w++) begin : g_read_slot
    assign read_take[w] = win_rd_req_valid[w] && win_rd_req_ready[w];

    always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
      if (!rst_core_sync_n) begin
        read_full[w]        <= 1'b0;
        win_rd_req_ready[w] <= 1'b0;
      end else begin
        read_full[w]        <= (read_full[w] && !read_grant[w]) || read_take[w];
        win_rd_req_ready[w] <= !((read_full[w] && !read_grant[w]) || read_take[w]);
      end
    end

    gated_register #(.WIDTH(28)) u_read_slot (
      .clk       (clk_core),
      .enable    (read_take[w]),
      .test_mode (test_mode),
      .d         ({win_rd_req_stream[2*w +: 2], win_rd_req_addr[32*w+6 +: 26]}),
      .q         ({read_stream[w], read_address[w]})
    );
  end

  // read grant

  always_comb begin
    for (int i = 0; i < READ_IDS; i++) begin
      id_room[i]    = id_bursts[i] != 4'd15;
      id_pending[i] = id_bursts[i] != 4'd0;
    end
  end

  assign read_open       = linked && ar_push_ready;
  assign comp_read_ok    = comp_read_full && id_room[{3'b100, comp_read_window}];
  assign comp_read_grant = read_open && comp_read_ok;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      read_ok[w] = read_full[w]
                && id_room[{1'b0, 2'(w), read_stream[w]}]
                && (window_beats <= 6'(WINDOW_BEAT_CAP - 4));
    end
  end

  always_comb begin
    read_pick  = read_last_window;
    read_found = 1'b0;
    read_grant = '0;
    for (int k = 1; k <= 4; k++) begin
      if (!read_found && read_ok[2'(read_last_window + k)]) begin
        read_pick  = 2'(read_last_window + k);
        read_found = 1'b1;
      end
    end
    if (read_open && !comp_read_ok && read_found) begin
      read_grant[read_pick] = 1'b1;
    end
  end

  assign ar_push = comp_read_grant || (read_grant != 4'd0);

  always_comb begin
    if (comp_read_ok) begin
      ar_push_id   = {3'b100, comp_read_window};
      ar_push_data = {3'b100, comp_read_window, comp_read_address};
    end else begin
      ar_push_id   = {1'b0, read_pick, read_stream[read_pick]};
      ar_push_data = {1'b0, read_pick, read_stream[read_pick], read_address[read_pick]};
    end
  end

  assign window_beat = win_rd_valid != 4'd0;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      read_last_window <= 2'd3;
      window_beats     <= '0;
    end else begin
      if (read_grant != 4'd0) begin
        read_last_window <= read_pick;
      end
      window_beats <= window_beats + ((read_grant != 4'd0) ? 6'd4 : 6'd0) - (window_beat ? 6'd1 : 6'd0);
    end
  end

  // bursts and beats by id

  assign beat_valid = window_beat || comp_rd_valid;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      for (int i = 0; i < READ_IDS; i++) begin
        id_bursts[i] <= '0;
        id_beat[i]   <= '0;
      end
    end else begin
      for (int i = 0; i < READ_IDS; i++) begin
        id_bursts[i] <= id_bursts[i]
                      + ((ar_push && (ar_push_id == 5'(i))) ? 4'd1 : 4'd0)
                      - ((beat_valid && (beat_id == 5'(i)) && (id_beat[i] == 2'd3)) ? 4'd1 : 4'd0);
        if (beat_valid && (beat_id == 5'(i))) begin
          id_beat[i] <= id_beat[i] + 2'd1;
        end
      end
    end
  end

  // read data

  assign r_take     = linked && r_pop_valid;
  assign r_entry_id = r_pop_data[134:130];

  // after a memory reset the bursts still owed are finished with error
  // beats, sent every second cycle so that the counts are current
  always_comb begin
    error_id = '0;
    for (int i = READ_IDS - 1; i >= 0; i--) begin
      if (id_pending[i]) begin
        error_id = 5'(i);
      end
    end
  end

  assign error_beat = cleanup && !error_phase && (id_pending != '0);
  assign error_last = id_beat[error_id] == 2'd3;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      win_rd_valid  <= '0;
      comp_rd_valid <= 1'b0;
      beat_id       <= '0;
      rd_last       <= 1'b0;
      rd_error      <= 1'b0;
    end else begin
      for (int w = 0; w < 4; w++) begin
        win_rd_valid[w] <= (r_take && (r_entry_id[4:2] == {1'b0, 2'(w)}))
                        || (error_beat && (error_id[4:2] == {1'b0, 2'(w)}));
      end
      comp_rd_valid <= (r_take && r_entry_id[4]) || (error_beat && error_id[4]);
      if (r_take) begin
        beat_id  <= r_entry_id;
        rd_error <= r_pop_data[129];
        rd_last  <= r_pop_data[128];
      end else if (error_beat) begin
        beat_id  <= error_id;
        rd_error <= 1'b1;
        rd_last  <= error_last;
      end
    end
  end

  gated_register #(.WIDTH(128)) u_read_data (
    .clk       (clk_core),
    .enable    (r_take),
    .test_mode (test_mode),
    .d         (r_pop_data[127:0]),
    .q         (rd_data)
  );

  assign rd_stream = beat_id[1:0];

  // write request slots

  for (genvar w = 0; w < 4; w++) begin : g_write_slot
    assign write_take[w] = win_wr_req_valid[w] && win_wr_req_ready[w];

    always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
      if (!rst_core_sync_n) begin
        write_full[w]       <= 1'b0;
        win_wr_req_ready[w] <= 1'b0;
      end else begin
        write_full[w]       <= (write_full[w] && !write_grant[w]) || write_take[w];
        win_wr_req_ready[w] <= !((write_full[w] && !write_grant[w]) || write_take[w]);
      end
    end

    gated_register #(.WIDTH(27)) u_write_slot (
      .clk       (clk_core),
      .enable    (write_take[w]),
      .test_mode (test_mode),
      .d         ({win_wr_req_stream[w], win_wr_req_addr[32*w+6 +: 26]}),
      .q         ({write_stream[w], write_address[w]})
    );
  end

  // write grant

  assign write_open = linked && aw_push_ready && !pass_active;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      write_ok[w] = write_full[w] && (write_outstanding[w] != 5'd31);
    end
  end

  always_comb begin
    write_pick  = write_last_window;
    write_found = 1'b0;
    write_grant = '0;
    for (int k = 1; k <= 4; k++) begin
      if (!write_found && write_ok[2'(write_last_window + k)]) begin
        write_pick  = 2'(write_last_window + k);
        write_found = 1'b1;
      end
    end
    if (write_open && write_found) begin
      write_grant[write_pick] = 1'b1;
    end
  end

  assign aw_push      = write_grant != 4'd0;
  assign aw_push_data = {1'b0, write_pick, 1'b0, write_stream[write_pick], write_address[write_pick]};

  // write data, thrown away during cleanup so that the window can finish
  assign pass_open    = (linked && w_push_ready) || cleanup;
  assign win_wr_ready = pass_open ? pass_select : 4'd0;
  assign pass_beat    = (win_wr_valid & win_wr_ready) != 4'd0;
  assign w_push       = linked && ((win_wr_valid & pass_select) != 4'd0);

  always_comb begin
    w_push_data = '0;
    for (int w = 0; w < 4; w++) begin
      w_push_data = w_push_data | ({win_wr_strb[16*w +: 16], win_wr_data[128*w +: 128]} & {144{pass_window == 2'(w)}});
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      write_last_window <= 2'd3;
      pass_active       <= 1'b0;
      pass_window       <= '0;
      pass_select       <= '0;
      pass_count        <= '0;
    end else if (aw_push) begin
      write_last_window <= write_pick;
      pass_active       <= 1'b1;
      pass_window       <= write_pick;
      pass_select       <= write_grant;
      pass_count        <= '0;
    end else if (pass_beat) begin
      pass_count <= pass_count + 2'd1;
      if (pass_count == 2'd3) begin
        pass_active <= 1'b0;
        pass_select <= '0;
      end
    end
  end

  // write responses

  assign b_take = linked && b_pop_valid;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      error_response[w] = cleanup && !error_phase && !pass_active && (write_outstanding[w] != 5'd0);
    end
  end

  assign cleanup_done = cleanup
                     && !error_phase
                     && (id_pending == '0)
                     && !pass_active
                     && (write_outstanding[0] == 5'd0)
                     && (write_outstanding[1] == 5'd0)
                     && (write_outstanding[2] == 5'd0)
                     && (write_outstanding[3] == 5'd0);

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      win_wr_resp_valid <= '0;
      win_wr_resp_error <= '0;
      for (int w = 0; w < 4; w++) begin
        write_outstanding[w] <= '0;
      end
    end else begin
      for (int w = 0; w < 4; w++) begin
        win_wr_resp_valid[w] <= (b_take && (b_pop_data[2:1] == 2'(w))) || error_response[w];
        win_wr_resp_error[w] <= (b_take && (b_pop_data[2:1] == 2'(w)) && b_pop_data[0]) || error_response[w];
        write_outstanding[w] <= write_outstanding[w]
                              + (write_grant[w] ? 5'd1 : 5'd0)
                              - (win_wr_resp_valid[w] ? 5'd1 : 5'd0);
      end
    end
  end

  // crossing fifos

  mvc_async_fifo #(
    .WIDTH (31),
    .DEPTH (4)
  ) u_fifo_ar (
    .wr_clk    (clk_core),
    .wr_rst_n  (rst_core_sync_n),
    .wr_clear  (core_clear),
    .wr_drop   (1'b0),
    .wr_valid  (ar_push),
    .wr_ready  (ar_push_ready),
    .wr_data   (ar_push_data),
    .rd_clk    (clk_mem),
    .rd_rst_n  (rst_mem_sync_n),
    .rd_clear  (mem_fifo_clear),
    .rd_valid  (ar_pop_valid),
    .rd_ready  (ar_pop_ready),
    .rd_data   (ar_pop_data),
    .test_mode (test_mode)
  );

  mvc_async_fifo #(
    .WIDTH (31),
    .DEPTH (4)
  ) u_fifo_aw (
    .wr_clk    (clk_core),
    .wr_rst_n  (rst_core_sync_n),
    .wr_clear  (core_clear),
    .wr_drop   (1'b0),
    .wr_valid  (aw_push),
    .wr_ready  (aw_push_ready),
    .wr_data   (aw_push_data),
    .rd_clk    (clk_mem),
    .rd_rst_n  (rst_mem_sync_n),
    .rd_clear  (mem_fifo_clear),
    .rd_valid  (aw_pop_valid),
    .rd_ready  (aw_pop_ready),
    .rd_data   (aw_pop_data),
    .test_mode (test_mode)
  );

  mvc_async_fifo #(
    .WIDTH (144),
    .DEPTH (8)
  ) u_fifo_w (
    .wr_clk    (clk_core),
    .wr_rst_n  (rst_core_sync_n),
    .wr_clear  (core_clear),
    .wr_drop   (1'b0),
    .wr_valid  (w_push),
    .wr_ready  (w_push_ready),
    .wr_data   (w_push_data),
    .rd_clk    (clk_mem),
    .rd_rst_n  (rst_mem_sync_n),
    .rd_clear  (mem_fifo_clear),
    .rd_valid  (w_pop_valid),
    .rd_ready  (w_pop_ready),
    .rd_data   (w_pop_data),
    .test_mode (test_mode)
  );

  mvc_async_fifo #(
    .WIDTH (135),
    .DEPTH (8)
  ) u_fifo_r (
    .wr_clk    (clk_mem),
    .wr_rst_n  (rst_mem_sync_n),
    .wr_clear  (mem_fifo_clear),
    .wr_drop   (mem_fifo_drop),
    .wr_valid  (mem_rvalid),
    .wr_ready  (mem_rready),
    .wr_data   ({mem_rid, mem_rresp[1], mem_rlast, mem_rdata}),
    .rd_clk    (clk_core),
    .rd_rst_n  (rst_core_sync_n),
    .rd_clear  (core_clear),
    .rd_valid  (r_pop_valid),
    .rd_ready  (linked),
    .rd_data   (r_pop_data),
    .test_mode (test_mode)
  );

  mvc_async_fifo #(
    .WIDTH (3),
    .DEPTH (4)
  ) u_fifo_b (
    .wr_clk    (clk_mem),
    .wr_rst_n  (rst_mem_sync_n),
    .wr_clear  (mem_fifo_clear),
    .wr_drop   (mem_fifo_drop),
    .wr_valid  (mem_bvalid),
    .wr_ready  (mem_bready),
    .wr_data   ({mem_bid[3:2], mem_bresp[1]}),
    .rd_clk    (clk_core),
    .rd_rst_n  (rst_core_sync_n),
    .rd_clear  (core_clear),
    .rd_valid  (b_pop_valid),
    .rd_ready  (linked),
    .rd_data   (b_pop_data),
    .test_mode (test_mode)
  );

  // memory side

  memory_axi_master u_axi_master (
    .clk_mem        (clk_mem),
    .rst_mem_sync_n (rst_mem_sync_n),
    .test_mode      (test_mode),
    .link_request   (link_request),
    .link_accept    (link_accept),
    .memory_running (memory_running),
    .fifo_clear     (mem_fifo_clear),
    .fifo_drop      (mem_fifo_drop),
    .ar_fifo_valid  (ar_pop_valid),
    .ar_fifo_ready  (ar_pop_ready),
    .ar_fifo_data   (ar_pop_data),
    .aw_fifo_valid  (aw_pop_valid),
    .aw_fifo_ready  (aw_pop_ready),
    .aw_fifo_data   (aw_pop_data),
    .w_fifo_valid   (w_pop_valid),
    .w_fifo_ready   (w_pop_ready),
    .w_fifo_data    (w_pop_data),
    .mem_arvalid    (mem_arvalid),
    .mem_arready    (mem_arready),
    .mem_arid       (mem_arid),
    .mem_araddr     (mem_araddr),
    .mem_arlen      (mem_arlen),
    .mem_arsize     (mem_arsize),
    .mem_arburst    (mem_arburst),
    .mem_rvalid     (mem_rvalid),
    .mem_rready     (mem_rready),
    .mem_awvalid    (mem_awvalid),
    .mem_awready    (mem_awready),
    .mem_awid       (mem_awid),
    .mem_awaddr     (mem_awaddr),
    .mem_awlen      (mem_awlen),
    .mem_awsize     (mem_awsize),
    .mem_awburst    (mem_awburst),
    .mem_wvalid     (mem_wvalid),
    .mem_wready     (mem_wready),
    .mem_wdata      (mem_wdata),
    .mem_wstrb      (mem_wstrb),
    .mem_wlast      (mem_wlast),
    .mem_bvalid     (mem_bvalid),
    .mem_bready     (mem_bready)
  );

endmodule
