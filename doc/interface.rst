Tubingenite-DLUR interface
==========================

The block ``dlur`` receives O-RAN 7.2x downlink U-plane sections for one NR carrier (30 kHz, 273 PRBs) and one
LTE carrier (15 kHz, 100 PRBs) on a 256-bit stream, holds two symbols of each carrier in its grids, and sends every
closed symbol to the DFE's IFFT in bin order on a 64-bit stream after a request and grant. Software controls it
through an AHB-Lite slave. A 512-bit uplink bus passes through on its way north.

The internal structure, the rates and the derivation of every figure are in the specification
(Tubingenite-DLUR specification).

Parameters
----------

============= ======= ======= ==========================================================
Parameter     Default Legal   Effect
============= ======= ======= ==========================================================
LANES         6       6, 12   Expander lanes, one PRB per core cycle at 12, per two at 6
SCAN_CHAINS   40      1..64   Width of the scan ports, set after the first synthesis
============= ======= ======= ==========================================================

Ports
-----

Every port is synchronous to the clock named beside it. Widths are in bits.

================= === ============ ======== ========================================================================
Port              Dir Width        Clock    Function
================= === ============ ======== ========================================================================
clk_fab           in  1                     Fabric clock, 500 MHz
clk_a             in  1                     Core source in mode A, 1105.92 MHz
clk_b             in  1                     Core source in mode B, 737.28 MHz
clk_dfe           in  1                     DFE clock, 983.04 MHz
rst_fab_n         in  1            clk_fab  Fabric reset, active low, asserted and released synchronously
rst_core_n        in  1            async    Core reset, active low
rst_dfe_n         in  1            async    DFE reset, active low
s_axis_tdata      in  256          clk_fab  Ingress beat
s_axis_tvalid     in  1            clk_fab  Ingress beat valid
s_axis_tready     out 1            clk_fab  Ingress beat accepted
s_axis_tlast      in  1            clk_fab  Last beat of a section
ahb_hsel          in  1            clk_fab  AHB-Lite slave select
ahb_haddr         in  12           clk_fab  Byte address
ahb_htrans        in  2            clk_fab  Transfer type
ahb_hwrite        in  1            clk_fab  Write
ahb_hsize         in  3            clk_fab  Transfer size, ignored
ahb_hburst        in  3            clk_fab  Burst type, ignored
ahb_hprot         in  4            clk_fab  Protection, ignored
ahb_hwdata        in  32           clk_fab  Write data
ahb_hready        in  1            clk_fab  Previous transfer done
ahb_hreadyout     out 1            clk_fab  Slave ready
ahb_hresp         out 1            clk_fab  0 OKAY, 1 ERROR
ahb_hrdata        out 32           clk_fab  Read data
m_axis_tdata      out 64           clk_dfe  Two REs, bin 2j in [31:0] and bin 2j+1 in [63:32]
m_axis_tvalid     out 1            clk_dfe  Output beat valid
m_axis_tready     in  1            clk_dfe  Output beat accepted
m_axis_tlast      out 1            clk_dfe  Last beat of a symbol
m_axis_tuser      out 8            clk_dfe  Symbol tags, see `Output stream`_
dfe_sym_req       out 1            clk_dfe  A symbol is waiting for a grant
dfe_sym_carrier   out 1            clk_dfe  Carrier of the waiting symbol, 0 NR, 1 LTE
dfe_sym_grant     in  1            clk_dfe  Grant, a one-cycle pulse
dfe_frame_pulse   in  1            clk_dfe  Frame start, a one-cycle pulse every 10 ms
ul_in_data        in  512          clk_dfe  Uplink bus from the DFE
ul_in_valid       in  1            clk_dfe  Uplink beat valid
ul_out_data       out 512          clk_dfe  Uplink bus to the compressor, two cycles later
ul_out_valid      out 1            clk_dfe  Uplink beat valid, two cycles later
scan_in           in  SCAN_CHAINS  scan     Scan chain inputs, connected when the chains are stitched
scan_out          out SCAN_CHAINS  scan     Scan chain outputs, tied low in the RTL
scan_en           in  1            scan     Scan shift enable and test enable of every functional clock gate
test_mode         in  1            static   Scan test, forces clk_core to clk_a
================= === ============ ======== ========================================================================

In functional operation ``test_mode`` and ``scan_en`` are low. The clocks ``clk_fab``, ``clk_dfe`` and the core
source selected by the mode must run whenever a reset is asserted or released. ``clk_a`` and ``clk_b`` must both
run during a mode switch.

