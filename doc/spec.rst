Tubingenite-DLUR specification
==============================

Tubingenite-DLUR (``dlur``) is the downlink U-plane receiver for one antenna of an 8T8R multi-RAT radio unit. It
takes O-RAN 7.2x sections for one NR 100 MHz carrier (30 kHz, 273 PRBs) and one LTE 20 MHz carrier (15 kHz,
100 PRBs) from the fabric, places them in frequency-domain grids, and hands each symbol to the DFE's shared IFFT in
bin order. The block is hardened flat in ASAP7, and the chip holds eight copies. The ports, registers, drop rules
and reset behaviour seen from outside are in the interface document (Tubingenite-DLUR interface).

Figures that rest on the kit's fakeram timing are estimates, because those macros have a typical-corner Liberty
only. They are marked (est.).

Data flow
---------

=================== ================ ===================================================================
Unit                Clock            Function
=================== ================ ===================================================================
ahb_regs            clk_fab          AHB-Lite slave, configuration, counters, mode request
section_parser      clk_fab          Header decoding and checks, pushes descriptors and PRBs
ingress_fifo        clk_fab, core    128 entries of 256 bits in four 128x64 two-clock macros
prb_expander        clk_core         LANES lanes of block floating point expansion to 16-bit I/Q
grid_writer         clk_core         PRB to bank and row, read-modify-write under the RE mask, hazards
grid_banks          clk_core         Ten 256x128 macros, bank channels, bank select, read register
symbol_scheduler    clk_core         Slots, close order, drain, mode switch
grid_merger         clk_core         Bin-order reads, guard and DC fill, realignment, gain, clears
prefetch_fifo       clk_core, dfe    16 flop entries of 128 bits plus tags
symbol_timer        clk_dfe          Frame pulse to symbol starts and close events
output_ctrl         clk_dfe          Request and grant, output stream, zero fill
uplink_pipe         clk_dfe          Two register stages of 513 bits, south to north
clock_mux           clk_a, clk_b     Glitch-free clk_core source select with scan bypass
=================== ================ ===================================================================

The section parser checks each header and pushes a descriptor entry followed by one entry per PRB into the ingress
FIFO. The core reads one entry per cycle. The expander turns a PRB into twelve 32-bit REs, and the writer places
them as three grid words. When the timer closes a symbol, the writer drains that slot, the merger reads the symbol
word by word in bin order, applies the gain, and fills the prefetch FIFO, clearing every word behind it. The output
controller asks the DFE for a grant and streams the symbol. The core units are grouped in ``dlur_core``.

Clocks
------

The SDC periods are the nominal periods rounded down to 0.1 ps, so they are slightly tighter than nominal.

========== ============== ============== ========== ========== ===========================
Clock      Frequency      Period (SDC)   Setup unc. Hold unc.  Domain
========== ============== ============== ========== ========== ===========================
clk_a      1105.92 MHz    0.9042 ns      30 ps      8 ps       core source, mode A
clk_b      737.28 MHz     1.3563 ns      40 ps      8 ps       core source, mode B
clk_core   clk_a or clk_b as its source                         generated at the mux output
clk_dfe    983.04 MHz     1.0172 ns      30 ps      8 ps       timer, output, uplink
clk_fab    500 MHz        2.0000 ns      60 ps      8 ps       AHB, parser, ingress write
========== ============== ============== ========== ========== ===========================

1/1105.92 MHz is 0.904225 ns, 1/737.28 MHz is 1.356337 ns and 1/983.04 MHz is 1.017253 ns. In scan shift every
clock runs at 10 ns. ``clk_core`` is created on ``u_clock_mux/u_core_clock_or/Y`` with ``clk_a`` as master in
mode A and scan shift and ``clk_b`` in mode B. The four clocks are asynchronous to each other. Every crossing goes
through a ``sync_cell`` or a Gray-coded pointer of a two-clock FIFO.

Ingress
-------

The ingress stream carries 500 M beats/s. A header beat becomes a descriptor entry (symbol n, startPrbu, numPrbu,
reMask, carrier, sectionId). A PRB beat becomes a PRB entry (mantissas, exponent, last-PRB flag). The checks and
the drop rules are those of the interface document. The ingress FIFO has 128 entries, enough for a 100-PRB LTE
section plus its descriptor or for 127 NR PRBs, and is read first-word fall-through on ``clk_core``.

Expansion
---------

Each lane computes ``sat16(sext9(m) << e)`` for one I or Q component. The shift by up to 15 of a 9-bit value spans
24 bits. The result saturates when bits [23:15] are not all equal. With e <= 7 the largest magnitude is
256 x 128 = 32,768, which fits (-32,768 itself is representable), so saturation needs e >= 8. Twelve lanes do a
whole PRB (24 components in pairs) per core cycle. Six lanes take two cycles.

Grid
----

Mapping
~~~~~~~

Word w of a symbol holds subcarriers 4w to 4w + 3 (subcarrier 4w in bits [31:0]). PRB p fills words 3p, 3p + 1
and 3p + 2, with RE k of the PRB in word 3p + k div 4. The mask nibble for word 3p + j is reMask[4j+3:4j].

======= ====== ============= ============== ================================= ================
Grid    Banks  Words/symbol  Rows per slot  Word w of slot s                  Rows used of 256
======= ====== ============= ============== ================================= ================
NR      7      819           117            bank w mod 7, row 117s + w div 7  234
LTE     3      300           100            bank w mod 3, row 100s + w div 3  200
======= ====== ============= ============== ================================= ================

The three words of a PRB fall in three different banks, because three consecutive words never share a residue
mod 7 or mod 3.

Start offset
~~~~~~~~~~~~

The first word of a section is x = 3 startPrbu. Its NR bank and row offset are x mod 7 and x div 7. The writer
computes the quotient once per section as ``q = (x * 2341) >> 14`` and the bank as x - 7q. The writer then
advances bank and row as counters, the bank wrapping at 7 and incrementing the row.

The constant is 2341 = ceil(2^14 / 7), and 7 x 2341 = 16,387 = 2^14 + 3. With x = 7q + r (0 <= r <= 6):

    x 2341 / 2^14 = x / 7 + 3x / (7 x 2^14) = q + (r + 3x / 2^14) / 7

The floor is q as long as r + 3x / 2^14 < 7. Since r <= 6, this holds for every x with 3x < 2^14, that is
x <= 5461. The largest first word of a valid section is 3 x 272 = 816, and the largest word index is 818, so the
multiply and shift is exact over every word of the grid. x needs 10 bits and the product 22 bits. For LTE,
x mod 3 is always 0 and x div 3 is startPrbu, so no multiply is needed.

Bank channels
~~~~~~~~~~~~~

Each bank has a channel next to it that holds the macro's address and write-data multiplexers, a skid entry, and
the read-modify-write merge. A word with a full mask is written directly. A word with a partial mask is read, merged
with the new REs in the channel and written back in the next cycle. A word with an empty mask is skipped. The bank
select serves only the merger. Each macro takes one access per cycle.

The merger has priority on its bank. A writer access that meets a busy bank waits in the bank's skid entry, and
the expander and the ingress read stall while any skid entry is full. Accesses to one bank leave in order, so two
writes of one word are never reordered. A read-modify-write whose word has a write still in the pipeline or in a
skid entry stalls until that write has completed, so masked sections of one symbol merge in stream order.

The kit's behavioural model of the macros ORs the write data into the stored word and returns unknown data after a
cycle without chip enable. Function relies on plain overwrite, because the merger clears words by writing zero, so
the project's simulations give the macro wrappers a model with overwrite semantics. The read register samples a
bank's data only in the cycle after that bank was read.

Grid read timing
~~~~~~~~~~~~~~~~

The grid read is one core cycle: the macro's clock-to-output of 218 ps (est.), the bank select (an AND term next to
each macro and an OR tree along the row, about 250 um of wire and four gate levels) and the setup of the 128-bit
read register. In mode A the cycle leaves 874 ps after uncertainty, and with the macro's access derated to 240 ps at SS
about 634 ps (est.) remain for the select and the register.

Bank budget
~~~~~~~~~~~

A full-mask PRB needs three accesses, a fully masked one six (three reads and three writes). A merger word costs
two, its read and its clear. The table counts accesses per core cycle.

===== ===== ============================ ========================================== ====================
Grid  Banks Merger                       Writer left over                           PRB rate
===== ===== ============================ ========================================== ====================
NR    7     idle                         7, full mask 3 or masked 6                 1 per cycle
NR    7     2 (read, clear)              5, full mask 3                             1 per cycle
NR    7     2                            5, masked 6                                5 per 6 cycles
LTE   3     idle                         3, full mask 3                             1 per cycle
LTE   3     idle                         3, masked 6                                1 per 2 cycles
LTE   3     2                            1, full mask 3                             1 per 3 cycles
LTE   3     2                            1, masked 6                                1 per 6 cycles
===== ===== ============================ ========================================== ====================

The block is built with 6 lanes (see Size), so the expander gives one PRB every two cycles and limits masked NR
and LTE PRBs alike to one every two cycles when the merger is idle. At 12 lanes a masked NR PRB would go at one a
cycle and a masked LTE PRB at one every two, as the table shows. The merger runs at its full rate only while the
prefetch FIFO has room. Over a symbol its duty is the output rate over its own, about 44% in mode A
(983.04 M beats/s out of 2211.84), 40% at the fast grade and 50% in mode B, so the LTE writer keeps on average
about 2.1 accesses a cycle during an LTE merge in mode A. A masked LTE section during an LTE merge therefore runs at
about 0.35 PRB per core cycle, 389 M PRB/s at the base grade and 451 M PRB/s at the fast grade, below the ingress
rate. An LTE merge lasts 1,024 beats (1.04 us), so it adds at most 116 entries to the ingress FIFO at the base grade
and 51 at the fast grade, and the FIFO fills only if it holds the rest when the merge begins. In mode B the expander
alone takes 368.64 M PRB/s, 74% of the ingress rate, so a section burst at the line rate fills the FIFO after about
480 beats at either grade, and ``s_axis_tready`` falls until the burst ends. Nothing is lost.

