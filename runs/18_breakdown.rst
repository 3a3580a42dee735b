18 Breakdown of release 1.1's cells, buffers and hold repair
============================================================

Release 1.1 (run 17, commit cca15c9) synthesized to 80,430 cells, of
which 74,621 are logic cells, and its hold repair inserted 4,742 delay
cells. This record takes both apart by cause, on run 17's own files, before
any change was made.

How it was run
--------------

Every figure comes from run 17's build folder, read in copies::

   python3 flow/report_netlist.py build/rate_est/1_synth.v
   TMPDIR=/tmp yosys -c flow/report_enables.tcl
   HOLD_SPEF=build/rate_est/6_final.spef openroad -exit -no_init -threads 2 flow/report_hold_buffers.tcl
   HOLD_DB=build/rate_est/5_cts.odb openroad -exit -no_init -threads 2 flow/report_hold_buffers.tcl

The netlist report took 12 s, the enable report 171 s, and the hold buffer
report 202 s on the final database and 103 s on the clock tree stage's.
The synthesis buffers were traced by four syntheses of the same RTL, each
with one step of flow/synth.tcl left out, of which the unchanged one
reproduced run 17's netlist byte for byte.

Cells of the synthesized netlist
--------------------------------

=====================  =======
class                  cells
=====================  =======
flip-flops (DFFHQNx1)  12,979
inverters (INVx1)      9,121
buffers                5,807
ties                   2
clock gates            4
other logic            52,517
=====================  =======

Of the 9,121 inverters, 4,636 follow a flip-flop's QN directly. dfflibmap
restores Q behind every QN-only flip-flop, and ABC mapped each unit apart,
so an inverter on a unit's output port could not be taken into the logic
of the unit it feeds. By load, 5,110 drive logic only, 1,637 a flip-flop's
D, 480 an SRAM input, 1,850 other inverters or buffers, and 7 an output
port.

Of the 5,771 BUFx2 (5,807 buffers of every size), 5,508 and the 36 larger
ones come from the ``buffer`` step of ABC's default script for a delay
target, which buffers fan-out module by module. 4,867 of them drive 9 to
16 loads. The other 263 come from ``insbuf``, at the top level, where 255
join an inverter to an output port and 8 join the tie cell to
``scan_out``.

Holding registers
-----------------

8,279 of the 12,983 registers before flip-flop mapping hold their value
under an enable, in 142 groups. 7,874 bits are in 78 groups of 16 bits or
more, each with a hold multiplexer that a clock gate could replace.

=====  ============================  =======================================
bits   registers                     enable
=====  ============================  =======================================
2,880  ``u_cost`` holding sets       set load or chunk read, one per set
600    ``u_color`` stages 1 and 2    ``u_color.in_ready``
496    ``u_vector`` stage 1, 4 lanes ``u_vector.advance[1]``
341    ``port_pal`` main register    ``port_pal.main_load``
320    ``u_cost`` result queue       queue write, one per entry
205    ``port_bv`` main register     ``port_bv.main_load``
135    ``u_cost`` accumulator        ``u_cost.dot_valid``
630    ``u_crossbar`` history pairs  one per pair, 10 of 63 bits
=====  ============================  =======================================

The holding sets are clocked in 11 of every costing's cycles and hold for
the rest. The pipeline stages of the color and vector units advance in
every cycle without back-pressure, so their enables are high nearly always
and a gate would save little power there. The port registers must stay on
the ungated tree, within the port skew window.

Hold buffers
------------

All 4,742 delay cells are HB4xp67 instances named ``hold<N>`` by the
repair. Each is counted with the endpoint of least hold slack that it
leads to. Clock arrivals are at FF, in ps (minimum, median and maximum).

===========  =======  =========  =================  =================
class        buffers  endpoints  capture - launch   after clock tree
===========  =======  =========  =================  =================
scan SI      3,193    3,174      7.8, 28.1, 55.1    1,302
port         659      659        18.5, 23.9, 45.9   649
SRAM wd      464      341        18.9, 37.0, 57.1   368
SRAM addr    239      129        28.0, 35.6, 39.5   151
SRAM we, ce  63       34         28.0, 34.7, 37.1   42
register D   122      104        23.6, 28.5, 47.9   8
scan enable  2        1          40.8               2
===========  =======  =========  =================  =================

The scan hops are the largest class. Of the 12,979 hops from a QN to the
next SI, the 6,847 within one clock leaf have no buffer at all. Of 4,418
hops between leaves of one gated tree, 1,598 were buffered, and of 1,703
hops between different gated trees (mostly walk and cost units), 1,636.
The skew of buffered hops is small (median 0.4 ps). What they miss is the
5% derate on the part of the two clock paths that they do not share,
about 200 ps at FF, with the 8 ps uncertainty and the margins, against a
clock-to-output of about 30 ps. The chains were stitched in a serpentine by
place before the tree existed, which took no account of leaves.

Each SRAM input has a 50 ps hold time, and each SRAM was clocked about
36 ps after the registers that launch into it. Its clock buffer was fed
from the parent net of a bank register's leaf and placed at the macro's
pin, and added 58 ps where a leaf buffer adds about 20. The input ports
have a minimum input delay of 0 against the mean register arrival, and
their registers capture a median 24 ps later with the late derate, with
no common clock path to recover.

Causes and fixes taken
----------------------

========================================  ===================================================
cause                                     fix
========================================  ===================================================
inverters at unit boundaries              the design is flattened before ABC
ABC fan-out buffering                     ABC's script without ``buffer``; placement repairs
hold multiplexers of the holding sets     a clock gate for each set
scan hops between clock leaves            chains stitched after the tree, leaf by leaf
SRAM clocked after its launch registers   SRAM clock buffer fed two tree levels higher
========================================  ===================================================

The remaining inverters between registers, SRAMs and ports were not given
register polarity of their own. The 250 to 560 that remain after flat
mapping (run 19) sit on exactly the short paths that need hold buffers, so
removing them trades inverters for delay cells. The port class was left as
it is, since an earlier clock at the port registers would move them
towards the edge of the port skew window.