Ingress stream
--------------

A section is one header beat followed by ``numPrbu`` PRB beats. A beat is transferred in a ``clk_fab`` cycle with
``s_axis_tvalid`` and ``s_axis_tready`` both high. ``s_axis_tlast`` marks the last PRB beat of a section.

Header beat
~~~~~~~~~~~

========= =================== ================================================================
Bits      Field               Rule
========= =================== ================================================================
[3:0]     direction, version  Must be 4'b1001 (downlink, payload version 1), else malformed
[11:4]    frameId             Not checked
[15:12]   subframeId          0 to 9, else malformed
[21:16]   slotId              0 or 1, else malformed
[27:22]   symbolId            0 to 13 for NR, 0 to 6 for LTE, else malformed
[39:28]   sectionId           Not checked
[48:40]   startPrbu           First PRB of the section
[57:49]   numPrbu             Number of PRBs, 0 is malformed
[69:58]   reMask              Bit k enables RE k of every PRB of the section
[70]      carrier             0 NR, 1 LTE
[74:71]   udIqWidth           Must be 9, else malformed
[78:75]   udCompMeth          Must be 1 (block floating point), else malformed
[255:79]  reserved            Ignored
========= =================== ================================================================

The section belongs to symbol ``n`` of the frame:

* NR: n = (2 subframeId + slotId) x 14 + symbolId, 0 to 279
* LTE: n = (2 subframeId + slotId) x 7 + symbolId, 0 to 139

A well-formed section is a range error when startPrbu + numPrbu exceeds the grid's capacity, 273 PRBs for NR and
100 for LTE. The capacity does not depend on the mode.

PRB beat
~~~~~~~~

=============== ============================================================
Bits            Field
=============== ============================================================
[18k+8:18k]     I mantissa of RE k (k = 0 to 11), 9-bit two's complement
[18k+17:18k+9]  Q mantissa of RE k, 9-bit two's complement
[219:216]       Exponent, unsigned
[255:220]       Ignored
=============== ============================================================

The i-th PRB beat of a section (i from 0) is PRB p = startPrbu + i, and its RE k is subcarrier 12p + k of the
carrier. Each component is expanded to ``sext(mantissa) << exponent`` and saturated to the 16-bit two's complement
range. An exponent of 7 or less never saturates. The expanded RE is ``{Q[15:0], I[15:0]}``. An RE whose bit of
reMask is 0 is not written, and the grid keeps what an earlier section of the same symbol wrote there, or zero.
Where two sections of one symbol write the same RE, the one later in stream order wins.

Section boundaries
~~~~~~~~~~~~~~~~~~

The first beat accepted after the fabric reset is a header. A section ends at its numPrbu-th PRB beat or at the
first beat with ``s_axis_tlast`` high, whichever comes first, and the next beat is a header. A missing
``s_axis_tlast`` on the numPrbu-th PRB beat is not an error. A malformed or range-error section is discarded up to
and including the beat with ``s_axis_tlast`` high, whatever its numPrbu. While a section is being discarded,
``s_axis_tready`` does not wait for room in the ingress FIFO.

``CTRL.INGRESS_EN`` is applied at section boundaries. While it is 0, ``s_axis_tready`` is low before a header. A
section under way when it is cleared is received to its end.

``s_axis_tready`` is also low while the fabric logic is in reset, while the ingress FIFO is being flushed, while the
core is in reset or sweeping its grid, and while the ingress FIFO has no room. Once these conditions end, it rises
within 8 ``clk_fab`` cycles.

Drop rules
~~~~~~~~~~

Every section is counted exactly once as malformed, range error, not open or accepted, except a well-formed header
within range with ``s_axis_tlast`` high, which is counted as truncated alone. A malformed or range-error section is
never counted as truncated. A section truncated after its header is counted as truncated as well. Every PRB of an
accepted section is either placed or late. The counters are listed in `Event counters`_.

=============== ======================================================================= ========================
Outcome         Condition                                                               Counter, per
=============== ======================================================================= ========================
malformed       A header field breaks a rule of the header table                        CNT_MALFORMED, section
range error     Well formed, and startPrbu + numPrbu > 273 (NR) or 100 (LTE)            CNT_RANGE_ERROR, section
truncated       A well-formed section within range with ``s_axis_tlast`` before the     CNT_TRUNCATED, section
                numPrbu-th PRB beat, or on the header
