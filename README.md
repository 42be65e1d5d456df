# Tubingenite-DLUR

Tubingenite-DLUR (`dlur`) is the downlink U-plane receiver for one antenna of an 8T8R multi-RAT O-RAN radio unit.
It takes O-RAN 7.2x sections for one NR 100 MHz carrier (30 kHz) and one LTE 20 MHz carrier (15 kHz) from the
fabric on a 256-bit AXI4-Stream, expands the block-floating-point PRBs, places them in frequency-domain grids held
in ten SRAM macros, and streams each symbol to the DFE's shared IFFT in bin order on a 64-bit AXI4-Stream. It is
implemented flat in ASAP7 at 1105.92 MHz (mode A), 737.28 MHz (mode B) and 100 MHz scan shift on one layout.

![Floorplan of the routed block](doc/figures/layout.png)

The routed block of release 1.2 (r14, commit `8e22f6b`), which release 1.3 keeps but for its patch, 254.34 x
169.56 um: the ten 256x128 grid macros along the north edge in
five face-to-face pairs (NR 0 to 6, LTE 0 to 2, light grey), the four two-clock macros of the ingress FIFO at the
west end (orange), and the standard cells coloured by unit in the order of the data flow: ingress and registers
(green), expander, writer and bank channels (blue), merger (purple), prefetch FIFO, output and timer (ochre), uplink
registers (red-orange), and synthesized logic and buffers that no unit name marks (grey). The pale red lines are the
M8 and M9 power straps. Signal wiring is not drawn.

## Release 1.3

Release 1.3 fixes review finding C1 as a functional ECO on release 1.2's routed database. In release 1.2 a reset
left the four flush handshakes' state unless idle, so a four-state netlist run from all unknowns kept 12 of 15
control outputs unknown after the power-up reset, and the chip had to start eight flops known. Each side of a
handshake now sees the other domain's reset through a new two-flop synchroniser. When both domains are in reset,
both sides go idle with their pointers cleared and no flush follows, and a side that sees the other's reset keeps
its port closed and its pointer cleared like a flush request (review findings E1 to E5 in
`doc/design_review.rst`). A reset of one domain alone still never cuts a flush under way. The change adds twelve
flops, and every register of the handshakes is known after the power-up reset.

Release 1.2's RTL, testbench, constraints and layout scripts are unchanged, and `make` still builds release 1.2's
routed database: the final DEF of r17's clean checkout equals r14's byte for byte. `eco/` holds the RTL change and
the testbench change as patches that make applies to a copy under `build/eco1/source/`. The ECO synthesises that copy with release 1.2's
operator choices, computes the patch onto the routed netlist (`eco/netlist_patch.py`), and applies it in one
scripted stage (`eco/layout.tcl`): new cells placed with every other cell locked, each new flop hung on the nearest
leaf of its domain's tree, only the patch's nets repaired, incremental routing, fill and GDS. Release 1.2 has no
spare cells, so the patch uses new cells; a metal-only form would have needed at least twelve spare flops and about
430 spare gates placed beside the FIFOs, the parser, the merger and the output controller. The sign-off
configuration `signoff/dlur_eco1.toml` has the same limits, the resynthesised copy as `files.synth`, and a
`[frozen]` table that keeps ports, pins, pin order, outline, placement and clock tree of release 1.2's routed
database, except the twelve new flops and the swept gates. How the patch was found is in `runs/r16_eco.rst`.

