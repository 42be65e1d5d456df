Tubingenite-DLUR integration notes
==================================

The block ``dlur`` is the downlink U-plane receiver for one antenna. It is hardened flat in ASAP7, and the chip
holds eight instances, one per antenna, each with separate ports and supply connections. The DFE lies south of the
block and the uplink compressor north of it, and the fabric and its AHB-Lite interconnect reach it from the west.
What is seen at the ports and registers is given in the interface document (Tubingenite-DLUR interface), and the
structure, floorplan and clocking in the specification (Tubingenite-DLUR specification). The figures below are those
of release 2.1 (run r27), a new layout in the same outline with the same pins and straps. Release 1.1 gates the
block's clocks for power and changes no port, but its outline is smaller than release 1.0's (260.82 x 173.88 um), so
its pin positions and bump positions differ, and a chip floorplan made for release 1.0 must take them again from the
views. The outline, every pin shape and the VDD and VSS straps of the abstracts of releases 1.2 to 2.1 are exactly
those of release 1.1, and ``make handoff`` compares the abstract with release 1.1's, so a chip floorplan and bump
array made for release 1.1 stay valid. The timing views and netlist of each release change with its clock tree and
repairs.

Speed grades
------------

The block comes in two speed grades that share one layout: the base grade runs ``clk_a`` (and ``clk_core`` in mode A)
at up to 1105.92 MHz, the fast grade at up to 1228.8 MHz. Every other clock, budget and limit is the same. One GDS,
one LEF abstract, one netlist and one set of SPEF files serve both grades and all eight instances, and the layout is
signed off against the limits of each grade. Only the constraints and the timing views differ, and the chip takes
those of the grade at which it runs ``clk_a``.

=================== ============================================= ==============================================
Grade               Constraints in the repository                 Hand-off timing views and constraints
=================== ============================================= ==============================================
Base, 1105.92 MHz   ``constraints/dlur_mode_a.sdc``,              ``dlur_<mode>_<corner>.lib`` and
                    ``dlur_mode_b.sdc``, ``dlur_scan_shift.sdc``  ``sdc/dlur_<mode>_<corner>.sdc``
Fast, 1228.8 MHz    ``constraints/dlur_fast_mode_a.sdc``,         ``dlur_fast_<mode>_<corner>.lib`` and
                    ``dlur_fast_mode_b.sdc``,                     ``sdc/dlur_fast_<mode>_<corner>.sdc``
                    ``dlur_fast_scan_shift.sdc``
=================== ============================================= ==============================================

The fast grade's files set ``clk_a`` to 813.8 ps and read the base grade's file of the same mode, so they differ in
that period alone. Scan shift runs every clock at 100 MHz in both grades, so its two sets of views time the same
paths. A chip that runs ``clk_a`` at 1105.92 MHz takes the base grade's views and one at 1228.8 MHz the fast
grade's.

Views
-----

``make handoff`` writes the views into ``build/handoff/`` from the final layout and nothing older, running the flow
first where the layout is out of date, and then reads every view back in fresh sessions.

=================================== =================== ============= =============================================
File                                Corners             Modes         Read back by
=================================== =================== ============= =============================================
``dlur.gds``                        all                 all           KLayout: one top cell ``dlur`` at the
                                                                      abstract's outline, every abstract pin drawn
                                                                      on its layer's pin purpose with its label, and
                                                                      equal to the flow's final GDS
``dlur.lef``                        all                 all           The placer: a block of the layout's outline
                                                                      with exactly the netlist's ports, and VDD and
                                                                      VSS as supply pins
``dlur.v``                          all                 all           The timer links it with each SPEF
``dlur_<corner>.spef``              SS, TT, FF          all           Every driver with a load is annotated
``dlur_<mode>_<corner>.lib``        SS, TT, FF          A, B, shift   The timer: a cell ``dlur`` with exactly the
                                                                      netlist's ports and its timing arcs
