=================================
Donousa-RateEst integration notes
=================================

Design
======

Donousa-RateEst (``rate_est``) is delivered to the chip as a hard block,
one for each encode pipe. It is flat in ASAP7 with ``CANDIDATES`` = 3, has
one clock (``clk``, 889 ps), one synchronous reset, 19 SRAM macros inside
and the supplies VDD and VSS only. Mode decision abuts the west edge,
which carries every data port. The register port, the reset, scan and the
clock enter on the north edge, and the supplies are M9 straps over the
block.

Release 1.3 is release 1.2's block with functional change 1 made on its
routed database (section Release 1.3 below, and the specification's
section Unused candidate slots). On main the change is part of the RTL
and the block is built again from it, with spare cells and the reset
repair at the ports, in which ``rst_n`` also loads the ready register of
each port (the interface specification, section Reset). These notes have
not yet been restated from a build of main. The figures below were measured
on the changed block of run 25 (commit bdb20b0), whose database, netlist
and layout the release 1.3 run (run 26, commit 38cf2a5) built again from
a clean clone, and each table names its run in its title. They were read
from the routed database, final parasitics, views and sign-off report
with the project's report scripts (flow/report_integration.tcl, one mode
and corner a session; flow/report_edges.py;
flow/report_view_differences.py), and from the sign-off report itself.
Releases 1.2 (run 23, commit 81bd9c0) and 1.1 (run 17, commit cca15c9)
are described by these notes as they stood at those commits. Figures that
rest on the SRAM views are estimates, because those views are typical
only (see Hand-off views).

Release 1.3
===========