Rates
~~~~~

================================ =================== =====================
Rate                             Mode A              Mode B
================================ =================== =====================
Ingress stream                   500 M beats/s       500 M beats/s
Expander, 12 lanes               1105.92 M PRB/s     737.28 M PRB/s
Expander, 6 lanes                552.96 M PRB/s      368.64 M PRB/s
Masked NR PRBs, 6 lanes          552.96 M PRB/s      368.64 M PRB/s
Masked LTE PRBs, 6 lanes         552.96 M PRB/s      368.64 M PRB/s
Merger, one word a cycle         2211.84 M beats/s   1474.56 M beats/s
Output stream                    983.04 M beats/s    at most 737.28 M beats/s
================================ =================== =====================

Merger
------

Bin walk
~~~~~~~~

The merger produces one 128-bit prefetch entry per cycle, bins 4m to 4m + 3 of the symbol, 1,024 entries for NR
and 512 for LTE. It reads at most one grid word per entry. A guard entry needs no read. Where the bins of an entry
straddle two words, the merger keeps the upper REs of the previous word in a carry register, so each word is read
exactly once.

Realignment
~~~~~~~~~~~

Bin b of a half holds RE (b + d) mod 4 of word c + (b + d) div 4. The shift d is the number of REs an entry takes
from the previous word.

============= ======= ================ ============== === ===== =========================================
Carrier, mode Half    Bins             Words read     d   c     First entry
============= ======= ================ ============== === ===== =========================================
NR, A         upper   0..1637          409..818       2   409   word 409 RE 2, 3 and word 410 RE 0, 1
NR, A         lower   2458..4095       0..408         2   -615  zero, zero, word 0 RE 0, 1 (entry 614)
NR, B         upper   0..635           159..317       0   159   word 159 RE 0..3
NR, B         lower   3460..4095       0..158         0   -865  word 0 RE 0..3 (entry 865)
LTE           upper   1..600           150..299       3   149   DC zero, word 150 RE 0..2
LTE           lower   1448..2047       0..149         0   -362  word 0 RE 0..3 (entry 362)
============= ======= ================ ============== === ===== =========================================

With d = 3 an entry takes one RE (RE 3) from the previous word. Entry 409 of NR mode A holds word 818 RE 2, 3 and
two guard bins, and entry 150 of LTE holds word 299 RE 3 and three guard bins.

Word 409 in mode A
~~~~~~~~~~~~~~~~~~

NR bin 0 in mode A is RE 2 of word 409, so word 409 serves the first entry (its REs 2 and 3) and the last
(its REs 0 and 1, bins 4094 and 4095). The merger reads it first and clears it at once. Its REs 0 and 1 are kept
in a 64-bit register from that read to the last entry, in place of a second read. No other word serves two
entries that far apart: in mode B and in LTE's lower half the entries are word-aligned, and LTE's upper half
starts after the DC bin.

Gain and pipeline
~~~~~~~~~~~~~~~~~

The gain ``y = sat16((x g + 2^13) >>> 14)`` needs eight 16 x 16 signed-by-unsigned multipliers for the four REs of
an entry, in two pipeline stages. The merger's pipeline is the address, the grid read, the realignment and zero
fill, the two multiplier stages and the FIFO write, six core cycles. A symbol's gain is sampled when its merge
starts. A write to GAIN_NR or GAIN_LTE crosses into the core through a request and acknowledge on a held register,
which takes under 20 ns, so a symbol whose merge starts 1 us after the write uses the new value.

Clears
~~~~~~

Every word read is cleared in the next cycle to its bank, so a slot is empty when it is reopened. In mode B the
merger reads and clears NR words 0 to 317 only. Before it frees the slot it also clears words 318 to 818, which
carry PRBs 106 to 272 written as out of carrier. These 501 extra clears run one per core cycle during the 706 guard
entries (bins 636 to 3459), which read no word, so they are all written before the lower half's first read. The
merge of a symbol ends with the last read of its lower half, when the clear of that word has been written. The
merger then finishes the symbol and frees its slot.

Symbol scheduling
-----------------

Slots and close
~~~~~~~~~~~~~~~

The timer (``clk_dfe``) raises a close for symbol n of each carrier at ``start(n) - CLOSE_LEAD``, and the frame
start and frame cut events. They cross into ``clk_core`` as toggles, one per event type and carrier, and reach the
scheduler in timer order. CLOSE_LEAD has 15 bits, so it is always less than one NR symbol (35,072 cycles), and
closes of one carrier come in symbol order.

The writer applies a close between two ingress entries, in stream order. Entries of that slot after the close are
late or not open. The merger starts a closed slot only when the writer has no access of that slot in its pipeline
or skid entries. The writer drains within 32 core cycles of the close, including a skid entry that waits for the
merger (at most two cycles) and a hazard stall.

Each carrier keeps the number of its last closed symbol. A free slot is assigned the next number of its parity
after it. This gives n + 2 in steady operation, symbols 1 and 2 after a frame pulse that started the timer, and
the next symbols after a cut, whatever the state of the merge when the cut came. After a core reset the number is
unknown. The slots wait for the carrier's next close or frame pulse that the core takes, also during the sweep,
and are assigned once the sweep is done.

A frame cut closes every open slot. The merger takes closed symbols in order of their start, NR first on a tie,
which is the order of their close events.

Close lead
~~~~~~~~~~

The close lead must cover, from the close, the crossing, the writer's drain, the merge and the output queue, so
that the symbol's last beat leaves by its start. The longest queue is at the start of a half subframe, where an NR
and an LTE symbol close in the same cycle and the LTE symbol waits behind the NR one. An NR symbol waits at most
behind one LTE symbol, which is shorter. The DFE is taken to grant within 16 cycles of a request. Figures are in
``clk_dfe`` cycles, with one core cycle 0.889 cycles in mode A and 1.333 in mode B.

=================================================== ============ ============
Step                                                Mode A       Mode B
=================================================== ============ ============
Close event into the core (4 dfe + 3 core cycles)   7            8
Writer drain (32 core cycles)                       29           43
Merger pipeline and FIFO crossing (6 core + 4 dfe)  10           12
NR request, grant and first beat (1 + 16 + 4)       21           21
NR symbol, 2,048 beats (three in four in mode B)    2,048        2,731
LTE merger pipeline (hidden behind NR in mode A)    0            12
LTE request, grant and first beat                   21           21
LTE symbol, 1,024 beats                             1,024        1,366
Total                                               3,160        4,214
=================================================== ============ ============

Mode B's extra clears fall within the guard entries and add nothing. The default CLOSE_LEAD is 6,144 cycles
(6.25 us), 46% over mode B's total.

Reception window
~~~~~~~~~~~~~~~~

The slot of symbol n + 2 opens when symbol n has been merged and cleared, which is at the latest start(n) in both
modes, and it closes at start(n + 2) - CLOSE_LEAD. At the default lead the shortest window is
2 x 35,072 - 6,144 = 64,000 cycles (65.1 us) for NR and 2 x 70,144 - 6,144 = 134,144 cycles (136.5 us) for LTE. Sections must arrive within it. A larger lead shortens the window by the same amount.

Prefetch FIFO
~~~~~~~~~~~~~

The merger stops when the FIFO could not take the entries already in its pipeline. The FIFO must hold those six
entries plus what the output drains during the loop from a read back to the merger: the read pointer's crossing
(3 core cycles), the merger's restart and pipeline (6 core cycles) and the write pointer's crossing (4 dfe
cycles). The output takes one entry every 2 dfe cycles (2.03 ns), or 2.71 ns in mode B.

============================= ============ ============
Item                          Mode A       Mode B
============================= ============ ============
Loop time                     12.2 ns      16.3 ns
Entries drained in the loop   6.0          6.0
Entries in the merger         6            6
Needed                        12           12
============================= ============ ============

Sixteen entries leave four spare, so the output never waits within a symbol. An entry is 128 bits plus the tags
(first, last, carrier, mode, symbol number).

Output
------

The output controller raises ``dfe_sym_req`` when a symbol's first entry is at the FIFO head, keeps the symbol's
tags in its own registers from then on, and sends two beats per entry after the grant. With the first entry
already at the head, the first beat follows the grant within the interface's four cycles. The request and its
carrier are held until the grant through a core or fabric reset. After a flush caused by a core reset, the
controller sends zero beats with ``m_axis_tuser[2]`` set up to the symbol's length (2,048 beats for NR, 1,024 for
LTE), so a request once raised is always served in full.

Mode switch
-----------

The applied mode (the mux select and the NR active PRB count) lives in a ``clk_core`` register. The switch follows
these steps.

1. The scheduler finishes merging the frame's last symbols on both carriers (NR 279 and LTE 139, or the symbols
   closed by a cut). The switch point is the cycle in which the next frame's first symbol is ready to merge: it
   heads the close order, it has been closed for two cycles, the writer has drained its slot and the merger is
   idle. In that cycle the scheduler compares the applied mode with the synchronised MODE_REQ, and that value
   decides the mode of the whole frame. The first symbol is NR symbol 0 when the frame follows a whole frame, and NR
   symbol 1 after a frame start or a cut. The switch point falls within 36 ``clk_dfe`` cycles of its close in mode
   A and 51 in mode B (the first two rows of the close lead table).
2. If they differ, the merger does not start the next symbol and the writer stops reading the ingress FIFO.
3. The scheduler changes the applied mode register. The mux stops ``clk_core`` low and starts it again from the
   other source (about 7 ns).
4. The merger continues with the next frame's first symbol in the new mode, and CNT_MODE_SWITCH counts once.

