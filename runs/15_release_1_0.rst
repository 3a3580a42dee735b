15 Release 1.0
==============

Commit 288f38c (RTL of 0c6bfc2, the frozen RTL), ``CANDIDATES`` = 3,
``NUM_THREADS`` = 8, built in a clean clone of main with build/ a link to an
empty folder. The clone was made at d70c970 and built with ``make route``.
It was brought to acf0cff before the clock tree stage ran (stages 1 to 4 have
the same inputs at both commits and were not redone), and to 288f38c before
``make signoff``, which found stages 1 to 6 unchanged and ran the ECO stage,
GDS, the views, the view check, the sign-off run without ``--record`` and the
project's own scripts. No flow input changed between d70c970 and 288f38c
apart from the clock tree stage's (run record 14, where a second clean clone
gave identical databases through route). The ``make signoff`` log and the
sign-off report are the sources of the lines below.

Verdict
-------

The sign-off command passed::

   PASS  record       15 of 15 items passed, 0 s
   figures: bench_block_cycles=568 synth_cells=80430 die_area_um2=33828 core_area_um2=33010
     cell_area_um2=12352 wire_length_um=4.772e+05 power_mw=128.37 period_ns=0.889
     setup_slack_ns=0.017417 hold_slack_ns=0.003798 timed_endpoints=66991 exceptions=1
     excepted_endpoints=0
   SIGNOFF PASS rate_est: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The project's own scripts::

   BANK LATENCY PASS on the RTL: 5 edges for every bank and half, limit 5
   BANK LATENCY PASS on the netlist: 5 edges for every bank and half, limit 5
   RESET X PASS: 205 cycles checked, reset released at edge 6
   SCAN SHIFT PASS: 4096 bits checked
   pass: flow/pin_order.txt follows the pin table, 883 west and 98 north pins (0 misses)
   pass: west pins in order, south to north, alternating M4 and M6 (0 misses)
   pass: abstract: west pins in order, south to north, alternating M4 and M6 (0 misses)
   floorplan check: all passed
   views check: 4 of 32 items failed

``make signoff`` therefore ended with an error, on the view check. Its 28
LEF and Liberty items passed, and its four timing items failed, one for each
Liberty view::

   FAIL: rate_est_slow.lib against the routed block without derates, func slow: worst setup
     difference -2.26 ps at bv_ready (bound 0.84), worst hold difference -28.37 ps at
     scan_out[6] (bound 0.74)
   FAIL: rate_est_fast.lib ... func fast: worst setup difference -2.03 ps at bv_ready
     (bound 0.48), worst hold difference -16.04 ps at scan_out[6] (bound 0.40)
   FAIL: rate_est_shift_slow.lib ... shift slow: worst setup difference -3.49 ps at
     bv_ready (bound 0.84), worst hold difference -28.37 ps at scan_out[6] (bound 0.74)
   FAIL: rate_est_shift_fast.lib ... shift fast: worst setup difference -2.95 ps at
     bv_ready (bound 0.48), worst hold difference -16.04 ps at scan_out[6] (bound 0.40)

The models' output hold is optimistic by the block's early to late spread,
which comes from the kit's pin capacitance ranges, and write_timing_model
writes one clock-to-output table, from the late paths (run record 11). The
output setup misses of up to 3.49 ps have no cause found yet. By the
specification's rule the block is not signed off until this script passes
too, and the item stands in the pending list.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 10 (be77ab9)
     - run 15 (288f38c)
   * - setup, func SS
     - +16.7 ps
     - +17.4 ps (``u_cost.data_cost[14]`` to ``u_cost.dot_rows[15]``)
   * - hold, SS and FF
     - +4.9 ps, +6.5 ps
     - +3.8 ps, +6.7 ps (``scan_in[2]`` to ``u_color.s1_match[84]`` SI)
   * - setup, shift SS
     - +4.31 ns
     - +4.32 ns
   * - output hold, func FF
     - not recorded here
     - +31.5 ps (``pal_ready``)
   * - hold buffers, tree and global route
     - 2,522 and 2,220
     - 2,522 and 2,220
   * - ECO stage
     - no change
     - no change (setup 17.4 ps, hold 2.5 ps on the route stage's SPEF)
   * - detailed route
     - 0 violations
     - 0 violations, 4,395 s
   * - wire
     - 477,202 um
     - 4.772e5 um, as the report rounds it
   * - port registers from the mean arrival
     - 16.1 ps
     - 15.6 ps (FF), 15.0 ps (SS); sign-off 15.6 ps at FF
   * - register skew, FF and SS
     - 37.2 and 43.6 ps
     - 36.5 and 42.9 ps
   * - worst slew, capacitance
     - 270 ps, 0 over
     - 265 ps (limit 320), 14.5 fF (limit 23.0), 0 over
   * - power, TT on the workload
     - 128.4 mW
     - 128.4 mW
   * - static IR drop, VDD and VSS
     - 2.67%, 1.52%
     - 2.669%, 1.522% (18.7 mV and 10.7 mV)
   * - coverage, mutants
     - 100/100, 29 of 30
     - 100/100, 30 of 30 and 20 of 20
   * - cell area
     - 12,352 um2
     - 12,352 um2
   * - die
     - 150.174 x 225.261 um
     - 150.174 x 225.261 um (goal 33,828 to 33,829 um2 met)

The placement differs from run 10's by one mirrored cell (run record 14), and
the figures moved by less than the record check's 2%.

Unchecked and open
------------------

- The view check's timing items fail, as above.
- The DRC deck ran on 74 of the die's 368 windows. Its other markers lie in
  16 rules that stock blocks break too, which the command does not judge.
- SRAM power, timing and IR drop are estimates, since the SRAM views are
  typical only.
- The netlist bank access simulation has zero delays and no SDF.
- CI on a clean clone of 288f38c with an empty HOME ended with rc 0 in
  1,022 s.
