module mvc_top (
  // clocks and resets
  input  logic         clk_core,
  input  logic         clk_mem,
  input  logic         clk_vout,
  output logic         clk_ctl_out,
  input  logic         rst_core_n,
  input  logic         rst_ctl_n,
  input  logic         rst_mem_n,
  input  logic         rst_vout_n,

  // memory port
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
  input  logic [1:0]   mem_bresp,

  // control port
  input  logic         ctl_awvalid,
  output logic         ctl_awready,
  input  logic [15:0]  ctl_awaddr,
  input  logic         ctl_wvalid,
  output logic         ctl_wready,
  input  logic [31:0]  ctl_wdata,
  input  logic [3:0]   ctl_wstrb,
  output logic         ctl_bvalid,
  input  logic         ctl_bready,
  output logic [1:0]   ctl_bresp,
  input  logic         ctl_arvalid,
  output logic         ctl_arready,
  input  logic [15:0]  ctl_araddr,
  output logic         ctl_rvalid,
  input  logic         ctl_rready,
  output logic [31:0]  ctl_rdata,
  output logic [1:0]   ctl_rresp,
  output logic         ctl_irq,

  // video output
  output logic [15:0]  vout_pixel0,
  output logic [15:0]  vout_pixel1,
  output logic         vout_de,
  output logic         vout_hsync,
  output logic         vout_vsync,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [87:0]  scan_in,
  output logic [87:0]  scan_out
);

  // clocks and resets
  logic          clk_ctl;
  logic          rst_core_sync_n;
  logic          rst_core_edge_n;
  logic          rst_mem_sync_n;
  logic          rst_vout_sync_n;
  logic          ctl_reset_n;
  logic          ctl_port_reset_n;
  logic          ctl_released;
  logic          core_in_reset;

  // register settings
  logic [31:0]   reg_control;
  logic [23:0]   reg_background;
  logic [7:0]    reg_layer_order;
  logic [31:0]   reg_video_h;
  logic [31:0]   reg_video_hsync;
  logic [31:0]   reg_video_v;
  logic [31:0]   reg_video_vsync;
  logic          video_written;
  logic [127:0]  win_position;
  logic [127:0]  win_alpha;
  logic [127:0]  win_border;
  logic [3:0]    commit_pending;
  logic          compose_cycles_clear;

  // configuration copy from the register blocks
  logic [1:0]    copy_window;
  logic [4:0]    copy_slot;
  logic          copy_busy;
  logic [31:0]   copy_word;

  // status towards the registers
  logic [3:0]    seq_copy_done;
  logic [3:0]    event_field_done;
  logic [3:0]    event_field_error;
  logic          event_late_line;
  logic          event_mem_reset;
  logic          mem_in_reset;
  logic [15:0]   compose_cycles_max;
  logic [127:0]  field_cycles;

  // configuration and buffers
  logic [3:0]    cfg_valid;
  logic [3:0]    cfg_ready;
  logic [15:0]   cfg_addr;
  logic [127:0]  cfg_data;
  logic [7:0]    newest_buffer;
  logic [3:0]    newest_valid;
  logic [131:0]  buf_width;
  logic [131:0]  buf_height;
  logic [383:0]  buf_pitch;
  logic [383:0]  buf_base;
  logic [7:0]    comp_latched_buffer;
  logic [3:0]    comp_latched_valid;

  // window status
  logic [3:0]    status_field_done;
  logic [3:0]    status_busy;
  logic [3:0]    status_error;

  // window memory requests
  logic [3:0]    win_rd_req_valid;
  logic [3:0]    win_rd_req_ready;
  logic [7:0]    win_rd_req_stream;
  logic [127:0]  win_rd_req_addr;
  logic [3:0]    win_rd_valid;
  logic [3:0]    win_wr_req_valid;
  logic [3:0]    win_wr_req_ready;
  logic [3:0]    win_wr_req_stream;
  logic [127:0]  win_wr_req_addr;
  logic [3:0]    win_wr_valid;
  logic [3:0]    win_wr_ready;
  logic [511:0]  win_wr_data;
  logic [63:0]   win_wr_strb;
  logic [3:0]    win_wr_last;
  logic [3:0]    win_wr_resp_valid;
  logic [3:0]    win_wr_resp_error;

  // shared read data
  logic [127:0]  rd_data;
  logic [1:0]    rd_stream;
  logic          rd_last;
  logic          rd_error;

  // compositor reads
  logic          comp_rd_req_valid;
  logic          comp_rd_req_ready;
  logic [1:0]    comp_rd_req_window;
  logic [31:0]   comp_rd_req_addr;
  logic          comp_rd_valid;

  // line buffers
  logic [3:0]    lb_write_enable;
  logic [8:0]    lb_write_addr;
  logic [31:0]   lb_write_data;
  logic [3:0]    lb_read_enable;
  logic [8:0]    lb_read_addr;
  logic [127:0]  lb_read_data;

  // line requests and reports
  logic          req_toggle;
  logic [10:0]   req_line;
  logic          req_frame;
  logic [11:0]   req_h_active;
  logic          done_toggle;
  logic [10:0]   done_line;
  logic          done_half;
  logic          done_frame;
  logic          late_toggle;

  logic [63:0]   window_scan_out;

  // clocks and resets
  clock_reset u_clock_reset (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .rst_ctl_n        (rst_ctl_n),
    .clk_mem          (clk_mem),
    .rst_mem_n        (rst_mem_n),
    .clk_vout         (clk_vout),
    .rst_vout_n       (rst_vout_n),
    .test_mode        (test_mode),
    .clk_ctl          (clk_ctl),
    .rst_core_sync_n  (rst_core_sync_n),
    .rst_core_edge_n  (rst_core_edge_n),
    .rst_mem_sync_n   (rst_mem_sync_n),
    .rst_vout_sync_n  (rst_vout_sync_n),
    .ctl_reset_n      (ctl_reset_n),
    .ctl_port_reset_n (ctl_port_reset_n),
    .ctl_released     (ctl_released),
    .core_in_reset    (core_in_reset)
  );

  assign clk_ctl_out = clk_ctl;

  // registers
  control_registers u_registers (
    .clk_ctl              (clk_ctl),
    .ctl_reset_n          (ctl_reset_n),
    .ctl_port_reset_n     (ctl_port_reset_n),
    .clk_core             (clk_core),
    .rst_core_edge_n      (rst_core_edge_n),
    .test_mode            (test_mode),
    .ctl_awvalid          (ctl_awvalid),
    .ctl_awready          (ctl_awready),
    .ctl_awaddr           (ctl_awaddr),
    .ctl_wvalid           (ctl_wvalid),
    .ctl_wready           (ctl_wready),
    .ctl_wdata            (ctl_wdata),
    .ctl_wstrb            (ctl_wstrb),
    .ctl_bvalid           (ctl_bvalid),
    .ctl_bready           (ctl_bready),
    .ctl_bresp            (ctl_bresp),
    .ctl_arvalid          (ctl_arvalid),
    .ctl_arready          (ctl_arready),
    .ctl_araddr           (ctl_araddr),
    .ctl_rvalid           (ctl_rvalid),
    .ctl_rready           (ctl_rready),
    .ctl_rdata            (ctl_rdata),
    .ctl_rresp            (ctl_rresp),
    .ctl_irq              (ctl_irq),
    .reg_control          (reg_control),
    .reg_background       (reg_background),
    .reg_layer_order      (reg_layer_order),
    .reg_video_h          (reg_video_h),
    .reg_video_hsync      (reg_video_hsync),
    .reg_video_v          (reg_video_v),
    .reg_video_vsync      (reg_video_vsync),
    .video_written        (video_written),
    .win_position         (win_position),
    .win_alpha            (win_alpha),
    .win_border           (win_border),
    .commit_pending       (commit_pending),
    .compose_cycles_clear (compose_cycles_clear),
    .copy_window          (copy_window),
    .copy_slot            (copy_slot),
    .copy_busy            (copy_busy),
    .copy_word            (copy_word),
    .seq_copy_done        (seq_copy_done),
    .event_field_done     (event_field_done),
    .event_field_error    (event_field_error),
    .event_late_line      (event_late_line),
    .event_mem_reset      (event_mem_reset),
    .status_busy          (status_busy),
    .newest_buffer        (newest_buffer),
    .newest_valid         (newest_valid),
    .core_in_reset        (core_in_reset),
    .mem_in_reset         (mem_in_reset),
    .compose_cycles_max   (compose_cycles_max),
    .field_cycles         (field_cycles)
  );

  assign event_field_done = status_field_done;
  assign event_field_error = status_field_done & status_error;

  // configuration copy
  config_sequencer u_sequencer (
    .clk_core            (clk_core),
    .rst_core_sync_n     (rst_core_sync_n),
    .ctl_reset_n         (ctl_reset_n),
    .test_mode           (test_mode),
    .commit_pending      (commit_pending),
    .copy_window         (copy_window),
    .copy_slot           (copy_slot),
    .copy_busy           (copy_busy),
    .copy_word           (copy_word),
    .cfg_valid           (cfg_valid),
    .cfg_ready           (cfg_ready),
    .cfg_addr            (cfg_addr),
    .cfg_data            (cfg_data),
    .status_field_done   (status_field_done),
    .status_error        (status_error),
    .comp_latched_buffer (comp_latched_buffer),
    .comp_latched_valid  (comp_latched_valid),
    .newest_buffer       (newest_buffer),
    .newest_valid        (newest_valid),
    .buf_width           (buf_width),
    .buf_height          (buf_height),
    .buf_pitch           (buf_pitch),
    .buf_base            (buf_base),
    .seq_copy_done       (seq_copy_done),
    .field_cycles        (field_cycles)
  );

  // memory port
  memory_arbiter u_arbiter (
    .clk_core           (clk_core),
    .rst_core_sync_n    (rst_core_sync_n),
    .clk_mem            (clk_mem),
    .rst_mem_sync_n     (rst_mem_sync_n),
    .test_mode          (test_mode),
    .win_rd_req_valid   (win_rd_req_valid),
    .win_rd_req_ready   (win_rd_req_ready),
    .win_rd_req_stream  (win_rd_req_stream),
    .win_rd_req_addr    (win_rd_req_addr),
    .rd_data            (rd_data),
    .rd_stream          (rd_stream),
    .rd_last            (rd_last),
    .rd_error           (rd_error),
    .win_rd_valid       (win_rd_valid),
    .win_wr_req_valid   (win_wr_req_valid),
    .win_wr_req_ready   (win_wr_req_ready),
    .win_wr_req_stream  (win_wr_req_stream),
    .win_wr_req_addr    (win_wr_req_addr),
    .win_wr_valid       (win_wr_valid),
    .win_wr_ready       (win_wr_ready),
    .win_wr_data        (win_wr_data),
    .win_wr_strb        (win_wr_strb),
    .win_wr_last        (win_wr_last),
    .win_wr_resp_valid  (win_wr_resp_valid),
    .win_wr_resp_error  (win_wr_resp_error),
    .comp_rd_req_valid  (comp_rd_req_valid),
    .comp_rd_req_ready  (comp_rd_req_ready),
    .comp_rd_req_window (comp_rd_req_window),
    .comp_rd_req_addr   (comp_rd_req_addr),
    .comp_rd_valid      (comp_rd_valid),
    .mem_arvalid        (mem_arvalid),
    .mem_arready        (mem_arready),
    .mem_arid           (mem_arid),
    .mem_araddr         (mem_araddr),
    .mem_arlen          (mem_arlen),
    .mem_arsize         (mem_arsize),
    .mem_arburst        (mem_arburst),
    .mem_rvalid         (mem_rvalid),
    .mem_rready         (mem_rready),
    .mem_rid            (mem_rid),
    .mem_rdata          (mem_rdata),
    .mem_rresp          (mem_rresp),
    .mem_rlast          (mem_rlast),
    .mem_awvalid        (mem_awvalid),
    .mem_awready        (mem_awready),
    .mem_awid           (mem_awid),
    .mem_awaddr         (mem_awaddr),
    .mem_awlen          (mem_awlen),
    .mem_awsize         (mem_awsize),
    .mem_awburst        (mem_awburst),
    .mem_wvalid         (mem_wvalid),
    .mem_wready         (mem_wready),
    .mem_wdata          (mem_wdata),
    .mem_wstrb          (mem_wstrb),
    .mem_wlast          (mem_wlast),
    .mem_bvalid         (mem_bvalid),
    .mem_bready         (mem_bready),
    .mem_bid            (mem_bid),
    .mem_bresp          (mem_bresp),
    .mem_in_reset       (mem_in_reset),
    .event_mem_reset    (event_mem_reset)
  );

  // composition
  compositor u_compositor (
    .clk_core             (clk_core),
    .rst_core_sync_n      (rst_core_sync_n),
    .test_mode            (test_mode),
    .reg_control          (reg_control),
    .reg_background       (reg_background),
    .reg_layer_order      (reg_layer_order),
    .win_position         (win_position),
    .win_alpha            (win_alpha),
    .win_border           (win_border),
    .newest_buffer        (newest_buffer),
    .newest_valid         (newest_valid),
    .buf_width            (buf_width),
    .buf_height           (buf_height),
    .buf_pitch            (buf_pitch),
    .buf_base             (buf_base),
    .comp_latched_buffer  (comp_latched_buffer),
    .comp_latched_valid   (comp_latched_valid),
    .comp_rd_req_valid    (comp_rd_req_valid),
    .comp_rd_req_ready    (comp_rd_req_ready),
    .comp_rd_req_window   (comp_rd_req_window),
    .comp_rd_req_addr     (comp_rd_req_addr),
    .comp_rd_valid        (comp_rd_valid),
    .rd_data              (rd_data),
    .rd_stream            (rd_stream),
    .rd_last              (rd_last),
    .rd_error             (rd_error),
    .lb_write_enable      (lb_write_enable),
    .lb_write_addr        (lb_write_addr),
    .lb_write_data        (lb_write_data),
    .req_toggle           (req_toggle),
    .req_line             (req_line),
    .req_frame            (req_frame),
    .req_h_active         (req_h_active),
    .done_toggle          (done_toggle),
    .done_line            (done_line),
    .done_half            (done_half),
    .done_frame           (done_frame),
    .late_toggle          (late_toggle),
    .event_late_line      (event_late_line),
    .compose_cycles_max   (compose_cycles_max),
    .compose_cycles_clear (compose_cycles_clear)
  );

  video_output u_video (
    .clk_vout        (clk_vout),
    .rst_vout_sync_n (rst_vout_sync_n),
    .test_mode       (test_mode),
    .reg_control     (reg_control),
    .reg_video_h     (reg_video_h),
    .reg_video_hsync (reg_video_hsync),
    .reg_video_v     (reg_video_v),
    .reg_video_vsync (reg_video_vsync),
    .video_written   (video_written),
    .ctl_released    (ctl_released),
    .req_toggle      (req_toggle),
    .req_line        (req_line),
    .req_frame       (req_frame),
    .req_h_active    (req_h_active),
    .done_toggle     (done_toggle),
    .done_line       (done_line),
    .done_half       (done_half),
    .done_frame      (done_frame),
    .late_toggle     (late_toggle),
    .lb_read_enable  (lb_read_enable),
    .lb_read_addr    (lb_read_addr),
    .lb_read_data    (lb_read_data),
    .vout_pixel0     (vout_pixel0),
    .vout_pixel1     (vout_pixel1),
    .vout_de         (vout_de),
    .vout_hsync      (vout_hsync),
    .vout_vsync      (vout_vsync)
  );

  // line buffers
  mvc_sram_2p_512x32 u_line_buffer0 (
    .write_clk    (clk_core),
    .write_enable (lb_write_enable[0]),
    .write_addr   (lb_write_addr),
    .write_data   (lb_write_data),
    .read_clk     (clk_vout),
    .read_enable  (lb_read_enable[0]),
    .read_addr    (lb_read_addr),
    .read_data    (lb_read_data[31:0])
  );

  mvc_sram_2p_512x32 u_line_buffer1 (
    .write_clk    (clk_core),
    .write_enable (lb_write_enable[1]),
    .write_addr   (lb_write_addr),
    .write_data   (lb_write_data),
    .read_clk     (clk_vout),
    .read_enable  (lb_read_enable[1]),
    .read_addr    (lb_read_addr),
    .read_data    (lb_read_data[63:32])
  );

  mvc_sram_2p_512x32 u_line_buffer2 (
    .write_clk    (clk_core),
    .write_enable (lb_write_enable[2]),
    .write_addr   (lb_write_addr),
    .write_data   (lb_write_data),
    .read_clk     (clk_vout),
    .read_enable  (lb_read_enable[2]),
    .read_addr    (lb_read_addr),
    .read_data    (lb_read_data[95:64])
  );

  mvc_sram_2p_512x32 u_line_buffer3 (
    .write_clk    (clk_core),
    .write_enable (lb_write_enable[3]),
    .write_addr   (lb_write_addr),
    .write_data   (lb_write_data),
    .read_clk     (clk_vout),
    .read_enable  (lb_read_enable[3]),
    .read_addr    (lb_read_addr),
    .read_data    (lb_read_data[127:96])
  );

  // window partitions
  mvc_window u_window0 (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_sync_n),
    .rd_req_valid      (win_rd_req_valid[0]),
    .rd_req_ready      (win_rd_req_ready[0]),
    .rd_req_stream     (win_rd_req_stream[1:0]),
    .rd_req_addr       (win_rd_req_addr[31:0]),
    .rd_valid          (win_rd_valid[0]),
    .rd_data           (rd_data),
    .rd_stream         (rd_stream),
    .rd_last           (rd_last),
    .rd_error          (rd_error),
    .wr_req_valid      (win_wr_req_valid[0]),
    .wr_req_ready      (win_wr_req_ready[0]),
    .wr_req_stream     (win_wr_req_stream[0]),
    .wr_req_addr       (win_wr_req_addr[31:0]),
    .wr_valid          (win_wr_valid[0]),
    .wr_ready          (win_wr_ready[0]),
    .wr_data           (win_wr_data[127:0]),
    .wr_strb           (win_wr_strb[15:0]),
    .wr_last           (win_wr_last[0]),
    .wr_resp_valid     (win_wr_resp_valid[0]),
    .wr_resp_error     (win_wr_resp_error[0]),
    .cfg_valid         (cfg_valid[0]),
    .cfg_ready         (cfg_ready[0]),
    .cfg_addr          (cfg_addr[3:0]),
    .cfg_data          (cfg_data[31:0]),
    .status_field_done (status_field_done[0]),
    .status_busy       (status_busy[0]),
    .status_error      (status_error[0]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[39:24]),
    .scan_out          (window_scan_out[15:0])
  );

  mvc_window u_window1 (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_sync_n),
    .rd_req_valid      (win_rd_req_valid[1]),
    .rd_req_ready      (win_rd_req_ready[1]),
    .rd_req_stream     (win_rd_req_stream[3:2]),
    .rd_req_addr       (win_rd_req_addr[63:32]),
    .rd_valid          (win_rd_valid[1]),
    .rd_data           (rd_data),
    .rd_stream         (rd_stream),
    .rd_last           (rd_last),
    .rd_error          (rd_error),
    .wr_req_valid      (win_wr_req_valid[1]),
    .wr_req_ready      (win_wr_req_ready[1]),
    .wr_req_stream     (win_wr_req_stream[1]),
    .wr_req_addr       (win_wr_req_addr[63:32]),
    .wr_valid          (win_wr_valid[1]),
    .wr_ready          (win_wr_ready[1]),
    .wr_data           (win_wr_data[255:128]),
    .wr_strb           (win_wr_strb[31:16]),
    .wr_last           (win_wr_last[1]),
    .wr_resp_valid     (win_wr_resp_valid[1]),
    .wr_resp_error     (win_wr_resp_error[1]),
    .cfg_valid         (cfg_valid[1]),
    .cfg_ready         (cfg_ready[1]),
    .cfg_addr          (cfg_addr[7:4]),
    .cfg_data          (cfg_data[63:32]),
    .status_field_done (status_field_done[1]),
    .status_busy       (status_busy[1]),
    .status_error      (status_error[1]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[55:40]),
    .scan_out          (window_scan_out[31:16])
  );

  mvc_window u_window2 (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_sync_n),
    .rd_req_valid      (win_rd_req_valid[2]),
    .rd_req_ready      (win_rd_req_ready[2]),
    .rd_req_stream     (win_rd_req_stream[5:4]),
    .rd_req_addr       (win_rd_req_addr[95:64]),
    .rd_valid          (win_rd_valid[2]),
    .rd_data           (rd_data),
    .rd_stream         (rd_stream),
    .rd_last           (rd_last),
    .rd_error          (rd_error),
    .wr_req_valid      (win_wr_req_valid[2]),
    .wr_req_ready      (win_wr_req_ready[2]),
    .wr_req_stream     (win_wr_req_stream[2]),
    .wr_req_addr       (win_wr_req_addr[95:64]),
    .wr_valid          (win_wr_valid[2]),
    .wr_ready          (win_wr_ready[2]),
    .wr_data           (win_wr_data[383:256]),
    .wr_strb           (win_wr_strb[47:32]),
    .wr_last           (win_wr_last[2]),
    .wr_resp_valid     (win_wr_resp_valid[2]),
    .wr_resp_error     (win_wr_resp_error[2]),
    .cfg_valid         (cfg_valid[2]),
    .cfg_ready         (cfg_ready[2]),
    .cfg_addr          (cfg_addr[11:8]),
    .cfg_data          (cfg_data[95:64]),
    .status_field_done (status_field_done[2]),
    .status_busy       (status_busy[2]),
    .status_error      (status_error[2]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[71:56]),
    .scan_out          (window_scan_out[47:32])
  );

  mvc_window u_window3 (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_sync_n),
    .rd_req_valid      (win_rd_req_valid[3]),
    .rd_req_ready      (win_rd_req_ready[3]),
    .rd_req_stream     (win_rd_req_stream[7:6]),
    .rd_req_addr       (win_rd_req_addr[127:96]),
    .rd_valid          (win_rd_valid[3]),
    .rd_data           (rd_data),
    .rd_stream         (rd_stream),
    .rd_last           (rd_last),
    .rd_error          (rd_error),
    .wr_req_valid      (win_wr_req_valid[3]),
    .wr_req_ready      (win_wr_req_ready[3]),
    .wr_req_stream     (win_wr_req_stream[3]),
    .wr_req_addr       (win_wr_req_addr[127:96]),
    .wr_valid          (win_wr_valid[3]),
    .wr_ready          (win_wr_ready[3]),
    .wr_data           (win_wr_data[511:384]),
    .wr_strb           (win_wr_strb[63:48]),
    .wr_last           (win_wr_last[3]),
    .wr_resp_valid     (win_wr_resp_valid[3]),
    .wr_resp_error     (win_wr_resp_error[3]),
    .cfg_valid         (cfg_valid[3]),
    .cfg_ready         (cfg_ready[3]),
    .cfg_addr          (cfg_addr[15:12]),
    .cfg_data          (cfg_data[127:96]),
    .status_field_done (status_field_done[3]),
    .status_busy       (status_busy[3]),
    .status_error      (status_error[3]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[87:72]),
    .scan_out          (window_scan_out[63:48])
  );

  // top chains are stitched in the layout
  assign scan_out = {window_scan_out, 24'd0};

endmodule