not open        The symbol's slot is not open when the descriptor reaches the writer    CNT_NOT_OPEN, section
accepted        The slot is open when the descriptor reaches the writer                 CNT_SECTION_ACCEPTED
late            A PRB of an accepted section reaches the writer after the slot's close  CNT_PRB_LATE, PRB
out of carrier  A placed NR PRB has p >= 106 while the applied mode is B                CNT_PRB_OUT_OF_CARRIER
=============== ======================================================================= ========================

A malformed header is not also checked for range. A malformed or range-error section pushes nothing into the core.
A truncated section is passed on with the PRBs it received. A header with ``s_axis_tlast`` high and a valid numPrbu
is truncated with no PRB, and nothing is passed on for it. A late PRB is dropped. An out-of-carrier PRB is written
to the grid, counted, and never sent, because the mode B merge reads only words 0 to 317 of the NR grid. The
out-of-carrier count uses the mode applied when the PRB is written, so an NR PRB with p >= 106 for the first frame
after a switch to mode B is not counted when it is written before the switch.

Symbols and slots
-----------------

Symbol timing
~~~~~~~~~~~~~

The symbol timer counts ``clk_dfe`` cycles from the first frame pulse. One sample of 122.88 Msps is 8 cycles.

================================== ============ ============
Interval                           NR           LTE
================================== ============ ============
Symbol                             35,072       70,144
First symbol of a half subframe    35,584       70,656
Symbols in a half subframe         14           7
Half subframe                      491,520      491,520
Frame (20 half subframes)          9,830,400    9,830,400
================================== ============ ============

Symbol n starts at ``start(n) = h x 491,520 + f(i)`` with h = n div 14 and i = n mod 14 for NR (n div 7 and n mod 7
for LTE), where f(0) = 0 and f(i) = 35,584 + (i - 1) x 35,072 for NR, 70,656 + (i - 1) x 70,144 for LTE. The cycle
in which the frame pulse is sampled is cycle 0 of the frame.

A frame pulse that arrives when the count is at cycle 0 of the next frame keeps the timer running. A pulse that
arrives at any other count cuts the frame. The timer then restarts at cycle 0, and the core closes every open slot
at once. Without a pulse, the timer wraps to the next frame by itself. ``STATUS.TIMER_LOCKED`` is set by the first
frame pulse after the DFE reset.

Close events
~~~~~~~~~~~~

The timer closes symbol n of each carrier at ``start(n) - CLOSE_LEAD``, and symbol 0 of the next frame at
``9,830,400 - CLOSE_LEAD``. The CLOSE_LEAD register is applied at each frame pulse, so a write takes effect in the
next frame. When an NR and an LTE close fall in the same cycle, NR comes first.

Slots
~~~~~

Each carrier has two slots, and symbol n uses slot n mod 2. A slot is open for one symbol from its assignment to
that symbol's close. After the close the writer drains the slot, the merger reads the symbol in bin order, sends it
to the output, and writes zero to every word it read. The slot is then assigned again.

The scheduler keeps, for each carrier, the number of the last symbol closed. Every close event of the carrier sets
it, and the frame pulse sets it to 0 of the new frame, because symbol 0's close lies before the pulse. A free slot
is assigned the next symbol of its parity after the last one closed. In steady operation this is n + 2, wrapping
into the next frame after symbol 279 (NR) or 139 (LTE). After the first frame pulse the slots get symbols 1 and 2,
and symbol 0 of that first frame is not served. After a core reset the last symbol closed is unknown, and the slots
stay free until the carrier's next close event or frame pulse.

A section is accepted when its symbol's slot is open for that symbol. Every closed symbol is sent, with zero REs
where no section wrote. Closed symbols are merged and sent in the order of their close events.

A close that the writer sees while a section of that slot is still arriving splits the section. The PRBs before the
close in stream order are placed, and those after it are dropped and counted late. Which PRB the split falls on
depends on the crossing and the FIFO fill and is not fixed. The placed PRBs plus the late PRBs equal the PRBs of the
section that reached the core. A section whose descriptor reaches the writer after the close is not open.

Reception window
~~~~~~~~~~~~~~~~

A section must reach the core between its slot's assignment and its close. The slot for symbol n + 2 is assigned
once symbol n has been merged and its words cleared, which is at the latest start(n) in either mode. At the default
CLOSE_LEAD the window is at least 64,000 ``clk_dfe`` cycles (65.1 us) for NR and 134,144 (136.5 us) for LTE.

Output stream
-------------

Bin order
~~~~~~~~~

