# Tubingenite-DLUR

Tubingenite-DLUR (`dlur`) is the downlink U-plane receiver for one antenna of an 8T8R multi-RAT O-RAN radio unit.
It takes O-RAN 7.2x sections for one NR 100 MHz carrier (30 kHz) and one LTE 20 MHz carrier (15 kHz) from the
fabric on a 256-bit AXI4-Stream, expands the block-floating-point PRBs, places them in frequency-domain grids held
in ten SRAM macros, and streams each symbol to the DFE's shared IFFT in bin order on a 64-bit AXI4-Stream. It is
implemented flat in ASAP7 in two speed grades on one layout: `clk_a` (mode A) at 1105.92 MHz or 1228.8 MHz, mode B
at 737.28 MHz and scan shift at 100 MHz.

![Floorplan of the routed block](doc/figures/layout.png)

The routed block of releases 2.3 and 2.3.1 (r35, commit `231c298`, the same layout as r33's), 254.34 x 169.56 um:
the ten 256x128 grid macros along the north edge in five face-to-face pairs (NR 0 to 6, LTE 0 to 2, light grey), the
four two-clock macros of the ingress FIFO at the west end (orange), and the standard cells coloured by unit in the
order of the data flow: ingress and registers (green), expander, writer and bank channels (blue), merger (purple),
prefetch FIFO, output and timer (ochre), uplink registers (red-orange), and synthesized logic and buffers that no
unit name marks (grey). The 87 spare islands are the magenta boxes, drawn 1 um larger than they are. The pale red
lines are the M8 and M9 power straps. Signal wiring is not drawn.

## Release 2.3.1

Release 2.3.1 corrects the pointer checks of the two-clock FIFOs. These are simulation assertions, not logic of
the netlist. Each check now allows the pointer seen by one side to advance by one entry for each edge of the
other side's clock in the interval that its synchroniser sampled, plus one. The checks therefore hold while
`clk_core` stops in a mux switch and the other clock runs on, and they still fail when a cleared pointer reaches
a running side. The `mux_switch` bench run has three more frames. In each of them, two full NR sections stream at
the line rate through the switch point and the mux's stop, and the bench checks that the ingress port took a beat
in every `clk_fab` cycle of that span, in both directions. The interface now says that a core reset cancels a
frame's switch point only when it comes after the frame pulse or the close of symbol 0 that begins the frame
(interface, Mode switch).

The synthesized netlist is byte for byte release 2.3's, and so are the final DEF (sha256 `164bf378...`) and every
hand-off view but the GDS, whose records equal release 2.3's except the date stamps of the library and its cells.
The layout figures of release 2.3 therefore stand. One `make signoff` at commit `231c298` (r35) repeated them at
both grades against the changed RTL and bench, and the two sign-off commands of `make release` then ended SIGNOFF
PASS at both grades with release true and nothing pending (r36), so release 2.3.1 is released at both grades. No ECO
was needed, since the layout that it rebuilt is release 2.3's. The ECO rehearsal's patches still apply to release
2.3.1's RTL and bench (`git apply --check`), and the rehearsal was last run on release 2.2's layout at commit
`8f973b3` (r32).

| Figure | Release 2.3 (r33, commit `92245c7`) | Release 2.3.1 (r35, commit `231c298`) |
|---|---|---|
| Synthesized netlist, final DEF and hand-off views | | byte for byte release 2.3's, the GDS but for its date stamps |
| Sign-off run, base / fast grade | SIGNOFF PASS, 28 passed / SIGNOFF PASS, 28 passed | SIGNOFF PASS, 28 passed / SIGNOFF PASS, 28 passed |
| Release run, both grades | SIGNOFF PASS, 29 passed, release true (r34) | SIGNOFF PASS, 29 passed, release true (r36) |
| Figures of the sign-off reports | as in the table below | equal to r33's, except line coverage 99.54% (99.53%) and the bench's run times |
| `mux_switch` bench run | 4 frames, 335 us simulated, 6.2 s | 7 frames, 579 us simulated, 11.0 s |
| The twelve bench runs on the RTL, base grade | 95 s | 114 s |
| Mutants, all / control | 28/30, 18/20, survivors 7, 29, 93 and 103 | the same draw and survivors |
| `bash .ci/run`, empty HOME | passed, 26.7 min beside the layout steps | passed, 33.2 min beside the layout steps and a sign-off run |

The figures of release 2.3 below hold for release 2.3.1.

## Release 2.3

Release 2.3 mends the core's ingress path under a fabric reset. At six lanes the expander takes a PRB in two
halves. While the ingress FIFO's read side is stopped by a flush, the expander now clears its half-PRB phase, so a
PRB of which it had taken the first half is lost with the FIFO's entries and the next PRB starts with its first
half, and the writer ends its section (specification, Resets). The reset sweep's first part starts with 24 fabric
resets, one in each `clk_fab` cycle around the end of a 20-PRB section, each followed by a section of another
symbol and checked in every bin (specification, Verification). The interface and the specification now state the
design's behaviour in eleven places where they were false of it or left a case open, with no RTL change for those.
The mend went into a new layout, so `rtl/` holds it and the figures below come from one `make signoff`. Release 2.2
stays buildable from commit `8f973b3`, and its ECO rehearsal (`make eco-rehearsal`, `eco/rehearsal`, r32) ran on
release 2.2's layout at that commit. The rehearsal's patch still applies to release 2.3's RTL, but the rehearsal
was not run on release 2.3's layout.

| Figure | Release 2.2, base (r30) | Release 2.2, fast (r30) | Release 2.3, base (r33) | Release 2.3, fast (r33) | Target of release 2.3 |
|---|---|---|---|---|---|
| Sign-off run | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 28 passed | SIGNOFF PASS at each grade |
| Release run | SIGNOFF PASS, 29 passed, release true (r31) | same | SIGNOFF PASS, 29 passed, release true (r34) | SIGNOFF PASS, 29 passed, release true (r34) | release bars met, nothing pending |
| Setup at SS, mode A / B / shift | +122.7 / +122.7 / +5,365 ps | +36.7 / +122.7 / +5,365 ps | +123.1 / +155.7 / +5,371 ps | +32.7 / +155.7 / +5,371 ps | >= 0, mode B at least +80 ps |
| Hold at FF / SS, every mode | +15.2 / +39.6 ps | same | +18.3 / +41.6 ps | same | >= 0 |
| clk_core skew / insertion at SS, modes A and B | 57.7-58.6 / 297.9 ps | same tree | 57.4-57.6 / 300.2 ps | same tree | 80 / 420 ps |
| Other domains, skew / insertion at SS | clk_dfe 27.6 / 183.4, clk_fab 19.6 / 112.8 ps | same tree | clk_dfe 27.0 / 195.1, clk_fab 22.4 / 118.4 ps | same tree | 80 / 350 ps |
| Clock tree slew at SS, clock pins / every pin | 42.4 / 52.7 ps | same tree | 41.2 / 52.8 ps | same tree | 60 ps at every pin |
| Power, sustained mode A / mode B traffic | 47.01 / 45.87 mW | 47.58 / 46.13 mW | 46.89 / 45.78 mW | 47.44 / 46.03 mW | at most 70 mW in mode A at the fast grade |
| Standard cell area, spares included | 8,651.8 um2 | 8,651.8 um2 | 8,612.6 um2 | 8,612.6 um2 | goals 8,670 (base) and 9,177 um2 (fast) |
| Placed standard cells, with / without spares | 52,316 / 51,359 | same | 52,134 / 51,177 | same | planned about 50,000 |
| Hold buffers | 4,469 | same | 3,972 | same | reported |
| Spare reach, worst cell to its nearest spare of a kind | 19.84 um | same | 19.84 um (inverter) | same | 20 um for every kind |
| SLVT share | 7.5% | 7.5% | 9.3% | 9.3% | at most 28% |
| IR drop VDD / VSS | 0.97 / 0.87% | 1.03 / 0.90% | 0.94 / 0.85% | 0.97 / 0.88% | 3% per rail |
| Mux switch, A to B and B to A under traffic, RTL and netlist | 452.0 ps | 407.0 ps | 452.0 ps | 407.0 ps | no phase under 452 / 406.9 ps |
| Coverage lines / branches; mutants all, control | 99.5 / 99.2%; 28/30, 18/20 | same | 99.5 / 99.2%; 28/30, 18/20 | same | at least 99.5 / 99.1%; 28/30, 18/20 |
| Reset sweep windows, own check | 48 of 48 | same | 48 of 48 | same | every window covered |
| DRC, LVS, antennas, uplink stages, LEF abstract, pin order, die | 0, clean, none in the kit, 2, equal to release 1.1's, unchanged | same layout | 0, clean, none in the kit, 2, equal to release 1.1's, unchanged | same layout | unchanged |

The figures come from one whole `make signoff` with its default steps, mode B power included, in a clean checkout of
commit `92245c7` with an empty build folder (r33, `runs/r33_release_2_3.rst`), in 165.7 minutes, part of it beside
`bash .ci/run` and the mode B power runs beside the base grade's release run. Its final DEF is byte for byte the one
that a working build made from the same RTL before it. The release bars, the two sign-off commands of `make release`
run in the same checkout and build once `make signoff`'s fast grade run had ended (r34), ended **SIGNOFF PASS** at
both grades (29 passed each, the recorded figures 19 of 19, goals 5 of 5, release true, nothing pending), so release
2.3 is released at both grades. The base grade's release run took 50.0 minutes and the fast grade's 47.7. `bash
.ci/run` with an empty HOME passed on `92245c7` in 26.7 minutes, beside the layout steps and the base grade's
sign-off run of r33. The commits after `92245c7` up to `d2a763d` change documents and records only.

The new layout moved the fast grade's worst mode A path from the merger to the start offset quotient, which lost
about 20 ps in the flow's timing (+45.7 to +25.7 ps) for no change of its logic. Worst setup paths of release 2.3
at SS in the fast grade's mode A (`make path-classes`, r33, the flow's timing of the final layout, which reads a
few ps below sign-off's +32.7 ps):

| Unit and path | Worst slack | Endpoints of the 1,000 worst | Logic depth | Cells / wire / setup and uncertainty |
|---|---|---|---|---|
| Start offset quotient (expander entry to the writer) | +25.7 ps | 8 | 24.8 | 89 / 0 / 8% |
| Close order queue (scheduler) | +25.8 ps | 21 | 16.9 | 91 / 0 / 8% |
| Merger gain stages | +30.3 ps | 360 | 17.5 | 88 / 1 / 9% |
| Event counters (32-bit increment) | +51.9 ps | 65 | 20.6 | 90 / 1 / 8% |
| Expander lanes | +83.8 ps | 180 | 10.2 | 89 / 1 / 9% |

## Release 2.2

Release 2.2 puts spare cells into the layout and adds a metal-only ECO stage, so that a fix found after tape-out
can go into all eight instances in metal and vias only, on the shared base-layer masks. The RTL, the testbench and
its cases are release 2.1's. Release 2.1 stays buildable from commit `ca0be70`.

The flow stage `spares` runs after global placement. It covers the placement rows with 87 islands, so that every
standard cell lies within 20 um of a spare of each kind, and each island holds one LVT INVx2, BUFx4f, NAND2x1,
NOR2x1, AOI21x1, OAI21x1, XNOR2x1 and AO22x1 (the kit has no 2-input mux), two SDFHx1 and a TIELOx1: 957 cells
(1.8% of the 52,316 placed standard cells) and 144.6 um2. The reach comes from the wire delay that a fast grade
mode A path can take (specification, Spare cells and metal-only ECOs). Gate inputs are tied low and outputs open.
The spare flops are given to `clk_fab`, `clk_core` and `clk_dfe` in turn until each domain's scan flops are
covered, hang on their domain's tree and sit on its scan chains, never at a chain end. `make spare-reach` holds
the placed layout to the reach in CI, and the layout checks hold the final one, with a planted fault (one island
removed). The picture above marks the islands in magenta. A review of the plan (W1 to W10 in
`doc/design_review.rst`) made the spares LVT, separated the wire's and the gate's share of a fix, gave the flops
to domains by coverage and kept them off chain ends. The review read a trial layout that had already been run.
Four more layouts followed (`runs/r29_spare_layouts.rst`).

The ECO stage takes a change as a patch in `eco/` that make applies to a copy of the RTL and bench. The copy is
synthesised with the release's script and operator choices. `flow/eco_patch.py` finds the changed and new registers
by simulating the routed and the patched netlists on shared random patterns, reuses every routed net that computes
the same function, and maps the rest onto the spare kinds. `flow/eco_spares.tcl` places each patch cell on the
nearest free spare of its kind and domain on the released database, cuts the tie connections, routes the changed
nets in metal and proves that no cell was added, moved, removed or resized. `make eco-rehearsal` rebuilds the
rehearsal, two new STATUS bits (Late PRB flags in STATUS, `eco/rehearsal/note.rst`), on release 2.2's database and
signs it off at both grades. It is not released.

The rehearsal (r32, `runs/r32_eco_rehearsal.rst`) maps STATUS[5] NR_LATE and STATUS[6] LTE_LATE onto 10 spare flops
(6 on `clk_core` in the grid writer's area, 4 on `clk_fab` near the register block) and 23 spare gates in 13
islands, and puts one spare buffer on the longest net of the worst fast grade mode A path (through its driver from
+31.2 to +55.3 ps in the stage's timing). It reroutes 80 nets in metal (sign-off's count) with no router marker.
The stage takes 15 s and the rebuild from the patch 2.2 minutes. The base grade's ECO configuration passed 29 checks,
`frozen` among them (base layers, pins, pin order and outline unchanged; no cell added, removed, resized or moved),
with `equiv` and `rtl` proving the change, and failed only `record`, because that run was made without `--record`
and `runs/signoff.csv` had no row for it; `make eco-rehearsal` now records. The fast grade's ECO configuration, run with `--record`, ended **SIGNOFF PASS** (29 passed, `frozen` 4 of 4 with no cell changed, setup +36.7 ps in mode A at SS, hold +15.3 ps) in 44.2 minutes, and its figures are in `runs/signoff.csv`. The stage could not
repair the new nets (that would add or resize cells), and 31 of the 34 used spares have a pin beyond the 20 um
reach.

| Figure | Release 2.1, base (r27) | Release 2.1, fast (r27) | Release 2.2, base (r30) | Release 2.2, fast (r30) | Target of release 2.2 |
|---|---|---|---|---|---|
| Sign-off run | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 28 passed | SIGNOFF PASS at each grade |
| Release run | SIGNOFF PASS, 29 passed, release true | same | SIGNOFF PASS, 29 passed, release true (r31) | SIGNOFF PASS, 29 passed, release true (r31) | release bars met, nothing pending |
| Setup at SS, mode A / B / shift | +138.9 / +174.9 / +5,334 ps | +48.5 / +174.9 / +5,334 ps | +122.7 / +122.7 / +5,365 ps | +36.7 / +122.7 / +5,365 ps | >= 0, mode B at least +80 ps |
| Hold at FF / SS, every mode | +15.2 / +42.6 ps | same | +15.2 / +39.6 ps | same | >= 0 |
| clk_core skew / insertion at SS, modes A and B | 41.9-42.2 / 279.6 ps | same tree | 57.7-58.6 / 297.9 ps | same tree | 80 / 420 ps |
| Other domains, skew / insertion at SS | clk_dfe 25.8 / 166.2, clk_fab 19.7 / 117.1 ps | same tree | clk_dfe 27.6 / 183.4, clk_fab 19.6 / 112.8 ps | same tree | 80 / 350 ps |
| Clock tree slew at SS, clock pins / every pin | 42.4 / 56.1 ps | same tree | 42.4 / 52.7 ps | same tree | 60 ps at every pin |
| Power, sustained mode A / mode B traffic | 46.29 / 45.19 mW | 46.84 / 45.44 mW | 47.01 / 45.87 mW | 47.58 / 46.13 mW | at most 70 mW in mode A at the fast grade |
| Standard cell area, spares included | 8,405.6 um2 | 8,405.6 um2 | 8,651.8 um2 | 8,651.8 um2 | goals 8,670 (base) and 9,177 um2 (fast) |
| Placed standard cells, with / without spares | 50,325 | 50,325 | 52,316 / 51,359 | same | planned about 50,000 |
| Spares | none | none | 87 islands, 957 cells, 144.6 um2 | same | about 1 to 2% of the placed cells |
| Spare reach, worst cell to its nearest spare of a kind | n/a | n/a | 19.84 um (inverter) | same | 20 um for every kind |
| SLVT share | 8.9% | 8.9% | 7.5% | 7.5% | at most 28% |
| IR drop VDD / VSS | 0.86 / 0.83% | 0.87 / 0.83% | 0.97 / 0.87% | 1.03 / 0.90% | 3% per rail |
| Mux switch, A to B and B to A under traffic, RTL and netlist | 452.0 ps | 407.0 ps | 452.0 ps | 407.0 ps | no phase under 452 / 406.9 ps |
| Coverage lines / branches; mutants all, control | 99.5 / 99.2%; 28/30, 18/20 | same | 99.5 / 99.2%; 28/30, 18/20 | same | at least 99.5 / 99.1%; 28/30, 18/20 |
| Control outputs known after reset, from all unknowns | 15 of 15 | same | 15 of 15, RTL and netlist | same netlist | 15 of 15 |
| Scan chains | 40, at most 338 flops, 12,979 flops | same | 40, at most 341 flops, 12,979 flops and 174 spare flops | same | every register on a chain |
| DRC, LVS, antennas, uplink stages, LEF abstract, pin order, die | 0, clean, none in the kit, 2, equal to release 1.1's, unchanged | same layout | 0, clean, none in the kit, 2, equal to release 1.1's, unchanged | same layout | unchanged |

The figures come from one whole `make signoff` with its default steps, mode B power included, in a clean checkout
of commit `e2bb8ec` with an empty build folder (r30, `runs/r30_release_2_2.rst`): synthesis, the layout with the
spares, the layout checks with the spare reach, the own checks at both grades with their planted faults, the
hand-off views of both grades with their read-back, the picture, the sign-off runs of both grades and their mode B
power runs, in 110.7 minutes, part of it beside other runs (r30). The release bars, `make release` on the same layout in the same checkout (r31), ended **SIGNOFF PASS** at both grades (29 passed each, the recorded figures 19 of 19, release true, nothing pending), so release 2.2 is released at both grades. The release runs took 69.1 minutes. `bash .ci/run` with an empty HOME passed on `ef7057a` in 22.4 minutes, beside the release runs and an ECO sign-off run.

The spares cost timing and area beyond their own 144.6 um2. The spare flops spread each tree over the die, and
`clk_core`'s skew rose from 42 to 59 ps, which took 1,000 more hold buffers (4,469, mostly at the macro pins and the
core's registers). The fast grade's mode A setup fell from +48.5 to +36.7 ps and mode B's from +174.9 to +122.7 ps,
whose worst path is now a `clk_dfe` path from the prefetch FIFO's read pointer to the output controller. The cell
area is 18.2 um2 under the base grade's goal.

Worst setup paths of release 2.2 at SS in the fast grade's mode A (`make path-classes`, r30, the flow's timing of the
final layout, which reads a few ps below sign-off's):

| Unit and path | Worst slack | Endpoints of the 1,000 worst | Logic depth | Cells / wire / setup and uncertainty |
|---|---|---|---|---|
| Merger gain stages | +31.2 ps | 392 | 18.6 | 88 / 1 / 9% |
| Close order queue (scheduler) | +41.8 ps | 19 | 16.3 | 91 / 0 / 8% |
| Start offset quotient (expander entry to the writer) | +45.7 ps | 10 | 16.5 | 88 / 0 / 8% |
| Event counters (32-bit increment) | +51.7 ps | 53 | 21.2 | 90 / 0 / 8% |
| Bank channels | +59.3 ps | 150 | 5.2 | 83 / 5 / 9% |

## Release 2.1

Release 2.1 signs off the fast grade and fixes the held-data crossings under a one-domain reset. Release 2.0 stays
buildable from commit `6560ff5`.

A fabric reset one `clk_fab` cycle after a configuration request rose could replace the 33 held bits that the core
was about to take. Assertions in every crossing that carries held data (both configuration crossings, the timer
event crossing, the counter snapshots and the two FIFOs) failed in six of the twelve bench runs on release 2.0's
RTL: under a fabric reset, under a core or DFE reset that forced the destination's acknowledge, under a DFE reset
that wrote an empty event kind with an event in flight, and under a chip reset that reloaded the counters'
snapshot while the fabric copied it (`runs/r23_crossing_fault.rst`). Now a source reset alone holds the request and
the held register, the joint reset of two domains clears the request while the destination is in reset, a
destination takes nothing during its own reset and for 16 cycles after it, and the counters take no snapshot for
16 cycles after a chip reset. The specification's Resets section gives what each crossing does when either side is
reset (Held-data crossings). Five versions of the fix were run (r23). The first and fourth repeated the last
timer event when a DFE reset starts as the core reset ends, which a review found, the second dropped the DFE
reset's own event and the third tripped the counter copy assertion.

The testbench and its cases changed for this release (`runs/r25_testbench_2_1.rst`, against `6560ff5`). `masked`
fills the ingress FIFO in a mode B frame at any `clk_a` period, `mux_switch` makes both switches under traffic and
accepts a fabric reset's outcome at the switch point only within the window that the interface gives, and the reset
sweep's configuration request window comes from the stated path and the clock periods. Three review findings (V1 to
V3 in `doc/design_review.rst`) added a reset sweep case with DFE resets around the core release, the outcome window
of the mux switch and the switch point in the specification. The whole testbench, as released, passes its twelve
runs at 0.859 ns, between the grades (r27's build, each run started by hand with that period). The grid macros' clock gates are fed through a buffer of their own, and every pin of the clock tree is now
within 60 ps at SS (`runs/r24_macro_gate_slew.rst`).

| Figure | Release 2.0, base (r21) | Release 2.0, fast (r21) | Release 2.1, base (r27) | Release 2.1, fast (r27) | Target of release 2.1 |
|---|---|---|---|---|---|
| Sign-off run | SIGNOFF PASS, 28 passed | SIGNOFF OPEN, 24 passed | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 28 passed | SIGNOFF PASS at each grade |
| Release run | SIGNOFF PASS, release true (r22) | SIGNOFF FAIL on pending rows (r22) | SIGNOFF PASS, 29 passed, release true | SIGNOFF PASS, 29 passed, release true | release bars met, nothing pending |
| Setup at SS, mode A / B / shift | +127.1 / +136.0 / +5,405 ps | +36.7 / +136.0 / +5,405 ps | +138.9 / +174.9 / +5,334 ps | +48.5 / +174.9 / +5,334 ps | >= 0, mode B at least +80 ps |
| Hold at FF / SS, every mode | +15.0 / +43.3 ps | +15.0 / +43.3 ps | +15.2 / +42.6 ps | +15.2 / +42.6 ps | >= 0 |
| clk_core skew / insertion at SS, modes A and B | 47.3-47.6 / 260.1-263.3 ps | same tree | 41.9-42.2 / 272.3-279.6 ps | same tree | 80 / 420 ps |
| Clock tree slew at SS, worst (own check, every corner and mode) | clock pins 47.9 ps, macro gate inputs 93.7 ps | same tree | clock pins 42.4 ps, every pin 56.1 ps | same tree | 60 ps at every pin |
| Power, sustained mode A / mode B traffic | 45.93 / 44.92 mW | 46.42 / 45.14 mW | 46.29 / 45.19 mW | 46.84 / 45.44 mW | at most 70 mW in mode A at the fast grade |
| Standard cell area | 8,372.2 um2 | 8,372.2 um2 | 8,405.6 um2 | 8,405.6 um2 | goals 8,670 (base) and 9,177 um2 (fast) |
| Placed standard cells | 50,501 | 50,501 | 50,325 | 50,325 | planned about 50,000 |
| SLVT share | 7.8% | 7.8% | 8.9% | 8.9% | at most 28% |
| IR drop VDD / VSS | 0.91 / 0.76% | 0.94 / 0.77% | 0.86 / 0.83% | 0.87 / 0.83% | 3% per rail |
| Mux switch, A to B and B to A under traffic, RTL and netlist | 452.0 ps | 407.0 ps | 452.0 ps | 407.0 ps | no phase under 452 / 406.9 ps |
| Coverage lines / branches; mutants all, control | 99.5 / 99.1%; 28/30, 18/20 | not judged (pending) | 99.5 / 99.2%; 28/30, 18/20 | 99.5 / 99.2%; 28/30, 18/20 | at least 99.5 / 99.1%; 28/30, 18/20 |
| Control outputs known after reset, from all unknowns | 15 of 15, RTL and netlist | same | 15 of 15, RTL and netlist | same netlist | 15 of 15 |
| Scan chains | 40 of at most 338 flops, 12,957 flops | same | 40 of at most 338 flops, 12,979 flops, all but the reset synchronisers and the mux | same | every register on a chain |
| DRC, LVS, uplink stages, LEF abstract, pin order | 0, clean, 2, equal to release 1.1's | same layout | 0, clean, 2, equal to release 1.1's | same layout | unchanged |

The figures come from one whole `make signoff` in a clean checkout of commit `5fb0713` with an empty build folder
(r27, `runs/r27_release_2_1.rst`): synthesis, the layout, the layout checks, the own checks at both grades with
their planted faults, the hand-off views of both grades with their read-back, the picture, and the sign-off runs of
both grades, in 70.1 minutes. The mode B power runs of both grades (`make power-mode-b`) ran beside the second
sign-off run in the same checkout and build, in 22.3 minutes. The release bars, `make release` on the same layout in the same checkout (r28), ended **SIGNOFF PASS** at both grades (29 passed each, the recorded figures 19 of 19, goals 5 of 5, release true, nothing pending), so release 2.1 is released at both grades. The release runs took 65.2 minutes. `bash .ci/run` with an empty HOME passed
on `5fb0713` in 17.1 minutes. A first clean run at `2a282aa` (r26) stopped at the layout checks: one `clk_core` net
reached 64.0 ps of slew on the final layout, and the tree's sizing was corrected (r24).

Worst setup paths of release 2.1 at SS in the fast grade's mode A (`make path-classes`, r27, the flow's timing of the
final layout, which reads 7 ps below sign-off's):

| Unit and path | Worst slack | Endpoints of the 1,000 worst | Logic depth | Cells / wire / setup and uncertainty |
|---|---|---|---|---|
| Start offset quotient (expander entry to the writer's `setup_quotient`) | +41.7 ps | 8 | 18.1 | 90 / 1 / 8% |
| Event counters (32-bit increment) | +42.2 ps | 42 | 22.1 | 90 / 0 / 8% |
| Merger gain stages | +44.0 ps | 389 | 18.3 | 88 / 1 / 9% |
| Close order queue (scheduler) | +56.7 ps | 18 | 16.9 | 89 / 1 / 8% |
| Bank channels from the expander | +81.8 ps | 21 | 4.0 | 81 / 4 / 10% |

Depth is the mean count of cells after the launching register, and the shares are of the time each path uses, with
the clock skew making up the rest.

## Release 2.0

Release 2.0 adds a fast speed grade, a drop-in for all eight instances with `clk_a`, and so `clk_core` in mode A,
at 1228.8 MHz (813.8 ps). Every other clock, budget, corner and limit is the base grade's, and so are the function,
the outline, the pins and their order, and the supply straps. One layout and one GDS serve both grades. It is
signed off against the base grade's limits (`signoff/dlur.toml`) and against the fast grade's
(`signoff/dlur_fast.toml`), each with its own constraints (`constraints/dlur_fast_*.sdc` set `clk_a`'s period and
read the base grade's file of the same mode) and its own hand-off timing views.

Release 1.3's joint reset of the flush handshakes is now part of the sources: its RTL is in `rtl/`, its testbench in
`tb/`, and the ECO stage and its configuration have left the repository's head. The twelve flops that it adds are
scan flops on the chains like every other register. Release 1.3 stays buildable from commit `3929a2f`.

Release 1.3's routed layout timed at 813.8 ps missed mode A by 40.3 ps on 180 endpoints, from logic depth in the
merger's gain stages, the event counters, the start offset quotient and the close order queue, while the grid read
kept +95.1 ps (`runs/r19_fast_causes.rst`). The plan (specification, Fast grade, reviewed as findings F1 to F9 in
`doc/design_review.rst`) needs no RTL change: synthesis keeps the base grade's constraints and the layout's repairs
close the fast grade's mode A and scan shift at SS and FF. Two flow changes came out of the four layouts of
`runs/r20_fast_layout.rst`. Each macro's clock gate now hangs only above a leaf whose input arrives near the
median, since one gate above a leaf that the tree builder had hung under its root buffer broke the 80 ps skew. The
timing-driven global placement's own repair buffers, which r19 found to be most of the block's 4,500 "repair
buffers", are taken out before the placement repair. The setup repair "trees" on the expander's `phase` and the
ingress FIFO's head bits that earlier records reported were cones of logic that the repair rebuilt and that the
project's cell account counted as buffers many times over; the account is corrected (r19).

| Figure | Release 1.3 (r17) | Release 2.0, base grade (r21) | Release 2.0, fast grade (r21) | Target of release 2.0 |
|---|---|---|---|---|
| Sign-off run | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 28 passed | SIGNOFF OPEN, 24 passed, open: bench, coverage, mutants, gatesim (pending rows) | SIGNOFF PASS at each grade |
| Setup at SS, mode A / B / shift | +57.0 / +112.7 / +5,382 ps | +127.1 / +136.0 / +5,405 ps | +36.7 / +136.0 / +5,405 ps | >= 0, mode B at least +80 ps |
| Hold at FF / SS, every mode | +17.7 / +45.3 ps | +15.0 / +43.3 ps | +15.0 / +43.3 ps | >= 0 |
| clk_core skew / insertion at SS, mode A and B | 57.8-57.9 / 285.9-295.2 ps | 47.3-47.6 / 260.1-263.3 ps | 47.3-47.6 / 260.1-263.3 ps | 80 / 420 ps |
| Clock pin slew, worst of every mode and corner (own check) | not measured | 47.9 ps (SS) | 47.9 ps (SS) | 60 ps at registers' and macros' clock pins |
| Power, sustained mode A / mode B traffic | 45.77 / 44.80 mW | 45.93 / 44.92 mW | 46.42 / 45.14 mW | at most 70 mW in mode A at the fast grade |
| Standard cell area | 8,343.4 um2 | 8,372.2 um2 | 8,372.2 um2 | at most 9,177 um2 (goal of the fast grade) |
| Placed standard cells | 50,070 | 50,501 | 50,501 | planned about 50,000 |
| SLVT share | 4.8% | 7.8% | 7.8% | at most 28% |
| IR drop VDD / VSS | 0.84 / 0.76% | 0.91 / 0.76% | 0.94 / 0.77% | 3% per rail |
| Mux switch, A to B and B to A under traffic | 452 ps, RTL and netlist | 452.0 ps, RTL and netlist | 407.0 ps, RTL and netlist | no phase under 452 / 406.9 ps |
| Coverage, mutants | 99.5 / 99.1%; 28/30, 18/20 | 99.5 / 99.1%; 28/30, 18/20 | not judged (pending) | at least release 1.3's |
| Control outputs known after reset, netlist from all unknowns | 15 of 15 | 15 of 15, no flop started known | 15 of 15 | 15 of 15 |
| Scan chains through every flop | 40 chains, twelve flops left out | 40 chains of at most 338 flops, every flop but the reset synchronisers and the mux | same | every register on a chain |
| DRC, LVS, uplink stages, LEF abstract, pin order | 0, clean, 2, equal to release 1.1's | 0, clean, 2, equal to release 1.1's | same layout | unchanged |

The figures come from one whole `make signoff` in a clean checkout of commit `512c79a` with an empty build folder
(r21, `runs/r21_release_2_0.rst`): synthesis, the layout, the layout checks, the own checks at both grades with
their planted faults, the hand-off views of both grades with their read-back, the picture, the sign-off runs of
both grades and the mode B power runs, in 96.8 minutes. Its final DEF equals the working build's layout D
of r20 byte for byte. The release bars, `make release` on the same layout at commit `623c023` (r22, `runs/r22_release_run_2_0.rst`),
ended **SIGNOFF PASS** at the base grade (29 passed, record 19 of 19 and goals 5 of 5, release true, nothing
pending for `dlur`) and **SIGNOFF FAIL** at the fast grade (25 passed; bench, gatesim, coverage and mutants failed
on the three pending bench runs), so release 2.0 is released at the base grade only. The clock check's slew measurement was added after r21 (commit `3410bc8`);
its figures above come from the new check's run on r21's layout within r22.

Worst setup paths of release 2.0 at SS in the fast grade's mode A (`make path-classes`, r21):

| Unit and path | Worst slack | Endpoints of the 1,000 worst | Logic depth | Cells / wire / setup and uncertainty |
|---|---|---|---|---|
| Merger gain stages (`align_data`, `gain` to `product`, `product` to `part_sum`) | +29.5 ps | 410 | 17.4 | 88 / 1 / 8% |
| Close order queue (`slot_symbol` to `order`) | +32.3 ps | 17 | 15.9 | 90 / 1 / 8% |
| Start offset quotient (expander entry to `setup_quotient`) | +44.6 ps | 11 | 19.5 | 90 / 1 / 9% |
| Bank channels into the grid macros | +53.1 ps | 317 | 6.5 | 84 / 2 / 12% |
| Event counters (32-bit increment) | +64.7 ps | 45 | 20.4 | 90 / 1 / 8% |

Depth is the mean count of cells after the launching register, and the shares are of the time each path uses, with
the clock skew making up the rest. At the base grade the same classes lead (+119.9 ps on the merger).

### Pending at the fast grade in release 2.0

In release 2.0 the fast grade's configuration ended SIGNOFF OPEN, so the fast grade was not signed off. Every check
of the layout passed at the fast grade. Three runs of the then locked testbench held expectations that were true
only at the base grade's `clk_a`, and their netlist runs, coverage and mutants stood in `tb/pending`:

- `masked` expected the ingress FIFO to fill, which at the fast grade's rates it did not.
- `mux_switch` expected one outcome of a fabric reset at frame 2's first close, which the configuration
  handshake's phase decided. It also failed at 0.85, 0.89, 0.90, 0.91 and 0.93 ns.
- The first reset sweep expected the request 21 to 22 `clk_dfe` cycles after the close, measured at 904.2 ps.

Release 2.1 changes all three runs (Release 2.1 above), and `tb/pending` is gone.

## Release 1.3

Release 1.3 is commit `3929a2f`. It fixed review finding C1 (the flush handshakes' state after a reset) as a
functional ECO on release 1.2's routed database: each side of a handshake sees the other domain's reset through a
two-flop synchroniser, and a joint reset leaves both sides idle with their pointers cleared (review findings E1 to
E5). Its patches, its scripted ECO stage and its configuration `signoff/dlur_eco1.toml` are in that commit, whose
`make signoff` rebuilds release 1.2 and then the ECO (r17, SIGNOFF PASS, 29 passed; release run r18, SIGNOFF PASS,
nothing pending). How the patch was found is in `runs/r16_eco.rst`, and its layout picture is
`doc/figures/layout_release_1_3.png`. The twelve new flops were not on the scan chains in release 1.3.

## Release 1.2

Release 1.2 removes most of release 1.1's hold buffers at their cause, in the flow, on the same netlist,
placement, outline and pins. Release 1.1's chains were stitched by location before the tree builder copied the
clock gates, so most scan hops joined flops on different gate copies, and each macro's gate hung on another
branch of the tree than the registers that launch into it (`runs/r13_hold_causes.rst`). The tree stage now
stitches the chains again in the tree's order, feeds each macro's gate from above the leaf of its launching
registers, and hold repair may use the kit's hold buffers. The repairs also aim higher on `clk_dfe`'s setup, which
sets mode B's margin. The plan is in the specification (Clock structure and Scan) and its review in
`doc/design_review.rst` (H1 to H8). The port input registers of the uplink and the parser keep their hold
buffers, since clocking them earlier gained only 4 to 6 ps.

| Figure | Release 1.1 (r11) | Release 1.2 (r14) | Target of release 1.2 |
|---|---|---|---|
| Hold buffers | 11,042 | 3,061 | at most 4,028 |
| Standard cells, routed | 57,811 | 49,943 | at most 51,000 |
| Standard cell area | 9,035.9 um2 | 8,326.7 um2 | at most 8,670 um2 (goal) |
| Setup at SS, mode A / mode B | +45.4 / +95.1 ps | +57.0 / +153.1 ps | at least +30 / +80 ps |
| Hold at FF | +17.5 ps | +17.4 ps | >= 0 |
| Power, mode A / mode B | 45.76 / 44.79 mW | 45.74 / 44.78 mW | at most 70 mW (mode A) |

The figures come from one whole `make signoff` run from a clean checkout of commit `8e22f6b` (r14 in
`runs/runs.rst`), which ended **SIGNOFF PASS** (28 checks passed; frozen, antenna, rebuilt, levels, faults and
record had nothing to judge) with its five goals met, rewrote `runs/signoff.csv` and rebuilt and read back the
hand-off views. The hand-off LEF abstract has release 1.1's outline, pins and supply straps (`make handoff`
compares them), and the supply feed points came out unchanged. The cell counts are the project's own account
(`flow/cell_account.py`). Two earlier candidates are described in `runs/r14_area.rst`: the first failed the
netlist mux switch and uplink own checks on two faults of the new flow, which were fixed, and the second kept only
+63.6 ps in mode B. The setup and slew repair buffers did not fall (4,437 to 4,542).
The release bars, `make release`, ran on the same layout at commit `a7c5e13` (r15) and ended **SIGNOFF PASS** (29
checks passed, record and goals among them) with nothing pending: `tb/pending` is empty and there is no
`signoff/pending`. Mode B's power comes from the power check alone on the same layout
(`signoff run signoff/dlur_mode_b_power.toml --only power`).

Release 1.1 is commit `b671cf4`. A fresh checkout of it rebuilt the same final layout as r11, byte for byte, in
this release's session (synthesis and layout only).

## Release 1.1

Release 1.1 gates the clocks for power: each of the 14 macros and each register group that holds data between
transfers gets a clock gate with its enable from the existing valid or write logic (106 gates, the specification's
Clock gating section, reviewed as findings G1 to G6 in `doc/design_review.rst`). The gated registers lose their
hold multiplexers, so synthesis falls from 50,095 to 40,615 cells and the 52% floorplan rule gives a smaller die.
No port or function changed, and the testbench is the one of release 1.0. The sustained mode A workload draws
45.8 mW against 106.9 mW (est.), below the release's own target of 70 mW (a goal in `signoff/dlur.toml`), and mode
B draws 44.8 mW.

Its layout, hand-off views and figures come from one whole `make signoff` run from a clean checkout of commit
`c997081` (r11 in `runs/runs.rst`), which ended **SIGNOFF PASS** (28 checks passed; frozen, antenna, rebuilt,
levels, faults and record had nothing to judge), rewrote `runs/signoff.csv` and rebuilt and read back the
hand-off views. The release bars, `make release`, ran on the same layout at commit `6ce7f3c` (r12) and ended
**SIGNOFF PASS** (29 checks passed, record and goals among them) with nothing pending. Mode B's power
comes from the power check alone on the same layout (`signoff run signoff/dlur_mode_b_power.toml --only power`).
The commits after `c997081` add the mutant equivalence job's gate models, the recorded figures, the picture and
documents, and change neither the RTL, the testbench, the constraints nor the flow.

The reset sweep's windows were not placed again: its calibration harness, run on the gated RTL, saw every
handshake and pointer event at the same time as before.

## Release 1.0

Release 1.0 is commit `e472d10`. Its layout, hand-off views and figures come from one whole `make signoff` run from a
clean checkout of commit `c0312aa` (r09 in `runs/runs.rst`), which ended **SIGNOFF PASS** (28 checks passed; frozen,
antenna, rebuilt, levels, faults and record had nothing to judge) and rewrote `runs/signoff.csv`. The release bars,
`make release` (`signoff run --release`), ran on the same layout at commit `a0af503` (r10) and ended **SIGNOFF
PASS** (29 checks passed, the record check among them), with nothing pending: `tb/pending` is empty and there is no
`signoff/pending`. The commits after `c0312aa` add the timer wrap own check, the mutant equivalence job, the run
records and documents, and change neither the RTL, the sign-off testbench, the constraints nor the flow. Release
1.0 is rebuilt by `make signoff` in a checkout of `e472d10`. Such a checkout rebuilt the same final layout, cell
for cell, as r09 in this release's session (synthesis and layout only).

The hand-off (`make handoff`, into `build/handoff/`) holds the GDS, the netlist, the LEF abstract, SPEF at SS, TT
and FF, a Liberty timing view and a stand-alone constraint file for each of mode A, mode B and scan shift at each
of the three corners, the pin order of the north and south edges and the scan chain list. Each view is read back
in a fresh session, and each constraint file times the final layout within 1 ps of the flow's constraints (here
exactly). `doc/integration.rst` gives what the chip needs to use them.

## Targets and measured results

Figures of release 2.3.1 come from r35 (commit `231c298`): the sign-off runs of each grade, their mode B power
runs and the own checks and layout checks of the same `make signoff` call. They equal r33's (release 2.3, commit
`92245c7`), since the netlist and the layout are the same. Figures of earlier releases are
in their sections above and in `runs/`. Timing, power and IR drop that involve the SRAMs rest on their typical-only
views and are estimates.

| Target | Limit | Base grade (1105.92 MHz) | Fast grade (1228.8 MHz) | Source | Status |
|---|---|---|---|---|---|
| Setup, mode A, SS 0.63 V 100 C | >= 0 at 0.9042 / 0.8138 ns, 30 ps uncertainty | +123.1 ps | +32.7 ps | sign-off slack | met |
| Setup, mode B, SS | >= 0 at 1.3563 ns, 40 ps; at least +80 ps | +155.7 ps | +155.7 ps | sign-off slack | met |
| Setup, scan shift, SS | >= 0 at 10 ns | +5,371 ps | +5,371 ps | sign-off slack | met |
| Hold, SS and FF, every mode | >= 0 with 8 ps | +18.3 ps (FF), +41.6 ps (SS) | +18.3 ps (FF), +41.6 ps (SS) | sign-off slack | met |
| Port budgets (west 900 ps, south 460 ps, uplink 510/410 ps) | as the specification | port register skew at most 8.0 ps | same | sign-off sdc, constrained, clocks | met |
| Uplink, exactly two clk_dfe cycles | 2 stages | 513 of 513 bits | same netlist | own check | met |
| First output beat after the grant | <= 4 clk_dfe cycles | 2 cycles | 2 cycles | bench goal | met |
| Ingress at line rate | >= 990 per 1,000 | 1,000 | 1,000 | bench goal (workload) | met |
| Skew per domain, clk_core in both modes on one tree | <= 80 ps | clk_core 57.4 to 57.6, clk_dfe 27.0, clk_fab 22.4 ps | same tree | own clock check, SS | met |
| Insertion delay | <= 350 ps, 420 ps for clk_core | clk_core 300.2, clk_dfe 195.1, clk_fab 118.4 ps | same tree | own clock check, SS | met |
| Clock tree slew, each corner and mode | 60 ps at every pin of the tree | clock pins 41.2 ps, every pin 52.8 ps at SS | same tree | own clock check | met |
| Mux switch A to B and B to A under traffic | no clk_core phase under 452 / 406.9 ps, no RE lost or repeated | 452.0 ps, RTL and netlist | 407.0 ps, RTL and netlist | own check, bench | met |
| Control outputs known after reset (four states) | none unknown | 15 of 15 on RTL and netlist, no flop started known | same netlist | own checks | met |
| Resets in every cycle of a transfer between clocks, held bits unchanged until taken | no transfer lost, repeated or torn, no port open in reset | reset sweep (24 starts against the two halves of a PRB among them) and crossing assertions pass, 48 of 48 windows | same | bench, own window check | met |
| SLVT share | <= 28% of cells | 9.3% | same netlist | own check | met |
| Outline and starting utilization | 3:2 at 52%, die at most 45,352 um2 | 254.34 x 169.56 um (43,126 um2), 52.4%; outline, pins and straps equal to release 1.1's | same layout | floorplan, own check, hand-off comparison, sign-off goals | met |
| Signal routing layers | M1 to M7 | M2 to M7 | same layout | sign-off routing | met |
| Static IR drop per rail | <= 3% | VDD 0.94%, VSS 0.85% | VDD 0.97%, VSS 0.88% | sign-off ir (estimate) | met |
| DRC, LVS | no error beyond a stock block's | 0, clean | same layout | sign-off drc, lvs | met |
| Placed cells | planned about 50,000 | 52,134 with the spares, 51,177 without (40,885 at synthesis) | same layout | sign-off placement, cell account | reported |
| Coverage, mutants | at least 99.5% / 99.1%; 28/30, 18/20 | 99.5 / 99.2%; 28/30, 18/20 | 99.5 / 99.2%; 28/30, 18/20 | sign-off coverage, mutants | met |
| Power, sustained mode A workload | at most 70 mW at the fast grade | 46.89 mW | 47.44 mW | sign-off power (estimate) | met |
| Power, mode B traffic | reported | 45.78 mW | 46.03 mW | sign-off power, mode B run of its own | reported |
| Standard cell area | at most 8,670 um2 (base goal), 9,177 um2 (fast goal) | 8,612.6 um2, spares included | 8,612.6 um2 | sign-off goals | met |
| Spare cells | about 1 to 2% of the placed cells, every cell within 20 um of each kind | 957 cells in 87 islands (1.8%), 144.6 um2, worst 19.84 um | same layout | cell account, own reach check | met |
| Metal-only ECO rehearsal | SIGNOFF PASS with frozen at each grade | release 2.2 (r32, `8f973b3`): SIGNOFF FAIL on record only (29 passed, frozen passed; run without --record) | release 2.2 (r32): SIGNOFF PASS, 29 passed | sign-off runs of the ECO configurations | release 2.2 only; not run on release 2.3's layout |

## Open points

- The halves test of the reset sweep bounds the placed PRBs of the first section from above only. A variant of
  the mend that also drops the PRB waiting in the expander's output register at the flush, which had left the FIFO,
  passes it (review finding X2). A floor needs a bound on the ingress path's latency at the flush, which the
  interface does not give. The test's starts find the expander between the halves at four of 24 starts at the base
  grade's periods, and another set of periods could find it at none; no port shows whether a start hit.
- The writer's new end of a section under a flush changes nothing at the ports, since the first entry after a
  flush is always a descriptor, and no test can see it (X3). It stays because the interface states that the
  writer ends the section.
- The interface's request delay of the first merge after a mode switch (four rows of D) rests on the RTL's cycle
  count and a review probe that measured 49 (A to B) and 43 (B to A) at the base grade. No bench run checks it.
- The grid writer's comment on the flush clause says the section ends once the entries taken before the flush are
  placed. With the writer held past the flush, it ends at the next descriptor instead, as the specification gives.
  The comment was not changed in release 2.3 or 2.3.1.
- The ECO rehearsal ran on release 2.2's layout at commit `8f973b3` (r32) and was not run on release 2.3's. There
  the base grade's ECO configuration ended SIGNOFF FAIL on `record` alone (29 passed, `frozen`, `equiv` and `rtl`
  among them): it ran without `--record`, so `runs/signoff.csv` has no row for `dlur_eco`. `make eco-rehearsal`
  now passes `--record`, and the fast grade's run made so passed, but the base grade's run was not repeated.
- The plan's review read a trial layout of the plan's first version, which had been run to size the islands, so
  the review came after that trial and before the release's layouts (r29).
- The base grade's cell area, 8,612.6 um2, is 57.4 um2 under its goal of 8,670 um2. The spares take 144.6 um2, and
  the spare flops widen the trees: `clk_core`'s skew is 57.4 ps against 42 ps in release 2.1. The fast grade's
  mode A setup is +32.7 ps, against +48.5 ps in release 2.1.
- A fix that adds a level of logic on the fast grade's tightest path classes (merger gain, close order queue,
  start offset quotient, event counters, bank channels) does not fit their slack in metal (specification, Reach and
  places). A fix with many gates of one kind reaches past the nearest islands: in the rehearsal 31 of 34 used
  spares have a pin beyond the 20 um reach, the farthest 59 um. The stage gives new nets no repair.