Release 1.3 changes one rule of the result streams. A candidate slot
with palette size code 7 is an unused slot, and its cost is the largest
result, 2^24 - 1: field k of ``res_map_cost`` for a map whose size code
is 7, and ``res_color_cost`` for a transfer whose ``pal_size`` is 7.
Legal costs stay below 2^21 (the specification's Index cost section), so
mode decision's comparison never picks such a slot. Such a map is still
written and walked, so a block's timing through the block is as before.
Nothing else changes at the boundary: ports, handshakes, result order,
latency and the 568-cycle block rate are those of release 1.2.

The change was made on release 1.2's routed database. The outline, the
pins, the pin order, the placement of every cell of release 1.2, the
clock tree and the M8 and M9 supply layers are kept, as the sign-off's
[frozen] check confirms. The abstract's 983 pins equal release 1.2's pin
by pin. 126 cells were added on filler sites and 270 nets were routed
again. For the chip, what changes is the following:

- the timing views, written again from the changed block. The port
  budgets count from the register nearest the mean clock arrival, and
  with the six new registers that is another register, whose early
  arrival at FF is 1.3 ps earlier. That takes 1.3 ps of hold from every
  input at FF and adds it to the outputs (Port timing);
- the scan chains 1, 2 and 3, which grew by six flip-flops in all, so
  chain 2 no longer inverts and chain 3 now does (Scan);
- power, 0.01 mW more at TT on the workload (Power).

Placement
=========

.. list-table:: Outline, run 25 (commit bdb20b0)
   :header-rows: 1
   :widths: 30 70

   * - item
     - figure
   * - die
     - 150.174 x 225.261 um, origin at the south-west corner
   * - core
     - 1.080, 1.080 to 149.094, 224.100 um
   * - orientation
     - R0 only
   * - origin on the chip's track grid
     - x a multiple of 0.048 um, y a multiple of 0.192 um

The block is placed without rotation or mirroring. The west edge, the
long one, faces mode decision. A mirror about the vertical axis would move
the data pins to the east edge, and a mirror about the horizontal axis
would reverse the south-to-north order that mode decision has frozen. The
pins sit on the platform's routing tracks counted from the block's origin
(M4 at y = 0.012 + 0.048k um, M6 at y = 0.016 + 0.064k um, M5 at
x = 0.012 + 0.048k um). The origin must therefore fall on the grid above
to keep them on the chip's tracks.

Pins
----

.. list-table:: Signal pins, run 25 (commit bdb20b0)
   :header-rows: 1
   :widths: 10 8 22 24 18 18

   * - edge
     - pins
     - layers
     - pin shape (um)
     - pitch (um)
     - centres (um)
   * - west
     - 883
     - M4 and M6 in turn, M4 at the south end
     - 0.4 x 0.024 on M4, 0.4 x 0.032 on M6, from x = 0
     - 0.204 to 0.308, and 0.448 to 0.528 on one layer
     - y = 1.212 to 223.980
   * - north
     - 98
     - M5
     - 0.024 x 0.4, from the top edge
     - 0.432 (nine M5 tracks)
     - x = 75.084 (``clk``) to 116.988 (``scan_out[7]``)

The west pins are spread evenly over the core height and snapped to their
tracks. They follow the order frozen with mode decision, given in the
interface specification, section Pin order, with every bus's bit 0 at its
south end. The map pins lie between y = 101.7 and 128.3 um. The north pins
start with ``clk`` at the middle of the edge and run east in the order of
the same section. The exact place of every pin is in the abstract view,
and the floorplan check holds the placed pins to the pin order in CI and
in every sign-off run.

Mode decision abuts the west edge with no gap, and each of its pins must
meet the block's pin of the same net at the same y on the same layer. The
block's signal wires beside the pins come within 0.025 to 0.048 um of
that edge on M2 to M6. The neighbour's own metal at the shared edge must
keep the kit's spacing from them, end-of-line rules included.

Keep-outs
---------

The abstract view blocks M1 to M9 over the whole outline, from x = 0 to
150.174 um and y = 0 to 225.261 um. The M9 obstruction also covers the
block's own supply pins. The chip's router keeps the kit's spacing to the
obstruction by itself. The table gives the block's nearest shapes to each
edge and what the chip must leave there.

.. list-table:: Edges of the block, run 25 (commit bdb20b0)
   :header-rows: 1
   :widths: 10 50 40

   * - edge
     - nearest shapes of the block, from the edge
     - the chip leaves
   * - west
     - Pins on M4 and M6 at 0. Signal wires on M2 to M6 at 0.025 to
       0.048 um. Tap cells at 1.080 um, other cells at 1.188 um.
     - Mode decision abuts. Only the matched pins meet at the edge.
   * - north
     - Pins on M5 at 0. Signal wires on M3, M4 and M5 at 0.154 to
       0.165 um, on M6 at 0.269 um and on M2 at 0.297 um. Cells at
       1.161 um.
     - M5 open north of the 98 pins (x = 75.07 to 117.00 um) for their
       wires, and the kit's spacing elsewhere.
   * - east
     - Tap cells at 1.080 um, the cost-table macros at 1.100 um, signal
       wires on M4 and M5 at 1.948 to 1.956 um and on M2 and M3 at 2.752
       to 2.757 um.
     - The kit's spacing to the abstract.
   * - south
     - Signal wires on M2 and M3 at 0.301 to 0.306 um, on M4 and M5 at
       0.949 um. Cells at 1.080 um.
     - The kit's spacing to the abstract.
   * - above
     - M1 to M9 over the whole outline.
     - No chip wire on M1 to M9 except the supply connection to the M9
       straps. The Pad layer is free.

Clock and reset
===============

``clk`` is on M5 at x = 75.084 um, the middle of the north edge. Inside,
the tree root sits at the band centre and the tree is balanced on the
registers with no useful skew. Six clock gates (four coarse gates for the
walk, cost, color and vector units and one for each holding set of the
cost unit) and sixteen gates in front of the index SRAM halves are cells of
the block; every gate is open while ``scan_en`` is high (the
specification, section Clocking). Each SRAM clock pin has a buffer of its
own, and the SRAMs of one clock tap share a buffer fed from the level above
the tap, so that their wires load no register's clock. The index SRAMs are
clocked 20.8 to 39.5 ps after the register mean at FF, and the three
cost-table SRAMs 35.5 to 40.6 ps before it.

.. list-table:: Clock arrival from the ``clk`` pin (ps), run 25 (commit bdb20b0)
   :header-rows: 1
   :widths: 7 9 9 9 9 8 9 9 9 11 11

   * - corner
     - driver at ``clk``
     - registers, min
     - mean
     - max
     - skew
     - port registers, min
     - mean
     - max
     - index SRAM clock pins
     - cost-table SRAM clock pins
   * - SS
     - ideal
     - 255.0
     - 277.1
     - 300.7
     - 45.8
     - 256.5
     - 279.7
     - 291.5
     - 283.8 to 305.6
     - 208.9 to 214.7
   * - SS
     - BUFx2
     - 301.9
     - 324.5
     - 349.7
     - 47.8
     - 305.5
     - 328.7
     - 340.5
     - 332.7 to 354.5
     - 255.8 to 261.7
   * - FF
     - ideal
     - 157.3
     - 174.9
     - 199.1
     - 41.9
     - 165.9
     - 180.1
     - 189.0
     - 195.7 to 214.4
     - 134.3 to 139.5
   * - FF
     - BUFx2
     - 174.5
     - 192.2
     - 216.4
     - 41.9
     - 183.1
     - 197.4
     - 206.3
     - 213.0 to 231.7
     - 151.6 to 156.7

Each arrival is the mean of the early and the late arrival with 5% OCV, on
the final parasitics, with one corner loaded in each session. The BUFx2
rows are the conditions of sign-off, whose constraints drive every input
with ``BUFx2_ASAP7_75t_L``. The ideal rows take that driver away and are
what a strong chip driver sees. The 1,627 port registers (those within one
stage of a port) lie within 19.0 ps (SS) and 14.1 ps (FF) of the mean of
all registers as signed off, inside the sign-off window of 44.4 ps. At TT
the mean is 212.4 ps with an ideal driver and 240.0 ps as signed off.

Every port budget counts from the mean clock arrival at the block's
registers, not from the ``clk`` pin. The chip's clock tree must therefore
take the ``clk`` pin as a sink 277.1 ps (SS) and 174.9 ps (FF) deep, plus
the delay of its own driver into the pin (14.6 fF at SS), and balance it
against the registers of mode decision and of the control hub that
exchange data with the block. Skew between the two sides is not in the
slack figures below and comes off them. A late block clock takes hold
slack from the inputs and setup slack from the outputs, and an early one
the reverse. The Liberty views are written without the constraints'
driver, so their clock-tree arcs belong with the ideal rows
(``rate_est_slow.lib`` gives 203.4 ps to the earliest and 314.6 ps to the
latest clock pin, rising and without derates; the earliest are the
cost-table SRAMs).

``rst_n`` is on the north edge beside ``clk``. It is synchronous to
``clk``, active low and registered on entry. It is timed as a data input
with the 490 ps budget of the north pins. A single low sample at a
rising edge is a complete reset, and no minimum length is needed. The
window in which every ready, valid and ``reg_ack`` output is held low, and
the edge at which each port first accepts again, are given edge by edge in
the interface specification, section Reset. The cost tables and the vector
cost registers are not reset and must be written through the register
port before the first block.

Port timing
===========

The block meets the port budgets of the specification (section Budgets)
in both modes. The constraints drive every input with
``BUFx2_ASAP7_75t_L`` and load the west outputs with 3 fF and the north
outputs with 5 fF. Each budget is the share of the cycle taken outside the
block, counted from the mean register clock arrival, with 0 ps on the hold
side. The chip's own paths must fit the same shares: at most 350 ps from
a mode-decision register to a west input pin, at most 400 ps from a west
output pin into a mode-decision register, and at most 490 ps each way on
the north pins, in ``func``. The slack is what is left inside the block
beyond its budget.

.. list-table:: Port slack in ``func`` (ps), run 25 (commit bdb20b0)
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - interface
     - budget outside
     - setup, SS
     - hold, SS
     - hold, FF
   * - ``map_valid``, ``map_tag``, ``map_index``
     - 350 in
     - 245.5
     - 36.5
     - 7.9
   * - ``pal_*`` inputs
     - 350 in
     - 211.4
     - 36.0
     - 8.5
   * - ``bv_*`` inputs
     - 350 in
     - 240.1
     - 35.6
     - 7.4
   * - ``res_map_ready``, ``res_color_ready``, ``res_bv_ready``
     - 350 in
     - 159.9
     - 52.4
     - 19.7
   * - ``map_ready``, ``pal_ready``, ``bv_ready``
     - 400 out
     - 337.0
     - 82.5
     - 41.4
   * - ``res_map_*`` outputs
     - 400 out
     - 344.3
     - 66.5
     - 32.9
   * - ``res_color_*`` outputs
     - 400 out
     - 312.5
     - 85.7
     - 46.0
   * - ``res_bv_*`` outputs
     - 400 out
     - 331.4
     - 67.0
     - 32.2
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - 490 in
     - 73.7
     - 36.2
     - 8.4
   * - ``reg_ack``, ``reg_rdata``
     - 490 out
     - 97.8
     - 86.4
     - 47.8
   * - ``rst_n``
     - 490 in
     - 107.0
     - 84.7
     - 36.1
   * - ``scan_in``
     - 490 in
     - 100.1
     - 14.9
     - 15.1
   * - ``scan_out``
     - 490 out
     - 151.6
     - 105.9
     - 53.0
   * - ``scan_en``
     - held at 0
     - not timed
     - not timed
     - not timed

.. list-table:: Port slack in ``shift`` (ps), run 25 (commit bdb20b0)
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - interface
     - budget outside
     - setup, SS
     - hold, SS
     - hold, FF
   * - ``map_valid``, ``map_tag``, ``map_index``
     - 3,000 in
     - 6,706.5
     - 36.5
     - 7.9
   * - ``pal_*`` inputs
     - 3,000 in
     - 6,672.4
     - 36.0
     - 8.5
   * - ``bv_*`` inputs
     - 3,000 in
     - 6,701.1
     - 35.6
     - 7.4
   * - ``res_map_ready``, ``res_color_ready``, ``res_bv_ready``
     - 3,000 in
     - 6,620.9
     - 52.4
     - 19.7
   * - ``map_ready``, ``pal_ready``, ``bv_ready``
     - 3,000 out
     - 6,836.9
     - 90.4
     - 45.7
   * - ``res_map_*`` outputs
     - 3,000 out
     - 6,843.1
     - 74.1
     - 37.1
   * - ``res_color_*`` outputs
     - 3,000 out
     - 6,810.9
     - 93.3
     - 50.1
   * - ``res_bv_*`` outputs
     - 3,000 out
     - 6,829.9
     - 74.6
     - 36.4
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - 3,000 in
     - 6,674.7
     - 36.2
     - 8.4
   * - ``reg_ack``, ``reg_rdata``
     - 3,000 out
     - 6,698.8
     - 86.4
     - 47.8
   * - ``rst_n``
     - 3,000 in
     - 6,708.0
     - 84.7
     - 36.1
   * - ``scan_en``
     - 3,000 in
     - 4,485.3
     - 86.5
     - 36.8
   * - ``scan_in``
     - 3,000 in
     - 6,701.1
     - 14.9
     - 15.1
   * - ``scan_out``
     - 3,000 out
     - 6,752.6
     - 105.9
     - 53.0

The slacks were read with OpenSTA from the routed database of run 25, its
final parasitics and the committed constraints of each mode, one corner a
session (flow/report_integration.tcl). The same sessions give the worst
slacks of the whole block (setup +10.5 ps at SS, on the register port's
read data; hold +14.9 ps at SS and +5.5 ps at FF, on an index SRAM's write
data), as does the sign-off report of run 25. The thinnest hold margins at
the ports are at FF: 7.4 ps on ``bv_vector[23]``, 7.9 ps on the map inputs,
8.4 ps on the register port's inputs and 8.5 ps on the palette inputs,
and the west inputs keep 7.4 to 19.7 ps. Change 1 took 1.3 ps from each
of them, because the register that the budgets count from, the one
nearest the mean clock arrival, is now another one, clocked that much
earlier on early paths at FF. A chip register that drives the
block must not be clocked earlier than the block's register mean by more
than these.

Every west output leaves a register in the port strip, and every west
input enters one. The handshake, the register port
and the outcome of requests that meet on one resource are specified in
the interface specification, sections Handshakes, Register port protocol
and Ordering and collisions, and the chip must follow them as written
there.

Power
=====

.. list-table:: Supply pins, run 25 (commit bdb20b0)
   :header-rows: 1
   :widths: 10 10 12 10 34 24

   * - net
     - layer
     - width
     - straps
     - west edge of strap k (k = 0 to 6)
     - extent
   * - VSS
     - M9
     - 1.6 um
     - 7
     - x = 4.28 + 21.6k um
     - y = 1.071 to 224.109 um
   * - VDD
     - M9
     - 1.6 um
     - 7
     - x = 7.48 + 21.6k um
     - y = 1.071 to 224.109 um

The straps run north to south over the full core height at a pitch of
21.6 um for each net, with VDD 1.6 um east of VSS. Below them the block
has its own grid: M8 straps at the same pitch, M7 at 10.8 um, M5 and M6
at 5.4 um, the M1 and M2 rails, and a grid over each SRAM down to its M4
supply pins. The chip connects to the M9 straps along their length, from
the Pad layer or with its own M9 straps laid over them at the same x. It
runs no M8 and no other M9 over the block.

.. list-table:: Power at TT (0.7 V) on the workload, run 25 (commit bdb20b0)
   :header-rows: 1
   :widths: 60 40

   * - part
     - mW
   * - SRAM macros, from their views
     - 28.6
   * - SRAM macros, full-rate allowance (2.5 mW an index macro, 1.5 mW a
       cost macro)
     - 44.5
   * - registers
     - 13.6
   * - clock tree and clock gates
     - 9.5
   * - combinational cells
     - 8.5
   * - total
     - 104.8
   * - of the total, leakage
     - 2.6

The activity is that of the testbench's workload run (7.8 us of the
sustained workload at 889 ps), simulated without cell delays, which
leaves glitch power out. The power is an estimate, because the SRAM views
are typical only and the SRAMs carry the specification's full-rate allowance
(section Power grid) on top of the power of their views.