A symbol is sent as IFFT bins 0 to 4095 for NR (2,048 beats) and 0 to 2047 for LTE (1,024 beats). Beat j carries
bin 2j in ``m_axis_tdata[31:0]`` and bin 2j + 1 in ``[63:32]``, each as ``{Q[15:0], I[15:0]}``. Subcarrier k of the
carrier is 12p + k mod 12 of PRB p.

=============== =========================== =========================== ================= =============
Carrier, mode   Upper half                  Lower half                  Guard bins, zero  DC bin, zero
=============== =========================== =========================== ================= =============
NR, mode A      bins 0..1637, k 1638..3275  bins 2458..4095, k 0..1637  1638..2457        none
NR, mode B      bins 0..635, k 636..1271    bins 3460..4095, k 0..635   636..3459         none
LTE             bins 1..600, k 600..1199    bins 1448..2047, k 0..599   601..1447         0
=============== =========================== =========================== ================= =============

In mode B, NR subcarriers 1272 to 3275 (PRBs 106 to 272) are not sent.

Gain
~~~~

Each RE of a symbol is scaled by its carrier's gain g (GAIN_NR or GAIN_LTE, unsigned, 0x4000 = 1.0) on I and Q
separately, ``y = sat16((x g + 2^13) >>> 14)``. The product is exact, the shift is arithmetic, so halves round up
towards plus infinity, and the result saturates to -32768..32767. A new gain applies to whole symbols only. It is
used for every symbol whose merge starts 1 us or more after the write's data phase. A symbol merged earlier uses
the old or the new gain, never a mix.

Tags
~~~~

======= =============== =========================================================================
Bit     Name            Meaning
======= =============== =========================================================================
[0]     carrier         0 NR, 1 LTE
[1]     first           First beat of the symbol
[2]     zero_filled     The beat's REs were replaced by zeros because of a core reset
[3]     mode            Mode of the symbol's merge, 1 = B
[7:4]   symbol          Symbol within its slot, n mod 14 (NR) or n mod 7 (LTE)
======= =============== =========================================================================

Bits [0], [3] and [7:4] are constant over a symbol. Bit [1] is set on the first beat only and ``m_axis_tlast`` on
the last only. Bit [2] is set from the first replaced beat to the last beat of the symbol, so a symbol flushed
before its grant has it on every beat. Every symbol of a frame has the same mode, except that a chip reset returns
the rest of the frame to mode A.

Request and grant
~~~~~~~~~~~~~~~~~

The numbers below count ``clk_dfe`` cycles. Cycle g is the cycle in which ``dfe_sym_grant`` is high.

1. ``dfe_sym_req`` rises when the first beats of a symbol are at the head of the prefetch FIFO and no symbol is
   being sent. It rises at the earliest in the cycle after the previous symbol's last beat is transferred.
2. ``dfe_sym_carrier`` holds the symbol's carrier for as long as ``dfe_sym_req`` is high.
3. The DFE grants with a one-cycle pulse in any cycle in which ``dfe_sym_req`` is high. A grant while
   ``dfe_sym_req`` is low is ignored.
4. ``dfe_sym_req`` is low from cycle g + 1.
5. ``m_axis_tvalid`` is high in cycle g + 4 or earlier, on the symbol's first beat.
6. ``m_axis_tvalid`` then stays high until the last beat is transferred. The block never inserts an idle cycle
   within a symbol, and holds tdata, tuser and tlast while ``m_axis_tready`` is low.

Once high, ``dfe_sym_req`` and ``dfe_sym_carrier`` stay unchanged until the grant, through a core or fabric reset.
Only the DFE reset withdraws a request. In mode B the DFE holds ``m_axis_tready`` high in at most three cycles of
four. The symbols must be granted within 16 cycles of the request for the default CLOSE_LEAD to meet every
symbol's start.

When the merger and the output are idle at the close of an NR symbol, ``dfe_sym_req`` follows the close on the
path below. The close cycle is start(n) - CLOSE_LEAD, and the delay D counts ``clk_dfe`` cycles from it to the
first cycle in which ``dfe_sym_req`` is high.

=================================================================== ========== =======================
Step                                                                Clock      Cycles
=================================================================== ========== =======================
Timer due register and the event crossing's request register        clk_dfe    2
Event request synchroniser, first stage                             clk_core   phase, 0 to 1
Synchroniser second stage and the event register                    clk_core   2
Scheduler event register, slot closed, two cycles of closed age     clk_core   4
Merger from the start register to its output register               clk_core   12 (11 in mode B)
Prefetch FIFO write pointer                                         clk_core   1
Write pointer synchroniser, first stage                             clk_dfe    phase, 0 to 1
Synchroniser second stage and the request register                  clk_dfe    2
=================================================================== ========== =======================

