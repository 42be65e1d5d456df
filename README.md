# Tubingenite-DLUR

Tubingenite-DLUR (`dlur`) is the downlink U-plane receiver for one antenna of an 8T8R multi-RAT O-RAN radio unit.
It takes O-RAN 7.2x sections for one NR 100 MHz carrier (30 kHz) and one LTE 20 MHz carrier (15 kHz) from the
fabric on a 256-bit AXI4-Stream, expands the block-floating-point PRBs, places them in frequency-domain grids held
in ten SRAM macros, and streams each symbol to the DFE's shared IFFT in bin order on a 64-bit AXI4-Stream. It is
implemented flat in ASAP7 at 1105.92 MHz (mode A), 737.28 MHz (mode B) and 100 MHz scan shift on one layout.

![Floorplan of the routed block](doc/figures/layout.png)

The routed block of r09 (commit `c0312aa`), 260.82 x 173.88 um: the ten 256x128 grid macros along the north edge in
five face-to-face pairs (NR 0 to 6, LTE 0 to 2, light grey), the four two-clock macros of the ingress FIFO at the
west end (orange), and the standard cells coloured by unit in the order of the data flow: ingress and registers
(green), expander, writer and bank channels (blue), merger (purple), prefetch FIFO, output and timer (ochre), uplink
registers (red-orange), and synthesized logic and buffers that no unit name marks (grey). The pale red lines are the
M8 and M9 power straps. Signal wiring is not drawn.

## Release 1.0

Release 1.0 is tagged `v1.0`. Its layout, hand-off views and figures come from one whole `make signoff` run from a
clean checkout of commit `c0312aa` (r09 in `runs/runs.rst`), which ended **SIGNOFF PASS** (28 checks passed; frozen,
antenna, rebuilt, levels, faults and record had nothing to judge) and rewrote `runs/signoff.csv`. The release bars,
`make release` (`signoff run --release`), ran on the same layout at commit `a0af503` (r10) and ended **SIGNOFF
PASS** (29 checks passed, the record check among them), with nothing pending: `tb/pending` is empty and there is no
`signoff/pending`. The commits after `c0312aa` add the timer wrap own check, the mutant equivalence job, the run
records and documents, and change neither the RTL, the sign-off testbench, the constraints nor the flow.

The hand-off (`make handoff`, into `build/handoff/`) holds the GDS, the netlist, the LEF abstract, SPEF at SS, TT
and FF, a Liberty timing view and a stand-alone constraint file for each of mode A, mode B and scan shift at each
of the three corners, the pin order of the north and south edges and the scan chain list. Each view is read back
in a fresh session, and each constraint file times the final layout within 1 ps of the flow's constraints (here
exactly). `doc/integration.rst` gives what the chip needs to use them.

## Targets and measured results

Figures come from the whole sign-off run of r09 (commit `c0312aa`) and from the own checks and layout checks of
the same `make signoff` call, unless the row says otherwise. Timing, power and IR drop that involve the SRAMs rest
on their typical-only views and are estimates.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Setup, mode A, SS 0.63 V 100 C | >= 0 at 0.9042 ns, 30 ps uncertainty | +82.2 ps | sign-off slack | met |
| Setup, mode B, SS | >= 0 at 1.3563 ns, 40 ps | +148.1 ps | sign-off slack | met |
| Setup, scan shift, SS | >= 0 at 10 ns | +5,345.8 ps | sign-off slack | met |
| Hold, SS and FF, every mode | >= 0 with 8 ps | +12.9 ps (FF), +25.6 ps (SS) | sign-off slack | met |
| Port budgets (west 900 ps, south 460 ps, uplink 510/410 ps) | as the specification | port skew 8.9 ps | sign-off sdc, constrained, clocks | met |
| Uplink, exactly two clk_dfe cycles | 2 stages | 513 of 513 bits through 2 stages | own check | met |
| First output beat after the grant | <= 4 clk_dfe cycles | 2 cycles in every run | bench goal | met |
| Ingress at line rate | >= 990 per 1,000 | 1,000 | bench goal (workload) | met |
| Skew per domain, clk_core in both modes | <= 80 ps | clk_core 31.2, clk_dfe 24.2, clk_fab 20.3, clk_a 6.8, clk_b 6.6 ps | own clock check, final, SS/TT/FF | met |
| Insertion delay | <= 350 ps, 420 ps for clk_core | clk_core 262.8, clk_a 256.6, clk_b 248.4, clk_dfe 177.4, clk_fab 112.0 ps | own clock check | met |
| Clock-pin slew at TT | <= 60 ps | 36.1 ps | sign-off clocks | met |
| Mux switch A to B and B to A under traffic | no clk_core phase under 452 ps, no RE lost or repeated | 452 ps, every RE checked, RTL and netlist | own check | met |
| Control outputs known after reset (four states) | none unknown | 15 of 15 on RTL; 15 of 15 on the netlist with the eight flush state flops started at 0 and at 1 | own checks | met on RTL; netlist with a listed start (see open points) |
| Resets in every cycle of a transfer between clocks | no transfer lost or repeated, no port open in reset | 343 starts, all checks pass | bench, reset sweep | met |
| SLVT share | <= 28% of cells | 4.7% | own check | met |
| Outline and starting utilization | 3:2 at 52%, die at most 45,352 um2 | 260.82 x 173.88 um (45,351 um2), 52.2% | floorplan, own check, sign-off goals | met |
| Signal routing layers | M1 to M7 | M2 to M7 used | sign-off routing | met |
| Static IR drop per rail | <= 3% | VDD 2.84%, VSS 2.23% | sign-off ir (estimate) | met |
| DRC, LVS | no error beyond a stock block's | 0 violations, LVS clean | sign-off drc, lvs | met |
| Placed cells | planned about 50,000 | 61,004 (50,095 at synthesis) | sign-off placement | planned size corrected in the specification |
| Coverage, mutants | 90% lines and branches; 26/30 and 14/20 | 99.5% / 99.2%; 27/30 and 18/20 | sign-off coverage, mutants | met |
| Power, sustained workload | not limited | 106.9 mW (estimate) | sign-off power | recorded |

