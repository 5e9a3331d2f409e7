module memory_axi_master (
  input  logic         clk_mem,
  input  logic         rst_mem_sync_n,
  input  logic         test_mode,

  input  logic         link_request,
  output logic         link_accept,
  output logic         memory_running,
  output logic         fifo_clear,
  output logic         fifo_drop,

  input  logic         ar_fifo_valid,
  output logic         ar_fifo_ready,
  input  logic [30:0]  ar_fifo_data,
  input  logic         aw_fifo_valid,
  output logic         aw_fifo_ready,
  input  logic [30:0]  aw_fifo_data,
  input  logic         w_fifo_valid,
  output logic         w_fifo_ready,
  input  logic [143:0] w_fifo_data,

  output logic         mem_arvalid,
  input  logic         mem_arready,
  output logic [4:0]   mem_arid,
  output logic [31:0]  mem_araddr,
  output logic [7:0]   mem_arlen,
  output logic [2:0]   mem_arsize,
  output logic [1:0]   mem_arburst,
  input  logic         mem_rvalid,
  input  logic         mem_rready,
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
  input  logic         mem_bready
);

  localparam logic [1:0] STATE_WAIT  = 2'd0;
  localparam logic [1:0] STATE_LINK  = 2'd1;
  localparam logic [1:0] STATE_DRAIN = 2'd2;

  logic [1:0]  state;
  logic [1:0]  state_next;
  logic        link_request_seen;
  logic        linked;
  logic        draining;
  logic        drained;

  logic [25:0] ar_address;
  logic [25:0] aw_address;
  logic        ar_load;
  logic        aw_load;
  logic        ar_clk;
  logic        aw_clk;
  logic        w_take;
  logic        w_load;
  logic        w_fill;
  logic        wdata_clk;
  logic        wstrb_clk;
  logic [3:0]  w_owed;
  logic [1:0]  w_beat;

  logic        ar_event;
  logic        r_event;
  logic        aw_event;
  logic        b_event;
  logic [8:0]  read_beats;
  logic [6:0]  write_bursts;

  assign mem_arlen   = 8'd3;
  assign mem_arsize  = 3'd4;
  assign mem_arburst = 2'd1;
  assign mem_awlen   = 8'd3;
  assign mem_awsize  = 3'd4;
  assign mem_awburst = 2'd1;
  assign mem_araddr  = {ar_address, 6'd0};
  assign mem_awaddr  = {aw_address, 6'd0};

  // link state

  mvc_sync u_link_request_sync (
    .clk      (clk_mem),
    .rst_n    (rst_mem_sync_n),
    .async_in (link_request),
    .sync_out (link_request_seen)
  );

  // the request level is used as soon as it is seen, because the fifo
  // flags, a cycle behind their synchronizers, show a pointer that jumped at
  // a core reset no earlier than this
  assign linked   = (state == STATE_LINK) && link_request_seen;
  assign draining = state == STATE_DRAIN;

  assign drained = draining
                && !mem_arvalid
                && !mem_awvalid
                && !mem_wvalid
                && (w_owed == 4'd0)
                && (read_beats == 9'd0)
                && (write_bursts == 7'd0)
                && !ar_event
                && !r_event
                && !aw_event
                && !b_event;

  always_comb begin
    state_next = state;
    case (state)
      STATE_WAIT: begin
        if (link_request_seen) begin
          state_next = STATE_LINK;
        end
      end
      STATE_LINK: begin
        if (!link_request_seen) begin
          state_next = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        if (drained) begin
          state_next = STATE_WAIT;
        end
      end
      default: begin
        state_next = STATE_WAIT;
      end
    endcase
  end

  always_ff @(posedge clk_mem or negedge rst_mem_sync_n) begin
    if (!rst_mem_sync_n) begin
      state          <= STATE_WAIT;
      link_accept    <= 1'b0;
      memory_running <= 1'b0;
    end else begin
      state          <= state_next;
      link_accept    <= state_next != STATE_WAIT;
      memory_running <= 1'b1;
    end
  end

  assign fifo_clear = state == STATE_WAIT;
  assign fifo_drop  = state != STATE_LINK;

  // read address

  assign ar_fifo_ready = linked && (!mem_arvalid || mem_arready);
  assign ar_load       = ar_fifo_ready && ar_fifo_valid;

  always_ff @(posedge clk_mem or negedge rst_mem_sync_n) begin
    if (!rst_mem_sync_n) begin
      mem_arvalid <= 1'b0;
    end else if (ar_load) begin
      mem_arvalid <= 1'b1;
    end else if (mem_arready) begin
      mem_arvalid <= 1'b0;
    end
  end

  mvc_clock_gate u_ar_gate (
    .clk         (clk_mem),
    .enable      (ar_load),
    .test_enable (test_mode),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk or negedge rst_mem_sync_n) begin
    if (!rst_mem_sync_n) begin
      mem_arid   <= '0;
      ar_address <= '0;
    end else begin
      mem_arid   <= ar_fifo_data[30:26];
      ar_address <= ar_fifo_data[25:0];
    end
  end

  // write address

  assign aw_fifo_ready = linked && (!mem_awvalid || mem_awready) && (w_owed <= 4'd4);
  assign aw_load       = aw_fifo_ready && aw_fifo_valid;

  always_ff @(posedge clk_mem or negedge rst_mem_sync_n) begin
    if (!rst_mem_sync_n) begin
      mem_awvalid <= 1'b0;
    end else if (aw_load) begin
      mem_awvalid <= 1'b1;
    end else if (mem_awready) begin
      mem_awvalid <= 1'b0;
    end
  end

  mvc_clock_gate u_aw_gate (
    .clk         (clk_mem),
    .enable      (aw_load),
    .test_enable (test_mode),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk or negedge rst_mem_sync_n) begin
    if (!rst_mem_sync_n) begin
      mem_awid   <= '0;
      aw_address <= '0;
    end else begin
      mem_awid   <= aw_fifo_data[30:26];
      aw_address <= aw_fifo_data[25:0];
    end
  end

  // write data, owed beats without strobes while draining

  assign w_take       = (w_owed != 4'd0) && (!mem_wvalid || mem_wready);
  assign w_fifo_ready = linked && w_take;
  assign w_fill       = w_fifo_ready && w_fifo_valid;
  assign w_load       = w_fill || (draining && w_take);

  always_ff @(posedge clk_mem or negedge rst_mem_sync_n) begin
    if (!rst_mem_sync_n) begin
      mem_wvalid <= 1'b0;
      mem_wlast  <= 1'b0;
      w_beat     <= '0;
    end else if (w_load) begin
      mem_wvalid <= 1'b1;
      mem_wlast  <= w_beat == 2'd3;
      w_beat     <= w_beat + 2'd1;
    end else if (mem_wready) begin
      mem_wvalid <= 1'b0;
    end
  end

  // The strobes load through their own clock gate, so the late mem_wready
  // reaches one gate enable and not sixteen data muxes.
  mvc_clock_gate u_wstrb_gate (
    .clk         (clk_mem),
    .enable      (w_load),
    .test_enable (test_mode),
    .gated_clk   (wstrb_clk)
  );

  always_ff @(posedge wstrb_clk or negedge rst_mem_sync_n) begin
    if (!rst_mem_sync_n) begin
      mem_wstrb <= '0;
    end else begin
      mem_wstrb <= draining ? 16'd0 : w_fifo_data[143:128];
    end
  end

  mvc_clock_gate u_wdata_gate (
    .clk         (clk_mem),
    .enable      (w_fill),
    .test_enable (test_mode),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk or negedge rst_mem_sync_n) begin
    if (!rst_mem_sync_n) begin
      mem_wdata <= '0;
    end else begin
      mem_wdata <= w_fifo_data[127:0];
    end
  end

  always_ff @(posedge clk_mem or negedge rst_mem_sync_n) begin
    if (!rst_mem_sync_n) begin
      w_owed <= '0;
    end else if (aw_load && w_load) begin
      w_owed <= w_owed + 4'd3;
    end else if (aw_load) begin
      w_owed <= w_owed + 4'd4;
    end else if (w_load) begin
      w_owed <= w_owed - 4'd1;
    end
  end

  // outstanding counts

  always_ff @(posedge clk_mem or negedge rst_mem_sync_n) begin
    if (!rst_mem_sync_n) begin
      ar_event <= 1'b0;
      r_event  <= 1'b0;
      aw_event <= 1'b0;
      b_event  <= 1'b0;
    end else begin
      ar_event <= mem_arvalid && mem_arready;
      r_event  <= mem_rvalid && mem_rready;
      aw_event <= mem_awvalid && mem_awready;
      b_event  <= mem_bvalid && mem_bready;
    end
  end

  // a stray beat or response is not counted and cannot hold the drain
  always_ff @(posedge clk_mem or negedge rst_mem_sync_n) begin
    if (!rst_mem_sync_n) begin
      read_beats <= '0;
    end else if (ar_event && r_event) begin
      read_beats <= read_beats + 9'd3;
    end else if (ar_event) begin
      read_beats <= read_beats + 9'd4;
    end else if (r_event && (read_beats != 9'd0)) begin
      read_beats <= read_beats - 9'd1;
    end
  end

  always_ff @(posedge clk_mem or negedge rst_mem_sync_n) begin
    if (!rst_mem_sync_n) begin
      write_bursts <= '0;
    end else if (aw_event && !b_event) begin
      write_bursts <= write_bursts + 7'd1;
    end else if (b_event && !aw_event && (write_bursts != 7'd0)) begin
      write_bursts <= write_bursts - 7'd1;
    end
  end

endmodule
