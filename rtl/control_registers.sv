module control_registers (
  input  logic          clk_ctl,
  input  logic          ctl_reset_n,
  input  logic          ctl_port_reset_n,
  input  logic          clk_core,
  input  logic          rst_core_edge_n,
  input  logic          test_mode,

  // host port
  input  logic          ctl_awvalid,
  output logic          ctl_awready,
  input  logic [15:0]   ctl_awaddr,
  input  logic          ctl_wvalid,
  output logic          ctl_wready,
  input  logic [31:0]   ctl_wdata,
  input  logic [3:0]    ctl_wstrb,
  output logic          ctl_bvalid,
  input  logic          ctl_bready,
  output logic [1:0]    ctl_bresp,
  input  logic          ctl_arvalid,
  output logic          ctl_arready,
  input  logic [15:0]   ctl_araddr,
  output logic          ctl_rvalid,
  input  logic          ctl_rready,
  output logic [31:0]   ctl_rdata,
  output logic [1:0]    ctl_rresp,
  output logic          ctl_irq,

  // settings read by clk_core and clk_vout logic
  output logic [31:0]   reg_control,
  output logic [23:0]   reg_background,
  output logic [7:0]    reg_layer_order,
  output logic [31:0]   reg_video_h,
  output logic [31:0]   reg_video_hsync,
  output logic [31:0]   reg_video_v,
  output logic [31:0]   reg_video_vsync,
  output logic          video_written,
  output logic [127:0]  win_position,
  output logic [127:0]  win_alpha,
  output logic [127:0]  win_border,
  output logic [3:0]    commit_pending,
  output logic          compose_cycles_clear,

  // configuration copy through the shared read mux
  input  logic [1:0]    copy_window,
  input  logic [4:0]    copy_slot,
  output logic          copy_busy,
  output logic [31:0]   copy_word,

  // clk_core events and status
  input  logic [3:0]    seq_copy_done,
  input  logic [3:0]    event_field_done,
  input  logic [3:0]    event_field_error,
  input  logic          event_late_line,
  input  logic          event_mem_reset,
  input  logic [3:0]    status_busy,
  input  logic [7:0]    newest_buffer,
  input  logic [3:0]    newest_valid,
  input  logic          core_in_reset,
  input  logic          mem_in_reset,
  input  logic [15:0]   compose_cycles_max,
  input  logic [127:0]  field_cycles
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [31:0] ID_VALUE = 32'h4D56_4301;

  // global register word offsets
  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CONTROL = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_IRQ_STATUS = 6'h03;
  localparam logic [5:0] ADDR_IRQ_ENABLE = 6'h04;
  localparam logic [5:0] ADDR_BACKGROUND = 6'h05;
  localparam logic [5:0] ADDR_LAYER_ORDER = 6'h06;
  localparam logic [5:0] ADDR_COMMIT = 6'h07;
  localparam logic [5:0] ADDR_VIDEO_H = 6'h08;
  localparam logic [5:0] ADDR_VIDEO_HSYNC = 6'h09;
  localparam logic [5:0] ADDR_VIDEO_V = 6'h0A;
  localparam logic [5:0] ADDR_VIDEO_VSYNC = 6'h0B;
  localparam logic [5:0] ADDR_COMPOSE_CYCLES = 6'h0C;

  localparam int GLOBALS = 13;
  localparam logic [31:0] IRQ_MASK = 32'h0000_07FF;

  // defined bits and reset value of each global register, by word offset
  localparam logic [31:0] GLOBAL_MASK [GLOBALS] = '{
    32'h0000_0000, 32'h0000_0001, 32'h0000_0000, 32'h0000_0000, IRQ_MASK, 32'h00FF_FFFF, 32'h0000_00FF,
    32'h0000_0000, 32'h0FFF_0FFF, 32'h0FFF_0FFF, 32'h0FFF_0FFF, 32'h0FFF_0FFF, 32'h0000_0000
  };
  localparam logic [31:0] GLOBAL_RESET [GLOBALS] = '{
    32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0080_8010, 32'h0000_00E4,
    32'h0000_0000, 32'h044C_03C0, 32'h0402_03EC, 32'h0465_0438, 32'h0441_043C, 32'h0000_0000
  };

  // Window block slots: 0 to 13 are configuration words 0 to 13, then
  // W_OUT_BASE0 to 2, W_POSITION, W_ALPHA and W_BORDER.
  localparam int SLOTS = 20;
  localparam int SLOT_ALPHA = 18;
  localparam logic [4:0] SLOT_FIELD_CYCLES = 5'd20;
  localparam logic [4:0] SLOT_NONE = 5'd31;

  // defined bits and reset value of each slot; base addresses and pitches
  // keep bits 31:6
  localparam logic [31:0] SLOT_MASK [SLOTS] = '{
    32'h0000_0003, 32'h07FF_07FF, 32'h0000_03FF, 32'h0000_FFFF, 32'h0000_FFFF,
    32'hFFFF_FFC0, 32'hFFFF_FFC0, 32'hFFFF_FFC0, 32'hFFFF_FFC0, 32'hFFFF_FFC0,
    32'hFFFF_FFC0, 32'hFFFF_FFC0, 32'hFFFF_FFC0, 32'h000F_03FF, 32'hFFFF_FFC0,
    32'hFFFF_FFC0, 32'hFFFF_FFC0, 32'h07FF_07FF, 32'h0001_01FF, 32'h0FFF_FFFF
  };
  localparam logic [31:0] SLOT_RESET [SLOTS] = '{
    32'd0, 32'd0, 32'd540, 32'h0000_2000, 32'd3400,
    32'd0, 32'd0, 32'd0, 32'd0, 32'd0,
    32'd0, 32'd0, 32'd0, 32'h0001_0004, 32'd0,
    32'd0, 32'd0, 32'd0, 32'h0000_0100, 32'h0080_8010
  };

  function automatic logic [31:0] saturate_alpha(input logic [31:0] value);
    return (value[8] && (value[7:0] != 8'd0)) ? {value[31:9], 9'd256} : value;
  endfunction

  // event flag bits, shared by the clk_core flags and their acknowledge
  localparam int FLAGS = 14;

  function automatic logic [4:0] window_slot(input logic [5:0] offset);
    logic [4:0] slot;
    case (offset)
      6'h00, 6'h01, 6'h02, 6'h03, 6'h04, 6'h05, 6'h06,
      6'h07, 6'h08, 6'h09, 6'h0A, 6'h0B, 6'h0C, 6'h0D: slot = offset[4:0];
      6'h10: slot = 5'd14;
      6'h11: slot = 5'd15;
      6'h12: slot = 5'd16;
      6'h14: slot = 5'd17;
      6'h15: slot = 5'd18;
      6'h16: slot = 5'd19;
      6'h17: slot = SLOT_FIELD_CYCLES;
      default: slot = SLOT_NONE;
    endcase
    return slot;
  endfunction

  function automatic logic [31:0] byte_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  // new value of a register under the held strobes; reserved bits stay zero
  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data, input logic [31:0] strobe_mask, input logic [31:0] field_mask);
    return ((old_value & ~strobe_mask) | (data & strobe_mask)) & field_mask;
  endfunction

  // register state
  logic [31:0] global_reg [GLOBALS];
  logic [31:0] window_reg [4][SLOTS];
  logic [31:0] irq_status;
  logic [3:0]  pending;
  logic        compose_clear;
  logic        video_toggle;

  // clk_core values sampled each clk_ctl edge
  logic [3:0]  busy_seen;
  logic [7:0]  newest_buffer_seen;
  logic [3:0]  newest_valid_seen;
  logic        core_in_reset_seen;
  logic        mem_in_reset_seen;
  logic [31:0] count_seen;
  logic [31:0] count_sample;

  // event bridge
  logic [FLAGS-1:0] core_event;
  logic [FLAGS-1:0] core_hold;
  logic [FLAGS-1:0] core_request;
  logic [FLAGS-1:0] core_send;
  logic [FLAGS-1:0] request_seen;
  logic [FLAGS-1:0] request_last;
  logic [FLAGS-1:0] event_seen;
  logic [3:0]       copy_done_seen;
  logic [31:0]      irq_set;

  // write channel
  logic        aw_held;
  logic        w_held;
  logic [15:2] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        awready;
  logic        wready;
  logic        bvalid;
  logic [1:0]  bresp;
  logic        aw_take;
  logic        w_take;
  logic        write_fire;
  logic        bvalid_next;
  logic        aw_held_next;
  logic        w_held_next;

  // read channel
  logic        read_held;
  logic [15:2] read_address;
  logic        arready;
  logic        rvalid;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        ar_take;
  logic        rvalid_next;

  // write decode
  logic        write_global;
  logic        write_block;
  logic [1:0]  write_window;
  logic [5:0]  write_offset;
  logic [4:0]  write_slot;
  logic        write_error;
  logic [63:0] global_write;
  logic        window_write [4][SLOTS];
  logic [31:0] write_mask;
  logic [31:0] write_masked;
  logic [31:0] alpha_value [4];
  logic [3:0]  commit_request;
  logic [3:0]  commit_accept;
  logic        commit_refused;
  logic [31:0] irq_clear;
  logic [31:0] irq_status_next;
  logic [31:0] irq_enable_next;
  logic        irq_next;

  // read decode
  logic        read_global;
  logic        read_block;
  logic [1:0]  read_window;
  logic [5:0]  read_offset;
  logic [4:0]  read_slot;
  logic [31:0] block_word;
  logic [31:0] read_value;
  logic        read_error;
  logic [31:0] status_value;

  // clk_core side of the event bridge
  assign core_event = {event_mem_reset, event_late_line, event_field_error, event_field_done, seq_copy_done};

  // Each event toggles its request once the clk_ctl side has sampled the
  // last toggle; events meanwhile wait in the hold bit and merge. Every
  // clk_ctl decision uses the one clk_ctl sample of the request, so a toggle
  // is seen exactly once whether that sample is taken before or after a
  // coinciding clk_core edge (RTL simulation takes it after, the netlist
  // before). The request ignores the core reset, so a core reset alone never
  // fakes an event.
  assign core_send = ~(core_request ^ request_seen) & (core_event | core_hold) & {FLAGS{rst_core_edge_n}};

  always_ff @(posedge clk_core) begin
    if (!ctl_reset_n) begin
      core_request <= '0;
    end else begin
      core_request <= core_request ^ core_send;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_edge_n || !ctl_reset_n) begin
      core_hold <= '0;
    end else begin
      core_hold <= (core_hold | core_event) & ~core_send;
    end
  end

  assign event_seen = request_seen ^ request_last;
  assign copy_done_seen = event_seen[3:0];
  assign irq_set[3:0] = event_seen[7:4];
  assign irq_set[7:4] = event_seen[11:8];
  assign irq_set[8] = event_seen[12];
  assign irq_set[9] = commit_refused;
  assign irq_set[10] = event_seen[13];
  assign irq_set[31:11] = '0;

  // host handshakes
  assign aw_take = ctl_awvalid & awready;
  assign w_take = ctl_wvalid & wready;
  assign write_fire = aw_held & w_held;
  assign aw_held_next = (aw_held | aw_take) & ~write_fire;
  assign w_held_next = (w_held | w_take) & ~write_fire;
  assign bvalid_next = write_fire | (bvalid & ~ctl_bready);

  assign ar_take = ctl_arvalid & arready;
  assign rvalid_next = read_held | (rvalid & ~ctl_rready);

  // write decode
  assign write_global = write_address[15:8] == 8'h00;
  assign write_block = (write_address[15:11] == 5'd0) && (write_address[10:8] != 3'd0) && (write_address[10:8] <= 3'd4);
  assign write_window = 2'(write_address[10:8] - 3'd1);
  assign write_offset = write_address[7:2];
  assign write_slot = window_slot(write_offset);
  assign write_mask = byte_mask(write_strobe);
  assign write_masked = write_data & write_mask;

  always_comb begin
    write_error = 1'b0;
    if (write_global) begin
      if (write_offset > ADDR_COMPOSE_CYCLES) begin
        write_error = 1'b1;
      end
    end else if (write_block) begin
      if (write_slot == SLOT_NONE) begin
        write_error = 1'b1;
      end else if ((write_slot != SLOT_FIELD_CYCLES) && pending[write_window]) begin
        write_error = 1'b1;
      end
    end else begin
      write_error = 1'b1;
    end
  end

  always_comb begin
    for (int a = 0; a < 64; a++) begin
      global_write[a] = write_fire && write_global && (write_offset == 6'(a));
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      for (int s = 0; s < SLOTS; s++) begin
        window_write[w][s] = write_fire && write_block && !write_error && (write_window == 2'(w)) && (write_slot == 5'(s));
      end
    end
  end

  // alpha saturates at 256 on the merged value
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      alpha_value[w] = saturate_alpha(merge(window_reg[w][SLOT_ALPHA], write_data, write_mask, SLOT_MASK[SLOT_ALPHA]));
    end
  end

  // commit requests
  assign commit_request = global_write[ADDR_COMMIT] ? write_masked[3:0] : 4'd0;
  assign commit_accept = commit_request & ~pending & {4{~core_in_reset_seen}};
  assign commit_refused = |(commit_request & ~commit_accept);

  // interrupt state
  assign irq_clear = global_write[ADDR_IRQ_STATUS] ? write_masked : 32'd0;
  assign irq_status_next = ((irq_status & ~irq_clear) | irq_set) & IRQ_MASK;
  assign irq_enable_next = global_write[ADDR_IRQ_ENABLE] ? merge(global_reg[ADDR_IRQ_ENABLE[3:0]], write_data, write_mask, IRQ_MASK) : global_reg[ADDR_IRQ_ENABLE[3:0]];
  assign irq_next = |(irq_status_next & irq_enable_next);

  always_ff @(posedge clk_ctl or negedge ctl_reset_n) begin
    if (!ctl_reset_n) begin
      irq_status <= '0;
      pending <= '0;
      compose_clear <= 1'b0;
      ctl_irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      ctl_irq <= irq_next;
      pending <= (pending & ~copy_done_seen) | commit_accept;
      compose_clear <= global_write[ADDR_COMPOSE_CYCLES];
    end
  end

  // Each write of a VIDEO register toggles this flop, at the clk_ctl edge
  // that changes the register, so that clk_vout can tell when its copy of
  // them may be taken (video_output); the reset may toggle it too.
  always_ff @(posedge clk_ctl or negedge ctl_reset_n) begin
    if (!ctl_reset_n) begin
      video_toggle <= 1'b0;
    end else if (global_write[ADDR_VIDEO_H] || global_write[ADDR_VIDEO_HSYNC] || global_write[ADDR_VIDEO_V] || global_write[ADDR_VIDEO_VSYNC]) begin
      video_toggle <= !video_toggle;
    end
  end

  assign video_written = video_toggle;

  // Register file. Each byte lane of a register has its own clock gate, so
  // a write loads the held data straight. The reset sets the reset value
  // without a clock edge, so that it acts while clk_ctl is stopped; the gate
  // also opens in reset, so that a clk_ctl edge then finds the reset value
  // too. Bits outside the fields are never stored.
  for (genvar a = 0; a < GLOBALS; a++) begin : g_global
    localparam logic [31:0] MASK = GLOBAL_MASK[a];
    localparam logic [31:0] RESET = GLOBAL_RESET[a];

    for (genvar l = 0; l < 4; l++) begin : g_lane
      if (MASK[8*l +: 8] != 8'd0) begin : g_stored
        logic [7:0] value;

        gated_register_reset #(.WIDTH(8), .RESET(RESET[8*l +: 8])) u_lane (
          .clk       (clk_ctl),
          .rst_n     (ctl_reset_n),
          .enable    ((global_write[a] && write_strobe[l]) || !ctl_reset_n),
          .test_mode (test_mode),
          .d         (write_data[8*l +: 8]),
          .q         (value)
        );

        assign global_reg[a][8*l +: 8] = value & MASK[8*l +: 8];
      end else begin : g_empty
        assign global_reg[a][8*l +: 8] = 8'd0;
      end
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_window
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      localparam logic [31:0] MASK = SLOT_MASK[s];
      localparam logic [31:0] RESET = SLOT_RESET[s];

      if (s == SLOT_ALPHA) begin : g_alpha
        logic [9:0] value;

        // saturation may clear bits of a lane that is not written
        gated_register_reset #(.WIDTH(10), .RESET({RESET[16], RESET[8:0]})) u_alpha (
          .clk       (clk_ctl),
          .rst_n     (ctl_reset_n),
          .enable    (window_write[w][s] || !ctl_reset_n),
          .test_mode (test_mode),
          .d         ({alpha_value[w][16], alpha_value[w][8:0]}),
          .q         (value)
        );

        assign window_reg[w][s] = {15'd0, value[9], 7'd0, value[8:0]};
      end else begin : g_lanes
        for (genvar l = 0; l < 4; l++) begin : g_lane
          if (MASK[8*l +: 8] != 8'd0) begin : g_stored
            logic [7:0] value;

            gated_register_reset #(.WIDTH(8), .RESET(RESET[8*l +: 8])) u_lane (
              .clk       (clk_ctl),
              .rst_n     (ctl_reset_n),
              .enable    ((window_write[w][s] && write_strobe[l]) || !ctl_reset_n),
              .test_mode (test_mode),
              .d         (write_data[8*l +: 8]),
              .q         (value)
            );

            assign window_reg[w][s][8*l +: 8] = value & MASK[8*l +: 8];
          end else begin : g_empty
            assign window_reg[w][s][8*l +: 8] = 8'd0;
          end
        end
      end
    end
  end

  // clk_core status and event sampling
  always_ff @(posedge clk_ctl or negedge ctl_reset_n) begin
    if (!ctl_reset_n) begin
      request_seen <= '0;
      request_last <= '0;
      busy_seen <= '0;
      newest_buffer_seen <= '0;
      newest_valid_seen <= '0;
      core_in_reset_seen <= 1'b0;
      mem_in_reset_seen <= 1'b0;
    end else begin
      request_seen <= core_request;
      request_last <= request_seen;
      busy_seen <= status_busy;
      newest_buffer_seen <= newest_buffer;
      newest_valid_seen <= newest_valid;
      core_in_reset_seen <= core_in_reset;
      mem_in_reset_seen <= mem_in_reset;
    end
  end

  // write channel
  always_ff @(posedge clk_ctl or negedge ctl_reset_n) begin
    if (!ctl_reset_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      bvalid <= 1'b0;
      bresp <= RESP_OKAY;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      bvalid <= bvalid_next;
      if (write_fire) begin
        bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
      end
    end
  end

  gated_register_reset #(.WIDTH(14)) u_write_address (
    .clk       (clk_ctl),
    .rst_n     (ctl_reset_n),
    .enable    (aw_take || !ctl_reset_n),
    .test_mode (test_mode),
    .d         (ctl_awaddr[15:2]),
    .q         (write_address)
  );

  gated_register_reset #(.WIDTH(36)) u_write_data (
    .clk       (clk_ctl),
    .rst_n     (ctl_reset_n),
    .enable    (w_take || !ctl_reset_n),
    .test_mode (test_mode),
    .d         ({ctl_wstrb, ctl_wdata}),
    .q         ({write_strobe, write_data})
  );

  // read decode
  assign read_global = read_address[15:8] == 8'h00;
  assign read_block = (read_address[15:11] == 5'd0) && (read_address[10:8] != 3'd0) && (read_address[10:8] <= 3'd4);
  assign read_window = 2'(read_address[10:8] - 3'd1);
  assign read_offset = read_address[7:2];
  assign read_slot = window_slot(read_offset);

  // The host read and the configuration copy have a window-block mux each,
  // because a shared mux puts the clk_core copy select in front of rdata with
  // half a clk_ctl period to settle. The copy still waits while a read is
  // held, so its sequence keeps the same cycles.
  assign copy_busy = read_held;

  // and-or form, which maps to fewer cells than a tree of 2:1 muxes
  always_comb begin
    block_word = '0;
    copy_word = '0;
    for (int w = 0; w < 4; w++) begin
      for (int s = 0; s < SLOTS; s++) begin
        block_word = block_word | (window_reg[w][s] & {32{(read_window == 2'(w)) && (read_slot == 5'(s))}});
        copy_word = copy_word | (window_reg[w][s] & {32{(copy_window == 2'(w)) && (copy_slot == 5'(s))}});
      end
    end
  end

  assign status_value = {10'd0, mem_in_reset_seen, core_in_reset_seen, newest_valid_seen, newest_buffer_seen, pending, busy_seen};

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    if (read_global) begin
      case (read_offset)
        ADDR_ID: read_value = ID_VALUE;
        ADDR_STATUS: read_value = status_value;
        ADDR_IRQ_STATUS: read_value = irq_status;
        ADDR_COMMIT: read_value = '0;
        ADDR_COMPOSE_CYCLES: read_value = count_seen;
        ADDR_CONTROL, ADDR_IRQ_ENABLE, ADDR_BACKGROUND, ADDR_LAYER_ORDER,
        ADDR_VIDEO_H, ADDR_VIDEO_HSYNC, ADDR_VIDEO_V, ADDR_VIDEO_VSYNC: read_value = global_reg[read_offset[3:0]];
        default: read_error = 1'b1;
      endcase
    end else if (read_block) begin
      if (read_slot == SLOT_FIELD_CYCLES) begin
        read_value = count_seen;
      end else if (read_slot < 5'(SLOTS)) begin
        read_value = block_word;
      end else begin
        read_error = 1'b1;
      end
    end else begin
      read_error = 1'b1;
    end
  end

  // read channel
  always_ff @(posedge clk_ctl or negedge ctl_reset_n) begin
    if (!ctl_reset_n) begin
      read_held <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      read_held <= ar_take;
      rvalid <= rvalid_next;
    end
  end

  // The counters are sampled as the read is taken, one clk_ctl cycle before
  // rdata, so that a counter cleared by the asynchronous core reset settles
  // in this register and not in rdata.
  assign count_sample = (ctl_araddr[15:8] == 8'h00) ? {16'd0, compose_cycles_max} : field_cycles[32*(2'(ctl_araddr[10:8] - 3'd1)) +: 32];

  gated_register_reset #(.WIDTH(32)) u_count_seen (
    .clk       (clk_ctl),
    .rst_n     (ctl_reset_n),
    .enable    (ar_take || !ctl_reset_n),
    .test_mode (test_mode),
    .d         (count_sample),
    .q         (count_seen)
  );

  gated_register_reset #(.WIDTH(14)) u_read_address (
    .clk       (clk_ctl),
    .rst_n     (ctl_reset_n),
    .enable    (ar_take || !ctl_reset_n),
    .test_mode (test_mode),
    .d         (ctl_araddr[15:2]),
    .q         (read_address)
  );

  gated_register_reset #(.WIDTH(34), .RESET({32'd0, RESP_OKAY})) u_read_data (
    .clk       (clk_ctl),
    .rst_n     (ctl_reset_n),
    .enable    (read_held || !ctl_reset_n),
    .test_mode (test_mode),
    .d         ({read_value, read_error ? RESP_SLVERR : RESP_OKAY}),
    .q         ({rdata, rresp})
  );

  // host ready flops, released one clk_ctl cycle before the registers
  always_ff @(posedge clk_ctl or negedge ctl_port_reset_n) begin
    if (!ctl_port_reset_n) begin
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
    end else begin
      awready <= ~aw_held_next & ~bvalid_next;
      wready <= ~w_held_next & ~bvalid_next;
      arready <= ~ar_take & ~rvalid_next;
    end
  end

  // outputs
  assign ctl_awready = awready;
  assign ctl_wready = wready;
  assign ctl_bvalid = bvalid;
  assign ctl_bresp = bresp;
  assign ctl_arready = arready;
  assign ctl_rvalid = rvalid;
  assign ctl_rdata = rdata;
  assign ctl_rresp = rresp;

  assign reg_control = global_reg[ADDR_CONTROL[3:0]];
  assign reg_background = global_reg[ADDR_BACKGROUND[3:0]][23:0];
  assign reg_layer_order = global_reg[ADDR_LAYER_ORDER[3:0]][7:0];
  assign reg_video_h = global_reg[ADDR_VIDEO_H[3:0]];
  assign reg_video_hsync = global_reg[ADDR_VIDEO_HSYNC[3:0]];
  assign reg_video_v = global_reg[ADDR_VIDEO_V[3:0]];
  assign reg_video_vsync = global_reg[ADDR_VIDEO_VSYNC[3:0]];
  assign commit_pending = pending;
  assign compose_cycles_clear = compose_clear;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      win_position[32*w +: 32] = window_reg[w][17];
      win_alpha[32*w +: 32] = window_reg[w][18];
      win_border[32*w +: 32] = window_reg[w][19];
    end
  end

endmodule
