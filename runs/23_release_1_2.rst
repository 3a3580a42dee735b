23 Release 1.2
==============

Commit 81bd9c0 (RTL of 45d27d1, the frozen RTL), ``CANDIDATES`` = 3,
``NUM_THREADS`` = 8, built in a clean clone of main made at that commit,
with build/ a link to an empty folder. ``make signoff`` ran once, without
``--record``: every stage to the GDS, the views, the view check, the
sign-off run and the project's own scripts. No commit was pulled into the
clone on the way. Other runs shared the machine during the build: CI
(.ci/run, 4 threads) during synthesis and placement.

Stage times (the stage files' times): synthesis to power grid 2.5
minutes, placement 6.6, clock tree 3.0, route 25.7 (detailed route 17.6),
ECO 24.9 (its route 22.9), GDS 0.3; views 7.7, view check
10.7, sign-off run 13.7, own scripts after it 4.

Commit 81bd9c0 changes the view check only, against run 22's commit
50a5c70 (section View check below); every flow input up to the GDS is the
same.

Same database as run 22
-----------------------

The release clone's files were compared with run 22's by SHA-256:
1_synth.v, 2_floorplan.odb, 3_pdn.odb, 4_place_global.odb, 4_place.odb,
5_cts_repaired.odb, 5_cts.odb, 6_route.odb, 6_droute.odb, 6_final.odb,
6_final.def and 6_final.v are identical, and 6_route.spef and
6_final.spef are identical apart from their DATE line. Run 22 built
stages 1 to 6 at aec2f1c and its ECO stage again at each ECO commit, so
the release run also shows that the stage hashes kept nothing stale.
The 16 view files are identical to run 22's, apart from the DATE line of
rate_est.spef and the header dates of rate_est.gds.

Verdict
-------

``make signoff`` ended with rc 0 in about 5,950 s. The sign-off command
(1.6d) gave::

   PASS  record       15 of 15 items passed, 0 s
   figures: bench_block_cycles=568 synth_cells=68040 die_area_um2=33828 core_area_um2=33010
     cell_area_um2=11358 wire_length_um=4.5224e+05 power_mw=104.76 period_ns=0.889
     setup_slack_ns=0.01056 hold_slack_ns=0.005464 timed_endpoints=67045 exceptions=1
     excepted_endpoints=0
   SIGNOFF PASS rate_est: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``record`` judged this run's figures against runs/signoff.csv, which run
22 recorded, and found them equal. Its items are those of run 22's report
(run record 22, section Sign-off): setup +10.6 ps at SS in ``func``
(``u_regs.vc_rd_index[0]`` to ``u_regs.reg_rdata[25]``), hold +14.9 ps at
SS (``scan_in[2]``) and +5.5 ps at FF (an index SRAM's write data) in both
modes, shift setup +4.49 ns, port registers 19.7 ps from the mean at SS
against 44.45 ps, clock slew 41.2 ps at TT, static IR drop 1.90% on VDD
and 1.21% on VSS, coverage 100% of lines and branches, mutants 30 of 30
and 20 of 20.

The project's own scripts::

   views check: all 68 items passed
   BANK LATENCY PASS on the RTL: 5 edges for every bank and half, limit 5
   BANK LATENCY PASS on the netlist: 5 edges for every bank and half, limit 5
   RESET X PASS: 205 cycles checked, reset released at edge 6
   SCAN SHIFT PASS: 4096 bits checked
   hold buffers: 1649 (limit 2400)
   pass: starting utilization 48.76% (at most 52.5%, the frozen outline's 52% within 0.5)
   pass: SLVT share 0.26% of 75673 cells (at most 35%)
   pass: flow/pin_order.txt follows the pin table, 883 west and 98 north pins (0 misses)
   pass: west pins in order, south to north, alternating M4 and M6 (0 misses)
   pass: abstract: west pins in order, south to north, alternating M4 and M6 (0 misses)
   pass: chain lengths 1622 1622 1623 1622 1622 1623 1622 1623 balanced within 0.06% (1%)
   floorplan check: all passed

The view check's timing items, with the bounds of 81bd9c0::

   pass: rate_est_slow.lib and rate_est_slow_early.lib ..., func slow: worst setup difference -2.70 ps
     at scan_out[0] (bound 11.43), worst hold difference +2.79 ps at scan_out[0] (bound 11.42)
   pass: rate_est_fast.lib and rate_est_fast_early.lib ..., func fast: worst setup difference -3.29 ps
     at scan_out[0] (bound 10.45), worst hold difference +3.29 ps at scan_out[0] (bound 10.45)
   pass: rate_est_shift_slow.lib ..., shift slow: -2.70 ps and +2.79 ps at scan_out[0] (bounds 11.43, 11.42)
   pass: rate_est_shift_fast.lib ..., shift fast: -3.29 ps and +3.29 ps at scan_out[0] (bounds 10.45, 10.45)

The block is signed off by the specification's rule: SIGNOFF PASS, and
every own script passing in the same ``make signoff``.

Release bars
------------

The sign-off command was also run on the same build with its release
bars, after ``make signoff`` had ended, with a folder of its own so that
the release run's report stayed as it was::

   signoff run signoff/rate_est.toml --release -j 8 --out build/signoff_release

It took 790 s and ended with ``SIGNOFF PASS rate_est: 30 passed; not
applicable: frozen, antenna, rebuilt, levels``. Every item equals the
release run's, folder names aside, but one: at the release bars the extra bench does not
count, so ``mutants`` caught 29 of 30 (96.7%, at least 85%) and left
survivor 12, ``u_counter.busy`` stuck at 1 in the walk clock gate's
enable. The extra bench's walk gate check is the test that catches it
(runs ``mixed`` and ``reset``); the locked bench does not.

View check: output loads outside a view's tables
------------------------------------------------

In run 22 the view check passed every item, but its timing items printed
``output bounds up to inf ps``. The bound of an output is the exactness
term, the port wire's delay and the interpolation error of the view's
delay tables at the constraints' load. For a load outside the table the
check returned an infinite bound, and so judged nothing: ``scan_out[0]``
has its tables from 5.76 fF, since its port net is driven by a large
buffer across the block, while the constraints load the north outputs
with 5 fF. A timer extrapolates from the table's first two points there.

From 81bd9c0 a load outside the table gets the error of that
extrapolation, the distance outside times the distance to the second
point over two, times the curvature taken from the change between the two
end slopes, and a port without delay tables fails its check. With the
good views of run 22, ``scan_out[0]`` is held to 11.43 ps at SS (10.98 ps
of port wire, 0.43 ps of extrapolation, 0.02 ps exactness) and 10.45 ps at
FF, and every item passed. On a scratch copy of those views with the
``cell_rise`` and ``cell_fall`` tables of ``scan_out[0]`` in
``rate_est_slow.lib`` 20 ps later, the check printed::

   FAIL: rate_est_slow.lib and rate_est_slow_early.lib against the routed block without derates, func slow:
     worst setup difference +17.30 ps at scan_out[0] (bound 11.43), ...; 1 port checks beyond their bound,
     largest first: scan_out[0] setup +17.30

where the old check would have passed it. The scratch runs used
``VIEWS_DIR`` copies of run 22's views and ``VIEW_CHECKS=timing``.

Release 1.1 against release 1.2
-------------------------------

Release 1.1's figures are run 17's (run records 17 and 18), release
1.2's are this run's. Cells by class are flow/report_netlist.py on each
synthesized netlist, the SRAM macros left out.

=====================================  ============  ============
figure                                 release 1.1   release 1.2
=====================================  ============  ============
flip-flops                             12,979        12,979
inverters                              9,121         5,947
buffers                                5,807         7
ties                                   2             2
clock gates                            4             22
other logic                            52,517        49,083
cells, synthesized netlist             80,430        68,040
logic cells (buffers and ties aside)   74,621        68,031
standard-cell area, synthesis          10,470.5 um2  9,388.2 um2
starting utilization                   52.0%         48.7%
hold buffers, final database           4,742         1,649
setup, sign-off (func SS)              +17.4 ps      +10.6 ps
hold, sign-off (func and shift)        +3.8 ps (SS)  +5.5 ps (FF)
power at TT, workload                  128.37 mW     104.76 mW
static IR drop on VDD                  2.669%        1.902%
static IR drop on VSS                  1.522%        1.208%
port registers from the mean           15.6 ps (FF)  19.7 ps (SS)
wire length                            477,202 um    452,241 um
standard-cell area, routed             12,352 um2    11,358 um2
routed utilization (sign-off)          58.3%         55.3%
=====================================  ============  ============

Routed utilization is the sign-off's figure: standard cells, tap cells
and macros over the core (release 1.1: 12,352 + 182.4 + 6,701.4 um2 of
33,010 um2). Of release 1.2's 104.76 mW, 73.11 mW are the SRAMs (28.61 mW
from their views and the specification's full-rate allowance of
44.5 mW), 13.61 mW the registers, 9.51 mW the clock tree and gates and
8.54 mW the other cells; leakage is 2.56 mW. Release 1.1 had 51.6 mW from
the SRAM views, since every index SRAM was clocked on every edge.

The hold buffers of the final database, by class (``make signoff``'s
count, flow/report_hold_buffers.tcl), against release 1.1 (run record
18)::

   class        release 1.1  release 1.2  capture - launch at FF, release 1.2 (median)
   scan SI            3,193           36  32.5 ps
   port                 659          690  27.1 ps
   SRAM wd              464          509  53.4 ps
   SRAM addr            239          251  49.4 ps
   SRAM we, ce           63           58  44.6 ps
   register D           122          103  29.6 ps
   scan enable            2            2  36.0 ps

Every goal of the recovery passed as a ``[[goal]]`` of the sign-off or,
for the hold buffers, in the own count: 68,040 cells (at most 72,000),
104.76 mW (at most 123), 1.90% static IR drop on VDD (below 2.669%),
1,649 hold buffers (at most 2,400), and SIGNOFF PASS with setup and hold
met in both modes at SS, TT and FF.

Checks not judged
-----------------

- The sign-off DRC deck ran on 74 of the die's 368 windows, as the tool
  samples them, and did not judge 41,754 markers in 16 rules that, by its
  note, stock blocks break too: V4.M5.AUX.2 9,648, V7.M8.AUX.2 9,324,
  V6.M7.AUX.2 6,647, V2.M3.AUX.2 4,500, M1.S.2 4,382, LIG.S.4-5 4,157,
  V5.M6.AUX.2 1,446, V1.S.4 801, M4.S.5 587, M1.S.6 173, M5.S.5 28,
  LIG.LISD.S.7 28, M4.S.3 15, V0.S.1 11, M4.S.4 5 and GATE.ACTIVE.S.4 2
  (counted from its violations file). Run 10, before release 1.0, had
  40,779 of them; the release 1.1 record gives no count.
- ``antenna`` is not applicable (the kit has no antenna rules), and LVS
  traced the metal to the cells' pins without extracting devices.
- SRAM power, timing and IR drop are estimates, since the SRAM views are
  typical only. The netlist bank access simulation has zero delays.

Not done
--------

- The 66-load read select net of the register port was not restructured;
  the worst setup path (``u_regs.vc_rd_index[0]`` to
  ``u_regs.reg_rdata[25]``, +10.6 ps) runs through it.
- The ECO stage's setup repair only sizes cells, and its second pass has
  not run on a database: this run's first pass left setup +10.6 ps and
  hold +5.5 ps, so no second pass was due.
- The SRAM hold classes hold 818 buffers against 766 in release 1.1,
  since the index SRAMs are clocked about 50 ps after the registers that
  launch into them.
