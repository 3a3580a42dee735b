22 SRAM tap buffers, and an ECO that repairs setup before its reroute
=====================================================================

The build was a clone of main at aec2f1c in an empty build folder, with
``NUM_THREADS`` = 8 and ``make signoff SIGNOFF_ARGS=--record``. That
commit hangs the SRAMs of each clock tap on a buffer of their own, fed from
the net one level above the tap, and lowers the global route's hold margin
from 15 to 10 ps. Stages 1 to 6 were then kept, and the ECO stage was run
again at each ECO commit below (the stage's hash of its inputs found the
earlier stages unchanged).

Cause of the change
-------------------

On run 21's extraction the 2,595 ungated registers, among them the port
strip, had a mean clock arrival of 234.9 ps (FF), against 198 to 209 ps for
the registers behind each clock gate. The SRAM clock hookup had hung the
SRAMs' clock buffers on the upper nets of the ungated tree and of the cost
unit's tree, with wires to the bank rows: on the placement's wire estimate
the ungated mean was 389.2 ps (SS) before the hookup and 430.4 ps after
it. The registers that launch into the port registers and into the SRAMs
were thus early against their captures, which hold repair paid for.

A first trial put a BUFx4 ahead of each gate to balance the gated subtrees
with the late ungated one instead. The holding sets then clocked later than
the counters that load them, and the clock tree stage's hold buffers rose
from 2,061 to 2,147, 775 of them on the counter-to-set copy. It was dropped
and not committed.

