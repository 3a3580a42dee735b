Scan stitching, clock tree and global route at CANDIDATES = 3
=============================================================

The clock tree and route stages ran on the placed database of run 03
(commit 254d8fa, die 150.12 x 224.10 um), eight threads. The floorplan
and the vector cost unit have changed since (commits 7627360 and
502f13d), so these figures describe the flow, and ``make signoff`` will
rebuild them from synthesis.

Scan stitching
--------------

The 12,778 scan flops form 8 chains of 1,597 or 1,598 flops (0.06%
apart). The floorplan check traced every chain from ``scan_in[i]`` to
``scan_out[i]`` on the clock-tree database. Six chains invert and the two
chains of 1,598 flops do not. No reset tree register ends a chain, so
``scan_out`` is driven by none of them. The reset is synchronous, so this
only keeps the reset registers free of test loads.

The first clock-tree run left ``scan_en`` free so that hold repair would
see the shift paths into SI. It also timed the enable at speed::

   [INFO RSZ-0094] Found 12533 endpoints with setup violations.
        0* | ... | -1932.052 | ... | port_bv.spare_data\[73\]$_DFF_P_/SE

The enable reaches 12,782 pins through the 1,003 buffers that
``repair_design`` builds once the case analysis is lifted. The
specification times it only in shift mode. The flow now lifts the case
analysis and puts a false path from ``scan_en``, which is for the flow
only. Both mux inputs are then timed and the enable is not. The next run
found 188 setup endpoints, the worst in the vector cost unit, and repaired
them.

The tree builder stopped on its dummy loads with two corners loaded::

   [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx2_ASAP7_75t_L.

The tree is now built with ``-dont_use_dummy_load``.

Clock tree
----------

The SRAM clock pins were taken off the net before
``clock_tree_synthesis`` and each was hung on the leaf net of the nearest
register of its own clock (the bank registers in its channel, and the cost
unit registers for the tables). Latency at the registers, with placement
parasitics:

.. list-table::
   :header-rows: 1

   * - corner
     - registers
     - count
     - min (ps)
     - mean (ps)
     - max (ps)
     - skew (ps)
     - worst from mean (ps)
   * - SS
     - all
     - 12,778
     - 343.0
     - 360.8
     - 417.2
     - 74.2
     - 56.5
   * - SS
     - port
     - 1,629
     - 350.3
     - 359.9
     - 387.9
     - 37.7
     - 27.2
   * - FF
     - all
     - 12,778
     - 197.0
     - 209.6
     - 252.4
     - 55.3
     - 42.8
   * - FF
     - port
     - 1,629
     - 200.9
     - 211.1
     - 235.7
     - 34.8
     - 26.2

Every port register lies within 28 ps of the mean at both corners, inside
the 44 ps window. Five registers that sit on no port path are further
out at SS.

Repair after the tree inserted 17 buffers, resized 65 cells (49 to SLVT)
and added 2,874 hold buffers (+1.6% area). The worst hold path before
repair was an SRAM address input (-123.7 ps), since the macros need 50 ps
of hold. The database holds 35 SLVT cells.

Global route
------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - runtime
   * - clock tree, placement parasitics
     - +7.6
     - 0
     - +3.0
     - n/a
     - 4 min
   * - global route, before repair
     - -15.8
     - -301
     - -17.4
     - 0
     - 19 s
   * - global route, after repair
     - +7.8
     - 0
     - +3.3
     - 0
     - 3 min

Global route used 18.8% of the M2 to M7 capacity (M3 the fullest at
39.8%) with the platform's adjustment of 0.25. Repair there added 41
buffers and 140 hold buffers and moved 166 cells to SLVT.

The first route run stopped at ``detailed_route``, which no longer takes
layer options (DRT-0509), and the layers now come from
``set_routing_layers`` alone. The ASAP7 technology LEF has no antenna
rules, and ``check_antennas`` found 0 nets.

Detailed route and sign-off
---------------------------

Detailed route took 32 minutes and stopped with two M4 spacing markers,
both on the lowest read-data pin (``rdata[0]``) of a cost table, against
the obstruction of the table stacked directly below it::

   violation type: Metal Spacing
	srcs: inst:u_cost.g_table\[2\].u_table.u_macro net:u_cost.g_table\[1\].u_table.rdata\[0\]
	bbox = (132.3000, 101.2800) - (132.3240, 101.3280) on Layer M4

The cost tables abut in their stack, so a gap between them is needed in
the floorplan. The first fill stopped on the SLVT cells (DPL-0050, no
fillers for SLVTN), and the SLVT fillers are now placed with the LVT
ones.

Extracted timing in the flow gave +17.5 ps setup and -12.2 ps hold (one
endpoint, ``scan_in[2]`` into its chain's first SI). Sign-off ran on
these files with the RTL of commit 502f13d, one vector stage newer than
the layout. The results that depend only on the layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lvs, equiv, structure, crossings, placement, grid, macros, parasitics
     - pass
   * - slack, hold in func
     - -16.4 ps at SS (``scan_in[2]`` to SI), -6.6 ps at FF (``rst_n`` to the reset entry register, 5 endpoints)
   * - slack, hold in shift
     - -57.4 ps at SS, 28 to 52 endpoints, ``scan_en`` to SE near the north pins
   * - electrical, slew
     - 50 pins over 320 ps at SS, worst 369 ps in the vector cost unit
   * - electrical, port buffers
     - 6 inputs drive logic directly (``bv_valid``, ``reg_req``, ``res_bv_ready``, ``res_map_ready``, ``scan_en`` and one more)

The shift-mode misses follow from the flow's false path on ``scan_en``,
which hid its hold check from repair. The flow now keeps that check and
sets only a setup false path, and ``repair_design`` keeps a 20% slew and
capacitance margin. The port-path hold misses and the unbuffered inputs
are still open.

The scan shift simulation passed on the final netlist (4,096 bits over the
8 chains), and the floorplan check traced all 8 chains there. Gate
simulation and the workload for power and IR drop failed because the
bench expects the newer vector stage, so they say nothing about this
layout.
