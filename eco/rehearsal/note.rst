Late PRB flags in STATUS
========================

Release 2.2 is rehearsed with one functional change made in metal on the routed database of the release: STATUS
gains two read-only bits that tell software, per carrier, whether PRBs of an accepted section arrived after their
symbol's close in the current frame or the frame before. CNT_PRB_LATE counts such PRBs for both carriers together
and never clears, so a driver that wants to know which carrier's fronthaul runs late must otherwise poll the
counter around every frame pulse. The flags need no polling and no clearing.

The change is held as patches that apply to a copy of the sources (``rtl.patch``, ``tb.patch``). ``make
eco-copy`` builds the copy in ``build/eco``, and ``make eco-synth`` synthesises it with the release's script,
constraints and operator choices.

Registers
---------

Only STATUS changes. Every other register, every reset value and every port keeps its definition in the
interface (Tubingenite-DLUR interface, Registers).

======= ======== ====== ================================================== ====================================
Address Register Access Fields before                                      Fields after
======= ======== ====== ================================================== ====================================
0x008   STATUS   RO     [0] APPLIED_MODE, [1] SWEEP_BUSY, [2] CORE_RESET,   as before, and [5] NR_LATE,
                        [3] DFE_RESET, [4] TIMER_LOCKED, [31:5] read 0      [6] LTE_LATE, [31:7] read 0
======= ======== ====== ================================================== ====================================

NR_LATE is high while an NR PRB has been counted late (CNT_PRB_LATE) in the current frame or in the frame before
it. LTE_LATE is the same for LTE. A frame, for these bits, runs from the frame start that a frame pulse gives the
core to the next one. So a late PRB shows in its own frame and the whole next frame, and the bit falls at the
second frame start after the last late PRB.

Like the other STATUS bits, each flag crosses into ``clk_fab`` through a two-stage synchroniser and follows its
source within 4 ``clk_fab`` cycles. The core sets its flag one ``clk_core`` cycle before CNT_PRB_LATE counts the
PRB. The frame start reaches the core through the timer event crossing, after the cut of the same pulse, so a
late PRB that the writer drops while the frame start is still crossing may count in either frame. The order is
free.

Resets and special cases
~~~~~~~~~~~~~~~~~~~~~~~~

========================================== ========================================================================
Case                                       Flags
========================================== ========================================================================
Core reset                                 Both flags are cleared, one ``clk_core`` cycle after the core's
                                           synchronised reset, and stay 0 until the next late PRB. A chip reset
                                           clears them the same way.
Fabric reset                               Not affected. The synchronisers have no reset, so a read after the
                                           release returns the core's flags.
DFE reset                                  Not affected. The window moves again at the first frame pulse after
                                           the release.
Frame cut                                  A cut pulse starts a frame like any other pulse. Its cut reaches the
                                           core before its frame start, so PRBs that the cut makes late can
                                           count in either frame.
No frame pulse                             The timer wraps by itself and sends no frame start, so the window does
                                           not move and the flags hold until the next pulse.
Late PRB and frame start in one cycle      The PRB counts in the new frame.
========================================== ========================================================================

Ports
-----

No port is added or removed. The only change seen at a port is ``ahb_hrdata`` in the data phase of a STATUS
read.

========================= ======================================= =============================================
Port                      Before                                  After
========================= ======================================= =============================================
``ahb_hrdata[5]``         0 for a STATUS read                     NR_LATE
``ahb_hrdata[6]``         0 for a STATUS read                     LTE_LATE
Every other port          as in the interface                     unchanged
========================= ======================================= =============================================

Implementation
--------------

The new logic comes to ten flops. Six sit in the core domain, in the grid writer, which already tells a late PRB
(``prb_late``) and the carrier of the section under way. Four sit in the fabric domain, in the register block.

=================================================== ====== ======== =============================================
Register                                            Domain Reset    Next state
=================================================== ====== ======== =============================================
``u_core.u_grid_writer.late_current[1:0]``          core   core     at a frame start the carrier's late PRB of
                                                                    that cycle, else the old value or a late PRB
``u_core.u_grid_writer.late_previous[1:0]``         core   core     ``late_current`` at a frame start, else held
``u_core.u_grid_writer.late_recent[1:0]``           core   core     OR of the two next states above
``u_ahb_regs.g_late_sync[i].u_sync_cell.stage_reg`` fabric none     two stages of ``late_recent[i]``
=================================================== ====== ======== =============================================

``late_recent`` is registered so that the synchroniser samples a flop and never a glitch of the OR. The
crossing is listed as a synchroniser in the ECO's sign-off configurations. The grid writer gets the core's frame
start event as a new input, and ``dlur_core`` passes ``late_recent`` to the top, which feeds it to the register
block. ``ahb_hrdata[5]`` and ``ahb_hrdata[6]`` keep their registers and gain one term each in the STATUS arm of
the read data. No clock gate, memory or port is touched, so the change fits the spares: the core flops take
spare flops of ``clk_core`` islands near the writer, and the fabric flops those of ``clk_fab`` islands near the
register block.

Directed run
------------

The released bench reads STATUS only through masks of bits 0 to 4, apart from the register checks of the
``ahb_uplink`` run, which come before any traffic, while both flags are 0. Every released run therefore passes
unchanged on the patched RTL. ``tb.patch`` adds the test ``late_status`` to the bench copy and its case to the
copy of the case generator. The case runs six frames in mode A with a section that straddles the close of symbol 1
in four of them, so that part of it is placed and the rest is counted late. STATUS and CNT_PRB_LATE are read 3,000
``clk_dfe`` cycles after each frame pulse and again 70,000 cycles after it, clear of every close and of the next
pulse.

===== ================ ======================== ========================
Frame Straddled close  Early read, LTE and NR   Late read, LTE and NR
===== ================ ======================== ========================
0     none             0 0                      0 0
1     NR symbol 1      0 0                      0 1
2     none             0 1                      0 1
3     LTE symbol 1     0 0                      1 0
4     NR symbol 1      1 0                      1 1
5     LTE symbol 1     0 1                      1 1
===== ================ ======================== ========================

After the last frame pulse the flags read LTE 1 and NR 0. They keep that value through a fabric reset and read 0
after a core reset. The run also fails if CNT_PRB_LATE does not grow in a straddled frame or grows in another one,
which would make the expected flags wrong rather than the design.

The sign-off command takes at most twelve runs in a design description, and the released bench has twelve, so
the ECO's description keeps them and its sign-off configurations run ``+test=late_status`` as a second bench of
the same top. The sign-off's
coverage and mutant checks count it with the others, and its case is read from ``build/eco/tests/cases`` through
the ``+cases`` argument of the bench copy.
