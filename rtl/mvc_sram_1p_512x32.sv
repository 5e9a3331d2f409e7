module mvc_sram_1p_512x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // read and write share the one access; bit mask all ones
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

`ifndef SYNTHESIS
  // access spacing
  // a word holds two pixels of two cycles each, so the pixel schedule reads at most one
  // word and writes at most one in any four cycles; stalls only stretch the spacing
  logic [2:0] recent_reads = '0;
  logic [2:0] recent_writes = '0;

  always_ff @(posedge clk) begin
    recent_reads  <= {recent_reads[1:0], enable && !write};
    recent_writes <= {recent_writes[1:0], enable && write};
  end

  read_spacing: assert property (@(posedge clk) !(enable && !write && (recent_reads != '0)))
    else $error("%m: two reads within four cycles");

  write_spacing: assert property (@(posedge clk) !(enable && write && (recent_writes != '0)))
    else $error("%m: two writes within four cycles");
`endif

endmodule
