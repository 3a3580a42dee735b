26 Release 1.3
==============

Commit 38cf2a5, ``CANDIDATES`` = 3, ``NUM_THREADS`` = 8, built in a clean
clone of main made at that commit, with build/ a link to an empty folder.
``make signoff`` ran once, without ``--record``: release 1.2's flow to the
GDS, its views, sign-off run and own scripts, then change 1 on the routed
database, the changed block's views, the comparison of the abstract's
pins, the sign-off run of rate_est_eco1 and the own scripts on the
changed block. No commit was pulled into the clone on the way. CI
(.ci/run, 4 threads) shared the machine during placement and the clock
tree stage.

Same databases as runs 23 and 25
--------------------------------

The release clone's files were compared by SHA-256. Release 1.2's
1_synth.v, 4_place.odb, 5_cts.odb, 6_route.odb, 6_final.odb, 6_final.def
and 6_final.v are identical to run 23's. The changed block's
6_final.odb, 6_final.def and 6_final.v are identical to run 25's.

Verdicts
--------

``make signoff`` ended with rc 0. The sign-off command gave::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS rate_est: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PINS EQUAL: 983 pins of build/change1/rate_est/views/rate_est.lef equal those of build/rate_est/views/rate_est.lef
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS rate_est_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own script passed on both blocks: views check 68 of 68, bank
access (5 edges), four-state reset, scan shift (4,096 bits), hold buffers
1,649 against 2,400, and the floorplan check (12,985 of 12,985 scan flops
on the chains of the changed block).

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (rate_est)
     - release 1.3 (rate_est_eco1)
   * - cells added, removed, resized, moved
     - n/a
     - 126, 0, 0, 0 (521 fillers removed, not counted)
   * - nets routed again
     - n/a
     - 270
   * - setup, ``func`` at SS
     - +10.56 ps
     - +10.485 ps (same path)
   * - hold, FF
     - +5.46 ps
     - +5.47 ps (same path)
   * - shift setup at SS
     - +4.485 ns
     - +4.485 ns
   * - power at TT on the workload
     - 104.76 mW
     - 104.77 mW
   * - static IR drop, VDD and VSS
     - 1.902%, 1.208%
     - 1.902%, 1.213%
   * - wire length
     - 452,241 um
     - 453,699 um
   * - DRC markers of the stock rules (not judged), by rule
     - 41,754
     - 41,777

The stock-rule markers differ in four rules, as in run 25: V5.M6.AUX.2
1,446 to 1,453, M4.S.5 587 to 601, V1.S.4 801 to 802 and M1.S.6 173 to 174.

