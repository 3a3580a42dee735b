Runs
====

Each row is one run of the flow that decided something. Setup and hold
slack are at SS with 5% OCV and the specification's uncertainties. Cell
area is the area of the standard cells in um2, with the macros, tap cells
and fillers left out, as the sign-off counts it. It is given for the last
database of the run, and a figure from an earlier stage names that stage.
Records of each run are beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - C
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - 01 first synthesis
     - b6d6821
     - 4, 3
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 10,379 (C = 3); not recorded at C = 4
   * - 02 placement
     - b6d6821
     - 4
     - placement
     - +16.7
     - 0
     - +14.3, ideal clock
     - not routed
     - not routed
     - not recorded
   * - 03 placement
     - 254d8fa
     - 3
     - placement
     - +7.1 (-19.6 with a trial global route)
     - 0 (-102 with a trial global route)
     - +1.1, ideal clock
     - 0 in the trial global route
     - not routed
     - not recorded (10,379 at synthesis)
   * - 04 placement
     - f3eb054
     - 3
     - placement
     - +27.3
     - 0
     - +16.2, ideal clock
     - not routed
     - not routed
     - 11,311 (10,503 at synthesis)
   * - 07 routed
     - 3f016b8
     - 3
     - detailed route, GDS
     - +31.2 (extracted)
     - 0
     - -4.2 at FF (5 endpoints)
     - 0
     - 2 (cost-table spacing)
     - 12,118
   * - 08 sign-off of run 07
     - 3f016b8
     - 3
     - sign-off in four parts
     - +31.2
     - 0
     - -7.3 (func SS), -31.1 (shift SS)
     - 0
     - 2 router markers, KLayout DRC passes
     - 12,118
   * - 09 current flow
     - ba21977
     - 3
     - detailed route; ECO stage stopped
     - +9.7 (flow's extraction)
     - 0
     - -0.8 (flow's extraction)
     - 0
     - 0 router violations; no GDS
     - not recorded (12,124 after the clock tree)
   * - 10 sign-off of the current flow
     - be77ab9
     - 3
     - GDS, whole sign-off run
     - +16.7 (sign-off, func SS)
     - 0
     - +4.9 (sign-off, SS), +6.5 (FF)
     - 0
     - 0 router violations; sign-off DRC passes
     - 12,352
   * - 14 repeatable build, two clean clones
     - acf0cff
     - 3
     - route, twice
     - +17.4 (flow extraction)
     - 0
     - +2.5 (flow extraction)
     - 0
     - 0 router violations; databases identical
     - not measured
   * - 15 release 1.0
     - 288f38c
     - 3
     - GDS, whole sign-off run, views
     - +17.4 (sign-off, func SS)
     - 0
     - +3.8 (sign-off, SS), +6.7 (FF)
     - 0
     - 0 router violations; sign-off DRC passes
     - 12,352
   * - 17 release 1.1, databases identical to run 15's
     - cca15c9
     - 3
     - GDS, whole sign-off run, views
     - +17.4 (sign-off, func SS)
     - 0
     - +3.8 (sign-off, SS), +6.7 (FF)
     - 0
     - 0 router violations; sign-off DRC passes
     - 12,352
   * - 19 trial route, flat synthesis and rotating set gates
     - 6c6c34c with 9d3e505 and eb10102's stitch
     - 3
     - GDS, power and IR drop by sign-off
     - +12.4 (flow)
     - 0
     - +3.3 (flow)
     - 0
     - 0 router violations
     - 9,578 at synthesis
   * - 20 first recovery RTL
     - ac0965b
     - 3
     - GDS
     - +23.1 (flow)
     - 0
     - +4.3 (flow)
     - 0
     - 0 router violations
     - 9,579 at synthesis
   * - 21 index SRAM gates, sets read in place
     - 5ae459a
     - 3
     - GDS, sign-off run
     - +6.9 (sign-off, func SS)
     - 0
     - +6.1 (sign-off)
     - 0
     - 0 router violations; sign-off DRC passes
     - 11,496
   * - 22 SRAM tap buffers, ECO with setup repair
     - 50a5c70
     - 3
     - GDS, sign-off run (recording)
     - +10.6 (sign-off, func SS)
     - 0
     - +5.5 (sign-off)
     - 0
     - 0 router violations; sign-off DRC passes
     - 11,358
   * - 23 release 1.2
     - 81bd9c0
     - 3
     - GDS, sign-off run (release)
     - +10.6 (sign-off, func SS)
     - 0
     - +5.5 (sign-off)
     - 0
     - 0 router violations; sign-off DRC passes
     - 11,358
   * - 24 change 1, force gate placement (A, B, C)
     - e5cc8df (C)
     - 3
     - change on the routed database, incremental route
     - +6.2, +5.2, +10.5 (change's extraction)
     - 0
     - +5.5
     - 0
     - 0 router violations
     - n/a
   * - 25 change 1 sign-off (recording)
     - bdb20b0
     - 3
     - GDS, views, sign-off run of rate_est_eco1 (recording)
     - +10.5 (sign-off, func SS)
     - 0
     - +5.5 (sign-off)
     - 0
     - 0 router violations; sign-off DRC passes
     - 11,374
   * - 26 release 1.3
     - 38cf2a5
     - 3
     - GDS, sign-off runs of rate_est and rate_est_eco1 (release)
     - +10.5 (sign-off, func SS)
     - 0
     - +5.5 (sign-off)
     - 0
     - 0 router violations; sign-off DRC passes
     - 11,374
   * - 27 spares placement
     - bf539b7
     - 3
     - placement (CI mode) with 67 spare groups
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 11,135 (placement report: 17,836 less 6,701 of macros, taps in)
   * - 28 spares routed
     - RTL eec551f, flow a9d29f3
     - 3
     - GDS, views, sign-off run (fails grid, ir and the hold goal)
     - +25.2 (sign-off, func SS)
     - 0
     - +2.6 (sign-off)
     - 0
     - 0 router violations; sign-off DRC passes
     - 11,476
   * - 29 main signed off
     - d08e256
     - 3
     - GDS, views, sign-off run (recording, clean clone)
     - +22.9 (sign-off, func SS)
     - 0
     - +4.1 (sign-off)
     - 0
     - 0 router violations; sign-off DRC passes
     - 11,489

Cell areas that are not read directly from a record are derived from it as
follows. Run 04 placed its cells at 54.44% of the 148.176 x 223.290 um
core with the macros and without the tap cells, which leaves 11,311 um2
after the 6,701.4 um2 of macros. Run 07 recorded 19,002 um2 with the
macros and the tap cells, and the sign-off of the same database (run 08)
counted 12,118 um2. Run 09 recorded the clock tree stage's 19,007 um2 with
the macros and the tap cells, because its route stage reported no area.
Run 10 built the same clock tree, whose report gives 19,007.3 um2 of which
6,701.4 um2 are macros and 182.4 um2 tap cells. The first synthesis at
C = 4 was recorded by its cell count only.
