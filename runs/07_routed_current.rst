Routed design at commit 3f016b8
===============================

Run ``make final`` on a clean clone at commit 3f016b8 (the RTL with the
vector input register, the die at 1.5), six threads, continuing from the
placed database of run 04. Scan stitching, clock tree, global route with
repair, detailed route, fill, final netlist and GDS. Timing below is
OpenROAD's own extraction read at both corners, with the constraints of
mode ``func``.

=================================  ==========  ==========  ==========
stage                              setup WNS   setup TNS   hold WNS
=================================  ==========  ==========  ==========
placement (run 04, ideal clock)    +27.3       0           +16.2
global route, before repair        -38.1       -1,369      -5.0
global route, after repair         0 (met)     0           0 (met)
detailed route, extracted          +31.2       0           -4.2
=================================  ==========  ==========  ==========

Slack in ps. Global route used no more capacity than it had (no
overflow). Detailed route took 2,504 s and left two markers::

   violation type: Metal Spacing
       srcs: inst:u_cost.g_table\[1\].u_table.u_macro net:tbl_rdata\[0\]
   violation type: Metal Spacing
       srcs: inst:u_cost.g_table\[2\].u_table.u_macro net:u_cost.g_table\[1\].u_table.rdata\[0\]

Both lie where a table's lowest read-data pin faces the table abutted
below it. The floorplan now keeps four rows between the stacked tables
(commit after this run), which the next routed run must confirm.

Five hold endpoints miss at the fast corner, the worst by 4.2 ps::

   Startpoint: g_bank[0].u_bank.ce[1]$_SDFF_PP0_
   Endpoint: g_bank[0].u_bank.u_sram_half1.u_macro
   238.0  238.0   clock network delay (propagated)   (SRAM clock)
   186.6  186.6   clock network delay (propagated)   (bank register)
    50.0  282.6   library hold time
            -4.2   slack (VIOLATED)

The SRAM clock pin hangs on a leaf net about 51 ps after its bank
register, and the macro needs 50 ps of hold. The others are a port
register into the color unit (-2.2), a bank data register into the
crossbar history (-2.1), ``scan_in[2]`` into a color-unit flop (-2.0) and
a table write-data register into a table (-1.7). They are left for a
hold ECO on the routed database.

Clock tree, at the registers (ps)::

   window around the mean 44.4 ps, 1628 port registers
   corner registers   count      min     mean      max     skew  from mean  outside
   fast   all         12984    190.2    203.3    224.6     34.4       21.3        0
   fast   port         1628    190.6    197.8    224.3     33.8       21.0        0
   slow   all         12984    322.9    343.9    372.4     49.5       28.5        0
   slow   port         1628    322.9    333.4    372.2     49.3       28.3        0

Scan: 8 chains of exactly 1,623 flops, from ``scan_in[i]`` to
``scan_out[i]``. Cell area 19,002 um2 (57% of the core, fill aside):
12,984 flops, 6,522 repair buffers, 1,273 clock buffers, 4 clock gates.

Not checked in this record: sign-off (see the sign-off record), IR drop,
and the DRC deck on the GDS.