``sdc/dlur_<mode>_<corner>.sdc``    SS, TT, FF          A, B, shift   The timer, alone on the final layout: worst
                                                                      setup and hold slack equal to those of the
                                                                      flow's constraints within 1 ps
``pin_order_south.csv``             all                 all           Written from the final DEF, fails when an
                                                                      uplink bit leaves at another x
``pin_order_north.csv``             all                 all           As above
``scan_chains.txt``                 all                 shift         Each chain's flops in shift order, as
                                                                      stitched, checked by the scan shift simulation
=================================== =================== ============= =============================================

=========== ========== ============
Corner      Supply     Temperature
=========== ========== ============
SS          0.63 V     100 C
TT          0.70 V     25 C
FF          0.77 V     0 C
=========== ========== ============

Each constraint file stands alone. It is written by the timer from the flow's constraints of its mode, read on the
final layout with that corner's libraries and SPEF, so every port budget is written out against the register clock
pin that the flow chose as its reference (``-reference_pin``) and nothing is sourced or read. The reference register
is chosen per corner, which is why there is one file for each mode and corner. The read-back fails when a file
sources or reads anything, and was seen to fail on a file with a ``source`` line added and on one with a late derate
of 1.07 in place of 1.05. The GDS check was seen to fail on an abstract with one pin moved by 0.1 um. The files are
in ps and fF.

Each timing view is written in a separate session, with one corner's libraries only, because a view written
with several corners loaded takes the slow corner's clock-to-output and hides hold misses at the chip. The views
are written from copies of the constraint files without their ``set_driving_cell`` lines. With a driving cell on
the clock and data ports the model counts that cell into every arc, and the chip would read hold at the block as
better than it is. The first mode of each corner extracts the parasitics and writes the SPEF, and every view and
constraint file of that corner is timed from the SPEF as read back. The kit has one set of extraction rules, so
the three SPEF files carry the same resistance and capacitance.

Outline and placement
---------------------

======================== ====================================================================
Item                     Value
======================== ====================================================================
Outline                  254.340 um x 169.560 um, origin at the lower left corner
Core margin              2.16 um on each side
Signal routing           M1 to M7, every layer from M1 to M9 blocked over the outline
Supply pins              VDD and VSS straps on M8 and M9
Signal pins              0.5 um long and 0.024 um wide, on the outline
======================== ====================================================================

================ ====== ===== =======================================================================
Edge             Layer  Pins  Ports
================ ====== ===== =======================================================================
west             M4     436   ``s_axis_*``, ``ahb_*``, ``clk_fab``, ``rst_fab_n``, ``scan_in``, ``scan_out``,
                              ``scan_en``, ``test_mode``, at a pitch of 0.144 um
south            M5     597   ``ul_in_data``, ``ul_in_valid``, ``m_axis_*``, ``dfe_*``, ``clk_a``, ``clk_b``,
                              ``clk_dfe``, ``rst_core_n``, ``rst_dfe_n``
north            M5     513   ``ul_out_data``, ``ul_out_valid``
east             none   0
================ ====== ===== =======================================================================

The uplink bus crosses the block from south to north. Bit i of ``ul_out_data`` leaves the north edge at exactly the
x at which bit i of ``ul_in_data`` enters the south edge, so both neighbours can use one bit order. The bits stand
at a pitch of 0.48 um (ten M5 tracks) with bit 0 at x = 4.284 um, and ``ul_in_valid`` and ``ul_out_valid`` at
x = 250.044 um. The other south pins stand between uplink pins, the clocks and the core and DFE resets near the
middle of the edge and the output stream, request and grant towards the east end. The two CSV files list every
pin of their edge from west to east with its position, name, direction, layer and centre in microns, and are the
reference for the neighbours.

An instance may be placed in R0 or MY. MY mirrors the block about its vertical axis, so the west pins face east,
and the pin order of the south and north edges runs from east to west, bit 0 of the uplink at the east end. The
DFE and the uplink compressor of a mirrored instance must mirror their pin order to match. MX and R180 would put
the uplink inputs on the north edge and are not allowed.

