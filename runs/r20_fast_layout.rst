r20: the layout of release 2.0, four attempts
=============================================

Release 2.0 builds a new layout from the sources with release 1.3's joint reset folded in, its twelve new flops on
the scan chains. The flow repairs against the fast grade's mode A and scan shift at SS and FF, and every stage is
timed in the six modes of both grades (``make pnr-final pnr-report``). Four layouts were made in the working build,
each in three to five minutes at eight threads. Setup and hold are the flow's timing of the final layout on
extracted wires, in ps.

======================================== ========= ========= ========== ======== ======== ============ =========
Attempt                                  Setup A   Setup B   Hold, FF   Cells    Skew     Starting     Result
                                         fast, SS  SS                            clk_core utilization
======================================== ========= ========= ========== ======== ======== ============ =========
A. synthesis at the fast grade           +23.4     +151.6    +19.1      52,635   54.9     52.6%        dropped
B. synthesis at the base grade           +40.0     +112.1    +14.9      50,964   93.8     52.4%        dropped
C. B and the macro gates' feed by        +38.6     +142.6    +17.1      52,406   42.4     52.4%        dropped
arrival
D. C and placement buffers removed       +29.5     +126.9    +17.0      50,501   47.6     52.4%        kept
======================================== ========= ========= ========== ======== ======== ============ =========

Attempt A synthesised for 813.8 ps. Synthesis estimated a miss of 18 ps and built 41,674 cells, against 40,724 for
the base grade's constraints, and the floorplan's starting utilization in the unchanged outline came out at 52.6%,
which the own utilization check rejects against the target of 52%. Synthesis at a higher effort gave the same
netlist. A sign-off run of the fast grade on this layout, stopped after the power check, passed timing, LVS,
equivalence and crossings, and the bench passed 15 of 18 runs. The three failing runs (``masked``,
``mux_switch`` and the first reset sweep) rest on expectations of the locked bench that hold at the base grade's
clock only. They are described in the README's pending list.

Attempt B keeps the synthesis at the base grade's constraints and lets the layout's repair close the faster clock.
It closes with more slack than A and a smaller netlist, so it is the plan (specification, Fast grade). Its own
clock check failed at SS in every mode:

::

   FAIL clock check final fast_mode_a SS: clk_core skew 93.8 ps over 80 ps, from
        u_core.u_grid_banks.u_bank_nr[1].u_ram/clk to u_ingress_fifo.g_slice[2].u_ram_slice.u_ram/rclk

The clock tree stage feeds each macro's gate from the net above the leaf buffer that clocks most of its launching
registers. For ``u_bank_nr[1]`` that leaf was one of four that the tree builder hung two and three levels higher
than the other 152 leaves of ``clk_core`` (leaf depths 4 and 5 against 6 and 7), so the net above it was the root
buffer's, and the macro's clock came 213.6 ps after the source against 248 to 304 ps at the other macros.

Attempt C takes, for each macro's gate, only leaves whose input arrives within 15 ps of the median leaf input of
that clock (``cts_macro_feed_window``), and where none of the launching registers' leaves does, the nearest leaf
that does. Skew fell to 42.4 ps. The setup repair of the clock tree stage then skipped its buffer removal step,
which in B had taken out 1,680 of the placement's buffers, and the block grew by 1,442 cells, most of them
placement buffers (4,441 left at the end against 3,330).

Attempt D removes the timing-driven global placement's own repair buffers at the start of the detail placement
stage, before ``repair_design`` (r19 found that they are most of the block's repair buffers, on nets with hundreds
of ps to spare). Of the 4,460, 1,860 were removed; the 1,001 inverter pairs among them cannot be, and
``repair_design`` put 901 buffers back on 721 nets. The clock tree stage's repair then started from -124 ps
(against -12.6 ps in B) and closed it, and the final layout holds 2,830 placement buffers, fewer hold buffers than B
and C (3,433) and the smallest area of the four. Global routing left 43 gcell edges inside the 20% reserve and none
short of real tracks, and detailed routing ended with no violations.

The path classes of D's final layout at the fast grade's mode A (``make path-classes``) keep the order of r19's:
the merger's gain stages (+29.5 ps, 410 of the 1,000 worst endpoints), the close order queue (+32.3 ps) and the
start offset quotient (+44.6 ps), then the bank channels' paths into the macros (+53.1 ps) and the event counters
(+64.7 ps). The layout has 7.8% SLVT cells.

Not checked in these attempts: sign-off of B, C and D (the sign-off runs of D are in the clean run of release
2.0), and the repair's sensitivity to the window of 15 ps, which was set once from the spread of the leaf inputs
(217 to 228 ps at the leaves chosen).
