19 Trial route of the flat synthesis and the holding set gates
==============================================================

This trial took the first three fixes of run record 18 to a routed block,
to see which causes were left. Its build was a scratch clone of 6c6c34c
with the ABC script's target written out (9d3e505) and the chains stitched
on the clock tree (eb10102), while the SRAMs kept release 1.1's clock
buffer, fed from their bank register's parent net. The holding sets still
rotated one chunk a read under their gates. It ran ``make final`` at
``NUM_THREADS`` = 8, and the sign-off command with ``--only power,ir``.

Result
------

==============================  ============  ============
figure                          release 1.1   run 19
==============================  ============  ============
cells, synthesized netlist      80,430        68,929
standard-cell area, synthesis   10,470.5 um2  9,577.6 um2
setup after placement (ideal)   +35.4 ps      -0.6 ps
hold buffers, clock tree stage  2,522         1,380
hold buffers, global route      2,220         1,395
hold buffers, ECO               0             2
setup, flow's final report      +17.4 ps      +12.4 ps
hold, flow's final report       +3.8 ps       +3.3 ps
power at TT, workload           128.37 mW     127.83 mW
static IR drop                  2.669%        2.656%
==============================  ============  ============

The release 1.1 column is sign-off's figures of run 17 where the row is
one of its figures, else the flow's own reports of run 17. Global routing
had no overflow, and detailed routing ended with no violation. The
extracted routed database missed hold by 5.3 ps, so the ECO stage added
two delay cells and routed the block again.

What was learned
----------------

Synthesis met the cell goal with room (68,929 against 72,000), and the
chains that follow the clock tree left 10 delay cells on scan inputs
after the tree, where release 1.1 had 1,302. The hold repair at global
route, however, spent most of its cells on the holding sets::

   1139 u_cost.set_counts D
    648 port_pal, port_bv, port_map spare_data D
    111 u_regs.tbl_wdata D

Under its own gate, each bit of a set was a register-to-register path
through one multiplexer (the chunk rotation), with a median of 32 ps
between launch and capture clock arrivals at FF. Design review finding G3
followed: the sets are now read in place and clocked only at their load.

Power fell by only 0.54 mW. The cost unit's coarse gate already passed
just 6% of the clock edges on the workload, so the holding set gates had
little left to save. The power of the block is 96.1 mW in the SRAM
estimates, and 48.6 mW of that is the clock pins of the 16 index SRAM
halves, which the Liberty charges 1.345 pJ at every edge whatever
``ce_in`` does. ``ce_in`` is high in 52.5% of the workload's cycles. The
next step gates each half's clock on its ``ce`` register (findings G4 to
G6).