Between the two first stages lie N = 19 ``clk_core`` cycles in mode A and 18 in mode B. Only the phase of the
first synchroniser is free, because the path starts and ends on ``clk_dfe`` and the second synchroniser's phase
follows from the first. With the periods T_core and T_dfe, D therefore lies between 4 + ceil(N T_core / T_dfe)
and 5 + floor((N + 1) T_core / T_dfe).

=========================== ====== ==== =================== =========
Core clock                  Mode   N    T_core / T_dfe      D
=========================== ====== ==== =================== =========
clk_a at 1105.92 MHz        A      19   8/9                 21 to 22
clk_a at 1228.8 MHz         A      19   4/5                 20 to 21
clk_b at 737.28 MHz         B      18   4/3                 28 to 30
=========================== ====== ==== =================== =========

These lie within the close lead budget of 47 cycles in mode A and 64 in mode B.

The first merge after a mode switch also waits for the clock mux. The scheduler starts it 16 ``clk_core`` cycles
after the switch point, and the mux stops ``clk_core`` from the old source's last edge to the new source's first.
Between the two first stages then lie 11 cycles of the old source (period T_old) and 26 of the new (T_new), plus
the phase of the mux's synchroniser on the new source. D therefore lies between
4 + ceil((11 T_old + 26 T_new) / T_dfe) and 5 + floor((12 T_old + 27 T_new) / T_dfe).

=========================== ============== =========
Switch                      clk_a          D
=========================== ============== =========
A to B                      1105.92 MHz    49 to 51
B to A                      1105.92 MHz    42 to 45
A to B                      1228.8 MHz     48 to 50
B to A                      1228.8 MHz     40 to 42
=========================== ============== =========

A testbench applies these rules at the periods at which its own clocks run.

Uplink bus
----------

``ul_out_data`` and ``ul_out_valid`` repeat ``ul_in_data`` and ``ul_in_valid`` exactly two ``clk_dfe`` cycles
later. ``ul_out_data`` is meaningful only while ``ul_out_valid`` is high, because the data registers load only
with valid. The uplink registers have no reset, so a beat passes in every cycle around a DFE reset, and
``ul_out_valid`` is known two cycles after ``ul_in_valid`` is.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:2]``. Every access is a 32-bit word access whatever ``ahb_hsize``, and
every beat of a burst is decoded on its own. A transfer with ``ahb_htrans`` IDLE or BUSY, or without ``ahb_hsel``
and ``ahb_hready``, is ignored and answered OKAY. The slave has no wait state except after the fabric reset
(see `Fabric reset`_). A write to a read-only register is refused with the two-cycle ERROR response
(``ahb_hreadyout`` low and ``ahb_hresp`` high, then both high) and changes nothing. An unmapped address reads 0 and
ignores writes with OKAY. A read that follows a write to the same register returns the written value.

Register map
~~~~~~~~~~~~

======= ====================== ====== =========== ===========================================================
Address Register               Access Reset       Fields
======= ====================== ====== =========== ===========================================================
0x000   ID                     RO     0x444C5552  [31:0] "DLUR"
0x004   CTRL                   RW     0x00000000  [0] INGRESS_EN, [1] MODE_REQ (0 A, 1 B)
0x008   STATUS                 RO     see below   [0] APPLIED_MODE, [1] SWEEP_BUSY, [2] CORE_RESET,
                                                  [3] DFE_RESET, [4] TIMER_LOCKED
0x00C   CLOSE_LEAD             RW     0x00001800  [14:0] close lead in ``clk_dfe`` cycles (default 6,144)
0x010   GAIN_NR                RW     0x00004000  [15:0] NR gain, 0x4000 = 1.0
0x014   GAIN_LTE               RW     0x00004000  [15:0] LTE gain, 0x4000 = 1.0
0x020   CNT_SECTION_ACCEPTED   RO     0           Core counter
0x024   CNT_MALFORMED          RO     0           Fabric counter
0x028   CNT_RANGE_ERROR        RO     0           Fabric counter
0x02C   CNT_TRUNCATED          RO     0           Fabric counter
0x030   CNT_NOT_OPEN           RO     0           Core counter
0x034   CNT_PRB_LATE           RO     0           Core counter
0x038   CNT_PRB_OUT_OF_CARRIER RO     0           Core counter
0x03C   CNT_SYMBOL_NR          RO     0           Core counter
0x040   CNT_SYMBOL_LTE         RO     0           Core counter
0x044   CNT_ZERO_FILLED        RO     0           DFE counter
0x048   CNT_MODE_SWITCH        RO     0           Core counter
0x04C   CNT_INGRESS_FULL       RO     0           Fabric counter
======= ====================== ====== =========== ===========================================================

