Surviving mutants on the 12-word stream buffers (mutants-3)
============================================================

The window's field stream buffers now hold 12 words and its history buffer
six (commit 13da9af), and the sequencer takes its field enable from the
words the window took (2f79565). The mutants checks of both levels were run
again on that RTL, main at 75bb735, with the bench and its cases unchanged.
The draw follows each expression's text, so the new text of
``window_fetch.sv`` moved the window's draw over all modules. Two new
survivors came in (21 and 23), the ``lane_slot`` survivor is now 22 (23 in
mutants-2), and the partition catches 25 of 30, one short of the
specification's 26. The top's draw kept its six survivors, two of them
under new numbers.

.. list-table::
   :header-rows: 1

   * - level, draw
     - mutants-2 (RTL 5eb98d3)
     - mutants-3 (RTL 2f79565)
   * - mvc_window, all
     - 27 of 30 (90%)
     - 25 of 30 (83.3%), under the 85% bar
   * - mvc_window, control
     - 16 of 20 (80%)
     - 16 of 20 (80%)
   * - mvc_top, all
     - 27 of 30 (90%)
     - 27 of 30 (90%)
   * - mvc_top, control
     - 17 of 20 (85%)
     - 17 of 20 (85%)

The command's runs, each with its own out folder under the build folder::

  signoff run signoff/mvc_window.toml --only mutants -j 3 --out build/so_mut
  FAIL  mutants      1 of 2 items passed, 900 s
  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
  control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent, 2 set aside)

  signoff run signoff/mvc_top.toml --only mutants -j 3 --out build/so_mut_top
  PASS  mutants      2 of 2 items passed, 1212 s
  all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 3 set aside)
  control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

New survivors
-------------

Survivor 23 holds bit 3 of the 16-bit ``read_ptr`` at 0 outside a field
start, and the command's message does not say which stream owns the bit.
In the command's mutated netlist the bit belongs to the pointer whose pop
needs ``take_x`` 31 and whose wrap compares with 5, which is the history's.
The same change was made by hand on the pointer of each stream in turn, in
all four windows, and run through all twelve bench runs on a bench built as
the command builds it. It fails every run on streams 0, 1 and 2
and passes every run on stream 3. The first failure on stream 0 in
``workload`` reads::

  BENCH FAIL at 80665.496 ns, step 92: memory at 0x00004580 (line 0 word 8 of the buffer at 0x00004500): af5faa67a973a87caa73a479ab77a36e, expected a65fa362a464a362a65da259a350a147

The history buffer holds words 0 to 5, so bit 3 of its pointer is never
set and the mutant changes nothing. No test can catch it.

Survivor 21 inverts bit 7 of ``x`` in the start cycle. ``x`` is written with
0 at the field's first step, and nothing takes it before then, because
``tag0`` is loaded only at a slot token, the column count moves only in a
read slot, and ``take_x`` carries bits 4:0 alone. The change made by hand
passed all twelve runs.

Proofs
------

Both are answered by claims in ``scripts/mutant_equiv.py``, as
``control-x-at-field-start`` and ``fetch-history-pointer-bit-3``. The first
claim is that no slot token or read slot comes between a start cycle and
the field's first step. The second is that the history read pointer stays
at or below its last word and that its next value never sets bit 3, which
covers the mutant without any further argument. The survivor labels of the
older entries were brought to the new numbers. ``make mutant-equiv`` ran for
10 minutes::

  mutant_equiv: arbiter-pass-count-no-reset: EQUIVALENT (k-induction, depth 3): mvc_top survivor 98
  mutant_equiv: writeback-beat-not-cleared: EQUIVALENT (2 invariants): mvc_window survivor 92
  mutant_equiv: scaler-previous-word-in-stalls: UNOBSERVABLE (2 of 2 claims proved in the design): mvc_window survivor 1
  mutant_equiv: scaler-phase-at-field-start: UNOBSERVABLE (1 of 1 claims proved in the design): mvc_window survivor 24
  mutant_equiv: window-idle-without-edge-blend: UNOBSERVABLE (1 of 1 claims proved in the design): mvc_top survivor 25
  mutant_equiv: control-x-at-field-start: UNOBSERVABLE (1 of 1 claims proved in the design): mvc_window survivor 21
  mutant_equiv: fetch-history-pointer-bit-3: UNOBSERVABLE (2 of 2 claims proved in the design): mvc_window survivor 23
  mutant_equiv: 7 of 7 proved

The claim of survivor 21 without its end at the first step is a third bad
input, and ``make check-mutant-equiv-fails`` rejects all three::

  mutant_equiv: reset-sync-early-release: DIFFERS in cycle 2: mvc_window survivor 109
  mutant_equiv: phase-claim-too-long: CLAIM FAILS in cycle 33: no survivor
  mutant_equiv: x-claim-too-long: CLAIM FAILS in cycle 18: no survivor
  mutant_equiv: 0 of 3 proved; not proved: reset-sync-early-release, phase-claim-too-long, x-claim-too-long
  check-mutant-equiv-fails: rejected as expected

The history's bound put on field stream 0 (its pointer at or below 5) was
tried as a bad input as well. PDR had reached frame 32 after 132 s without
the counterexample, which needs six words read, and it was stopped and left
out.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - level, number
     - mutant
     - answer
   * - mvc_window 1
     - previous word register taken in stalls
     - claims proved
   * - mvc_window 21
     - ``x`` bit 7 inverted at a start cycle (new)
     - claim proved
   * - mvc_window 22
     - ``lane_slot`` never reset (23 in mutants-2)
     - claim undecided in mutants-2, not run again
   * - mvc_window 23
     - history read pointer, bit 3 of its next value at 0 (new)
     - claims proved
   * - mvc_window 24
     - ``step_phase_missing[1]`` set at a field start
     - claim proved
   * - mvc_window 92
     - ``beat`` not cleared at a grant
     - proved equivalent (miter)
   * - mvc_window 95
     - ``hist_bursts_received`` bit 10 read as 0
     - open, differs after 1,024 history bursts
   * - mvc_window 109
     - window reset synchronizer released a cycle early
     - open, differs in the second cycle (bad input)
   * - mvc_window 111
     - ``rd_req_stream`` loaded at a field start
     - claim undecided in mutants-2, not run again
   * - mvc_top 0
     - ``in_has_e`` taken as 1 in the existing select (window 1)
     - claim undecided in mutants-2, not run again
   * - mvc_top 3
     - ``last_window`` bit 1 held at 0 after a cut copy
     - open, copy order only
   * - mvc_top 25
     - edge interpolator and blend left out of ``pipeline_idle`` (24 in
       mutants-2)
     - claim proved
   * - mvc_top 94
     - ``enable`` of window 2 inverted
     - open, ``cfg_ready`` timing only
   * - mvc_top 98
     - ``pass_count`` never reset
     - proved equivalent (miter)
   * - mvc_top 103
     - ``prefer_hist`` inverted after a pixel burst (window 1, 102 in
       mutants-2)
     - open, write order only

Left open
---------

The partition's mutants check fails. Four of its five survivors over all
modules are proved unobservable by the project's script, and the claim of
the fifth (22) stays undecided, but the command counts only its own proofs,
which it gives about a minute each. A bench case could catch survivor 22
only if its claim were false, so no better test is known that brings the
partition to 26 of 30. The reasons for the other open survivors are those
of mutants-2 and are not repeated here.

Not checked: the undecided claims in this round, the proofs in test mode,
the argument that ``x`` leaves the control only through ``tag0``, the read
slot and ``take_x`` (read from the RTL, not proved), and the top's
survivors other than 98 in their ``mvc_top`` context.
