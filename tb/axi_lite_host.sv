`timescale 1ns/1ps

module axi_lite_host
  import mvc_tb_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_ctl_out,
  input  logic        rst_ctl_n,

  output logic        ctl_awvalid,
  input  logic        ctl_awready,
  output logic [15:0] ctl_awaddr,
  output logic        ctl_wvalid,
  input  logic        ctl_wready,
  output logic [31:0] ctl_wdata,
  output logic [3:0]  ctl_wstrb,
  input  logic        ctl_bvalid,
  output logic        ctl_bready,
  input  logic [1:0]  ctl_bresp,
  output logic        ctl_arvalid,
  input  logic        ctl_arready,
  output logic [15:0] ctl_araddr,
  input  logic        ctl_rvalid,
  output logic        ctl_rready,
  input  logic [31:0] ctl_rdata,
  input  logic [1:0]  ctl_rresp,
  input  logic        ctl_irq
);

  localparam int TRANSFER_LIMIT = 4000;

  // slave outputs are taken at the rising edge of clk_ctl_out, before it
  // acts, and the inputs change at the next falling edge of clk_core, half
  // a clk_core cycle on and inside the 6.7 ns input budget
  real core_period = 8.333;
  int ready_delay_max = 0;

  logic p_irq;
  realtime last_edge;
  logic write_open, read_open;

  initial begin
    {ctl_awvalid, ctl_wvalid, ctl_bready, ctl_arvalid, ctl_rready} = '0;
    ctl_awaddr = '0;
    ctl_araddr = '0;
    ctl_wdata = '0;
    ctl_wstrb = '0;
    p_irq = 0;
    last_edge = -1000.0;
    write_open = 0;
    read_open = 0;
  end

  // responses that no request asked for, and the interrupt line
  always @(posedge clk_ctl_out) begin
    last_edge = $realtime;
    p_irq = ctl_irq;
    if (rst_ctl_n && ctl_bvalid && !write_open)
      fail("ctl_bvalid with no write outstanding");
    if (rst_ctl_n && ctl_rvalid && !read_open)
      fail("ctl_rvalid with no read outstanding");
  end

  // the host sits in the clk_ctl domain and is reset with it
  always @(negedge rst_ctl_n)
    {ctl_awvalid, ctl_wvalid, ctl_bready, ctl_arvalid, ctl_rready} = '0;

  // the drive point after an edge of clk_ctl_out
  task automatic drive_point();
    @(negedge clk_core);
  endtask

  // wait until the inputs may change, in the first clk_core half cycle after
  // an edge of clk_ctl_out or at once while clk_ctl_out is stopped
  task automatic align();
    realtime since;
    since = $realtime - last_edge;
    if (since > 2.0 * core_period + 1.0)
      return;
    if (since < 0.5 * core_period - 0.01) begin
      drive_point();
      return;
    end
    if (since <= 0.5 * core_period + 0.01)
      return;
    @(posedge clk_ctl_out);
    drive_point();
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       input int order, input int deadline, output logic [1:0] resp,
                       output bit aborted);
    bit aw_done, w_done, b_done, b_waiting;
    logic [1:0] b_held;
    int edge_count, ready_wait;
    aborted = 0;
    resp = 2'bxx;
    if (!rst_ctl_n) begin
      aborted = 1;
      return;
    end
    align();
    aw_done = 0;
    w_done = 0;
    b_done = 0;
    b_waiting = 0;
    b_held = '0;
    edge_count = 0;
    ready_wait = ready_delay_max > 0 ? $urandom_range(ready_delay_max) : 0;
    ctl_awaddr = addr;
    ctl_wdata = data;
    ctl_wstrb = strb;
    ctl_awvalid = order != 2;
    ctl_wvalid = order != 1;
    ctl_bready = ready_wait == 0;
    write_open = 1;
    while (!b_done) begin
      @(posedge clk_ctl_out or negedge rst_ctl_n);
      if (!rst_ctl_n) begin
        aborted = 1;
        write_open = 0;
        return;
      end
      edge_count++;
      if (b_waiting && (!ctl_bvalid || ctl_bresp != b_held))
        fail($sformatf("BVALID or BRESP changed before BREADY, write of 0x%04h", addr));
      if (ctl_bvalid && !(aw_done && w_done))
        fail($sformatf("BVALID before the address and data of the write of 0x%04h were taken", addr));
      if (ctl_bready && ctl_bvalid) begin
        resp = ctl_bresp;
        b_done = 1;
      end
      b_waiting = ctl_bvalid && !ctl_bready;
      b_held = ctl_bresp;
      if (ctl_awvalid && ctl_awready)
        aw_done = 1;
      if (ctl_wvalid && ctl_wready)
        w_done = 1;
      if (deadline > 0 && edge_count == deadline && !(aw_done && w_done))
        fail($sformatf("write of 0x%04h not taken within %0d clk_ctl_out edges", addr, deadline));
      if (edge_count == TRANSFER_LIMIT) begin
        fail($sformatf("write of 0x%04h got no response in %0d clk_ctl_out cycles", addr, TRANSFER_LIMIT));
        aborted = 1;
        break;
      end
      drive_point();
      if (!rst_ctl_n) begin
        aborted = 1;
        write_open = 0;
        return;
      end
      if (aw_done)
        ctl_awvalid = 0;
      if (w_done)
        ctl_wvalid = 0;
      if (order == 1 && aw_done && !w_done)
        ctl_wvalid = 1;
      if (order == 2 && w_done && !aw_done)
        ctl_awvalid = 1;
      if (ready_wait > 0)
        ready_wait--;
      ctl_bready = !b_done && ready_wait == 0;
    end
    if (b_done)
      drive_point();
    ctl_awvalid = 0;
    ctl_wvalid = 0;
    ctl_bready = 0;
    write_open = 0;
  endtask

  task automatic read(input logic [15:0] addr, input int deadline, output logic [31:0] data,
                      output logic [1:0] resp, output bit aborted);
    bit ar_done, r_done, r_waiting;
    logic [33:0] r_held;
    int edge_count, ready_wait;
    aborted = 0;
    data = 'x;
    resp = 2'bxx;
    if (!rst_ctl_n) begin
      aborted = 1;
      return;
    end
    align();
    ar_done = 0;
    r_done = 0;
    r_waiting = 0;
    r_held = '0;
    edge_count = 0;
    ready_wait = ready_delay_max > 0 ? $urandom_range(ready_delay_max) : 0;
    ctl_araddr = addr;
    ctl_arvalid = 1;
    ctl_rready = ready_wait == 0;
    read_open = 1;
    while (!r_done) begin
      @(posedge clk_ctl_out or negedge rst_ctl_n);
      if (!rst_ctl_n) begin
        aborted = 1;
        read_open = 0;
        return;
      end
      edge_count++;
      if (r_waiting && (!ctl_rvalid || {ctl_rresp, ctl_rdata} != r_held))
        fail($sformatf("RVALID or read data changed before RREADY, read of 0x%04h", addr));
      if (ctl_rvalid && !ar_done)
        fail($sformatf("RVALID before the address of the read of 0x%04h was taken", addr));
      if (ctl_rready && ctl_rvalid) begin
        data = ctl_rdata;
        resp = ctl_rresp;
        r_done = 1;
      end
      r_waiting = ctl_rvalid && !ctl_rready;
      r_held = {ctl_rresp, ctl_rdata};
      if (ctl_arvalid && ctl_arready)
        ar_done = 1;
      if (deadline > 0 && edge_count == deadline && !ar_done)
        fail($sformatf("read of 0x%04h not taken within %0d clk_ctl_out edges", addr, deadline));
      if (edge_count == TRANSFER_LIMIT) begin
        fail($sformatf("read of 0x%04h got no data in %0d clk_ctl_out cycles", addr, TRANSFER_LIMIT));
        aborted = 1;
        break;
      end
      drive_point();
      if (!rst_ctl_n) begin
        aborted = 1;
        read_open = 0;
        return;
      end
      if (ar_done)
        ctl_arvalid = 0;
      if (ready_wait > 0)
        ready_wait--;
      ctl_rready = !r_done && ready_wait == 0;
    end
    if (r_done)
      drive_point();
    ctl_arvalid = 0;
    ctl_rready = 0;
    read_open = 0;
  endtask

endmodule
