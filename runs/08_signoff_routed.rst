Sign-off of the routed design at commit 3f016b8
===============================================

The sign-off command ran on the build of run 07 (clean clone at commit
3f016b8), in four parts side by side, each with its own output folder::

   signoff run signoff/rate_est.toml --only timing,layout -j 4
   signoff run signoff/rate_est.toml --only drc,lvs -j 3
   signoff run signoff/rate_est.toml --only gatesim -j 3
   signoff run signoff/rate_est.toml --only equiv,rtl,structure,crossings -j 2

Together with the CI run of the function group (run 04) this covers every
check except ``goals``, ``faults`` (both pass in CI), ``record``, and the
ones the tool marks N/A (antenna, frozen, rebuilt, levels). It is not one
whole run, so it is no sign-off.

Passed: placement, macros, grid, power, ir, corners, parasitics, sdc,
constrained, exceptions, drc, lvs, gatesim (22 of 22 runs, synthesized and
final netlists, random starts and all ones), equiv, structure, crossings.

Failed, each now a row of signoff/pending::

   FAIL  slack        30 of 36 items passed
           fail hold/func/SS: -0.007296 ns, scan_in[2] to u_color.out_cost[8]$_DFFE_PP_/SI
           fail hold/func/FF: -0.004166 ns, g_bank[0].u_bank.ce[1]$_SDFF_PP0_/QN to g_bank[0].u_bank.u_sram_half1.u_macro/ce_in; 10 of 26744 endpoints miss
           fail hold/shift/SS: -0.031056 ns, scan_en to u_regs.reg_rdata[28]$_DFF_P_/SE; 25 of 39732 endpoints miss
   FAIL  electrical   6 of 13 items passed
           fail slew/func/FF: 22 pins over; worst u_cost.cell_12521/B1 0.3482 ns (at most 0.32)
           fail port_buffers: 7 ports meet logic with no buffer or pad between
   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 71.041 ps (at most 60), g_bank[6].u_bank.we[1]$_SDFF_PP0_/CLK; 5 of 12984 pins over
   FAIL  routing      5 of 6 items passed
           fail rules/Metal_Spacing/M4: 2 at the stacked cost tables
   FAIL  rtl          4 of 6 items passed
           fail registers: 3700 of 12607 registers' next states differ from the RTL

Figures of the timing and layout part:

======================================  ==============
figure                                  value
======================================  ==============
setup slack, func, SS / TT / FF         +31.2 / +173.7 / +221.4 ps
hold slack, func, SS / TT / FF          -7.3 / -0.3 / -4.2 ps
setup slack, shift, SS                  +4.80 ns
hold slack, shift, SS                   -31.1 ps
clock latency (SS), skew, port skew     343.9, 49.5, 28.5 ps
clock-pin slew at TT                    71.0 ps
power (workload)                        127.9 mW, of which macros 96.1
static IR drop                          1.72% (12.0 mV)
utilization                             57.4%
wire length                             463,110 um
======================================  ==============

Causes and the fixes that follow. Setup is met at every corner in both
modes. The shift-mode hold misses and the slew misses come from a flow
that has since changed (``scan_en`` keeps its hold check during repair,
and ``repair_design`` keeps a 20% slew margin), so they must be judged
again on a rebuild. The SRAM hold misses and the clock-pin slew share one
cause: each SRAM clock pin hangs on the leaf net of a bank register after
the tree is built, which loads that leaf and puts the macro clock about
50 ps after the register that drives its inputs. A hold pass on the
extracted routed database (an ECO stage) or a leaf buffer of its own for
each SRAM is the next step. The input ports need buffers (the flow has
none yet). The cost-table spacing is fixed in the floorplan, not yet
routed. The rtl check pairs registers by name, and the flow's names differ
from the RTL's for unpacked arrays and for registers that drive a
submodule port. That is the suspected cause of its failure. It is not
confirmed, while equiv and gatesim pass on both netlists.

Not run here: ``make signoff`` from start to end (the stages ran through
make, the sign-off parts by hand as above), the scan shift simulation on
this netlist, and ``--record``.