![Routed block of release 1.3 with the patch's cells framed](doc/figures/layout_release_1_3.png)

| Figure | Release 1.2 (r14) | Release 1.3 (r17) | Target of release 1.3 |
|---|---|---|---|
| Control outputs known after the power-up reset, netlist from all unknowns | 3 of 15 (12 unknown) | 15 of 15, no flop started known | 15 of 15 |
| Sign-off run | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed, frozen among them | SIGNOFF PASS with frozen |
| Cells added / removed / moved, nets routed again (frozen check) | | 497 / 370 / 0, 2,039 | at most 580 / 445 / 0, 2,330 (goals) |
| Setup at SS, mode A / mode B | +57.0 / +153.1 ps | +57.0 / +112.7 ps | at least +30 / +80 ps |
| Hold at FF / SS | +17.4 / +45.3 ps | +17.7 / +45.3 ps | >= 0 |
| clk_core skew / insertion, mode A and B, SS | 57.6-57.8 / 285.8-295.1 ps | 57.8-57.9 / 285.9-295.2 ps | 80 / 420 ps |
| Power, mode A / mode B | 45.74 / 44.78 mW | 45.77 / 44.80 mW | at most 70 mW (mode A) |
| Standard cell area | 8,326.7 um2 | 8,343.4 um2 | at most 8,670 um2 (goal) |
| IR drop VDD / VSS | 0.84 / 0.76% | 0.84 / 0.76% | 3% |
| Mutants caught, coverage | 27/30, 19/20; 99.5 / 99.1% | 28/30, 18/20; 99.5 / 99.1% | 85%, 70%; 90% |

The figures come from one whole `make signoff` from a clean checkout of commit `16c93b3` with an empty build
folder (r17 in `runs/runs.rst`, record `runs/r17_release_1_3.rst`). It built release 1.2 (SIGNOFF PASS, 28 passed,
final DEF equal to r14's) and then the ECO, whose run `signoff/dlur_eco1.toml` ended **SIGNOFF PASS** (29 passed,
frozen and equivalence among them, all eight goals met) and wrote its figures to `runs/signoff.csv` under
`dlur-eco1`. The own checks, layout checks and hand-off views of both releases passed in the same call, every
planted fault was caught, and the LEF abstract equals release 1.1's listing. Mode B's power comes from the power
check alone on the same layout (`make eco-power-b`). The release bars, `make eco-release` on the same layout
(r18), ended **SIGNOFF PASS** (30 checks passed, record 19 of 19 and goals 8 of 8 among them) with release true
and nothing pending: `tb/pending` is empty and there is no `signoff/pending`.
Mode B's setup margin fell by 40 ps because its worst path now runs through the patch into the output
controller. The control mutant draw of the patched copy keeps one survivor more than release 1.2's (the parser's
stop term in `push_valid`, masked inside the ingress FIFO).

Release 1.2 is commit `2e93ff3`. The repository's `make` still builds its routed database, byte for byte as r14
(shown by r17), since the ECO only reads it.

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

Release 1.3 keeps every figure of release 1.2 below but those in its own table above, which come from r17.
Figures of release 1.2 come from the whole sign-off run of r14 (commit `8e22f6b`) and from the own checks and
layout checks of the same `make signoff` call, those of release 1.1 from r11 (commit `c997081`) and those of
release 1.0 from r09 (commit `c0312aa`), unless the row says otherwise. Where releases agree, one figure is given.
Timing, power and IR drop that involve the SRAMs rest on their typical-only views and are estimates.

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 | Source | Status |
|---|---|---|---|---|---|---|
| Setup, mode A, SS 0.63 V 100 C | >= 0 at 0.9042 ns, 30 ps uncertainty | +82.2 ps | +45.4 ps | +57.0 ps | sign-off slack | met |
| Setup, mode B, SS | >= 0 at 1.3563 ns, 40 ps | +148.1 ps | +95.1 ps | +153.1 ps | sign-off slack | met |
| Setup, scan shift, SS | >= 0 at 10 ns | +5,345.8 ps | +5,343.2 ps | +5,381.2 ps | sign-off slack | met |
| Hold, SS and FF, every mode | >= 0 with 8 ps | +12.9 ps (FF), +25.6 ps (SS) | +17.5 ps (FF), +40.1 ps (SS) | +17.4 ps (FF), +45.3 ps (SS) | sign-off slack | met |
| Clock gating checks, every mode and corner | >= 0 | (18 gates) | met; +105.2 ps setup at SS on clk_core (flow timer) | met | sign-off slack | met |
| Port budgets (west 900 ps, south 460 ps, uplink 510/410 ps) | as the specification | port skew 8.9 ps | port skew 9.8 ps | port skew 9.4 ps | sign-off sdc, constrained, clocks | met |
| Uplink, exactly two clk_dfe cycles | 2 stages | 513 of 513 bits | 513 of 513 bits | 513 of 513 bits | own check | met |
| First output beat after the grant | <= 4 clk_dfe cycles | 2 cycles | 2 cycles | 2 cycles | bench goal | met |
| Ingress at line rate | >= 990 per 1,000 | 1,000 | 1,000 | 1,000 | bench goal (workload) | met |
| Skew per domain, clk_core in both modes | <= 80 ps | clk_core 31.2, clk_dfe 24.2, clk_fab 20.3 ps | clk_core 53.6, clk_dfe 18.8, clk_fab 20.0 ps | clk_core 57.6, clk_dfe 21.4, clk_fab 17.6 ps | own clock check, SS | met |
| Insertion delay | <= 350 ps, 420 ps for clk_core | clk_core 262.8, clk_dfe 177.4, clk_fab 112.0 ps | clk_core 298.0, clk_dfe 168.2, clk_fab 117.2 ps | clk_core 295.1, clk_dfe 171.9, clk_fab 116.1 ps | own clock check, SS | met |
| Clock-pin slew at TT | <= 60 ps | 36.1 ps | 35.5 ps | 32.7 ps | sign-off clocks | met |
| Mux switch A to B and B to A under traffic | no clk_core phase under 452 ps, no RE lost or repeated | 452 ps, RTL and netlist | 452 ps, RTL and netlist | 452 ps, RTL and netlist | own check | met |
| Control outputs known after reset (four states) | none unknown | 15 of 15 on RTL; on the netlist with the eight flush state flops started at 0 and at 1 | same | same; release 1.3: 15 of 15 on its synthesised and final netlists with no flop started known (r17) | own checks | met in release 1.3 |
| Resets in every cycle of a transfer between clocks | no transfer lost or repeated, no port open in reset | 343 starts pass | 343 starts pass | 343 starts pass; windows derived again from the RTL; release 1.3: 1,017 starts in modes A and B, joint resets and resets during mux switches (r17) | bench, reset sweep | met |
| SLVT share | <= 28% of cells | 4.7% | 3.8% | 4.8% | own check | met |
| Outline and starting utilization | 3:2 at 52%, die at most 45,352 um2 | 260.82 x 173.88 um (45,351 um2), 52.2% | 254.34 x 169.56 um (43,126 um2), 52.4% | as release 1.1, pins and straps compared | floorplan, own check, sign-off goals | met |
| Signal routing layers | M1 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | sign-off routing | met |
| Static IR drop per rail | <= 3% | VDD 2.84%, VSS 2.23% | VDD 0.84%, VSS 0.76% | VDD 0.84%, VSS 0.76% | sign-off ir (estimate) | met |
| DRC, LVS | no error beyond a stock block's | 0, clean | 0, clean | 0, clean | sign-off drc, lvs | met |
| Placed cells | planned about 50,000 | 61,004 (50,095 at synthesis) | 57,811 (40,615 at synthesis) | 49,943 (40,615 at synthesis) | sign-off placement | planned size corrected in the specification |
| Coverage, mutants | 90% lines and branches; 26/30 and 14/20 | 99.5% / 99.2%; 27/30 and 18/20 | 99.5% / 99.1%; 27/30 and 19/20 | 99.5% / 99.1%; 27/30 and 19/20 | sign-off coverage, mutants | met |
| Power, sustained mode A workload | 70 mW in release 1.1 (project goal) | 106.9 mW | 45.8 mW | 45.7 mW | sign-off power (estimate) | met |
| Power, mode B traffic | below mode A | not measured | 44.8 mW | 44.8 mW | sign-off power, mode B run of its own | met |
| Hold buffers | 4,028 at most in release 1.2 (project target) | 4,028 | 11,042 | 3,061 | own cell account | met |
| Standard cell area | 8,670 um2 at most in release 1.2 (project goal) | 9,436 um2 | 9,036 um2 | 8,327 um2 | sign-off goals | met |
| Setup kept in release 1.2 | mode A at least +30 ps, mode B at least +80 ps (project target) | | +45.4 / +95.1 ps | +57.0 / +153.1 ps | sign-off slack | met |