Bits not listed read 0 and ignore writes. Every other address up to 0xFFC is unmapped.

STATUS is read-only. APPLIED_MODE is the mode in which the merger works, 0 after a chip reset. SWEEP_BUSY is high
while the core writes zero to the whole grid after a core or DFE reset. CORE_RESET and DFE_RESET are high while
that domain is in reset, including the flush handshakes. TIMER_LOCKED is high from the first frame pulse after the
DFE reset. Each bit crosses into ``clk_fab`` through a synchroniser, so it follows its source within 4 ``clk_fab``
cycles.

Where both sides of every FIFO of a domain saw a joint reset (see the specification, Resets), no flush runs after
the release, and CORE_RESET or DFE_RESET falls with the domain's own reset at the third edge of its clock after
``rst_core_n`` or ``rst_dfe_n`` rises. A read whose address phase begins at the second ``clk_fab`` edge after that
edge or later returns the bit low, and a mux switch in progress can delay the third ``clk_core`` edge by up to 6.8 ns.

Event counters
~~~~~~~~~~~~~~

Every counter is 32 bits wide, counts up by one for each event, and wraps. It is cleared only when the reset of
the domain that counts it is asserted, and not by a write.

======================== ====== ===============================================================================
Counter                  Domain Event
======================== ====== ===============================================================================
CNT_SECTION_ACCEPTED     core   A section's descriptor reaches the writer while its slot is open
CNT_MALFORMED            fabric A malformed header is received
CNT_RANGE_ERROR          fabric A well-formed header fails the range check
CNT_TRUNCATED            fabric ``s_axis_tlast`` arrives before a section's numPrbu-th PRB beat, or a flush of
                                the ingress FIFO ends a section that is being received
CNT_NOT_OPEN             core   A section's descriptor reaches the writer while its slot is not open for it
CNT_PRB_LATE             core   A PRB of an accepted section reaches the writer after the slot's close
CNT_PRB_OUT_OF_CARRIER   core   An NR PRB with p >= 106 is written while the applied mode is B
CNT_SYMBOL_NR            core   The merger finishes an NR symbol
CNT_SYMBOL_LTE           core   The merger finishes an LTE symbol
CNT_ZERO_FILLED          dfe    The last beat of a symbol with ``m_axis_tuser[2]`` set is transferred
CNT_MODE_SWITCH          core   The applied mode changes
CNT_INGRESS_FULL         fabric A ``clk_fab`` cycle with ``s_axis_tvalid`` high and ``s_axis_tready`` low because
                                the ingress FIFO has no room
======================== ====== ===============================================================================

A read returns the count at some instant between 100 ns before the read's address phase and its data phase. An
event within that window may or may not be included in the value read, and the next read includes it. Every event
is counted exactly once. A read while the counting domain is in reset returns 0 or, within 100 ns of the
assertion, the old count.

Mode switch
-----------

CTRL.MODE_REQ asks for a mode. The core applies it between frames. It takes MODE_REQ for the next frame at the
switch point, the cycle in which that frame's first symbol is ready to merge. The switch takes place once the merger
has sent the last symbol of the frame on both carriers (NR 279 and LTE 139, or the last symbols closed by a frame
cut) into the prefetch FIFO, and before it starts the next frame's first symbol. The mux stops ``clk_core`` low for
a few cycles of each source, then runs it from the new source. The shortest phase of ``clk_core`` is 452 ps. The
ingress FIFO keeps accepting beats until it is full, and the DFE side keeps draining the prefetch FIFO, so the last
symbol of the old frame leaves as usual. No RE is lost or repeated. The NR active PRB count changes with the mode,
273 in mode A and 106 in mode B. A request written while the frame's last symbols are being merged may be applied at
this switch point or at the next one.

The applied mode is held in a register that a core reset alone does not clear. A core reset keeps the mode. It is
cleared to mode A only by a chip reset, which is the fabric and core resets asserted together. While both are
asserted, the mux selects ``clk_a`` so that ``clk_core`` runs and the core reset takes effect. A core reset after
the frame pulse or the close of symbol 0 that begins a frame, and before the frame's first symbol is merged, cancels
that frame's switch point. The frame keeps the applied mode, and MODE_REQ is taken at the next frame's switch point.

Resets
------

