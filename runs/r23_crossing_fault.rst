r23: held-data crossings under a one-domain reset
=================================================

Release 2.0's configuration crossing let a fabric reset one ``clk_fab`` cycle after a request replace the 33 held
bits that the core was about to take. Assertions were written into every crossing that carries held data (the two
configuration crossings, the timer-event crossing, the counter snapshots and the two FIFOs): the held bits may not
change while the request is out, and must be unchanged over the destination cycle before a capture. They were run
first on release 2.0's RTL (commit ``66194d7``), then on five versions of the fix. Each run is the sign-off
command's bench (``signoff run ... --only lock,design,bench``, about 6.5 minutes with the build), and the reset
sweep's episodes put each reset alone and together in every cycle of each transfer.

Release 2.0
-----------

Base grade, ``FAIL bench 12 of 18``. The failures by run (each run was repeated with
``+verilator+error+limit+1000000`` to count them):

=============================== ========= ==========================================================================
Run                             Failures  Checks
=============================== ========= ==========================================================================
``mux_switch``                  1         ``u_core_config.held_until_acknowledged`` at 193142 ns, the fabric reset
                                          of the case (the fault above)
``ahb_uplink``                  2         ``u_dfe_config``, both checks, at the run's fabric reset
``resets`` (both seeds)         4 each    both configuration crossings, and ``u_core_counters.snapshot_until_copied``
``reset_sweep +sweep=a``        206       configuration 85, timer event 19, counters 87, fabric copy 15
``reset_sweep +sweep=b``        503       configuration 387, timer event 54, counters 61, fabric copy 1
six other runs                  0
=============================== ========= ==========================================================================

The causes read from the episodes: a fabric reset set ``request`` low and ``held_value`` to the reset value in the
cycle after it rose, whatever the transfer's state; a core or DFE reset forced the destination's acknowledge low,
so the destination took ``held_value`` again while the source, which had seen the earlier acknowledge, was loading
the next one; the DFE reset wrote an empty event kind into ``held_kind`` with an event in flight; and the chip
reset's forced acknowledge let the counters take a snapshot in every cycle while the fabric side was copying the
last one. No FIFO check failed, and each was made to fail once by a planted fault in a scratch copy (a side that
clears its pointer at its own reset, the remote terms removed from the stop, every write into the shown entry).

Fix attempts
------------

========= ============================================================= ===============================================
Version   Change                                                        Result
========= ============================================================= ===============================================
1         Source reset alone holds request and held data; joint reset   Both benches pass, no assertion fires. A fresh
          of the two domains sets the request low; destination takes    review found a repeated timer event: a DFE
          nothing in its own reset; counters take no snapshot while     reset starting at the core reset's release
          the chip reset holds the acknowledge                          still sees the core reset, drops the request
                                                                        and the core takes the last event again
2         1, and the destination takes nothing for 16 cycles after      ``reset_sweep`` a and b fail (68 and 56
          its own reset                                                 mismatches, first "no request after the frame
                                                                        cut"): the 16 cycles also dropped the DFE
                                                                        reset's own event after a joint release
3         The joint reset sets the request to the returned              ``reset_sweep +sweep=a`` fails on
          acknowledge, which the destination's joint reset holds low;   ``u_ahb_regs.core_snapshot_at_copy`` at
          for 16 cycles after its reset the destination holds its       473338 ns: a chip reset of one or two core
          acknowledge and takes nothing, so a request that rises and    cycles (a stale view of the fabric reset)
          falls in that time is no transfer, and one that stays is      forced the counters' acknowledge low just after
          taken after it                                                it had offered a snapshot, and the snapshot
                                                                        taken when it ended changed it before the
                                                                        fabric had copied it
4         3, and the counters hold their acknowledge and take no        Both grades' benches pass with every
          snapshot for 16 cycles after the chip reset                   assertion (18 of 18 items each), the
                                                                        four-state check passes 15 of 15, the reset
                                                                        window check 48 of 48 (commit ``c94c22f``).
                                                                        The new reset sweep episodes for the review
                                                                        case (a DFE reset from 8 ns before to 6 ns
                                                                        after the core release) fail in 2 episodes
                                                                        at 0.9042 ns and 3 at 0.8138 ns: a section
                                                                        offered in the DFE reset is accepted. The
                                                                        core's joint reset had forced its
                                                                        acknowledge low against a request that the
                                                                        DFE side, seeing it late, left high
5         1 (the joint reset clears the request, the destination's      Both grades' benches pass with the new
          acknowledge is not forced), and for 16 cycles after its       episodes, which fail on versions 1 and 4, and
          own reset the destination takes nothing while its             with every assertion; the four-state check
          acknowledge follows a falling request and holds against a     passes 15 of 15 and the reset window check 48
          rising one; the counters as in 4                              of 48 (commit ``ab67cc5``)
========= ============================================================= ===============================================

Version 5 is the release's. A request that a stale joint reset clears falls, so the destination's acknowledge
follows it and takes nothing. The DFE reset's own event after a joint reset rises from the cleared request, so
it is held and taken once the 16 cycles have passed.

What was not checked: the netlist runs cannot hold the assertions, since the netlist has none of these signals.
The assertions look back one destination cycle, and the FIFO checks miss a clear from a pointer within three
entries of zero.
