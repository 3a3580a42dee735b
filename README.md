# Donousa-RateEst

Donousa-RateEst is the palette and intra block copy (IntraBC) rate estimator of one encode pipe in a screen-content AV1 encoder. The mode-decision partition on its west edge sends candidate index maps, palettes and block vectors. The estimator returns the cost of each candidate in 1/16 bit. The block is implemented flat in ASAP7 at 1.125 GHz (889 ps). It has `CANDIDATES` = 3 maps per pass, 74,621 logic cells and 19 SRAM macros: 16 index macros in two bank rows and 3 cost-table macros on the east edge.

![routed block](runs/rate_est_routed.png)

The picture is of the routed run 07 (commit 3f016b8); the current flow's routed run 09 did not reach GDS.

The design is **not signed off**. The figures below come from the runs named in the last column; each run record names its commit.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| clock, setup at SS with 5% OCV | 889 ps, 27 ps uncertainty | +31.2 ps WNS at sign-off, both modes met at every corner | runs/08_signoff_routed.rst |
| hold at FF and SS | 8 ps uncertainty | -4.2 ps at FF (10 endpoints), -7.3 ps at SS in func; -31 ps in shift | runs/08_signoff_routed.rst |
| sustained throughput, 64x64 block of all maps | 575 cycles (568 planned) | 568 cycles | `signoff run --only bench`, run workload |
| bank access, walker issue to lane register | at most 5 cycles, equal for every bank | 5 edges for every bank and half | `sim/run_bank_latency.sh` |
| logic cells (buffers and ties aside) | about 50,000 | 74,621 at C = 3, frozen RTL (first synthesis: 74,030 at C = 3, 89,326 at C = 4) | runs/09_current_flow_routed.rst, runs/01_first_synthesis.rst |
| SRAM macros | 16 + C | 19 | runs/01_first_synthesis.rst |
| outline | 1.5 times as tall as wide, west edge long | 150.174 x 225.261 um die (1.500), frozen | runs/09_current_flow_routed.rst |
| starting utilization | 52% | 52.0% (54.4% placed, with scan flops and repair) | runs/04_placement_vector_stage.rst |
| west pins on M4 and M6 in the frozen order | 883 pins at C = 3 | order, sides and layers pass `flow/check_floorplan.tcl` | runs/04_placement_vector_stage.rst |
| signal layers | M1 to M7, M8 and M9 for power | no signal wire above M7 (M1 0, M7 2,741 um) | runs/08_signoff_routed.rst |
| SLVT share | at most 35% of cells | 0% at placement, about 0.2% after repair | runs/04_placement_vector_stage.rst, runs/05_clock_tree_route.rst |
| scan | 8 chains, 100 MHz shift | 8 chains of 1,623 flops | runs/07_routed_current.rst |
| static IR drop | 3% per rail | 1.72% (12.0 mV) at 127.9 mW | runs/08_signoff_routed.rst |
| RTL coverage, mutants | 90% lines and branches; 85% of 30 mutants, 70% of 20 in control | 100% lines, 100% branches; 96.7% (29 of 30) and 100% | `signoff run --only coverage,mutants` |

## Status

Closed: specification, interface and design review record (doc/), reference model and generated cases, RTL of every unit, self-checking testbench with eleven runs, bank access, four-state reset and scan shift simulations, constraints for `func` and `shift`, and the flow from synthesis to GDS with scan stitching and a clock tree.

Open (each miss stands in signoff/pending with its figure):
- The current flow (runs/09_current_flow_routed.rst) routes the frozen RTL with no overflow and 0 router violations, at +9.7 ps setup and -0.8 ps hold on the flow's own extraction. Its ECO stage, which repairs the routed database, stops in detailed route with a segmentation fault on an input port net, so that run has no GDS and no sign-off run. The `rtl` comparison passes on the floorplan netlist of the frozen RTL (run of that check alone). Port buffers, SRAM leaf buffers and the scan_en hold check are in the flow but not yet judged by sign-off on a routed database.
- The last full sign-off (runs/08_signoff_routed.rst, earlier RTL and flow) passed placement, macros, grid, power, IR drop, DRC, LVS, gate simulation, equivalence, structure and crossings, and setup in both modes at every corner, and failed hold, slew, port buffers, clock-pin slew, two router markers and `rtl`. Each miss stands in signoff/pending.
- Logic cells are about 1.5 times the planned 50,000 at the smallest legal `CANDIDATES`. The corrected planned size is 74,621 at the frozen RTL (74,030 at the first synthesis at C = 3, before the vector input register); the first synthesis record gives the breakdown.
- One mutant survives: `u_counter.busy` stuck at 1 in the walk clock gate's enable. It only keeps the gate open and changes no output, and the tool's proof did not settle it.
- RTL freeze is declared at commit 0c6bfc2 (the specification's RTL freeze section); the floorplan check holds its outline. Coverage (100% lines and branches) and mutants pass on it.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants,faults`, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make place` | synthesis, floorplan, power grid and placement; a stage runs again only when the content of its inputs changed |
| `make signoff` | every stage to GDS (synthesis, floorplan, power grid, placement, clock tree, route, ECO on the routed database, GDS), the full sign-off run and the project's own checks |
| `make cases` | regenerates tests/cases/ from the reference model |
| `bash sim/run_bank_latency.sh`, `bash sim/run_reset_x.sh` | bank access and four-state reset simulations |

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