With a tap buffer for the SRAMs, the clock tree stage printed these mean
arrivals (SS, placement's wire estimate)::

   u_cost.g_set[0] gate     1,472 registers   381.5 ps
   u_cost.g_set[1] gate     1,472 registers   379.7 ps
   u_gate_color             610 registers     395.9 ps
   u_gate_cost              1,012 registers   386.4 ps
   u_gate_vector            1,793 registers   385.1 ps
   u_gate_walk              4,025 registers   396.1 ps
   ungated                  2,595 registers   392.6 ps

Against run 21 the clock tree stage inserted 1,502 hold buffers (2,061),
with 39.9 ps of register skew at FF and 51.9 ps at SS on the placement's
wire estimate, and the port registers within 14.7 ps of the mean (FF).
Global route with its 10 ps hold margin inserted 142 hold buffers (932) and
ended with no overflow, setup +3.9 ps and hold +7.2 ps on its estimate.
Detailed route ended with no violation in 1,671 s.

The ECO stage, first version
----------------------------

On the route stage's extraction the ECO stage read setup +10.7 ps and hold
-5.2 ps. It inserted 3 hold buffers and routed the block again, after which
its extraction read setup -5.8 ps, on ``u_regs.vc_rd_index[0]`` to
``u_regs.reg_rdata[25]``. Every ``reg_rdata`` path runs through the
66-load read select net ``net5808`` (BUFx6f), whose far loads are 48 to
65 ps of wire away; the second route lengthened those wires, and the
endpoints lost 16.4 ps (``reg_rdata[25]``) to 33 ps (``reg_rdata[2]``).
The sign-off run of that database (1.6d, ``--record``) failed ``slack`` on
this path and on two input hold paths, ``rst_n`` to
``u_reset.rst_port`` (-0.75 ps, FF) and ``scan_in[3]`` to a scan input
(-0.66 ps, SS), where the ECO stage had read +2.9 ps. The ECO stage read
the SDC before the parasitics, so the register that the port budgets refer
to was picked on wires without parasitics.

Every other check of that sign-off run passed, ``clocks`` among them: the
port registers were 19.7 ps from the mean at SS against the 44.45 ps window
(run 21: 45.6 ps). Power was 104.76 mW, static IR drop 1.90% on VDD, and
the final database held 1,647 hold buffers.

What the ECO stage does now
---------------------------

- It reads the route stage's extraction before the SDC.
- A pass repairs setup to a 20 ps margin and hold to a 2 ps margin on the
  extraction, then routes the whole block again, and runs when the
  extraction is inside those margins. A second pass repairs what the first
  pass's route left, on its extraction.
- The setup repair only sizes cells. Five runs of this stage on run 22's
  routed database decided that. With its default moves on incremental
  global routes it stopped with RSZ-0074 (a net whose global routes, taken
  from the routed wires, reached 1 of its 4 pins). After a global route of
  its own it timed every net on the global routes, found no endpoint below
  20 ps, and was stopped. With no global routes in the session, its buffer
  removal ended in a segmentation fault in the global router, with and
  without the placement's wire estimate set first, and sizing with
  threshold voltage swaps ended in one as well (``addDirtyNet``). Sizing
  alone on the incremental global routes ran.
- The database is written before each extraction, since extraction drops
  the router's patches from the database it reads. One build wrote it
  after the first pass's extraction, and its sign-off run failed
  ``routing``, ``drc`` and ``lvs`` with 19,827 Min_Area markers on M2.

With these, the first pass sized 2 cells up and inserted 5 hold buffers,
which its repair saw at +21.0 ps setup. After its route the extraction read
setup +10.6 ps (``reg_rdata[25]`` again) and hold +5.5 ps, so no second
pass ran. The 20 ps setup margin left 10.6 ps after the route, so the
reroute took about 10 ps from the worst path this time too; the read select
net itself was not changed.

Sign-off
--------

The last ECO commit, 50a5c70, gave the database that this record's figures
come from. ``make signoff SIGNOFF_ARGS=--record`` at that commit ran the
ECO stage, the GDS, the views and the view check, the sign-off run and the
project's own scripts, and ended with rc 0. The sign-off run (1.6d) ended::

   figures: bench_block_cycles=568 synth_cells=68040 die_area_um2=33828 core_area_um2=33010
     cell_area_um2=11358 wire_length_um=4.5224e+05 power_mw=104.76 period_ns=0.889
     setup_slack_ns=0.01056 hold_slack_ns=0.005464 timed_endpoints=67045 exceptions=1
     excepted_endpoints=0
   SIGNOFF PASS rate_est: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``record`` is not applicable in a recording run: it wrote these figures to
runs/signoff.csv, which is committed with this record. The release run of
1.2 judges its figures against them. Its goals passed: 68,040 cells,
104.76 mW, 1.90% static IR drop on VDD (1.21% on VSS). The port registers
were 19.7 ps from the mean arrival at SS (``u_regs.tbl_write``) against the
44.45 ps window, and the clock slew was 41.2 ps at TT. The own scripts: the
view check passed all 68 items, bank access passed on the RTL and on the
final netlist (5 edges for every bank and half), four-state reset and scan
shift (4,096 bits) passed, and the floorplan check passed.

==============================  ============  ============  ============
figure                          release 1.1   run 21        run 22
==============================  ============  ============  ============
cells, synthesized netlist      80,430        68,040        68,040
hold buffers, clock tree stage  2,522         2,061         1,502
hold buffers, global route      2,220         932           142
hold buffers, ECO stage         0             0             5
hold buffers, final database    4,742         2,993         1,649
setup, sign-off (func SS)       +17.4 ps      +6.9 ps       +10.6 ps
hold, sign-off                  +3.8 ps       +6.1 ps       +5.5 ps
power at TT, workload           128.37 mW     104.91 mW     104.76 mW
static IR drop on VDD           2.669%        1.90%         1.90%
port registers from the mean    15.6 ps (FF)  45.6 ps (SS)  19.7 ps (SS)
wire length                     477,202 um                  452,241 um
==============================  ============  ============  ============

The hold buffers of the final database, by class (``make signoff``'s count,
flow/report_hold_buffers.tcl)::

   class        buffers  endpoints  capture - launch at FF (median)
   SRAM addr        251        128  49.4 ps
   SRAM wd          509        256  53.4 ps
   SRAM we/ce        58         32  44.6 ps
   port             690        690  27.1 ps
   register D       103         98  29.6 ps
   scan SI           36         35  32.5 ps
   scan enable        2          1  36.0 ps

The count meets its goal of 2,400. Register-to-register repair fell from
1,237 buffers (run 21) to 103, and the port class from 1,013 to 690. The
SRAM classes grew from 541 to 818: the SRAM clocks now come from a buffer
fed one level above the tap, about 50 ps after the registers that launch
into them at FF, against about 22 ps in run 21. The layout picture of this
run is runs/22_routed.png.

Not done
--------

- The 66-load read select net of the register port was not restructured;
  a full reroute takes 10 to 16 ps from its paths.
- The ECO stage's second pass has not run on a database, and its setup
  repair does not buffer.
- The release run of 1.2 has not been made.