- `clk_dfe` takes its spare flops last, and its farthest scan flops (the uplink's first stage) lie 53.4 um from a
  `clk_dfe` spare flop in release 2.3 (31.5 um in release 2.2). The reach check reports the figure per domain and holds only the reach of each kind. The
  clock mux's 33 flops on `clk_a` and `clk_b` have no spare flop.
- The ECO's changed logic is found by random simulation, not by a formal cut. The sign-off equivalence of the ECO
  configurations proves the result, and a wrong match would fail there.
- The directed run of the rehearsal is an extra bench, since a design description takes twelve runs at most, so
  the sign-off `bench` and `gatesim` checks do not run it; coverage and mutants do, and it was run by itself on the
  patched copy at both grades and on the unpatched RTL, where it fails as it should.
- tool: the ECO configurations' `[frozen]` start is the release's final DEF, because the sign-off command's reader
  refuses the layout tool's database (schema 0.139 against 0.129). `[frozen] layers` cannot keep M1, since every
  new connection to a spare lands a V1 via on an M1 pin. The reader was tried again in releases 2.3 and 2.3.1,
  with a `[frozen]` start on the final database, and still refuses it (schema 0.139 > 0.129).
- `bash .ci/run` took 33.2 minutes on `231c298`, beside the layout steps and the base grade's sign-off run of
  `make signoff`, against the 20 minutes that CI aims at (26.7 minutes on `92245c7`, also beside such a run).
  Release 2.1's CI took 17.1 minutes alone. It was not timed alone in releases 2.3 or 2.3.1.
- Three mutant survivors of the sign-off draw were neither killed nor proved equivalent at the ports (one attempt
  each, `runs/r25_testbench_2_1.rst`). The timer's frame wrap (7) acts only after LTE symbol 139 of a 10 ms frame,
  which takes at least 110 s of one bench run against the 40 s that all runs should take; `make
  own-check-timer-wrap` catches it on the timer alone. The parser's stop term of `push_valid` (93) shows only under
  a core reset of one or two `clk_fab` cycles, far below the 64 ns minimum; a proof at the parser and FIFO boundary
  with the resets held to 8 `clk_fab` cycles stayed undecided after 35 minutes (abc pdr to frame 42), and `make
  own-check-parser-stop` catches it at that boundary. Channel 8's `sweep_active` condition stuck at 1 (103) moves
  only the start of an LTE merge by some tens of ns, which no check that the specification supports sees; that it
  never changes data rests on reading the RTL and two runs with the mutant, not on a proof. The merger's idle term
  (29) stays proved equivalent by `make mutant-equiv`. The draw still reaches 28/30 and 18/20 at both grades.
- The crossing assertions run in the RTL's bench runs only: the netlists have none of their signals. They look back
  one destination cycle. The FIFO pointer checks miss a clear from a pointer that lies within one entry more than
  the other clock's edges in the sampled interval of zero: one to four entries while both clocks run, and up to
  eight on the sample after a mux stop (review finding Y1).
- In the four-state simulator the counters that arm the FIFO pointer assertions start unknown in a bench run and
  stay so, and the assertions check nothing there. A copy of the RTL whose ingress `write_pointer_settled` fails
  whenever it is armed passed `make own-check-mux-rtl`. The sign-off bench checks them, since its simulator starts
  every register at a known or random value.
- The `mux_switch` run's streaming switches trip the former pointer check only at the base grade, and only in frame
  5's A to B switch, whose close lead was picked for that phase of `clk_fab` against the stop. A B to A switch
  stops `clk_core` for 2.6 to 3.2 ns and cannot take the four writes that trip it, and at the fast grade no close
  lead tried gave a stop long enough. No port shows whether a later change of clocks or latencies keeps the phase.
- No bench run drains the prefetch FIFO while `clk_core` is stopped, since after a cut it is empty at the switch.
  The prefetch side of release 2.3.1's check fix rests on a scratch probe of the FIFO and the review.
- The `mux_switch` run has no upper bound on CNT_INGRESS_FULL, because out of mode B the streaming frames fill the
  ingress FIFO after the request. Its first four frames are therefore no longer held to a FIFO that never fills.
- In the reset sweep's counter window in mode B (13), the chip reset returns `clk_core` to `clk_a` while the
  sweep steps the core resets by `clk_b`'s period, so not every `clk_core` cycle of that transfer gets a core reset
  start. The counter windows' spread of two `clk_fab` edges was seen to hold at 0.8138, 0.859 and 0.9042 ns only.
- The `mux_switch` run's fabric reset ends after the latest switch point at every period tried, so only the
  "mode from before the reset" outcome is exercised; the other two branches of its check never run there.
- The twelve bench runs take 114 to 129 s together on this machine (82 to 111 s before the `mux_switch` run's
  streaming frames), against the 40 s that the sign-off command recommends for the netlist and mutant runs; the
  command notes it and passes.
- A timer event that crosses in the 16 `clk_core` cycles after a core reset is dropped or taken after them,
  depending on the request's level; the specification and interface say so, and no port shows which.
- Records r13 and r14, and the README text of releases 1.1 to 1.3, took the setup repair's rebuilt cones for buffer
  trees of 300 to 2,100 cells; those counts overstate them (r19).
- The SRAM macros have typical-only timing and power views, so every slack, power and IR-drop figure that
  involves them is an estimate. Sign-off adds the limits' macro power (36 mW in all) to the power that their
  Liberty views give, and that fixed part is most of the block's power.
- The block's IR drop counts from the bumps, so a chip budget of 3% per rail leaves the rest to the levels above,
  and a mirrored instance needs the bump pattern mirrored as well (`doc/integration.rst`).
- The uplink and parser input registers keep about 1,250 hold buffers, and the macro pins about 1,600.
- Global routing leaves 30 gcell edges in the 20% routing reserve, none short of real tracks.
- The outline and pins are checked by the project's comparison of the hand-off LEF abstract with release 1.1's
  listing, not by the sign-off command's frozen check, which would need release 1.1's layout as a start file.
- The flow's constraint files source the sign-off command's SDC helper; the hand-off constraint files do not.
- Release 1.0 to 1.2 figures and their open points are in their sections and run records; release 1.3's ECO
  checks, patches and layout stage are in commit `3929a2f`.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the checks run on every landing: model tests, the sign-off command's lock, design, bench, coverage and mutant checks, synthesis, placement with the floorplan check, equivalence of the placed netlist, and the early sign-off runs of both grades |
| `make synth` | synthesis into `build/synth/` |
| `make pnr-final` | floorplan, power grid, scan, placement, clock trees, routing, ECO, fill and GDS into `build/dlur/` |
| `make pnr-report` | timing of every stage in the six modes of both grades at SS and FF, the cell account and the path classes |
| `make own-checks` | the project's own checks: scan shift through every chain, outputs known after reset on RTL and netlist, mux switch on RTL and netlist at both grades, timer wrap, SLVT share, starting utilization, uplink stages, reset sweep windows, FIFO resets, the parser's header stop |
| `make own-checks-faults` | each own check once more on a planted fault, which it must reject |
| `make layout-checks` | clock skew, insertion, levels and slew per grade, mode and corner, the chains traced through the final layout, and the spare reach |
| `make handoff` | GDS, LEF, netlist, SPEF, Liberty and stand-alone constraints of each grade, mode and corner, pin order and scan chains into `build/handoff/`, each read back, and the LEF abstract compared with release 1.1's outline and pins |
| `make signoff` | all of the above and the whole sign-off runs of both grades and their mode B power runs, step by step with wall times |
| `make release` | the release bars of both grades on the layout that `make signoff` built |
| `make spare-reach`, `spare-reach-final` | every standard cell of the placed and the final layout within reach of a spare of each kind |
| `make eco-rehearsal` | the ECO in `eco/rehearsal` on the layout that `make signoff` built: patched copy, synthesis, patch in spare cells, metal-only layout, and the sign-off runs of both grades' ECO configurations |
| `make mutant-equiv` | the single-unit mutant equivalence job (`tools/README.rst`) |
| `make run-excerpts` | excerpts of the last sign-off run for its run record |

The test command is `bash .ci/run`, which installs pytest if needed and runs `make ci`.

`build/` should be a link to a folder outside the checkout (for example under `/var/cache`), so that results
survive a new checkout. A stage is rebuilt when the content of its inputs changes.

## Tools

The flow needs the sign-off command `signoff`, the synthesis, place-and-route, simulation and equivalence tools
described in `tools/README.rst`, OpenROAD (pictures), KLayout (GDS merge and the floorplan picture), Verilator,
Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. Only a
SIGNOFF PASS from the `signoff` command counts as signed off.

## Documents

- `doc/spec.rst`: the specification, with its floorplan, clocking, verification and derived sizes
- `doc/interface.rst`: ports, registers and behaviour at the ports
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: notes for chip integration and the hand-off views
- `runs/runs.rst`: the run table and records
