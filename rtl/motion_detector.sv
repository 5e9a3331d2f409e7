module motion_detector (
  input  logic        clk_core,
  input  logic        test_mode,
  input  logic        advance,
  input  logic [6:0]  token,
  input  logic        tag1_read,
  input  logic [9:0]  tag3_x,
  input  logic        tag3_read,
  input  logic        tag3_has_a,
  input  logic [9:0]  tag5_x,
  input  logic        tag5_read,
  input  logic        tag5_has_a,
  input  logic        tag5_has_b,

  input  logic [7:0]  luma_new,
  input  logic [7:0]  luma_old,
  input  logic [3:0]  history_old,
  input  logic [7:0]  threshold,
  input  logic [1:0]  shift,
  input  logic [3:0]  decay,

  output logic [3:0]  history_new,
  output logic [3:0]  weight,

  output logic        line_enable,
  output logic        line_write,
  output logic [7:0]  line_addr,
  output logic [15:0] line_wdata,
  input  logic [15:0] line_rdata
);

  // difference of the same-parity fields
  logic [7:0] difference_d;
  logic [7:0] difference;
  logic [3:0] history_1;

  assign difference_d = (luma_new > luma_old) ? luma_new - luma_old : luma_old - luma_new;

  gated_register #(.WIDTH(12)) u_stage1 (
    .clk       (clk_core),
    .enable    (advance && token[1] && tag1_read),
    .test_mode (test_mode),
    .d         ({history_old, difference_d}),
    .q         ({history_1, difference})
  );

  // threshold, shift and decay
  logic [7:0] excess;
  logic [7:0] scaled;
  logic [3:0] motion_d;
  logic [3:0] decayed_d;
  logic [3:0] motion;
  logic [3:0] decayed;

  assign excess    = (difference > threshold) ? difference - threshold : 8'd0;
  assign scaled    = excess >> shift;
  assign motion_d  = (scaled[7:4] != 4'd0) ? 4'd15 : scaled[3:0];
  assign decayed_d = (history_1 > decay) ? history_1 - decay : 4'd0;

  gated_register #(.WIDTH(8)) u_stage2 (
    .clk       (clk_core),
    .enable    (advance && token[2] && tag1_read),
    .test_mode (test_mode),
    .d         ({decayed_d, motion_d}),
    .q         ({decayed, motion})
  );

  // new history
  logic [3:0] history_d;

  assign history_d = (motion > decayed) ? motion : decayed;

  gated_register #(.WIDTH(4)) u_stage3 (
    .clk       (clk_core),
    .enable    (advance && token[3] && tag3_read),
    .test_mode (test_mode),
    .d         (history_d),
    .q         (history_new)
  );

  // spread along the line, the one-cycle loop
  logic [3:0] spread;
  logic [3:0] spread_left;
  logic [3:0] spread_d;

  assign spread_left = ((tag3_x == 10'd0) || (spread == 4'd0)) ? 4'd0 : spread - 4'd1;
  assign spread_d    = (history_new > spread_left) ? history_new : spread_left;

  gated_register #(.WIDTH(4)) u_stage4 (
    .clk       (clk_core),
    .enable    (advance && token[4] && tag3_read),
    .test_mode (test_mode),
    .d         (spread_d),
    .q         (spread)
  );

  // spread from the line above, read in the second cycle of a slot and written in the first
  logic        read_line;
  logic        write_line;
  logic [15:0] above_word;
  logic [3:0]  above;
  logic [3:0]  above_left;
  logic [3:0]  spread_total;
  logic [3:0]  weight_d;
  logic [15:0] above_pack;
  logic [15:0] above_pack_d;

  assign read_line  = token[3] && tag3_read && tag3_has_a && (tag3_x[1:0] == 2'd0);
  assign write_line = token[6] && tag5_read && tag5_has_b && (tag5_x[1:0] == 2'd3);

  assign line_enable = advance && (read_line || write_line);
  assign line_write  = write_line;
  assign line_addr   = write_line ? tag5_x[9:2] : tag3_x[9:2];
  assign line_wdata  = above_pack;

  gated_register #(.WIDTH(16)) u_above_word (
    .clk       (clk_core),
    .enable    (advance && token[4] && tag3_read && tag3_has_a && (tag3_x[1:0] == 2'd0)),
    .test_mode (test_mode),
    .d         (line_rdata),
    .q         (above_word)
  );

  assign above        = tag5_has_a ? above_word[4*tag5_x[1:0] +: 4] : 4'd0;
  assign above_left   = (above == 4'd0) ? 4'd0 : above - 4'd1;
  assign spread_total = (spread > above_left) ? spread : above_left;
  assign weight_d     = tag5_has_b ? spread_total : above;

  // nibbles are written with constant selects, because Yosys writes a variable part-select
  // write out as a select at a negative offset, which Verilator reads as offset zero
  always_comb begin
    above_pack_d = above_pack;
    for (int i = 0; i < 4; i++) begin
      if (tag5_x[1:0] == 2'(i)) begin
        above_pack_d[4*i +: 4] = spread_total;
      end
    end
  end

  gated_register #(.WIDTH(20)) u_stage5 (
    .clk       (clk_core),
    .enable    (advance && token[5] && tag5_read),
    .test_mode (test_mode),
    .d         ({above_pack_d, weight_d}),
    .q         ({above_pack, weight})
  );

  always_ff @(posedge clk_core) begin
    assert (!(read_line && write_line))
      else $error("motion line read and write in one cycle");
  end

endmodule
