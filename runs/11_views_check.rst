11 View check of the hand-off views
===================================

The hand-off views of run 10's routed database (commit be77ab9, 6_final.odb
and 6_final.spef) were written again with flow/views.tcl at commit 03b4e52
and read back with flow/check_views.tcl at commit a505234. Every session ran
with ``NUM_THREADS`` = 2. The scripts were run directly, not through make::

   VIEW_CORNER=slow NUM_THREADS=2 openroad -exit -no_init -threads 2 flow/views.tcl
   VIEW_CORNER=fast NUM_THREADS=2 openroad -exit -no_init -threads 2 flow/views.tcl
   VIEW_CORNER=slow VIEW_MODE=shift NUM_THREADS=2 openroad -exit -no_init -threads 2 flow/views.tcl
   VIEW_CORNER=fast VIEW_MODE=shift NUM_THREADS=2 openroad -exit -no_init -threads 2 flow/views.tcl
   NUM_THREADS=2 openroad -exit -no_init -threads 2 flow/check_views.tcl

Run 10's views
--------------

Read back, run 10's abstract failed on its obstructions. Every layer was
blocked over ``RECT 0 0.301 149.094 225.261``, the bounding box of the
block's shapes, which leaves the south 0.3 um and the east 1.08 um of the
outline open::

   FAIL: LEF obstructions cover the outline on M1 to M7, except on M1 M2 M3 M4 M5 M6 M7

Its Liberty views passed the port, unit and arc items, but two faults of the
writing session showed in the numbers. ``set_drive 0`` after the SDC's
``set_driving_cell`` leaves the driving cell in place. In a one-cell session
an input then read 2.17 ps of delay and 9.9 ps of slew, and 0 and 0 with no
driving cell. The clock port's buffer, which drives the 19.6 fF clock net,
was therefore counted into every arc. write_timing_model also added the
SDC's output load to every load index. With the derates unset, a view
written with only the driving cell skipped gave at load x the block's delay
at x + 3 fF. Both commands are now
skipped while the views are written, and an M1 obstruction over the die
widens the blockages to the outline. At SS:

.. list-table::
   :header-rows: 1

   * - arc (SS)
     - run 10
     - driving cell skipped
     - driving cell and load skipped
   * - ``min_clock_tree_path`` rise
     - 318.6 ps
     - 261.4 ps
     - 261.4 ps
   * - ``res_map_valid`` rise at 2.88 fF
     - 470.6 ps
     - 410.7 ps
     - 388.0 ps
   * - ``bv_id[7]`` setup, fall
     - -120.3 ps
     - -65.3 ps
     - -65.3 ps

Views written now
-----------------