The east edge has no pins, so two instances may abut there (R0 west of MY). A west edge needs a channel for the
fabric and AHB wiring, since its 436 pins are reached on M4 from the west. Instances placed 300 um apart in x
(45.66 um between neighbours on the pin side) keep that channel and keep every instance on the same phase of a
50 um bump grid, which the IR-drop figure needs. In y the instances must stand on the bump grid's phase as well.

Clocks
------

=========== ============ ============ ======== ==========================================================
Clock       Frequency    SDC period   Edge     Relation
=========== ============ ============ ======== ==========================================================
``clk_a``   1105.92 MHz  0.9042 ns    south    Core source in mode A and scan shift
``clk_b``   737.28 MHz   1.3563 ns    south    Core source in mode B, asynchronous to ``clk_a``
``clk_dfe`` 983.04 MHz   1.0172 ns    south    DFE clock of the output stream and the uplink bus
``clk_fab`` 500 MHz      2.0000 ns    west     Fabric clock of the ingress stream and AHB-Lite
=========== ============ ============ ======== ==========================================================

The four clocks are asynchronous to each other. ``clk_core`` is made inside the block by a glitch-free mux from
``clk_a`` or ``clk_b`` and never appears at a port. Both core sources must run during a mode switch. ``clk_fab``,
``clk_dfe`` and the selected core source must run whenever any reset is asserted or released, because the flushes
of the two-clock FIFOs are handshakes between domains. The timing views give each clock port's insertion delay at
each corner, and the chip's clock tree must balance the block's port registers against the neighbours' flops with
those figures.

Resets
------

============== ============== ======================== ======== ===========================================
Reset          Active         Timing at the port       Minimum  Chip rule
============== ============== ======================== ======== ===========================================
``rst_fab_n``  low            Synchronous to           64 ns    Asserted and released on ``clk_fab``,
                              ``clk_fab``, 900 ps                within the 900 ps input budget
``rst_core_n`` low            Asynchronous             64 ns    Synchronised inside for assertion and
                                                                release
``rst_dfe_n``  low            Asynchronous             64 ns    Synchronised inside for assertion and
                                                                release
============== ============== ======================== ======== ===========================================

The minimum holds with the clocks of the domain and of its FIFO neighbours running. The chip reset asserts the
fabric and core resets together, usually with the DFE reset, with ``clk_a`` running. It is the only reset that
returns the applied mode to A, so a power-up sequence must use it. A fabric or core reset alone keeps the applied
mode. After a core or DFE reset the core clears its grid for 256 ``clk_core`` cycles and ``s_axis_tready`` stays
low until that is done. The uplink registers have no reset, so the bus passes beats through every reset.

A reset of one domain alone leaves the state of the flush handshakes it touches as it is unless the handshake is
idle, so that it never cuts a handshake under way. When both domains of a FIFO are in reset together, as in the
power-up reset, both sides of its handshake go idle with their pointers cleared. After the power-up reset every
register of the four handshakes is known, so a four-state simulation of the chip that starts every register unknown
needs no register of the block started known. Releases 1.0 to 1.2 needed the state flops of the four handshakes
started known in such a simulation.

From release 2.1 the configuration, timer-event and counter crossings keep their held bits through a reset of
either side until the destination has taken them (specification, Held-data crossings). A fabric reset alone leaves
the core's and the timer's configuration as it was until the reset ends, and the register values then follow
within 40 ns. A chip simulation that checks for the reset values in the core during a fabric reset must allow for
this. Release 2.0 could replace the held bits one ``clk_fab`` cycle after a request, while the core was taking
them.

Mode switch
-----------

