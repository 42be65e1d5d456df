r17: make signoff of release 1.3 from a clean checkout
======================================================

``make signoff PNR_THREADS=8`` ran in a fresh clone of commit ``16c93b3`` with an empty build folder. It built
release 1.2 from its unchanged RTL and flow, ran its checks, views and sign-off run, and then the ECO of release 1.3
on that routed database, with the ECO's checks, views, picture, sign-off run and mode B power run.

Release 1.2 came out as before. The final DEF equals r14's byte for byte (md5 ``540596334f39359cdad0b82b55df545b``),
and its sign-off run ended as r14's did:

::

   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS dlur: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO's sign-off run (``signoff/dlur_eco1.toml``) ended:

::

   PASS  equiv        6 of 6 items passed, 167 s
   PASS  frozen       7 of 7 items passed, 191 s
           note: placement: frozen.except allows 370 changes
           note: clock_tree: frozen.except allows 12 changes
   PASS  bench        18 of 18 items passed, 1005 s
   PASS  gatesim      24 of 24 items passed, 1693 s
   PASS  mutants      2 of 2 items passed, 1715 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS dlur-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change of ports, pin shapes, pin order, outline or placement of release 1.2's cells, and
none of the clock tree but the twelve new sinks. Its figures are 497 cells added (444 of the patch and 53 repair
buffers), 370 removed (the swept gates), none resized or moved, and 2,039 nets routed again (the ECO stage counts
1,569 whose pins changed and 97 that the router rewired beside them; the check counts every net whose wiring
differs).

================================== ==================== ==================== ==============================
Figure                             Release 1.2 (r14)    Release 1.3 (r17)    Target
================================== ==================== ==================== ==============================
Setup at SS, mode A / B / shift    +57.0 / +153.1 /     +57.0 / +112.7 /     at least +30 / +80 ps
                                   +5,381 ps            +5,382 ps
Hold at FF / SS                    +17.4 / +45.3 ps     +17.7 / +45.3 ps     >= 0
clk_core skew / insertion, A, SS   57.6 / 295.1 ps      57.8 / 295.2 ps      80 / 420 ps
clk_core skew / insertion, B, SS   57.8 / 285.8 ps      57.9 / 285.9 ps      80 / 420 ps
Clock-pin slew at TT               32.7 ps              32.7 ps              60 ps
IR drop VDD / VSS                  0.84 / 0.76%         0.84 / 0.76%         3%
Power, mode A / mode B             45.74 / 44.78 mW     45.77 / 44.80 mW     70 mW (mode A)
Standard cell area                 8,326.7 um2          8,343.4 um2          8,670 um2
Placed standard cells              49,943               50,070               about 50,000 (planned)
Lines / branches covered           99.5 / 99.1%         99.5 / 99.1%         90%
Mutants caught                     27/30, 19/20         28/30, 18/20         85% and 70%
DRC, LVS                           0, clean             0, clean
================================== ==================== ==================== ==============================

The worst setup path in mode A is unchanged (the merger's product register to its part sum). Mode B lost 40 ps: its
worst path now runs from the prefetch FIFO's read pointer through the patch's new logic into the output controller's
symbol register (``u_prefetch_fifo.read_pointer[1]`` to ``u_output_ctrl.symbol_id[2]``, +112.7 ps in the
``clk_dfe`` domain), since the output controller's changed registers read the FIFO's new stop and flush terms. The
ECO stage repaired only the patch's nets. Its own report, on its repair's wire estimate, read +31.3 ps in mode A at
SS, while the flow's timing of the final layout in separate sessions gave the release's +50.1 ps in mode A and
+101.0 ps in mode B (``make eco-layout-timing``).

Own checks of release 1.3 in the same call: scan shift through 40 chains, the mux switch on RTL and netlist (452
ps), timer wrap, SLVT share, starting utilization, uplink stages (8 of 8 passed on the ECO's netlist); every control
output known from all unknowns with no flop started known, on the ECO's synthesised and final netlists, and
release 1.2's final netlist failing the same check (3 of 15 known); the 24 reset windows derived again from the
patched RTL (1,017 starts); both FIFOs under overlapping resets, and the review's first candidate failing that
check; the clock and chain checks of the final layout; the hand-off views with their read-back, the LEF abstract
equal to release 1.1's listing, and their planted faults.

The mutant draw of the patched copy differs from release 1.2's. Its survivors are the timer's frame wrap (caught by
the own timer wrap check), the merger idle term and the bank slot tag of channel 8 (as in release 1.2), and in the
control draw the section parser's ``!fifo_stopped`` term of ``push_valid`` stuck at 1. That term is masked inside
the ingress FIFO, whose write enable is gated by the same stop, so no port can show it; this was reasoned and not
proved. Coverage leaves the handshake's idle-with-pending branch uncovered, which only an unknown power-up state
could reach in release 1.2 and which the joint reset now makes unreachable.

Wall times (s): synth 7, pnr-final 196, pnr-report 125, layout-checks 65, own-checks 26, own-checks-faults 30,
handoff 128, signoff-run 1,391, eco-patch 36, eco-layout 58, eco-layout-checks 45, eco-layout-timing 23, eco-checks
39, eco-handoff 115, eco-signoff-run 1,723, eco-power-b 694; 78.6 minutes in all. The ECO stage itself: read 11.1, connect 0.4, place 0.5, repair 13.7,
refill 0.4, route 4.8, fill 0.5, report 4.2, write 0.7.

Release run (r18)
-----------------

``make eco-release`` (``signoff run signoff/dlur_eco1.toml --release``) then ran in the same checkout on the same
layout, with the ``runs/signoff.csv`` that r17 wrote:

::

   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dlur-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report gives release true. Nothing was pending: ``tb/pending`` is empty and there is no ``signoff/pending``. The
run took 30 minutes.
