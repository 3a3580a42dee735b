Runs
====

Each row is one run of the flow that decided something. Setup and hold
slack are at SS with 5% OCV and the specification's uncertainties. Cell
area is the standard-cell area of the database (macros aside). Records of
each run are beside this table.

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
     - 12,457 (C = 4), 10,379 (C = 3)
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
     - 10,379 at synthesis, 54.4% placed utilization
   * - 04 placement
     - f3eb054
     - 3
     - placement
     - +27.3
     - 0
     - +16.2, ideal clock
     - not routed
     - not routed
     - 10,503 at synthesis, 54.4% placed utilization
   * - 07 routed
     - 3f016b8
     - 3
     - detailed route, GDS
     - +31.2 (extracted)
     - 0
     - -4.2 at FF (5 endpoints)
     - 0
     - 2 (cost-table spacing)
     - 19,002 (57% of the core)
   * - 08 sign-off of run 07
     - 3f016b8
     - 3
     - sign-off in four parts
     - +31.2
     - 0
     - -7.3 (func SS), -31.1 (shift SS)
     - 0
     - 2 router markers, KLayout DRC passes
     - 12,118 (57.4%)
   * - 09 current flow
     - ba21977
     - 3
     - detailed route; ECO stage stopped
     - +9.7 (flow's extraction)
     - 0
     - -0.8 (flow's extraction)
     - 0
     - 0 router violations; no GDS
     - 19,007 (58%)
   * - 10 sign-off of the current flow
     - be77ab9
     - 3
     - GDS, whole sign-off run
     - +16.7 (sign-off, func SS)
     - 0
     - +4.9 (sign-off, SS), +6.5 (FF)
     - 0
     - 0 router violations; sign-off DRC passes
     - 12,352 (57.7% of the core with the macros)