A fabric reset returns MODE_REQ to mode A, and the core takes that value only after the reset has ended (see
Held-data crossings). Whether it arrives before the switch point depends on when the reset ends and on the phase
of the configuration crossing, so a fabric reset that meets the switch point leaves the next frame in either mode.
The interface lists this case as free.

=========================== ===================================================================================
Item                        During the switch
=========================== ===================================================================================
Ingress FIFO                Write side keeps accepting until full, read side stopped with its pointer stable
Prefetch FIFO               Write side stopped, read side drains the last symbol of the old frame
Slots of the old frame      All merged and cleared before the switch
Slots of the next frame     Symbol 0 closed and waiting, symbol 1 open, both keep their words
Grid words 318 to 818       Hold next-frame NR PRBs 106 to 272 from before an A to B switch, cleared by the
                            mode B merge. Before a B to A switch they were cleared by the last mode B merges.
Close events                Held in the crossing toggles until ``clk_core`` runs again
=========================== ===================================================================================

Sections are range-checked against 273 and 100 PRBs in both modes, so the next frame's full-size sections written
before a B to A switch are kept. The mux switch is over long before the next frame's symbol 0 must be merged, since
symbol 279 closes 35,072 cycles before it.

Resets
------

Every register uses a synchronous reset, because the ASAP7 scan flops have no asynchronous one.

=========== =========================================================================================
Reset       Structure
=========== =========================================================================================
rst_fab_n   Synchronous to ``clk_fab``, timed as an input with 900 ps input delay to every register it
            reaches. The AHB address-phase registers use it directly. The rest of the fabric logic uses
            a registered copy, and ``ahb_hreadyout`` holds the data phase until the copy is released.
rst_core_n  Three-stage ``reset_sync`` on ``clk_core``, the raw reset taken as data, so assertion and
            release are both synchronous.
rst_dfe_n   Three-stage ``reset_sync`` on ``clk_dfe``, likewise.
=========== =========================================================================================

A two-clock FIFO is flushed from either side. The side in reset raises a flush request. The other side, on seeing
it through its synchroniser, clears its own pointer and Gray copy, holds them cleared and returns an acknowledge.
The requesting side then clears its pointers and keeps its port closed until the acknowledge falls after the
release. No side clears a pointer that the other samples, so the other domain never sees a partly cleared Gray
value. A reset of one domain alone does not set the handshake's state to a fixed value, because it must not cut a
handshake under way. From every state the handshake reaches idle through a full flush, and the port stays closed
until then.

While the ingress FIFO's read side is stopped, the core's ingress path returns to its state between sections. The
expander clears its half-PRB phase, so a PRB of which it had taken the first half is lost with the entries in the
FIFO, and the next PRB starts with its first half. While the flush holds, the writer ends its section in the first
cycle in which no entry that left the FIFO before the flush is waiting. An entry that the bank channels or a sweep
still hold when the flush ends is placed, and its section then ends at the next descriptor, which is the next
entry after a flush.

Each side of a handshake also sees the other domain's reset, through a two-flop synchroniser of the other domain's
reset register. While its own reset is asserted and it sees the other side's, a side is in a joint reset. It then
sets its state to idle, drops any pending flush, and clears its pointer and Gray copy in every cycle. The condition
is kept in a register (``joint_reset_seen``) until the own reset ends, so a remote reset that ends first does not
start a flush on this side. Both sides then leave the reset idle, with their pointers cleared, and no flush runs
after the release. A flush cut by a joint reset is not needed any more, because both pointers are cleared by it.
Whether or not its own domain is in reset, a side that sees the other side's reset treats it like a flush request.
It keeps its port closed and its pointer and Gray copy cleared until the reset is no longer seen, so a side whose
reset ends first stays stopped until the other's ends, and a stale joint reset, taken from the synchroniser's copy
just after the other side's release, clears a pointer that the other side does not use.

========================================= ======================================================================
Case                                      Each side after the release
========================================= ======================================================================
Own reset alone                           Flush requested, port closed until the flush ends. The other side
                                          is stopped and cleared from when it sees the reset
Both domains in reset, both see it        Idle, no flush pending, pointer and Gray copy zero
Overlap shorter than the other            The side that saw the joint reset is idle and cleared. The other side
side's synchroniser                       sees a reset alone and runs its flush, which the first side answers
Power-up reset from any state             Idle, no flush pending, pointers zero, request and acknowledge low
========================================= ======================================================================

Where one side sees a joint reset and the other does not, the second side's flush stops its port and clears its
pointer as for a reset alone, and the first side answers it, so both sides start again from zero pointers. This
also holds where the other side's reset has just ended and its synchroniser still shows it. A reset of one domain
while the other is running takes the flush path alone, so a handshake under way is never cut by it (finding S2).
After the power-up reset every register of the four handshakes is known, so the chip's four-state simulations need
no register started known.

The four synchronisers of the other domain's reset are crossings of their own and are listed below. Each output is
read as a level, like a flush request.

=============================================== ============== ============== =============================
Synchroniser                                    Source         Destination    Scheme
=============================================== ============== ============== =============================
``u_ingress_fifo.u_write_flush.u_sync_reset``   ``core_reset`` ``clk_fab``    two-flop synchroniser
``u_ingress_fifo.u_read_flush.u_sync_reset``    fabric copy    ``clk_core``   two-flop synchroniser
``u_prefetch_fifo.u_write_flush.u_sync_reset``  ``dfe_reset``  ``clk_core``   two-flop synchroniser
``u_prefetch_fifo.u_read_flush.u_sync_reset``   ``core_reset`` ``clk_dfe``    two-flop synchroniser
=============================================== ============== ============== =============================

The fabric copy is ``u_ahb_regs.fabric_reset``, and ``core_reset`` and ``dfe_reset`` are the last stages of the
three-stage ``reset_sync`` of each domain. These three registers also reach other domains through synchronisers of
their own, so the crossing entry that names them covers these four as well. The joint reset takes twelve flops, the
two stages of ``u_sync_reset`` and ``joint_reset_seen`` in each of the four handshakes. They are scan flops on the
chains like every other register (see Scan).

The power-up reset needs every clock running, ``clk_b`` included, as the interface requires of the chip reset.
With ``clk_b`` stopped, the mux cannot change its source, ``clk_core`` may not start, and the core side's registers
stay unknown.

The chip reset is the fabric and core resets asserted together. Only it clears the applied mode. While both are
asserted, the mux select is forced to ``clk_a`` before the mux's synchronisers, so that ``clk_core`` runs from a
known source and the core reset takes effect even when the applied mode register is unknown at power-up.

Held-data crossings
~~~~~~~~~~~~~~~~~~~

The configuration, timer-event and counter crossings carry a held register from one domain to another. The source
loads the register and toggles its request in one cycle, and only when the previous request has come back as the
synchronised acknowledge. The destination takes the register in the cycle in which the synchronised request differs
from its acknowledge, and the acknowledge follows the request one cycle later. The held bits therefore stay
unchanged from the request until the destination has taken them, and neither side's reset may change them in that
time. A source reset alone holds the request and the held register, so a transfer under way completes with the bits
it was sent with, and no new transfer starts until the release. During a destination reset alone the acknowledge
follows the request but nothing is taken, so transfers are dropped and the destination's copy keeps its value.

==================== =================== ====================================== ======================================
Crossing             Source, destination Source reset alone                     Destination reset alone
==================== =================== ====================================== ======================================
``u_core_config``    fabric, core        The core keeps the last value taken.   The core keeps its value. The first
                                         After the release the registers' reset transfer taken 16 cycles after the
                                         values (mode A, unity gains) are sent  release brings the current value
``u_dfe_config``     fabric, DFE         As above, with CLOSE_LEAD's reset      As above
                                         value
``u_event_crossing`` DFE, core           An event in flight is taken as sent.   Events are dropped. One that arrives in
                                         The next event reports the DFE reset   the 16 cycles after it is dropped or
                                                                                taken after them
Counter snapshots    core or DFE, fabric The counts are cleared, and the        The copies keep refreshing, since the
                                         snapshots that the fabric keeps        request never stops
                                         requesting read 0
==================== =================== ====================================== ======================================

A joint reset of a crossing's two domains (the fabric reset with the core reset or with the DFE reset, and for the
timer events the DFE reset with the core reset) is taken on the source side when it is in reset and sees the
destination's reset through its synchroniser. It clears the request, while the destination is in reset and takes
nothing, and the source loads nothing until its own reset, at least 64 ns, has ended. The destination's side of the
chip reset sets a configuration copy to its reset value (mode A and unity gains in the core, CLOSE_LEAD 6,144 in the
timer). This is also what makes the handshake registers known after the power-up reset.

