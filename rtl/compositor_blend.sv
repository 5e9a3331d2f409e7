module compositor_blend (
  input  logic        clk_core,
  input  logic [31:0] under,
  input  logic [31:0] over,
  input  logic [8:0]  alpha,
  output logic [31:0] blended
);

  logic signed [10:0] weight;
  logic [31:0]        result;

  assign weight = {2'b00, alpha};

  // a * p + (256 - a) * o is computed as 256 * o + a * (p - o), which is
  // the same integer with one multiplier a byte
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic signed [10:0] over_value;
      logic signed [10:0] under_value;
      logic signed [10:0] difference;
      logic signed [20:0] product;
      logic signed [20:0] rounded;
      logic signed [20:0] sum;
      over_value = {3'b000, over[8*lane +: 8]};
      under_value = {3'b000, under[8*lane +: 8]};
      difference = over_value - under_value;
      product = weight * difference;
      rounded = {5'b00000, under[8*lane +: 8], 8'h80};
      sum = rounded + product;
      result[8*lane +: 8] = sum[15:8];
    end
  end

  always_ff @(posedge clk_core) begin
    blended <= result;
  end

endmodule
