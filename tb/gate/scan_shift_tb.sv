`timescale 1ns / 1ps

module scan_shift_tb;
  parameter int WIDTH = 16;
  parameter int CYCLES = 1024;
  parameter real PERIOD = 40.0;

  logic             clock = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  logic [WIDTH-1:0] scan_out;
  logic [WIDTH-1:0] pattern [CYCLES];
  string            stimulus;
  string            trace_file;
  int               trace;

  scan_shift_dut dut (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // sample before the next bit is driven, so that scan_out in cycle n is
  // scan_in of cycle n - L for a chain of L flops
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus) || !$value$plusargs("trace=%s", trace_file)) begin
      $display("SCAN ERROR: +stimulus and +trace are required");
      $finish;
    end
    $readmemh(stimulus, pattern);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $display("SCAN ERROR: cannot write %s", trace_file);
      $finish;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD / 4);
      $fwrite(trace, "%h\n", scan_out);
      scan_in = pattern[cycle];
      #(PERIOD / 4) clock = 1'b1;
      #(PERIOD / 2) clock = 1'b0;
    end

    $fclose(trace);
    $display("SCAN DONE: %0d cycles", CYCLES);
    $finish;
  end
endmodule
