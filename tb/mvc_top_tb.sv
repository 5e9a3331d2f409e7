`timescale 1ns/1ps

module mvc_top_tb;
  import mvc_tb_pkg::*;

  localparam int PROGRAM_WORDS = 1 << 15;
  localparam int EXPECT_WORDS = 1 << 16;
  localparam realtime MEM_PERIOD = 10.0;
  localparam realtime VOUT_PERIOD = 13.468;

  real core_period = 8.333;
  string test_name;
  string case_dir;
  int unsigned seed;
  realtime deadline;

  logic clk_core, clk_mem, clk_vout;
  logic rst_core_n, rst_ctl_n, rst_mem_n, rst_vout_n;
  logic clk_ctl_out;

  logic         mem_arvalid, mem_arready;
  logic [4:0]   mem_arid;
  logic [31:0]  mem_araddr;
  logic [7:0]   mem_arlen;
  logic [2:0]   mem_arsize;
  logic [1:0]   mem_arburst;
  logic         mem_rvalid, mem_rready;
  logic [4:0]   mem_rid;
  logic [127:0] mem_rdata;
  logic [1:0]   mem_rresp;
  logic         mem_rlast;
  logic         mem_awvalid, mem_awready;
  logic [4:0]   mem_awid;
  logic [31:0]  mem_awaddr;
  logic [7:0]   mem_awlen;
  logic [2:0]   mem_awsize;
  logic [1:0]   mem_awburst;
  logic         mem_wvalid, mem_wready;
  logic [127:0] mem_wdata;
  logic [15:0]  mem_wstrb;
  logic         mem_wlast;
  logic         mem_bvalid, mem_bready;
  logic [4:0]   mem_bid;
  logic [1:0]   mem_bresp;

  logic         ctl_awvalid, ctl_awready;
  logic [15:0]  ctl_awaddr;
  logic         ctl_wvalid, ctl_wready;
  logic [31:0]  ctl_wdata;
  logic [3:0]   ctl_wstrb;
  logic         ctl_bvalid, ctl_bready;
  logic [1:0]   ctl_bresp;
  logic         ctl_arvalid, ctl_arready;
  logic [15:0]  ctl_araddr;
  logic         ctl_rvalid, ctl_rready;
  logic [31:0]  ctl_rdata;
  logic [1:0]   ctl_rresp;
  logic         ctl_irq;

  logic [15:0]  vout_pixel0, vout_pixel1;
  logic         vout_de, vout_hsync, vout_vsync;

  logic         test_mode, scan_en;
  logic [87:0]  scan_in, scan_out;

  logic [31:0]  program_words [0:PROGRAM_WORDS-1];
  string        case_files [5] = '{"program.hex", "dram.hex", "regions.hex", "expect.hex", "video.hex"};
  logic [127:0] expect_words [0:EXPECT_WORDS-1];

  mvc_top dut (
    .clk_core(clk_core), .clk_mem(clk_mem), .clk_vout(clk_vout), .clk_ctl_out(clk_ctl_out),
    .rst_core_n(rst_core_n), .rst_ctl_n(rst_ctl_n), .rst_mem_n(rst_mem_n), .rst_vout_n(rst_vout_n),
    .mem_arvalid(mem_arvalid), .mem_arready(mem_arready), .mem_arid(mem_arid),
    .mem_araddr(mem_araddr), .mem_arlen(mem_arlen), .mem_arsize(mem_arsize),
    .mem_arburst(mem_arburst),
    .mem_rvalid(mem_rvalid), .mem_rready(mem_rready), .mem_rid(mem_rid), .mem_rdata(mem_rdata),
    .mem_rresp(mem_rresp), .mem_rlast(mem_rlast),
    .mem_awvalid(mem_awvalid), .mem_awready(mem_awready), .mem_awid(mem_awid),
    .mem_awaddr(mem_awaddr), .mem_awlen(mem_awlen), .mem_awsize(mem_awsize),
    .mem_awburst(mem_awburst),
    .mem_wvalid(mem_wvalid), .mem_wready(mem_wready), .mem_wdata(mem_wdata),
    .mem_wstrb(mem_wstrb), .mem_wlast(mem_wlast),
    .mem_bvalid(mem_bvalid), .mem_bready(mem_bready), .mem_bid(mem_bid), .mem_bresp(mem_bresp),
    .ctl_awvalid(ctl_awvalid), .ctl_awready(ctl_awready), .ctl_awaddr(ctl_awaddr),
    .ctl_wvalid(ctl_wvalid), .ctl_wready(ctl_wready), .ctl_wdata(ctl_wdata), .ctl_wstrb(ctl_wstrb),
    .ctl_bvalid(ctl_bvalid), .ctl_bready(ctl_bready), .ctl_bresp(ctl_bresp),
    .ctl_arvalid(ctl_arvalid), .ctl_arready(ctl_arready), .ctl_araddr(ctl_araddr),
    .ctl_rvalid(ctl_rvalid), .ctl_rready(ctl_rready), .ctl_rdata(ctl_rdata), .ctl_rresp(ctl_rresp),
    .ctl_irq(ctl_irq),
    .vout_pixel0(vout_pixel0), .vout_pixel1(vout_pixel1), .vout_de(vout_de),
    .vout_hsync(vout_hsync), .vout_vsync(vout_vsync),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  axi_memory_model u_memory (
    .clk_mem(clk_mem), .rst_mem_n(rst_mem_n),
    .mem_arvalid(mem_arvalid), .mem_arready(mem_arready), .mem_arid(mem_arid),
    .mem_araddr(mem_araddr), .mem_arlen(mem_arlen), .mem_arsize(mem_arsize),
    .mem_arburst(mem_arburst),
    .mem_rvalid(mem_rvalid), .mem_rready(mem_rready), .mem_rid(mem_rid), .mem_rdata(mem_rdata),
    .mem_rresp(mem_rresp), .mem_rlast(mem_rlast),
    .mem_awvalid(mem_awvalid), .mem_awready(mem_awready), .mem_awid(mem_awid),
    .mem_awaddr(mem_awaddr), .mem_awlen(mem_awlen), .mem_awsize(mem_awsize),
    .mem_awburst(mem_awburst),
    .mem_wvalid(mem_wvalid), .mem_wready(mem_wready), .mem_wdata(mem_wdata),
    .mem_wstrb(mem_wstrb), .mem_wlast(mem_wlast),
    .mem_bvalid(mem_bvalid), .mem_bready(mem_bready), .mem_bid(mem_bid), .mem_bresp(mem_bresp)
  );

  axi_lite_host u_host (
    .clk_core(clk_core), .clk_ctl_out(clk_ctl_out), .rst_ctl_n(rst_ctl_n),
    .ctl_awvalid(ctl_awvalid), .ctl_awready(ctl_awready), .ctl_awaddr(ctl_awaddr),
    .ctl_wvalid(ctl_wvalid), .ctl_wready(ctl_wready), .ctl_wdata(ctl_wdata), .ctl_wstrb(ctl_wstrb),
    .ctl_bvalid(ctl_bvalid), .ctl_bready(ctl_bready), .ctl_bresp(ctl_bresp),
    .ctl_arvalid(ctl_arvalid), .ctl_arready(ctl_arready), .ctl_araddr(ctl_araddr),
    .ctl_rvalid(ctl_rvalid), .ctl_rready(ctl_rready), .ctl_rdata(ctl_rdata), .ctl_rresp(ctl_rresp),
    .ctl_irq(ctl_irq)
  );

  video_monitor u_video (
    .clk_vout(clk_vout), .rst_vout_n(rst_vout_n),
    .vout_pixel0(vout_pixel0), .vout_pixel1(vout_pixel1),
    .vout_de(vout_de), .vout_hsync(vout_hsync), .vout_vsync(vout_vsync)
  );

  clock_monitor u_clock (
    .clk_core(clk_core), .clk_ctl_out(clk_ctl_out), .rst_core_n(rst_core_n), .rst_ctl_n(rst_ctl_n),
    .test_mode(test_mode)
  );

  // clocks, with unrelated phases
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.333;
    clk_core = 0;
    #(0.71);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_mem = 0;
    #(3.17);
    forever #(MEM_PERIOD / 2.0) clk_mem = ~clk_mem;
  end

  initial begin
    clk_vout = 0;
    #(5.89);
    forever #(VOUT_PERIOD / 2.0) clk_vout = ~clk_vout;
  end

  initial begin
    rst_core_n = 0;
    rst_ctl_n = 0;
    rst_mem_n = 0;
    rst_vout_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
  end

  // a reset is asserted at any time and released just after an edge of its
  // own clock, rst_ctl_n after one of clk_core, which synchronizes it
  int resets_pending = 0;

  function automatic realtime period_of(input int clock);
    case (clock)
      CLOCK_CORE: return core_period;
      CLOCK_CTL:  return 2.0 * core_period;
      CLOCK_MEM:  return MEM_PERIOD;
      CLOCK_VOUT: return VOUT_PERIOD;
      default:    return 1.0;
    endcase
  endfunction

  task automatic wait_edge(input int clock);
    case (clock)
      CLOCK_CORE: @(posedge clk_core);
      CLOCK_CTL:  @(posedge clk_ctl_out);
      CLOCK_MEM:  @(posedge clk_mem);
      CLOCK_VOUT: @(posedge clk_vout);
      default:    #(1.0);
    endcase
  endtask

  task automatic reset_domain(input int which, input int cycles);
    int clock, length;
    case (which)
      RESET_CORE: begin clock = CLOCK_CORE; length = 8; end
      RESET_CTL:  begin clock = CLOCK_CORE; length = 16; end
      RESET_MEM:  begin clock = CLOCK_MEM; length = 8; end
      default:    begin clock = CLOCK_VOUT; length = 8; end
    endcase
    if (cycles > 0)
      length = cycles;
    resets_pending++;
    case (which)
      RESET_CORE: rst_core_n = 0;
      RESET_CTL:  rst_ctl_n = 0;
      RESET_MEM:  rst_mem_n = 0;
      default:    rst_vout_n = 0;
    endcase
    #(length * period_of(clock));
    wait_edge(clock);
    #(period_of(clock) / 8.0);
    case (which)
      RESET_CORE: rst_core_n = 1;
      RESET_CTL:  rst_ctl_n = 1;
      RESET_MEM:  rst_mem_n = 1;
      default:    rst_vout_n = 1;
    endcase
    resets_pending--;
  endtask

  // joined by waiting on the count, because a fork-join in a large initial
  // block does not compile when Verilator splits it into functions
  task automatic power_on();
    fork
      reset_domain(RESET_CORE, 24);
      reset_domain(RESET_CTL, 40);
      reset_domain(RESET_MEM, 24);
      reset_domain(RESET_VOUT, 24);
    join_none
    #0;
    wait (resets_pending == 0);
  endtask

  // power-up with rst_ctl_n held, from the simulator's start state
  localparam int CTL_RESET_CYCLES = 16;

  bit power_up_watch = 0;
  bit power_up_edge_due = 0;
  int power_up_cycles, power_up_bvalid, power_up_rvalid, power_up_irq;
  int power_up_pairs, power_up_coloured;

  // response and interrupt in reset
  always @(posedge clk_core)
    if (power_up_watch && !rst_ctl_n && $realtime >= CTL_RESET_CYCLES * core_period) begin
      power_up_cycles++;
      power_up_bvalid += int'(ctl_bvalid);
      power_up_rvalid += int'(ctl_rvalid);
      power_up_irq += int'(ctl_irq);
    end

  // black, as CONTROL resets to 0
  always @(posedge clk_vout)
    if (power_up_watch && !rst_ctl_n && $realtime >= CTL_RESET_CYCLES * core_period && vout_de) begin
      power_up_pairs++;
      if (vout_pixel0 != BLACK || vout_pixel1 != BLACK)
        power_up_coloured++;
    end

  // no response at the first edge after the release
  always @(posedge clk_ctl_out)
    if (power_up_edge_due) begin
      power_up_edge_due = 0;
      if (ctl_bvalid || ctl_rvalid || ctl_irq)
        fail($sformatf("first clk_ctl_out edge after rst_ctl_n: ctl_bvalid %b ctl_rvalid %b ctl_irq %b, expected 0",
                       ctl_bvalid, ctl_rvalid, ctl_irq));
    end

  function automatic void power_up_count(input string name, input int count);
    if (count > 0)
      fail($sformatf("%s high in %0d of %0d clk_core cycles of rst_ctl_n after its minimum length",
                     name, count, power_up_cycles));
  endfunction

  task automatic power_up(input int hold_ns, input int least_pairs);
    if ($realtime > 0.0) begin
      fail("power-up after time zero");
      return;
    end
    power_up_cycles = 0;
    power_up_bvalid = 0;
    power_up_rvalid = 0;
    power_up_irq = 0;
    power_up_pairs = 0;
    power_up_coloured = 0;
    power_up_watch = 1;
    fork
      reset_domain(RESET_CORE, 0);
      reset_domain(RESET_MEM, 0);
      reset_domain(RESET_VOUT, 0);
      reset_domain(RESET_CTL, int'(hold_ns / core_period));
    join_none
    #0;
    wait (resets_pending == 0);
    power_up_watch = 0;
    power_up_edge_due = 1;
    if (power_up_cycles == 0)
      fail("rst_ctl_n shorter than its minimum length at power-up");
    power_up_count("ctl_bvalid", power_up_bvalid);
    power_up_count("ctl_rvalid", power_up_rvalid);
    power_up_count("ctl_irq", power_up_irq);
    if (power_up_coloured > 0)
      fail($sformatf("%0d of %0d active pixel pairs not black in rst_ctl_n after its minimum length",
                     power_up_coloured, power_up_pairs));
    if (power_up_pairs < least_pairs)
      fail($sformatf("%0d active pixel pairs in rst_ctl_n after its minimum length, expected %0d or more",
                     power_up_pairs, least_pairs));
    $display("INFO power-up: %0d clk_core cycles and %0d active pixel pairs checked in rst_ctl_n",
             power_up_cycles, power_up_pairs);
  endtask

  // Test mode is entered and left with every reset low and clk_core low, so
  // that the clk_ctl mux switches without an edge. In test mode the clk_core
  // and clk_ctl sides are released straight from the ports, and the memory
  // and video sides stay in reset. Leaving it resets everything.
  task automatic set_test_mode(input bit level);
    rst_core_n = 0;
    rst_ctl_n = 0;
    rst_mem_n = 0;
    rst_vout_n = 0;
    repeat (24) @(posedge clk_core);
    @(negedge clk_core);
    #(core_period / 4.0);
    test_mode = level;
    if (level) begin
      repeat (4) @(posedge clk_core);
      #(core_period / 8.0);
      rst_core_n = 1;
      rst_ctl_n = 1;
      repeat (4) @(posedge clk_core);
    end else
      power_on();
  endtask

  // register shadows for the video monitor
  always @(negedge rst_ctl_n)
    u_video.reset_registers();

  // program state
  int pc;
  logic [31:0] op;
  logic [31:0] arg [1:7];
  realtime timer;
  bit ctl_window, ctl_reset_seen;
  int worst_figure [string];
  logic [1:0] marked_buffer;
  bit marked_valid;

  always @(negedge rst_ctl_n)
    if (ctl_window)
      ctl_reset_seen = 1;

  function automatic int expect_resp_ok(input logic [1:0] resp, input logic [31:0] expected);
    return expected == RESP_ANY || resp == expected[1:0];
  endfunction

  task automatic ctl_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int order, input logic [31:0] expected_resp, input int deadline);
    logic [1:0] resp;
    bit aborted;
    if (ctl_window && ctl_reset_seen)
      return;
    u_host.write(addr, data, strb, order, deadline, resp, aborted);
    if (aborted)
      return;
    if (!expect_resp_ok(resp, expected_resp))
      fail($sformatf("write of 0x%08h to 0x%04h: BRESP %0d, expected %0d", data, addr, resp, expected_resp));
    if (resp == RESP_OKAY && addr >= 16'h20 && addr <= 16'h2C && strb == 4'hF)
      u_video.set_register(addr, data);
  endtask

  task automatic ctl_read(input logic [15:0] addr, input int deadline, output logic [31:0] data,
                          output logic [1:0] resp, output bit aborted);
    aborted = 0;
    if (ctl_window && ctl_reset_seen) begin
      aborted = 1;
      return;
    end
    u_host.read(addr, deadline, data, resp, aborted);
  endtask

  task automatic delay(input int count, input int clock);
    if (clock == CLOCK_NS)
      #(count * 1.0);
    else
      repeat (count) wait_edge(clock);
  endtask

  task automatic memcheck(input logic [31:0] addr, input int pitch, input int words, input int lines,
                          input int offset);
    int bad;
    bad = 0;
    for (int l = 0; l < lines; l++)
      for (int i = 0; i < words; i++) begin
        logic [127:0] seen, expected;
        int word;
        word = (addr >> 4) + l * (pitch >> 4) + i;
        seen = u_memory.dram[word];
        expected = expect_words[offset + l * words + i];
        if (seen !== expected) begin
          if (bad == 0)
            fail($sformatf("memory at 0x%08h (line %0d word %0d of the buffer at 0x%08h): %h, expected %h",
                           word << 4, l, i, addr, seen, expected));
          bad++;
        end
      end
    if (bad > 1)
      fail($sformatf("%0d words of the buffer at 0x%08h differ", bad, addr));
  endtask

  // A step of the marked window is the time between the first pixel write
  // bursts of successive output lines. Only the steps that end before the
  // last pixel write burst of every window in beside are counted.
  function automatic void step_cycles(input int lines, input logic [3:0] beside, input int keep);
    realtime beside_end;
    int steps [$];
    int counted, value, median;
    string list;
    beside_end = 1.0e12;
    for (int w = 0; w < 4; w++)
      if (beside[w] && u_memory.last_write[w << 2] < beside_end)
        beside_end = u_memory.last_write[w << 2];
    if (u_memory.mark_time.size() != lines) begin
      fail($sformatf("%0d output lines started by write ID %0d, expected %0d",
                     u_memory.mark_time.size(), u_memory.mark_id, lines));
      return;
    end
    list = "";
    for (int j = 1; j < lines; j++) begin
      value = int'((u_memory.mark_time[j] - u_memory.mark_time[j - 1]) / core_period);
      list = {list, $sformatf(" %0d", value)};
      if (u_memory.mark_time[j] < beside_end)
        steps.push_back(value);
    end
    counted = steps.size();
    $display("INFO window_line_cycles steps%s in step %0d", list, step);
    if (counted == 0) begin
      fail($sformatf("no step of write ID %0d ended while windows 0x%h still wrote",
                     u_memory.mark_id, beside));
      return;
    end
    steps.sort();
    median = counted % 2 == 1 ? steps[counted / 2]
                              : (steps[counted / 2 - 1] + steps[counted / 2] + 1) / 2;
    $display("INFO window_line_cycles median %0d, max %0d over %0d of %0d steps beside windows 0x%h",
             median, steps[counted - 1], counted, lines - 1, beside);
    if (keep[1] && (!worst_figure.exists("window_line_cycles") || median > worst_figure["window_line_cycles"]))
      worst_figure["window_line_cycles"] = median;
  endfunction

  task automatic run_program();
    pc = 0;
    forever begin
      op = program_words[pc];
      for (int i = 1; i <= 7; i++)
        arg[i] = program_words[pc + i];
      step = pc / 8;
      case (op)
        OP_END:
          return;

        OP_WRITE:
          ctl_write(arg[1][15:0], arg[2], arg[3][3:0], arg[3][9:8], arg[4], arg[5]);

        OP_READ_RANGE: begin
          logic [31:0] data;
          logic [1:0] resp;
          bit aborted;
          ctl_read(arg[1][15:0], 0, data, resp, aborted);
          if (!aborted && (resp != RESP_OKAY || data < arg[2] || data > arg[3]))
            fail($sformatf("read of 0x%04h: %0d with RRESP %0d, expected %0d to %0d",
                           arg[1][15:0], data, resp, arg[2], arg[3]));
        end

        OP_READ: begin
          logic [31:0] data;
          logic [1:0] resp;
          bit aborted;
          ctl_read(arg[1][15:0], arg[5], data, resp, aborted);
          if (!aborted) begin
            if (!expect_resp_ok(resp, arg[4]))
              fail($sformatf("read of 0x%04h: RRESP %0d, expected %0d", arg[1][15:0], resp, arg[4]));
            if ((data & arg[3]) !== (arg[2] & arg[3]))
              fail($sformatf("read of 0x%04h: 0x%08h, expected 0x%08h under mask 0x%08h",
                             arg[1][15:0], data, arg[2], arg[3]));
          end
        end

        OP_POLL: begin
          logic [31:0] data;
          logic [1:0] resp;
          bit aborted;
          realtime start;
          start = $realtime;
          forever begin
            ctl_read(arg[1][15:0], 0, data, resp, aborted);
            if (!aborted && resp == RESP_OKAY && (data & arg[3]) == (arg[2] & arg[3]))
              break;
            if ($realtime - start > arg[4]) begin
              fail($sformatf("0x%04h reads 0x%08h after %0d ns, waited for 0x%08h under mask 0x%08h",
                             arg[1][15:0], data, arg[4], arg[2], arg[3]));
              break;
            end
          end
        end

        OP_WAIT_IRQ: begin
          logic [31:0] data;
          logic [1:0] resp;
          bit aborted;
          realtime start;
          start = $realtime;
          // the line alone, so that the next operation acts in the cycle
          // that the interrupt is seen, before any register transfer
          if (arg[3][1]) begin
            while (!u_host.p_irq && $realtime - start <= arg[2])
              @(posedge clk_ctl_out);
            if (!u_host.p_irq)
              fail($sformatf("ctl_irq low after %0d ns", arg[2]));
          end else
          forever begin
            while (!u_host.p_irq && $realtime - start <= arg[2])
              @(posedge clk_ctl_out or negedge rst_ctl_n);
            ctl_read(16'h000C, 0, data, resp, aborted);
            if (!aborted && (data & arg[1]) == arg[1]) begin
              if (arg[3][0])
                ctl_write(16'h000C, arg[1], 4'hF, 0, RESP_OKAY, 0);
              break;
            end
            if ($realtime - start > arg[2]) begin
              fail($sformatf("IRQ_STATUS 0x%08h, ctl_irq %b after %0d ns, waited for bits 0x%08h",
                             data, u_host.p_irq, arg[2], arg[1]));
              break;
            end
            if (!u_host.p_irq)
              continue;
            delay(1, CLOCK_CTL);
          end
        end

        OP_DELAY:
          delay(arg[1], arg[2]);

        OP_RANDOM_DELAY:
          delay($urandom_range(arg[1]), arg[2]);

        OP_RESET: begin
          if ((arg[1] & RESET_CTL) && !arg[4]) begin
            ctl_window = 1;
            ctl_reset_seen = 0;
          end
          resets_pending++;
          fork
            automatic logic [31:0] mask = arg[1];
            automatic logic [31:0] length = arg[2];
            automatic logic [31:0] phase = arg[3];
            automatic int clock = arg[5];
            begin
              if (clock == CLOCK_NS)
                #(phase / 1000.0);
              else begin
                wait_edge(clock);
                #((phase == 32'hFFFF_FFFF ? $urandom_range(255) : phase) * period_of(clock) / 256.0);
              end
              for (int r = 1; r <= 8; r = r << 1)
                if (mask & r)
                  fork
                    automatic int which = r;
                    reset_domain(which, length);
                  join_none
              #0;
              resets_pending--;
            end
          join_none
          if (arg[4]) begin
            #0;
            wait (resets_pending == 0);
          end
        end

        OP_SYNC: begin
          wait (resets_pending == 0);
          ctl_window = 0;
          ctl_reset_seen = 0;
        end

        OP_MEMCHECK:
          memcheck(arg[1], arg[2], arg[3], arg[4], arg[5]);

        OP_MEMCHECK_NEW: begin
          logic [31:0] data;
          logic [1:0] resp;
          bit aborted;
          ctl_read(16'h0008, 0, data, resp, aborted);
          if (!data[16 + arg[1]])
            fail($sformatf("STATUS 0x%08h: window %0d has no completed buffer", data, arg[1]));
          else if (data[9 + 2 * arg[1] -: 2] == 3)
            fail($sformatf("STATUS 0x%08h: window %0d names buffer 3", data, arg[1]));
          else
            memcheck(arg[2] + data[9 + 2 * arg[1] -: 2] * arg[3], arg[4], arg[5], arg[6], arg[7]);
        end

        OP_NEWEST_MARK: begin
          logic [31:0] data;
          logic [1:0] resp;
          bit aborted;
          ctl_read(16'h0008, 0, data, resp, aborted);
          if (aborted || resp != RESP_OKAY)
            fail($sformatf("STATUS not read, RRESP %0d", resp));
          marked_valid = data[16 + arg[1]];
          marked_buffer = data[9 + 2 * arg[1] -: 2];
        end

        // The case lets the compositor latch the marked buffer before the
        // commit, so the field's buffer is the lowest other one.
        OP_FIELD_OUTCOME: begin
          logic [31:0] irq, status;
          logic [1:0] resp, chosen, seen;
          bit aborted, ran, valid;
          ctl_read(16'h000C, 0, irq, resp, aborted);
          if (!aborted)
            ctl_read(16'h0008, 0, status, resp, aborted);
          if (aborted)
            fail("IRQ_STATUS and STATUS not read");
          else begin
            ran = irq[arg[1]];
            valid = status[16 + arg[1]];
            seen = status[9 + 2 * arg[1] -: 2];
            chosen = (marked_valid && marked_buffer == 0) ? 2'd1 : 2'd0;
            if (irq[4 + arg[1]])
              fail($sformatf("IRQ_STATUS 0x%08h: field error in window %0d", irq, arg[1]));
            if (ran && (!valid || seen != chosen))
              fail($sformatf("STATUS 0x%08h: window %0d field done, newest buffer %0d valid %b, expected buffer %0d (newest was %0d valid %b)",
                             status, arg[1], seen, valid, chosen, marked_buffer, marked_valid));
            if (!ran && (valid != marked_valid || (valid && seen != marked_buffer)))
              fail($sformatf("STATUS 0x%08h: window %0d no field done, newest buffer %0d valid %b, expected it kept at %0d valid %b",
                             status, arg[1], seen, valid, marked_buffer, marked_valid));
            if (arg[3][0] && ran == (u_memory.count_seen == 0))
              fail($sformatf("window %0d field done %b with %0d memory events counted",
                             arg[1], ran, u_memory.count_seen));
            if (!ran)
              pc += 8 * arg[2];
          end
        end

        OP_VCHECK:
          u_video.arm(arg[1], arg[2], arg[3], arg[4], arg[5], arg[6], arg[7]);

        OP_VWAIT: begin
          realtime start;
          start = $realtime;
          while (!u_video.check_done && $realtime - start <= arg[1])
            @(posedge clk_vout);
          if (!u_video.check_done)
            fail($sformatf("video check not done after %0d ns", arg[1]));
        end

        OP_FIGURE: begin
          logic [31:0] data;
          logic [1:0] resp;
          bit aborted;
          string name;
          name = arg[3] == 0 ? "compose_line_cycles" : "window_line_cycles";
          ctl_read(arg[1][15:0], 0, data, resp, aborted);
          if (aborted || resp != RESP_OKAY || data == 0 || arg[2] == 0)
            fail($sformatf("no %s figure: 0x%04h reads 0x%08h, response %0d", name, arg[1][15:0], data, resp));
          else begin
            int value;
            value = (data + arg[2] / 2) / arg[2];
            if (arg[4][1] && (!worst_figure.exists(name) || value > worst_figure[name]))
              worst_figure[name] = value;
            if (arg[4][1:0] != 0)
              $display("INFO %s %0d in step %0d", name, value, step);
            else
              $display("FIGURE %s %0d", name, value);
          end
        end

        OP_LINE_STARTS:
          if (arg[1] == 0)
            u_memory.start_marks(arg[2][4:0], arg[3], arg[4]);
          else
            step_cycles(arg[2], arg[3][3:0], arg[4]);

        OP_WAIT_MEM: begin
          int seen;
          realtime start;
          seen = 0;
          start = $realtime;
          while (seen < arg[5]) begin
            @(negedge clk_mem);
            if (u_memory.event_seen[arg[1]] && (u_memory.event_id[arg[1]] & arg[2][4:0]) == arg[3][4:0]
                && (arg[4] == 255 || u_memory.event_beat[arg[1]] == arg[4]))
              seen++;
            if ($realtime - start > arg[6]) begin
              fail($sformatf("memory event %0d of ID 0x%02h under mask 0x%02h not seen in %0d ns",
                             arg[1], arg[3], arg[2], arg[6]));
              break;
            end
          end
        end

        OP_MEMCFG: begin
          u_memory.latency = arg[1];
          u_memory.stall_percent = arg[2];
          u_memory.interleave = arg[3];
          u_host.ready_delay_max = arg[4];
          u_memory.write_stall_percent = arg[5];
        end

        OP_MEMORY_HOLD: begin
          u_memory.hold_channels = arg[1];
          u_memory.hold_end = $realtime + arg[2] * 1.0;
        end

        OP_MEMCOUNT:
          if (arg[1] == 0)
            u_memory.set_count(arg[2], arg[3][4:0], arg[4][4:0]);
          else if (u_memory.count_seen < arg[5] || u_memory.count_seen > arg[6])
            fail($sformatf("%0d memory events of kind %0d on ID 0x%02h under mask 0x%02h, expected %0d to %0d",
                           u_memory.count_seen, u_memory.count_kind, u_memory.count_value,
                           u_memory.count_mask, arg[5], arg[6]));

        OP_TIMER:
          if (arg[1] == 0)
            timer = $realtime;
          else begin
            timer = timer + arg[2] / 1000.0;
            if ($realtime > timer)
              fail($sformatf("program is %0.3f ns behind its timer", $realtime - timer));
            else
              #(timer - $realtime);
          end

        OP_WAIT_RASTER: begin
          realtime start;
          start = $realtime;
          forever begin
            @(negedge clk_vout);
            if (u_video.state == 3 && u_video.v == arg[1] && u_video.h == arg[2])
              break;
            if ($realtime - start > arg[3]) begin
              fail($sformatf("raster never reached line %0d cycle %0d", arg[1], arg[2]));
              break;
            end
          end
        end

        OP_IRQ_PIN: begin
          delay(2, CLOCK_CTL);
          if (u_host.p_irq !== arg[1][0])
            fail($sformatf("ctl_irq %b, expected %b", u_host.p_irq, arg[1][0]));
        end

        OP_WATCHDOG:
          deadline = $realtime + arg[1] * 1000.0;

        OP_STEP:
          $display("INFO %s part %0d at %s", test_name, arg[1], now());

        OP_TEST_MODE:
          set_test_mode(arg[1][0]);

        OP_POWER_UP:
          power_up(arg[1], arg[2]);

        default: begin
          fail($sformatf("unknown program operation %0d", op));
          return;
        end
      endcase
      pc += 8;
      if (pc >= PROGRAM_WORDS) begin
        fail("program runs past its end");
        return;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    case_dir = {"tests/cases/", test_name};
    deadline = 2.0e6;
    timer = 0.0;
    ctl_window = 0;
    ctl_reset_seen = 0;
    for (int i = 0; i < PROGRAM_WORDS; i++)
      program_words[i] = '0;
    for (int i = 0; i < EXPECT_WORDS; i++)
      expect_words[i] = '0;
    foreach (case_files[i]) begin
      int fd;
      fd = $fopen({case_dir, "/", case_files[i]}, "r");
      if (fd == 0)
        fail($sformatf("no %s/%s", case_dir, case_files[i]));
      else
        $fclose(fd);
    end
    $readmemh({case_dir, "/program.hex"}, program_words);
    $readmemh({case_dir, "/expect.hex"}, expect_words);
    u_memory.load(case_dir);
    u_video.load({case_dir, "/video.hex"});
    if (program_words[0] == OP_END)
      fail($sformatf("empty program in %s", case_dir));
    #(0.0);
    u_host.core_period = core_period;

    // power-on reset of all four, each well past its minimum, unless the
    // program makes its own
    if (program_words[0] != OP_POWER_UP)
      power_on();

    run_program();

    // one figure line for each kept figure, its largest value
    foreach (worst_figure[name])
      $display("FIGURE %s %0d", name, worst_figure[name]);

    // let the last transfers and frames be seen
    delay(200, CLOCK_CORE);
    if (fail_count == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d checks failed in %s", fail_count, test_name);
      $fatal(1, "bench failed");
    end
    $finish;
  end

  initial begin
    #(1000.0);
    forever begin
      #(1000.0);
      if ($realtime > deadline) begin
        $display("BENCH FAIL watchdog expired at %s in step %0d of %s", now(), step, test_name);
        $fatal(1, "watchdog");
      end
    end
  end

endmodule