Each reset clears its own domain and flushes the two-clock FIFOs it touches. A flush empties both sides of the
FIFO. The side whose reset asserts requests the flush, the other side clears its pointer and acknowledges, and
only then does the first side clear its own, so that neither side samples a pointer while it changes. No port
accepts a transfer while the logic behind it is in reset, while a flush is under way, or while the grid is being
swept. When both domains of a FIFO are in reset together, both sides clear their pointers at once and no flush
follows the release.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must stay asserted for its minimum length with every clock it names running. The specification derives
these figures from the synchronisers, the flush handshakes and a mode switch in progress.

=========== ============ ================ ================= ================
Reset       Time         clk_fab cycles   clk_core cycles   clk_dfe cycles
=========== ============ ================ ================= ================
rst_fab_n   64 ns        32               48 (B), 71 (A)    not needed
rst_core_n  64 ns        32               48 (B), 71 (A)    63
rst_dfe_n   64 ns        not needed       48 (B), 71 (A)    63
=========== ============ ================ ================= ================

A chip reset asserts the fabric and core resets together, usually with the DFE reset, for at least 64 ns with
every clock running, ``clk_b`` included. It is the only reset that returns the applied mode to A. The clock mux
closes its ``clk_b`` gate on ``clk_b`` edges, so a chip reset taken in mode B with ``clk_b`` stopped leaves
``clk_core`` stopped after the release until ``clk_b`` runs again.

Fabric reset
~~~~~~~~~~~~

``rst_fab_n`` is sampled by ``clk_fab`` like data and must meet the 900 ps input budget, for assertion and
release alike.

* The AHB address-phase registers are reset directly by ``rst_fab_n``. The rest of the fabric logic is reset by a
  registered copy one cycle later. An AHB transfer whose address phase falls in the first cycle after the release
  is captured and completes normally. Because the registered copy is released before that transfer's data phase,
  no wait state is inserted in practice. ``ahb_hreadyout`` would hold the data phase if the register logic were
  still in reset.
* CTRL, CLOSE_LEAD, GAIN_NR and GAIN_LTE return to their reset values. Ingress is disabled and mode A is requested.
  The core and the timer keep the values that they had until the release, because the configuration crossings send
  nothing while the fabric logic is in reset. A transfer already under way at the assertion completes with the
  value that it carried. The reset values and any later write reach the core and the timer after the release, as
  after any write.
* The fabric counters are cleared.
* The section parser drops the section it is receiving. The source must start with a header after the reset.
* The ingress FIFO is flushed. The section being written by the core loses the PRBs still in the FIFO, and the
  writer ends that section.
* An AHB transfer whose address phase falls while ``rst_fab_n`` is low is answered OKAY without a wait state and
  ignored: a write changes nothing and a read returns 0.
* ``s_axis_tready`` is low from the cycle after assertion until the flush is over and the registered copy is
  released.
* The core, the grid, the prefetch FIFO, the output, the timer and the uplink are not affected. The applied mode is
  kept unless the core reset is asserted too.

Core reset
~~~~~~~~~~

``rst_core_n`` is asynchronous. Its assertion and its release are both synchronised into ``clk_core``.

* The expander, the writer, the scheduler, the merger and the bank channels return to idle. Every slot is freed,
  the section under way is dropped, and the symbol being merged is abandoned.
* The ingress FIFO and the prefetch FIFO are flushed.
* The section parser ends the section it is receiving, counts it as truncated and discards its remaining beats up
  to its numPrbu-th PRB beat or the first beat with ``s_axis_tlast`` high.
* A symbol whose request is already high keeps its request and carrier, and is sent in full after its grant, with
  every beat it lost replaced by zero and ``m_axis_tuser[2]`` set. A symbol being sent goes on to its last beat in
  the same way. A symbol in the prefetch FIFO whose request has not been raised is dropped.
* ``s_axis_tready`` falls within three ``clk_core`` and three ``clk_fab`` edges of the assertion.
* After the release the core writes zero to every word of all ten banks (256 ``clk_core`` cycles), with
  STATUS.SWEEP_BUSY high. ``s_axis_tready`` stays low until the sweep is done.
* The core counters are cleared. The applied mode is kept.
* The core takes no configuration transfer and no timer event while it is in reset and for 16 ``clk_core`` cycles
  after the release. It keeps its gains and MODE_REQ and takes the current values within 40 ns of the release.
  Timer events that cross during the reset are dropped. One that crosses in the 16 cycles after it is dropped or
  taken once they have passed.