Software requests a mode by writing CTRL.MODE_REQ (0 for A, 1 for B) at any time in a frame. The block applies it
at the next frame boundary, once the last symbols of the old frame on both carriers are merged. It then stops
``clk_core`` low for about 7 ns, restarts it from the other source and continues with the first symbol of the new
frame, and CNT_MODE_SWITCH counts once. The chip must keep ``clk_a``, ``clk_b``, ``clk_fab`` and ``clk_dfe``
running and must not assert a reset during the switch. Sections for the new frame may be sent before the switch,
because they are range-checked against 273 and 100 PRBs in both modes. The switch was simulated on the routed
netlist, A to B and B to A under traffic, with the shortest ``clk_core`` phase at 452 ps at the base grade and
407 ps at the fast grade (half of ``clk_a``'s period).

Test
----

=============== ====== ===========================================================================================
Port            Width  Use
=============== ====== ===========================================================================================
``test_mode``   1      High for scan test. It forces ``clk_core`` to ``clk_a`` and opens the mux's ``clk_a`` gate.
``scan_en``     1      High to shift. It is the test enable of every functional clock gate.
``scan_in``     40     Chain inputs, one per chain
``scan_out``    40     Chain outputs, one per chain
=============== ====== ===========================================================================================

In functional operation ``test_mode`` and ``scan_en`` must be held low. The 40 chains are 31 on ``clk_core``, 5 on
``clk_dfe`` and 4 on ``clk_fab``, with at most 338 flops each, and every chain stays in one domain. The hand-off's
``scan_chains.txt`` gives each chain's flops in shift order, and the scan shift simulation on the routed
netlist shifts through every chain with it. ASAP7's scan flop has only an inverted output, so a chain inverts once
per flop and the pattern generator takes the parity from the chain's length. In scan shift every clock runs at
100 MHz and the scan ports carry a 4 ns input and output delay.

Constraints and port budgets
----------------------------

============== ================================== ================================ ==================================
Mode           Constraint files                   Case analysis                    Operation
============== ================================== ================================ ==================================
mode A         ``dlur_mode_a_<corner>.sdc``       ``test_mode`` 0, ``scan_en`` 0   ``clk_core`` from ``clk_a``
mode B         ``dlur_mode_b_<corner>.sdc``       ``test_mode`` 0, ``scan_en`` 0   ``clk_core`` from ``clk_b``, the
                                                                                   DFE grants at most three beats
                                                                                   in four
scan shift     ``dlur_scan_shift_<corner>.sdc``   ``test_mode`` 1, ``scan_en`` 1   every clock at 100 MHz
============== ================================== ================================ ==================================

The port budgets are the same in every mode, and they count from the mean clock arrival at the block's port
registers.

======================================================== =========== ============ ============
Ports                                                    Clock       Input delay  Output delay
======================================================== =========== ============ ============
Ingress stream, AHB-Lite and ``rst_fab_n`` (west)        ``clk_fab`` 900 ps       900 ps
Output stream, request, grant and frame pulse (south)    ``clk_dfe`` 460 ps       460 ps
``ul_in_data``, ``ul_in_valid`` (south)                  ``clk_dfe`` 510 ps
``ul_out_data``, ``ul_out_valid`` (north)                ``clk_dfe``              410 ps
======================================================== =========== ============ ============

Every minimum delay is 0 ps. The uplink bus passes through two ``clk_dfe`` register stages, so ``ul_out_*``
repeats ``ul_in_*`` exactly two cycles later. The first output beat follows a grant within 4 ``clk_dfe`` cycles.
``rst_core_n`` and ``rst_dfe_n`` reach only synchronisers and are bounded to the shortest period of their clocks.

Power
-----

The block has one supply, VDD, and its ground, VSS. Both are brought out as straps 2.0 um wide on M8 and M9, which
are the block's supply pins. In the sustained workload the block draws 45.7 mW in mode A and 44.8 mW in mode B at
TT (est.), of which 36 mW is the specification's fixed macro power (release 1.0: 106.9 mW in mode A).

======== ====== =========== ================================ =====================================
Rail     Layer  Direction   Position of the first strap      Pitch
======== ====== =========== ================================ =====================================
VDD      M9     vertical    x = 9.41 um                      12.5 um, 20 straps
VSS      M9     vertical    x = 3.16 um                      12.5 um, 20 straps
VDD      M8     horizontal  y = 9.41 um                      12.5 um, 13 straps
VSS      M8     horizontal  y = 3.16 um                      12.5 um, 14 straps
======== ====== =========== ================================ =====================================

Positions are the lower or left edge of the strap. Below M8 the grid is an M5 and M6 mesh every 2.7 um over the
standard cell rails on M1 and M2, which crosses the macros' M4 supply pins.

The IR-drop figure assumes that the chip feeds each rail from its own 16 um bumps every 50 um in both directions,
directly on the block's M9 straps. Relative to the block's lower left corner, in R0, the bump centres stand at:

======== =============================== ===============================
Rail     Columns (x)                     Rows (y)
======== =============================== ===============================
VDD      22.91 um + 50 um k, 5 columns   9.78 um + 50 um k, 4 rows
VSS      29.16 um + 50 um k, 5 columns   34.78 um + 50 um k, 3 rows
======== =============================== ===============================

The analysis takes a feed point on the strap at each bump's centre and 6 um either side of it. With 3 mW for each
256x128 macro and 1.5 mW for each two-clock macro on top of their Liberty power, and the cells' power from the
sustained workload, the block's own drop is 0.84% on VDD and 0.76% on VSS of the 0.7 V supply (est.), against a
limit of 3% per rail. That drop counts from the bumps, and the drop of the package, the bumps and any chip wiring
above them adds to it. A chip that allows 3% per rail in all therefore has 2.16% left on VDD and 2.24% on VSS above
the bumps. In a mirrored instance the bump positions relative to the block mirror as well (VDD columns at 31.43 um
+ 50 um k, VSS columns at 25.18 um + 50 um k), so one bump array cannot serve R0 and MY instances alike.
A chip that places the bumps elsewhere relative to the block, or feeds it through its own straps, must analyse the
block's drop again.

Spare cells and ECOs
--------------------

The block holds islands of spare cells for fixes after tape-out, in metal and vias only (see the specification,
Spare cells and metal-only ECOs). They lie inside the outline and change no pin, so the LEF abstract and the pin
order are those of release 1.1. Each island has an inverter, a buffer, a NAND2, a NOR2, an AOI21, an OAI21, an
XNOR2, an AO22, two scan flops and a tie cell, and every standard cell lies within 20 um of a spare of each kind.
The spare flops are on the block's clock trees and scan chains, so the views' clock latencies, the scan chain
lengths and the power include them. The spare gates' inputs are tied low and their outputs are open.

An ECO of the block changes only its signal routing on V1 to V6 and M2 to M7. Its cells, their places, the filler
cells, the supply grid on M1, M2, M5, M6, M8 and M9, the pins and the outline stay as they are, so the chip's
base-layer masks serve a block that has had an ECO. The block's views (GDS, netlist, SPEF, timing models) are
written again after an ECO and replace the released ones. A fix that needs more logic than the islands within
reach can give, a new clock gate, a port or a memory, is not possible in metal and needs new base layers.

Left out of the views
---------------------

The kit's 256x128 and two-clock 128x64 macros have a Liberty view at the typical corner only, which every corner
reads with an on-chip variation of 10% in place of the cells' 5%. The block's slack at SS and FF, the grid read
margin and the macros' power in every figure therefore rest on typical macro timing and power, and these figures
are estimates. The timing views contain no arc through a macro, because no port reaches a macro without a register
between them, but they stand for a block whose internal timing at SS and FF is only estimated. The macro power in
the IR-drop analysis is the assumed 3 mW and 1.5 mW per macro on top of the Liberty power. The macros have no
layout in the kit, so they are empty cells in ``dlur.gds``, and the chip must merge the real macro layouts before
its DRC and LVS.

A timing model leaves out exceptions that are given with ``-to`` or ``-through`` (the bounds on the scan outputs
and between clock domains), so its arcs at those pins can be tighter than the block's own timing. No chip-level
run has used the views yet.
