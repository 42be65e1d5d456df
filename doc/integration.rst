Tubingenite-DLUR integration notes
==================================

The block ``dlur`` is the downlink U-plane receiver for one antenna. It is hardened flat in ASAP7, and the chip
holds eight copies, one per antenna, each with its own ports and supply connections. The DFE lies south of the
block and the uplink compressor north of it, and the fabric and its AHB-Lite interconnect reach it from the west.
What is seen at the ports and registers is given in the interface document (Tubingenite-DLUR interface), and the
structure, floorplan and clocking in the specification (Tubingenite-DLUR specification).

Outline and pins
----------------

The outline is a rectangle with its origin at the lower left corner. The figures are those of the current final
layout, and the abstract view carries them exactly.

======================== ====================================================================
Item                     Value
======================== ====================================================================
Outline                  261.954 um x 176.040 um
Core margin              2.16 um on each side
Signal routing           M1 to M7, every layer from M1 to M9 blocked over the outline
Supply pins              VDD and VSS straps on M8 and M9
Signal pins              0.5 um long, 0.024 um wide, on the outline
======================== ====================================================================

================ ====== ===== =======================================================================
Edge             Layer  Pins  Ports
================ ====== ===== =======================================================================
west             M4     436   ``s_axis_*``, ``ahb_*``, ``clk_fab``, ``rst_fab_n``, ``scan_in``, ``scan_out``,
                              ``scan_en``, ``test_mode``
south            M5     597   ``ul_in_data``, ``ul_in_valid``, ``m_axis_*``, ``dfe_*``, ``clk_a``, ``clk_b``,
                              ``clk_dfe``, ``rst_core_n``, ``rst_dfe_n``
north            M5     513   ``ul_out_data``, ``ul_out_valid``
east             none   0
================ ====== ===== =======================================================================

``scan_in`` and ``scan_out`` are 40 bits wide, one bit for each scan chain.

Uplink pin order
~~~~~~~~~~~~~~~~

The uplink bus crosses the block from south to north. Bit i of ``ul_out_data`` leaves the north edge at exactly
the x at which bit i of ``ul_in_data`` enters the south edge, so both neighbours can use one bit order. The bits
stand at a constant pitch with bit 0 at the west end, and ``ul_in_valid`` and ``ul_out_valid`` follow bit 511.
In the current layout the pitch is 0.48 um (ten M5 tracks), bit 0 is at x = 8.076 um and the valid pins are at
x = 253.836 um. The other south pins stand halfway between two uplink pins, the clocks and the core and DFE resets
near the middle of the edge and the output stream and the request and grant towards the east end.

The hand-off gives the order of each neighbour's edge as a CSV file (``pin_order_south.csv`` and
``pin_order_north.csv``). Each lists every signal pin of the edge from west to east with its position, name,
direction, layer and centre in microns. These files are written from the final layout and are the reference for
the neighbours. Their writer fails when any uplink bit does not cross the block at one x.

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
``clk_a`` or ``clk_b`` and never appears at a port. Both core sources must run during a mode switch.
``clk_fab``, ``clk_dfe`` and the selected core source must run whenever any reset is asserted or released,
because the flushes of the two-clock FIFOs are handshakes between domains. The timing views give each clock port's
insertion delay at each corner as its minimum and maximum clock tree path, and the chip's clock tree must balance
the block's port registers against its neighbours' flops with those figures.

Modes and constraints
---------------------

The block has three modes. Each has its own constraint file, which sources ``dlur_common.sdc`` (uncertainty,
on-chip variation, drivers and loads, crossing bounds and reset bounds) and ``dlur_ports.sdc`` (port budgets).
The five files are delivered together and keep their relative paths.

============== ======================== ================================ ======================================
Mode           Constraint file          Case analysis                    Operation
============== ======================== ================================ ======================================
mode A         ``dlur_mode_a.sdc``      ``test_mode`` 0, ``scan_en`` 0   Full carrier set, ``clk_core`` from
                                                                         ``clk_a``
