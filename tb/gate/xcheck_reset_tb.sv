`timescale 1ns / 1ps

module xcheck_reset_tb;
  parameter WIDTH = 1;
  parameter RESETS = 4'b1111;
  parameter RUN = 300;
  // outputs that must be low once rst_ctl_n has been low for its minimum
  // length, up to the first clk_ctl_out edge after its release
  parameter CTL_LOW = 0;
  parameter CTL_CLOCK = 0;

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
  reg [WIDTH-1:0] reported_high = '0;
  integer samples = 0;
  integer count = 0;
  real ctl_asserted = 0.0;
  reg ctl_edge_due = 1'b0;
  wire ctl_clock = |(control & CTL_CLOCK);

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

  task low_check;
    integer bit_index;
    begin
      for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin
        if (CTL_LOW[bit_index] && control[bit_index] === 1'b1 && !reported_high[bit_index]) begin
          reported_high[bit_index] = 1'b1;
          $display("XCHECK HIGH %0s %0d %0.3f", phase, bit_index, $realtime);
        end
      end
    end
  endtask

  always @(negedge rst_ctl_n) ctl_asserted = $realtime;
  always @(posedge rst_ctl_n) ctl_edge_due = 1'b1;

  // taken before the edge acts, as the Q outputs are delayed
  always @(posedge ctl_clock) begin
    if (ctl_edge_due) begin
      low_check;
      ctl_edge_due = 1'b0;
    end
  end

  // outputs are read in the middle of each clock's low phase
  task sample;
    integer bit_index;
    begin
      if ((!rst_ctl_n && $realtime - ctl_asserted >= 16 * CORE) || ctl_edge_due)
        low_check;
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
      reported_high = '0;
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

  // sampling starts once the longest reset has been low for its minimum length
  initial begin
    start_phase("power_on");
    fork
      begin repeat (24) @(posedge clk_core); release_core; end
      if (RESETS[1]) begin repeat (40) @(posedge clk_core); release_ctl; end
      if (RESETS[2]) begin repeat (24) @(posedge clk_mem); release_mem; end
      if (RESETS[3]) begin repeat (24) @(posedge clk_vout); release_vout; end
      begin
        fork
          repeat (RESETS[1] ? 16 : 8) @(posedge clk_core);
          if (RESETS[2]) repeat (8) @(posedge clk_mem);
          if (RESETS[3]) repeat (8) @(posedge clk_vout);
        join
        checking = 1'b1;
      end
    join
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