The source sees the destination's reset up to three of its own cycles late. It may therefore take the joint reset
just after the destination's reset has ended, and clear a request that the destination has already answered, which
the destination would take as a repeat of the last transfer (a timer event twice, or the configuration from before
the chip reset). For 16 cycles of its clock after its own reset ends, the destination therefore takes nothing, and
its acknowledge follows a falling request but holds against a rising one. A request cleared in that time is then no
transfer, and one loaded in that time, such as the DFE reset's own event after a joint reset, is taken once the 16
cycles have passed. The 16 cycles cover three source cycles, the clear and the request synchroniser at every grade
and mode (13.0 ns at the fast grade's ``clk_a`` against at most 10.1 ns). The counters hold their acknowledge and
take no snapshot for the same 16 cycles after a chip reset, because the fabric side may still be copying the
snapshot that an acknowledge offered just before it.

A full transfer takes at most three cycles of each clock and one more on each side, 13.4 ns from the fabric into the
core in mode B, and a source loads a new value as soon as the previous one has come back, so the destination's copy
follows its source within twice that time once the 16 cycles have passed.

Minimum length
~~~~~~~~~~~~~~

The longest chain is a reset asserted while the mux is switching, in mode B. ``clk_core`` can then be stopped for up
to three cycles of each source (6.8 ns) before the core synchroniser sees anything.

=========================================================== ========= ========= =========
Step                                                        Fabric    Core      DFE
=========================================================== ========= ========= =========
``clk_core`` stopped by a switch in progress                6.8 ns    6.8 ns    6.8 ns
Own synchroniser or registered copy                         4 ns      5.4 ns    4.1 ns
Flush request into the other domain (3 cycles)              4.1 ns    6 ns      4.1 ns
Other side clears and acknowledges (1 cycle)                1.4 ns    2 ns      1.4 ns
Acknowledge back (3 cycles)                                 6 ns      4.1 ns    3.1 ns
Total                                                       22.3 ns   24.3 ns   19.5 ns
=========================================================== ========= ========= =========

The flush request leaves its state register two cycles after the own reset register rises (idle to release to
request), which the table leaves out. The minimum of every reset is 64 ns, more than twice the longest chain with
these cycles added: 32 ``clk_fab`` cycles, 63 ``clk_dfe``
cycles, and 48 ``clk_core`` cycles in mode B (71 in mode A, 79 at the fast grade). The grid sweep after a core or DFE reset (256 core
cycles) comes after the release and is not part of the minimum. The ports stay closed until it is done.

A joint reset has its own chain, from the assertion to every handshake register known. The worst case is the
ingress FIFO's fabric side in mode B with a switch in progress.

================================================================= ==========
Step, fabric side of the ingress FIFO                             Time
================================================================= ==========
``clk_core`` stopped by a switch in progress                      6.8 ns
Core synchroniser (3 ``clk_core`` cycles in mode B)               4.1 ns
Core reset into ``clk_fab`` (up to 3 cycles)                      6 ns
Joint reset taken: state idle, pointer cleared (1 cycle)          2 ns
Request low into ``clk_core`` (up to 3 cycles)                    4.1 ns
Core side's acknowledge register (1 cycle)                        1.4 ns
Acknowledge low into ``clk_fab`` (up to 3 cycles)                 6 ns
Total                                                             30.4 ns
================================================================= ==========

A two-flop synchroniser can take up to three cycles of its clock from the source's change. The other three sides
need 23 to 27 ns by the same steps. Twice the longest chain is 60.8 ns, so the minimum of 64 ns holds for the joint
reset and the power-up reset too.

Clock structure
---------------

Clock mux
~~~~~~~~~

``clock_mux`` has two ``clock_gate`` instances, ``u_gate_a`` on ``clk_a`` and ``u_gate_b`` on ``clk_b``, and an
``OR2x2_ASAP7_75t_R`` instance ``u_core_clock_or`` that drives ``clk_core``. Each gate's enable comes from
registers on the rising edge of its own source, behind a two-flop synchroniser of the select (a side) or of the
grant (b side), and the gate's latch takes it while the source is low. The a side samples ``not sel and not
enable_b`` and the b side ``sel and not enable_a``, so one gate closes before the other opens. A gate changes only
while its source is low, so ``clk_core`` has only whole source phases and stays low during the change. The
shortest phase is that of ``clk_a``, half its period: 452 ps at the base grade and 406.9 ps at the fast grade, each
rounded down to 0.1 ps. The mux switch check measures every phase at the simulator's 1 ps resolution and holds it
to the grade's bound.

In scan shift the test enable of ``u_gate_a`` is ``test_mode``, the test enable of ``u_gate_b`` is tied low and its
functional enable is forced low while ``test_mode`` is high. ``clk_core`` is then ``clk_a`` alone and never
``clk_a`` OR ``clk_b``. Every other clock gate takes ``scan_en`` as its test enable. The mux's registers and the
reset synchronisers are not scanned.

Insertion and skew
~~~~~~~~~~~~~~~~~~

Insertion delay is at most 350 ps for every clock, and 420 ps for ``clk_core`` from the ``clk_a`` or ``clk_b``
pin. The mux adds two gate levels, the ICG and the OR, about 70 ps (est.), which is what the 420 ps allows above
350 ps. ``clk_core`` has one tree from the OR output, balanced for both modes, since the two sources differ only
before the OR. The grid macros' clock pins are on that tree. Skew is at most 80 ps in each domain.

The macros' clock pins lie at the end of their pin edge. The macros are placed R180 and MX so that these pins
face the logic below the row, which keeps the longest clock route to a macro near 120 um from the mux at the centre
of the core logic.

Hold
~~~~

Hold binds at FF. The tree stage and the global route stage repair hold to a margin of 20 ps on their own wire
estimates, and the routed repair to 10 ps on extracted wires, which leaves the block margin for the chip's flat
timing. From release 1.2 hold repair uses the kit's hold buffers (HB1xp67 to HB4xp67), which give more delay per
cell than a BUFx2. The flow's dont-use list bars the kit's weak cells, and these with them, so they are allowed only
while hold is repaired.

The parser's input registers (``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``) and the uplink's first stage
(``ul_in_data``, ``ul_in_valid``) capture a port through its buffer alone. The input delay is referenced to the
register whose clock arrives nearest the domain's mean, so the hold need is the input register's late arrival
against that register's early arrival, plus the 8 ps hold uncertainty and the register's hold time. That is 20 to
35 ps at FF, against 10 to 22 ps of port buffer and wire. Clocking these registers from one level higher in the
tree gained only 4 ps on the parser and 6 ps on the uplink, because the wire from the higher net costs nearly what
the leaf buffer did and the reference register moves with the domain's mean, and the uplink's second stage lost
as much on its own hold. These registers therefore stay where the tree builder puts them, and their hold buffers
stay. The input delays are those of the specification and are not changed.

``clk_dfe`` keeps its period in mode B, where ``clk_core`` slows to 1356.3 ps, so mode B's setup margin is that of
the ``clk_dfe`` paths. The flow's repairs therefore time ``clk_dfe`` with 70 ps more setup uncertainty than the
constraints give, so that they keep about 80 ps on those paths at SS. The delivered constraints are unchanged.

Clock gating
------------

Most of the core's storage holds its data between transfers, while the clocks run on. In the sustained mode A
workload of release 1.0 the ingress stream is valid in 3.4% of fabric cycles and the output stream in 13.7% of DFE
cycles. Of the 106.9 mW, 36.0 mW are the specification's fixed 3 mW per 256x128 macro and 1.5 mW per two-clock
macro, and 70.4 mW come from clock pins: 48.9 mW in the macros, 14.6 mW in the flops and 6.9 mW in the clock tree.
Release 1.1 therefore gates the clock of every macro and of each register group that holds data between
transfers. The target is 70 mW for the mode A workload, and mode B must come out lower.

Gates and enables
~~~~~~~~~~~~~~~~~

Every gate is a ``clock_gate`` instance, with its enable taken from the valid or write logic that already loads its
registers. A gated group loads in exactly the cycles in which its gate is open, so its registers keep no hold
multiplexer of their own unless the group has several loads under one gate. An enable is known before the rising
edge of the cycle in which the group loads, either as a register output (R) or as logic of the same cycle (C).

===================================== ======= =========== ===================================================== ===
Group                                 Clock   Gates       Enable                                                R/C
===================================== ======= =========== ===================================================== ===
Grid macro clock pin                  core    10          ``pin_ce``, the macro's own chip enable               R
Ingress FIFO macro, write clock       fab     4           ``write_enable`` (push and not stopped)               C
Ingress FIFO macro, read clock        core    4           ``read_enable`` (not empty, room in head and skid)    C
Bank channel request register         core    10          request valid and not held                            C
Bank channel skid entry               core    10          skid free or issuing, with a request held             C
Bank channel macro address and data   core    10          sweep, clear, merger read or clear, or writer issue   C
Merger realignment register           core    1           ``tag_4.emit``                                        R
Merger carry and held REs             core    2           every entry (``tag_4.valid``) or start, and priming   R
Merger first multiplier stage         core    8           ``align_valid``, one gate per 16-bit component        R
Merger second multiplier stage        core    8           ``product_valid``, one gate per component             R
Merger queue entry                    core    4           queue write to that entry                             C
Merger output register                core    1           output free and a word to load                        C
Merger symbol set-up                  core    1           ``start``                                             R
Prefetch FIFO entry                   core    16          push taken and write pointer on that entry            C
Ingress head and skid registers       core    2           head load, skid load                                  C
Expander entry (6 lanes)              core    3           descriptor taken, first and second half of a PRB      C
Core event counters                   core    8           each count's reset or event, snapshot request         C
Section parser beat and push data     fab     2           beat accepted, descriptor or PRB pushed               C
DFE event counter                     dfe     2           count's reset or event, snapshot request              C
===================================== ======= =========== ===================================================== ===

These add 106 gates to the 18 of release 1.0 (uplink stages and mux). The uplink's two stages and the clock mux
keep their gates unchanged. The carry register loads on every entry, guard entries included, so it holds zero after
a guard run. Small groups are left free, because a gate's own clock pin costs about as much as a few flops: the
merger's address stage and tags, the scheduler, the writer (88 flops), the timer, the output controller (97) and the
configuration registers, which change only on an AHB write. The 128-bit read register of the grid is also left
free, because it captures the one-cycle grid read and draws 0.2 mW.

Gate placement
~~~~~~~~~~~~~~

A macro's gate sits beside the macro's clock pin and drives that pin alone. It is an ICGx8DC, because the pin and
its wire load it with about 26 fF, on which an ICGx1 gave 92 ps of delay and 160 ps of slew at FF, and an ICGx5
61 to 63 ps of slew at SS, over the 60 ps that every pin of the clock tree must meet. A register group's
gate is placed among its registers by the placer. The tree builder then copies it for each cluster of its registers,
so that every copy drives one leaf cluster and stands where a leaf buffer would, and balances the gated leaves
against the free ones.

From release 1.2 the macro's gate is fed from the input of the leaf buffer that clocks most of the registers
launching into the macro: the bank channel's pin registers for a grid macro, and the write-side or read-side
registers for each clock of an ingress FIFO macro. The gate is joined after the tree is built and before the
tree stage's repairs, so the tree builder does not balance it. A gate copy hangs below a leaf buffer, so the
launching registers are one leaf buffer and one gate copy below that net, and the macro clock, one gate below it,
arrives ahead of them, with the tree down to that net common to launch and capture. Where the launching registers
sit below a gate that has a buffer tree of its own, the count goes to the buffer above that gate, so the macro's
gate always hangs on a net that no other gate controls. Registers under other leaves launch into the same macro
(part of the address and data of a channel whose copies are spread), and those pins keep the skew of their own
branch, so some of them still need hold buffers. Only leaves whose input arrives within 15 ps of the median leaf
input of the clock are taken, because the tree builder hangs a few leaves two or three levels higher than the
rest, and the net above such a leaf runs a whole level ahead (release 2.0's first layout put a grid macro's clock
35 ps ahead of the other macros' that way, and missed the 80 ps skew). Where none of the launching registers'
leaves qualifies, the nearest leaf that does feeds the gate. Release 1.1 fed the gate beside the nearest leaf buffer instead, which was often on another
branch than the channel's registers, so the macro clock arrived about 36 ps after them at FF with only the first
level of the tree in common. The macro's hold time is 50 ps at every corner, so that cost a hold buffer chain on
most macro inputs. The macro's setup time is also 50 ps, and the earlier clock takes about 30 ps from the paths
into a macro at SS, where release 1.1 had at least 75 ps. The read data leaves the macro earlier by as much.

From release 2.1 each macro's gate is fed through a BUFx12f of its own, placed beside the chosen leaf buffer with
its input on the leaf's input net. In release 2.0 the gate hung on that net directly, which already carried the
leaves of its branch, and the added wire across to the macro slowed the edge at the gate's clock input to 93.7 ps
at SS. The buffer's delay is mostly made up by the faster gate, so each macro clock stays within 13 ps of its
release 2.0 arrival and still arrives 3 to 19 ps ahead of its launching registers. After the tree is built, the
driver of any clock net above the leaves whose estimated slew at a load exceeds 50 ps is taken one size up, twice
at most, since routing adds up to 10 ps to that estimate.

Scan and test
~~~~~~~~~~~~~

Every gate added here takes ``scan_en`` as its test enable, like the uplink's. In scan shift ``scan_en`` is high, so
every gate is open and each chain shifts through all its flops. In capture ``scan_en`` is low and each gate follows
its functional enable, which comes from scanned flops, so capture is the functional logic as it would be clocked.
``test_mode`` leaves these gates alone. The macros' gates are opened in shift as well, and the macros then see the
chip enable that the chains shift through ``pin_ce``, as they did in release 1.0.

Reset and power-up
~~~~~~~~~~~~~~~~~~

The gated data registers have no reset, except the event counters, whose enable includes their reset, so the gate
is open while the reset is asserted and the count is cleared as before. Every enable is a function of registers
that the domain's reset clears, or of the flush handshake's state, so it is low from the first cycle after the
reset is released, or one cycle later where a reset register feeds it through one stage. At power-up, before any
reset, an enable can be unknown and the registers behind it are unknown, as they are in release 1.0. A closed gate
needs no clock edge to stay closed, so a mux switch, which stops ``clk_core`` low, leaves every gate in the state it
had, and each gate's latch takes the enable again while ``clk_core`` is low before the first new edge.

Timing
~~~~~~

A gate's clock pin is ahead of its registers by the gate's own delay, 35 to 55 ps at SS, since each copy drives
its registers directly. The gate's enable setup at SS is 57 to 66 ps (Liberty, ICGx1 to ICGx3 at 10 to 40 ps of
clock slew). An enable therefore has about 90 to 120 ps less than a register's data input in the same cycle, which
leaves about 690 ps of logic after clock-to-output in mode A. The registered enables (R) have most of the cycle,
and the same-cycle enables (C) are two to ten gate levels. Hold into a gate's enable has the gate's delay less the
skew between the launching register and the gate, which can be negative, so hold repair covers these paths like
any other.

A macro's gate and the launching registers' leaf buffer hang on the same net, so the grid read's one-cycle path
gains the leaf buffer's and the gate copy's delay less the macro gate's, and the paths into the macro lose as much. Insertion and
skew are measured on the layout. In release 1.1 the longest way through the ``clk_core`` tree has six cells against
four, with 298 ps of insertion (limit 420 ps) and 54 ps of skew (limit 80 ps) at SS, and the worst setup path is no
longer the grid read but the merger's gain multiplier.

Power estimate
~~~~~~~~~~~~~~

A grid macro takes about four accesses per word and symbol (write or read and write back, merger read, clear). The
workload runs symbols about 1.9 times faster than real time, so an NR bank is clocked in about 2.2% of core cycles
and an LTE bank in about 0.9%. An ingress macro is clocked in 3.4% of fabric cycles and 1.5% of core cycles.

=========================================== =========== ======================
Class                                       1.0 (mW)    1.1 estimate (mW)
=========================================== =========== ======================
Macros' fixed power from the specification  36.0        36.0
Macros' Liberty power                       48.9        about 2 (est.)
Flops                                       14.6        about 4
Clock tree and gates                        6.9         about 4
Logic and buffers                           0.5         0.5
Total                                       106.9       about 47 (est.)
=========================================== =========== ======================

The macro figures rest on the kit's typical-only macro views and are estimates. The release 1.1 layout draws 45.8 mW
(est.) in the mode A workload: the macros' Liberty power 2.6 mW, the flops 2.4 mW, the tree 3.8 mW and the gates
0.6 mW.

Uplink
------

The uplink bus (512 bits and valid) is registered on ``clk_dfe`` as it enters on the south edge and again before
it leaves on the north edge, which gives exactly two cycles. The data registers load only with valid, through one
clock gate for each 64 bits and each stage. The registers have no reset. The second stage lies along the top of
the logic band, just under the macro row, and its outputs cross the macros on M7 to the north pins.

Floorplan
---------

Die size
~~~~~~~~

The outline is a rectangle 3:2 wide at 52% starting utilization, macros included. With the cell area A_cells
from the first synthesis and the macro area A_macros = 10 x 16.72 x 84 + 4 x 8.36 x 33.6 = 15,168 um2:

    A_core = (A_cells + A_macros) / 0.52,  W = sqrt(1.5 A_core),  H = W / 1.5

The die adds a core margin of 2.16 um on each side. The grid macros' pins must lie on M4 tracks, which holds on
one row in eight, so the die height is taken from those rows and the width follows at 3:2, and of the candidates
the one nearest 52% is taken. The macro row needs W >= 10 x 16.72 + 5 x 14 = 237.2 um, which leaves no room for
gaps between pairs, so the pairs stand back to back one placement site apart and each channel widens.

================ ============ ============= ======================== ====================== ============
Release          A_cells      A_core        Die                      Core                   Utilization
================ ============ ============= ======================== ====================== ============
1.0              7,542 um2    43,621 um2    260.82 x 173.88 um       256.50 x 169.56 um     52.2%
1.1              6,460 um2    41,594 um2    254.34 x 169.56 um       250.02 x 165.24 um     52.4%
================ ============ ============= ======================== ====================== ============

The channels are 17.8 um wide in release 1.0 and 16.5 um in release 1.1. Release 1.1's gated registers have no
hold multiplexers, so its cell area and its die are smaller.

Macros
~~~~~~

The ten grid macros (16.72 x 84 um) stand in one row along the north edge of the core, as five face-to-face pairs
with about 14 um between the pin edges of each pair. The left macro of a pair is R180 and the right one MX, which
puts the clock, address and enables at the bottom of the row and the read data at the top. From west to east the
pairs are NR0-NR1, NR2-NR3, NR4-NR5, NR6-LTE0 and LTE1-LTE2. Each channel holds its two banks' channels (write data
multiplexers, read-modify-write merge, skid entries) and the first term of the bank select.

