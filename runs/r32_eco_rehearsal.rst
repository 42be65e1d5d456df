r32: metal-only ECO rehearsal on release 2.2
============================================

The rehearsal change (Late PRB flags in STATUS, ``eco/rehearsal/note.rst``) adds STATUS[5] NR_LATE and STATUS[6]
LTE_LATE. ``make eco-rehearsal`` ran in the checkout and build of r30, at commit ``ef7057a``, on release 2.2's final
database. The patched copy, its synthesis (40,756 cells, ten registers more than the release's), the patch in spare
kinds, the metal-only layout, the GDS, the DEF comparison and the stage's timing took 2.2 minutes, 15 s of them in
the ECO stage itself.

The patch extraction simulated both netlists on two independent sets of 16,384 random patterns with 16,384 more
around each change. It found ``ahb_hrdata[5]`` and ``[6]`` changed, built on their old D nets, and ten new
registers: ``late_current``, ``late_previous`` and ``late_recent`` of each carrier on ``clk_core`` in the grid
writer, and the two stages of each new synchroniser on ``clk_fab`` in the register block. It reused nine routed
nets. The patch is 23 gates and 10 flops, and the timing change adds one buffer:

======== ===== ======================================================
Kind     Used  Islands
======== ===== ======================================================
inv      7     21, 27, 28, 29, 37, 45, 46
nor2     6     13, 27, 28, 29, 30, 37
oai21    2     36, 45
ao22     8     26, 27, 29, 30, 36, 37, 46, 58
flop     10    26, 27 (two), 28, 29, 30, 37, 45, 46, 58
buf      1     48 (the timing change)
======== ===== ======================================================

Thirteen islands gave spares, and 836 spares are left free, ties aside. The six core flops sit 10.9 to 34.6 um
from the centre of the pins they connect and the four fabric flops 12.2 to 25.7 um. 31 of the 34 used spares have
a pin beyond the 20 um reach, the farthest 59.0 um (an AO22 input to a routed net), because one
island holds one gate of a kind and the patch's gates chain from island to island between the writer and the
register block.

The timing-only change took the worst fast grade mode A path at SS in the stage's own timing, +31.2 ps at
``u_core.u_grid_merger.product[438]``, whose longest net (36.5 um, 17 loads) is driven by
``align_data[91]``. Six spare buffers were tried on placement estimates, and ``spare_48_buf_0``, 12.6 um from the
driver, took the 10 far loads. The path through that driver went from +31.2 to +55.3 ps setup (routed and
extracted), with hold from +93.9 to +77.8 ps. The block's worst fast mode A path in the stage's timing moved from
+31.2 to +33.3 ps, since the next path is only 2 ps better.

Routing: 57 nets were cleared and routed again in one detailed route, with no router marker, no antenna violation
and no wiring fault. The router moved neighbouring wires too, so the DEF comparison counts 74 nets with other
wires or pins and sign-off's frozen check 80. No component, pin or the die differs.

The stage could not do in metal: a repair of the new nets' slew, capacitance or hold, which would add or resize
cells (none of them misses a limit), and the 31 spares beyond the reach. The new registers keep the names of
their spare flops, and their inverted output nets carry the register's name with ``_n``. A first form named the
output nets after the registers themselves, and sign-off's ``rtl`` check then read them as true outputs and failed
on four registers; before that, with the spares' own scan net names, ``crossings`` found the new synchroniser
unlisted. The ``[frozen]`` start is the release's final DEF, because sign-off's reader refused the final database
(``incompatible database schema revision 0.139 > 0.129``). ``[frozen] layers = ["M1"]``, tried once on a trial
ECO, failed on 58 new V1 vias on spare pins.

Sign-off of the base grade's ECO configuration (``signoff/dlur_eco.toml``, 41 minutes):

::

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  crossings    17 of 17 items passed
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dlur_eco: run once with --record, and commit it
   SIGNOFF FAIL dlur_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check but ``record`` passed: base_layers, pins, pin order and outline with 0 changes (cells added, removed,
resized and moved 0), the ten new registers proved against the resynthesised netlist and the patched RTL, the new
synchroniser found, setup +122.7 ps in modes A and B and +5,365 ps in shift at SS, hold +15.3 ps at FF, power 47.01
mW, coverage 99.54 / 99.23% with the directed run as an extra bench, mutants 28/30 and 18/20. ``record`` failed
because ``make eco-rehearsal`` ran the configurations without ``--record``, so ``runs/signoff.csv`` had no row to
compare with. The target now passes the sign-off arguments of ``make signoff`` (``--record``).

The fast grade's ECO configuration ran next, by hand with the same command and ``--record`` as the target now gives
it, in 44.2 minutes:

::

   SIGNOFF PASS dlur_fast_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with frozen 4 of 4 (cells added, removed, resized and moved 0, 80 nets rerouted), setup +36.7 ps in mode A and
+122.7 ps in mode B at SS, hold +15.3 ps, power 47.58 mW, coverage 99.54 / 99.23%, mutants 28/30 and 18/20. Its
rows are in ``runs/signoff.csv``. The base grade's run was not repeated with ``--record`` for lack of time, so it
stands as SIGNOFF FAIL on ``record`` alone.
