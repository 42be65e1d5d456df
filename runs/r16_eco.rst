r16: the release 1.3 ECO, from the first patch to the delivered one
===================================================================

Release 1.3 is a functional ECO on release 1.2's routed database (see the specification, Resets and Release 1.3
ECO). ``make eco-patch`` synthesises the patched copy and writes the patch, ``make eco-layout`` applies it to
``build/dlur/final.odb`` in one scripted stage (about 70 s at eight threads, then the GDS). Five forms of the
patch were laid out in the working build. Each was judged by the sign-off command's equivalence and frozen checks
run alone (``--only equiv,frozen``) and by the own mux switch check on the layout's netlist.

================================== ========= ========= ======== ======== ============== =====================
Form                               Added     Removed   Nets     Markers  Setup A, SS    Equivalence
                                   (repair)                              (stage)
================================== ========= ========= ======== ======== ============== =====================
First candidate, before the review 152 (27)  79        1,189    0        43.4 ps        not run
Reviewed change, own synthesis     263 (31)  151       1,403    0        46.7 ps        2,523 registers
Release's operator choices         283 (34)  176       1,176    0        41.5 ps        2,522 registers
Stronger patterns                  382 (67)  240       1,351    0        28.6 ps        1,709 registers
Whole cones by structure           2,913     1,648     5,768    39,192   46.6 ps        not run
Nets reading new registers rebuilt 497 (53)  370       1,569    0        31.3 ps        pass
================================== ========= ========= ======== ======== ============== =====================

Setup is the stage's own figure on extracted wires (release 1.2 reads 50.1 ps there and 57.0 ps at sign-off).

The first candidate was replaced after the review (E1, E2): a remote reset now stops and clears a side like a flush
request. The second form's patch came from a synthesis that restructured logic all over the block, so it had to be
matched by value. It missed the tree builder's copies of the changed clock gates: 2,523 registers behind them did
not prove, and the netlist's mux switch run sent symbols of 18 beats. The third form synthesised with the release's
operator choices and walked each register's gates to the copies. It still failed on 2,522 registers, and a run of
both netlists side by side, register by register, showed the prefetch FIFO's write pointer taking another value at
30,345 ns. The walk had entered a full adder through one output and changed the inputs that its other output
feeds, and a pointer carry under a closed port had been matched to the pointer bit alone, because the carry never
came true on the 4,096 patterns. The fourth form drew the patterns with a density for each leaf and word over 16,384
patterns and never entered a two-output gate. Its layout passed the mux switch run, but 1,709 registers still did not
prove: the merger's stall reads the prefetch FIFO's new reset term, a condition over six registers that the patterns
did not make true, so those registers looked unchanged. A form that rebuilt every changed endpoint's whole cone by
structure added 2,913 cells and left 39,192 router markers, and was dropped. The delivered form rebuilds every net
of the new netlist that reads one of the new registers, since every change of the sources goes through them, and
takes a net of the layout first by structure and only then by value. The equivalence and frozen checks passed
(6 of 6 and 7 of 7), and the mux switch ran clean on the layout's netlist. Its first layout also failed the sign-off
port buffer rule, since new logic read three input ports ahead of their buffers, and the patch now reads a port
behind its buffer.

The patch's own simulation of the patched netlist against the new one failed on the first two versions of the
patch script (82 and 15 endpoints), which is how its matching rules were found. It cannot see a condition that its
patterns never make true, which is why the sign-off equivalence check decides.

Delivered patch (``build/eco1/patch_summary.txt``):

::

   cells added 444 (12 registers)
   endpoints moved 277, and 220 enable pins of clock gates that registers hang on
   layout gates kept in the changed logic 498, input pins moved 1934, endpoints moved directly 2
   cells swept (estimate) 370

ECO stage (``build/eco1/layout/layout.log``):

::

   eco: 444 cells added by the patch, 53 by the repairs, 370 swept, 1734 fillers displaced, 0 moved,
   1569 nets rerouted, 97 beside them rewired, router markers 0

Release 1.2 has no spare cells, so the ECO places new cells and changes the base layers. The twelve new flops are
not on the scan chains. Not checked in the working build: the whole sign-off run of the delivered form, which r17
gives.