The four ingress FIFO macros (8.36 x 33.6 um) form a block of about 27 x 67 um at the west end of the band below
the row, as two columns face to face with a 10 um channel between their pin edges. Two rows of grid macros would
not fit the height.

Below the row, the logic runs from west to east in the order of the data flow: the parser and registers near the
west pins, the expander, writer and scheduler under the middle of the row, then the merger, prefetch FIFO and
output controller above the south pins. The clock mux sits at the centre of the core logic.

Pins
~~~~

======= ===================================================================================================
Edge    Pins
======= ===================================================================================================
west    s_axis_*, ahb_*, clk_fab, rst_fab_n, scan_in, scan_out, scan_en, test_mode
south   m_axis_*, dfe_*, ul_in_data, ul_in_valid, clk_a, clk_b, clk_dfe, rst_core_n, rst_dfe_n
north   ul_out_data, ul_out_valid
======= ===================================================================================================

``ul_out_data[i]`` has the same x as ``ul_in_data[i]``, which is the pin order given to both neighbours. The
uplink pins are spread at a constant pitch over the width, bit 0 at the west, and ``ul_*_valid`` follows bit 511.
The other south pins use the next pin layer, with the output stream and grant at the east end under the output
controller and the clocks and resets near the centre. The west edge has about 420 pins and the south about 600,
a pitch near 0.4 um.

Power grid
~~~~~~~~~~

============ ===========================================================================================
Layer        Use
============ ===========================================================================================
M1, M2       Standard cell rails
M5, M6       Mesh over the core every 2.7 um, crossing the macros' M4 supply pins
M8, M9       Straps 2.0 um wide, every 12.5 um per rail, which are the block's supply pins
============ ===========================================================================================