mode B         ``dlur_mode_b.sdc``      ``test_mode`` 0, ``scan_en`` 0   NR 40 MHz and LTE, ``clk_core`` from
                                                                         ``clk_b``, the DFE grants at most
                                                                         three beats in four
scan shift     ``dlur_scan_shift.sdc``  ``test_mode`` 1, ``scan_en`` 1   Every clock at 100 MHz, the mux
                                                                         bypassed and ``clk_core`` from
                                                                         ``clk_a``
============== ======================== ================================ ======================================

Software selects the mode through CTRL.MODE_REQ, and the block switches between frames with the fabric and DFE
clocks running and no reset. In functional operation ``test_mode`` and ``scan_en`` must be held low.

The port budgets are the same in every mode. They count from the mean clock arrival at the block's port registers.
``dlur_ports.sdc`` finds that arrival with the sign-off command's SDC helper (``at_mean_arrival``), so a tool that
reads these files needs that helper beside them, or the same budgets given against the clock alone.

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
``rst_core_n`` and ``rst_dfe_n`` reach only synchronisers, so they have no input budget. The scan ports carry a
4 ns input and output delay on every scanned domain's clock in scan shift, and a 4 ns bound in the functional
modes.

Resets
------

The three resets and their rules are specified in the interface document (Tubingenite-DLUR interface, Resets).
The chip must keep the following.

============== ============== ======================== =================================================
Reset          Active         Timing at the port       Chip rule
============== ============== ======================== =================================================
``rst_fab_n``  low            Synchronous to           Asserted and released on ``clk_fab``, within the
                              ``clk_fab``, 900 ps      900 ps input budget
``rst_core_n`` low            Asynchronous             Synchronised inside for assertion and release
``rst_dfe_n``  low            Asynchronous             Synchronised inside for assertion and release
============== ============== ======================== =================================================

Every reset must stay asserted for at least 64 ns with those clocks running. The chip reset asserts
the fabric and core resets together, usually with the DFE reset, for at least 64 ns with ``clk_a`` running. It is
the only reset that returns the applied mode to A, so a power-up sequence must use it. A fabric or core reset
alone keeps the applied mode. After a core or DFE reset the core clears its grid for 256 ``clk_core`` cycles and
``s_axis_tready`` stays low until that is done. The uplink registers have no reset, so the bus passes beats
through every reset.

Power
-----

The block has one supply, VDD, and its ground, VSS. Both are brought out as straps 2.0 um wide on M8 and M9,
which are the block's supply pins.

======== ====== =========== ================================ =====================================
Rail     Layer  Direction   Position of the first strap      Pitch
======== ====== =========== ================================ =====================================
VDD      M9     vertical    x = 9.41 um                      12.5 um, 20 straps
VSS      M9     vertical    x = 3.16 um                      12.5 um, 21 straps
VDD      M8     horizontal  y = 9.41 um                      12.5 um, 13 straps
VSS      M8     horizontal  y = 3.16 um                      12.5 um, 14 straps
======== ====== =========== ================================ =====================================

Positions are the lower or left edge of the strap. Below M8 the grid is an M5 mesh on a 5.4 um pitch and an M6
mesh on a 2.7 um pitch over the standard cell rails on M1 and M2, and an M5 grid over the macros' M4 supply pins.

The static IR drop limit of 3% per rail assumes that the chip feeds each rail from its own 16 um bumps every
50 um in both directions, directly on the block's M9 straps, with the bump array centred on the block. Relative
to the die's lower-left corner the bump centres stand at:

======== =============================== ===============================
Rail     Columns (x)                     Rows (y)
======== =============================== ===============================
VDD      35.41 um + 50 um k, 5 columns   11.94 um + 50 um k, 4 rows
VSS      4.16 um + 50 um k, 6 columns    36.94 um + 50 um k, 3 rows
======== =============================== ===============================