.. list-table:: Static IR drop with ideal supplies at the M9 straps, run 25 (commit bdb20b0)
   :header-rows: 1
   :widths: 10 22 38 30

   * - rail
     - drop in the block
     - worst place
     - left to the chip of the 3%
   * - VDD
     - 1.90% (13.3 mV)
     - ``clkbuf_sram_2`` at (47.6, 223.3) um
     - 1.10% (7.7 mV)
   * - VSS
     - 1.21% (8.5 mV)
     - clock buffer ``clkbuf_5_11__f_clk_regs`` at (69.1, 34.6) um
     - 1.79% (12.5 mV)

The drop was solved at 0.7 V with the power above, each rail fed evenly
over its seven straps. The chip's drop up to the straps adds to the
block's, and the specification's limit of 3% holds for each rail as a
whole. The chip's grid may therefore drop at most 7.7 mV on VDD and
12.5 mV on VSS at the block's straps. These figures are estimates for
the same reason as the power.

Scan
====

The block has full scan in 8 chains. Shift runs in mode ``shift`` at
100 MHz with ``scan_en`` high, which also opens every clock gate through
its test enable. In ``func`` ``scan_en`` must be held low, and the
constraints hold it at 0 there and never time it at speed. Because
``scan_en`` is timed only against the 10 ns shift clock, a capture
launched from the last shift edge at speed is not supported.

