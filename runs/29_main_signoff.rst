=====================================================
Run 29: main's block from a clean clone, signed off
=====================================================

Commit d08e256, ``CANDIDATES`` = 3, ``NUM_THREADS`` = 8, built in a clean
clone of main made at that commit, with build/ a link to an empty
folder. ``make signoff SIGNOFF_ARGS=--record`` ran once: every stage to
the GDS, the views and their check, the sign-off run and the own
scripts. No commit was pulled into the clone on the way. The RTL is the
one frozen at cec01fe, with functional change 1 and the reset repair at
the ports, and the flow places the spare groups with their supply pins
connected and runs the ECO stage to 5 ps of hold (run 28).

Verdicts
--------

``make signoff`` ended with rc 0. The sign-off command gave::

   PASS  goals        8 of 8 items passed, 0 s
   figures: bench_block_cycles=568 synth_cells=68271 die_area_um2=33828 core_area_um2=33010 cell_area_um2=11489 wire_length_um=4.5649e+05 power_mw=105.16 period_ns=0.889 setup_slack_ns=0.022861 hold_slack_ns=0.004082 timed_endpoints=67075 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS rate_est: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``record`` is not applicable in a recording run. It wrote these figures
to runs/signoff.csv, which is committed with this record. Every own
script passed in the same run::

   views check: all 68 items passed
   BANK LATENCY PASS on the RTL: 5 edges for every bank and half, limit 5
   BANK LATENCY PASS on the netlist: 5 edges for every bank and half, limit 5
   RESET X PASS: 205 cycles checked, reset released at edge 6
   SCAN SHIFT PASS: 4096 bits checked
   hold buffers: 1663 (limit 2400)
   floorplan check: all passed
   farthest logic cell hold10784 at 1.38 38.48 um, 24.31 um from spare_g6 (limit 25 um)
   SPARE CHECK PASS

Flow
----

The cover placed 66 groups (792 cells). It gave 56 groups at the plan's
16 um in the result units and reached 64 only at 13.0 um, since the
greedy cover's count does not fall steadily with the reach (56, 59, 56,
61, 61, 63 and 66 groups from 16 um down). The clock tree stage's
estimate was +10.0 ps of setup and +5.0 ps of hold, with 1,526 hold
buffers. The scan stitcher built 8 chains, seven of 1,623 flops and one
of 1,624.

The route's extraction gave +16.8 ps of setup and -11.3 ps of hold in the
ECO stage, whose timing leaves ``scan_en`` free. The worst hold paths ran
from ``scan_in[0]`` to the first flop of chain 0 and from the register
block's ``tbl_wdata`` registers, which now hold under an enable, to the
cost-table SRAMs (-5.6 ps). The first pass added or resized 42 cells and
routed the block again, which left +23.6 ps of setup and +3.46 ps of
hold, below the goal of 3.5 ps. The second pass, its first run on a
database, added or resized 3 cells and routed again::

   ECO pass 1: 42 cells added or resized, 86 nets changed
   after ECO pass 1: setup 23.6 ps, hold 3.5 ps
   ECO pass 2: 3 cells added or resized, 6 nets changed
   after the ECO: setup 22.9 ps, hold 4.1 ps

The ECO stage took 51 minutes, and the whole run about 2 h 30 min.

Timing at sign-off
------------------

The worst setup path is inside the vector pipeline
(``u_vector.s0_ref[17]`` to ``u_vector.g_vector[3].s1_sum[5]``), +22.9 ps
at SS. The register port's read select path, the worst of release 1.3,
is no longer the worst, and ``reg_rdata`` keeps +153 ps on its output
budget. The worst hold path is
``u_writer.desc[0][5]`` to ``u_cost.desc_fifo[1][5]``, +4.08 ps at FF and
+24.8 ps at SS. ``rst_n``, which now loads each port's ready register, is
the worst setup path at TT (+150.5 ps to ``port_bv.in_ready``) and not at
SS.

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 26, rate_est_eco1)
     - main (run 29)
   * - cells from synthesis
     - 68,040 and 126 from the change (the patched RTL gives 68,074)
     - 68,271
   * - spare cells
     - none
     - 792 in 66 groups
   * - hold buffers
     - 1,649
     - 1,663
   * - cell area (sign-off)
     - 11,373.5 um2
     - 11,488.8 um2
   * - utilization (sign-off)
     - 55.3% (release 1.2's figure)
     - 55.7%
   * - setup, ``func`` at SS
     - +10.49 ps (register port read data)
     - +22.86 ps (vector pipeline)
   * - hold, FF
     - +5.47 ps (index SRAM write data)
     - +4.08 ps (descriptor queue)
   * - shift setup at SS
     - +4.485 ns
     - +4.315 ns
   * - power at TT on the workload
     - 104.77 mW
     - 105.16 mW
   * - static IR drop, VDD and VSS
     - 1.902%, 1.213%
     - 1.903%, 1.498%
   * - port registers from the mean arrival, SS and FF
     - 19.0 ps, 14.1 ps
     - 22.7 ps, 14.5 ps (limit 44.4)
   * - clock skew at the registers (SS)
     - 47.8 ps
     - 48.6 ps
   * - scan chains
     - 8, of 1,622 to 1,625 flops
     - 8, of 1,623 and 1,624 flops
   * - wire length
     - 453,699 um
     - 456,493 um
   * - DRC markers of the stock rules (not judged)
     - 41,777
     - 42,472

A query of the final database, outside the spare check, found no SRAM,
SRAM clock buffer or clock gate on the 39 clock leaves that drive the 66
spare flops. In the final database of this run there are 19 macros, 6,256 tap cells,
792 spare cells, 1,663 hold buffers, 1,435 clock buffers and 73,028
other cells. The VSS drop rose by 0.29 points, at a clock buffer on the
south edge (``clkbuf_5_11__f_clk_regs``, 10.5 mV). The stock DRC markers
were not broken down by rule in this run.
