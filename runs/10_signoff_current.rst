10 Sign-off of the current flow
===============================

Commits e5db257 to be77ab9 (RTL of 0c6bfc2, the frozen RTL), ``CANDIDATES`` =
3, built from an empty build folder with ``NUM_THREADS`` = 8. The flow's figures
are read from the logs and reports in the build folder, and the sign-off
figures from its report; the excerpts below are copied from them.

What changed against run 09
---------------------------

- Hold repair at global route has a margin of 15 ps in place of 5. Run 09
  missed hold by 0.8 ps after extraction with 5 ps.
- The ECO stage repairs only what misses on the extracted parasitics, holds
  port nets and their cells as routed, and after any change destroys every
  signal wire and routes the block again on the incremental global routes.
- The ECO stage reads the route stage's SPEF in place of extracting the
  routed database again (see the first sign-off run below).
- ``make views`` writes the hand-off views: Liberty for the slow and the fast
  corner, each in a session of its own, abstract LEF, netlist, SPEF, SDC and
  GDS.
- The floorplan check judges the SLVT share. It was seen to fail
  (``FAIL: SLVT share 50.00% of 79278 cells (at most 35%)``) on a scratch copy
  of the placed database with every other cell swapped to SLVT.

Clock tree and route
--------------------

The clock tree is the same as in run 09 (same inputs, same thread count), with
2,522 hold buffers after it. At global route, before repair, setup read
-7.56 ps and hold -7.16 ps. The 15 ps hold margin then took 2,220 more hold
buffers for 2,321 endpoints::

   [INFO RSZ-0046] Found 2321 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2220 hold buffers.

Global route had no overflow (M3 40.6% used, the most of any layer), and
detailed route ended with 0 violations after 3,824 s for the whole stage. The
flow's extraction of the routed database (6_route.rpt) read setup +16.67 ps
and hold +3.24 ps.

The clock report on the final parasitics (6_final_clock.rpt)::

   window around the mean 44.4 ps, 1626 port registers
   corner registers   count      min     mean      max     skew  from mean  outside
   fast   all         12979    188.4    201.6    225.6     37.2       24.0        0
   fast   port         1626    192.8    199.6    217.7     24.9       16.1        0
   slow   all         12979    325.2    342.9    368.8     43.6       25.9        0
   slow   port         1626    328.4    336.9    356.0     27.6       14.5        0

Sign-off of the routed database ahead of the ECO
------------------------------------------------

The timing group and then ``rtl,routing`` ran on 6_route.odb
(``-D database=6_route``), each with its own output folder, beside the ECO
stage. Every check passed, and each pending row for hold, slew, port buffers,
clock slew, ``rtl`` and routing rules failed only because nothing failed under
it. Worst slacks: setup +16.7 ps at SS (``u_cost.data_cost[14]`` to
``u_cost.dot_rows[15]``), hold +4.9 ps at SS and +6.5 ps at FF, the same in
both modes.

ECO stage
---------

With a 5 ps hold margin the stage found one endpoint and inserted one buffer.
With only the two changed nets' wires destroyed, the router took up every net
and ran with 1.5 million violations at 70% of its first pass; the run was
stopped. Since sign-off read the routed database at the same setup slack as
the flow's extraction and at 1.7 ps more hold, the stage now repairs only what
misses, and on this database it changed nothing::

   before the ECO: setup 16.7 ps, hold 3.2 ps
   [INFO RSZ-0033] No hold violations found.
   ECO: 0 cells added or resized, 0 nets changed

The path that routes the block again was tried on a scratch copy of the
routed database with the 5 ps hold margin: one buffer, every signal wire
destroyed, detailed route 52 minutes at 6 threads, 0 violations, and setup
+17.7 ps and hold +7.5 ps on the flow's extraction afterwards.

First whole sign-off run
------------------------

