24 Change 1: placement of the force gates
=========================================

Functional change 1 (the specification's ECO 1 section) on release 1.2's
routed database, ``make change1`` at ``NUM_THREADS`` = 8 on the build of
run 23's commit. Three runs placed the 73 gates that force the sum bits
of the map costs in three ways. Runs A and B were made with uncommitted
edits of eco/change1.tcl on top of commit 0a43120, run C at commit
e5cc8df. In A and B the six new registers were plain flip-flops; C has
them as scan flip-flops in the chains. Every run added the same 126
cells and routed without a violation::

   change1: 126 cells added, 255 nets touched
   [INFO DRT-0199]   Number of violations = 0.

Run A put each gate at the centre of the pins on its nets. The sum of
bit 23 of field 0 is driven from 78 um away from its queue entries
(``_086499_`` at 87.8, 172.3 um, the entries at about 77.5, 94 um), so
the gate stood 63 um from its input and 15 um from its loads. Run B put
it beside its loads, and the XNOR2 then drove the whole wire into the
gate's input::

   run A   64.6 1070.9 v _086499_/Y (XNOR2x2_ASAP7_75t_L)
           64.1 1135.0 v change1_force_23_24/Y (OR2x2_ASAP7_75t_L)
           35.8 1170.8 v _087077_/Y (AO21x1_ASAP7_75t_L)
            6.2   slack (MET)
   run B   63.8 1073.5 v _086499_/Y (XNOR2x2_ASAP7_75t_L)
           73.0 1146.5 v change1_force_23_24/Y (OR2x2_ASAP7_75t_L)
           27.7 1174.2 v _087077_/Y (AO21x1_ASAP7_75t_L)
            5.2   slack (MET)

The gate's delay in B includes the wire, at an input slew of 86 ps. Run C
puts each force gate beside the sum's driver, at drive strength 4, so
that the gate drives the long wire in the driver's place and its input
sees only a short one::

   run C   41.4 1050.1 v _086499_/Y (XNOR2x2_ASAP7_75t_L)
           47.0 1097.1 v change1_force_23_24/Y (OR2x4_ASAP7_75t_L)
           68.3 1165.3 v _087077_/Y (AO21x1_ASAP7_75t_L)
           13.5   slack (MET)

.. list-table::
   :header-rows: 1

   * - run
     - force gates
     - fillers removed
     - route (s)
     - setup, bit 23 (ps)
     - setup, block (ps)
     - hold (ps)
   * - release 1.2
     - none
     - 0
     - n/a
     - +51.2
     - +10.56
     - +5.46
   * - A
     - OR2x2, AND2x2 at the centre of their nets
     - 439
     - 579
     - +6.2
     - +6.2
     - +5.46
   * - B
     - OR2x2, AND2x2 beside their loads
     - 439
     - 620
     - +5.2
     - +5.2
     - +5.46
   * - C
     - OR2x4, AND2x4 beside the sum's driver
     - 521
     - 749
     - +13.5
     - +10.49
     - +5.47

Slacks are the ECO script's own, on its extraction with both corners
loaded, at SS for setup and FF for hold. After C the block's worst setup
path is release 1.2's own (the register port's read data, 0.07 ps below
release 1.2), and the new paths have at least 21 ps of hold at FF
(``u_color.out_cost[0]`` to the port skid buffer).

The sign-off run of rate_est_eco1 on C's database stopped in every check
that reads the netlist with Yosys::

   ERROR: Cannot add cell `\change1_color_cost_10' because a signal with the same name was
   already created

32 of the new nets had the names of the cells that drive them, and the
parasitics check also found 31 of them without parasitics. The timing,
DRC, LVS, routing and placement checks passed on that database: setup
+10.485 ps and hold +5.47 ps, the same as the ECO script's. Commit
bdb20b0 gives those nets names of their own, and the generator of the
edit list now fails on a net named like a cell (seen to fail on a copy
with one name put back).
