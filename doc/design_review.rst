Tubingenite-DLUR design review
==============================

The plan was worked through with concrete cases against the requirements and the kit's LEF and Liberty, and the
budgets were recomputed. Findings R1 to R11 come from the plan's review, S1 to S5 from a second reading of the
fixed plan, C1 onwards from the closure of the frozen design, G1 to G6 from a reading of the clock gating plan
of release 1.1 against the requirements alone, and H1 to H8 from a reading of release 1.2's plan for the hold
buffers against the requirements alone, E1 to E5 from a reading of release 1.3's reset change against the
requirements and the specification alone, and F1 to F9 from a reading of release 2.0's fast grade plan against the
requirements, the specification and the constraints alone, V1 to V3 from a reading of release 2.1's crossing fix
and testbench changes against the requirements and the specification alone, W1 to W10 from a reading of
release 2.2's plan for spare cells and metal-only ECOs against the requirements and the specification alone, with a
trial layout of the plan's first version for distances, and X1 to X3 from a reading of release 2.3's ingress flush
fix, its test and the interface's request delay after a mode switch, with simulations of the RTL and of variants of
the fix, and Y1 and Y2 from a reading of release 2.3.1's FIFO pointer checks, with probes of both FIFOs through
the clock mux and the resets. Each fix is part of the specification. Bench runs are named by their
plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - In mode A, NR bin 0 is RE 2 of word 409, so that word feeds the first entry and the last (bins 4094 and
       4095). The word is cleared after its first read, so every NR symbol would end with two zero REs.
     - high
     - REs 0 and 1 of word 409 are held in a register from the first read to the last entry.
     - ``+test=workload``, every RE of every mode A NR symbol checked against the model, with data in bins 4094
       and 4095
   * - R2
     - A close arrives while PRBs of that slot are still in the writer's pipeline or skid entries, or a 273-PRB
       section spans the close. The merger reads and clears words that are written afterwards, so the symbol
       loses REs and the reopened slot carries stale ones into symbol n + 2.
     - high
     - The writer applies the close in stream order and counts later PRBs as late. The merger starts only after
       the slot has drained. CLOSE_LEAD covers the drain, the merge and the output queue (default 6,144 cycles).
     - ``+test=close_sweep``, the close at every offset across a section, then the next symbol of that slot
       checked for stale REs
   * - R3
     - One bank select and read register served the merger and the writer's read-modify-write. Complementary
       masked sections (0xAAA and 0x555) need three reads per PRB, which that path cannot give.
     - high
     - The read-modify-write is done in each bank's channel, and the select serves only the merger. Masked NR
       PRBs go at one a cycle and masked LTE PRBs at one every two cycles.
     - ``+test=masked``, complementary masked sections on both carriers, rate measured against the
       specification
   * - R4
     - The bank budget left out the merger's clears. During an LTE merge two of three banks are busy every cycle,
       and one skid register with no stall behind it loses accesses.
     - medium
     - One skid entry per bank, the expander and ingress read stall while any is full, and the hazard check
       covers the skid entries.
     - ``+test=masked``, a masked LTE section during a full-rate LTE merge
   * - R5
     - In mode B the merger reads only NR words 0 to 317. Checking range against 106 PRBs drops the next frame's
       273-PRB sections written before a B to A switch, and checking against 273 leaves words 318 to 818 stale
       for mode A.
     - high
     - Range is checked against 273 and 100 PRBs in both modes, PRBs beyond the active count are counted, and
       the mode B merge clears words 318 to 818 before freeing the slot.
     - ``+test=mux_switch`` (A to B and B to A, 273-PRB sections in the first frame after the switch) and
       ``+test=mode_b`` (out-of-carrier PRBs)
   * - R6
     - A DFE reset alone cut a granted symbol against the full-length rule, left unread words in the grid, and
       left the timer waiting up to 10 ms.
     - high
     - A DFE reset ends a granted symbol at once, all four slots are discarded, the grid is swept again and the
       timer restarts at the next frame pulse. The full-length rule holds for fabric and core resets.
     - ``+test=resets``, a DFE reset mid-symbol, then the next frame's symbols checked for foreign REs
   * - R7
     - An AHB write in the first cycle after ``rst_fab_n`` is released was lost while the register logic was
       still in reset. Uplink beats just after a DFE reset were dropped by the valid register's reset.
     - high
     - The address phase is captured by registers reset directly by ``rst_fab_n``, with wait states until the
       register logic is released. The uplink registers have no reset.
     - ``+test=resets`` and ``+test=ahb_uplink``, an AHB write and read in the first cycle after each reset,
       uplink beats in every cycle around a DFE reset
   * - R8
     - With the macros in R0 or MY their clock pins are about 260 um of route from the mux, and a three-level mux
       brought clk_core's insertion delay to about 480 ps against 420 ps.
     - medium
     - The pairs are R180 and MX so the clock pins face the logic, and the mux has two gate levels with the
       bypass folded into the gate enables.
     - Insertion delay and skew script on the clock tree and the final layout, in both modes
   * - R9
     - A 2 x 2 block of FIFO macros with every pin facing east leaves the west column's 422 pins a 0.2 um gap.
     - low
     - Two columns face to face with a 10 um channel.
     - CI floorplan check of channel width and orientation, and legal placement
   * - R10
     - The realignment is not one shift throughout. LTE's lower half needs none and its upper half one RE, so a
       single shift moves 600 REs by a bin.
     - low
     - The specification tabulates the shift by carrier, mode and half.
     - ``+test=workload`` and ``+test=mode_b``, both halves of every carrier in both modes
   * - R11
     - Running counters alone cannot start a section at an arbitrary PRB.
     - low
     - The start bank and row come from a multiply by 2341 and a shift by 14, exact for every word index.
     - ``+test=workload``, sections at every start PRB residue modulo 7
   * - S1
     - In scan shift the test enable opened both mux gates, so clk_core was clk_a OR clk_b.
     - high
     - ``test_mode`` drives only ``u_gate_a``'s test enable. ``u_gate_b``'s is tied low and its functional
       enable is forced low while ``test_mode`` is high.
     - Scan shift simulation through every chain, and scan-shift timing with clk_core from clk_a
   * - S2
     - An asynchronous reset assertion into synchronous-reset registers clears a Gray pointer's bits at
       different edges, and the other domain can sample a wrong pointer.
     - high
     - Assertion is synchronised as well as release, and a FIFO side stops the other with a request and
       acknowledge before clearing pointers. The 64 ns minimum includes the handshake.
     - ``+test=resets``, each reset at its minimum length, alone and together, from a random start state, and
       ``+test=reset_sweep``, each reset alone and all three together started in every cycle of one transfer of
       each crossing
   * - S3
     - AHB capture registers released by an unsynchronised reset can capture half an address phase.
     - medium
     - ``rst_fab_n`` is synchronous to ``clk_fab`` for assertion and release, with a 900 ps input delay timed to
       every register it reaches.
     - Timing sign-off of ``rst_fab_n`` as a constrained input, and ``+test=resets`` with an access in the first
       cycle after release
   * - S4
     - A core reset could withdraw ``dfe_sym_req`` in the cycle the DFE grants it.
     - high
     - Request and carrier are held until the grant through a core or fabric reset, and a flushed symbol is sent
       in full as zeros with ``m_axis_tuser[2]`` set.
     - ``+test=resets``, grants in every cycle around a core and a fabric reset
   * - S5
     - After a core reset alone the mux select and NR PRB count were undefined or returned to mode A in
       mid-frame.
     - medium
     - The applied mode sits in a register that only a chip reset clears. A core reset keeps the mode.
     - ``+test=resets`` (core reset in mode B) and ``+test=mux_switch``
   * - C1
     - Started from all unknowns, the netlist keeps 12 of the 15 control outputs unknown after the chip reset
       (``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``, ``dfe_sym_req`` from 166.5 ns, ``s_axis_tready``
       from 348.8 ns). The trace ends in the state of the four flush handshakes, which a reset leaves unchanged
       unless the handshake is idle, and whose two sides hold each other unknown through the request and
       acknowledge synchronisers. The RTL run hides it, because an unknown case condition takes the reset branch
       there.
     - low
     - Release 1.3: each side sees the other domain's reset through a two-flop synchroniser. In a joint reset
       both sides go idle with their pointers cleared and no flush follows, so after the power-up reset every
       handshake register is known. A reset of one domain alone is unchanged (S2). Releases 1.0 to 1.2 needed
       the eight state flops started known in the chip's four-state simulations.
     - ``make own-check-reset-x-netlist``: the final netlist from all unknowns, no flop started known, every
       control output known (release 1.2's final netlist failed it with 3 of 15 known). The STATUS check after joint
       resets (no flush after the release) in ``+test=reset_sweep +sweep=a`` and ``+sweep=b``
   * - C2
     - A reset asserted in any cycle of a transfer between clocks: the configuration, counter and timer-event
       handshakes, the ingress and prefetch pointer transfers and each FIFO's flush requested from either side,
       with each reset alone and all three together at 64 ns.
     - none found
     - None needed. The sweep found no lost or repeated transfer, no port that took a transfer in reset and no
       first-cycle access that was missed.
     - ``+test=reset_sweep``, 343 starts from the cycle before each request to the cycle in which its
       acknowledge returns
   * - G1
     - Clock gating plan: if the merger's carry register loaded only on word reads, NR mode A entry 614 would take
       word 818's REs 2 and 3 across the 204 guard entries into bins 2456 and 2457, which must be zero.
     - medium (plan wording)
     - The carry loads on every entry, guard entries included (``tag_4.valid`` is set for each entry that leaves
       the address stage), so it holds zero after the guard run, as in release 1.0. The plan now says so.
     - ``+test=workload``, every NR mode A bin checked against the model, PRB 272 filled
   * - G2
     - The enable budget of the plan left out the gate's own delay, so it overstated the logic an enable may have.
     - low
     - Each gate copy drives its registers directly, so its clock runs ahead of them by the gate's delay alone. The
       budget is stated from that, and the sign-off gating checks time every enable.
     - Sign-off clock gating setup in modes A, B and scan shift at SS
   * - G3
     - Hold into a gate's enable from a register on an earlier branch of the tree can be negative, since the skew
       budget (80 ps) is larger than the time by which the gate's clock runs ahead of its registers.
     - low
     - Hold repair covers the enables like any other path, and the plan no longer claims a built-in margin.
     - Sign-off hold at FF and SS with extracted parasitics
   * - G4
     - Gated registers gain a cell in their clock path while the macros' gates are fed from the input of a leaf
       buffer, so the macros' clocks could move against their channels' registers by a gate delay, which moves
       the grid read and the hold on the macro pins. A gate of the smallest size on a macro's clock pin gave
       92 ps of delay and 160 ps of slew at FF.
     - low
     - The tree builder puts the gate copies at the leaf level, so gated and free leaves have the same depth, and
       each macro's gate is an ICGx5 fed from the input of the nearest free leaf buffer.
     - Sign-off setup at SS on the grid read, hold at FF on the macro pins, and the clock tree check's skew
   * - G5
     - The plan freed some register groups with a reason (loaded in most cycles) that its own rates contradict.
     - low
     - The reason is now their size: the freed groups have under 150 flops each, and the configuration
       registers change only on AHB writes.
     - Sign-off power on the workload, per unit in the run record
   * - G6
     - The plan's power arithmetic mixed real-time grid rates with the workload's rates, which run about 1.9
       times faster, and added the clock-pin classes to 70.9 mW instead of 70.4 mW.
     - low
     - The estimate is on the workload's basis (macros about 2 mW, total about 47 mW, est.).
     - Sign-off power in mode A (goal 70 mW) and in mode B
   * - H1
     - Setup into a grid macro at SS: where release 1.1's macro clock came 36 ps after its channel's registers,
       the new hook-up removes that lateness and adds the new advance, so a path into the macro with 75 ps in
       release 1.1 could fall below the 30 ps that mode A must keep.
     - high
     - Measured, not assumed. Before repair the paths into the grid macros lost 6 to 43 ps at SS on release
       1.1's placement (68 ps at the least, LTE1), and after repair the block's worst setup path in mode A is
       not a macro input. The record lists each macro's worst input and output slack.
     - Sign-off setup at SS in modes A and B, and the per-macro table of r14
   * - H2
     - The hook-up rule follows the leaf of most launching registers only. Registers under other leaves (part
       of a channel's address or data) keep their own branch's skew, and the plan gave the gate copies' depth
       two ways.
     - medium
     - The specification states that a gate copy hangs below a leaf buffer and that pins launched from other
       leaves may still need hold buffers, which the cell account counts. Where the launching registers sit
       below a gate with a tree of its own, the count goes to the buffer above that gate (the first release
       candidate had fed NR1's gate from such a gated net, and the netlist mux switch check failed on it).
     - Sign-off hold at FF, equivalence and gate-level runs, and the own mux switch check on the netlist
   * - H3
     - A macro gate fed from a higher net is outside the tree builder's balance, which could raise the skew over
       80 ps or the slew at the higher net.
     - medium
     - The gate is joined after the tree is built and before the tree stage's repairs (stated). The own clock
       check measures skew and insertion per domain in both modes and corners with the macro pins, and the
       sign-off clocks check measures the clock-pin slew.
     - Own clock check (``make clock-check``) and sign-off clocks
   * - H4
     - The targets were not derived class by class, and the 51,000-cell target left about 200 cells of margin
       if only the scan and macro classes changed. Part of the scan hops met hold by more than the routed
       repair's 10 ps and took a buffer only for the 20 ps margin of the earlier stages.
     - medium
     - The record gives the account by class before and after. The kit's hold buffers cut the cells per chain,
       and the stages' hold margins were left as they were, so the block keeps margin for the chip's flat
       timing.
     - ``flow/cell_account.py`` in ``make pnr-report``, the runs table and sign-off goals
   * - H5
     - The chain rules (one domain and edge, at most 400 flops, no end on a synchroniser's first stage) were
       checked only on the stitch after placement, while the hand-off gets the stitch after the tree.
     - low
     - ``make layout-checks`` traces every chain through the final layout against the tree's stitch report,
       with the domain, length and end rules (``floorplan-check-final``), and the scan shift own check shifts
       through all 40 chains on the final netlist.
     - ``make layout-checks`` and the own scan check
   * - H6
     - Moving the scan output's buffer next to the chain's new last flop leaves the long route to the west
       edge on the scan output net.
     - low
     - The buffer drives that route, and the port buffer stays at its pin. The first candidate's walk back from
       the port had also re-joined two uplink bits' functional loads to a new flop (own uplink check failed),
       so the walk now stops at a net with other loads.
     - Sign-off electrical (slew, capacitance), the own uplink and scan checks
   * - H7
     - The grid read budget gave 656 ps after the macro's access, which does not take the 1.1 derate of the
       typical-only macro view.
     - low
     - Stated as 634 ps (est.) in the specification.
     - Sign-off setup at SS on the grid read
   * - H8
     - The outline kept from release 1.1 (254.34 x 169.56 um) is not the outline named at the RTL freeze
       (260.82 x 173.88 um).
     - low
     - The specification's limit is the die area (at most 45,352 um2), which both meet. Release 1.1 moved the
       pins and bumps once and its integration notes give them. Release 1.2 keeps them, and ``make handoff``
       compares the LEF abstract with release 1.1's.
     - ``make handoff`` (outline and pin comparison) and sign-off goals
   * - E1
     - After a joint reset, the side whose reset ends first opened its port while the other domain was still in
       reset, because neither side raised a flush request (``rst_fab_n`` at 200 ns and ``rst_core_n`` at 230 ns,
       64 ns each: 15 to 30 writes into the FIFO in a handshake model). At the block's ports the core's own
       ``s_axis_tready`` rule and the merger's idle slots hide it.
     - high
     - A side that sees the other side's reset keeps its port stopped and its pointer cleared, like a flush
       request (``remote_reset_synced`` in ``stopped`` and ``clear``).
     - ``make own-check-fifo-reset``: both FIFOs alone under overlapping resets with unequal lengths, no push or
       pop while the other domain is in reset, scoreboard of every entry. ``make fifo-reset-fault`` runs the
       first candidate (no remote reset in ``stopped`` and ``clear``), which must fail
   * - E2
     - A reset of one domain started within the synchroniser's latency after the other domain's release took the
       joint path from the stale copy of the other reset and cleared its write pointer in one edge under a
       running reader (a three-bit Gray jump): 254 phantom entries in the handshake model.
     - high
     - Fixed by the change of E1: the running side sees the new reset and stops and clears before it could use
       the pointer.
     - ``make own-check-fifo-reset`` (resets of one domain in every cycle from four before to four after the
       other's release) and the offset episodes of ``+test=reset_sweep +sweep=a``
   * - E3
     - With ``clk_b`` held low during the power-up reset, the mux cannot leave ``clk_b`` and ``clk_core`` may not
       start, so the core side's registers stay unknown.
     - medium
     - The interface already requires every clock, ``clk_b`` included, to run during a chip reset. The
       specification's Resets section now says so for the power-up reset.
     - ``make own-check-reset-x-netlist`` (every clock running, as required)
   * - E4
     - The joint reset chain counted two cycles per synchroniser, where a two-flop synchroniser can take three.
     - low
     - Corrected to 30.4 ns. Twice the chain is 60.8 ns, inside the 64 ns minimum.
     - ``make own-check-reset-x-netlist`` and both reset sweep runs at 64 ns
   * - E5
     - The crossing table called the new synchronisers reset synchronisers, and the flop counts left out that
       the twelve new flops are not on the scan chains.
     - low
     - Table and counts corrected. From release 2.0 the twelve flops are scan flops on the chains like every
       other register (specification, Scan).
     - Sign-off crossings and the own scan shift check through every chain (``make own-check-scan``)
   * - F1
     - The bank channel inputs (expander lanes to the channels, channel to macro) use about 605 ps in 6 to 8
       levels, 76 to 101 ps a level against 33 to 38 on the merger's gain, so their delay is load and wire, not
       depth. The macro clock's early arrival takes about 30 ps from the paths into a macro, twice the class's
       15.4 ps miss on release 1.3's layout, and the budget left it out.
     - medium
     - The Fast grade budget now takes the macro clock's early arrival off that class, and the plan repairs it by
       buffering and sizing. No useful skew is added, since the macro pins' hold at FF is what the early arrival
       pays for.
     - Sign-off slack of the fast grade (``signoff/dlur_fast.toml``) and the path classes of the final layout
       (``make path-classes``): register to macro +66.3 ps on the layout of r20
   * - F2
     - The mux select (``u_symbol_scheduler.mux_sel``, a ``clk_core`` register) feeds the ``clk_a`` side's
       synchroniser with no exception. Taken as a half-cycle path on the falling edge, as the specification said,
       it would keep 5.9 ps at 813.8 ps and fail with the upper clock-to-output and setup figures.
     - medium
     - The synchroniser samples on the rising edge of ``clk_a`` (RTL), so the path has a whole cycle. The
       specification's Clock mux text is corrected.
     - Sign-off slack in mode A at both grades; measured on the layout of r20, +536.1 ps at the fast grade and
       +626.5 ps at the base grade (SS)
   * - F3
     - The mux switch bound was given only as 452 ps. Held to every grade, each normal mode A phase of the fast
       grade (406.9 ps) would fail, and a bound taken as the half period with no rounding rule fails at a coarser
       time resolution.
     - medium
     - The bound is half of ``clk_a``'s period rounded down to 0.1 ps (452 and 406.9 ps), measured at the
       simulator's 1 ps resolution.
     - ``make own-check-mux-rtl-fast`` and ``own-check-mux-netlist-fast`` (407.0 ps measured), and the base
       grade's pair (452.0 ps)
   * - F4
     - The clock gate enables were said to have 90 to 120 ps less than a register's input; against a register's
       input with its own setup the loss is 32 to 61 ps, and the fast grade's budget was not given.
     - low
     - The Fast grade table gives 543 to 642 ps after clock-to-output.
     - Sign-off slack of the fast grade (clock gate enables are timed as any endpoint)
   * - F5
     - The macros' setup and hold checks are not derated, only their delays, so 5 ps of each check is not
       covered against a 15.4 ps miss and about 1,200 hold buffers on macro pins.
     - low
     - None in the constraints: the macros have a typical view only, and their checks keep its values. The
       specification says so, and every figure on the macros is marked an estimate.
     - Sign-off slack and hold at SS and FF in every mode of both grades
   * - F6
     - The reset figures used the base grade's ``clk_a``: 64 ns is 79 ``clk_core`` cycles in mode A at the fast
       grade, not 71, and the reset sweep's windows were placed at the base grade's clocks, so at 813.8 ps a
       start meant for one cycle of a transfer can land in the next.
     - low
     - Cycle counts given for both grades. The locked bench's reset sweep is run at the fast grade by the
       fast grade's sign-off bench, where its calibrated windows are checked as they stand.
     - ``+test=reset_sweep +sweep=a`` and ``+sweep=b`` in ``signoff/dlur_fast.toml`` (see the README's pending
       list for the fast grade)
   * - F7
     - The plan's budget took 60 ps of flop setup (20 to 30 ps measured), left ``clk_fab``, ``clk_b`` and
       ``rst_core_n`` out of the bounds that move with ``clk_a``, and gave the grid read two depths.
     - low
     - Budget and the list of moving bounds corrected in the Fast grade section.
     - Sign-off slack of the fast grade, every mode
   * - F8
     - The threshold plan gave neither release 1.3's mix nor the run of its swap trial.
     - low
     - The Fast grade section gives release 1.3's 4.8% SLVT, the trial's run (r19) and the limit.
     - Own SLVT share check on the final netlist (``make own-check-slvt``)
   * - F9
     - The fast grade's constraint files read the base grade's, and those read the sign-off tool's SDC procedures
       from its install folder, so they cannot be handed to a chip team as they stand.
     - low
     - The hand-off writes stand-alone SDC from the timer for each grade, mode and corner
       (``build/handoff/sdc/dlur_fast_mode_a_SS.sdc`` and the rest), and the integration notes name the views
       of each grade.
     - ``make handoff``: each SDC read back alone in a fresh session, equal in slack within 1 ps, and the planted
       ``source`` fault rejected
   * - V1
     - A DFE reset that starts just as the core reset ends still sees the core reset for up to three
       ``clk_dfe`` cycles. The first version of the crossing fix then dropped the timer-event request, which the
       core, already out of reset, took as the last event again, so its slots opened at the end of the grid
       sweep while the DFE was still in reset.
     - medium
     - For 16 cycles after its own reset a destination takes nothing, and its acknowledge follows a falling
       request but holds against a rising one, so a request that a stale joint reset clears is no transfer and
       the DFE reset's own event is taken after them (specification, Held-data crossings). Two earlier attempts
       failed (r23): dropping every transfer in those cycles also dropped the DFE reset's own event, and a
       joint reset that forced the core's acknowledge low left the request high against it.
     - ``+test=reset_sweep +sweep=a`` (DFE resets from 8 ns before to 6 ns after the core release, each with
       a section offered in the DFE reset after the core's sweep) at both grades, the crossing assertions
   * - V2
     - The changed ``mux_switch`` run accepted either mode for the frame whose switch point a fabric reset
       spans, although the core keeps MODE_REQ until the reset has ended, so a source that sent the reset value
       during the reset passed the run.
     - medium
     - The run requires the mode from before the reset where the release comes after the latest switch point,
       the new value where the release and one transfer come before the earliest, and accepts either only in
       between (interface, the fabric reset against the switch point).
     - ``+test=mux_switch`` at both grades
   * - V3
     - The specification's mode switch took MODE_REQ when the frame's last symbols finish merging, while the RTL
       takes it when the next frame's first symbol is ready to merge, up to 35,000 ``clk_dfe`` cycles later.
     - low
     - The specification's Mode switch names the switch point as the RTL has it, and the interface gives it.
     - ``+test=mux_switch``, ``make own-check-mux-rtl`` and ``own-check-mux-rtl-fast``
   * - W1
     - The reach was derived from the wire alone. A one-gate fix on the fast grade's worst mode A path
       (+48.5 ps in release 2.1) at the 20 um reach costs 64 to 81 ps with an x1 RVT spare (NAND2 to AO22),
       because the gate's own delay comes on top of the wire's 36 ps.
     - high
     - The spares are LVT, about a fifth faster at SS. The specification separates the wire's part of a fix
       (about 31 ps at the reach) from the gate's (15 to 25 ps a level) and names the fast grade's path classes
       that cannot take an added level of logic in metal, against the units where fixes are likeliest, which
       have the room (Spare cells, Reach and places).
     - ``make spare-reach`` and ``spare-reach-final``, r29; the rehearsal's slack before and after (r32)
   * - W2
     - A two-level fix in the timer on ``clk_dfe`` at the reach costs about 127 ps with RVT spares, against
       the 94.9 ps that mode B's +80 ps bar leaves on the worst ``clk_dfe`` path.
     - medium
     - The specification gives a ``clk_dfe`` and mode B budget beside mode A's, with LVT spares (about 100 ps
       for two levels at the reach), and the timer's slack.
     - r30's mode B setup at both grades
   * - W3
     - An island holds one gate of each kind, so a fix spans several islands. In the trial the third to sixth
       nearest island lay 20.5 to 32.5 um away at the median, and a 9-bit compare needed XNOR2s up to 40.5 um
       away.
     - medium
     - The specification states the size of fix that the islands serve and gives the fourth and ninth nearest
       spare of a kind in release 2.2 (27 and 43 um at the median), so that a fix with many gates on one path is
       known to need slack to match. The mix stays at one gate of a kind so that the spares stay within 2% of the
       cells.
     - Measured on r30's final layout (specification, Mix)
   * - W4
     - With the first and second flop of an island given to the domains with most flops around it, 89
       ``clk_dfe`` flops (worst 48.9 um, in the DFE counters) and 5 ``clk_fab`` flops (worst 47.4 um) had no
       spare flop of their domain within 20 um.
     - medium
     - The spare flops are given to ``clk_fab``, ``clk_core`` and ``clk_dfe`` in turn, each covering its own
       scan flops. ``clk_core`` and ``clk_fab`` then reach every scan flop within 20 um, and ``clk_dfe`` within
       about 32 um, the farthest in the uplink's first stage. The reach check reports the figure for each domain.
     - ``make spare-reach-final``, r29 and r30
   * - W5
     - The clock mux's flops on ``clk_a`` and ``clk_b`` (33) have no spare flop, so a fix of the mux's
       synchronisers cannot be made in metal.
     - medium
     - The specification states that a fix of the clock mux changes how the clock is gated and is not made in
       metal.
     - Specification, Reach and places (a written limit; no run)
   * - W6
     - The plan gave 860 cells and 111.6 um2 from ten-cell islands while it asked for eleven. Above 91 islands
       the spares pass 2% of the cells, and the trial extrapolated to 8,626.6 of the 8,670 um2 goal.
     - medium
     - The islands are placed with exact distances and counted from the layout (87 islands, 957 cells,
       144.6 um2, 1.8%). The area goal is judged by sign-off on the release layout.
     - r30's cell area at both grades, the cell account
   * - W7
     - The ECO configuration named only the resynthesised netlist, so the comparison with the RTL, the bench
       and the gate-level runs would still read the unpatched ``rtl/``.
     - medium
     - Each ECO configuration has its own design file, generated into the build from the patched copy, and
       the directed run of the change as an extra bench.
     - ``make eco-rehearsal`` (r32)
   * - W8
     - ``base_layers`` compares cells and places, not drawn wires, so the routed M1 is not covered. The layer
       list lacked SDT, and SDFHx1 and XNOR2x1 draw M2 and V1 inside the cell.
     - low
     - The layer list names SDT and the shapes inside cells. Keeping M1 whole with ``[frozen] layers`` was
       tried on a trial ECO and failed on the 58 new V1 vias on spare pins, since every pin is on M1; the
       specification states that an ECO draws in M1 only those vias' landing pads.
     - A trial ECO's ``frozen`` run with ``layers = ["M1"]`` (r32)
   * - W9
     - A spare flop ended a scan chain in the trial. Made the first stage of a synchroniser by an ECO, it
       would fail the crossing check.
     - low
     - No chain ends on a spare flop. The stitch treats them like a synchroniser's first stage.
     - The final stitch report of r30 (no chain ends on ``spare_*_flop_*``)
   * - W10
     - 7 of 99 spare flops were resized in the trial, one to LVT, and scan hops to spare flops reached 115 um.
     - low
     - The spare flops are dont_touch from the tree's restitch on, before the repairs, and the final stage
       fails on any resized spare. The long scan hops stay, since a spare flop hangs on its domain's root net
       and the chains follow the tree.
     - ``make pnr-final`` (the final stage's spare check), ``make spare-reach-final``
   * - X1
     - The interface's delay D of the first merge after a mode switch split the path as 10 cycles of the old
       source and 27 of the new. The scheduler's start register lies one old cycle later, so the split is 11
       and 26, and three of the four rows were a cycle too wide. A probe measured D = 49 (A to B) and 43 (B to
       A) at the base grade.
     - medium
     - The interface gives 11 T_old + 26 T_new and the rows 49 to 51, 42 to 45, 48 to 50 and 40 to 42.
     - The probe's run of ``+test=mux_switch`` on the RTL; no bench run checks the rows
   * - X2
     - A fix that also dropped the PRB waiting in the expander's output register at the flush, a PRB that had
       left the FIFO, placed one PRB fewer of the first section at 9 of the 24 starts and still passed, because
       the test bounds the placed PRBs from above only.
     - medium
     - None in the bench. A floor on the placed PRBs needs a bound on the ingress path's latency at the flush,
       which the interface does not give, and the design's own loss (three PRBs) leaves no margin for one.
     - Listed as a weakness in the README; the variant's run
   * - X3
     - The writer's new clause changes nothing at the ports, since the first entry after a flush is always a
       descriptor, whose set-up overrides the section state. With the writer held past the flush by a sweep,
       the clause does not act, and the specification's sentence was inexact for that case.
     - low
     - The clause stays, as the interface states that the writer ends the section. The specification gives the
       held case.
     - ``+test=reset_sweep +sweep=a`` with the clause removed passes, as expected of a change that no port shows
   * - Y1
     - The pointer checks' bound is one entry above the other clock's edges in the sampled interval, so it is
       looser than the former constant of three in places: 4 for the ingress read pointer when a ``clk_fab``
       cycle holds three ``clk_core`` edges at the fast grade, and 4 to 8 on the sample after a mux stop. An
       ingress read pointer cleared from 252 under a running write side passes ``read_pointer_settled`` at the
       fast grade, where the former check failed.
     - low
     - None. Without the extra entry the check rests on the simulator's order of a gated clock's edge against a
       coincident edge of the other clock: a probe that delays ``clk_core`` within the time step made the tight
       bound fail 15 to 17 times a run on legal traffic. The jump assertions still fire on such a clear.
     - Probes of both FIFOs through the clock mux, resets and scan shift at both grades; listed in the README
   * - Y2
     - The comment over the pointer checks gave the interval as the edges between the two samples, while the
       two-stage synchroniser shifts it to the edges two and three samples back (a probe counting the edges
       between the samples failed 18 to 21 times a run after stops), and gave the bound as the reason why a
       cleared pointer never reaches a running side.
     - low
     - The comment names the shifted interval and says that a larger step is a cleared pointer that reached the
       running side.
     - Reading of ``rtl/ingress_fifo.sv`` and ``rtl/prefetch_fifo.sv``