.. list-table:: Scan chains, run 25 (commit bdb20b0)
   :header-rows: 1
   :widths: 15 20 20 20 25

   * - chain
     - input
     - output
     - flip-flops
     - output inverted
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 1,622
     - no
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 1,624
     - no
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 1,624
     - no
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 1,625
     - yes
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 1,622
     - no
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 1,623
     - yes
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 1,622
     - no
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 1,623
     - yes

The kit's scan flip-flop has only an inverting output, so a chain of odd
length returns its data inverted. The 12,979 flip-flops of release 1.2 are stitched
after the clock tree is built, in eight bands from west to east, each
taken as a walk of the clock tree so that consecutive flip-flops share a
clock leaf wherever they can. Change 1 added six flip-flops, each after a
chain flip-flop on its own clock leaf, so chains 1, 2 and 3 grew by two,
one and three, and chain 2 no longer inverts while chain 3 now does. The scan shift simulation of the final
netlist of run 25 flushed a random pattern of 4,096 bits through all
chains and passed.

The functional Liberty views hold ``scan_en`` at 0 and do not time the
shift. Shift is timed by the shift-mode views, ``rate_est_shift_slow.lib``
and ``rate_est_shift_fast.lib`` with their early views
(``rate_est_shift_slow_early.lib``, ``rate_est_shift_fast_early.lib``),
written with the constraints of mode ``shift``. In that mode every port has a budget of 3 ns each way, and the
slack of each is in the tables of Port timing.

