14 Repeatable build
===================

Two builds of the same inputs at ``NUM_THREADS`` = 8 had given the same
synthesis netlist, floorplan and power-grid databases, and placements one
mirrored cell apart. This run found the cause, moved the step into a session
of its own, and built the block twice more from clean clones to compare the
databases stage by stage.

Cause
-----

The placement logs of the two earlier builds (run 10's build and a clean
clone of 8d7f89d) are equal line for line up to the mirroring step, legalized
HPWL included::

   run 10      [INFO DPL-0020] Mirrored 28008 instances
               [INFO DPL-0022] HPWL after           398704.2 u
   clean clone [INFO DPL-0020] Mirrored 28009 instances
               [INFO DPL-0022] HPWL after           398703.9 u

A dump of every instance's location, orientation and master from both
4_place.odb files differs in one line, the orientation of
``u_crossbar.cell_2531`` (MX against R180). Every location is equal, so
global placement, repair and legalization gave the same result, and
optimize_mirroring did not.

To repeat the step on its own input, the mirrored cells of each database were
set back to their row's orientation (MY to R0, R180 to MX), and
optimize_mirroring was run on that in fresh OpenROAD sessions at 8 threads:
five runs with address-space randomization, three under ``setarch -R``, and
one from the other build's database. All nine mirrored 28,009 cells and wrote
identical orientations, equal to the clean clone's. The step is repeatable
on a database read afresh, and it was not inside the placement session,
after multithreaded global placement. That points to an order that depends
on where the session's objects lie in memory. The tool was not changed.

Fix
---

place.tcl writes 4_place_global.odb after repair, and legalize.tcl runs
detailed placement and optimize_mirroring in a new session (commit ccc6033).
The next pair of builds showed the same fault in the clock tree stage, after
tree building and timing repair::

   rel   [INFO DPL-0020] Mirrored 31295 instances
   twin  [INFO DPL-0020] Mirrored 31294 instances

so the clock tree stage writes 5_cts_repaired.odb and cts_legalize.tcl
legalizes and mirrors in a new session too (commit acf0cff). The route stage
and the ECO stage legalize without mirroring.

Result
------

Two clean clones ("rel" and "twin") were made at d70c970, each with build/ a
link to an empty folder, and built with ``make route`` side by side, twin
at nice 5. Both were brought to acf0cff before the clock tree stage ran
again; stages 1 to 4 have the same inputs at both commits, so they were not
redone (``inputs unchanged``). The files were compared with cmp.

.. list-table::
   :header-rows: 1

   * - stage output
     - rel against twin
   * - 1_synth.v
     - identical (and identical to run 10's)
   * - 2_floorplan.odb, 3_pdn.odb
     - identical (and identical to run 10's)
   * - 4_place_global.odb, 4_place.odb
     - identical (28,009 mirrored, HPWL 398,703.9 um)
   * - 5_cts_repaired.odb, 5_cts.odb
     - identical (31,292 mirrored)
   * - 6_droute.odb, 6_route.odb
     - identical (0 router violations after 4,395 s of detailed route in rel)
   * - 6_route.spef, 6_route.rpt
     - the report identical, the SPEF identical but for its ``*DATE`` line

The detailed router's progress lines (violations after each pass) were equal
in both logs. The route stage does not repeat exactly across thread counts,
and no build at another count was compared. The release run (run 15) went
on from rel, through the ECO stage and GDS, which twin did not run.

Noticed and left alone
----------------------

cts_legalize.tcl writes 5_cts_clock.rpt in its new session before any
parasitics are estimated, so that report now carries no wire load (a 202.2 ps
mean at SS in the release run, against 343.5 ps once routed). No check reads
it. Mending it changes an input of the clock tree stage, and with it every
later database, so it waits for the next change to that stage.