* The slots stay free until the first close event of the carrier or the first frame pulse that the core takes
  after the reset, also during the sweep, and are assigned the next two symbols once the sweep is done.
* The fabric registers, the timer, the output controller and the uplink are not affected.

DFE reset
~~~~~~~~~

``rst_dfe_n`` is asynchronous. Its assertion and its release are both synchronised into ``clk_dfe``. The rules
below count ``clk_dfe`` rising edges from the first edge that samples ``rst_dfe_n`` at its new level, which is
edge 1.

* A symbol being sent ends at once. ``m_axis_tvalid`` and ``dfe_sym_req`` are low after edge 4 of the assertion,
  and the symbol has no last beat.
* A grant sampled at edges 1 to 3 of the assertion may start a symbol, which the reset then ends. A later grant is
  ignored while the DFE domain is in reset.
* The prefetch FIFO is flushed.
* The timer stops, STATUS.TIMER_LOCKED falls, and frame pulses are ignored until the release. The timer starts
  again at the first frame pulse after it. The release passes a three-stage synchroniser, so a frame pulse sampled at
  edges 1 to 3 of the release is ignored, and the first pulse that counts is the one sampled at edge 4.
* The core discards all four slots, including a symbol being merged, and sweeps the grid again, with
  ``s_axis_tready`` low during the sweep. The news of the reset crosses into ``clk_core`` first, so STATUS can
  read all clear for about one ``clk_fab`` cycle before SWEEP_BUSY rises, within about 20 ns of the release. The
  slots stay free until the first frame pulse, and are then assigned symbols 1 and 2.
* A timer event already crossing into ``clk_core`` at the assertion reaches the core as it was sent, and the next
  event that crosses reports the DFE reset. The timer keeps its close lead, and a CLOSE_LEAD written during the
  reset reaches it within 40 ns of the release.
* CNT_ZERO_FILLED is cleared.
* The uplink registers have no reset and keep passing beats.
* The fabric registers and the ingress FIFO are not affected.

Concurrent events
-----------------

Where two requests meet on one resource, the outcome is as below. Where the table says the order is free, both
outcomes are correct and the testbench must accept either.

=============================================== ===================================================================
Case                                            Outcome
=============================================== ===================================================================
Merger and writer on one bank in one cycle      The merger goes first. The writer's access waits in the bank's skid
                                                entry, and the expander and the ingress read stall while any skid
                                                entry is full. No access is lost or reordered within a word.
Read-modify-write of a word still being written The read waits until the earlier write of that word has completed,
                                                from the pipeline or a skid entry, so masked sections of one symbol
                                                merge in stream order.
Two sections writing one RE                     The later one in stream order wins.
Close against a section in flight               PRBs before the close in stream order are placed, later ones are
                                                dropped and counted late. The split point is free.
Close against a descriptor                      The section is accepted or not open, in stream order. Free.
Grant against a core or fabric reset            The request stays up, and the granted symbol is sent in full with
                                                zero-filled beats flagged.
Grant against a DFE reset                       A grant sampled at edges 1 to 3 of the assertion may start a
                                                symbol, which the reset ends. Later grants are ignored. Free.
AHB read against a counter update               The event is in this read or the next one, never in both or
                                                neither. Free.
AHB write of a gain against a merge             The symbol being merged keeps one gain. Symbols merged 1 us after
                                                the write use the new one.
MODE_REQ write against the switch point         Applied at this frame boundary or the next. Free.
Fabric reset against the switch point           The core keeps the MODE_REQ that it had until the fabric reset
                                                ends, and takes the register's value (mode A, or a mode written
                                                after the release) within 40 ns of the release. The switch point
                                                lies between the close of the frame's first symbol and 36
                                                ``clk_dfe`` cycles after it in mode A, or 51 in mode B (the mode of
                                                the frame before). If the release comes after the latest switch
                                                point, the frame is merged in the mode requested before the reset.
                                                If it comes more than 40 ns before the earliest one, the frame is
                                                merged in the register's value. In between the order is free. In
                                                every case the register's value is applied at the next switch
                                                point.
Mode switch against ingress traffic             Beats wait in the ingress FIFO, then in the stream. Nothing is lost.
Mode switch against output traffic              The DFE drains the prefetch FIFO while ``clk_core`` is stopped.
Frame pulse against an open slot                A cut closes every open slot. Those symbols are merged and sent
                                                in order of their start, NR first on a tie, and their slots get
                                                the next symbols after the new frame's symbol 0.
Uplink beat against a DFE reset                 Passed two cycles later, as in any cycle.
=============================================== ===================================================================