``make signoff SIGNOFF_ARGS=--record`` at commit 432d574 with the pending rows
for ``rtl`` and routing rules still in place. Verdict ``SIGNOFF FAIL``: 25
checks passed, and ``rtl``, ``drc``, ``lvs`` failed and routing was open::

   FAIL  rtl          6 of 7 items passed, 780 s
           fail pending/*: nothing fails under the pending row rate_est:rtl: remove the row
   FAIL  drc          2 of 7 items passed, 1534 s
           fail gds/wires: 11 wires, vias or pins of the database are missing from the GDS: on M2 at 87.774 48.645 um, ...
           fail rule/V1.M2.EN.2: 19269 of 'enclosure of V1 by M2 on one side : 5nm' ...
   OPEN  routing      5 of 18 items passed, 2802 s
           fail rules/Min_Area/M2: 20132 in .../routing/violations.txt ...
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The routed database had passed routing. The ECO stage had extracted it again
at its start and then written it as 6_final.odb, so the router's patches were
gone. The stage now reads the route stage's SPEF, which was written after its
database.

Second whole sign-off run
-------------------------

``make signoff SIGNOFF_ARGS=--record`` at commit be77ab9, with no pending row,
on the database that the mended ECO stage wrote (no change to the cells or the
wires of the routed database; its GDS now streams with no "Joining path"
warning). Verdict::

   SIGNOFF PASS rate_est: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The figures were recorded in runs/signoff.csv. Items of note from the report:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup/func/SS
     - +16.7 ps, ``u_cost.data_cost[14]`` to ``u_cost.dot_rows[15]``
   * - hold/func/SS, hold/shift/SS
     - +4.9 ps, ``scan_in[2]`` to ``u_color.s1_match[84]`` SI
   * - hold/func/FF, hold/shift/FF
     - +6.5 ps, ``u_regs.tbl_wdata[57]`` to the cost table's ``wd_in[57]``
   * - setup/shift/SS
     - +4.31 ns, ``scan_en`` to SE
   * - slew, capacitance
     - 0 pins over; worst slew 270 ps (SS) against 320 ps
   * - port_buffers
     - 0 ports meet logic with no buffer
   * - clocks
     - port registers at most 16.1 ps from the mean (FF), clock slew 25.0 ps at most
   * - routing
     - 0 violations, 0 opens, 0 shorts, 477,202 um of wire, 3,237 um on M7
   * - drc, lvs
     - pass; the deck ran on 74 of 368 windows, and 40,779 markers lie in 16 rules that stock blocks break too
   * - power, ir
     - 128.4 mW at TT on the workload (96.1 mW of it in the SRAMs); drop 2.67% on VDD, 1.52% on VSS
   * - rtl, equiv, gatesim
     - pass (compared with ``scan_en`` = 0)
   * - coverage, mutants
     - 100% lines and branches; 29 of 30 and 20 of 20 mutants caught

The project's own checks in the same ``make signoff`` passed::

   BANK LATENCY PASS: 5 edges for every bank and half, limit 5
   RESET X PASS: 205 cycles checked, reset released at edge 6
   SCAN SHIFT PASS: 4096 bits checked
   pass: SLVT share 0.02% of 85763 cells (at most 35%)
   pass: chain lengths 1622 1622 1623 1622 1622 1623 1622 1623 balanced within 0.06% (1%)
   floorplan check: all passed

Not done in this run: the build was made from an empty build folder in the
working tree, not from a clean clone, and the hand-off views were written but
no check reads them. A later build from a clean clone of 3fe15ce at 8 threads
gave the same 1_synth.v, 2_floorplan.odb and 3_pdn.odb, bit for bit. Its
placement differed by one instance that detailed placement mirrored::

   < [INFO DPL-0020] Mirrored 28009 instances
   > [INFO DPL-0020] Mirrored 28008 instances
   < [INFO DPL-0022] HPWL after           398703.9 u
   > [INFO DPL-0022] HPWL after           398704.2 u

That build was not carried past the clock tree, and the clean clone has had no
sign-off run.
