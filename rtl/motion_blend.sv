module motion_blend (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic        advance,

  input  logic        in_token,
  input  logic [15:0] spatial,
  input  logic [15:0] woven,
  input  logic [3:0]  weight,
  input  logic [15:0] in_existing,
  input  logic [9:0]  in_x,
  input  logic        in_has_m,
  input  logic        in_has_e,

  output logic        out_token,
  output logic [15:0] missing,
  output logic [15:0] out_existing,
  output logic [9:0]  out_x,
  output logic        out_has_m,
  output logic        out_has_e,
  output logic        busy
);

  logic [2:1] blend_token;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      blend_token <= '0;
    end else if (advance) begin
      blend_token <= {blend_token[1], in_token};
    end
  end

  // weight and differences
  logic [4:0]        mix;
  logic signed [8:0] delta_luma;
  logic signed [8:0] delta_chroma;
  logic [4:0]        mix_d;
  logic [8:0]        delta_luma_d;
  logic [8:0]        delta_chroma_d;
  logic [15:0]       base;

  assign mix_d          = {1'b0, weight} + {4'd0, weight[3]};
  assign delta_luma_d   = {1'b0, spatial[7:0]} - {1'b0, woven[7:0]};
  assign delta_chroma_d = {1'b0, spatial[15:8]} - {1'b0, woven[15:8]};

  gated_register #(.WIDTH(39)) u_stage1 (
    .clk       (clk_core),
    .enable    (advance && in_token),
    .test_mode (test_mode),
    .d         ({mix_d, delta_chroma_d, delta_luma_d, woven}),
    .q         ({mix, delta_chroma, delta_luma, base})
  );

  // (v * S + (16 - v) * T + 8) >> 4 as (16 * T + v * (S - T) + 8) >> 4
  logic signed [5:0]  mix_signed;
  logic signed [13:0] base_luma;
  logic signed [13:0] base_chroma;
  logic signed [13:0] product_luma;
  logic signed [13:0] product_chroma;
  logic signed [13:0] sum_luma;
  logic signed [13:0] sum_chroma;
  logic [15:0]        missing_d;

  assign mix_signed     = {1'b0, mix};
  assign base_luma      = {2'b00, base[7:0], 4'b1000};
  assign base_chroma    = {2'b00, base[15:8], 4'b1000};
  assign product_luma   = mix_signed * delta_luma;
  assign product_chroma = mix_signed * delta_chroma;
  assign sum_luma       = base_luma + product_luma;
  assign sum_chroma     = base_chroma + product_chroma;
  assign missing_d      = {sum_chroma[11:4], sum_luma[11:4]};

  gated_register #(.WIDTH(16)) u_stage2 (
    .clk       (clk_core),
    .enable    (advance && blend_token[1]),
    .test_mode (test_mode),
    .d         (missing_d),
    .q         (missing)
  );

  // existing pixel and tag alongside
  gated_register #(.WIDTH(28)) u_side (
    .clk       (clk_core),
    .enable    (advance && blend_token[1]),
    .test_mode (test_mode),
    .d         ({in_has_e, in_has_m, in_x, in_existing}),
    .q         ({out_has_e, out_has_m, out_x, out_existing})
  );

  assign out_token = blend_token[2];
  assign busy      = (blend_token != '0);

endmodule
