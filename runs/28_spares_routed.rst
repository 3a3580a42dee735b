=====================================================
Run 28: the spare groups routed and signed off
=====================================================

The first run of the spare groups to the GDS and through the sign-off
command, made with ``make signoff`` at ``NUM_THREADS`` = 6 in a clone of
main with the RTL frozen at eec551f and the flow of a9d29f3 (the cover
also reaching the block pins off the port strip). It ran ahead of the
reset repair at the ports and decided two changes to the flow.

Placement and clock tree
------------------------

The cover placed 64 groups (768 cells), with the result reach lowered to
15.0 um. On the clock tree database the spare check passed, so the
scan input buffers at the north-edge pins are now reached::

   spares: 72209 logic cells and 100 pins off the strip in 5492 bins, port strip east edge 16.092 um
   spares: 64 groups at 24.6 um, 15.0 um in result units, 0 bins unreached
   farthest logic cell _116051_ at 1.62 223.16 um, 24.40 um from spare_g62 (limit 25 um)
   SPARE CHECK PASS

The clock tree stage's estimate was +10.6 ps of setup and +5.0 ps of
hold after its repairs, with 1,585 hold buffers.

Sign-off
--------

The sign-off command gave::

   FAIL  grid         6 of 7 items passed, 315 s
           fail pins: 1408 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_g0_xor2_0/VDD, ...
   ERROR ir           0 of 1 items passed, 540 s
           error run: the current of spare_g0_xor2_0, spare_g0_aoi22_0, spare_g0_tielo_0 and 701 more cannot be counted, since their supply pins are on no supply net
   FAIL  goals        6 of 8 items passed, 0 s
           fail hold_slack_ns: 0.002574 (at least 0.0035)
   SIGNOFF FAIL rate_est (not signed off): 27 passed; failed: grid, ir, goals; not applicable: frozen, antenna, rebuilt, levels

Every other check passed, the equivalence, LVS and DRC checks with the
spares in the layout among them. The own scripts passed: views check
(68 of 68), bank access on the RTL and the netlist, four-state reset,
scan shift (4,096 bits), 1,775 hold buffers against 2,400, the floorplan
check and the spare check as it stood.

Causes and fixes
----------------

The legalization stage set every spare logic and tie cell dont_touch and
then ran ``global_connect``, which skips dont_touch instances
(ODB-0383), so 1,408 of the 1,536 spare supply pins stayed on no net.
Only the 64 flops, made dont_touch later, were connected. The spare
script now connects each spare's supply pins by hand, and the spare
check fails on a spare supply pin that is not on VDD or VSS. On this
run's final database the new check gives ``supply: 1408 violations``
and ``SPARE CHECK FAIL``.

The ECO stage saw +25.2 ps of setup and +2.6 ps of hold on the route's
extraction and, with hold above its 2 ps trigger, repaired nothing. The
worst hold path was a cost table's write data
(``u_regs.tbl_wdata[37]`` to ``u_cost.g_table[0].u_table.u_macro``), and
sign-off read the same 2.57 ps at FF, below the 3.5 ps goal. The stage
now runs a pass below 5 ps of hold and repairs to 5 ps, and its second
pass runs below the sign-off goals.

=============================  ===================
figure (sign-off)              run 28
=============================  ===================
setup, ``func`` at SS          +25.2 ps
hold, ``func`` at FF           +2.57 ps
power at TT on the workload    105.13 mW
wire length                    455,060 um
cell area                      11,476 um2
stock DRC markers (not judged) 42,432
=============================  ===================

Static IR drop was not measured, since the unconnected spares stopped
the drop analysis.
