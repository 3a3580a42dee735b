=======================================
Run 27: spare cells in CI's placement
=======================================

The first placement of the RTL with change 1 and the spare groups, made
with ``make place CI_PLACEMENT=1`` at ``NUM_THREADS`` = 8 (global
placement without its timing-driven mode, as in CI). The clock tree,
routing and sign-off were not run on it.

Synthesis of the RTL with change 1 gave 55,058 flat logic cells and the
registers by unit in build/rate_est/1_synth.stat. The spare groups were
placed by the legalization stage after its first legalization:

::

   spares: 72199 logic cells in 5458 bins, port strip east edge 16.092 um
   spares: 6751 candidate sites clear of fixed cells
   spares: 54 groups at 24.6 um, 16.0 um in result units, 0 bins unreached
   spares: 67 groups at 24.6 um, 14.0 um in result units, 0 bins unreached
   spares: 67 groups, 804 cells

The cover reached every logic cell at 16 um in the result units with 54
groups, and needed a reach of 14 um there for the 64 groups that the
plan requires. The second legalization moved no cell more than 1.4 um.

The first try stopped in ``check_placement`` with ``DPL-0006 Site aligned
check failed (504)``, since the groups were put on the core's site grid
while the rows beside the macros start off it. The groups now take each
row's own origin. An earlier try on release 1.3's placement stopped with
``Unknown placement status``, because the database calls a fixed cell
FIRM.

The spare check on the placed database:

::

   groups 67, complete 67, spare cells 804
   tie fan-out max: high 8, low 14 (limit 16)
   tie nets not dont_touch 0, spare flops not dont_touch 67
   logic cells 72199, unplaced 0
   farthest logic cell _115947_ at 1.62 88.16 um, 24.53 um from spare_g27 (limit 25 um)
   SPARE CHECK PASS

The spare flops are left free until the clock tree is built, as the
specification says. The floorplan check passed on the same database
(``pass: 12985 scan flops``, ``floorplan check: all passed``), and
``signoff run --early`` passed its lock, placement and constraint items
on the placement made just before it with INVx2, XOR2x1 and BUFx4 in
the groups.

The spare check was seen to fail on a copy of this database with
``spare_g5_nor2_0`` removed and input B of ``spare_g7_nand2_1``
disconnected:

::

   FAIL group: spare_g5 lacks nor2_0
   FAIL tie: spare_g7_nand2_1/B on no net, not spare_g7_high
   FAIL dont_touch: spare_g7_nand2_1 is not dont_touch
   SPARE CHECK FAIL

Its other failing inputs (an output connected, a cell not fixed, a wrong
tie or master, a tie net beyond 16 inputs, a stray spare, a spare in the
port strip or a halo, a spare flop off ``clk``, on a gated leaf or on a
chain) were run on copies of release 1.3's databases with groups added
by a test script outside the repository, and each gave SPARE CHECK FAIL.

Not run: the timing-driven placement, the clock tree with spare flops,
routing, the ECO stage and sign-off of a block with spares.

Timing-driven placement and clock tree
--------------------------------------

The same commit's flow was then run with timing-driven global placement
and the clock tree stage (``make cts``, ``NUM_THREADS`` = 8). The cover
gave 64 groups (768 cells) at 15.0 um in the result units. Placement with
ideal clocks read a worst setup slack of -11.16 ps (u_vector.s0_ref[1] to
s1_coded[10]), against -5.04 ps in release 1.3. After the tree and its
repairs the placement estimate read +9.61 ps of setup and +1.41 ps of
hold. No SRAM clock was hung on a spare flop's leaf.

The spare check at stage ``routed`` on this clock tree database failed:

::

   tie nets not dont_touch 0, spare flops not dont_touch 0
   scan flops 12985, on chains by build/rate_est/5_scan_chains.rpt 12985, spare flops 64
   FAIL coverage: scan_in_buffer_1 at 111.05 223.16 um is 25.13 um from the nearest complete group
   farthest logic cell hold10920 at 112.02 223.97 um, 26.08 um from spare_g61 (limit 25 um)
   coverage: 8 violations
   SPARE CHECK FAIL

The four ``scan_in`` buffers and four hold buffers on them are placed by
the scan stitcher at the north-edge scan pins, after the spares, where the
placement had no logic for the cover to reach. Every spare flop was on an
ungated leaf (64 flops on leaves of ``clk_regs``), dont_touch and off the
chains. The cover must take the positions of the cells that come after
it, such as the scan pins' buffers, before the spare check can pass on a
routed database. That fix had not been made when this record was written.
