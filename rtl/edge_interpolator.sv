module edge_interpolator #(
  parameter int EDGE_DIRECTIONS = 5
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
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
  input  logic        tag5_has_m,
  input  logic [1:0]  tag5_near_start,
  input  logic [1:0]  tag5_near_end,

  input  logic [15:0] pixel_new,
  input  logic [15:0] pixel_woven,
  input  logic [3:0]  weight,

  output logic        line_enable,
  output logic        line_write,
  output logic [8:0]  line_addr,
  output logic [31:0] line_wdata,
  input  logic [31:0] line_rdata,

  output logic        out_token,
  output logic [15:0] spatial,
  output logic [15:0] woven,
  output logic [3:0]  out_weight,
  output logic [15:0] existing,
  output logic [9:0]  out_x,
  output logic        out_has_m,
  output logic        out_has_e,
  output logic        busy
);

  localparam int SPAN       = (EDGE_DIRECTIONS - 1) / 2;
  localparam int TAPS       = 2 * SPAN + 1;
  localparam int COUNT1     = (TAPS + 1) / 2;
  localparam int COUNT2     = (COUNT1 + 1) / 2;
  localparam int CAND_WIDTH = 19;
  localparam int SIDE_WIDTH = 36;

  // line B and the woven line up to the window
  logic [15:0] new_3;
  logic [15:0] woven_3;
  logic [15:0] new_5;
  logic [15:0] woven_5;

  gated_register #(.WIDTH(32)) u_delay3 (
    .clk       (clk_core),
    .enable    (advance && token[2] && tag1_read),
    .test_mode (test_mode),
    .d         ({pixel_woven, pixel_new}),
    .q         ({woven_3, new_3})
  );

  gated_register #(.WIDTH(32)) u_delay5 (
    .clk       (clk_core),
    .enable    (advance && token[4] && tag3_read),
    .test_mode (test_mode),
    .d         ({woven_3, new_3}),
    .q         ({woven_5, new_5})
  );

  // line A is read in the first cycle of a slot and B is written in the second, also across steps
  logic        read_line;
  logic        write_line;
  logic [31:0] above_word;

  assign read_line  = token[4] && tag3_read && tag3_has_a && !tag3_x[0];
  assign write_line = token[5] && tag5_read && tag5_has_b && !tag5_x[0];

  assign line_enable = advance && (read_line || write_line);
  assign line_write  = write_line;
  assign line_addr   = write_line ? tag5_x[9:1] : tag3_x[9:1];
  assign line_wdata  = {new_3, new_5};

  gated_register #(.WIDTH(32)) u_above_word (
    .clk       (clk_core),
    .enable    (advance && token[5] && tag5_read && tag5_has_a && !tag5_x[0]),
    .test_mode (test_mode),
    .d         (line_rdata),
    .q         (above_word)
  );

  always_ff @(posedge clk_core) begin
    assert (!(read_line && write_line))
      else $error("field line read and write in one cycle");
  end

  // window, newest pixel at index 0
  // a line that does not exist is replaced by the other one, and direction 0 then wins at cost zero
  logic [15:0]           above_pixel;
  logic [15:0]           entry_a;
  logic [15:0]           entry_b;
  logic [SIDE_WIDTH-1:0] entry_side;
  logic [15:0]           window_a [TAPS];
  logic [15:0]           window_b [TAPS];
  logic [SIDE_WIDTH-1:0] side [SPAN+1];
  logic [SPAN:0]         side_read;
  logic                  shift;
  logic                  shifted;

  assign above_pixel = tag5_x[0] ? above_word[31:16] : above_word[15:0];
  assign entry_a     = tag5_has_a ? above_pixel : new_5;
  assign entry_b     = tag5_has_b ? new_5 : above_pixel;
  assign entry_side  = {tag5_has_b, tag5_has_m, tag5_near_end, tag5_near_start, tag5_x, weight, woven_5};
  assign shift       = advance && token[6];

  logic [32*TAPS+SIDE_WIDTH*(SPAN+1)-1:0] window_d;
  logic [32*TAPS+SIDE_WIDTH*(SPAN+1)-1:0] window_q;

  always_comb begin
    window_d[31:0] = {entry_b, entry_a};
    for (int i = 1; i < TAPS; i++) begin
      window_d[32*i +: 32] = {window_b[i-1], window_a[i-1]};
    end
    window_d[32*TAPS +: SIDE_WIDTH] = entry_side;
    for (int i = 1; i <= SPAN; i++) begin
      window_d[32*TAPS+SIDE_WIDTH*i +: SIDE_WIDTH] = side[i-1];
    end
  end

  gated_register #(.WIDTH(32*TAPS+SIDE_WIDTH*(SPAN+1))) u_window (
    .clk       (clk_core),
    .enable    (shift),
    .test_mode (test_mode),
    .d         (window_d),
    .q         (window_q)
  );

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      window_a[i] = window_q[32*i +: 16];
      window_b[i] = window_q[32*i+16 +: 16];
    end
    for (int i = 0; i <= SPAN; i++) begin
      side[i] = window_q[32*TAPS+SIDE_WIDTH*i +: SIDE_WIDTH];
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      side_read <= '0;
      shifted   <= 1'b0;
    end else if (advance) begin
      shifted <= token[6];
      if (token[6]) begin
        side_read <= {side_read[SPAN-1:0], tag5_read};
      end
    end
  end

  // centre fields
  logic [15:0] centre_woven;
  logic [3:0]  centre_weight;
  logic [9:0]  centre_x;
  logic [1:0]  centre_near_start;
  logic [1:0]  centre_near_end;
  logic        centre_has_m;
  logic        centre_has_b;

  assign {centre_has_b, centre_has_m, centre_near_end, centre_near_start, centre_x,
          centre_weight, centre_woven} = side[SPAN];

  // edge tokens
  logic       edge_token0;
  logic [4:1] edge_token;

  assign edge_token0 = shifted && side_read[SPAN];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      edge_token <= '0;
    end else if (advance) begin
      edge_token <= {edge_token[3:1], edge_token0};
    end
  end

  // direction costs and averages, in search order 0, -1, +1, -2, +2, ...
  function automatic logic [7:0] average(input logic [7:0] first, input logic [7:0] second);
    logic [8:0] sum;
    sum = {1'b0, first} + {1'b0, second} + 9'd1;
    return sum[8:1];
  endfunction

  function automatic logic [CAND_WIDTH-1:0] pick(input logic [CAND_WIDTH-1:0] earlier,
                                                 input logic [CAND_WIDTH-1:0] later);
    if (later[18] && (!earlier[18] || (later[17:10] < earlier[17:10]))) begin
      return later;
    end
    return earlier;
  endfunction

  logic [CAND_WIDTH-1:0] cand0_d [TAPS];
  logic [23:0]           chroma0_d;

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      int          d;
      int          magnitude;
      logic [7:0]  luma_a;
      logic [7:0]  luma_b;
      logic [7:0]  cost;
      logic        valid;
      logic [1:0]  chroma_index;
      magnitude = (k + 1) / 2;
      d = (k % 2 == 1) ? -magnitude : magnitude;
      luma_a = window_a[SPAN-d][7:0];
      luma_b = window_b[SPAN+d][7:0];
      cost = (luma_a > luma_b) ? luma_a - luma_b : luma_b - luma_a;
      valid = (2'(magnitude) <= centre_near_start) && (2'(magnitude) <= centre_near_end);
      if (d <= -2) begin
        chroma_index = 2'd1;
      end else if (d >= 2) begin
        chroma_index = 2'd2;
      end else begin
        chroma_index = 2'd0;
      end
      cand0_d[k] = {valid, cost, average(luma_a, luma_b), chroma_index};
    end
  end

  // chroma offsets 0, -2 and +2 keep Cb with Cb and Cr with Cr
  assign chroma0_d[7:0] = average(window_a[SPAN][15:8], window_b[SPAN][15:8]);

  if (SPAN >= 2) begin : g_chroma_offset
    assign chroma0_d[15:8]  = average(window_a[SPAN+2][15:8], window_b[SPAN-2][15:8]);
    assign chroma0_d[23:16] = average(window_a[SPAN-2][15:8], window_b[SPAN+2][15:8]);
  end else begin : g_no_chroma_offset
    assign chroma0_d[23:8] = '0;
  end

  logic [CAND_WIDTH*TAPS-1:0] cand0_flat_d;
  logic [CAND_WIDTH*TAPS-1:0] cand0_flat;
  logic [CAND_WIDTH-1:0]      cand0 [TAPS];
  logic [23:0]                chroma0;

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      cand0_flat_d[CAND_WIDTH*k +: CAND_WIDTH] = cand0_d[k];
      cand0[k] = cand0_flat[CAND_WIDTH*k +: CAND_WIDTH];
    end
  end

  gated_register #(.WIDTH(CAND_WIDTH*TAPS+24)) u_costs (
    .clk       (clk_core),
    .enable    (advance && edge_token0),
    .test_mode (test_mode),
    .d         ({chroma0_d, cand0_flat_d}),
    .q         ({chroma0, cand0_flat})
  );

  // comparison tree, one level a stage, earlier direction kept on a tie
  logic [CAND_WIDTH*COUNT1-1:0] cand1_flat_d;
  logic [CAND_WIDTH*COUNT1-1:0] cand1_flat;
  logic [CAND_WIDTH*COUNT2-1:0] cand2_flat_d;
  logic [CAND_WIDTH*COUNT2-1:0] cand2_flat;
  logic [23:0]                  chroma1;
  logic [23:0]                  chroma2;

  always_comb begin
    for (int i = 0; i < COUNT1; i++) begin
      if (2 * i + 1 < TAPS) begin
        cand1_flat_d[CAND_WIDTH*i +: CAND_WIDTH] = pick(cand0[2*i], cand0[2*i+1]);
      end else begin
        cand1_flat_d[CAND_WIDTH*i +: CAND_WIDTH] = cand0[2*i];
      end
    end
  end

  gated_register #(.WIDTH(CAND_WIDTH*COUNT1+24)) u_level1 (
    .clk       (clk_core),
    .enable    (advance && edge_token[1]),
    .test_mode (test_mode),
    .d         ({chroma0, cand1_flat_d}),
    .q         ({chroma1, cand1_flat})
  );

  always_comb begin
    for (int i = 0; i < COUNT2; i++) begin
      if (2 * i + 1 < COUNT1) begin
        cand2_flat_d[CAND_WIDTH*i +: CAND_WIDTH] = pick(cand1_flat[CAND_WIDTH*2*i +: CAND_WIDTH],
                                                        cand1_flat[CAND_WIDTH*(2*i+1) +: CAND_WIDTH]);
      end else begin
        cand2_flat_d[CAND_WIDTH*i +: CAND_WIDTH] = cand1_flat[CAND_WIDTH*2*i +: CAND_WIDTH];
      end
    end
  end

  gated_register #(.WIDTH(CAND_WIDTH*COUNT2+24)) u_level2 (
    .clk       (clk_core),
    .enable    (advance && edge_token[2]),
    .test_mode (test_mode),
    .d         ({chroma1, cand2_flat_d}),
    .q         ({chroma2, cand2_flat})
  );

  // last level and the chroma of the chosen offset
  logic [CAND_WIDTH-1:0] best;
  logic [7:0]            spatial_luma;
  logic [7:0]            spatial_chroma;

  always_comb begin
    if (COUNT2 > 1) begin
      best = pick(cand2_flat[CAND_WIDTH-1:0], cand2_flat[CAND_WIDTH*COUNT2-1 -: CAND_WIDTH]);
    end else begin
      best = cand2_flat[CAND_WIDTH-1:0];
    end
    spatial_luma = best[9:2];
    case (best[1:0])
      2'd1:    spatial_chroma = chroma2[15:8];
      2'd2:    spatial_chroma = chroma2[23:16];
      default: spatial_chroma = chroma2[7:0];
    endcase
  end

  gated_register #(.WIDTH(16)) u_spatial (
    .clk       (clk_core),
    .enable    (advance && edge_token[3]),
    .test_mode (test_mode),
    .d         ({spatial_chroma, spatial_luma}),
    .q         (spatial)
  );

  // centre pixel data alongside the search
  logic [47:0] side1;
  logic [47:0] side2;

  gated_register #(.WIDTH(48)) u_side1 (
    .clk       (clk_core),
    .enable    (advance && edge_token[1]),
    .test_mode (test_mode),
    .d         ({centre_has_b, centre_has_m, centre_x, window_b[SPAN], centre_weight, centre_woven}),
    .q         (side1)
  );

  gated_register #(.WIDTH(48)) u_side2 (
    .clk       (clk_core),
    .enable    (advance && edge_token[3]),
    .test_mode (test_mode),
    .d         (side1),
    .q         (side2)
  );

  assign out_token = edge_token[4];
  assign {out_has_e, out_has_m, out_x, existing, out_weight, woven} = side2;

  assign busy = (side_read[SPAN-1:0] != '0) || shifted || (edge_token != '0);

endmodule
