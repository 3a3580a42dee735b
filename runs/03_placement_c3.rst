Placement at CANDIDATES = 3
===========================

Run ``make place`` at commit 254d8fa (``CANDIDATES`` = 3, 19 macros),
eight threads, the same flow as at C = 4.

::

   outline: cells 10379.1 um2, macros 6701.4 um2, core 147.960 x 221.940 um, die 150.120 x 224.100 um, utilization 52.0%
   [INFO GPL-0041] Total routing overflow: 2.8302
   [INFO GPL-0042] Number of overflowed tiles: 54 (0.05%)
   tns max 0.00
   wns max 0.00
   worst slack max 7.07
   worst slack min 1.05

Setup is met at placement with 7.1 ps to spare, so the first placed
timing lies well inside the 5% bar (WNS of -45 ps or better). The worst
path is again the first vector stage, fed from the vector port's skid
buffer (835 ps of arrival against 842 ps required), where an inverter
after the QN-only port flop drives six loads.

The routability estimate of global placement found 54 overflowed tiles
(0.05%), at the mouths of the bank channels. Global routing is judged in
the next run.

Not checked in this run: the clock tree (ideal clock), hold at the fast
corner, and the die aspect. The die is 150.12 x 224.10 um, a ratio of
1.493, because the flow made the core 1.5 times as tall as wide and added
the 1.08 um margin on each side. The outline target applies to the die.

A trial global route of this placement, run outside the flow, found no
overflow on M2 to M7 (19.7% of the capacity used, M3 the fullest at
41.7%). Timing with its parasitics fell to -19.6 ps WNS and -102 ps TNS,
every failing path again in the first vector stage. That stage's input
now has a register beside the unit (stage 0), which moves the vector
result one cycle later and takes the strip-to-unit wire out of the deep
logic.

The floorplan check (``flow/check_floorplan.tcl``) passed all 93 of its
checks on this database. Run against a scratch pin-order file with
``bv_id`` and ``bv_mask`` swapped, it exited 1 on the west pin order, which
shows that it can fail.
