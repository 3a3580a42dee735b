# Donousa-RateEst

Donousa-RateEst is the palette and intra block copy (IntraBC) rate estimator of one encode pipe in a screen-content AV1 encoder. The mode-decision partition on its west edge sends candidate index maps, palettes and block vectors. The estimator returns the cost of each candidate in 1/16 bit. The block is implemented flat in ASAP7 at 1.125 GHz (889 ps). It has `CANDIDATES` = 3 maps per pass, 74,621 logic cells and 19 SRAM macros: 16 index macros in two bank rows and 3 cost-table macros on the east edge.

![routed block](runs/rate_est_routed.png)

The picture is of the routed block of release 1.1 (run 17, commit cca15c9).

## Release 1.1

Release 1.1 is commit cca15c9. Its release run (runs/17_release_1_1.rst) was a clean clone of that commit with an empty build folder at `NUM_THREADS` = 8: `make final`, then `make signoff` once, with no commit pulled in between. The sign-off run, without `--record`, ended with `SIGNOFF PASS rate_est: 30 passed; not applicable: frozen, antenna, rebuilt, levels`, the `record` check judging its figures against runs/signoff.csv. Every own script in the same `make signoff` passed: the view check (60 of 60 items), bank access on the RTL and on the final netlist, four-state reset, scan shift through all 8 chains, and the floorplan check with the pin order against the interface specification's pin table in the pin-order file, the routed database and the abstract LEF. The block is signed off by the specification's rule.

Release 1.1 replaces release 1.0 (commit 288f38c, runs/15_release_1_0.rst), whose Liberty views failed the view check on output hold. The inputs of every stage up to the GDS are the same at both commits, and the release run rebuilt run 15's databases bit for bit; what changed is the hand-off: each Liberty view has an early view for hold, the supplies are supply pins, and the view check's bounds are derived (runs/16_early_views.rst). The figures below come from run 17 unless the last column names another run.

