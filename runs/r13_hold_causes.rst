r13: causes of the hold buffers of release 1.1
===============================================

Release 1.1 (run r11) ended with 11,042 hold buffers in 57,811 standard cells, against 4,028 in release 1.0. To
find their causes, release 1.1's placed database was taken through the flow's tree stage without its repairs (the
same tree, macro gate hook-up and port buffers as r11), and every hold endpoint under the 20 ps repair margin was
timed at FF in mode A on placement wire estimates, one corner loaded. The slack is that before any hold buffer,
so the data delay is the path without them. A port's launch time is the early clock arrival at the register to
which the input delay is referenced.

.. table:: Hold endpoints under 20 ps at FF before repair, release 1.1's tree

   ======================== ========= ================================================== ====== ======= ==== ========= ===== ======
   Class                    Endpoints Path (worst, then typical)                         Launch Capture CRPR Hold+unc. Data  Slack
   ======================== ========= ================================================== ====== ======= ==== ========= ===== ======
   register to scan input   4,846     ``u_grid_merger.gain[15]`` to ``align_data[20]``   158.1  186.4   14.2 7.9+8     23.9  -6.0
   \                                  channel 0 ``pin_data[99]`` to ``pin_data[82]``     161.1  190.3   22.2 7.3+8     38.9  16.6
   register to macro pin    1,556     channel 3 ``pin_data[18]`` to NR3 ``wd_in``        156.5  196.3   10.9 50.0+8    66.6  -20.3
   \                                  channel 4 ``pin_data[126]`` to NR4 ``wd_in``       156.4  192.3   10.9 50.0+8    78.8  -4.2
   port to uplink register  512       ``ul_in_data[322]`` to group 5 ``first_data[2]``   101.3  116.6   0    1.1+8     16.0  -8.4
   \                                  ``ul_in_data[441]`` to group 6 ``first_data[57]``  101.3  113.6   0    0.5+8     21.7  1.0
   port to parser register  223       ``s_axis_tdata[205]`` to ``beat_data[205]``        59.4   72.6    0    7.2+8     9.7   -18.7
   \                                  ``s_axis_tdata[153]`` to ``beat_data[153]``        59.4   70.6    0    6.3+8     10.2  -15.3
   the rest                 101       counter 3 ``value[3]`` to ``snapshot[99]``         156.8  185.9   17.1 6.9+8     37.9  11.0
   \                                  channel 4 ``request_held_data`` to ``skid_data``   157.9  186.4   10.9 7.3+8     51.6  18.7
   ======================== ========= ================================================== ====== ======= ==== ========= ===== ======

Times are in ps. The capture time is the late arrival, from which the clock reconvergence credit (CRPR) is taken
back. Slack is launch plus data, less capture, hold time and the 8 ps hold uncertainty, plus CRPR.

Scan inputs
  The two flops of the typical hop sit on copies 3 and 6 of channel 0's pin gate, both under leaf buffer 10. The
  copies carry different loads, so the capture copy is 29 ps later, and the hop meets hold by 16.6 ps, under the
  20 ps margin. Chains were stitched by location before the tree builder made the copies, so 4,600 of the 12,920
  hops joined two different copies, and each took a buffer.

Macro pins
  The macro's gate was fed beside the nearest leaf buffer (leaf 30 for NR4), while the channel's pin registers
  hang on copies under leaf 22 on another branch. Only the tree's first level is common (CRPR 10.9 ps), and the
  macro clock arrives 36 ps after the launch, against a 50 ps hold time. The pin registers feed the macro through
  one or two gates, 67 to 79 ps after their clock.

Uplink and parser inputs
  The input delay is 0 ps against the early arrival at the register nearest the domain's mean (``first_data[10]``
  of group 7 at 101.3 ps for ``clk_dfe``, a ``push_data`` register at 59.4 ps for ``clk_fab``). The capturing
  register's late arrival is 11 to 15 ps later, and with the hold uncertainty and hold time the need is 20 to 35 ps,
  against a port buffer and its wire of 10 to 22 ps.

The rest
  Register-to-register paths between gate copies, like the scan hops, and the reset synchronisers' first stages.

The largest setup and slew repair trees of release 1.1 hung on four ingress FIFO head bits (``head_data[216]`` to
``[219]``) and the expander's ``phase`` register: 1,006, 406, 306, 158 and 1,005 buffers for 1,766, 797, 768, 621
and 1,647 pins, each within a square of about 25 um, with 76 to 197 ps of setup slack at SS once built. They were
absent after placement and built by the tree stage's setup repair, about two loads a buffer. The other large
classes are the fan-outs that the logic needs: the scan enable tree (about 530 buffers for 13,000 scan enables and
the gate copies' test enables) and the select and enable nets of the 128-bit data paths (500 to 660 pins each).

Fixes
-----

The plan is written in the specification (Clock structure, sections Gate placement and Hold, and Scan). The
chains are stitched again once the tree stands, in the tree's order. Each macro's gate is fed from the input of
the leaf buffer that clocks most of its launching registers. Hold repair may use the kit's hold buffers. The port
input registers stay, because clocking them one level higher gained only 4 to 6 ps.

On the same placed database, the tree with the new chain order and macro hook-up left 2,470 hold endpoints under
20 ps at FF, against 7,238: 510 scan inputs (4,846), 1,053 macro pins (1,556, median slack 12.1 ps against
-4.2 ps), and the ports as before. Setup into the macros at SS, before repair, fell by 6 to 43 ps, to 68 ps at the
least (LTE1). The tree stage's setup repair built no tree like those above.

Not done
  The port input registers' hold buffers were kept (see the specification, Clock structure, Hold). The hold
  margins of the stages were not changed.
