r01 to r03: first synthesis and the choice of LANES
===================================================

The first synthesis at 12 lanes gave 50,705 cells with 12,968 flops, against the plan's 43,000, and placement
brought it to 57,633 cells before the clock tree (placement met timing in all three modes with ideal clocks, mode
A clk_core at +4.1 ps). The same flow at 6 lanes gave 50,109 cells at synthesis and 56,538 placed.

======== ==================== ===================
LANES    cells at synthesis   cells placed
======== ==================== ===================
12       50,705               57,633
6        50,109               56,538
======== ==================== ===================

The expander is about 1,200 cells at 12 lanes, far less than the plan's 6,000, so LANES moves the size by only
2%. The rule is to take the legal value that comes nearest 50,000 placed cells, which is 6. The design is still
above the plan with LANES set, so the planned size in the specification was corrected to about 50,000 cells at
synthesis and 61,500 placed, the figure of the routed block (r05). No function was added or removed for size.

Six lanes halve the expander rate: 552.96 M PRB/s in mode A, still above the 500 M beats/s of the ingress
stream, and 368.64 M PRB/s in mode B, where the ingress FIFO absorbs the bursts of a 106-PRB carrier. The
workload run measured ingress_permille 1000 at 6 lanes.

The first synthesis also needed 33 scan chains of at most 400 flops (1,102 fabric, 10,118 core and 1,385 DFE
flops), one more than the 32 scan ports then in the RTL, so SCAN_CHAINS was set to 40.