Hand-off views
==============

``make views`` writes the views to build/rate_est/views from the
database that sign-off judged and its final parasitics, after which the
view check reads them back. At commit 38cf2a5, ``make signoff`` writes
release 1.3's views by the same recipes to
build/change1/rate_est/views. Each mode and corner has a pair of Liberty views: the late view
for setup and late paths, and the early view for hold and early paths.
A timer reads the pair together, the late view for max and the early view
for min (in OpenSTA, ``read_liberty -max rate_est_slow.lib`` and
``read_liberty -min rate_est_slow_early.lib``).

.. list-table:: Hand-off views, run 25 (commit bdb20b0)
   :header-rows: 1
   :widths: 24 18 38 20

   * - view
     - content
     - written by
     - corner and mode
   * - ``rate_est_slow.lib``
     - late timing model
     - ``write_timing_model`` with the final SPEF and the ``func``
       constraints, in a session that loads only the SS libraries, with the
       constraints' ``set_driving_cell`` and ``set_load`` skipped
     - SS (0.63 V, 100 C), ``func``
   * - ``rate_est_slow_early.lib``
     - early timing model
     - ``write_timing_model`` as above, in a session that reads run-time
       copies of the SS libraries with every pin capacitance at the low end
       of its range; its output pins and input capacitances merged into a
       copy of the late view
     - SS, ``func``
   * - ``rate_est_fast.lib``, ``rate_est_fast_early.lib``
     - late and early timing models
     - as above, with only the FF libraries
     - FF (0.77 V, 0 C), ``func``
   * - ``rate_est_shift_slow.lib``, ``rate_est_shift_slow_early.lib``,
       ``rate_est_shift_fast.lib``, ``rate_est_shift_fast_early.lib``
     - late and early timing models of scan shift
     - as the functional views, with the ``shift`` constraints
     - SS and FF, ``shift``
   * - ``rate_est.lef``
     - abstract
     - ``write_abstract_lef -bloat_occupied_layers`` after an M1
       obstruction is added over the die, with the signal pins, the M9
       supply pins and M1 to M9 blocked over the outline
     - every corner
   * - ``rate_est.v``
     - netlist
     - ``write_verilog`` without filler, tap and decap cells
     - every corner
   * - ``rate_est.spef``
     - parasitics
     - OpenROAD's extraction of the final wires with the platform's
       rules, one set for every corner
     - every corner
   * - ``rate_est_slow.sdc``, ``rate_est_fast.sdc``,
       ``rate_est_shift_slow.sdc``, ``rate_est_shift_fast.sdc``
     - constraints, one for each Liberty view of the same name
     - the block's constraints read in full in a session of the mode and
       corner, written again as plain SDC with each budget counted from
       the ``clk`` pin
     - SS and FF, ``func`` and ``shift``
   * - ``rate_est.gds``
     - layout
     - KLayout stream with the kit's cells as instances and the SRAMs as
       empty cells
     - every corner

