r19: release 1.3's layout at the fast grade, and the repair cones
=================================================================

Release 1.3's routed layout (the ECO layout of commit ``3929a2f``, rebuilt in a clean checkout with its own make
targets) was timed against the fast grade's constraints, with no new layout. ``flow/stage_timing.tcl`` ran once for
each mode and corner on extracted wires, with the ``dlur_fast_*`` files and then the base grade's, and
``flow/path_classes.tcl`` classed every failing endpoint. The 21 sessions took 5 to 7 s each.

============== ================== ================== ================== ==================
Mode, corner   Setup, 904.2 ps    Setup, 813.8 ps    Hold, 904.2 ps     Hold, 813.8 ps
============== ================== ================== ================== ==================
Mode A, SS     +50.1              -40.3 (180 ends)   +45.5              +45.5
Mode A, FF     +290.0             +238.0             +18.7              +18.7
Mode B, SS     +101.0             +101.0             +45.5              +45.5
Scan shift, SS +5,363.2           +5,363.2           +45.5              +45.5
============== ================== ================== ================== ==================

Mode A misses by 40.3 ps with a TNS of -2,836.9 ps. The 180 failing endpoints are exactly those with less than
90.4 ps at the base grade, from the same startpoints, so the faster clock brings no new path. Mode B keeps +101.0
ps, on a ``clk_dfe`` path (``u_prefetch_fifo.read_pointer`` to ``u_output_ctrl.symbol_id``) that ``clk_a`` does not
reach, and hold does not move. Every failing path runs from a register to a register in ``clk_core``:

============================= ================================ ======== ========= ========= ======= ======= =======
Unit (endpoint)               Start                            Ends     Worst ps  TNS share Depth   Cells   Skew ps
============================= ================================ ======== ========= ========= ======= ======= =======
``u_grid_merger``             ``gain``, ``align_data``,        155      -39.4     85.1%     21.4    89.9%   -44.5
                              ``product``
``u_grid_writer``             ``u_prb_expander.entry_start``   6        -29.3     4.8%      23.8    90.4%   -47.1
``u_core_counters``           the counter's own value          10       -31.9     4.6%      25.1    90.9%   -42.4
``u_symbol_scheduler``        ``close_carrier``,               6        -40.3     4.5%      21.5    92.4%   -33.8
                              ``slot_symbol``
``u_grid_banks``              expander lane registers          3        -15.4     1.0%      6.0     85.0%   -41.0
============================= ================================ ======== ========= ========= ======= ======= =======

Cells take 85 to 92% of each path, wires under 1% (4.9% in the short bank class) and setup with uncertainty about
7%. The skew column is capture less launch arrival. The reconvergence credit (17 to 33 ps) gives most of it back,
so the net cost is 18 ps on average and 30 ps at most, and with no net skew 80 endpoints would still fail. The cause
is logic depth: the gain multiplier's two stages end in ripples of FA and MAJ cells about 21 cells deep, the 32-bit
event counters came out of synthesis as a linear carry chain (26 cells), and the start offset quotient holds a chain
of 11 MAJ cells. On the failing paths 70% of the cells are already SLVT, but 179 of the 180 capture registers are
RVT, and the layout as a whole has 4.8% SLVT cells. Swapping every RVT and LVT cell on those paths to SLVT in a
scratch session (641 cells, not legalised or extracted again) left 13 endpoints failing at -17.6 ps and took FF
hold to +7.1 ps, so threshold voltage alone does not close the grade.

The grid read passes at the fast grade with +95.1 ps on its worst bit (``u_bank_nr[1]`` bit 106). Of 813.8 ps, 30
ps of uncertainty and 239.8 ps of the macro's clock-to-output (est.) leave 544 ps, of which the select logic takes
379.4 ps, wire 30.9 ps, setup 23.0 ps and net skew 15.7 ps. Two weak RVT repair inverters take 247 ps of the select
logic on that bit.

::

     2   16.5   14.1  239.8  509.2 v u_core.u_grid_banks.u_bank_nr[1].u_ram/rd_out[106] (fakeram_256x128)
     1   12.2  188.7  104.8  614.0 ^ rebuffer8283/Y (INVx1_ASAP7_75t_R)
     1   12.4  165.4  142.5  756.5 v rebuffer8284/Y (INVx1_ASAP7_75t_R)
     1    2.4   39.4   99.4  855.9 v _55602_/Y (AO221x1_ASAP7_75t_R)
     1    2.4   38.1   63.1  919.0 v _55605_/Y (OR3x1_ASAP7_75t_R)
                38.1    0.5  919.5 v u_core.u_grid_banks.read_data[106]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                              95.1   slack (MET)

Repair cones
------------

Records r13 and r14 report setup repair "trees" of 300 to 2,100 buffers on the expander's ``phase`` register and
the ingress FIFO's ``head_data`` bits 216 to 219, and about 4,500 repair buffers in all. The clock tree stage was
run again from release 1.3's placed database in a scratch checkout, stopped before its setup repair, and the
repair's steps and the cells by name were followed through each stage's DEF.

The repair builds no such trees. Around those registers it rebuilds cones of logic for area, and names the new
gates ``remap*``. The cell account (``flow/cell_account.tcl`` and ``.py``) classed ``remap*`` as repair buffers,
and its chain walk followed each gate's output like a buffer's, so it counted the shared gates of the cones many
times: the repair rows added up to 11,305 cells against a class total of 4,542 on release 1.2's final layout. Each
of those registers has 8 to 16 real repair buffers after the clock tree stage and 61 to 177 rebuilt gates, and
their nets have 227 to 347 ps of setup slack at SS before the repair, which the rebuild spends for area (``phase``
goes from 227 to 172 ps).

=================== ============ ========== =========== ============ ========
Stage               ``rebuffer`` load_slew  ``remap``   Hold         Cells
=================== ============ ========== =========== ============ ========
global placement    4,469        0          0           0            n/a
detail placement    4,469        143        0           0            45,749
clock tree          3,680        83         766         2,236        49,105
final               3,680        96         766         3,061        49,943
=================== ============ ========== =========== ============ ========

The 4,500 real repair buffers come from the timing-driven global placement, whose electrical repair buffers the
uplink pipe's nets (1,090), the wide select nets of synthesis gates (1,060), the scan enable (738) and the
expander's registers (637). The clock tree stage's
repair takes 2,187 buffers out and puts 577 in. The fix is in the account: ``remap*`` cells count as logic, and the
repair rows now add up to the class total (3,776 on release 1.2's final layout). No layout changes. Three other
repair settings were tried on the database before the repair, timed in the repair session only:

=================================== ======== ==================
Setting                             Cells    Setup, mode A, SS
=================================== ======== ==================
flow as it is                       46,870   +41.7 ps
changes on failing paths only       48,412   +4.9 ps
no rebuilt cones                    46,614   +28.0 ps
no extra ``clk_dfe`` margin         46,601   +46.5 ps
=================================== ======== ==================

None is better as a whole, the last because it gives up mode B's margin (r14). The size figures of r13 and r14 for
these cones, and the README text of releases 1.1 to 1.3 that took them for buffer trees, overstate them.

Not checked: mode A was classed at SS only, and mode B and scan shift by their worst endpoints. The SLVT swap and
the repair settings were timed in scratch sessions only, without hold repair, routing or sign-off.
