# Donousa-RateEst

Donousa-RateEst is the palette and intra block copy (IntraBC) rate estimator of one encode pipe in a screen-content AV1 encoder. The mode-decision partition on its west edge sends candidate index maps, palettes and block vectors. The estimator returns the cost of each candidate in 1/16 bit, and the largest cost (2^24 - 1) for a candidate slot that carries palette size code 7, which marks it unused. The block is implemented flat in ASAP7 at 1.125 GHz (889 ps). It has `CANDIDATES` = 3 maps per pass, 68,262 logic cells from synthesis of the RTL on main, and 19 SRAM macros: 16 index macros in two bank rows and 3 cost-table macros on the east edge.

![routed block](runs/rate_est_routed.png)

The picture is of main's routed block (run 29).

## Main after release 1.3

Release 1.3 stays the current release. Main holds three changes, built from RTL and signed off as one block (run 29) but not released:

- Functional change 1 is in the RTL, model and testbench (bench run `unused`), rather than an ECO on release 1.2's routed database. Its patch, netlist scripts and sign-off configuration stay in eco/, outside the build and CI, and run at 38cf2a5 (eco/README.md).
- The reset behaviour at the ports is repaired (the interface specification's Reset section). Every input ready falls at edge A, so the transfers at edge A are the last that can complete, and the register block takes a request's fields at its first sample and holds them until its access ends, so a table access cut by reset writes or reads only the word it named. The bench runs `reset` and `tables` check both, and they fail on the RTL before the repair.
- The flow places 66 groups of spare cells (792 cells) for metal-only changes after legalization (the specification's Spare cells section; design review findings S1 to S8).

The RTL is frozen at cec01fe (the specification's RTL freeze section), with 68,271 cells from synthesis, 68,262 of them logic cells. Run 29 (runs/29_main_signoff.rst) was a clean clone of commit d08e256 with an empty build folder, and `make signoff SIGNOFF_ARGS=--record` once at `NUM_THREADS` = 8. The sign-off command gave `SIGNOFF PASS rate_est: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record`, with `record` not applicable in a recording run, whose figures are in runs/signoff.csv. Every own script passed in the same run: the view check (68 of 68 items), bank access on the RTL and on the final netlist, four-state reset, scan shift through all 8 chains, 1,663 hold buffers against 2,400, the floorplan check with the pin order, and the spare check (farthest logic cell 24.31 um from a group).

| target (the specification's) | limit | main, run 29 |
|---|---|---|
| clock, setup at SS with 5% OCV | 889 ps, 27 ps uncertainty | +22.9 ps in func, +4.31 ns in shift, met at every corner |
| hold at FF and SS | 8 ps uncertainty | +24.8 ps at SS, +4.1 ps at FF, in both modes |
| sustained throughput, 64x64 block of all maps | 575 cycles (568 planned) | 568 cycles |
| bank access, walker issue to lane register | at most 5 cycles, equal for every bank | 5 edges for every bank and half, on the RTL and on the final netlist |
| logic cells (buffers and ties aside) | about 50,000 | 68,262 |
| SRAM macros | 16 + C | 19 |
| outline | 1.5 times as tall as wide, west edge long, frozen | 150.174 x 225.261 um die, 33,828 um2 |
| west pins on M4 and M6 in the frozen order | 883 pins at C = 3 | pin-order file, routed pins and abstract match the interface pin table (floorplan check) |
| signal layers | M1 to M7, M8 and M9 for power | no signal wire above M7 |
| scan | 8 chains, 100 MHz shift | 8 chains of 1,623 or 1,624 flops, 4,096 bits shifted through the final netlist |
| clock tree | port registers within 44.4 ps of the mean arrival | 22.7 ps at most (SS), 14.5 ps (FF); skew 48.6 ps at the registers (SS) |
| static IR drop | 3% per rail | 1.90% on VDD, 1.50% on VSS, at 105.2 mW (TT, workload) |
| RTL coverage, mutants | 90% lines and branches; 85% of 30 mutants, 70% of 20 in control | 100% lines and branches; 100% of mutants and of control mutants |

The goals in signoff/rate_est.toml were met: 68,271 cells from synthesis (at most 72,000), 105.16 mW (at most 123), 1.903% drop on VDD (below 2.669%), setup +22.86 ps (at least 8.5) and hold +4.08 ps (at least 3.5). The setup and hold goals keep release 1.3's margins within 2 ps. Run 28 (runs/28_spares_routed.rst), the first run of the spares to sign-off, found the spare cells' supply pins unconnected and hold at 2.6 ps, and the flow was mended before run 29.

## Release 1.3

Release 1.3 is release 1.2 with functional change 1 (the specification's Unused candidate slots section): field k of `res_map_cost` is 2^24 - 1 when map k has size code 7, and `res_color_cost` is 2^24 - 1 when `pal_size` is 7. Nothing else changes at the boundary. The change was made as an ECO on release 1.2's routed database. At that commit the frozen RTL and flow rebuild release 1.2's database in build/rate_est, a patch in eco/ makes the RTL and model change on a copy, and a script in eco/ makes the netlist change on the routed database in build/change1/rate_est. Release 1.3 is commit 38cf2a5. To rebuild it, check out 38cf2a5 and run `make signoff` in an empty build folder. On main the change is in the RTL, and eco/ keeps the ECO's files, which run at 38cf2a5. Its release run (runs/26_release_1_3.rst) was a clean clone of that commit with an empty build folder at `NUM_THREADS` = 8 and `make signoff` once, without `--record`, rc 0. It gave `SIGNOFF PASS rate_est: 30 passed` and `SIGNOFF PASS rate_est_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults`, with `record` passing at both, and every own script passed on both blocks. Its databases are identical by SHA-256 to those of runs 23 and 25. Releases 1.1 to 1.3 carry the two reset faults at the ports that main repairs: input transfers still complete at edge A+1 of a reset, and a table access cut by reset can write a word named by the idle register bus.

| target (the specification's) | limit | release 1.3 |
|---|---|---|
| clock, setup at SS with 5% OCV | 889 ps, 27 ps uncertainty | +10.5 ps in func, +4.49 ns in shift, met at every corner |
| hold at FF and SS | 8 ps uncertainty | +14.9 ps at SS, +5.5 ps at FF, in both modes |
| sustained throughput, 64x64 block of all maps | 575 cycles (568 planned) | 568 cycles |
| bank access, walker issue to lane register | at most 5 cycles, equal for every bank | 5 edges for every bank and half, on the RTL and on the changed netlist |
| logic cells (buffers and ties aside) | about 50,000 | 68,031 from synthesis and 126 from the change; the patched RTL synthesizes to 68,065 |
| SRAM macros | 16 + C | 19 |
| outline | 1.5 times as tall as wide, west edge long, frozen | 150.174 x 225.261 um die, 33,828 um2, kept by the change |
| west pins on M4 and M6 in the frozen order | 883 pins at C = 3 | kept by the change; the abstract's 983 pins equal release 1.2's pin by pin |
| signal layers | M1 to M7, M8 and M9 for power | no signal wire above M7; M8 and M9 kept by the change |
| scan | 8 chains, 100 MHz shift | 8 chains of 1,622 to 1,625 flops, 4,096 bits shifted through the changed netlist |
| clock tree | port registers within 44.4 ps of the mean arrival | 19.0 ps at most (SS), 14.1 ps (FF); skew 47.8 ps at the registers (SS) |
| static IR drop | 3% per rail | 1.90% on VDD, 1.21% on VSS, at 104.8 mW (TT, workload) |
| RTL coverage, mutants | 90% lines and branches; 85% of 30 mutants, 70% of 20 in control | met on the patched RTL (sign-off `coverage` and `mutants`) |

At that commit the targets of the change stood as `[[goal]]` entries in signoff/rate_est_eco1.toml, which the sign-off judged, beside the same locked limits as rate_est.

| target of the change | bound | release 1.3 |
|---|---|---|
| `cells_added` (logic, buffers, hold repair and returning fillers) | at most 300 | 126 (no buffer, hold repair or filler was needed) |
| `cells_moved` | 0 | 0 |
| `cells_removed` | only the fillers under the new cells | 0 as counted (the command leaves physical-only cells out); 521 fillers removed, each under a new cell |
| `nets_rerouted` | at most 1,500 | 270 |
| sign-off | SIGNOFF PASS at rate_est_eco1 and rate_est, setup and hold met in both modes at SS and FF, `bench_block_cycles` 568 | SIGNOFF PASS at both in the release run; setup +10.5 ps, hold +5.5 ps, 568 cycles |

Against release 1.2, the change moved setup from +10.56 to +10.49 ps (the same register-port path), hold from +5.46 to +5.47 ps, power from 104.76 to 104.77 mW, IR drop on VSS from 1.208% to 1.213%, wire length from 452,241 to 453,699 um and the stock DRC markers that the command leaves unjudged from 41,754 to 41,777 (runs/25_change1_signoff.rst gives them by rule).

## Release 1.2

Release 1.2 is commit 81bd9c0. Its database is what `make signoff` builds in build/rate_est at every commit up to release 1.3, and checking out 81bd9c0 and running `make signoff` in an empty build folder rebuilds the release as it was. Its release run (runs/23_release_1_2.rst) was a clean clone of that commit with an empty build folder at `NUM_THREADS` = 8 and `make signoff` once, without `--record`, with no commit pulled in between. The sign-off run ended with `SIGNOFF PASS rate_est: 30 passed; not applicable: frozen, antenna, rebuilt, levels`, the `record` check judging its figures against runs/signoff.csv, which run 22 recorded. Every own script in the same `make signoff` passed: the view check (68 of 68 items), bank access on the RTL and on the final netlist, four-state reset, scan shift through all 8 chains, the floorplan check with the pin order, and the count of hold buffers in the final database. The block is signed off by the specification's rule. The sign-off command's release bars (`--release`, run afterwards on the same build with a folder of its own) also gave SIGNOFF PASS; there the extra bench does not count, and 29 of 30 mutants are caught, the survivor being the walk clock gate's enable mutant that only the extra bench catches (below).

Release 1.2 is the power and area recovery of release 1.1 at the same function, ports, pin order, `CANDIDATES` and outline: the design is mapped flat and without ABC's fan-out buffering, the two holding sets of the cost unit and the 16 index SRAM halves are clocked through gates of their own (design review findings G1 to G6), the scan chains are stitched after the clock tree leaf by leaf, the SRAMs of one clock tap hang on a buffer of their own, and the ECO stage repairs setup by sizing and hold on the route's extraction before it routes the block again. The hand-off SDC views are plain SDC and the view check reads them in a session with no sign-off files. The RTL is frozen at 45d27d1 (the specification's RTL freeze section). The figures below come from run 23.

| target (the specification's) | limit | measured |
|---|---|---|
| clock, setup at SS with 5% OCV | 889 ps, 27 ps uncertainty | +10.6 ps in func, +4.49 ns in shift, met at every corner |
| hold at FF and SS | 8 ps uncertainty | +14.9 ps at SS, +5.5 ps at FF, in both modes |
| sustained throughput, 64x64 block of all maps | 575 cycles (568 planned) | 568 cycles |
| bank access, walker issue to lane register | at most 5 cycles, equal for every bank | 5 edges for every bank and half, on the RTL and on the final netlist |
| logic cells (buffers and ties aside) | about 50,000 | 68,031 at C = 3 (68,040 cells with the 7 buffers and 2 ties) |
| SRAM macros | 16 + C | 19 |
| outline | 1.5 times as tall as wide, west edge long, frozen | 150.174 x 225.261 um die, 33,828 um2 (goal 33,828 to 33,829) |
| starting utilization | 52% | 48.7% at the frozen outline (55.3% routed, with scan flops, clock tree and repair) |
| west pins on M4 and M6 in the frozen order | 883 pins at C = 3 | pin-order file, routed pins and abstract LEF match the interface pin table pin by pin |
| signal layers | M1 to M7, M8 and M9 for power | no signal wire above M7 |
| SLVT share | at most 35% of cells | 0.26% of 75,673 cells |
| scan | 8 chains, 100 MHz shift | 8 chains of 1,622 or 1,623 flops, 4,096 bits shifted through the final netlist |
| clock tree | port registers within 44.4 ps of the mean arrival | 19.7 ps at most (SS), 13.8 ps (FF); skew 41.7 ps (FF) and 47.4 ps (SS) at the registers |
| static IR drop | 3% per rail | 1.90% on VDD, 1.21% on VSS, at 104.8 mW (TT, workload) |
| RTL coverage, mutants | 90% lines and branches; 85% of 30 mutants, 70% of 20 in control | 100% lines, 100% branches; 30 of 30 and 20 of 20 |

The goals of the recovery stand as `[[goal]]` entries in signoff/rate_est.toml, which the sign-off judges, and the hold buffer count is an own script of `make signoff`.

| goal | bound | release 1.1 | release 1.2 |
|---|---|---|---|
| cells of the synthesized netlist (`synth_cells`) | at most 72,000 | 80,430 | 68,040 |
| power at TT on the workload (`power_mw`) | at most 123 mW | 128.37 mW | 104.76 mW |
| hold buffers in the final database | at most 2,400 | 4,742 | 1,649 |
| static IR drop on VDD (`ir_drop_pct`) | below 2.67% | 2.669% | 1.90% |
| sign-off | SIGNOFF PASS, setup and hold met in both modes at SS and FF | SIGNOFF PASS | SIGNOFF PASS; setup +10.6 ps, hold +5.5 ps |

## Release 1.1

Release 1.1 is commit cca15c9 (runs/17_release_1_1.rst), signed off with `SIGNOFF PASS` and every own script passing: setup +17.4 ps, hold +3.8 ps, 74,621 logic cells, 4,742 hold buffers, 128.4 mW and 2.67% static IR drop on VDD. To rebuild it, check out commit cca15c9 and run `make signoff` in an empty build folder. The breakdown of release 1.1 that the recovery started from is run record 18, and the release record of 1.2 compares the two.

## Status

Closed: specification, interface and design review record (doc/), integration notes for the chip (doc/integration.rst, restated from the changed block of release 1.3, not from main's block), reference model and generated cases, RTL of every unit, self-checking testbench with twelve runs and the walk clock gate check, bank access, four-state reset and scan shift simulations, constraints for `func` and `shift`, the flow from synthesis to GDS with scan stitching, a clock tree and an ECO stage, a build that repeats bit for bit at a fixed thread count, the hand-off views with their check, the pin-order check, and the sign-off run of the routed block. The RTL freeze was reopened for release 1.2 and declared again at commit 45d27d1, and reopened on main for functional change 1 and for the reset repair at the ports and declared again at cec01fe (the specification's RTL freeze section); the floorplan sets the outline and the floorplan check and the limits hold it. Functional change 1 was made in release 1.3 as an ECO on release 1.2's routed database (design review record, findings C1 to C6) and is in the RTL on main. Its directed test, the bench run `unused`, fails on the release 1.2 RTL.

Open: the pending list (signoff/pending) is empty, and run 29 signed off main's block with no miss. Off target and reported, not cut: logic cells are about 1.4 times the planned 50,000 (below). The late Liberty views leave out each output's port wire delay and are optimistic on output setup by up to 3.29 ps (`scan_out[0]`, at FF, in release 1.3's views; not derived again for main's); the view check's bound admits it as derived, and the integration notes give it as margin for a chip that times through the views.

Known weaknesses and what was not done:
- In release 1.3, change 1 took 1.3 ps of hold at FF from every input, because the register that the port budgets count from, the one nearest the mean clock arrival, changed with the six new registers. The west inputs now keep 7.4 to 19.7 ps at FF (release 1.2: 8.7 to 21.0), and the integration notes give it as the limit on early chip clocks.
- In release 1.3, the six new registers joined scan chains 1, 2 and 3 without regard to chain parity, so chain 2 no longer inverts and chain 3 now does. A test program written for release 1.2 must take the new lengths (doc/integration.rst, Scan).
- In release 1.3, the change's force gates on the map sums are OR2 and AND2 cells of drive strength 4 placed beside the sums' drivers, chosen after two placements that left +6.2 and +5.2 ps of setup on the carry chain's end (runs/24_change1_placement.rst). Their path now has +13.5 ps, and the block's worst path is still release 1.2's register-port path.
- The spare flops take the ungated clock, so a change that needs a register behind a unit's clock gate moves the flop's clock pin or makes the gating in metal (design review S4). The rule for a spare taken into use (S5) has not been exercised. The clock tree script's skip of spares beside the SRAMs (S3) ran in run 29, where a query of the final database (not part of the spare check) found no SRAM, SRAM clock buffer or clock gate on the 39 leaves that clock spare flops.
- The integration notes' table of the largest model margin of each port group was derived for release 1.2 and not again for release 1.3.
- In release 1.3, setup margin is +10.5 ps, on the register port's read data (`u_regs.vc_rd_index[0]` to `u_regs.reg_rdata[25]`). Every `reg_rdata` path runs through one 66-load read select net, which was not restructured, and the ECO stage's full reroute took about 10 ps from these paths in run 22.
- In release 1.3, hold is +5.5 ps at FF, on an index SRAM's write data. The index SRAMs are clocked about 50 ps after the registers that launch into them, and 818 of the 1,649 hold buffers sit on SRAM inputs.
- The ECO stage's setup repair only sizes cells, since OpenROAD's buffering moves stopped (RSZ-0074) or crashed on global routes taken from the routed wires (run 22). Its second pass, for misses that the first pass's route leaves, ran first in run 29, where the first pass left 3.46 ps of hold.
- SRAM power, timing and IR drop are estimates, since the SRAM views are typical only. The IR drop assumes ideal supplies on the M9 pin shapes.
- In release 1.3 the sign-off DRC deck ran on 74 of the die's 368 windows, as the tool samples them, and the tool does not judge its 41,777 markers in 16 rules that stock blocks break too (41,754 in release 1.2; runs/25_change1_signoff.rst lists them by rule). Main's block has 42,472 such markers, not broken down by rule.
- Up to run 22 the view check gave an output load below a view's table an infinite bound, so it passed `scan_out[0]` (5 fF against a table from 5.76 fF) without judging it. From commit 81bd9c0 such a load gets a bound derived from the table's curvature, and a port without tables fails.
- Logic cells are about 1.4 times the planned 50,000 at the smallest legal `CANDIDATES`; the first synthesis record and the breakdown record give the causes.
- The walk clock gate check binds a probe inside the design, so it runs in an extra bench (runs `mixed` and `reset`). It alone catches the mutant of `u_counter.busy` stuck at 1 in the gate's enable.
- The abstract blocks M8 and M9 over the whole outline, the block's own supply pins included. The netlist bank access simulation has zero delays.
- The early Liberty views rest on run-time copies of the kit's cell libraries with each pin capacitance at the low end of its range, written into the build folder. The view check's numeric term (0.02 ps) estimates the timer's rounding, and its measured terms (port wire delay, input shift under the output loads) come from the block's own timing.
- CI places without the global placer's timing-driven mode, so its placement is not the flow's.
- No test cuts a `VCOST` write by reset. The register block holds its fields from the first sample as for a table access, and only reasoning and the RTL say that such a write uses them.
- The bench builds `CANDIDATES` = 3 only, so the reset cases at the ports were not simulated at C = 5.
- On main's block, hold is +4.1 ps at FF on the descriptor queue (`u_writer.desc[0][5]` to `u_cost.desc_fifo[1][5]`), 1.4 ps less than release 1.3, and the VSS drop rose from 1.21% to 1.50%, at a clock buffer on the south edge.
- The spare cover reached 64 groups only at 13.0 um in the result units (66 groups). At the plan's 16 um it gives 56, and its count does not fall steadily with the reach.
- The ECO stage's two full reroutes took 51 minutes of run 29's 2 h 30 min.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,coverage,mutants,faults`, the flow through placement (with `CI_PLACEMENT=1`, without the timing-driven global placement), `signoff run --early` on the placed database, the floorplan check and the spare check (`flow/check_spares.tcl`) on the placed database |
| `make place` | synthesis, floorplan, power grid and placement; a stage runs again only when the content of its inputs changed |
| `make signoff` | every stage to GDS (synthesis, floorplan, power grid, placement, clock tree, route, ECO on the routed database, GDS), the hand-off views and their check, the whole sign-off run, bank access on the RTL and the final netlist, the reset and scan shift simulations, the floorplan and pin-order check, the count of hold buffers in the final database against 2,400 (`flow/report_hold_buffers.tcl`) and the spare check on the final database; `SIGNOFF_ARGS=--record` records the figures in runs/signoff.csv |
| `make views` | the hand-off views of the routed block in build/rate_est/views (a late and an early Liberty view for `func` and `shift` at SS and FF, each written in a session of its own, the early ones from run-time copies of the kit's libraries at the low end of their pin capacitance ranges; abstract LEF, netlist, SPEF and GDS, and for each Liberty view an SDC of its name in plain SDC, with the port budgets counted from `clk`), then the view check `flow/check_views.tcl`, whose report is build/rate_est/views_check/report.txt; the specification's Hand-off views section lists each file |
| `python3 flow/report_netlist.py NETLIST`, `yosys -c flow/report_enables.tcl`, `openroad flow/report_clock_gates.tcl` | cells of a netlist by class with inverters and buffers by driver and load, registers that hold under an enable by unit and enable, and the enable setup and hold of every clock gate (`GATE_MODE` = `func` or `shift`) |
| `openroad flow/report_integration.tcl` (`INT_MODE`, `INT_CORNER`, `INT_DRIVER`), `klayout -zz -r flow/report_edges.py -rd def=DEF`, `python3 flow/report_view_differences.py build/rate_est/views_check` | the integration notes' figures: clock arrival at the registers, the port registers and each SRAM with and without the constraints' input driver, and the worst slack of each port group, one mode and corner a session; the nearest signal wires, pins and cells to each edge of the die; the view check's differences between the Liberty views and the block, port by port |
| `openroad flow/check_spares.tcl` (`SPARE_DB`, `SPARE_STAGE` = `placed` or `routed`, `SPARE_REPORT`) | the spare check: groups and their cells, ties, unconnected outputs, supply pins, fixed and dont_touch status, keep-outs, the 25 um reach of every logic cell, and on the routed database each spare flop's clock leaf and its absence from the chains |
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
| model/ | reference model, case generators and model tests |
| tests/cases/ | generated test inputs and expected results; tests/faults/ planted faults for the own simulations |
| sim/ | own simulations (bank access on the RTL and on a netlist, four-state reset, scan shift) |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the pin-order file |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, design review record, integration notes |
| runs/ | run records and the layout picture |
| eco/ | functional change 1's ECO files, which run at 38cf2a5 and are outside the build and CI |