The Liberty views have ideal input drivers and no output load of their
own, and VDD and VSS as supply pins with a voltage map. The chip's timer adds its own driver at each input and its own load
at each output. The early view differs from the late one only in its
output pins (clock-to-output and transition tables, pin capacitance) and
its input pin capacitances: the kit's cell libraries give every input pin
a range of capacitance, and a timer takes the low end on early paths. Its
setup and hold arcs and the clock tree paths of ``clk`` are the late
view's.

The SRAMs are the platform's ``fakeram7_256x32`` and ``fakeram7_128x64``.
The kit has no layout for them, and the GDS holds their outlines only.
Their timing views are typical only and carry a 10% derate in the constraints,
so every timing figure of a path through an SRAM is an estimate, as are
the power and the IR drop.

The constraint views are plain SDC and need no other file. The block's
budgets count from a register near the mean clock arrival, which sign-off
picks at each corner (section Clock and reset). In the views, that register's late
and early clock arrival under the constraints is folded into each delay,
so the budgets count from the ``clk`` pin: 348.396 ps late and 300.519 ps
early at SS, and 205.761 ps and 178.661 ps at FF, with the constraints'
driver on ``clk`` and their 5% derates. A ``-max`` input delay of 350 ps
thus reads 698.396 ps at SS, and a ``-max`` output delay of 400 ps reads
51.604 ps. The views set ``clk`` propagated, and their numbers hold only
with the block's own clock tree and the constraints' derates. Timed flat
with the netlist and SPEF, the block gives the same port slacks under a
view as under its constraints within 0.001 ps, against the check's bound
of 0.0205 ps (view check, SDC items).

