09 Routed run of the current flow, ECO stage stopped
===================================================

Commit ba21977 (RTL of 0c6bfc2), ``CANDIDATES`` = 3, ``make final`` at
``NUM_THREADS`` = 8. The run reached the ECO stage, which stopped; no GDS
and no sign-off run come from it. Figures are read from the logs and reports
in the build folder; the excerpts below are copied from them.

What changed against run 07
---------------------------

- Synthesis maps unpacked arrays to one register per element before the
  generic passes, and the walker keeps only the variable bits of its width,
  height, row offset and final diagonal. 74,621 logic cells (74,731 before).
- A buffer at every data input (placement) and at each ``scan_in`` (stitching).
- Each SRAM is clocked by its own copy of the leaf buffer of its bank
  registers, on the same parent net, in place of hanging on their leaf.
- The routed database is kept as 6_route.odb; an ECO stage repairs it on
  extracted parasitics and routes again only the touched nets.

Outline and RTL comparison
--------------------------

Floorplan: ``outline: cells 10470.5 um2, macros 6701.4 um2, core 148.014 x
223.020 um, die 150.174 x 225.261 um, utilization 52.0%``.

The sign-off ``rtl`` check alone, on the floorplan database of this RTL and
synthesis (a scratch configuration that names 2_floorplan.odb in place of
6_final.odb): ``PASS rtl 6 of 6 items passed, 187 s``. The same check on the
routed run 07 had failed with 3,700 registers unmatched or different. A first
run with only the synthesis change left four walker registers different
(``diagonal_final``, ``next_segment_first[2:0]``), whose inputs included
register bits that synthesis had removed as constants; the walker change
settled them.

Floorplan check of the frozen outline, run on the placed database of run 07
(die 150.336 um), to see it fail::

    FAIL: die 150.336 x 225.504 um (frozen 150.174 x 225.261)
    FAIL: core 1.080 1.080 to 149.256 224.370 um (frozen 1.080 1.080 to 149.094 224.100)
    floorplan check: 2 failed

Placement, clock tree, route
----------------------------

- Placement: ``RSZ-0027 Inserted 701 BUFx2_ASAP7_75t_L input buffers``.
- Scan: 8 chains of 1,622 or 1,623 flops.
- Clock tree (5_cts_clock.rpt, placement parasitics)::

    corner registers   count      min     mean      max     skew  from mean  outside
    fast   all         12979    198.4    210.9    237.6     39.3       26.7        0
    fast   port         1626    205.0    212.4    233.1     28.1       22.2        0
    slow   all         12979    344.8    363.8    391.2     46.4       27.4        0

- Hold repair after the tree: 2,522 hold buffers for 3,304 endpoints.
- Global route: no overflow; before repair WNS -7.56 ps, hold -7.16 ps; after
  repair 0 and 0 (global-route parasitics).
- Detailed route: 1,676 s, 0 violations at the end.
- Extracted by the flow after route (6_route.rpt): setup +9.7 ps, hold -0.8 ps,
  hold TNS -2.07 ps. Cell area 19,007 um2, 58% of the core.

ECO stage
---------

``before the ECO: setup 9.7 ps, hold -0.8 ps``; repair took 98 s and gave
``ECO: 105 cells added or resized, 210 nets to route again``. Detailed route
then stopped with a segmentation fault after ``Error: checkConnectivity
break, net bv_mask[3]``, an input port net. The suspected cause, not
confirmed, is that the stage destroyed the wire of a net that ends on a port
pin (its port buffer was among the changed cells). Not yet mended, and the
stage has not been run again.
