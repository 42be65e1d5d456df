r04 and r05: first routing
==========================

The first detailed routing stopped at once with DRT-0073, "3476 pins of blocks lie on no track". The SRAM pins
are small squares on M4, and with the macros placed on the row grid their centres fell between M4 tracks (the pin
at y = 172.230 um lay 0.78 of a track pitch off). The back-to-back macros of neighbouring pairs were also 0.02 um
apart, which gave four M4 spacing markers.

The floorplan now records each macro's M4 pin offset, keeps back-to-back macros one placement site apart, and
rounds the die height up to a row on which the north SRAM row has its pins on tracks (one row in eight serves).
The die grew from 174.69 to 176.04 um in height and the starting utilization fell from 52.0% to 51.5%.

================= ============ ============
Figure            r04          r05
================= ============ ============
LANES             12           6
Setup, mode A SS  +35.8 ps     +53.8 ps
Setup, mode B SS  +78.5 ps     +153.9 ps
Hold, FF          +9.0 ps      +15.7 ps
Router markers    0            0
Cells             62,383       61,456
================= ============ ============

Global routing leaves 35 gcell edges that use part of the 20% routing reserve, though none is short of real
tracks. Reserves from 0.1 to 0.25 left between 2 and 39 such edges. Port buffers (1,448) were added at the start
of the clock-tree stage after the first sign-off run of the electrical check found 237 ports without one.