View check
----------

The view check (specification, section View check) passes the abstract,
the netlist, the units, ports, clock pin and arcs of the eight Liberty
views, and the timing item of each pair. Each pair is timed as a one-cell
design and compared with the routed block under the same mode and corner,
both without the constraints' derates, because write_timing_model writes
nominal arcs. The figures are the block's slack less the model's, so a
negative figure means that the model is optimistic.

.. list-table:: Models against the block without derates (ps), run 25 (commit bdb20b0)
   :header-rows: 1
   :widths: 28 24 20 28

   * - views
     - inputs, setup and hold
     - output setup, late view
     - output hold, early view
   * - ``rate_est_slow``
     - within 0.32 (``res_bv_ready`` hold)
     - -0.15 to -2.70 (``scan_out[0]``)
     - +0.14 to +2.79 (``scan_out[0]``)
   * - ``rate_est_fast``
     - within 0.13 (``res_bv_ready`` hold)
     - -0.15 to -3.29 (``scan_out[0]``)
     - +0.14 to +3.29 (``scan_out[0]``)
   * - ``rate_est_shift_slow``
     - within 0.54 (``res_bv_ready`` hold)
     - -0.21 to -2.70 (``scan_out[0]``)
     - +0.17 to +2.79 (``scan_out[0]``)
   * - ``rate_est_shift_fast``
     - within 0.20 (``res_bv_ready`` hold)
     - -0.21 to -3.29 (``scan_out[0]``)
     - +0.18 to +3.29 (``scan_out[0]``)

Two effects remain, and the check's bounds allow for both:

- The views are written without output loads. A few inputs pass a net
  that also drives an output, so the block's own input paths differ under
  the constraints' loads from the view's arcs, by up to 0.54 ps
  (``res_bv_ready`` hold in ``shift`` at SS). A third session of the
  block, without the loads, agreed with the views within 0.01 ps on every
  input.
- The model lumps each output's port net at its driver, so it leaves out
  the wire delay from the driver to the port (up to 11.0 ps at
  ``scan_out[0]`` at SS, whose port net crosses the block from its last
  flip-flop to the north edge) and takes the driver slower than the
  block's effective capacitance does. The late view is therefore
  optimistic on output setup and the early view pessimistic on output
  hold. A chip that times through the views should add the output setup
  figures above as margin (3.3 ps at the most, at FF), or time the block
  flat.
- The constraints' 5 fF load on the north outputs lies below the first
  load of ``scan_out[0]``'s tables (5.76 fF), so a timer extrapolates
  there. The check bounds that extrapolation from the curvature of the
  table's first steps (0.4 ps at SS).

A chip that times the block through the models also loses the block's
on-chip variation, since the chip's derate reaches the clock-to-output
arcs but not the setup and hold arcs. The check's fourth session times
the block with the constraints' derates. The model's optimism against it,
on the model's nominal arcs, is the margin that the chip must add to each
check.

