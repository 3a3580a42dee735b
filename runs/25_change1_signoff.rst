25 Change 1: sign-off and recording run
=======================================

Commit bdb20b0 with the [frozen] exception of the six new registers (as
committed in 3965349), ``NUM_THREADS`` = 8, in a clone whose build folder
took release 1.2's stages from run 23's commit as built. ``make change1``
made the change, and ``make change1-signoff SIGNOFF_ARGS=--record`` wrote
the views, compared the abstract's pins and ran the sign-off and the own
scripts on the changed block. The clone had no reference lock beside it,
so ``lock`` was not applicable there. rate_est was recorded again on
release 1.2's build at commit 0a43120 with the same figures as run 22.

The change's database was built twice at this commit, once by each of
two ``make`` calls that overlapped by a minute, and the two gave the same
6_final.odb, 6_final.def and 6_final.v by SHA-256.

Sign-off
--------

::

   PASS  frozen       9 of 9 items passed, 263 s
           note: clock_tree: frozen.except allows 6 changes
   PASS  equiv        6 of 6 items passed, 155 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: bench_block_cycles=568 synth_cells=68074 die_area_um2=33828 core_area_um2=33010
     cell_area_um2=11374 wire_length_um=4.537e+05 power_mw=104.77 period_ns=0.889
     setup_slack_ns=0.010485 hold_slack_ns=0.00547 timed_endpoints=67075 exceptions=1
     excepted_endpoints=0
   SIGNOFF PASS rate_est_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``frozen`` measured 126 cells added, 0 removed, 0 resized, 0 moved and
270 nets routed again. The 521 fillers under the new cells are not
counted: the command leaves physical-only cells out. ``equiv`` proved the
changed netlist against the patched copy's synthesis with ``scan_en`` at
0, and ``rtl`` against the patched RTL. The bench's 12 runs passed on the
RTL and in ``gatesim`` on both netlists, ``unused`` among them, and the
mutants and coverage bars were met on the patched RTL.

Directed test
-------------

The copy's bench (its testbench and regenerated cases, 12 runs) was also
run on the release 1.2 RTL, with ``signoff run --only design,bench`` on a
scratch design description that named the unpatched sources. Three runs
failed, each at the first size-7 result it checked, and the other nine,
whose cases have no size code 7, passed::

   fail run/test=unused: BENCH FAIL unused: res_color mismatch for palette line 3: got id 03 cand 6
     cost 1040, expected id 03 cand 6 cost 16777215 (edge 1331)
   fail run/test=color: BENCH FAIL color: res_color mismatch for palette line 81: got id 51 cand 0
     cost 1280, expected id 51 cand 0 cost 16777215 (edge 1310)
   fail run/test=random: BENCH FAIL random: res_color mismatch for palette line 11: got id 0b cand 7
     cost 832, expected id 0b cand 7 cost 16777215 (edge 1235)

The ``unused`` run stops at its first palette result. A copy of its case
without palettes, run on the release 1.2 RTL, failed at the first block::

   BENCH FAIL unused: res_map mismatch for block 0 (4x4, plane 1, bsize 5, mode 0, sizes 0bf): got id 00
     costs 2357 2278 1800, expected id 00 costs 16777215 16777215 1800 (edge 1408)

The case generator checks on its own, from the rule and not from the
model, that every expected field of a size-7 slot is 2^24 - 1 and no
other is, and that each map position and each plane has such a slot. It
was seen to fail on the unpatched model.

Own scripts
-----------

::

   PINS EQUAL: 983 pins of build/change1/rate_est/views/rate_est.lef equal those of build/rate_est/views/rate_est.lef
   views check: all 68 items passed
   BANK LATENCY PASS on the netlist: 5 edges for every bank and half, limit 5
   RESET X PASS: 205 cycles checked, reset released at edge 6
   SCAN SHIFT PASS: 4096 bits checked
   hold buffers: 1649 (limit 2400)
   pass: 12985 of 12985 scan flops on the chains
   floorplan check: all passed

The scan chains are 1,622, 1,624, 1,624, 1,625, 1,622, 1,623, 1,622 and
1,623 flip-flops long. Chain 2 no longer inverts, and chain 3 now does.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 23)
     - change 1 (this run)
   * - cells added, removed, resized, moved
     - n/a
     - 126, 0, 0, 0 (521 fillers removed)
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
   * - cell area
     - 11,358.5 um2
     - 11,373.5 um2
   * - DRC markers of the stock rules (not judged)
     - 41,754
     - 41,777

The DRC deck ran on the same 74 windows both times. Its stock-rule
markers differ in four rules: V5.M6.AUX.2 1,446 to 1,453, M4.S.5 587 to
601, V1.S.4 801 to 802 and M1.S.6 173 to 174. The other twelve rules have
the same counts.
