16 Early views and the view check's derived bounds
==================================================

Run 15's view check failed the timing item of every Liberty view (run
record 15). This run wrote the views again from run 15's routed database,
with an early view beside each late one and the view check's bounds
derived, and read them back.

How it was run
--------------

A clone at commit cca15c9 was given a copy of run 15's build folder (the
release clone's, commit 288f38c). The flow inputs of every stage up to the
GDS are the same at both commits, so make found each stage's inputs
unchanged and ran only the views::

   make NUM_THREADS=4 views

The stages 9_views_slow to 9_views_shift_fast_early wrote the eight Liberty
views and the rest in about 13 minutes, and 9_views_check took 19 minutes, with
other runs sharing the machine. The check ran 16 sessions of the block
(nominal, without output loads, and with the derates, at each mode and
corner; 76 to 118 s each) and four of the models (under 2 s each).

Result::

   views check: all 60 items passed

The eight Liberty views written by make were byte for byte the same as
those written by the scripts run by hand in a scratch folder on the same
database (SHA-256 compared), and the check's Liberty and timing lines
were the same apart from the session times.

Why the models missed
---------------------

Read on run 15's database at SS in ``func`` without derates:

- ``scan_out[6]``: the block's early arrival at the port is 456.2 ps (a
  falling output, clock at the launching register 289.8 ps) and its late one
  491.7 ps (rising, 303.9 ps). The late view's falling table at 5 fF gives
  about 484 ps. The early view's gives about 456 ps, and with it the port's
  hold difference is +0.3 ps against -28.37 ps in run 15.
- ``bv_ready``: an INVx1 drives the port net, 4.1 fF of wire and the
  port's 3 fF. The block's delay calculator reduces the net to a pi model
  (effective capacitance 6.95 fF rising) and adds 7.54 ps of wire delay to
  the port. The model's table index is the whole net capacitance, the pin's
  own 4.59 fF plus the load, at the driver, without the wire. The model's
  arrival is 2.26 ps early (run 15's setup difference), and the early view
  is 2.01 ps late for hold.
- ``bv_valid`` in ``shift`` at SS (run 15's -0.16 ps against the old
  0.11 ps bound): its path passes the AO21 that the ``bv_ready`` net also
  drives. The views are written without output loads, the block is timed
  with the SDC's 3 fF on ``bv_ready``, and the slower slew on that net moves
  the ``bv_valid`` path. The block timed without the output loads agreed
  with the views within 0.0083 ps on every input of all four modes and
  corners, and the shift between the two block sessions accounts for each
  input difference (largest 0.163 ps, ``bv_valid`` setup, ``shift`` SS).

Figures
-------

Block slack less the model's, without derates, in ps. Negative means the
model is optimistic.

.. list-table::
   :header-rows: 1

   * - views
     - inputs
     - output setup (late view)
     - output hold (early view)
     - largest port wire delay
   * - ``rate_est_slow``
     - within 0.106 (``bv_valid`` setup)
     - -0.13 to -2.26 (``bv_ready``)
     - +0.13 to +2.01 (``bv_ready``)
     - 7.54 (``bv_ready``)
   * - ``rate_est_fast``
     - within 0.041
     - -0.12 to -2.03 (``bv_ready``)
     - +0.12 to +1.67 (``bv_ready``)
     - 7.35 (``bv_ready``)
   * - ``rate_est_shift_slow``
     - within 0.161 (``bv_valid`` setup)
     - -0.18 to -3.49 (``bv_ready``)
     - +0.17 to +2.83 (``bv_ready``)
     - 10.41 (``bv_ready``)
   * - ``rate_est_shift_fast``
     - within 0.064
     - -0.17 to -2.95 (``bv_ready``)
     - +0.17 to +2.45 (``bv_ready``)
     - 10.01 (``bv_ready``)

Every output's setup difference is negative and every hold difference
positive, as a missing wire delay gives. The check's lines::

   pass: rate_est_slow.lib and rate_est_slow_early.lib against the routed block without derates, func slow:
     worst setup difference -2.26 ps at bv_ready (bound 8.29), worst hold difference +2.01 ps at bv_ready (bound 8.03);
     input bounds up to 0.13 ps, output bounds up to 8.29 ps; ...; 0 port checks beyond their bound; untimed in both: scan_en
   pass: rate_est_shift_slow.lib and rate_est_shift_slow_early.lib against the routed block without derates, shift slow:
     worst setup difference -3.49 ps at bv_ready (bound 11.16), worst hold difference +2.83 ps at bv_ready (bound 10.90);
     input bounds up to 0.18 ps, output bounds up to 11.16 ps; ...; 0 port checks beyond their bound

With the block's derates (the ``info:`` lines), the models' worst optimism
is 28.6 ps of input setup (``res_color_ready``), 22.6 ps of input hold
(``pal_color_b[68]``) and 24.1 ps of output hold (``scan_out[0]``) at SS in
``func``; run 15 gave 51.2 ps of output hold there (``scan_out[6]``). The
integration notes list every figure.

Bad inputs
----------

Each new item was seen to fail on a scratch copy of the views. These runs
used a scratch copy of flow/check_views.tcl that took the block sessions'
outputs of the scratch run instead of running them again; the models were
timed afresh::

   VIEWS_DIR=build/rate_est/bad_early VIEW_CHECKS="liberty timing" openroad -exit -no_init -threads 4 flow/check_views.tcl

.. list-table::
   :header-rows: 1

   * - scratch copy
     - change
     - line printed
   * - late view as early view
     - ``rate_est_slow_early.lib`` replaced by ``rate_est_slow.lib`` under
       the early name
     - ``FAIL: rate_est_slow.lib and rate_est_slow_early.lib ...: worst
       hold difference -28.37 ps at scan_out[6] (bound 1.19); ... 270 port
       checks beyond their bound``
   * - input arc moved
     - the setup arc of ``bv_vector[27]`` in ``rate_est_slow.lib`` 0.1 ps
       smaller, rise and fall
     - ``FAIL: ... 1 port checks beyond their bound, largest first:
       bv_vector[27] setup -0.10``
   * - supplies as inputs
     - the views as write_timing_model writes them, before
       flow/liberty_supplies.py
     - ``FAIL: rate_est_slow.lib: 45 netlist ports ... other pins: VSS VDD``
       and ``FAIL: rate_est_slow.lib: supply pins none, voltage map none``

The generators stop on a bad input of their own: flow/early_libs.py on a
library without capacitance ranges, flow/merge_early_view.py on two models
with different pins, and flow/liberty_supplies.py on a view that already
has supply pins (seen once, rc 1).

What this run does not show
---------------------------

- The figures are of run 15's database and were not made by a release
  run; the release run that follows this one (run record 17) repeats them.
- The bounds' measured terms (port wire delay, shift under the output
  loads) come from the block's own timing. The numeric term (0.02 ps) is
  an estimate of the timer's single-precision rounding, not a figure that
  the timer reports.
- The early view holds the kit's capacitance spread only, as the block's
  nominal early timing does.