.. list-table:: Margin to add to the models, with the block's derates (ps), run 25 (commit bdb20b0)
   :header-rows: 1
   :widths: 28 24 24 24

   * - views
     - input setup
     - input hold
     - output hold
   * - ``rate_est_slow``
     - 26.7 (``res_color_ready``)
     - 24.7 (``reg_req``)
     - 25.9 (``reg_rdata[8]``)
   * - ``rate_est_fast``
     - 17.4 (``res_bv_ready``)
     - 14.8 (``reg_req``)
     - 14.6 (``reg_rdata[8]``)
   * - ``rate_est_shift_slow``
     - 128.4 (``scan_en``)
     - 24.7 (``reg_req``)
     - 25.9 (``reg_rdata[8]``)
   * - ``rate_est_shift_fast``
     - 75.7 (``scan_en``)
     - 14.8 (``reg_req``)
     - 14.6 (``reg_rdata[8]``)

The largest margin of each port group, over every check, is given below
with the port and check where it is reached. It was derived for release
1.2 and not again for release 1.3, whose largest margin of each view
moved by at most 0.06 ps. The output setup margins in
it are the 5% late derate of the constraints, which the chip's own derate
on the clock-to-output arcs also covers.

.. list-table:: Largest margin of each port group (ps), run 23 (commit 81bd9c0)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - ports
     - ``rate_est_slow``
     - ``rate_est_fast``
     - ``rate_est_shift_slow``
     - ``rate_est_shift_fast``
   * - ``map_*``
     - 23.1 (``map_tag[31]`` setup)
     - 13.7 (``map_tag[31]`` setup)
     - 23.1 (``map_tag[31]`` setup)
     - 13.7 (``map_tag[31]`` setup)
   * - ``pal_*``
     - 25.3 (``pal_cache_count[0]`` setup)
     - 15.0 (``pal_cache_count[0]`` setup)
     - 25.3 (``pal_cache_count[0]`` setup)
     - 15.0 (``pal_cache_count[0]`` setup)
   * - ``bv_*``
     - 23.4 (``bv_mask[0]`` setup)
     - 14.0 (``bv_mask[0]`` setup)
     - 23.4 (``bv_mask[0]`` setup)
     - 14.0 (``bv_mask[0]`` setup)
   * - ``res_*``
     - 26.7 (``res_color_ready`` setup)
     - 17.4 (``res_bv_ready`` setup)
     - 26.7 (``res_color_ready`` setup)
     - 17.4 (``res_bv_ready`` setup)
   * - ``reg_*``
     - 27.7 (``reg_rdata[8]`` setup)
     - 16.3 (``reg_rdata[8]`` setup)
     - 27.7 (``reg_rdata[8]`` setup)
     - 16.3 (``reg_rdata[8]`` setup)
   * - ``scan_*``
     - 24.9 (``scan_out[1]`` setup)
     - 16.6 (``scan_out[0]`` setup)
     - 128.4 (``scan_en`` setup)
     - 75.7 (``scan_en`` setup)

With the early views, output hold through the models is no longer
optimistic without derates. The block's own on-chip variation still has
to be added as above, or the chip times the block flat with
``rate_est.v`` and ``rate_est.spef``.

What was not checked
====================

- No DRC was run across the abutment with mode decision, and the west
  pins were checked against the block's own pin order only, not against
  mode decision's abstract.
- No chip grid has been connected to the M9 straps. The IR drop assumes
  ideal supplies along their whole length.
- The early views rest on run-time copies of the kit's cell libraries
  with the pin capacitances at the low end of their ranges. They hold the
  capacitance spread only; no statistical or per-arc variation model was
  written.
- The abstract blocks M8 and M9 over the whole outline, the block's own
  supply pins included. The view check does not judge it.
- Power was analysed at TT only. Power and leakage at SS and FF, and
  current density in the chip's grid, were not.
- Timing of the block flat inside the chip was not run.
- The sign-off DRC deck ran on 74 of the die's 368 windows, as it samples
  them, and its 41,777 markers in 16 rules that stock blocks break too
  were not judged (V4.M5.AUX.2, V7.M8.AUX.2 and V6.M7.AUX.2 hold 25,619 of
  them; M1.S.2 4,382; LIG.S.4-5 4,157). LVS traced the metal to the cells' pins without extracting
  devices, since the kit has no LVS deck, and the kit has no antenna
  rules.
- The view check's bounds are derived from how the models are made, but
  its two measured terms (the port wire delay and the input shift under
  the output loads) come from the block's own timing, which the check
  takes as the reference.
