r29: spare islands in the layout
================================

Release 2.2 adds islands of spare cells to release 2.1's netlist (specification, Spare cells and metal-only ECOs).
Five layouts were run in a working build from the floorplan, 8 threads, each in about three minutes, and judged on
the flow's timing of the final layout at SS, the reach check and the final stage's spare check. The first one, with
ten RVT cells an island and one flop, was the trial that the plan's review read (findings W1 to W10).

========= ============================================== ======== ======= ========== ========= ======== =======================
Layout    Islands                                        Spare    Fast    Base       Hold FF   Worst    Result
                                                         cells    mode A  mode A /              reach
                                                                  setup   mode B
========= ============================================== ======== ======= ========== ========= ======== =======================
2.1       none                                           0        +41.7   not read   +17.7     n/a      release 2.1 (r27)
1         cover of the cells' places after global        990      +19.2   not read   +17.4     43 um    placed repair buffers
          placement, 2 um grid, 16 um; ten RVT cells,                                                   and the south port
          one flop (the trial)                                                                          buffers out of reach,
                                                                                                        7 spare flops resized
2         cover of the rows, 2 um grid; dont_touch on    860      +22.6   not read   +18.7     20.14 um one AO22 over the reach
          the flops from the tree's restitch on                                                         (grid rounding)
3         2 and two flops an island, given by rank       946      +24.9   +115.3 /   +17.6     20.14 um as 2; clk_fab scan
                                                                          +160.1                        flops 54 um from a
                                                                                                        clk_fab spare flop
4         review fixes: LVT, exact cover of every        957      +31.2   +102.7 /   +16.3     19.84 um kept
          fourth row at 17.5 um, three rows an island,                    +102.7
          flops given to clk_fab, clk_core, clk_dfe
          in turn, no chain end on a spare flop
========= ============================================== ======== ======= ========== ========= ======== =======================

Fast mode A setup and hold in ps are the routed repair stage's own figures (``eco.log``, both corners in one session),
and base mode A and mode B setup the flow's timing of the final layout (``make pnr-report``, one session a mode and
corner), which reads a few ps below sign-off's. The reach is the worst distance from a standard cell to a spare of its nearest kind on the final layout
(``make spare-reach-final``), held to 20 um.

In layout 1 the islands followed the cells' places after global placement, some of which lie over the macros, and
the repairs then put cells where no island had been planned: ten repair buffers near the south edge lay 39 to 43 um
from a spare and the port buffers of the south edge up to 45 um. Covering the rows, where every cell ends up, fixed
that. The final stage of layout 2 stopped with ``spare spare_00_flop_0 is a SDFHx2_ASAP7_75t_R``: setup repair in
the tree stage, which times the scan paths at the flow's mode A period, had taken five spare flops up a size. The
flops are now marked dont_touch once the tree stands and the chains are restitched, before the repairs. The cover in
layouts 2 and 3 counted distances on the 2 um grid, so a cell 20.14 um from an AO22 passed the cover and failed the
check. Layout 4 counts exact distances on every fourth row, which needs 87 islands where the grid gave 86.

Layout 4's flow timing is 10 ps below release 2.1's in fast mode A, and mode B's worst path is now a ``clk_dfe`` path
from the prefetch FIFO's read pointer to the output controller at +102.7 ps (release 2.1: +174.9 ps in sign-off).
The ``clk_dfe`` tree reaches 73 spare flops spread over the die, and the path's launch clock arrives 27 ps after its
capture clock. The clock trees have 452 buffers where release 2.1 had 386, and 824 clock gate copies where it had
788. ``clk_core``'s skew at SS rose from 42.2 to 58.6 ps, and the hold buffers from 3,466 to 4,469: 2,175 serve the
macro pins (1,611), 472 the core's registers (228) and 85 the scan inputs behind spare flops. Sign-off on layout 4 in the working build (``--only`` every check that reads the layout, base
grade, 31 minutes; fast grade timing, 6 minutes):

============================================ ==================== ====================
Figure                                       Release 2.1 (r27)    Layout 4
============================================ ==================== ====================
Setup at SS, base mode A / B / shift         +138.9 / +174.9 /    +122.7 / +122.7 /
                                             +5,334 ps            +5,365 ps
Setup at SS, fast mode A                     +48.5 ps             +36.7 ps
Hold at FF / SS                              +15.2 / +42.6 ps     +15.2 / +39.6 ps
Cell area                                    8,405.6 um2          8,651.8 um2
Power, mode A, base grade                    46.29 mW             47.01 mW
Checks                                       28 passed            23 of 23 that ran
============================================ ==================== ====================

The cell area is 18.2 um2 under the base grade's goal of 8,670 um2. The spares take 144.6 um2 of the 246.2 um2
added, and the hold and clock buffers that the wider ``clk_core`` skew and the spread spare flops need most of the
rest.

The own checks on layout 4 found one failure, in the checks themselves: chain 19 failed the scan shift simulation
with all 128 bits wrong, and the floorplan check said it did not reach ``scan_out[19]``. The routed repair had split
the chain's last QN net towards the scan output with a CKINVDCx20 and an INVx3. The floorplan check followed
buffers and inverters named INV and BUF only, and the scan shift check counted the pair as one inversion. Both now
take CKINVDC cells as inverters (commit ``aa18c70``), and the chain passes both.
