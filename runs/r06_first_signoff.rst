r06: first whole sign-off run
=============================

The first whole sign-off run (layout of r05) ended SIGNOFF FAIL on six checks. Function, equivalence, timing
(setup and hold in all three modes at both corners), coverage and mutants passed.

=========== ==================================================================================================
Check       What it said, and the fix that followed
=========== ==================================================================================================
structure   65 unread inputs: the AHB byte address, burst, size and protection bits, hwdata[31:16] and the
            reserved ingress bits 220 to 255. All are ignored by the interface, so they are listed under
            [[allow]] with that reason.
crossings   3,444 crossings had no entry. The synchronisers, Gray pointers, flush handshakes, resets and the
            held data of the event, configuration and counter crossings are now listed with their schemes.
electrical  9 pins of the scan enable tree at 349 ps against the 320 ps limit. The modes hold scan_en by case
            analysis, which hid the tree from repair. The ECO stage now frees scan_en and test_mode.
drc, lvs    664,650 cells "not at their place in the GDS". The GDS merge read no cell LEF, so every flipped
            row stood one row (0.27 um) low. It now reads the cell LEFs and replaces each abstract with the
            cell's layout.
ir          VDD 3.16%, VSS 5.25% (limit 3%), worst at the ingress FIFO macros. See r07.
=========== ==================================================================================================

The run also wrote the first runs/signoff.csv. It took about 32 minutes, most of it in the clocks check.