Signals route on M1 to M7. IR drop is read with sources at the chip's bumps, a 16 um pad every 50 um for each
rail, and with the ten 256x128 macros at 3 mW each and the four two-clock macros at 1.5 mW each (36 mW), plus the
cells' power from the workload run. The limit is 3% of the supply on each rail. The four two-clock macros
draw about a fifth of the block's power in one corner, so the mesh is twice as dense as a plain block needs, and
the bump array is centred on the die (the integration notes give its positions). The drop is 0.84% on VDD and
0.76% on VSS (est.) in release 1.1, down from 2.84% and 2.23% in release 1.0, because the clock gates cut the
cells' and macros' power from the clocks.

Scan
----

Each chain stays in one clock domain (``clk_fab``, ``clk_core``, ``clk_dfe``) and holds at most 400 flops. ASAP7's
SDFH has only an inverted output, so each chain inverts once per flop and the pattern generator takes the parity
from the chain's length. The reset synchronisers and the mux's registers are not scanned. Every other flop is
scanned, the flush handshakes' ``u_sync_reset`` stages and ``joint_reset_seen`` included. No chain ends on the
first stage of a synchroniser. ``scan_en`` reaches the flops through a buffer tree built after placement. The
flops are swapped after the floorplan and stitched by location after the first global placement, which gives the
chains their ports, domains and lengths for placement.

Once the clock tree stands, the chains are stitched again in the order of the tree, so that a hop joins two flops
on the same gate copy or leaf net wherever it can. In release 1.1 the chains followed location only, and neighbours
hung on different gate copies. A hop between two copies sees their skew, and at FF the median hop met hold by only
17 ps, under the repair margin, so most of the 4,600 hops took a hold buffer. Within each domain the leaf buffers
are visited in a nearest-neighbour tour from the west edge, the clock nets of a leaf (its own net and the gate
copies below it) in a tour, and the flops of each net in a tour. The order is cut into the domain's chains, each
keeping its scan port and an equal share of the flops, and the buffer that drives each scan output is moved beside
the chain's new last flop. No chain ends on a synchroniser's first stage. Every chain stays in one domain and on
one clock edge, so no lock-up latch or negative-edge hop is needed. A hop between two leaves or two gate copies of
the same clock keeps the skew between them, at most the domain's 80 ps, and hold repair covers it in scan shift
like any other path. The stitch report of the tree is the one that the scan check and the hand-off use.

The first synthesis gives 12,984 flops, of which 24 (the reset synchronisers and the mux's registers) are not
scanned. In release 2.0 the scan swap takes 12,957 flops and leaves out 39 of the same two kinds, and in release
2.1, whose crossings add a synchroniser and five settling counters, 12,979 flops and the same 39. SCAN_CHAINS is 40:
31 core chains, 5 DFE chains and 4 fabric chains, each of at most 400 flops (338 at the most in the routed block).

Spare cells and metal-only ECOs
-------------------------------

The chip's eight instances share one set of base-layer masks, so a fix found after tape-out must be made in metal
and vias only. The layout therefore holds islands of unused cells, the spares, spread over the whole standard-cell
area, and a scripted ECO stage maps the new logic of a changed netlist onto them. From release 2.2 the spares are
part of every layout.

Mix
~~~

Each island holds eleven cells. Fixes are likeliest in the timer and scheduler (counts and compares), the crossings
(one more synchroniser stage or a held-data enable), the registers (a decode term and one more status or control
bit) and the merger's control (one more condition on a state change). The mix covers those with one cell of each
kind but the flop, which has two. A fix of about 20 gates and four flops takes four to six neighbouring islands,
and a fix that needs many gates of one kind (a 9-bit compare takes nine XNOR2) reaches further, to the ninth
nearest island. In release 2.2 the fourth nearest spare of a gate kind lies 27 um from a cell at the median (49 um
for 95% of cells) and the ninth 43 um (77 um), from a sample of 4,000 cells of the final layout. A fix whose gates
all sit on one path therefore takes the reach's wire cost several times over, and is for paths with slack to
match.

======== ============ ====================================================================================
Kind     Cell         Use in a fix
======== ============ ====================================================================================
inv      INVx2        Inversion, the select of a multiplexer, the true output of a spare flop
buf      BUFx4f       A long net split in a timing fix, or a stronger driver for a long ECO wire
nand2    NAND2x1      Address and state decode, enables
nor2     NOR2x1       Address and state decode, enables
aoi21    AOI21x1      A term added to a condition, the set or clear of a flag
oai21    OAI21x1      A term added to a condition, the set or clear of a flag
xnor2    XNOR2x1      Compares and count bits in the timer and scheduler
ao22     AO22x1       A 2-input multiplexer with the island's inverter on the select, a register's load enable
flop     SDFHx1       A new state bit, scanned like every register
tie      TIELOx1      Holds the island's inputs low
======== ============ ====================================================================================

The kit has no 2-input multiplexer cell, so an AO22 with the inverter serves as one. The gates are x1 and the
inverter and buffer x2 and x4, which drive an ECO wire of the reach below. Every spare is LVT. A threshold implant
is a base layer and cannot be changed in an ECO, and an LVT gate at SS is about a fifth faster than an RVT one
(NAND2x1 39.5 against 49.5 ps into 5.8 fF), which a fix on a path of the fast grade needs. The spares' leakage is
small beside the block's, and no spare is SLVT.

Reach and places
~~~~~~~~~~~~~~~~

Every standard cell must lie within 20 um (Manhattan, centre to centre) of a spare of each kind. The reach comes
from the wire delay that a mode A path at the fast grade can take. A spare d um away from the logic that it joins
adds about 2d of wire. At SS an x1 LVT spare drives about 5.1 kOhm and a typical x2 driver ahead of it 3.2 kOhm,
and a wire has 0.173 fF and 32 Ohm per um, so the detour costs about 1.44 ps per um of d plus the wires' own
delay, about 31 ps at d = 20 um. That is the wire's part of a fix. The spare gate's own delay, about 15 to 25 ps for
one level of an x1 LVT gate at SS, comes with the fix wherever the spare stands, so a fix that adds one level of
logic at the reach costs about 45 to 55 ps, and one that replaces a gate costs the difference.

At the fast grade a register path of ``clk_core`` in mode A has 813.8 ps, and release 2.1's worst mode A slack at
SS was +48.5 ps. The classes of the fast grade table (merger gain, close order queue, start offset quotient, event
counters, bank channel inputs) run within about 60 ps of their bound, so a fix that adds a level of logic in those
paths cannot be made in metal at the fast grade and needs a layout. The units where fixes are likeliest have more
room: the AHB registers and the fabric side of the crossings run on the 2 ns ``clk_fab``, the timer on ``clk_dfe``
(1.017 ns, more than 200 ps of slack in mode A), and the crossings are bounded by the faster clock's period with
most of it to spare. In mode B, where ``clk_core`` runs at 1.356 ns and the bar is +80 ps, a ``clk_dfe`` path of
the timer with a two-level fix at the reach (about 100 ps) needs 180 ps of slack, and the timer's worst path has
+214 ps at SS in mode B in release 2.2.

The islands are placed by the flow stage ``spares`` after global placement. It reads the rows of the floorplan,
which are cut around the macros and so cover exactly the area where standard cells can stand, samples them every
2 um along every fourth row, and covers the samples greedily with islands of 17.5 um reach, dropping any island
that the others make redundant. The 2.5 um between 17.5 and 20 um leave room for the island's own width (its
eleven cells stand in three rows about 2.2 um wide), for the rows between samples and for legalisation. The cover follows the data flow's area without a separate rule: the band
under the macro row from the ingress FIFO block in the west to the output controller in the east, the FIFO block's
channel, and the five channels between the grid macro pairs, each of which takes about five islands in a column.
Release 2.2 has 87 islands, 957 cells (1.8% of the 52,316 placed standard cells) and 144.6 um2 of cell area.

Each island's two flops are given to the clock domains in turn, ``clk_fab``, ``clk_core`` and then ``clk_dfe``. Each
domain takes a free flop in the island that reaches most of its scan flops not yet within 17.5 um of a spare flop
of its own, until all are, and the remaining flops take the domain with most scan flops around the island. A new
state bit can so take a spare flop of its own domain near the logic around it, also where two domains meet, such
as the fabric and core sides of the ingress FIFO or the core and DFE sides of the prefetch FIFO. In release 2.2,
87 spare flops are on ``clk_core``, 73 on ``clk_dfe`` and 14 on ``clk_fab``, and the farthest scan flop of
``clk_core`` and ``clk_fab`` lies within 20 um of a spare flop of its domain. ``clk_dfe`` takes its flops last,
and its farthest scan flops, in the uplink's first stage along the south edge, lie about 32 um from one, where
an uplink fix is unlikely. The 33 flops of the clock mux on ``clk_a`` and ``clk_b`` get no spare flop. A fix of
the clock mux changes how the clock is gated and is not made in metal.

Electrical state
~~~~~~~~~~~~~~~~

Every gate input and the flops' data inputs are tied to the island's TIELOx1, and every gate output is left open.
The spare flop's clock input is on its domain's clock tree, and its scan input, scan enable and output are stitched
into the domain's chains like every other flop's, so every register of the block is still on a chain and the scan
shift simulation shifts through the spares. A spare flop is therefore a sink of its tree, and the skew, insertion,
clock slew and power figures of release 2.2 include it. The spares' leakage and the spare flops' clock power are
part of the power figure; the tied inputs never switch.

The gates, the ties and the tie nets are marked dont_touch when they are created, so that no repair resizes,
buffers or removes them as unloaded. The flops must stay free until the clock tree is built, because the tree
builder connects their clocks. They are marked dont_touch once the tree stands and the chains are stitched in its
order, before the tree stage's repairs. No chain ends on a spare flop, so that an ECO can make any spare flop the
first stage of a synchroniser. The final stage fails if any
spare is missing or has another cell. ``make spare-reach`` holds the placed design to the reach of every kind in
CI, and the final layout in the layout checks.

