17 Release 1.1
==============

Commit cca15c9 (RTL of 0c6bfc2, the frozen RTL), ``CANDIDATES`` = 3,
``NUM_THREADS`` = 8, built in a clean clone of main made at that commit,
with build/ a link to an empty folder. ``make final`` built every stage to
the GDS, and ``make signoff`` at the same commit found stages 1 to 8
unchanged and ran the views, the view check, the sign-off run without
``--record`` and the project's own scripts. No commit was pulled into the
clone on the way. Other runs shared the machine during the build (a view
run on run 15's database with 4 threads, a sign-off run with 3 jobs, and CI
with 4 threads).

Stage times: synthesis to power grid 4 minutes, placement 27, clock tree 9,
route 83 (detailed route 45.8), ECO 9, GDS 1 (the stage files' times); views
17 and view check 19.

Same database as run 15
-----------------------

The flow inputs of every stage are the same at 288f38c and cca15c9. The
release clone's databases and netlists were compared with run 15's by
SHA-256: 1_synth.v, 2_floorplan.odb, 3_pdn.odb, 4_place_global.odb,
4_place.odb, 5_cts_repaired.odb, 5_cts.odb, 6_route.odb, 6_droute.odb,
6_final.odb and 6_final.v are identical. 6_final.spef is identical apart
from its DATE line. 6_final.gds differs only in the dates of its library and
structure headers (the records compared with those dates zeroed: 14,734,604
records, all equal). The eight Liberty views are identical to those of run
16, which were written from run 15's database.

Verdict
-------

``make signoff`` ended with rc 0 in 4,630 s. The sign-off command passed::

   PASS  record       15 of 15 items passed, 0 s
   figures: bench_block_cycles=568 synth_cells=80430 die_area_um2=33828 core_area_um2=33010
     cell_area_um2=12352 wire_length_um=4.772e+05 power_mw=128.37 period_ns=0.889
     setup_slack_ns=0.017417 hold_slack_ns=0.003798 timed_endpoints=66991 exceptions=1
     excepted_endpoints=0
   SIGNOFF PASS rate_est: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its report differs from run 15's (signoff 1.6d on both) only in run times,
folder names, the GDS hash and the bench's simulation time figure; every
other figure and item text is the same.

The project's own scripts::

   views check: all 60 items passed
   BANK LATENCY PASS on the RTL: 5 edges for every bank and half, limit 5
   BANK LATENCY PASS on the netlist: 5 edges for every bank and half, limit 5
   RESET X PASS: 205 cycles checked, reset released at edge 6
   SCAN SHIFT PASS: 4096 bits checked
   pass: flow/pin_order.txt follows the pin table, 883 west and 98 north pins (0 misses)
   pass: west pins in order, south to north, alternating M4 and M6 (0 misses)
   pass: abstract: west pins in order, south to north, alternating M4 and M6 (0 misses)
   floorplan check: all passed

The view check's timing items::

   pass: rate_est_slow.lib and rate_est_slow_early.lib against the routed block without derates, func slow:
     worst setup difference -2.26 ps at bv_ready (bound 8.29), worst hold difference +2.01 ps at bv_ready (bound 8.03)
   pass: rate_est_fast.lib and rate_est_fast_early.lib ..., func fast:
     worst setup difference -2.03 ps at bv_ready (bound 7.74), worst hold difference +1.67 ps at bv_ready (bound 7.64)
   pass: rate_est_shift_slow.lib and rate_est_shift_slow_early.lib ..., shift slow:
     worst setup difference -3.49 ps at bv_ready (bound 11.16), worst hold difference +2.83 ps at bv_ready (bound 10.90)
   pass: rate_est_shift_fast.lib and rate_est_shift_fast_early.lib ..., shift fast:
     worst setup difference -2.95 ps at bv_ready (bound 10.41), worst hold difference +2.45 ps at bv_ready (bound 10.30)

The block is signed off by the specification's rule: SIGNOFF PASS, and
every own script passing in the same ``make signoff``.

Figures
-------

Every figure of run 15's record (run record 15, section Figures) holds for
this run, since the databases are the same and the sign-off report's
figures are equal: setup +17.4 ps (func SS), hold +3.8 ps (SS) and +6.7 ps
(FF), shift setup +4.32 ns, 0 router violations, port registers within
15.6 ps of the mean arrival, register skew 36.5 ps (FF) and 42.9 ps (SS),
power 128.4 mW at TT, static IR drop 2.669% on VDD and 1.522% on VSS,
coverage 100/100, mutants 30 of 30 and 20 of 20, cell area 12,352 um2, die
150.174 x 225.261 um. The view figures are run 16's (run record 16).

Unchecked and open
------------------

- The late Liberty views are optimistic on output setup by up to 3.49 ps
  (``bv_ready``, ``shift`` at SS), the port wire delay that the model leaves
  out; the view check's bound admits it as derived, and the integration
  notes give it as margin.
- The DRC deck ran on 74 of the die's 368 windows.
- SRAM power, timing and IR drop are estimates, since the SRAM views are
  typical only.
- The netlist bank access simulation has zero delays and no SDF.