## Open points

- LANES is 6, the legal value nearest 50,000 placed cells, but the block holds 61,004 placed cells: 1,444 port
  buffers, 5,943 setup and slew repair buffers, 4,028 hold buffers (all for the fast corner, at the macro pins,
  the scan inputs, the uplink inputs and the section parser) and 395 clock buffers come on top of the synthesis.
  The specification's planned size was corrected; nothing was padded or cut.
- The SRAM macros have typical-only timing and power views, so every slack, power and IR-drop figure that
  involves them is an estimate. Sign-off adds the limits' macro power to the power that their Liberty views give.
- The block's IR drop (2.84% on VDD) counts from the bumps, so a chip budget of 3% per rail leaves 0.16% on VDD for
  the levels above, and a mirrored instance needs the bump pattern mirrored as well (`doc/integration.rst`).
- A reset leaves the flush handshakes' state as it is unless the handshake is idle (review finding C1). A
  four-state netlist run from all unknowns therefore keeps 12 of the 15 control outputs unknown, though each of
  the 16 start states of a handshake pair ends known. The netlist check starts these eight flops at 0 and at 1,
  and the chip's four-state simulations must start them known. No RTL fix was made: a fixed reset state clears a
  pointer before the other side has stopped, and a reset of both sides needs a core-to-DFE reset synchroniser.
- Mutant survivors of the sign-off draw: the timer's frame wrap (no bench run reaches 10 ms; the own timer wrap
  check catches it in about 2 s), the merger idle term and the prefetch flush reset term (equivalent to the RTL,
  shown by ABC where the equivalence checker gave no answer), and the counter snapshot acknowledge and the bank
  slot tag of channel 8, which change only timing that the specification allows (no test can catch them).
- The reset sweep places its starts from a calibration with internal probes of the current RTL, so a change of a
  synchroniser's depth needs the windows placed again. Mode B and resets during a mux switch are not swept.
- Global routing leaves a few gcell edges in the 20% routing reserve, though none is short of real tracks.
- The flow's constraint files source the sign-off command's SDC helper; the hand-off constraint files do not.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the checks run on every landing: model tests, the sign-off command's lock, design, bench, coverage and mutant checks, synthesis, placement with the floorplan check, equivalence of the placed netlist, and the early sign-off run |
| `make synth` | synthesis into `build/synth/` |
| `make pnr-final` | floorplan, power grid, scan, placement, clock trees, routing, ECO, fill and GDS into `build/dlur/` |
| `make own-checks` | the project's own checks: scan shift through every chain, outputs known after reset on RTL and netlist, mux switch on RTL and netlist, SLVT share, starting utilization, uplink stages |
| `make handoff` | GDS, LEF, netlist, SPEF, Liberty and stand-alone constraints of each mode and corner, pin order and scan chains into `build/handoff/`, each read back |
| `make signoff` | all of the above, the layout checks, the planted faults and the whole sign-off run, step by step with wall times |
| `make release` | the release run of the sign-off command on the layout that `make signoff` built |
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
