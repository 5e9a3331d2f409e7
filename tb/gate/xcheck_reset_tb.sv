`timescale 1ns / 1ps

module xcheck_reset_tb;
  parameter WIDTH = 1;
  parameter RESETS = 4'b1111;
  parameter SETTLE = 32;
  parameter RUN = 300;

  localparam real CORE = 8.333;
  localparam real MEM = 10.0;
  localparam real VOUT = 13.468;

  reg clk_core = 1'b0;
  reg clk_mem = 1'b0;
  reg clk_vout = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_ctl_n = 1'b0;
  reg rst_mem_n = 1'b0;
  reg rst_vout_n = 1'b0;
  wire [WIDTH-1:0] control;

  reg checking = 1'b0;
  reg [8*12-1:0] phase = "power_on";
  reg [WIDTH-1:0] reported = '0;
  integer samples = 0;
  integer count = 0;

  // unrelated phases, as the clocks are asynchronous
  always #(CORE / 2) clk_core = ~clk_core;
  initial begin
    #1.3;
    forever #(MEM / 2) clk_mem = ~clk_mem;
  end
  initial begin
    #2.9;
    forever #(VOUT / 2) clk_vout = ~clk_vout;
  end

  xcheck_dut dut (
    .clk_core   (clk_core),
    .clk_mem    (clk_mem),
    .clk_vout   (clk_vout),
    .rst_core_n (rst_core_n),
    .rst_ctl_n  (rst_ctl_n),
    .rst_mem_n  (rst_mem_n),
    .rst_vout_n (rst_vout_n),
    .control    (control)
  );

  // outputs are read in the middle of each clock's low phase
  task sample;
    integer bit_index;
    begin
      if (checking) begin
        samples = samples + 1;
        if (^control === 1'bx) begin
          for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin
            if (control[bit_index] !== 1'b0 && control[bit_index] !== 1'b1 && !reported[bit_index]) begin
              reported[bit_index] = 1'b1;
              $display("XCHECK X %0s %0d %b %0.3f", phase, bit_index, control[bit_index], $realtime);
            end
          end
        end
      end
    end
  endtask

  always @(negedge clk_core) sample;
  always @(negedge clk_mem) if (RESETS[2]) sample;
  always @(negedge clk_vout) if (RESETS[3]) sample;

  task start_phase(input [8*12-1:0] name);
    begin
      phase = name;
      reported = '0;
      samples = 0;
      $display("XCHECK PHASE %0s start %0.3f", phase, $realtime);
    end
  endtask

  task end_phase;
    begin
      $display("XCHECK PHASE %0s end %0d", phase, samples);
    end
  endtask

  task wait_core(input integer cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // release one eighth of a period after a rising edge of the reset's own clock
  task release_core;
    begin
      @(posedge clk_core) #(CORE / 8) rst_core_n = 1'b1;
    end
  endtask

  task release_ctl;
    begin
      @(posedge clk_core) #(CORE / 8) rst_ctl_n = 1'b1;
    end
  endtask

  task release_mem;
    begin
      @(posedge clk_mem) #(MEM / 8) rst_mem_n = 1'b1;
    end
  endtask

  task release_vout;
    begin
      @(posedge clk_vout) #(VOUT / 8) rst_vout_n = 1'b1;
    end
  endtask

  // minimum lengths from the interface's reset table, asserted off any clock edge
  task pulse(input [3:0] which);
    begin
      #3.1;
      if (which[0]) rst_core_n = 1'b0;
      if (which[1]) rst_ctl_n = 1'b0;
      if (which[2]) rst_mem_n = 1'b0;
      if (which[3]) rst_vout_n = 1'b0;
      fork
        if (which[0]) begin repeat (8) @(posedge clk_core); release_core; end
        if (which[1]) begin repeat (16) @(posedge clk_core); release_ctl; end
        if (which[2]) begin repeat (8) @(posedge clk_mem); release_mem; end
        if (which[3]) begin repeat (8) @(posedge clk_vout); release_vout; end
      join
    end
  endtask

  initial begin
    start_phase("power_on");
    fork
      begin repeat (24) @(posedge clk_core); release_core; end
      if (RESETS[1]) begin repeat (40) @(posedge clk_core); release_ctl; end
      if (RESETS[2]) begin repeat (24) @(posedge clk_mem); release_mem; end
      if (RESETS[3]) begin repeat (24) @(posedge clk_vout); release_vout; end
    join
    wait_core(SETTLE);
    checking = 1'b1;
    wait_core(RUN);
    end_phase;

    for (count = 0; count < 4; count = count + 1) begin
      if (RESETS[count]) begin
        case (count)
          0: start_phase("rst_core_n");
          1: start_phase("rst_ctl_n");
          2: start_phase("rst_mem_n");
          default: start_phase("rst_vout_n");
        endcase
        pulse(1 << count);
        wait_core(RUN);
        end_phase;
      end
    end

    if (RESETS != 4'b0001) begin
      start_phase("all");
      pulse(RESETS);
      wait_core(RUN);
      end_phase;
    end

    $display("XCHECK DONE %0.3f", $realtime);
    $finish;
  end
endmodule