## Open points

- Release 1.2 has 49,943 placed standard cells: 40,601 from synthesis less 729 logic cells that repair removed,
  1,446 port buffers, 4,542 setup and slew repair buffers, 3,061 hold buffers, 668 copies of the clock gates, 61
  scan enable buffers and 293 clock buffers. The specification's planned size was corrected; nothing was padded
  or cut.
- The setup and slew repair buffers did not fall in release 1.2 (4,437 to 4,542). The tree stage's setup repair
  builds trees of several hundred buffers on a few nets with much setup slack (the expander's `phase`, the ingress
  FIFO's head bits 216 to 219) in some runs and not in others (3,692 in a release candidate). Taking the placer's
  buffers out before the placement repair was tried and gave more cells and less setup slack, so it was not kept.
- The uplink and parser input registers keep 1,209 hold buffers. Their hold need is their late clock against the
  early clock of the register to which the input delays are referenced, and clocking them one tree level earlier
  gained only 4 to 6 ps.
- `clk_core` skew rose from 31 to 54 ps (limit 80) with the gates in release 1.1, and is 58 ps in release 1.2,
  where each macro's gate hangs above its launching registers' leaf.
- The SRAM macros have typical-only timing and power views, so every slack, power and IR-drop figure that
  involves them is an estimate. Sign-off adds the limits' macro power (36 mW in all) to the power that their
  Liberty views give, and that fixed part is now most of the block's 45.8 mW.
- The block's IR drop (0.84% on VDD) counts from the bumps, so a chip budget of 3% per rail leaves 2.16% on VDD
  for the levels above, and a mirrored instance needs the bump pattern mirrored as well (`doc/integration.rst`).
  Release 1.1's die is smaller than release 1.0's, so its pin and bump positions differ.
- Release 1.2 leaves the flush handshakes' state through a reset unless idle (review finding C1), so its netlist
  from all unknowns needs the eight state flops started known; release 1.3 fixes this. `make eco-reset-x-netlist-fault`
  runs the release 1.3 check on release 1.2's final netlist and sees it fail (12 of 15 outputs unknown).
- Release 1.3's mode B setup margin is +112.7 ps against release 1.2's +153.1 ps: the worst mode B path now runs
  from the prefetch FIFO's read pointer through the patch into the output controller's symbol register.
- The control mutant draw of release 1.3 keeps the parser's `!fifo_stopped` term of `push_valid` stuck at 1 as a
  survivor. The ingress FIFO gates its writes with the same stop, so no port shows it; this is reasoned, not proved.
- CI runs release 1.2's checks as before; the ECO's configuration runs only in `make signoff` and `make release`.
- Release 1.3's twelve new flops are not on the scan chains, so scan does not test them. The chains, their ports
  and lengths are those of release 1.2.
- The ECO's patch is found by matching nets over random patterns, which cannot see a condition that the patterns
  never make true. Three forms of the patch failed the sign-off equivalence check before the delivered one
  (`runs/r16_eco.rst`); the sign-off equivalence check is what shows the delivered patch right.
- The ECO's size targets were set from each form's patch by one rule; the delivered form's were entered after its
  first layout (the specification's Release 1.3 ECO gives all of them).
- Mutant survivors of the release 1.1 draw, drawn again the same in release 1.2 (same RTL): the timer's frame wrap
  (no bench run reaches 10 ms; the own timer wrap check catches it in about 2 s), the merger idle term and the
  prefetch flush reset term (shown equivalent by ABC on release 1.1 too, where the equivalence checker gave no
  answer in 300 s), and the bank slot tag of channel 8, which changes only timing that the specification allows. On
  release 1.1 `make mutant-equiv` also finds the four mutants that it must find different different.
- The reset sweep's windows are derived again from the RTL by `make reset-windows` (one of the own checks), which
  runs the sweep with probes of every handshake and pointer transfer. `make reset-windows-fault` deepens the
  configuration acknowledge synchroniser by one stage, and the check then fails on the configuration window. Two
  windows (the flushes from the DFE side) sweep one or two cycles past the acknowledge, which only adds starts. The
  windows are derived in mode A at the clock phases that the sweep visits, so a deeper destination synchroniser
  that the 2 ns fabric sampling hides there is not caught. Release 1.2's sweep covers neither mode B nor resets
  during a mux switch; release 1.3's testbench patch adds both, and joint resets (`make eco-reset-windows`). The
  fabric side of the ingress FIFO shows at no port or register whether it flushed after a joint reset, so the
  no-flush check covers the core and DFE sides only.
- Global routing leaves a few gcell edges in the 20% routing reserve, though none is short of real tracks.
- The outline and pins of release 1.2 are checked by the project's comparison of the hand-off LEF abstract with
  release 1.1's listing. The sign-off command's own frozen check was not used, since it needs release 1.1's layout
  as a start file, which the repository does not hold. The specification's die-area limit is met, though the
  comment beside it names the outline of release 1.0 (review finding H8).
- The stages' hold margins (20 ps at the tree and global route, 10 ps routed) were not changed, so the block keeps
  +17.4 ps of hold at FF.
- The flow's constraint files source the sign-off command's SDC helper; the hand-off constraint files do not.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the checks run on every landing: model tests, the sign-off command's lock, design, bench, coverage and mutant checks, synthesis, placement with the floorplan check, equivalence of the placed netlist, and the early sign-off run |
| `make synth` | synthesis into `build/synth/` |
| `make pnr-final` | floorplan, power grid, scan, placement, clock trees, routing, ECO, fill and GDS into `build/dlur/` |
| `make own-checks` | the project's own checks: scan shift through every chain, outputs known after reset on RTL and netlist, mux switch on RTL and netlist, SLVT share, starting utilization, uplink stages, reset sweep windows against the RTL |
| `make layout-checks` | clock skew, insertion and levels per mode and corner, and the chains traced through the final layout |
| `make handoff` | GDS, LEF, netlist, SPEF, Liberty and stand-alone constraints of each mode and corner, pin order and scan chains into `build/handoff/`, each read back, and the LEF abstract compared with release 1.1's outline and pins |
| `make signoff` | all of the above, the layout checks, the planted faults and the whole sign-off run, step by step with wall times |
| `make release` | the release run of the sign-off command on release 1.3's layout that `make signoff` built |
| `make eco-patch eco-layout` | release 1.3: the patched copy, its synthesis, the patch and the ECO stage into `build/eco1/` |
| `make eco-checks eco-layout-checks eco-handoff` | release 1.3's own checks (outputs known from all unknowns, reset windows, FIFO resets and the release 1.2 checks), layout checks and hand-off views |
| `make eco-signoff-run eco-power-b` | release 1.3's whole sign-off run and its mode B power run |
| `signoff run signoff/dlur_mode_b_power.toml --only power --out build/signoff/power_mode_b` | the power check on mode B traffic, on the layout that `make signoff` built |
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
