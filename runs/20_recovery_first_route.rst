20 Routed block of the first recovery RTL
=========================================

A clean clone of ac0965b (flat synthesis, holding sets under their own
gates behind the cost unit's gate and still rotating, chains stitched on
the clock tree, SRAM clock buffers fed two tree levels higher) was built
with ``make final`` at ``NUM_THREADS`` = 8 in an empty build folder.

==============================  ============  ============
figure                          release 1.1   run 20
==============================  ============  ============
cells, synthesized netlist      80,430        68,961
hold buffers, clock tree stage  2,522         1,276
hold buffers, global route      2,220         1,877
setup, flow's final report      +17.4 ps      +23.1 ps
hold, flow's final report       +3.8 ps       +4.3 ps
==============================  ============  ============

Global routing had no overflow and detailed routing ended with no
violation. The ECO stage found three slew misses, added three buffers and
routed the block again, again with no violation.

The hold buffers after the clock tree, by class (FF, capture minus launch
clock arrival, median)::

   SRAM addr, wd, we/ce   164   14 to 21 ps
   port                   886   41.8 ps
   register D             209   35.8 ps
   scan SI                 15   42.5 ps

Feeding each SRAM's clock buffer two tree levels higher took the SRAM
classes from 529 (run 19) to 164. The clock tree, however, spread its
register arrivals over 40.1 ps at FF and 66.0 ps at SS, against 18.7 and
34.2 ps in release 1.1 (clock report without wire load). The set gates
behind the cost unit's gate were a second gate level, and the tree
builder balanced them by delaying the ungated registers, the port
registers among them. With the rotating sets (finding G3) the hold total
came to 3,153, so this run was not taken to sign-off. Run 21 holds the
changes that followed.