Layers of a metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's layer map puts the devices and the local interconnect below M1: well, fin, gate, dummy gate, gate cut,
active, the N and P selects, SDT, the LVT and SLVT implants, LIG, LISD and V0. These are the base layers, together
with every cell's place and orientation, the filler cells included, and a metal-only ECO changes none of them.
Sign-off's ``base_layers`` compares exactly the cells and their places, fill too, which covers every shape drawn
inside a cell, including the M1 pins and the M2 and V1 that a few cells (SDFHx1, XNOR2x1) draw inside themselves.
A metal-only ECO may change the signal wires and vias from V1 to V6 and M2 to M7, the signal layers of the router.
In M1 it draws only the landing pads of new V1 vias on the cells' M1 pins, because signals never route in M1.
The ECO configurations therefore cannot keep M1 whole with ``[frozen] layers``: tried on a trial ECO, that check
found 58 new V1 vias, each on a spare's pin. It keeps
the supply mesh on M5 and M6, the straps on M8 and M9 and the pins. The flow draws no metal fill, so no fill is
redone after an ECO. The filler cells are base layers and stay where they are.

ECO stage
~~~~~~~~~

A change after the freeze keeps ``rtl/`` and the flow as they are, so that make still rebuilds the released
database. The change is a patch in ``eco/`` that make applies to a copy of the RTL, and the copy is synthesised
with the same script as the release. The ECO stage reads the released routed database, finds the logic of the
patched netlist that has no equivalent net in the routed design, maps that logic onto the spare kinds, places
each new cell on the nearest free spare of its kind (a new register on a spare flop of its own domain), cuts the
spares' tie connections, and routes the changed nets in metal. No cell is added, moved, removed or resized. Each
grade has its own ECO sign-off configuration with the same locked limits, a ``[frozen]`` table that keeps
``base_layers``, the pins, the pin order and the outline against the released database, and the resynthesised
patched netlist as ``files.synth``, so that equivalence proves the change. The ``[frozen]`` start is the released
database's DEF, because the sign-off command's reader does not take the layout tool's newer database schema.

The changed logic is found by simulation. Both netlists are simulated in functional mode on the same random
patterns, with register outputs and input ports shared by name, and every net of the patched netlist is matched to
a routed net with the same or the complementary response. A register whose next state differs, or that is new, is
rebuilt from the cheapest matched nets, and the match is checked again on a second, independent set of patterns.
The cover is mapped onto the spare kinds by the script itself. A new register takes a spare flop of its domain and
keeps the spare's name, its clock leaf and its place in the scan chain. Its inverted output net takes the
register's name with ``_n``, by which the crossing entries name it. The stage can also put a spare buffer on the
longest net of the worst fast grade mode A path, and keeps it only if the routed path gains. A new net gets no
repair, since that would add or resize cells.

The rehearsal of release 2.2 (Late PRB flags in STATUS, in ``eco/rehearsal``) adds two STATUS bits, ten flops in
the core and fabric domains and 23 gates, and ``make eco-rehearsal`` rebuilds it on the released database and signs
it off at both grades. It is not released.

Verification
------------

The testbench drives the ports only. In every run but the reset sweep, which makes its own sections, each output
beat is checked against the Python model's expected grid for the run's case. Each run below is a plusargs line of
the bench. The sign-off command runs them on the RTL and on the synthesized and routed netlists, and measures
coverage and mutants with them.

======================== ==========================================================================================
Run                      What it checks
======================== ==========================================================================================
``workload``             Sustained mode A traffic on both carriers, every RE, the ingress rate against the line rate
``mode_b``               Mode B traffic, out-of-carrier PRBs, grants at three beats in four
``masked``               Complementary masked sections on both carriers, masked LTE during an LTE merge in mode A,
                         and a full ingress FIFO in mode B
``close_sweep``          A close at every offset across a section, then the next symbol of that slot
``mux_switch``           Switches from A to B and back under ingress traffic, then a fabric reset at a switch point,
                         whose frame may take either mode, then switches in both directions with the ingress port
                         taking a beat in every ``clk_fab`` cycle through the switch point and the mux's stop
``resets``               Each reset alone and together at random points in traffic, twice from random start states
``errors``               Malformed, truncated, out-of-range and late sections against the counters
``ahb_uplink``           Registers, a fabric reset with an access in its first cycle, the uplink bus
``long_frame``           A frame with a core reset in its middle
``reset_sweep +sweep=a`` Each reset alone and all three together at 64 ns in mode A, started in every cycle of one
                         transfer of each crossing, and joint resets of the two domains of each FIFO
``reset_sweep +sweep=b`` The windows of ``+sweep=a`` in mode B, and resets during a mux switch in both directions
======================== ==========================================================================================

The reset sweep covers the configuration, counter and timer-event handshakes, the flushes of both FIFOs requested
from each side, and the ingress and prefetch pointer transfers. Each start is placed from the request edge, which
the testbench derives from a port event and the clocks that it drives, and the free-running handshakes are restarted
at a fixed ``clk_a`` to ``clk_fab`` phase. The windows were placed once with probes of the request, acknowledge and
pointer signals in a separate harness, so a change of a synchroniser's depth must be followed by placing them again.
After each reset the run checks the gain and data of a symbol at the output, the counters, the registers and the
timer lock. Throughout, it checks that no port takes a transfer while the logic behind it is in reset, and that an
AHB write, an ingress header and a frame pulse offered in the first cycle in which the domain is out of reset are
taken.

The first part (``+sweep=a``) runs in mode A. It starts with 24 fabric resets against the expander's two halves of a
PRB. Each sends a 20-PRB section of NR symbol 2 at the line rate and starts the reset in one of 24 consecutive
``clk_fab`` cycles, from 12 cycles before the edge that takes the section's last beat to 11 after it. A section of
NR symbol 1 with one to three PRBs under one of three masks follows in the first cycle after the release, and a cut
sends both symbols, which are checked in every bin. The second section must be placed as sent, and each PRB of the
first either as sent or not at all, the placed ones a prefix of those taken before the reset. A probe of the
expander at the base grade found it between the halves of a PRB at four of the starts, and the expander without the
flush's clear of its half fails the run at exactly those four. Besides each reset alone and all three together, the
first part asserts the fabric and core resets and the core and DFE resets of each FIFO together, started in every
cycle of each pointer and flush transfer of that FIFO, and 116 episodes in which the second reset starts from 4 ns
before to 10 ns after the first ends, so that one side sees a joint reset and the other does not. The second part
(``+sweep=b``) repeats the windows in mode B and asserts each reset alone and all three together in every cycle from
a close event to the first ``clk_core`` edge of the new source, in both switch directions. Besides the 24 starts
against the halves, the two parts hold 24 windows with 1,017 reset starts. After each episode the sweep also checks
the mode bit of ``m_axis_tuser``, STATUS.APPLIED_MODE and CNT_MODE_SWITCH, and after every joint reset that STATUS
shows no flush after the release. Run on release 1.2's RTL, which flushes after a joint reset, the sweep fails only
this no-flush check.

Each crossing that carries held data also checks itself. The configuration and timer-event crossings assert that the
held register does not change while the request is out, and that it was unchanged over the destination cycle before
each capture. The counters assert that a snapshot changes only after the fabric has copied the previous one, and the
fabric side that the snapshot was unchanged over the cycle before each copy. The two FIFOs assert that a pointer is
cleared only while the other side is stopped, that a running side never sees the other pointer step back, and that
the prefetch head is stable while it is shown. Each check starts once its domain's reset has lasted three cycles,
since the start state is arbitrary. The bench runs evaluate them on the RTL. The netlist runs cannot, because the
netlist has none of these signals. On release 2.0's RTL they fail in six of the twelve runs, and each FIFO check was
seen to fail once on a planted fault.

The own checks below cover the resets outside the bench. ``make own-checks`` runs them with the project's other own
checks.

=================================== =================================================================================
Target                              What it checks
=================================== =================================================================================
``make own-check-reset-x``          Four-state simulation of the RTL from all unknowns, every control output known
                                    after the chip reset
``make own-check-reset-x-netlist``  The same on the final netlist, with every flop started unknown and none forced
``make own-check-reset-windows``    The 24 windows derived again from the RTL's handshakes and pointers, joint resets
                                    included, against those of the testbench, and each configuration episode's
                                    symbol request against the window of its path (interface, Request and grant),
                                    at both speed grades
``make own-check-fifo-reset``       Each FIFO alone under overlapping resets of unequal length and resets around the
                                    other domain's release, with a scoreboard of every entry (findings E1 and E2)
=================================== =================================================================================

``make own-checks-faults`` runs each check once more on a copy with a planted fault, which it must reject. The two
four-state checks get the ``m_axis_tvalid`` register without its reset, and the window check
(``make reset-windows-fault``) a configuration acknowledge synchroniser one stage deeper. The request check
(``make reset-request-fault``) gets a third cycle of closed age before a merge starts, which must take requests out
of their window at both grades. The FIFO check
(``make fifo-reset-fault``) gets the handshake without the other domain's reset in its clear and stop terms, and
must report both a push taken while the read domain is in reset and a scoreboard error.

Both speed grades run the same testbench. Its runs receive ``clk_a``'s period from the design description
(``design.json`` for the base grade, ``design_fast.json`` for the fast grade), so the fast grade's sign-off runs the
bench, the netlist simulations, coverage and mutants at 813.8 ps. The mux switch own check runs at each grade
(``make own-check-mux-rtl`` and ``own-check-mux-netlist``, and the same with ``-fast``), with the bench's
``+period_ns`` and the grade's phase bound. ``make own-check-parser-stop`` drives the section parser alone with
stops of one to three cycles from a header's decode and compares ``push_valid`` with a model every cycle, which
catches the stop term stuck at 1 that the sign-off mutant draw keeps as a survivor.

Size
----

