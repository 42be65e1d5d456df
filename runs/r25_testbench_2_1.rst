r25: testbench changes of release 2.1
=====================================

The testbench and its cases were locked until release 2.0. For release 2.1 they changed as listed below, against
release 2.0's commit ``6560ff5``. Every check of release 2.0's testbench stays at both grades, and no acceptance
window is wider than the specification derives. The crossing assertions stand in the RTL modules (r23), since the
testbench may not reach inside the block.

================================= ================================= =============================== ==============================
File                              Case or check                     Before                          After
================================= ================================= =============================== ==============================
``tests/gen_cases.py``,           ``masked`` modes                  [A, A], ``s_axis_tready`` never [A, B]: frame 1 and its timed
``tests/cases/masked``                                              required low; the FIFO filled   masked LTE burst (816 beats) in
                                                                    only at the base grade          mode B, where the expander's
                                                                                                    368.64 M PRB/s fills the FIFO
                                                                                                    after about 480 beats at any
                                                                                                    ``clk_a``
``tests/cases/masked/config.hex`` out-of-carrier and mode switch    0 and 0                         699 to 1,398 and 1
                                  bounds
``tb/dlur_tb.sv`` test_masked     port stall                        not checked                     at least one cycle with
                                                                                                    ``s_axis_tvalid`` high and
                                                                                                    ``s_axis_tready`` low, and
                                                                                                    CNT_INGRESS_FULL equal to that
                                                                                                    count
``tb/dlur_tb.sv`` test_masked     model comparison, 990 permille,   as is                           unchanged
                                  overlap count, CNT_INGRESS_FULL
                                  at least 1
``tests/gen_cases.py``,           ``mux_switch`` modes and fabric   [A, B, B, A], reset at frame    [A, B, A, B], reset at frame
``tests/cases/mux_switch``        reset                             2's first close, frame 2        3's switch point, frame 3
                                                                    expected in B                   expected in either mode, with
                                                                                                    both expectations and counter
                                                                                                    bounds in the case
``tests/gen_cases.py``            NR symbol 2 of frames 1 and 2     sent in its window              sent 150 cycles before NR 1's
                                                                                                    close, so the switch falls
                                                                                                    under ingress traffic
``tb/output_monitor.sv``          tuser mode of each symbol         the case's mode                 the case's, or for the free
                                                                                                    frame the other mode with its
                                                                                                    own expectation; every symbol
                                                                                                    of a frame in one mode (every
                                                                                                    run)
``tb/dlur_tb.sv``                 close timing, counters, applied   the case's modes                the modes seen at the ports;
                                  mode at the end                                                   bounds unchanged
``tb/dlur_tb.sv``                 switches under traffic            not checked                     at least one A to B and one B
test_mux_switch                                                                                     to A with ingress beats taken
                                                                                                    across the switch
``tests/gen_cases.py``,           fabric reset in a mode B frame    none (release 2.0's reset at    frame 1 (mode B) gets a fabric
``tb/dlur_tb.sv`` test_mux_switch                                   frame 2's first close was in    reset from 60 clk_dfe cycles
                                                                    mode B)                         before NR symbol 2's close for
                                                                                                    96 clk_fab cycles; the symbol
                                                                                                    merged in mode B and requested
                                                                                                    28 to 30 clk_dfe cycles after
                                                                                                    its close
``tb/reset_sweep.sv``             configuration request after the   21 to 22 (A), 28 to 30 (B)      4 + ceil(N Tc / Td) to
                                  close of NR symbol 1              cycles, measured at 904.2 ps    5 + floor((N + 1) Tc / Td)
                                                                                                    with N = 19 (A), 18 (B) at the
                                                                                                    bench's periods: 21 to 22 at
                                                                                                    0.9042 ns, 20 at 0.8138 ns,
                                                                                                    28 to 30 in mode B
``tb/reset_sweep.sv``             configuration windows 1 and 12    anchor at the fabric release,   anchor at the restart edge
                                                                    request at ``clk_fab`` edge 6   after a release whose
                                                                                                    acknowledges fall inside their
                                                                                                    cycles, request at edge 4 at
                                                                                                    every period
``tb/reset_sweep.sv``             counter windows 2 and 13          chip reset at the mode's core   chip reset at the ``clk_a``
                                                                    lock, edge 6 for 6.5 ns         lock, edges 6 to 8
``tb/reset_sweep.sv``             windows 14 and 18 (mode B)        6.5 ns                          8.5 ns
``tb/dlur_tb.sv``,                fabric reset's outcome in frame 3 either mode                     the mode from before the reset
``tb/output_monitor.sv``                                                                            where the release comes after
test_mux_switch                                                                                     the latest switch point (36 or
                                                                                                    51 clk_dfe cycles after the
                                                                                                    close), the register's value
                                                                                                    where the release and 40 ns
                                                                                                    come before the close, either
                                                                                                    only in between; in the
                                                                                                    present schedule only B