| target (the specification's) | limit | measured | run |
|---|---|---|---|
| clock, setup at SS with 5% OCV | 889 ps, 27 ps uncertainty | +17.4 ps in func, +4.32 ns in shift, met at every corner | runs/17_release_1_1.rst |
| hold at FF and SS | 8 ps uncertainty | +3.8 ps at SS, +6.7 ps at FF, in both modes | runs/17_release_1_1.rst |
| sustained throughput, 64x64 block of all maps | 575 cycles (568 planned) | 568 cycles | runs/17_release_1_1.rst |
| bank access, walker issue to lane register | at most 5 cycles, equal for every bank | 5 edges for every bank and half, on the RTL and on the final netlist | runs/17_release_1_1.rst |
| logic cells (buffers and ties aside) | about 50,000 | 74,621 at C = 3, frozen RTL (first synthesis: 74,030 at C = 3, 89,326 at C = 4) | runs/17_release_1_1.rst, runs/01_first_synthesis.rst |
| SRAM macros | 16 + C | 19 | runs/01_first_synthesis.rst |
| outline | 1.5 times as tall as wide, west edge long, frozen | 150.174 x 225.261 um die, 33,828 um2 (goal 33,828 to 33,829) | runs/17_release_1_1.rst |
| starting utilization | 52% | 52.0% at the frozen outline (58% routed, with scan flops, clock tree and repair) | runs/17_release_1_1.rst |
| west pins on M4 and M6 in the frozen order | 883 pins at C = 3 | pin-order file, routed pins and abstract LEF match the interface pin table pin by pin | runs/17_release_1_1.rst |
| signal layers | M1 to M7, M8 and M9 for power | no signal wire above M7 | runs/17_release_1_1.rst |
| SLVT share | at most 35% of cells | 0.02% of 85,763 cells | runs/17_release_1_1.rst |
| scan | 8 chains, 100 MHz shift | 8 chains of 1,622 or 1,623 flops, 4,096 bits shifted through the final netlist | runs/17_release_1_1.rst |
| clock tree | port registers within 44.4 ps of the mean arrival | 15.6 ps at most (FF), skew 36.5 ps (FF) and 42.9 ps (SS) at the registers | runs/17_release_1_1.rst |
| static IR drop | 3% per rail | 2.67% on VDD, 1.52% on VSS, at 128.4 mW (TT, workload) | runs/17_release_1_1.rst |
| RTL coverage, mutants | 90% lines and branches; 85% of 30 mutants, 70% of 20 in control | 100% lines, 100% branches; 30 of 30 and 20 of 20 | runs/17_release_1_1.rst |

## Toward release 1.2

Release 1.1 stays the current release. To rebuild it, check out commit cca15c9 and run `make signoff`. The main branch carries the power and area recovery toward release 1.2, whose RTL is frozen again at 45d27d1 (the specification's RTL freeze section) and which is not signed off yet. Its goals stand as `[[goal]]` entries in signoff/rate_est.toml, and the hold buffer count is an own script of `make signoff`. The breakdown of release 1.1 that the work starts from is run record 18.

| goal | bound | release 1.1 | best so far | run |
|---|---|---|---|---|
| cells of the synthesized netlist (`synth_cells`) | at most 72,000 | 80,430 | 68,040 | runs/22_tap_buffers_eco.rst |
| power at TT on the workload (`power_mw`) | at most 123 mW | 128.37 mW | 104.76 mW | runs/22_tap_buffers_eco.rst |
| hold buffers in the final database | at most 2,400 | 4,742 | 1,649 | runs/22_tap_buffers_eco.rst |
| static IR drop (`ir_drop_pct`) | below 2.67% | 2.669% | 1.90% | runs/22_tap_buffers_eco.rst |
| sign-off | SIGNOFF PASS, setup and hold met in both modes at SS and FF | SIGNOFF PASS | SIGNOFF PASS in a recording run (`record` not applicable there); setup +10.6 ps and hold +5.5 ps at sign-off, port registers 19.7 ps from the mean at SS | runs/22_tap_buffers_eco.rst |

What changed: the design is mapped flat and without ABC's fan-out buffering, the two holding sets of the cost unit and the 16 index SRAM halves are clocked through gates of their own (design review findings G1 to G6), the scan chains are stitched after the clock tree leaf by leaf, each SRAM's clock buffer is fed two tree levels higher, and the SRAMs of one clock tap hang on a buffer of their own. The ECO stage repairs setup by sizing to a 20 ps margin and hold to 2 ps on the route's extraction before it routes the block again, with a second pass for what that route leaves. The hand-off SDC views are plain SDC, one for each Liberty view, and the view check reads them in a session with no sign-off files. runs/signoff.csv holds run 22's figures, recorded for the release run of 1.2, which is to be a clean clone with an empty build folder and has not been made.

## Status

Closed: specification, interface and design review record (doc/), integration notes for the chip (doc/integration.rst), reference model and generated cases, RTL of every unit, self-checking testbench with eleven runs and the walk clock gate check, bank access, four-state reset and scan shift simulations, constraints for `func` and `shift`, the flow from synthesis to GDS with scan stitching, a clock tree and an ECO stage, a build that repeats bit for bit through route at a fixed thread count, the hand-off views with their check, the pin-order check, and the sign-off run of the routed block. RTL freeze is declared at commit 0c6bfc2 (the specification's RTL freeze section); the floorplan sets its outline and the floorplan check and the limits hold it.

Open: the pending list (signoff/pending) is empty. Off target and reported, not cut: logic cells are about 1.5 times the planned 50,000 (below). The late Liberty views leave out each output's port wire delay and are optimistic on output setup by up to 3.49 ps (`bv_ready`, `shift` at SS); the view check's bound admits it as derived, and the integration notes give it as margin for a chip that times through the views.

Known weaknesses and what was not done:
- In release 1.1, hold repair takes 4,742 buffers (2,522 after the clock tree and 2,220 at global route with a 15 ps margin). Worst hold is +3.8 ps.
- Static IR drop on VDD is 2.67% against the 3% limit, with ideal supplies on the M9 pin shapes, which leaves a chip 0.33% for its own grid. SRAM power, timing and IR drop are estimates, since the SRAM views are typical only.
- In release 1.1 the ECO stage changed nothing. On main it routes the whole block again after any change, since routing only the changed nets failed; the second route took about 10 ps of setup from the `reg_rdata` paths through the 66-load read select net in run 22, and that net was not restructured. The ECO's setup repair only sizes cells, since its buffering moves stopped on global routes taken from the routed wires (run 22). Its second pass has not run on a database.
- The sign-off DRC deck ran on 74 of the die's 368 windows, as the tool samples them.
- Logic cells are about 1.5 times the planned 50,000 at the smallest legal `CANDIDATES`; the first synthesis record gives the breakdown.
- The walk clock gate check binds a probe inside the design, so it runs in an extra bench (runs `mixed` and `reset`). It alone catches the mutant of `u_counter.busy` stuck at 1 in the gate's enable.
- The abstract blocks M8 and M9 over the whole outline, the block's own supply pins included. The netlist bank access simulation has zero delays.
- The early Liberty views rest on run-time copies of the kit's cell libraries with each pin capacitance at the low end of its range, written into the build folder. The view check's numeric term (0.02 ps) estimates the timer's rounding, and its measured terms (port wire delay, input shift under the output loads) come from the block's own timing.
- CI places without the global placer's timing-driven mode, so its placement is not the flow's.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants,faults`, the flow through placement (with `CI_PLACEMENT=1`, without the timing-driven global placement), `signoff run --early` on the placed database, and the floorplan check |
| `make place` | synthesis, floorplan, power grid and placement; a stage runs again only when the content of its inputs changed |
| `make signoff` | every stage to GDS (synthesis, floorplan, power grid, placement, clock tree, route, ECO on the routed database, GDS), the hand-off views and their check, the whole sign-off run, bank access on the RTL and the final netlist, the reset and scan shift simulations, the floorplan and pin-order check and the count of hold buffers in the final database against 2,400 (`flow/report_hold_buffers.tcl`); `SIGNOFF_ARGS=--record` records the figures in runs/signoff.csv |
| `make views` | the hand-off views of the routed block in build/rate_est/views (a late and an early Liberty view for `func` and `shift` at SS and FF, each written in a session of its own, the early ones from run-time copies of the kit's libraries at the low end of their pin capacitance ranges; abstract LEF, netlist, SPEF and GDS, and for each Liberty view an SDC of its name in plain SDC, with the port budgets counted from `clk`), then the view check `flow/check_views.tcl`, whose report is build/rate_est/views_check/report.txt; the specification's Hand-off views section lists each file |
| `python3 flow/report_netlist.py NETLIST`, `yosys -c flow/report_enables.tcl`, `openroad flow/report_clock_gates.tcl` | cells of a netlist by class with inverters and buffers by driver and load, registers that hold under an enable by unit and enable, and the enable setup and hold of every clock gate (`GATE_MODE` = `func` or `shift`) |
| `openroad flow/report_integration.tcl` (`INT_MODE`, `INT_CORNER`, `INT_DRIVER`), `klayout -zz -r flow/report_edges.py -rd def=DEF`, `python3 flow/report_view_differences.py build/rate_est/views_check` | the integration notes' figures: clock arrival at the registers, the port registers and each SRAM with and without the constraints' input driver, and the worst slack of each port group, one mode and corner a session; the nearest signal wires, pins and cells to each edge of the die; the view check's differences between the Liberty views and the block, port by port |
| `make cases` | regenerates tests/cases/ from the reference model |
| `bash sim/run_bank_latency.sh [NETLIST]`, `bash sim/run_reset_x.sh` | bank access simulation on the RTL or on a netlist such as build/rate_est/6_final.v, and four-state reset simulation |

Build results go to build/, which may be a link to a larger disk. Runs of OpenROAD use `NUM_THREADS` (8 by default). Two builds at the same count give identical databases through route (runs/14_repeatable_build.rst).

## Tools

The project needs the `signoff` command, which is its sign-off. The block is signed off when that command gives SIGNOFF PASS and the project's own scripts pass in the same `make signoff` run. The flow uses Yosys with `read_slang`, OpenROAD and OpenSTA, KLayout, Verilator, Icarus Verilog, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts where it is installed (`$FLOW_HOME/platforms/asap7`).

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, SRAM and clock-gate simulation models |
| model/ | reference model, case generator and model tests |
| tests/cases/ | generated test inputs and expected results; tests/faults/ planted faults for the own simulations |
| sim/ | own simulations (bank access on the RTL and on a netlist, four-state reset, scan shift) |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the pin-order file |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, design review record, integration notes |
| runs/ | run records and the layout picture |
