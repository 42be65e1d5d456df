r24: slew at the macro clock gates
==================================

In release 2.0 every clock pin met the 60 ps limit at SS, but the inputs of the grid macros' clock gates saw up to
93.7 ps. Each gate was joined to the input net of its chosen leaf buffer, which a buffer higher up drives and which
already carried the leaves of its branch, so the gate at the macro added a long extra branch to a loaded net. The
worst was ``clknet_4_5__f`` (BUFx12f, 199 um, 9 loads, 52.2 fF), which fed the gates of NR banks 4 to 6 at 81.8 to
93.7 ps and pushed its own leaves' inputs to 61.5 to 69.9 ps. The ICGx5 gates' own outputs were at 59.8 to 63.1 ps,
since the macro pin and its stub load them with about 26 fF. With every pin of the tree held to 60 ps, release 2.0's
layout has 27 pins over at SS.

Attempts, judged on the final layout of release 2.0's netlist in a working build (tree stage and global route
restarted from 2.0's placement, 8 threads), extracted, at SS, worst pin of the clock network:

========= ============================================ ========== ============ ========== ========== ======= ============
Attempt   Change                                       Worst pin  clk_core     Fast mode  Mode B     Hold FF Kept
                                                                  skew / ins.  A setup    setup
========= ============================================ ========== ============ ========== ========== ======= ============
2.0       none                                         93.7       47.6 / 263.3 +29.5      +126.9     +17.0   
1         a BUFx12f of its own for each gate, beside   66.0       40.0 / 256.7 +27.3      +159.1     +17.4   base of 4
          the leaf, and the gate an ICGx8DC
2         1 and double-width wires on the inner clock  70.3       not measured +45.1      +165.6     +14.9   no, 8 router
          nets                                                                                               markers left
3         1 and inner clock nets kept on M6 and M7     64.4       not measured not run    not run    not run no, already
                                                                                                             94% there
4         1 and the drivers of clock nets above the    53.8       40.8 / 259.8 +22.8      +165.4     +18.6   yes
          leaves sized up to a 50 ps estimate
========= ============================================ ========== ============ ========== ========== ======= ============

Each macro clock stays within 13 ps of its release 2.0 arrival, since the ICGx8DC's shorter delay makes up for most
of the buffer's, and arrives 2.8 to 18.7 ps ahead of its launching registers (2.0: 7.7 ps behind to 23.8 ps ahead).
Setup into the grid macros at the fast grade went from +53.1 to +97.3 ps and the read path out of them from +169.4
to +156.1 ps, hold into them at FF from +19.8 to +21.3 ps.

On release 2.1's netlists the flow was run from the floorplan three more times:

================================ =========================================================== =====================
Run                              Result at the worst inner pin, SS                           Then
================================ =========================================================== =====================
working build, 4 threads         tree stage estimate 66.5 ps at the input of the clk_core    the tree stage's check
                                 root buffer, which the sizing had taken up to BUFx24 behind holds only clock pins;
                                 the mux's OR gate; final layout 58.8 ps                     roots behind the OR
                                                                                             gate left alone
working build, 8 threads         final layout 53.7 ps, clock pins 42.1 ps                    clean run started
first clean run, commit 2a282aa  final layout 64.0 ps at ``clkbuf_leaf_0__14585_/A``: the    stopped at
                                 root buffer behind the OR gate, left at BUFx12f, drove a    ``layout-checks``
                                 net whose other loads had been taken up; routing added up   after 11 minutes
                                 to 15 ps to the estimate
working build, 8 threads, commit final layout 56.1 ps, clock pins 42.4 ps, 30 drivers        clean run of the
075baec                          resized                                                     release
================================ =========================================================== =====================

Commit ``075baec`` sizes roots behind the OR gate again, sizes the OR gate itself (OR2x2 to OR2x6) by the same
rule, aims at 45 ps and allows three rounds. The tree stage's check holds the clock pins to 60 ps and reports the
inner pins, whose placement estimate reads up to 8 ps above the routed wire's extraction; the final layout's check
holds every pin.
