module compositor_blend (
  input  logic        clk_core,
  input  logic [31:0] under,
  input  logic [31:0] over,
  input  logic [3:0]  digit_one,
  input  logic [3:0]  digit_two,
  input  logic [3:0]  digit_negative,
  input  logic        digit_high,
  output logic [31:0] blended
);

  logic [31:0] result;

  // a * p + (256 - a) * o + 128 is taken as 256 * (a[7] ? p : o) + 128 +
  // D * (p - o), where D is a[7:0] read as a signed byte and recoded into
  // four radix-4 digits. a = 256 comes as digit_high with every digit zero.
  // A negative digit inverts its multiple and adds one at its position in
  // the low byte, so a negative zero adds nothing. The sum lies in 0 to
  // 65,535, so 16 bits hold it exactly.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [9:0]  difference;
      logic [7:0]  high;
      logic [7:0]  low;
      logic [15:0] partial [4];
      logic [15:0] sum;
      difference = {2'b00, over[8*lane +: 8]} - {2'b00, under[8*lane +: 8]};
      high = digit_high ? over[8*lane +: 8] : under[8*lane +: 8];
      low = 8'h80;
      for (int j = 0; j < 4; j++) begin
        logic [10:0] multiple;
        if (digit_two[j]) begin
          multiple = {difference, 1'b0};
        end else if (digit_one[j]) begin
          multiple = {difference[9], difference};
        end else begin
          multiple = '0;
        end
        partial[j] = 16'($signed(multiple ^ {11{digit_negative[j]}})) << (2 * j);
        low[2*j] = digit_negative[j];
      end
      sum = {high, low} + partial[0] + partial[1] + partial[2] + partial[3];
      result[8*lane +: 8] = sum[15:8];
    end
  end

  always_ff @(posedge clk_core) begin
    blended <= result;
  end

endmodule