=========================================== ==========
Unit                                        Cells
=========================================== ==========
prb_expander (12 lanes)                     6,000
grid_writer with channels and skid entries  9,000
grid_banks select and registers             3,000
grid_merger with gain                       9,000
prefetch_fifo and output_ctrl               4,500
uplink_pipe                                 2,500
section_parser and ingress_fifo control     3,800
ahb_regs                                    2,500
symbol_timer and symbol_scheduler           3,000
Total at synthesis                          43,000
=========================================== ==========

The table above is the plan's estimate. The first synthesis gave 50,705 cells (12,968 flops) at 12 lanes and
56,538 placed cells before the clock tree at 6 lanes against 57,633 at 12, so the expander is a small part of the
size and LANES is set to 6, the legal value that comes nearest 50,000 placed cells. At 6 lanes the synthesis gives
50,095 standard cells with 12,984 flops, and the routed block holds 61,004 standard cells without taps and fill.
The layout adds 1,444 port buffers, 61 scan enable buffers, 5,943 setup and slew repair buffers, 4,028 hold
buffers and 395 clock buffers, and repair removes 962 logic cells. The hold buffers serve the macro pins (1,670),
the scan inputs of the shift paths (970), the uplink inputs (924) and the section parser's inputs (443), all at
the fast corner. The planned size is therefore corrected to about 50,000 cells at synthesis and 61,000 placed.
In release 1.1 the gated registers lose their hold multiplexers, and synthesis gives 40,615 standard cells (124 of
them clock gates). The tree builder copies the gates to 792, the hold buffers grow to 11,042 (4,697 on scan inputs
and 3,689 on macro pins), and the routed block holds 57,811 standard cells.
Release 1.2 keeps the netlist and the placement and changes only the flow after placement (see Scan and Clock
structure). The routed block then holds 49,943 standard cells: 40,601 from synthesis less 729 logic cells that
repair removed, 1,446 port buffers, 61 scan enable buffers, 4,542 setup and slew repair buffers, 3,061 hold buffers,
668 copies of the clock gates and 293 clock buffers. The hold buffers serve the macro pins (1,183), the uplink
inputs (986), the scan inputs (386) and the section parser's inputs (223). The planned size of about 50,000 placed
cells now holds for the routed block, with 8,327 um2 of standard cells.
Release 2.0 adds the twelve flops of the joint reset and repairs for the fast grade. Its routed block holds 50,501
standard cells: 40,710 from synthesis (12,996 flops, 124 clock gates) less repair's changes to the logic, 1,449
port buffers, 3,523 setup and slew repair buffers, 3,433 hold buffers, 736 clock gate copies, 129 scan enable
buffers and 387 clock buffers, with 8,372 um2 of standard cells.
Release 2.1's routed block holds 50,325 standard cells: 40,283 from synthesis (13,018 flops, 124 clock gates) less
repair's changes to the logic, 1,450 port buffers, 3,578 setup and slew repair buffers, 3,466 hold buffers, 788
clock gate copies and macro gates, 390 scan enable buffers and 386 clock buffers, with 8,406 um2 of standard cells.
Release 2.2 adds 957 spare cells in 87 islands. Its routed block holds 52,316 standard cells, 51,359 without the
spares: 40,283 from synthesis less repair's changes to the logic, 1,450 port buffers, 3,552 setup and slew repair
buffers, 4,469 hold buffers, 824 clock gate copies and macro gates, 415 scan enable buffers and 452 clock buffers,
with 8,652 um2 of standard cells, spares included. The planned size of about 50,000 placed cells holds without the
spares, and the spares come on top of it.
Six lanes halve the masked rates and the expander rate. In mode B the expander gives 368.64 M PRB/s, 74% of the
ingress line rate.

Fast grade
----------

The fast grade is the same block with ``clk_a``, and so ``clk_core`` in mode A, at 1228.8 MHz (813.8 ps). Every
other clock, uncertainty, port budget, corner and limit is the base grade's, and so are the function, the outline,
the pins and their order, and the supply straps. One layout and one GDS serve both grades. The layout is signed off
against the base grade's limits and against the fast grade's, each with its own constraints (the ``dlur_fast_*``
files, which set ``clk_a``'s period and then read the base grade's file of the same mode). In mode B ``clk_core``
runs from ``clk_b`` at either grade, and only the ``clk_a`` side of the mux and the crossings bounded by ``clk_a``'s
period see the faster clock.

Budgets
~~~~~~~

A register-to-register path in ``clk_core`` has 813.8 ps less 30 ps of uncertainty, the launching flop's
clock-to-output (50 to 120 ps at SS) and the capturing flop's setup (20 to 30 ps), so 630 to 710 ps of logic and
wire before the net skew. The bounds that move with ``clk_a`` are the register paths of ``clk_core`` in mode A, the
``clk_a`` side of the mux in both modes, every crossing bounded by the faster of its two periods where that is
``clk_a`` or ``clk_core`` in mode A (to and from ``clk_fab``, ``clk_dfe`` and ``clk_b``), and ``rst_core_n``'s bound
to its synchronisers, which is 813.8 ps in both modes because the mux sources are among them. Release 1.3's layout timed at the fast grade misses by 40.3 ps on 180 endpoints, exactly those that had less
than 90.4 ps at the base grade. Cells take 85 to 92% of each failing path, wires under 1% and the net clock skew
18 ps on average, so the misses come from logic depth and not from the floorplan.

================================== ========================= ============= ============= ======================
Class                              Path                      Logic depth   Release 1.3   Budget at 813.8 ps
                                                                           at 813.8 ps
================================== ========================= ============= ============= ======================
Merger gain                        ``align_data`` to         18 to 21      -39.4 ps,     about 650 ps after
                                   ``product``, two stages                 155 ends      clock-to-output
Close order queue                  ``slot_symbol`` to        15 to 22      -40.3 ps,     about 620 ps
                                   ``order``                               6 ends
Start offset quotient              expander entry to         18 to 24      -29.3 ps,     about 640 ps
                                   ``setup_quotient``                      6 ends
Event counters                     32-bit increment          20 to 26      -31.9 ps,     about 670 ps
                                                                           10 ends
Bank channel inputs                expander lanes to the     6 to 8        -15.4 ps,     about 640 ps, less the
                                   banks, channel to macro                 3 ends        macro's setup and the
                                                                                         macro clock's head
                                                                                         start
Grid read                          macro to read register    3             +95.1 ps      544 ps for the bank
                                                                                         select and register
Clock gate enables                 registers to ICG enable   2 to 10       met           543 to 642 ps after
                                                                                         clock-to-output
Crossings                          max delay of the faster   1 to 3        met           813.8 ps from and to
                                   period                                                ``clk_a`` and
                                                                                         ``clk_core``
================================== ========================= ============= ============= ======================

The bank channel inputs are short paths with long wires into weak cells (111 ps of clock-to-output and 40 ps of
wire on the worst), and a channel's paths into its macro lose the macro clock's early arrival (about 30 ps, see
Timing), so they are repaired by buffering and sizing, not by restructuring. The grid read keeps one core cycle.
Of 813.8 ps, 30 ps of uncertainty and the macro's clock-to-output of 240 ps
(est., typical view with the memories' doubled derate) leave 544 ps for the bank select and the read register,
against 634 ps at the base grade. The layout's worst read bit uses 379 ps of select logic, 31 ps of wire, 23 ps of
setup and 16 ps of net skew.

Plan
~~~~

No path class needs more than the layout's repair can give, so the RTL does not change and every port's cycle
behaviour, the grant latency, the uplink's two stages and the one-cycle grid read stay as they are. The flow
repairs against the fast grade's mode A and scan shift at SS and FF and times both grades' three modes. Synthesis
keeps the base grade's constraints. Built for 813.8 ps it gives a netlist 90 um2 larger, whose starting utilization
in the fixed outline is 52.6% against the target of 52%, and after layout it had less slack (+23.4 ps against +40.0
ps in the flow's timing, run r20).

The repairs take low and super-low threshold cells where a path needs them. Release 1.3's layout has 4.8% SLVT
cells (2,415 of 50,070, 3,788 LVT), and on its failing paths 70% of the cells are SLVT already while 179 of the 180
capture registers are RVT. Swapping every RVT and LVT cell on those paths to SLVT (641 cells, run r19) would leave
13 endpoints failing and take FF hold from +18.7 to +7.1 ps, so depth is repaired by sizing and restructuring first
and the share of SLVT cells stays below 10%, against the limit of 28%. The leakage that the low threshold cells add
is part of the power figure at SS. The macros' setup and hold checks keep the typical view's values, since the
doubled derate applies to their delays only. No useful
skew is planned: the tree keeps every domain balanced within the skew limit, and the port budgets follow the tree's
arrivals.

RTL freeze
----------

The RTL is frozen as of the commit that sets LANES to 6 (the last change to the logic in ``rtl/``). From then on
coverage runs in CI with the bench and the mutants, and an RTL change needs a reason from a sign-off report, a
review finding or a failing test. The outline joins the locked targets at this point: a die of 260.82 x 173.88 um
(3:2) with a core of 256.50 x 169.56 um at 52.2% starting utilization.

Release 1.1 changes the frozen RTL once, for power. The reason is the sign-off power report of release 1.0, in
which 70.4 of the 106.9 mW came from clock pins while the streams were valid in 3.4% and 13.7% of cycles (see Clock
gating). The change adds clock gates and takes the hold multiplexers out of the gated registers, and changes no
function at the ports. The testbench stays as it was for release 1.0. Without the hold multiplexers the synthesized
cell area falls from 7,542 to 6,460 um2, so the floorplan rule (52% starting utilization, 3:2) gives a smaller die
of 254.34 x 169.56 um, which stays inside the locked die area of 45,352 um2.

Release 1.3 changes the RTL once more, for the state of the flush handshakes after a reset (see Resets), because
the four-state simulation of the netlist kept control outputs unknown after the chip reset (finding C1 of the design
review, and E1 and E2 on the change itself). It was made first as an ECO on release 1.2's layout, and from release
2.0 it is part of the sources and of a full layout.
