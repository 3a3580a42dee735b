# Donousa-RateEst

Donousa-RateEst is the palette and intra block copy (IntraBC) rate estimator of one encode pipe in a screen-content AV1 encoder. The mode-decision partition on its west edge sends candidate index maps, palettes and block vectors. The estimator returns the cost of each candidate in 1/16 bit. The block is implemented flat in ASAP7 at 1.125 GHz (889 ps). It has `CANDIDATES` = 3 maps per pass, 74,621 logic cells and 19 SRAM macros: 16 index macros in two bank rows and 3 cost-table macros on the east edge.

![routed block](runs/rate_est_routed.png)

The picture is of the routed and signed-off run 10 (commit be77ab9).

The design is **signed off**: `make signoff` at commit be77ab9 ended with `SIGNOFF PASS rate_est: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record`, and the project's own checks passed in the same run (runs/10_signoff_current.rst). The figures below come from the runs named in the last column; each run record names its commit.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| clock, setup at SS with 5% OCV | 889 ps, 27 ps uncertainty | +16.7 ps in func, +4.31 ns in shift, met at every corner | runs/10_signoff_current.rst |
| hold at FF and SS | 8 ps uncertainty | +4.9 ps at SS, +6.5 ps at FF, in both modes | runs/10_signoff_current.rst |
| sustained throughput, 64x64 block of all maps | 575 cycles (568 planned) | 568 cycles | runs/10_signoff_current.rst |
| bank access, walker issue to lane register | at most 5 cycles, equal for every bank | 5 edges for every bank and half, on the RTL and on the final netlist | runs/10_signoff_current.rst, runs/13_bank_latency_netlist.rst |
| logic cells (buffers and ties aside) | about 50,000 | 74,621 at C = 3, frozen RTL (first synthesis: 74,030 at C = 3, 89,326 at C = 4) | runs/10_signoff_current.rst, runs/01_first_synthesis.rst |
| SRAM macros | 16 + C | 19 | runs/01_first_synthesis.rst |
| outline | 1.5 times as tall as wide, west edge long | 150.174 x 225.261 um die (1.500), frozen | runs/10_signoff_current.rst |
| starting utilization | 52% | 52.0% (57.7% routed, with scan flops, clock tree and repair) | runs/10_signoff_current.rst |
| west pins on M4 and M6 in the frozen order | 883 pins at C = 3 | pin-order file, routed pins and abstract LEF match the interface pin table pin by pin | runs/12_pin_order_check.rst |
| signal layers | M1 to M7, M8 and M9 for power | no signal wire above M7 (M1 0, M7 3,237 um) | runs/10_signoff_current.rst |
| SLVT share | at most 35% of cells | 0.02% (21 of 85,763 cells) | runs/10_signoff_current.rst |
| scan | 8 chains, 100 MHz shift | 8 chains of 1,622 or 1,623 flops, shift simulation passes on the final netlist | runs/10_signoff_current.rst |
| clock tree | port registers within 44.4 ps of the mean arrival | 16.1 ps at most (FF), skew 37.2 ps (FF) and 43.6 ps (SS) at the registers | runs/10_signoff_current.rst |
| static IR drop | 3% per rail | 2.67% on VDD, 1.52% on VSS, at 128.4 mW (TT, workload) | runs/10_signoff_current.rst |
| RTL coverage, mutants | 90% lines and branches; 85% of 30 mutants, 70% of 20 in control | 100% lines, 100% branches; 96.7% (29 of 30) and 100% | runs/10_signoff_current.rst |

## Status

Closed: specification, interface and design review record (doc/), reference model and generated cases, RTL of every unit, self-checking testbench with eleven runs, bank access, four-state reset and scan shift simulations, constraints for `func` and `shift`, the flow from synthesis to GDS with scan stitching, a clock tree and an ECO stage, the hand-off views, and the whole sign-off of the routed block, with no pending item. RTL freeze is declared at commit 0c6bfc2 (the specification's RTL freeze section), and the floorplan check holds its outline.

Known weaknesses and what was not done:
- The signed-off build was made from an empty build folder in the working tree, at stage inputs equal to commit be77ab9's. A later build from a clean clone at the same thread count gave the same synthesis netlist, floorplan and power-grid databases, bit for bit. Its placement differed by one mirrored instance (HPWL 398,703.9 against 398,704.2 um). That build was not carried past the clock tree, and the clean clone has had no sign-off run.
- Hold repair takes 4,742 buffers (2,522 after the clock tree and 2,220 at global route with a 15 ps margin), half of the 9,416 repair buffers. Worst hold is +4.9 ps.
- Static IR drop on VDD is 2.67% against the 3% limit, with ideal supplies on the M9 pin shapes. SRAM power, timing and IR drop are estimates, since the SRAM views are typical only.
- The ECO stage changed nothing on this database. The path that routes the block again after a change was run once, on a scratch copy with a 5 ps hold margin (one buffer, 0 router violations, 52 minutes of detailed route at 6 threads). Rerouting only the changed nets did not work with this router.
- The sign-off DRC deck ran on 74 of the die's 368 windows, as the tool samples them.
- Logic cells are about 1.5 times the planned 50,000 at the smallest legal `CANDIDATES`. The corrected planned size is 74,621 at the frozen RTL (74,030 at the first synthesis at C = 3, before the vector input register); the first synthesis record gives the breakdown.
- The mutant of `u_counter.busy` stuck at 1 in the walk clock gate's enable changes no output. Only the walk gate check catches it, which binds a probe inside the design and so runs in an extra bench (runs `mixed` and `reset`). With it, `signoff run --only lock,design,bench,coverage,mutants` at commit b9ceb51 caught 30 of 30 mutants and 20 of 20 in control. The extra bench does not count at a release, where the design's own bench catches 29 of 30.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants,faults`, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make place` | synthesis, floorplan, power grid and placement; a stage runs again only when the content of its inputs changed |
| `make signoff` | every stage to GDS (synthesis, floorplan, power grid, placement, clock tree, route, ECO on the routed database, GDS), the hand-off views, the whole sign-off run and the project's own checks; `SIGNOFF_ARGS=--record` records the figures in runs/signoff.csv |
| `make views` | hand-off views in build/rate_est/views: Liberty for the slow and the fast corner, abstract LEF, netlist, SPEF, SDC and GDS |
| `make cases` | regenerates tests/cases/ from the reference model |
| `bash sim/run_bank_latency.sh [NETLIST]`, `bash sim/run_reset_x.sh` | bank access simulation on the RTL or on a netlist such as build/rate_est/6_final.v, and four-state reset simulation |

Build results go to build/, which may be a link to a larger disk. Runs of OpenROAD use `NUM_THREADS` (8 by default) and repeat exactly at a fixed count.

## Tools

The project needs the `signoff` command, which is its sign-off. Only its verdict SIGNOFF PASS counts as signed off. The flow uses Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout, Verilator, Icarus Verilog, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts where it is installed (`$FLOW_HOME/platforms/asap7`).

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, SRAM and clock-gate simulation models |
| model/ | reference model, case generator and model tests |
| tests/cases/ | generated test inputs and expected results; tests/faults/ planted faults for the own simulations |
| sim/ | own simulations (bank access, four-state reset) |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the pin-order file |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, design review record |
| runs/ | run records and the layout picture |
