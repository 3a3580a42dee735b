# Functional change 1 as an ECO

These files made functional change 1 (the specification's Unused candidate slots section) on release 1.2's routed database for release 1.3. On main the change is in the RTL and the layout is built from it, so nothing here runs in the build or in CI.

They run at commit 38cf2a5, where `make change1-signoff` applies `eco1.patch` to a copy of the RTL and model, plans the netlist change with `change1_plan.py`, makes it on the routed database with `change1.tcl`, and signs off the changed block with `rate_est_eco1.toml`, which stands at signoff/rate_est_eco1.toml in that commit. Every file equals its copy at 38cf2a5.

| file | what it does |
|---|---|
| `eco1.patch` | the RTL, model and testbench change, applied to a copy |
| `copy_design.py` | the copy's design description for sign-off |
| `unused_slots_cases.py` | the unused slot case for the copy's bench, which model/gen_unused_cases.py makes on main |
| `change1_plan.py` | the cells and nets to add, from the routed netlist, DEF and scan chain report |
| `change1.tcl` | the change on the routed database: placement, incremental routing, parasitics and GDS |
| `compare_pins.py` | the pin-by-pin comparison of the changed block's abstract with release 1.2's |
| `rate_est_eco1.toml` | the changed block's sign-off configuration, with the targets of the change as goals |
