module mvc_sram_2p_512x32 (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data
);

  logic [31:0] unused_a_dout;

  // port A writes only, port B reads only
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (write_clk),
    .A_MEN       (write_enable),
    .A_WEN       (write_enable),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (read_clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

`ifndef SYNTHESIS
  // read and write collisions
  // the macro has no conflict handling, and the line halves alternate so that a word is
  // never read while it is written; each port checks the other's last access and the one
  // it presents now, a window of one cycle of the other clock on either side
  logic       write_last = 1'b0;
  logic [8:0] write_last_addr = '0;
  logic       read_last = 1'b0;
  logic [8:0] read_last_addr = '0;

  always_ff @(posedge write_clk) begin
    write_last      <= write_enable;
    write_last_addr <= write_addr;
  end

  always_ff @(posedge read_clk) begin
    read_last      <= read_enable;
    read_last_addr <= read_addr;
  end

  read_collision: assert property (@(posedge read_clk) !(read_enable
      && ((write_last && (write_last_addr == read_addr)) || (write_enable && (write_addr == read_addr)))))
    else $error("%m: word %0d read while it is written", read_addr);

  write_collision: assert property (@(posedge write_clk) !(write_enable
      && ((read_last && (read_last_addr == write_addr)) || (read_enable && (read_addr == write_addr)))))
    else $error("%m: word %0d written while it is read", write_addr);
`endif

endmodule