The abstract, the netlist and the four Liberty views pass every item that
does not time them::

   pass: LEF macro BLOCK of 150.174 x 225.261 um (frozen die 150.174 x 225.261)
   pass: LEF pin shapes equal the routed database's (0 differ)
   pass: 883 west pins on M4 or M6 at the west edge and 98 north pins on M5 at the north edge, centres on the routed database's tracks of their layer (0 off)
   pass: LEF supply pins: VDD POWER M9, VSS GROUND M9 (VDD and VSS on M9)
   pass: LEF obstructions cover the outline on M1 to M7
   pass: rate_est_slow.lib: time_unit 1ps, capacitive_load_unit 1,fF, nom_voltage 0.63, nom_temperature 100.0 (the kit's SS library: 1ps, 1,ff, 0.63, 100)
   pass: rate_est_slow.lib: 45 netlist ports with their directions and bus widths (0 missing or different; other pins: VSS VDD, supplies without arcs)
   pass: rate_est_slow.lib: setup and hold arcs on 709 inputs and clock-to-output arcs on 270 outputs, all from clk, scan_en held by the mode's case analysis (0 missing)
   pass: rate_est_shift_slow.lib: setup and hold arcs on 710 inputs and clock-to-output arcs on 270 outputs, all from clk (0 missing)

The timing item fails on all four views. Every difference is negative, so
the model is optimistic against the block. The worst figures (block slack
less the model's, after the reference register's arrival) are:

.. list-table::
   :header-rows: 1

   * - view
     - input setup
     - input hold
     - output setup
     - output hold
   * - rate_est_slow.lib
     - -17.2 to -28.6 ps
     - -17.4 to -22.6 ps
     - -0.1 to -2.4 ps
     - -10.3 to -26.9 ps
   * - rate_est_fast.lib
     - -10.5 to -17.1 ps
     - -10.8 to -14.5 ps
     - -0.1 to -2.1 ps
     - -5.7 to -15.2 ps
   * - rate_est_shift_slow.lib
     - -17.2 to -135.9 ps
     - -17.4 to -22.8 ps
     - -0.2 to -3.6 ps
     - -10.3 to -26.9 ps
   * - rate_est_shift_fast.lib
     - -10.5 to -80.0 ps
     - -10.8 to -14.5 ps
     - -0.2 to -3.0 ps
     - -5.3 to -15.2 ps

::

   FAIL: rate_est_slow.lib against the routed block, func slow: worst setup difference -28.62 ps at res_color_ready (bound 0.01),
     worst hold difference -26.90 ps at scan_out[6] (bound 0.65); output bounds up to 2.38 ps; reference 305.9 and 263.5 ps late and early;
     timed in one session only: none; 1769 port checks beyond their bound, largest first: res_color_ready setup -28.62 scan_out[6] hold -26.90
     res_bv_ready setup -26.61 res_map_ready setup -26.58 pal_color_b[68] setup -26.11 ...; untimed in both: scan_en; sessions 107 and 1 s
   FAIL: rate_est_shift_slow.lib against the routed block, shift slow: worst setup difference -135.89 ps at scan_en (bound 0.01),
     worst hold difference -26.90 ps at scan_out[6] (bound 0.65); ...

The input differences are the 5% derate of the SDC. write_timing_model
leaves the derates out, and the top's derate reaches only the delay arcs,
not the setup and hold arcs. In a scratch session with the derates unset
in both, the 710 inputs agreed within 0.11 ps, which also confirms the
reference arithmetic. The largest miss is on ``scan_en`` in ``shift``, the
longest input path (its model setup arc is 2,211 ps), so its 5% is the
largest. The output hold differences
remain with the derates unset (-10.9 to -28.3 ps at SS), because the model
has one clock-to-output table per output, the late one. At ``scan_out[6]``
the block's early arrival is 458.2 ps and its late one 486.8 ps, with the
derates unset. The output setup differences are within 3.6 ps, and the
largest of them (``bv_ready``, whose Liberty pin capacitance is 4.67 fF)
lie outside the interpolation bound.

Bad inputs
----------

Each item was seen to fail on a scratch copy of the views (the LEF and
Liberty items, ``VIEW_CHECKS="lef liberty"``; the timing item once, on the
dropped arc)::

   VIEWS_DIR=build/scratch/bad_obs VIEW_CHECKS="lef liberty" NUM_THREADS=2 openroad -exit -no_init -threads 2 flow/check_views.tcl

.. list-table::
   :header-rows: 1

   * - scratch copy
     - change
     - line printed
   * - moved pin
     - ``map_index[10]`` 0.96 um north along the edge, still on an M4 track
     - ``FAIL: LEF pin shapes equal the routed database's (1 differ: map_index[10])``
   * - pin off track
     - ``map_index[10]`` 10 nm north
     - ``FAIL: 883 west pins ... (1 off: map_index[10] M4 0.200 112.870)``, and the shape line
   * - dropped arc
     - the setup group of ``pal_size[1]`` taken out of rate_est_slow.lib
     - ``FAIL: rate_est_slow.lib: setup and hold arcs ... (1 missing: pal_size[1] setup_rising)``
   * - missing port
     - ``reg_wdata[5]`` out of the LEF, ``res_bv_valid`` out of rate_est_slow.lib
     - ``FAIL: LEF signal pins: 980 of 981 netlist ports (1 missing: reg_wdata[5], ...)`` and ``FAIL: rate_est_slow.lib: 45 netlist ports ... (1 missing or different: res_bv_valid; ...)``
   * - obstruction missing on M3
     - the M3 rectangle taken out of the OBS
     - ``FAIL: LEF obstructions cover the outline on M1 to M7, except on M3``

The timing item on the dropped arc lists the port apart from the misses
that the good views have as well::

   FAIL: rate_est_slow.lib against the routed block, func slow: ... timed in one session only: pal_size[1] (model untimed); 1767 port checks beyond their bound, ...

Run times
---------

.. list-table::
   :header-rows: 1

   * - step, 2 threads
     - time
   * - views.tcl, ``func`` at SS (Liberty, LEF, netlist, copies)
     - 124 to 152 s
   * - views.tcl, ``func`` at FF, ``shift`` at SS, ``shift`` at FF
     - 111, 112 and 96 s
   * - check, LEF and Liberty items only
     - 6 to 8 s
   * - check, all items
     - 380 to 426 s

A timing session of the routed block takes 90 to 134 s (reading the SPEF and
the SDC's mean arrival are most of it), a session of a model under one
second. The sessions run one after another and take at most 1.7 GB.

Nominal comparison
------------------

write_timing_model writes nominal arcs, without the SDC's derates, so the
timing item now times the block and each model with the derates skipped
while the SDC is read, and a second block session with the derates gives the
model's optimism as ``info:`` lines. Setting or removing a derate after a
first timing update released the case analysis on ``scan_en`` in OpenSTA, so
the derated timing needs a session of its own. Each view takes 112 s and
116 s of block sessions and 1 s of model session at 2 threads. The first
view's lines::

   FAIL: rate_est_slow.lib against the routed block without derates, func slow:
     worst setup difference -2.25 ps at bv_ready (bound 0.84), worst hold
     difference -28.31 ps at scan_out[6] (bound 0.75); output bounds up to
     2.48 ps; reference 291.1 and 277.7 ps late and early ...
   info: ... func slow, worst optimism: input setup -28.6 ps at res_color_ready,
     input hold -22.6 ps at pal_color_b[68], output hold -51.2 ps at scan_out[6]
   info: ... worst port of each group: map_ -30.2 ps at map_ready hold, pal_
     -31.4 ps at pal_ready hold, bv_ -32.2 ps at bv_ready hold, res_ -36.2 ps at
     res_color_cost[3] hold, reg_ -38.0 ps at reg_rdata[8] hold, scan_ -51.2 ps
     at scan_out[6] hold

In this view every input agrees within 0.11 ps (-0.105 ps of setup at ``bv_valid``, hold
to 0.000 ps). Every output's hold misses, by up to 28.31 ps, and 61 outputs'
setup by up to 2.25 ps.

The output hold differences are real. The kit's Liberty gives every input
pin a rise and fall capacitance range (BUFx12 pin A from 0.869 to 1.162 fF),
and OpenSTA times early paths at the low end of the range and late paths at
the high end, so the block's nets are lighter for hold than for setup even
with no derate. The clk port net carries 19.03 fF early and 19.62 fF late,
and the 12,998 register clock pins arrive 6.7 to 14.9 ps later on the late
side, 13.4 ps at the reference register (277.7 and 291.1 ps). At
``scan_out[6]`` the launching register is clocked at 290.3 and 304.3 ps, its
QN net carries 11.43 and 13.97 fF, and the falling output arrives at 458.2 ps
early and 486.8 ps late. The model's one clock-to-output table gives
486.5 ps at the same load, from the late paths. With the capacitance ranges
removed from scratch copies of the kit's SS libraries, the clock spread is
0 at every register, ``scan_out[6]`` arrives at 486.78 ps on both sides, and
the worst output hold difference is +2.07 ps (``bv_ready``). The output
setup difference (-2.25 ps at ``bv_ready``, whose model table gives
399.09 ps at 7.67 fF against the block's 401.34 ps) did not change, so it has
another cause, not found.

The new rule was not rerun on the bad inputs above. It fails on the good
views, on the output items.

Not done
--------

``make views`` had not been run through make when this record was written.
The models were not corrected: the outputs would need an early
clock-to-output table or a second, early library, which write_timing_model
does not write, and the inputs the block's derated margins. The 0.11 ps
input bound is the largest measured difference, not a derived figure. The
Liberty views declare VDD and VSS as input pins rather than as supply pins,
and the abstract blocks M8 and M9 over the whole outline, its own supply
pins included. Neither is judged by the check.
