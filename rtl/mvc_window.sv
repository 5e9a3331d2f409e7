module mvc_window #(
  parameter int EDGE_DIRECTIONS = 3
) (
  input  logic         clk_core,
  input  logic         rst_core_n,

  output logic         rd_req_valid,
  input  logic         rd_req_ready,
  output logic [1:0]   rd_req_stream,
  output logic [31:0]  rd_req_addr,
  input  logic         rd_valid,
  input  logic [127:0] rd_data,
  input  logic [1:0]   rd_stream,
  input  logic         rd_last,
  input  logic         rd_error,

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

  input  logic         cfg_valid,
  output logic         cfg_ready,
  input  logic [3:0]   cfg_addr,
  input  logic [31:0]  cfg_data,

  output logic         status_field_done,
  output logic         status_busy,
  output logic         status_error,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // chains are stitched in the layout
  assign scan_out = '0;

  // local reset release
  // rst_core_n reaches every flop of the partition, too many for what is left
  // of the input budget, so its release is retimed here; it still asserts at once.
  logic reset_n;

  mvc_reset_sync u_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (reset_n)
  );

  always_ff @(posedge clk_core) begin
    assert ((EDGE_DIRECTIONS == 3) || (EDGE_DIRECTIONS == 5) || (EDGE_DIRECTIONS == 7))
      else $error("EDGE_DIRECTIONS must be 3, 5 or 7");
  end

  // configuration
  logic        field_start;
  logic        parity;
  logic [5:0]  width_bursts;
  logic [10:0] out_height;
  logic [9:0]  field_lines;
  logic [15:0] scale_step;
  logic [25:0] field_base0;
  logic [25:0] field_base1;
  logic [25:0] field_base2;
  logic [25:0] field_pitch;
  logic [25:0] hist_rd_base;
  logic [25:0] hist_wr_base;
  logic [25:0] hist_pitch;
  logic [25:0] out_pitch;
  logic [25:0] out_base;
  logic [7:0]  motion_threshold;
  logic [1:0]  motion_shift;
  logic [3:0]  motion_decay;

  // sequencing
  logic [3:0]  stream_ready;
  logic        write_blocked;
  logic        advance;
  logic [3:0]  stream_take;
  logic [4:0]  take_x;
  logic [6:0]  token;
  logic        tag1_read;
  logic [9:0]  tag3_x;
  logic        tag3_read;
  logic        tag3_has_a;
  logic        tag3_has_b;
  logic        tag3_last;
  logic [9:0]  tag5_x;
  logic        tag5_read;
  logic        tag5_has_a;
  logic        tag5_has_b;
  logic        tag5_has_m;
  logic [1:0]  tag5_near_start;
  logic [1:0]  tag5_near_end;
  logic        fetch_error;
  logic        write_error;
  logic        lines_short;
  logic        edge_busy;
  logic        blend_busy;
  logic        scaler_busy;
  logic        writeback_busy;

  window_control #(
    .EDGE_DIRECTIONS (EDGE_DIRECTIONS)
  ) u_control (
    .clk_core          (clk_core),
    .rst_core_n        (reset_n),
    .cfg_valid         (cfg_valid),
    .cfg_ready         (cfg_ready),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .field_start       (field_start),
    .parity            (parity),
    .width_bursts      (width_bursts),
    .out_height        (out_height),
    .field_lines       (field_lines),
    .scale_step        (scale_step),
    .field_base0       (field_base0),
    .field_base1       (field_base1),
    .field_base2       (field_base2),
    .field_pitch       (field_pitch),
    .hist_rd_base      (hist_rd_base),
    .hist_wr_base      (hist_wr_base),
    .hist_pitch        (hist_pitch),
    .out_pitch         (out_pitch),
    .out_base          (out_base),
    .motion_threshold  (motion_threshold),
    .motion_shift      (motion_shift),
    .motion_decay      (motion_decay),
    .stream_ready      (stream_ready),
    .write_blocked     (write_blocked),
    .advance           (advance),
    .stream_take       (stream_take),
    .take_x            (take_x),
    .token             (token),
    .tag1_read         (tag1_read),
    .tag3_x            (tag3_x),
    .tag3_read         (tag3_read),
    .tag3_has_a        (tag3_has_a),
    .tag3_has_b        (tag3_has_b),
    .tag3_last         (tag3_last),
    .tag5_x            (tag5_x),
    .tag5_read         (tag5_read),
    .tag5_has_a        (tag5_has_a),
    .tag5_has_b        (tag5_has_b),
    .tag5_has_m        (tag5_has_m),
    .tag5_near_start   (tag5_near_start),
    .tag5_near_end     (tag5_near_end),
    .fetch_error       (fetch_error),
    .write_error       (write_error),
    .output_short      (lines_short),
    .pipeline_idle     (!(edge_busy || blend_busy || scaler_busy || writeback_busy)),
    .status_field_done (status_field_done),
    .status_busy       (status_busy),
    .status_error      (status_error)
  );

  // reads
  logic [15:0] pixel_new;
  logic [15:0] pixel_woven;
  logic [7:0]  luma_old;
  logic [3:0]  history_old;
  logic [12:0] hist_bursts_received;

  window_fetch u_fetch (
    .clk_core             (clk_core),
    .rst_core_n           (reset_n),
    .test_mode            (test_mode),
    .field_start          (field_start),
    .width_bursts         (width_bursts),
    .field_lines          (field_lines),
    .field_base0          (field_base0),
    .field_base1          (field_base1),
    .field_base2          (field_base2),
    .field_pitch          (field_pitch),
    .hist_base            (hist_rd_base),
    .hist_pitch           (hist_pitch),
    .rd_req_valid         (rd_req_valid),
    .rd_req_ready         (rd_req_ready),
    .rd_req_stream        (rd_req_stream),
    .rd_req_addr          (rd_req_addr),
    .rd_valid             (rd_valid),
    .rd_data              (rd_data),
    .rd_stream            (rd_stream),
    .rd_last              (rd_last),
    .rd_error             (rd_error),
    .take                 (stream_take),
    .take_x               (take_x),
    .stream_ready         (stream_ready),
    .pixel_new            (pixel_new),
    .pixel_woven          (pixel_woven),
    .luma_old             (luma_old),
    .history_old          (history_old),
    .read_error           (fetch_error),
    .hist_bursts_received (hist_bursts_received)
  );

  // motion
  logic [3:0]  history_new;
  logic [3:0]  weight;
  logic        motion_line_enable;
  logic        motion_line_write;
  logic [7:0]  motion_line_addr;
  logic [15:0] motion_line_wdata;
  logic [15:0] motion_line_rdata;

  motion_detector u_motion (
    .clk_core    (clk_core),
    .test_mode   (test_mode),
    .advance     (advance),
    .token       (token),
    .tag1_read   (tag1_read),
    .tag3_x      (tag3_x),
    .tag3_read   (tag3_read),
    .tag3_has_a  (tag3_has_a),
    .tag5_x      (tag5_x),
    .tag5_read   (tag5_read),
    .tag5_has_a  (tag5_has_a),
    .tag5_has_b  (tag5_has_b),
    .luma_new    (pixel_new[7:0]),
    .luma_old    (luma_old),
    .history_old (history_old),
    .threshold   (motion_threshold),
    .shift       (motion_shift),
    .decay       (motion_decay),
    .history_new (history_new),
    .weight      (weight),
    .line_enable (motion_line_enable),
    .line_write  (motion_line_write),
    .line_addr   (motion_line_addr),
    .line_wdata  (motion_line_wdata),
    .line_rdata  (motion_line_rdata)
  );

  mvc_sram_1p_256x16 u_motion_line (
    .clk    (clk_core),
    .enable (motion_line_enable),
    .write  (motion_line_write),
    .addr   (motion_line_addr),
    .wdata  (motion_line_wdata),
    .rdata  (motion_line_rdata)
  );

  // spatial interpolation
  logic        field_line_enable;
  logic        field_line_write;
  logic [8:0]  field_line_addr;
  logic [31:0] field_line_wdata;
  logic [31:0] field_line_rdata;
  logic        edge_token;
  logic [15:0] spatial;
  logic [15:0] woven;
  logic [3:0]  edge_weight;
  logic [15:0] edge_existing;
  logic [9:0]  edge_x;
  logic        edge_has_m;
  logic        edge_has_e;

  edge_interpolator #(
    .EDGE_DIRECTIONS (EDGE_DIRECTIONS)
  ) u_edge (
    .clk_core        (clk_core),
    .rst_core_n      (reset_n),
    .test_mode       (test_mode),
    .advance         (advance),
    .token           (token),
    .tag1_read       (tag1_read),
    .tag3_x          (tag3_x),
    .tag3_read       (tag3_read),
    .tag3_has_a      (tag3_has_a),
    .tag5_x          (tag5_x),
    .tag5_read       (tag5_read),
    .tag5_has_a      (tag5_has_a),
    .tag5_has_b      (tag5_has_b),
    .tag5_has_m      (tag5_has_m),
    .tag5_near_start (tag5_near_start),
    .tag5_near_end   (tag5_near_end),
    .pixel_new       (pixel_new),
    .pixel_woven     (pixel_woven),
    .weight          (weight),
    .line_enable     (field_line_enable),
    .line_write      (field_line_write),
    .line_addr       (field_line_addr),
    .line_wdata      (field_line_wdata),
    .line_rdata      (field_line_rdata),
    .out_token       (edge_token),
    .spatial         (spatial),
    .woven           (woven),
    .out_weight      (edge_weight),
    .existing        (edge_existing),
    .out_x           (edge_x),
    .out_has_m       (edge_has_m),
    .out_has_e       (edge_has_e),
    .busy            (edge_busy)
  );

  mvc_sram_1p_512x32 u_field_line (
    .clk    (clk_core),
    .enable (field_line_enable),
    .write  (field_line_write),
    .addr   (field_line_addr),
    .wdata  (field_line_wdata),
    .rdata  (field_line_rdata)
  );

  // blend
  logic        blend_token;
  logic [15:0] missing;
  logic [15:0] blend_existing;
  logic [9:0]  blend_x;
  logic        blend_has_m;
  logic        blend_has_e;

  motion_blend u_blend (
    .clk_core     (clk_core),
    .rst_core_n   (reset_n),
    .test_mode    (test_mode),
    .advance      (advance),
    .in_token     (edge_token),
    .spatial      (spatial),
    .woven        (woven),
    .weight       (edge_weight),
    .in_existing  (edge_existing),
    .in_x         (edge_x),
    .in_has_m     (edge_has_m),
    .in_has_e     (edge_has_e),
    .out_token    (blend_token),
    .missing      (missing),
    .out_existing (blend_existing),
    .out_x        (blend_x),
    .out_has_m    (blend_has_m),
    .out_has_e    (blend_has_e),
    .busy         (blend_busy)
  );

  // vertical scaler
  logic        scaler_line_enable;
  logic        scaler_line_write;
  logic [8:0]  scaler_line_addr;
  logic [31:0] scaler_line_wdata;
  logic [31:0] scaler_line_rdata;
  logic        pixel_valid;
  logic        pixel_lane;
  logic [9:0]  pixel_x;
  logic [15:0] pixel_data;
  logic [25:0] line_addr_missing;
  logic [25:0] line_addr_existing;

  vertical_scaler u_scaler (
    .clk_core           (clk_core),
    .rst_core_n         (reset_n),
    .test_mode          (test_mode),
    .advance            (advance),
    .field_start        (field_start),
    .parity             (parity),
    .out_height         (out_height),
    .scale_step         (scale_step),
    .out_base           (out_base),
    .out_pitch          (out_pitch),
    .ahead_token        (edge_token),
    .ahead_x            (edge_x),
    .ahead_has_m        (edge_has_m),
    .ahead_has_e        (edge_has_e),
    .in_token           (blend_token),
    .missing            (missing),
    .existing           (blend_existing),
    .in_x               (blend_x),
    .in_has_m           (blend_has_m),
    .in_has_e           (blend_has_e),
    .line_enable        (scaler_line_enable),
    .line_write         (scaler_line_write),
    .line_addr          (scaler_line_addr),
    .line_wdata         (scaler_line_wdata),
    .line_rdata         (scaler_line_rdata),
    .out_valid          (pixel_valid),
    .out_lane           (pixel_lane),
    .out_x              (pixel_x),
    .out_pixel          (pixel_data),
    .line_addr_missing  (line_addr_missing),
    .line_addr_existing (line_addr_existing),
    .lines_short        (lines_short),
    .busy               (scaler_busy)
  );

  mvc_sram_1p_512x32 u_scaler_line (
    .clk    (clk_core),
    .enable (scaler_line_enable),
    .write  (scaler_line_write),
    .addr   (scaler_line_addr),
    .wdata  (scaler_line_wdata),
    .rdata  (scaler_line_rdata)
  );

  // writes
  window_writeback u_writeback (
    .clk_core             (clk_core),
    .rst_core_n           (reset_n),
    .test_mode            (test_mode),
    .advance              (advance),
    .field_start          (field_start),
    .hist_base            (hist_wr_base),
    .hist_pitch           (hist_pitch),
    .pixel_valid          (pixel_valid),
    .pixel_lane           (pixel_lane),
    .pixel_x              (pixel_x),
    .pixel_data           (pixel_data),
    .line_addr_missing    (line_addr_missing),
    .line_addr_existing   (line_addr_existing),
    .hist_valid           (token[4] && tag3_read && tag3_has_b),
    .hist_x               (tag3_x),
    .hist_last            (tag3_last),
    .hist_data            (history_new),
    .hist_bursts_received (hist_bursts_received),
    .wr_req_valid         (wr_req_valid),
    .wr_req_ready         (wr_req_ready),
    .wr_req_stream        (wr_req_stream),
    .wr_req_addr          (wr_req_addr),
    .wr_valid             (wr_valid),
    .wr_ready             (wr_ready),
    .wr_data              (wr_data),
    .wr_strb              (wr_strb),
    .wr_last              (wr_last),
    .wr_resp_valid        (wr_resp_valid),
    .wr_resp_error        (wr_resp_error),
    .blocked              (write_blocked),
    .write_error          (write_error),
    .busy                 (writeback_busy)
  );

endmodule