``tb/reset_sweep.sv``             DFE reset around the core release none                            29 offsets from 8 ns before to
                                  (new episodes)                                                    6 ns after the core release,
                                                                                                    each with the event request at
                                                                                                    either level: a section after
                                                                                                    the core's sweep in the DFE
                                                                                                    reset counted not open, a
                                                                                                    probe section after the DFE
                                                                                                    release placed whole
``tb/pending``                    fast grade rows                   11 rows                         removed, nothing fails under
                                                                                                    them
================================= ================================= =============================== ==============================

The mutant of review finding V2 (the configuration source loading during its reset) fails ``mux_switch`` at
0.8138 and 0.9042 ns with the new check and passed the run before it. The episodes of finding V1 fail on the first
and fourth versions of the crossing fix (r23) and pass on the fifth. The V1 episodes set no request time, so the
own window check leaves them out as it does the joint offset episodes.

The windows and requests were checked by ``make own-check-reset-windows`` at 0.9042 and 0.8138 ns (48 of 48
windows, 80 requests), and at 0.859 ns by hand (72 of 72 with the three periods). The planted faults: one core cycle
more on the close-to-request path fails both sweeps at every period (``make reset-request-fault``); one core cycle
less passes sweep a at 0.9042 ns, where the requests land at 21 inside 21 to 22, and fails sweep b and the own
check's stage count. The smallest shift caught is 0.257 ns late and 0.965 ns early in mode A at the base grade,
0.018 ns late and 0.202 ns early at the fast grade, and 0.797 ns late and 1.041 ns early in mode B.

``masked`` and ``mux_switch`` pass at 0.8138, 0.85, 0.859, 0.89, 0.90, 0.9042, 0.91 and 0.93 ns, on release 2.0's
crossing and on the changed one, and a scan from 0.80 to 0.95 ns in 10 ps steps passes. The whole bench passes
12 of 12 at 0.859 ns, a period between the grades, so nothing there needed a cause traced. The masked run's figure
``bench_masked_lte_during_merge_permille`` went from 1,000 to about 872, since frame 1's burst now waits for the
full FIFO (no limit names it), and its overlap count from about 1,040 to about 422 beats against its bound of 100.

The bench's twelve runs take 62 to 75 s together on this machine, as release 2.0's did (66 to 71 s), against the
40 s that the sign-off command recommends for netlist and mutant runs. The command notes it and passes.

Mutant survivors
----------------

Release 2.0's draw left the timer's frame wrap (7), the merger's idle term (29), the parser's stop term of
``push_valid`` (93) and channel 8's ``sweep_active`` condition stuck at 1 (103). Each of 7, 93 and 103 was worked
once:

- 7 acts only once LTE symbol 139 has closed, at least 9,727,489 ``clk_dfe`` cycles after a frame pulse, and a
  pulse restarts the count, so no shorter frame reaches it. The bench runs at 52 to 90 us of simulated time per
  second, so one wrap would add 110 to 190 s to one run. It stays a survivor, and ``make own-check-timer-wrap``
  catches it on the timer alone.
- 93 pushes a header decoded while the FIFO is stopped, which reaches the FIFO only when the stop lasts one or two
  ``clk_fab`` cycles, as under a core reset of about one core cycle. The bench applies every reset for 64 ns. A
  proof of the parser and the ingress FIFO against a mutated parser, from a start of zeros, with every reset held
  for at least 8 ``clk_fab`` edges and the clocks bounded as the specification bounds them, found counterexamples
  only where a bound was left out (a one-cycle core reset at step 9) and stayed undecided with all bounds in (abc pdr
  with aigsmt z3 to frame 42, k-induction with smtbmc z3 not closed at step 22). It stays a survivor, and ``make
  own-check-parser-stop`` catches it at the parser and FIFO boundary.
- 103 keeps channel 8's ``pin_slot`` at its start value, so a read-modify-write on LTE bank 1 is reported against
  the wrong slot, which moves the start of an LTE merge by up to two core cycles. Two directed runs with the mutant
  (masked LTE cuts across a section, and a mode B frame with 16 extra masked LTE sections) passed with and without
  it, the merge starting 25.8 ns and 40.7 ns later. No check that the specification supports sees it.

Mutant 8 (the clock mux's chip reset term stuck at 1 on its core side) survived the first draw on the changed
testbench, since the new ``mux_switch`` case had no fabric reset in a mode B frame, and is killed by the added one.
