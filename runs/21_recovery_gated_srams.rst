21 Routed block with the index SRAM gates and the sets read in place
====================================================================

The build was a scratch clone of 45d27d1 with the chain-end change of
5ae459a, which is the code of 5ae459a: the holding sets are clocked only
at their load by gates on the ungated clock and read in place (G3), and
each index SRAM half is clocked through a gate on its ``ce`` register in
front of its own clock buffer (G4 to G6). It ran ``make final`` at
``NUM_THREADS`` = 6, the hold buffer count, and the sign-off command
without ``--record``.

==============================  ============  ============  ============
figure                          release 1.1   run 20        run 21
==============================  ============  ============  ============
cells, synthesized netlist      80,430        68,961        68,040
standard-cell area, synthesis   10,470.5 um2  9,578.5 um2   9,388.2 um2
clock gates                     4             6             22
hold buffers, clock tree stage  2,522         1,276         2,061
hold buffers, global route      2,220         1,877         932
hold buffers, final database    4,742         3,153         2,993
setup, flow's final report      +17.4 ps      +23.1 ps      +6.9 ps
hold, flow's final report       +3.8 ps       +4.3 ps       +6.1 ps
global route wire length                                    576,068 um
==============================  ============  ============  ============

Global routing had no overflow, detailed routing ended with no
violation, and the ECO stage found nothing to repair. With the set gates
on the ungated clock the tree's mean insertion delay at FF fell from
169.5 ps (run 20) to 119.7 ps, as in release 1.1, with 31.2 ps of skew.
The first clock tree run of this RTL ended chains wherever the tree walk
ended, and the path from the last flop to ``scan_out`` missed setup by
11.1 ps after repair. Each chain now ends at its north-most flop.

The hold buffers of the final database, by class::

   class        buffers  endpoints  capture - launch at FF (median)
   SRAM addr        177        127  21.4 ps
   SRAM wd          324        256  23.2 ps
   SRAM we/ce        40         29  19.4 ps
   port           1,013        560  53.9 ps
   register D     1,237        715  32.9 ps
   scan SI          198        195  29.4 ps

The count misses its goal of 2,400. The input ports are the largest class
with the register-to-register paths. Their registers capture a median
54 ps after the mean register arrival that the input budgets refer to,
where release 1.1's captured 24 ps after it, so the west port strip sits
late on this tree. Hold repair also ran before the ECO's extraction with
its 15 ps margin at global route.

Sign-off
--------

The sign-off run (1.6d, without ``--record``) ended::

   SIGNOFF FAIL rate_est (not signed off): 28 passed; failed: clocks, record
   fail port_skew/func/SS/clk: 0.045622 ns (at most 0.04445), u_regs.request$_SDFF_PP0_/CLK at 0.3747, mean 0.3291; 1 of 1627 port registers over

Its goals passed: 68,040 cells, 104.91 mW and 1.90% static IR drop. Setup
(+6.9 ps at SS) and hold (+6.1 ps) are met in both modes. ``record``
failed on cell area, power, cells and wire length, which it judges
against release 1.1's runs/signoff.csv, to be recorded again before the
release run. The port skew miss is one register of the register port,
45.6 ps after the mean at SS against the 44.45 ps window. Power fell
by 23.5 mW from release 1.1, most of it in the index SRAMs' clock pins. The layout
picture of this run is runs/21_routed.png.
