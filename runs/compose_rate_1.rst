Compose line cycles over whole frames (rate-1)
==============================================

The figure compose_line_cycles that the bench prints (test=stress) is the
largest of four lines under each read order at the bench's one seed. This
run measures the largest line over whole frames and many seeds instead, on
the RTL of 4ef7536 (the RTL of window-r5 and top-t27), with the case
``compose_rate`` of model/generate_cases.py and scripts/compose_rate.py.

Conditions: a raster of 1,920-pixel lines (H_ACTIVE 960, H_TOTAL 1,100,
H_SYNC 1,004 to 1,026) with 12 active lines of 16 (V_SYNC 13 to 14); four
windows in the quad layout at (960 * (w mod 2), 6 * (w / 2)), W_ALPHA
0x10100, W_BORDER 0x02C04080, each with a completed buffer; fields of W =
960, L = 6, H = 6, W_SCALE 8,192 at the default W_PACE of 3,400; memory
latency 16 clk_mem cycles. For each read order the case clears
COMPOSE_CYCLES at cycle 800 of line 10, when the frame's last line is
composed and the next frame's first is not yet asked for, commits the
four windows together after a random delay of up to half a frame, runs
four rounds of fields back to back, checks two frames exact and IRQ_STATUS
free of late lines, errors and refusals, and reads COMPOSE_CYCLES at the
same raster point four frames after the clear: 48 composed lines an order.
The script checks from the part lines' times that each span is whole
frames.

Command, on main at 7e03e66 with the case and script of this run's commit,
the bench built once and run at seeds 1 to 96 with six jobs::

  make compose-rate            # RATE_SEEDS 96, RATE_JOBS 6
  built and ran 96 seeds in 1103 s (6 jobs)
  compose line cycles of the quad layout, 96 seeds (1 to 96)
  read order                        largest  seed  median  least  lines
  beats in turn                         960     1     960    960   4608
  beats at random                      1055    19    1006    975   4608
  whole bursts, first due first         960     1     960    960   4608
  whole bursts at random               1175     8    1064   1011   4608

Every run ended BENCH PASS: no line was late in any span (IRQ_STATUS,
cleared at its start) and the two frames checked in each span were exact.
With whole bursts at random every one of the 96 seeds gives more than
1,000 (the eight largest 1,102, 1,104, 1,114, 1,119, 1,125, 1,141, 1,146
and 1,175); with beats at random 62 of 96 do (the largest 1,055, 1,044,
1,042, 1,039). A first run of seeds 1 to 24 gave the same largest values,
1,175 at seed 8 and 1,055 at seed 19; seeds 25 to 96 found none larger.
The figure is the largest of a sample of seeds and window phases, not a
proven bound. A line period is 1,778 clk_core cycles, so the largest line
still has 603 cycles to spare.

The bad inputs of the script (tests/cases/signoff_bad/compose_rate: a run
with no figure for one order, a span of three and a half frames, a failed
run) each make it fail (`make check-compose-rate-fails`, a step of
`make test`).
