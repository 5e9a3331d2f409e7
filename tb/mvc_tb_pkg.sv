`timescale 1ns/1ps

package mvc_tb_pkg;

  // program operations of eight words, the code and seven arguments
  localparam int OP_END           = 0;
  localparam int OP_WRITE         = 1;
  localparam int OP_READ          = 2;
  localparam int OP_POLL          = 3;
  localparam int OP_WAIT_IRQ      = 4;
  localparam int OP_DELAY         = 5;
  localparam int OP_RESET         = 6;
  localparam int OP_SYNC          = 7;
  localparam int OP_MEMCHECK      = 8;
  localparam int OP_MEMCHECK_NEW  = 9;
  localparam int OP_VCHECK        = 10;
  localparam int OP_VWAIT         = 11;
  localparam int OP_FIGURE        = 12;
  localparam int OP_WAIT_MEM      = 13;
  localparam int OP_MEMCFG        = 14;
  localparam int OP_TIMER         = 15;
  localparam int OP_WAIT_RASTER   = 16;
  localparam int OP_IRQ_PIN       = 17;
  localparam int OP_RANDOM_DELAY  = 18;
  localparam int OP_WATCHDOG      = 19;
  localparam int OP_MEMCOUNT      = 20;
  localparam int OP_STEP          = 21;
  localparam int OP_READ_RANGE    = 22;
  localparam int OP_TEST_MODE     = 23;
  localparam int OP_POWER_UP      = 24;
  localparam int OP_NEWEST_MARK   = 25;
  localparam int OP_FIELD_OUTCOME = 26;
  localparam int OP_LINE_STARTS   = 27;
  localparam int OP_MEMORY_HOLD   = 28;

  // clocks named by OP_DELAY, OP_RESET and OP_RANDOM_DELAY
  localparam int CLOCK_CORE = 0;
  localparam int CLOCK_CTL  = 1;
  localparam int CLOCK_MEM  = 2;
  localparam int CLOCK_VOUT = 3;
  localparam int CLOCK_NS   = 4;

  // reset mask bits
  localparam int RESET_CORE = 1;
  localparam int RESET_CTL  = 2;
  localparam int RESET_MEM  = 4;
  localparam int RESET_VOUT = 8;

  // memory events for OP_WAIT_MEM and OP_MEMCOUNT
  localparam int EVENT_AR = 0;
  localparam int EVENT_R  = 1;
  localparam int EVENT_AW = 2;
  localparam int EVENT_W  = 3;
  localparam int EVENT_B  = 4;

  // video check modes
  localparam int VIDEO_EXACT     = 1;
  localparam int VIDEO_BLACK_OK  = 2;
  localparam int VIDEO_CANDIDATE = 3;
  localparam int VIDEO_BLACK     = 4;
  localparam int VIDEO_LINES     = 5;
  localparam int VIDEO_FRAMES    = 6;

  // video check flags
  localparam int VFLAG_NEED_BLACK = 1;
  localparam int VFLAG_ORDERED    = 2;
  localparam int VFLAG_STEP_ONE   = 4;
  localparam int VFLAG_REACH_LAST = 8;

  localparam logic [15:0] BLACK = 16'h8010;
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam int RESP_ANY = 255;

  int unsigned fail_count = 0;
  int unsigned step = 0;

  function automatic string now();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void fail(string what);
    fail_count++;
    if (fail_count <= 30)
      $display("BENCH FAIL at %s, step %0d: %s", now(), step, what);
    else if (fail_count == 31)
      $display("BENCH FAIL further failures are counted only");
  endfunction

endpackage