The VSS pads of the first column overhang the west edge by 3.8 um. The analysis takes a feed point on the strap at
each bump's centre and 6 um either side of it, 3 mW for each 256x128 macro and 1.5 mW for each two-clock macro
on top of the power that their Liberty views give, and the cells' power from the sustained workload run. The
drop of the chip's supply network up to the bumps adds to the block's, so the chip's IR-drop budget must be shared
out between the two levels. A chip that places the bumps elsewhere relative to the block, or feeds it through its
own straps, must analyse the block's drop again.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the flow's final layout, running the flow first
where the layout is out of date, and then reads them back. ``make handoff-check`` runs the read-back again.

================================== ==================================================================
File                               Content
================================== ==================================================================
``dlur.gds``                       Final layout, a copy of the flow's final GDS
``dlur.lef``                       Abstract with pins, supply straps and every layer blocked
``dlur.v``                         Final netlist, without taps and fill cells
``dlur_mode_a_<corner>.lib``       Timing view of mode A at SS, TT and FF
``dlur_mode_b_<corner>.lib``       Timing view of mode B at SS, TT and FF
``dlur_<corner>.spef``             Extracted parasitics with coupling capacitance, at SS, TT and FF
``sdc/``                           The constraint files of the three modes and the two that they source
``pin_order_south.csv``            South edge pin order, for the DFE
``pin_order_north.csv``            North edge pin order, for the uplink compressor
================================== ==================================================================

=========== ========== ============
Corner      Supply     Temperature
=========== ========== ============
SS          0.63 V     100 C
TT          0.70 V     25 C
FF          0.77 V     0 C
=========== ========== ============

Each timing view is written in a session of its own, with the libraries of one corner only, because a view
written with several corners loaded takes the slow corner's clock-to-output and hides hold misses at the chip.
The views are written from copies of the constraints without their ``set_driving_cell`` lines. With a driving
cell on the clock and data ports the model counts that cell into every arc, and the chip would read hold at the
block as better than it is. The chip's own constraints give the real drivers. The model leaves out exceptions
that are given with ``-to`` or ``-through`` (the bounds on the scan outputs and between clock domains), so its
arcs at those pins can be tighter than the block's own timing. Scan shift has constraints but no timing view.

The mode A session of each corner extracts the parasitics, writes the SPEF and reads it back, and every view of
that corner is timed from the file as read. The kit has one set of extraction rules, so the three SPEF files
carry the same resistance and capacitance and differ only in the numbering of coupling nodes.

The read-back fails the target if any of the following does not hold:

* every view exists and is not empty;
* the netlist links, and with each SPEF on a freshly linked netlist every driver that has a load is annotated
  (drivers of unused macro outputs and of a few unloaded cells have no wire and are listed as a note);
* the abstract is a block of the layout's outline, with exactly the netlist's ports as signal pins in the same
  direction, and VDD and VSS as supply pins;
* each timing view has a cell ``dlur`` with exactly the netlist's ports and at least one timing arc;
* the GDS has the single top cell ``dlur`` at the abstract's size and equals the flow's final GDS.

The read-back does not compare the views' timing with the block's own timing, and no chip-level run has used
them yet.

Estimates
---------

The kit's 256x128 and two-clock 128x64 macros have a Liberty view at the typical corner only, which every corner
reads with an on-chip variation of 10% in place of the cells' 5%. The block's slack at SS and FF and the grid
read margin therefore rest on typical macro timing, and these figures are estimates. The timing views contain no
arc through a macro, because no port reaches a macro without a register between them, but they stand for a block
whose internal timing at SS and FF is only estimated. The macro power in the IR-drop analysis is the
assumed 3 mW and 1.5 mW per macro, not a figure from the macro models. The macros have no layout in the kit, so
they are empty cells in ``dlur.gds``, and the chip must merge the real macro layouts before its own DRC and LVS.
