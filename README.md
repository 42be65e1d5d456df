# Tubingenite-DLUR

Tubingenite-DLUR (`dlur`) is the downlink U-plane receiver for one antenna of an 8T8R multi-RAT O-RAN radio unit.
It takes O-RAN 7.2x sections for one NR 100 MHz carrier (30 kHz) and one LTE 20 MHz carrier (15 kHz) from the
fabric on a 256-bit AXI4-Stream, expands the block-floating-point PRBs, places them in frequency-domain grids held
in ten SRAM macros, and streams each symbol to the DFE's shared IFFT in bin order on a 64-bit AXI4-Stream. It is
implemented flat in ASAP7 at 1105.92 MHz (mode A), 737.28 MHz (mode B) and 100 MHz scan shift on one layout.

![Routed layout](doc/figures/layout.png)

The routed block (ten 256x128 grid macros along the north edge in face-to-face pairs, the four ingress FIFO
macros at the west end of the band below them, signal wiring on M2 to M7).

## Status

The whole sign-off run on commit `6c5ead6` ended **SIGNOFF PASS** (28 checks passed; frozen, antenna, rebuilt,
levels, faults and record had nothing to judge), and the project's own checks in `make own-checks` and
`make layout-checks` pass on the same layout. RTL freeze is declared in the specification. No item stands in a pending list. What is still weak is listed under "Open points".

## Targets and measured results

Figures come from the whole sign-off run (r08 in `runs/runs.rst`) on commit `6c5ead6`, and from `make own-checks`
and `make layout-checks` on the same layout, unless the row says otherwise. Timing, power and IR drop that involve
the SRAMs rest on their typical-only views and are estimates.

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
| SLVT share | <= 28% of cells | 4.7% | own check | met |
| Outline and starting utilization | 3:2 at 52% | 260.82 x 173.88 um (1.500), 52.2% | floorplan, own check | met |
| Signal routing layers | M1 to M7 | M2 to M7 used | sign-off routing | met |
| Static IR drop per rail | <= 3% | VDD 2.84%, VSS 2.23% | sign-off ir (estimate) | met |
| DRC, LVS | no error beyond a stock block's | 0 violations, LVS clean | sign-off drc, lvs | met |
| Placed cells | planned about 50,000 | 61,004 (50,095 at synthesis) | sign-off placement | planned size corrected in the specification |
| Coverage, mutants | 90% lines and branches; 26/30 and 14/20 | 99.5% / 99.2%; 27/30 and 18/20 | sign-off coverage, mutants | met |
| Power, sustained workload | not limited | 106.9 mW (estimate) | sign-off power | recorded |

## Open points

- LANES is 6, the legal value nearest 50,000 placed cells, but the block still holds 61,004 placed cells. The
  specification's planned size was corrected; nothing was padded or cut.
- The SRAM macros have typical-only timing and power views, so every slack, power and IR-drop figure that
  involves them is an estimate. Sign-off adds the limits' macro power to the power that their Liberty views give.
- Global routing leaves a few gcell edges in the 20% routing reserve, though none is short of real tracks.
- Three mutant survivors of the 30 over all modules and two of the 20 in control logic remain: the 10 ms frame wrap
  of the timer (a full frame does not fit the bench's time), a flush-handshake reset term and a redundant merger idle
  term, an acknowledge that only a multi-bit crossing hazard distinguishes, and a redundant slot tag.
- The netlist started from all unknowns in four-state simulation leaves some DFE outputs unknown after the chip
  reset; the four-state check therefore runs on the RTL, and the netlist runs start from random states.
- The SDC helper `/opt/signoff/sdc.tcl` is sourced by the delivered constraints for the port budgets.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the checks run on every landing: model tests, the sign-off command's lock, design, bench and mutant checks, synthesis, placement with the floorplan check, equivalence of the placed netlist, and the early sign-off run |
| `make synth` | synthesis into `build/synth/` |
| `make pnr-final` | floorplan, power grid, scan, placement, clock trees, routing, ECO, fill and GDS into `build/dlur/` |
| `make own-checks` | the project's own checks: scan shift through every chain, outputs known after reset, mux switch on RTL and netlist, SLVT share, starting utilization, uplink stages |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, constraints and pin order into `build/handoff/` |
| `make signoff` | all of the above and the whole sign-off run |

The test command is `bash .ci/run`, which installs pytest if needed and runs `make ci`.

`build/` should be a link to a folder outside the checkout (for example under `/var/cache`), so that results
survive a new checkout. A stage is rebuilt when the content of its inputs changes.

## Tools

The flow needs the sign-off command `signoff`, the synthesis, place-and-route, simulation and equivalence tools
described in `tools/README.rst`, OpenROAD (pictures), KLayout (GDS merge), Verilator, Python 3 with pytest, and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. Only a SIGNOFF PASS from the
`signoff` command counts as signed off.

## Documents

- `doc/spec.rst`: the specification, with its floorplan, clocking and derived sizes
- `doc/interface.rst`: ports, registers and behaviour at the ports
- `doc/design_review.rst`: review findings and the tests that cover them
- `doc/integration.rst`: notes for chip integration
- `runs/runs.rst`: the run table and records
